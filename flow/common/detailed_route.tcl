set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
open_stage 10_global_route
set block [ord::get_db_block]

# Markers of a violation report, each as its box in microns and the signal
# nets that it names.
proc route_markers {report} {
  set handle [open $report r]
  set text [read $handle]
  close $handle
  set markers {}
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $entry -> x0 y0 x1 y1]} {
      error "a marker in [file tail $report] has no box"
    }
    lappend markers [list [list $x0 $y0 $x1 $y1] $nets]
  }
  return $markers
}

# Signal nets with a pin within reach of a box, macro pins included.
proc nets_near {box reach} {
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  set reach [dbu $reach]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] < $x0 - $reach || [$inst_box xMin] > $x1 + $reach ||
        [$inst_box yMax] < $y0 - $reach || [$inst_box yMin] > $y1 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] >= $x0 - $reach && [$pin xMin] <= $x1 + $reach &&
          [$pin yMax] >= $y0 - $reach && [$pin yMin] <= $y1 + $reach} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# PIN ACCESS
# The router reached a tag-table pin from M5 over the macro, and the via's M4
# enclosure came too close to the macro's own supply shape in every run. M5
# is blocked over the pin edge of such macros while routing, so that their pins
# are reached on M4 from the side. The blockages are removed before the save.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_edge_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_edge_m5_cells} {
    continue
  }
  set box [$inst getBBox]
  set depth [dbu $pin_edge_depth]
  if {[macro_pin_side $inst] eq "west"} {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + $depth}]
  } else {
    set x0 [expr {[$box xMax] - $depth}]
    set x1 [$box xMax]
  }
  lappend pin_edge_blocks [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
}
puts "M5 blocked over the pin edges of [llength $pin_edge_blocks] macros"

# ROUTE
set drc_report [file join $reports_dir 11_route_drc.rpt]
set route_options [list -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1 {*}[stage_options DETAILED_ROUTE_ARGS]]
detailed_route {*}$route_options
set markers [route_markers $drc_report]

# The nets that a marker names, and those with pins close by, lose their
# wires and are routed again, for a few rounds at most: a fresh start round
# them has closed knots at macro pins that the router's own rounds left.
# Markers between fixed shapes alone name no net and end the rounds.
for {set round 1} {[llength $markers] > 0 && $round <= $route_repair_rounds} {incr round} {
  set names {}
  foreach marker $markers {
    lassign $marker box named
    if {[llength $named] > 0} {
      lappend names {*}$named {*}[nets_near $box $route_repair_reach]
    }
  }
  set ripped 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "repair round $round: [llength $markers] violations, wires of $ripped nets removed"
  if {$ripped == 0} {
    break
  }
  detailed_route {*}$route_options
  set markers [route_markers $drc_report]
}

foreach obstruction $pin_edge_blocks {
  odb::dbObstruction_destroy $obstruction
}

# The database is saved under the stage's name only with no violation left.
set violations [llength $markers]
if {$violations > 0} {
  save_stage 11_detailed_route_unclean
  error "$violations routing violations are left, listed in [file tail $drc_report]"
}

save_stage 11_detailed_route

# FIGURES
# Extraction drops the router's patches, so it comes after the save.
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $results_dir 11_detailed_route.spef]
read_spef [file join $results_dir 11_detailed_route.spef]
write_figures 11_detailed_route [list drc_violations $violations]
