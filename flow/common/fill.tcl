set lef_only 1
source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]
source [file join $flow_dir common corners.tcl]
source [file join $flow_dir common stages.tcl]

set clock_tree_built 1
open_stage 12_antenna

# FILLER CELLS
filler_placement $filler_cells
check_placement
connect_supplies
check_supplies

save_stage 13_fill
