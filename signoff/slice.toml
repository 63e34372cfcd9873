include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[vars]
final = "build/slice/final"

[files]
synth = "build/slice/synth/mattoon_slice.v"
def = "$final/mattoon_slice.def"
gds = "$final/mattoon_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the slice's own reset synchronizer"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cpl*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "tag_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "tmo_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
