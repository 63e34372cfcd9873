source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

open_stage 6_scan_stitch
set block [ord::get_db_block]

# SPARE AREA
# The floorplan kept the area free under a hard blockage. The spares are fixed
# in it on free sites, and a fence in its place keeps other cells out from now
# on: the legalizer refuses fixed cells under a blockage.
set property [odb::dbStringProperty_find $block spare_area]
if {$property eq "NULL"} {
  error "the floorplan marked no spare area"
}
lassign [$property getValue] area_x0 area_y0 area_x1 area_y1
set area_box [lmap value [$property getValue] {dbu $value}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $area_box} {
    odb::dbBlockage_destroy $blockage
  }
}
set fence [odb::dbRegion_create $block spare_area]
odb::dbBox_create $fence {*}$area_box
$fence setRegionType EXCLUSIVE

# ANCHOR
# The spare flops join the clock net that most of cpl_arb's registers use.
set anchor_cells 0
set anchor_x 0.0
set anchor_y 0.0
set clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match $spare_anchor [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set anchor_x [expr {$anchor_x + [microns [$box xCenter]]}]
  set anchor_y [expr {$anchor_y + [microns [$box yCenter]]}]
  incr anchor_cells
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [is_register [[$inst getMaster] getName]]} {
    dict incr clock_nets [[$clock getNet] getName]
  }
}
if {$anchor_cells == 0 || [dict size $clock_nets] == 0} {
  error "no registers match $spare_anchor"
}
set anchor_x [expr {$anchor_x / $anchor_cells}]
set anchor_y [expr {$anchor_y / $anchor_cells}]
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]
puts [format "cpl_arb: %d cells about (%.1f, %.1f), spare area (%.1f, %.1f) to (%.1f, %.1f), clock net %s" \
  $anchor_cells $anchor_x $anchor_y $area_x0 $area_y0 $area_x1 $area_y1 [$clock_net getName]]

# FREE SITES
# Rows inside the area, less the taps already there, as site intervals.
set x0 [dbu $area_x0]
set x1 [dbu $area_x1]
set site [dbu $site_width]
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu $area_y0] || [$box yMax] > [dbu $area_y1] || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
    continue
  }
  set start [expr {max($x0, [$box xMin])}]
  set start [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $site)) * $site}]
  set stop [expr {min($x1, [$box xMax])}]
  set taken {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst isPlaced] && [$inst_box yMin] == [$box yMin] && [$inst_box xMax] > $start && [$inst_box xMin] < $stop} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  lappend free_rows [list $row $start $stop [lsort -integer -index 0 $taken]]
}

# SPARE LIST
# Gates are dealt out in turn so that every part of the area has each kind;
# each row starts with a tie cell for the inputs placed on it.
set gates {}
set remaining $spare_cells
while {[llength $remaining] > 0} {
  set next {}
  foreach {master count} $remaining {
    lappend gates $master
    if {$count > 1} {
      lappend next $master [expr {$count - 1}]
    }
  }
  set remaining $next
}
set spares [concat [lrepeat $spare_flops $spare_flop] $gates]
set spare_width 0
foreach master $spares {
  incr spare_width [[[ord::get_db] findMaster $master] getWidth]
}
set tie [[ord::get_db] findMaster $tie_low_cell]
set capacity 0
foreach entry $free_rows {
  lassign $entry row start stop taken
  incr capacity [expr {$stop - $start - [$tie getWidth]}]
  foreach span $taken {
    incr capacity [expr {-([lindex $span 1] - [lindex $span 0])}]
  }
}
if {$capacity < $spare_width} {
  error "the spare area holds [microns $capacity] um of row, the spares need [microns $spare_width]"
}
set gap [expr {max(0, ($capacity - $spare_width) / [llength $spares] / $site * $site)}]

# PLACE AND TIE
proc place_in_row {inst x row} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

set flops {}
set index 0
set placed 0
foreach entry $free_rows {
  if {$index >= [llength $spares]} {
    break
  }
  lassign $entry row start stop taken
  set tie_inst ""
  set x $start
  while {$index < [llength $spares]} {
    set master [[ord::get_db] findMaster [expr {$tie_inst eq "" ? $tie_low_cell : [lindex $spares $index]}]]
    set width [$master getWidth]
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set x [lindex $span 1]
      }
    }
    if {$x + $width > $stop} {
      break
    }
    if {$tie_inst eq ""} {
      set tie_inst [odb::dbInst_create $block $master "SPARE_TIE_[incr placed]"]
      set tie_net [new_net "spare_tie_net_$placed"]
      [$tie_inst findITerm L] connect $tie_net
      place_in_row $tie_inst $x $row
      $tie_inst setDoNotTouch 1
    } else {
      set inst [odb::dbInst_create $block $master "SPARE_[incr placed]_[lindex [cell_family [$master getName]] 0]"]
      place_in_row $inst $x $row
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
          $iterm connect $tie_net
        }
      }
      if {[$master getName] eq $spare_flop} {
        [$inst findITerm CLK] connect $clock_net
        lappend flops $inst
      } else {
        $inst setDoNotTouch 1
      }
      incr index
      set x [expr {$x + $gap}]
    }
    set x [expr {$x + $width}]
  }
}
if {$index < [llength $spares]} {
  error "only $index of [llength $spares] spares found room"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= [dbu $area_y0] && [$box yMax] <= [dbu $area_y1]} {
    $fence addInst $inst
  }
}
connect_supplies
puts "spares: [llength $gates] gates and [llength $flops] flops"

# SPARE FLOPS IN A CHAIN
# They go in after the chain flop nearest the area, on its clock and its scan
# enable branch, and the chain list is written anew with them.
set chains [read_chains [file join $results_dir 6_scan_stitch.chains]]

set root [clock_root [[lindex $flops 0] findITerm CLK]]
set centre_x [dbu [expr {($area_x0 + $area_x1) / 2.0}]]
set centre_y [dbu [expr {($area_y0 + $area_y1) / 2.0}]]
set nearest ""
foreach chain $chains {
  lassign $chain index chain_root names
  if {$chain_root ne $root || [llength $names] + [llength $flops] > $scan_chain_limit} {
    continue
  }
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set distance [expr {abs([$box xCenter] - $centre_x) + abs([$box yCenter] - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [list $index $name]
      set best $distance
    }
  }
}
if {$nearest eq ""} {
  error "no chain on $root has room for [llength $flops] spare flops"
}
lassign $nearest chain_index after_name
set position [lsearch -exact [lindex $chains $chain_index 2] $after_name]
set names [lindex $chains $chain_index 2]
set after [$block findInst $after_name]
if {$position + 1 < [llength $names]} {
  set next [[$block findInst [lindex $names [expr {$position + 1}]]] findITerm SI]
} else {
  set next [[[port_net "scan_out\[$chain_index\]"] getFirstOutput] getInst]
  set next [$next findITerm A]
}
set previous [[$after findITerm QN] getNet]
set enable [[$after findITerm SE] getNet]
$next disconnect
foreach inst $flops {
  [$inst findITerm SI] connect $previous
  [$inst findITerm SE] connect $enable
  set previous [new_net "[$inst getName]_scan_q"]
  [$inst findITerm QN] connect $previous
}
$next connect $previous
lset chains $chain_index 2 [linsert $names [expr {$position + 1}] {*}[lmap inst $flops {$inst getName}]]

write_chains [file join $results_dir 7_spares.chains] $chains
puts "spare flops join chain $chain_index after $after_name"

save_stage 7_spares
