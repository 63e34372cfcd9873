# CELL ROWS AND MESH
# M1 and M2 rails and M5 straps feed the top's own rows; an M8/M9 mesh spans
# the whole block and is its supply pins. Where the mesh crosses an M5 strap,
# a via stack through M6 and M7 joins them, so no strap of M6 or M7 is laid.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# An M6 pad as tall as the M8 strap breaks the 640 nm limit on M6 width, so
# the stack is split into single cuts on M6 and M7, each with pads of its own
# that enclose the cut above. The 128 nm pitch gives the 54 nm M6 pads the
# 72 nm spacing of wide M6.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.128 -split_cuts {M6 0.128 M7 0.128}
# V8 cuts need more space than pdngen leaves
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slice's supply pins are its M5 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_cell -halo 0
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.128 -split_cuts {M6 0.128 M7 0.128}

# TRACKER MACROS
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x32} -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M8 OVER THE PORT BANDS
# Between the slices' halos and the core's north and south edges pdngen lays
# M8 strips 50 to 200 nm tall. They are the only M8 over the port bands, and
# the bands' rails reach the mesh through them alone: with the strips taken
# out, sign-off's IR check read 4.1 V of drop on VDD in the south band and
# 1.35 V on VSS in the north band. The two strips over the north band stand
# 40 nm apart; a trial top of an earlier grid had two M8.S.5 markers there,
# and sign-off's drc on this grid finds none in the windows that it draws.
