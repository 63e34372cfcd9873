# FLOORPLAN
# The slice comes in as its placed abstract: LEF and one timing view a corner.
set slice_cell $::env(SLICE_CELL)
set macro_cells {fakeram7_256x32}
set block_lefs [list [file join $::env(SLICE_ABSTRACT_DIR) $slice_cell.lef]]
set block_libs [dict create]
foreach view_corner {SS FF TT} {
  dict set block_libs $view_corner [list [file join $::env(SLICE_ABSTRACT_DIR) ${slice_cell}_$view_corner.lib]]
}
set slices 4
set core_utilization 46.0                 ;# top logic region: its cells with scan flops, and its macros
set core_margin 2.16
set port_band_rows 8                      ;# 2.16 um, a whole number of M2 and M4 tracks
set slice_channel 12.0                    ;# at most, between neighbouring slices
set west_band 8.1                         ;# configuration registers west of the tracker macros
set tracker_pin_gap 8.1                   ;# between the pin edges of a facing macro pair
set tracker_back_gap 0.216                ;# between the backs of the two pairs
set slice_x_pitch 0.432                   ;# site and M5 track steps both divide it
set macro_y_pitch 0.048
set macro_halo 1.08
set channel_limit 25.0
set mouth_depth 4.0
set tap_distance 25

# PINS
set pin_order_file [file join $flow_dir top pin_order.txt]
set pin_corner_keepout 2.0
set pin_macro_reach 5.0
set pin_span_least 20.0
set pin_middle_clearance 1.0

# PLACEMENT
set place_density 0.60
set place_input 6_scan_stitch

# SCAN
set scan_chains 6
set scan_enable_fanout 24
set scan_enable_band 5.4

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# CLOCK TREE AND REPAIR
set released_fences relay_channel_*      ;# relay fences, once the relays are placed
set hold_margin 10                        ;# ps
set closing_repair 1
