source /opt/signoff/sdc.tcl

# MODE
# func and shift are the sign-off modes. flow is func with scan_en left free, so that placement
# and repair also see the shift paths. view is flow without the layout-only margin and false
# paths, so that the timing views written from it carry a setup and hold arc on every input.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::mode]} {
  set mode $::mode
} else {
  set mode func
}
if {$mode ni {func shift flow view}} {
  error "slice.sdc: mode is $mode, not func, shift, flow or view"
}

# CLK_CORE
if {$mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
} else {
  create_clock -name clk_core -period 1000 [get_ports clk_core]
}
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they carry a wider derate.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# TEST CONTROLS
# Functional mode holds scan off, shift mode holds it on. scan_mode also releases the reset synchronizer.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # scan_mode stays static in the flow and the views, which leaves its reset path out of repair.
  set_case_analysis 0 [get_ports scan_mode]
}

# PORT ENVIRONMENT
# Timing views of the hardened slice are written with no driving cell, which would be counted into every arc.
if {![info exists ::no_driving_cells] || !$::no_driving_cells} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set core [at_mean_arrival clk_core]

# Layout only: inputs are repaired for 20 ps more hold than sign-off asks. The flow extracts once
# for both corners and the first routed slice then missed 10 ps at the fast corner on its inputs.
if {$mode eq "flow"} {
  set input_hold -20
} else {
  set input_hold 0
}

# SOUTH: REQUEST HEADERS AND PORT COMPLETIONS
set port_in [get_ports {req_valid req_hdr* cpl_ready}]
set port_out [get_ports {req_ready req_np_ready cpl_valid cpl_hdr* cpl_data* cpl_dw_en* cpl_sop cpl_eop}]
set_input_delay {*}$core -max 450 $port_in
set_input_delay {*}$core -min $input_hold $port_in
set_output_delay {*}$core -max 450 $port_out
set_output_delay {*}$core -min 0 $port_out

# NORTH: FABRIC
set fabric_in [get_ports {fab_req_credit fab_req_np_credit fab_cpl_valid fab_cpl_hdr* fab_cpl_data*}]
set fabric_out [get_ports {fab_req_valid fab_req_hdr* fab_link_ready fab_cpl_credit}]
set_input_delay {*}$core -max 550 $fabric_in
set_input_delay {*}$core -min $input_hold $fabric_in
set_output_delay {*}$core -max 600 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# WEST: CONFIGURATION, TAGS AND TIMEOUTS
set top_in [get_ports {cfg_wr_valid cfg_wr_addr* cfg_wr_data* cfg_rd_valid cfg_rd_slice* cfg_rd_addr* tmo_valid tmo_kind tmo_tag* tmo_gen slice_id*}]
set top_out [get_ports {cfg_wr_done cfg_rd_done cfg_rd_data* tag_alloc_valid tag_alloc_tag* tag_alloc_gen tag_rel_valid tag_rel_tag* tag_rel_gen}]
set_input_delay {*}$core -max 500 $top_in
set_input_delay {*}$core -min $input_hold $top_in
set_output_delay {*}$core -max 500 $top_out
set_output_delay {*}$core -min 0 $top_out

# WEST: SCAN
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 500
}
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max $scan_budget $scan_in
set_input_delay {*}$core -min $input_hold $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out
if {$mode in {flow view}} {
  set_input_delay {*}$core -max 500 [get_ports scan_en]
  set_input_delay {*}$core -min $input_hold [get_ports scan_en]
}
if {$mode eq "flow"} {
  # Layout only: scan_en and scan_in change at the shift clock. Sign-off times them at 10 ns in
  # shift mode and holds them still in func mode, so the flow keeps their hold checks and drops
  # the 1 GHz setup. scan_out keeps it, since a chain's last register drives it in func mode too.
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_in*]
}

# WEST: RESET
# rst_core_n is asserted asynchronously and released through the reset synchronizer, so it has
# no input delay. Its assertion must still reach the synchronizer within one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_core_n]
# Removal is covered by the synchronizer's two-edge release, not by the path from the pin.
set_false_path -hold -from [get_ports rst_core_n]
