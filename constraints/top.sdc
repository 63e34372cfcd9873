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
  error "top.sdc: mode is $mode, not func, shift, flow or view"
}

# CLK_CORE
if {$mode eq "shift"} {
  create_clock -name clk_core -period 10000 [get_ports clk_core]
} else {
  create_clock -name clk_core -period 1000 [get_ports clk_core]
}
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# CLK_REF
create_clock -name clk_ref -period 10000 [get_ports clk_ref]
set_clock_uncertainty -setup 30 [get_clocks clk_ref]
set_clock_uncertainty -hold 10 [get_clocks clk_ref]

# CLK_REF TO CLK_CORE
# The reference tick crosses as a level toggle into a two-flop synchronizer, so only its delay
# to the first stage is bounded, to one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ref] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists across the synchronizer.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tracker's SRAMs have a typical view only, so they carry a wider derate.
set macros [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# TEST CONTROLS
# Functional mode holds scan off, shift mode holds it on. scan_mode also releases the reset synchronizers.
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
# Timing views of the block are written with no driving cell, which would be counted into every arc.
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
set port_in [get_ports {req?_valid req?_hdr* cpl?_ready}]
set port_out [get_ports {req?_ready req?_np_ready cpl?_valid cpl?_hdr* cpl?_data* cpl?_dw_en* cpl?_sop cpl?_eop}]
set_input_delay {*}$core -max 400 $port_in
set_input_delay {*}$core -min $input_hold $port_in
set_output_delay {*}$core -max 400 $port_out
set_output_delay {*}$core -min 0 $port_out

# NORTH: FABRIC
set fabric_in [get_ports {fab_req?_credit fab_req?_np_credit fab_cpl?_valid fab_cpl?_hdr* fab_cpl?_data*}]
set fabric_out [get_ports {fab_req?_valid fab_req?_hdr* fab_link?_ready fab_cpl?_credit}]
set_input_delay {*}$core -max 500 $fabric_in
set_input_delay {*}$core -min $input_hold $fabric_in
set_output_delay {*}$core -max 550 $fabric_out
set_output_delay {*}$core -min 0 $fabric_out

# WEST: CONFIGURATION
set config_in [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set config_out [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay {*}$core -max 350 $config_in
set_input_delay {*}$core -min $input_hold $config_in
set_output_delay {*}$core -max 350 $config_out
set_output_delay {*}$core -min 0 $config_out

# WEST: SCAN
# In functional mode the slices' chains leave 250 ps for the wire from the farthest slice.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 250
}
# Chain 5 holds the reference clock's registers and shifts on clk_ref, so its ports are timed
# against that clock.
set ref_scan_in [get_ports {scan_in[5]}]
set ref_scan_out [get_ports {scan_out[5]}]
set scan_in [lsearch -all -inline -not -exact [get_ports scan_in*] $ref_scan_in]
set scan_out [lsearch -all -inline -not -exact [get_ports scan_out*] $ref_scan_out]
set_input_delay {*}$core -max $scan_budget $scan_in
set_input_delay {*}$core -min $input_hold $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out
set ref [at_mean_arrival clk_ref]
set_input_delay {*}$ref -max $scan_budget $ref_scan_in
set_input_delay {*}$ref -min $input_hold $ref_scan_in
set_output_delay {*}$ref -max $scan_budget $ref_scan_out
set_output_delay {*}$ref -min 0 $ref_scan_out
if {$mode in {flow view}} {
  set_input_delay {*}$core -max 250 [get_ports scan_en]
  set_input_delay {*}$core -min $input_hold [get_ports scan_en]
}
if {$mode eq "flow"} {
  # Layout only: scan_en and scan_in change at the shift clock. Sign-off times them at 10 ns in
  # shift mode and holds them still in func mode, so the flow keeps their hold checks and drops
  # the 1 GHz setup. scan_out keeps it, since a chain's last register drives it in func mode too.
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_in*]
  # Scan outputs 6 and up carry the slices' chains through AND gates on scan_en, which func
  # mode holds low, so sign-off has no 1 GHz path to them. The flow leaves scan_en free and
  # would time them across the strip at 1 GHz.
  set slice_scan_out {}
  for {set bit 6} {$bit < [llength [get_ports scan_out*]]} {incr bit} {
    lappend slice_scan_out [get_ports "scan_out\[$bit\]"]
  }
  set_false_path -setup -to $slice_scan_out
}

# WEST: RESETS
# Both resets are asserted asynchronously and released through a reset synchronizer in their own
# domain, so they have no input delay. Their assertion must still reach every synchronizer,
# those in the slices included, within one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_ref_n}]
# Removal is covered by each synchronizer's two-edge release, not by the path from the pin.
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n}]
