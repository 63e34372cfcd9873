# expect: hold
# session: func FF
# The configuration relays must hold their data 400 ps into the slices.
set_min_delay 400 -from [get_cells *g_channel*u_broadcast.data_q*] -to [get_cells u_slice*/*]
