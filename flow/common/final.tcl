set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
open_stage 13_fill
set design $::env(DESIGN_NAME)
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# LEVEL'S OWN EDITS
set level_final [file join $flow_dir $level final.tcl]
if {[file exists $level_final]} {
  source $level_final
}

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches. The netlist
# leaves out taps and fillers, which have no logic.
write_db [file join $final_dir $design.odb]
write_def [file join $final_dir $design.def]
write_verilog -remove_cells [concat $tap_cell $filler_cells] [file join $final_dir $design.v]

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $final_dir $design.spef]
read_spef [file join $final_dir $design.spef]
write_figures 14_final
write_timing_reports 14_final
