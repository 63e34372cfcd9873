# SLICES AND TRACKER MACROS
set slice_insts [macros_of $slice_cell]
if {[llength $slice_insts] != $slices} {
  error "expected $slices instances of $slice_cell, found [llength $slice_insts]"
}
set slice_width [macro_width [lindex $slice_insts 0]]
set slice_height [macro_height [lindex $slice_insts 0]]
set tracker_macros [macros_of fakeram7_256x32]
if {[llength $tracker_macros] != 4} {
  error "expected four tracker macros, found [llength $tracker_macros]"
}
set tracker_width [macro_width [lindex $tracker_macros 0]]
set own_macro_area [expr {$macro_area - $slices * $slice_width * $slice_height}]

# CORE SIZE
# The core is one slice high. West of the slices, the top's own logic and the
# tracker macros fill a region at the utilization target. Slices step by a
# multiple of slice_x_pitch, so that each copy meets the sites and the M5
# tracks as the slice itself did.
# Bands of rows north and south of the slices hold the top's port buffers,
# right across from the slice pins that they serve.
set rows [expr {int(ceil($slice_height / $row_height - 1e-6))}]
set port_band [expr {$port_band_rows * $row_height}]
set core_height [expr {$rows * $row_height + 2 * $port_band}]
set west_width [expr {($cell_area + $own_macro_area) * 100.0 / $core_utilization / $core_height}]
set tracker_span [expr {$west_band + 4 * $tracker_width + 2 * $tracker_pin_gap + $tracker_back_gap + 2 * $macro_halo}]
set west_width [expr {max($west_width, $tracker_span)}]
set slice_pitch [expr {floor(($slice_width + $slice_channel) / $slice_x_pitch) * $slice_x_pitch}]
set first_slice [expr {ceil(($core_margin + $west_width) / $slice_x_pitch) * $slice_x_pitch}]
set core_ux [expr {$first_slice + ($slices - 1) * $slice_pitch + $slice_width}]
set core_ux [expr {$core_margin + ceil(($core_ux - $core_margin) / $site_width - 1e-6) * $site_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $tracks_script
puts [format "core %.3f x %.3f um, top region %.1f um wide, slices every %.3f um (channel %.3f um)" \
  [expr {$core_ux - $core_margin}] $core_height $west_width $slice_pitch [expr {$slice_pitch - $slice_width}]]

set x $first_slice
foreach inst $slice_insts {
  put_macro $inst $x [expr {$core_margin + $port_band}] R0
  set x [expr {$x + $slice_pitch}]
}

# Two facing pairs of tracker macros on the south edge, pins towards each
# other, the configuration registers in the band to their west. The pairs
# stand back to back a little apart, since the obstructions of abutting
# macros break the spacing rules.
lassign $tracker_macros first second third fourth
set x [expr {$core_margin + $west_band}]
put_macro $first $x $core_margin MY
set x [expr {$x + $tracker_width + $tracker_pin_gap}]
put_macro $second $x $core_margin R0
set x [expr {$x + $tracker_width + $tracker_back_gap}]
put_macro $third $x $core_margin MY
set x [expr {$x + $tracker_width + $tracker_pin_gap}]
put_macro $fourth $x $core_margin R0

# KEEP-OUTS
add_macro_halos
set mouths [block_channel_mouths]
puts "soft blockages at [llength $mouths] channel mouths"

# RELAY FENCES
# Relay c sits in the channel west of slice c. Relay 0 shares the top's own
# region with the units it serves; the registers of relays 1 to 3 are fenced
# into their channels, so each hop between slices stays one channel long.
set block [ord::get_db_block]
set fenced 0
for {set c 1} {$c < $slices} {incr c} {
  set channel_lx [expr {$first_slice + ($c - 1) * $slice_pitch + $slice_width}]
  set channel_ux [expr {$first_slice + $c * $slice_pitch}]
  set region [odb::dbRegion_create $block "relay_channel_$c"]
  odb::dbBox_create $region [dbu $channel_lx] [dbu [expr {$core_margin + $port_band}]] [dbu $channel_ux] \
    [dbu [expr {$core_uy - $port_band}]]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region "relay_registers_$c"]
  foreach inst [$block getInsts] {
    if {[string first "g_channel\[$c\]." [string map {\\ ""} [$inst getName]]] >= 0} {
      $group addInst $inst
      incr fenced
    }
  }
}
puts "relay cells fenced into the channels: $fenced"
