# SITE AND CELLS
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set inverter_cell INVx1_ASAP7_75t_L
set scan_buffer_cell BUFx4_ASAP7_75t_L

# Repair makes no flops, clock gates or latches of its own, and no cells of
# fractional drive, which crowd the pin tracks.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# SCAN
# Each plain flop maps to a mux-scan flop of the same drive. Q-output flops
# take an inverter at D, because every scan flop of the library has QN only.
set scan_equivalents {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4  SDFLx4
}
set scan_inverted_inputs {DFFHQx4 DFFLQx4}
set scan_chain_limit 1000
set scan_out_gate_cell AND2x2_ASAP7_75t_L

# CONSTRAINTS
# The constraints' own mode for layout: functional, with scan_en left free so
# that shift paths are repaired too.
set mode flow

# REPAIR
set max_fanout 24

# CLOCK TREE
# LVT buffers, as the flops.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_sink_cluster 24
set leaf_buffer_reach 20.0                ;# um from its registers' middle
set memory_clock_pins {clk rclk wclk}
set memory_clock_buffer BUFx12f_ASAP7_75t_L

# REPAIR AFTER THE TREE
# Setup and hold are repaired at both corners in one session.
set timing_corners {SS FF}
set setup_margin 0

# REPAIR AFTER ROUTING
# Sign-off extracts the layout again, and the top's first routed repair ended
# at exactly 0 ps and sign-off then read 15 ps less, so the last repair keeps
# some slack in hand.
set routed_setup_margin 20                ;# ps
set closing_repair 0                      ;# a last repair on the routed database
set port_buffer_reach 2.0                 ;# um from its pin, for the closing repair
set hold_spare 40                          ;# ps of hold slack on a hold buffer that is taken out

# GLOBAL ROUTE
# Capacity kept back for the detailed router, more on the layers that reach
# the cells' pins.
set layer_adjustments {M2-M3 0.3 M4-M7 0.2}

# DETAILED ROUTE
set pin_edge_m5_cells {}                  ;# macros whose pin edge is kept free of M5 while routing
set pin_edge_depth 0.6
set route_repair_rounds 3
set route_repair_reach 1.0               ;# um round a marker whose nets are routed again

# FILL
# Plain fillers only, of every Vt, since a gap takes the implant of its
# neighbours. The decap cells carry M1 obstructions that would break spacing
# to the wires already routed.
set filler_cells {}
foreach vt {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ROUTING
set rc_script [file join $platform_dir setRC.tcl]
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set tracks_script [file join $platform_dir openRoad make_tracks.tcl]
