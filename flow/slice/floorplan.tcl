# CORE SIZE
set core_area [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
set rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set core_ux [expr {$core_margin + $sites * $site_width}]
set core_uy [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $tracks_script
puts [format "core %.3f x %.3f um, %d rows of %d sites" [expr {$core_ux - $core_margin}] \
  [expr {$core_uy - $core_margin}] $rows $sites]

# MERGE BUFFER
# Two banks, one per column, each bank two macros that share an address. The
# columns face each other across the corridor: M4 pins point inwards. They
# stand on a band of rows along the south edge, so that port pins can spread
# over the whole edge and reach the corridor below the macros.
set merge_macros [macros_of fakeram7_64x256]
if {[llength $merge_macros] != 4} {
  error "expected four merge-buffer macros, found [llength $merge_macros]"
}
set banks {}
foreach inst $merge_macros {
  set address [[$inst findITerm {addr_in[0]}] getNet]
  dict lappend banks [$address getName] $inst
}
if {[dict size $banks] != 2 || [lsort -unique [lmap {net members} $banks {llength $members}]] ne "2"} {
  puts "merge-buffer macros share no address in pairs, banks taken by name"
  set banks [dict create 0 [lrange $merge_macros 0 1] 1 [lrange $merge_macros 2 3]]
}
set bank_lists [lsort -command {apply {{a b} {compare_names [lindex $a 0] [lindex $b 0]}}} [dict values $banks]]

set macro_west [expr {$core_margin + $west_band}]
set macro_south [expr {$core_margin + $south_band}]
# The upper macro of a column stands two steps clear of the lower one: abutting,
# its lowest pin lies 0.048 um from the lower macro's M4 obstruction, where
# wide metal needs 0.072 um.
set stack_gap [expr {2 * $macro_y_pitch}]
lassign [lindex $bank_lists 0] lower upper
put_macro $lower $macro_west $macro_south MY
put_macro $upper $macro_west [expr {[microns [[$lower getBBox] yMax]] + $stack_gap}] MY
lassign [lindex $bank_lists 1] lower upper
put_macro $lower [expr {$core_ux - [macro_width $lower]}] $macro_south R0
put_macro $upper [expr {$core_ux - [macro_width $upper]}] [expr {[microns [[$lower getBBox] yMax]] + $stack_gap}] R0
set column_top [microns [[$upper getBBox] yMax]]

# TAG TABLE AND PARENT STATE
# Completions arrive on the north edge, so the regfiles that stages 2 to 4
# read sit there. Tag bank 0 takes the west corner, bank 1 the east.
set tag_macros [macros_of fakeregfile_128x64]
set parent_macros [macros_of fakeregfile_64x64]
if {[llength $tag_macros] != 2 || [llength $parent_macros] != 1} {
  error "expected two tag-table and one parent-state macro"
}
lassign $tag_macros tag_west tag_east
if {$core_uy - [macro_height $tag_west] < $column_top + 2 * $macro_halo} {
  error "the core is too short for a merge-buffer column and a tag-table macro above it"
}
put_macro $tag_west $macro_west [expr {$core_uy - [macro_height $tag_west]}] MY
put_macro $tag_east [expr {$core_ux - [macro_width $tag_east]}] [expr {$core_uy - [macro_height $tag_east]}] R0

# The parent state sits just east of the middle, pins facing the corridor's
# centre line, so that clk_core keeps the middle of the north edge.
set parent [lindex $parent_macros 0]
set middle [expr {($core_margin + $core_ux) / 2.0}]
put_macro $parent [expr {$middle + $parent_offset}] [expr {$core_uy - [macro_height $parent]}] R0

# KEEP-OUTS
add_macro_halos
set mouths [block_channel_mouths]
puts "soft blockages at [llength $mouths] channel mouths"

# Spare cells for the arbiter change go between the merge-buffer read pins and
# cpl_arb, on the corridor's centre line above the output registers.
lassign $spare_area_size spare_width spare_height
set corridor_west [expr {$macro_west + [macro_width [lindex $merge_macros 0]]}]
set corridor_east [expr {$core_ux - [macro_width [lindex $merge_macros 0]]}]
set spare_x [expr {($corridor_west + $corridor_east - $spare_width) / 2.0}]
set spare_y [expr {$core_margin + $spare_lift}]
set spare_region [list $spare_x $spare_y [expr {$spare_x + $spare_width}] [expr {$spare_y + $spare_height}]]
create_blockage -region $spare_region
odb::dbStringProperty_create $block spare_area $spare_region
puts "spare area $spare_region"
