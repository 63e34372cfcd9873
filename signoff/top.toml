include = ["signoff/top.limits.toml", "signoff/top_bumps.toml"]
design = "designs/top.json"

[files]
synth = "build/top/synth/mattoon_p2p.v"
def = "build/top/final/mattoon_p2p.def"
gds = "build/top/final/mattoon_p2p.gds"

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]

[[macro]]
name = "mattoon_slice"
lef = "build/slice/final/mattoon_slice.lef"
gds = "build/slice/final/mattoon_slice.gds"
lib = { slow = "build/slice/final/mattoon_slice_SS.lib", typical = "build/slice/final/mattoon_slice_TT.lib", fast = "build/slice/final/mattoon_slice_FF.lib" }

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
