include = ["signoff/top.limits.toml", "signoff/top_bumps.toml"]
design = "designs/top_eco.json"
# The top's timing audit took 50 of the default 60 minutes.
patience = 2

[vars]
final = "build/eco/top/final"
slice_final = "build/eco/slice/final"

[files]
synth = "build/eco/top/synth/mattoon_p2p.v"
def = "$final/mattoon_p2p.def"
gds = "$final/mattoon_p2p.gds"

# FROZEN BASE
# The ECO top is the routed base top with the ECO slice's views in place of
# the base slice's. The slice keeps its outline, pins and clock tree, so the
# top's own cells, tree and wiring stay as they are.
[frozen]
start = "build/top/final/mattoon_p2p.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ECO TARGETS
# The 250-cell bound belongs to the slice. The top's own cells are unchanged,
# since its DEF is the base top's, and the frozen check that would count them
# does not run on such a pair.
[[goal]]
figure = "bench_aging_grants"
min = 16
max = 16

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]

[[macro]]
name = "mattoon_slice"
lef = "$slice_final/mattoon_slice.lef"
gds = "$slice_final/mattoon_slice.gds"
lib = { slow = "$slice_final/mattoon_slice_SS.lib", typical = "$slice_final/mattoon_slice_TT.lib", fast = "$slice_final/mattoon_slice_FF.lib" }
# Two slice runs stand under build/signoff: the ECO top takes the ECO slice's.
report = "build/signoff/slice_eco/report.json"

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ref_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_tick.ref_toggle"]
reason = "the reference-clock toggle is the only signal from clk_ref, taken through a two-flop synchronizer"

[[allow]]
what = "constant_output"
names = [
  "cpl*_hdr[56]", "cpl*_hdr[57]", "cpl*_hdr[58]", "cpl*_hdr[59]", "cpl*_hdr[60]", "cpl*_hdr[61]", "cpl*_hdr[62]", "cpl*_hdr[63]",
  "cpl*_hdr[64]", "cpl*_hdr[65]", "cpl*_hdr[66]", "cpl*_hdr[67]", "cpl*_hdr[68]", "cpl*_hdr[69]", "cpl*_hdr[70]", "cpl*_hdr[71]",
  "cpl*_hdr[72]", "cpl*_hdr[73]", "cpl*_hdr[74]", "cpl*_hdr[75]", "cpl*_hdr[76]", "cpl*_hdr[77]", "cpl*_hdr[78]", "cpl*_hdr[79]",
  "cpl*_hdr[80]", "cpl*_hdr[81]", "cpl*_hdr[82]", "cpl*_hdr[83]", "cpl*_hdr[84]", "cpl*_hdr[85]", "cpl*_hdr[86]", "cpl*_hdr[87]",
  "cpl*_hdr[88]", "cpl*_hdr[89]", "cpl*_hdr[90]", "cpl*_hdr[91]", "cpl*_hdr[92]", "cpl*_hdr[93]", "cpl*_hdr[94]", "cpl*_hdr[95]",
  "cpl*_hdr[96]", "cpl*_hdr[97]", "cpl*_hdr[98]", "cpl*_hdr[99]", "cpl*_hdr[100]", "cpl*_hdr[101]", "cpl*_hdr[102]", "cpl*_hdr[103]",
  "cpl*_hdr[104]", "cpl*_hdr[105]", "cpl*_hdr[106]", "cpl*_hdr[107]", "cpl*_hdr[108]", "cpl*_hdr[109]", "cpl*_hdr[110]", "cpl*_hdr[111]",
  "cpl*_hdr[112]", "cpl*_hdr[113]", "cpl*_hdr[114]", "cpl*_hdr[115]", "cpl*_hdr[116]", "cpl*_hdr[117]", "cpl*_hdr[118]", "cpl*_hdr[119]",
  "cpl*_hdr[120]", "cpl*_hdr[121]", "cpl*_hdr[122]", "cpl*_hdr[123]", "cpl*_hdr[124]", "cpl*_hdr[125]", "cpl*_hdr[126]", "cpl*_hdr[127]",
]
reason = "the reserved bits 56 to 127 of every port completion header are driven zero, as the interface specifies"
