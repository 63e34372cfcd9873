# expect: port_skew
# The second slice's clock root buffer is given a delay of 200 ps, so its
# registers are clocked about 180 ps late, as they would be where the top's
# tree was balanced to a slice latency that the slice does not have.
set root [get_pins -of_objects [get_nets u_slice1/clk_core] -filter "direction == input"]
set buffer [get_cells -of_objects $root]
set_assigned_delay -cell -from $root -to [get_pins -of_objects $buffer -filter "direction == output"] 200
