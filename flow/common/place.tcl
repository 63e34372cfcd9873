source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

open_stage $place_input
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# REPAIR AND LEGALIZE
# The fanout limit keeps the scan_en tree whole, because setup repair
# otherwise merges its branches into nets of several dozen loads.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# Every port that switches gets a buffer of its own next to its pin, so that
# the block's pins see one known load and one known driver. Setup repair
# takes out buffers that it finds of no use, port buffers too, so these are
# kept untouched from here on.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers kept untouched: $port_buffers"
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
connect_supplies
check_supplies
check_macros
check_power_grid -net VDD
check_power_grid -net VSS
check_constraint_cover

# FIGURES
estimate_parasitics -placement
set core [$block getCoreArea]
set die [$block getDieArea]
set cells 0
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set all_area [expr {$all_area + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set report [open [file join $reports_dir place.rpt] w]
puts $report [format "die_um %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "placed_cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $all_area / ([microns [$core dx]] * [microns [$core dy]])}]]
puts $report [format "setup_wns_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $report
report_checks -path_delay max -format full_clock_expanded > [file join $reports_dir place_setup.rpt]
report_design_area

save_stage 8_place 1
write_verilog [file join $results_dir 8_place.v]
