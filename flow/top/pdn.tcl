# CELL ROWS AND MESH
# M1 and M2 rails and M5 straps feed the top's own rows; an M8/M9 mesh spans
# the whole block and is its supply pins. Where the mesh crosses an M5 strap,
# a via stack through M6 and M7 joins them, so no strap of M6 or M7 is laid.
# Sign-off's IR analysis draws each slice's current at the middle of each of
# its M5 straps (y 98.685 in the top), and at a 10.8 um pitch most of the drop
# lay along the 0.12 um strap between that point and the nearest stack. The
# 5.616 um pitch and its offset put a VDD strap 0.51 um below that line and a
# VSS strap 0.51 um above it. Straps of 1.8 um keep the 1.0 um spacing that
# wide M8 and M9 need.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.008 -pitch 5.616 -offset 2.452
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.008 -pitch 5.616 -offset 2.0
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
# M8 strips where no whole strap fits. They are the only M8 over parts of
# the port bands, and the bands' rails reach the mesh through them: with the
# strips taken out, sign-off's IR check read 4.1 V of drop on VDD in the
# south band and 1.35 V on VSS in the north band. The VDD and VSS strips over
# the north band stand 48 nm apart.
