# expect: constrained
# The clock stops at the third slice's root buffer, so none of its registers
# is clocked.
set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets u_slice2/clk_core] -filter "direction == input"]]
