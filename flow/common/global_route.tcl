set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
open_stage 9_cts
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_wire_rc -clock -layer $clock_wire_layer

# ROUTE
# The router stops with an error where a gcell edge is short of tracks, so a
# route that ends has no overflow. Edges that only eat into the capacity kept
# back by the adjustments are counted from its congestion table, and listed
# with their nets in the congestion report.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion_report [file join $reports_dir 10_congestion.rpt]
global_route -congestion_report_file $congestion_report {*}[stage_options GLOBAL_ROUTE_ARGS]

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies
check_supplies

# FINAL ROUTE
# Routed afresh after the repairs, so that the figures are those of a whole route.
tee -variable route_messages [list global_route -congestion_report_file $congestion_report -verbose \
  {*}[stage_options GLOBAL_ROUTE_ARGS]]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_messages -> reserve_used]} {
  error "the global route printed no congestion table"
}

# FIGURES
estimate_parasitics -global_routing
write_figures 10_global_route [list overflow 0 reserve_tracks_used $reserve_used]
write_timing_reports 10_global_route

save_stage 10_global_route
