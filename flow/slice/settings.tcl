# FLOORPLAN
set macro_cells {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set block_lefs {}
set block_libs {SS {} FF {} TT {}}
set core_utilization 46.0                 ;# cells with scan flops, and macros
set core_aspect 1.3                       ;# width over height
set core_margin 1.08
set west_band 8.1                         ;# interface registers west of the merge buffer
set south_band 10.8                       ;# port registers south of the merge buffer
set parent_offset 6.0                     ;# parent-state macro, east of the middle
set macro_y_pitch 0.048
set macro_halo 1.08
set macro_pin_halo 2.16                   ;# a 128-pin edge needs room to fan out
set channel_limit 25.0
set mouth_depth 4.0
set spare_area_size {16.2 5.4}
set spare_lift 10.8                       ;# above the core's south edge
set tap_distance 25

# PINS
set pin_order_file [file join $flow_dir slice pin_order.txt]
set pin_corner_keepout 2.0
set pin_macro_reach 5.0                   ;# macros this near an edge close it to pins
set pin_span_least 20.0                   ;# shorter open stretches between macros take no pins
set pin_middle_clearance 1.0

# PLACEMENT
set place_density 0.60
set place_input 7_spares

# SCAN
set scan_chains 24
set scan_enable_fanout 24
set scan_enable_band 5.4

# SPARES
set spare_anchor *cpl_arb*
set spare_cells {
  NAND2x1_ASAP7_75t_L 16  NOR2x1_ASAP7_75t_L 16  INVx1_ASAP7_75t_L 14
  AOI22x1_ASAP7_75t_L 10  OAI22x1_ASAP7_75t_L 10  AO21x1_ASAP7_75t_L 8
  XOR2x1_ASAP7_75t_L 6  AND2x2_ASAP7_75t_L 8  OR2x2_ASAP7_75t_L 6  BUFx2_ASAP7_75t_L 6
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_flops 8

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set pin_edge_m5_cells {fakeregfile_128x64 fakeregfile_64x64}

# CLOCK TREE AND REPAIR
set hold_margin 10                        ;# ps, for the change from estimated to extracted wires
