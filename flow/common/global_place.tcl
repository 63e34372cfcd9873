source [file join [file dirname [info script]] platform.tcl]
source [file join $flow_dir common util.tcl]

open_stage 4_scan
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_global_place 1
write_verilog [file join $results_dir 5_global_place.v]
