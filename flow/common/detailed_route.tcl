set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
open_stage 10_global_route
set block [ord::get_db_block]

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
set violations [route_with_repair $route_options $drc_report]

foreach obstruction $pin_edge_blocks {
  odb::dbObstruction_destroy $obstruction
}

# The database is saved under the stage's name only with no violation left.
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
