set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
open_stage 11_route_repair

# CHECK AND REPAIR
# The library has no diode cell, so a net that breaks a rule is mended with
# metal bridges by the router.
set antenna_report [file join $reports_dir 12_antenna.rpt]
set violations [check_antennas -report_file $antenna_report]
if {$violations > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc [file join $reports_dir 12_antenna_drc.rpt] -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}[stage_options DETAILED_ROUTE_ARGS]
  set violations [check_antennas -report_file $antenna_report]
  if {$violations > 0} {
    error "$violations nets still break the antenna rules, listed in [file tail $antenna_report]"
  }
}
puts "nets that break the antenna rules: $violations"

save_stage 12_antenna
