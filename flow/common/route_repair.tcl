set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
open_stage 11_detailed_route
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# REPAIR ON EXTRACTED WIRES
# Repair before routing works on estimated wires. At the top it padded the
# slices' fabric outputs for hold by some 100 ps more than the extracted
# wires needed, which then missed setup. Here setup and hold are repaired
# again on extracted parasitics, and the changed nets are routed again, by
# the layout tool's own routed repair where a level asks for it.
if {[stage_hook route_repair]} {
  puts "routed repair done"
} else {
  puts "no routed repair at this level"
}

save_stage 11_route_repair

# FIGURES
# Extraction drops the router's patches, so it comes after the save.
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $results_dir 11_route_repair.spef]
read_spef [file join $results_dir 11_route_repair.spef]
write_figures 11_route_repair
write_timing_reports 11_route_repair
