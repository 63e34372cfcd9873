source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
lassign $die_box die_lx die_ly die_ux die_uy

# PIN ORDER
if {[info exists ::env(PIN_ORDER_FILE)]} {
  set pin_order_file $::env(PIN_ORDER_FILE)
}
set order [dict create north {} south {} west {} east {}]
set handle [open $pin_order_file r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge layer name flag
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order names $name, which the design lacks"
  }
  dict lappend order $edge [list $name $layer $flag]
}
close $handle
set listed [lsort [concat {*}[lmap {edge pins} $order {lmap pin $pins {lindex $pin 0}}]]]
foreach bterm [$block getBTerms] {
  if {[lsearch -sorted $listed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] is missing from $pin_order_file"
  }
}

# FREE SPANS
# An edge is closed to pins over macros that stand within pin_macro_reach of
# it, because their obstructions would turn every such pin's wire aside, and
# near the corners.
proc edge_spans {edge} {
  global die_lx die_ly die_ux die_uy
  set along [expr {$edge in {north south} ? "x" : "y"}]
  set low [expr {$along eq "x" ? $die_lx : $die_ly}]
  set high [expr {$along eq "x" ? $die_ux : $die_uy}]
  set closed [list [list -1e9 [expr {$low + $::pin_corner_keepout}]] [list [expr {$high - $::pin_corner_keepout}] 1e9]]
  foreach box [macro_stacks] {
    lassign $box x0 y0 x1 y1
    set distance [dict get [dict create north [expr {$die_uy - $y1}] south [expr {$y0 - $die_ly}] \
      west [expr {$x0 - $die_lx}] east [expr {$die_ux - $x1}]] $edge]
    if {$distance <= $::pin_macro_reach} {
      if {$along eq "x"} {
        lappend closed [list [expr {$x0 - $::macro_halo}] [expr {$x1 + $::macro_halo}]]
      } else {
        lappend closed [list [expr {$y0 - $::macro_halo}] [expr {$y1 + $::macro_halo}]]
      }
    }
  }
  foreach zone $::middle_zones($edge) {
    lappend closed $zone
  }
  set spans {}
  set start $low
  foreach zone [lsort -real -index 0 $closed] {
    lassign $zone from to
    if {$from - $start >= $::pin_span_least} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  return $spans
}

# Centre of a track of the layer at or next to a position.
proc on_track {layer_name position along} {
  if {![info exists ::track_steps($layer_name,$along)]} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set ::track_steps($layer_name,$along) [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  }
  lassign $::track_steps($layer_name,$along) first pitch
  return [microns [expr {$first + round(double([dbu $position] - $first) / $pitch) * $pitch}]]
}

proc edge_point {edge along_value} {
  global die_lx die_ly die_ux die_uy
  switch $edge {
    north {return [list $along_value $die_uy]}
    south {return [list $along_value $die_ly]}
    west {return [list $die_lx $along_value]}
    east {return [list $die_ux $along_value]}
  }
}

# MIDDLE AND ALIGNED PINS
# A pin marked middle takes the centre of its edge. A pin marked align sits
# across from the pin of the block that its net reaches, so that the wire
# between them is straight.
set placed 0
foreach edge {north south west east} {
  set middle_zones($edge) {}
  set tied($edge) {}
  set last_aligned 0.0
  set along [expr {$edge in {north south} ? "x" : "y"}]
  foreach pin [dict get $order $edge] {
    lassign $pin name layer flag
    if {$flag eq "middle"} {
      set centre [expr {$along eq "x" ? ($die_lx + $die_ux) / 2.0 : ($die_ly + $die_uy) / 2.0}]
      set position [on_track $layer $centre $along]
    } elseif {$flag eq "align"} {
      set net [[$block findBTerm $name] getNet]
      set target ""
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set target $iterm
        }
      }
      # A port tied at the top faces no block pin. It goes on a free track after
      # the last aligned pin before it in the order.
      if {$target eq ""} {
        lappend tied($edge) [list $name $layer $last_aligned]
        continue
      }
      set box [$target getBBox]
      set position [on_track $layer [microns [expr {$along eq "x" ? [$box xCenter] : [$box yCenter]}]] $along]
    } else {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [edge_point $edge $position] -force_to_die_boundary
    lappend middle_zones($edge) [list [expr {$position - $pin_middle_clearance}] [expr {$position + $pin_middle_clearance}]]
    set taken($edge,[dbu $position]) 1
    set last_aligned $position
    incr placed
  }
}

# TIED PINS
# Every second track from the anchor on is tried, and a track next to a taken
# one is skipped.
foreach edge {north south west east} {
  set along [expr {$edge in {north south} ? "x" : "y"}]
  foreach pin $tied($edge) {
    lassign $pin name layer anchor
    lassign $::track_steps($layer,$along) first pitch
    set track [dbu [on_track $layer $anchor $along]]
    while {[info exists taken($edge,$track)] || [info exists taken($edge,[expr {$track - $pitch}])]
           || [info exists taken($edge,[expr {$track + $pitch}])]} {
      incr track [expr {2 * $pitch}]
    }
    place_pin -pin_name $name -layer $layer -location [edge_point $edge [microns $track]] -force_to_die_boundary
    set taken($edge,$track) 1
    incr placed
  }
  if {[llength $tied($edge)] > 0} {
    puts "$edge edge: [llength $tied($edge)] tied pins placed beside their aligned neighbours"
  }
}

# ORDERED PINS
foreach edge {north south west east} {
  set pins [lsearch -all -inline -not -regexp [dict get $order $edge] {\s(middle|align)$}]
  if {[llength $pins] == 0} {
    continue
  }
  set spans [edge_spans $edge]
  set length 0.0
  foreach span $spans {
    set length [expr {$length + [lindex $span 1] - [lindex $span 0]}]
  }
  if {$length <= 0} {
    error "no room for pins on the $edge edge"
  }
  set along [expr {$edge in {north south} ? "x" : "y"}]
  set step [expr {$length / [llength $pins]}]
  set last -1e9
  set span_index 0
  set offset [expr {$step / 2.0}]
  foreach pin $pins {
    lassign $pin name layer
    while {$offset > [lindex $spans $span_index 1] - [lindex $spans $span_index 0]} {
      set offset [expr {$offset - ([lindex $spans $span_index 1] - [lindex $spans $span_index 0])}]
      incr span_index
    }
    set position [on_track $layer [expr {[lindex $spans $span_index 0] + $offset}] $along]
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    if {$position <= $last} {
      set position [expr {$last + 2 * [microns $pitch]}]
    }
    place_pin -pin_name $name -layer $layer -location [edge_point $edge $position] -force_to_die_boundary
    set last $position
    set offset [expr {$offset + $step}]
    incr placed
  }
  puts [format "%s edge: %d pins over %.1f um in %d spans, %.3f um apart" $edge [llength $pins] $length \
    [llength $spans] $step]
}
puts "pins placed: $placed"

save_stage 2_pins
