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

# CONSTRAINTS
# The constraints' own mode for layout: functional, with scan_en left free so
# that shift paths are repaired too.
set mode flow

# REPAIR
set max_fanout 24

# ROUTING
set rc_script [file join $platform_dir setRC.tcl]
set tracks_script [file join $platform_dir openRoad make_tracks.tcl]
