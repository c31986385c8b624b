include = "signoff/demap_slice.limits.toml"
design = "designs/demap_slice.json"

[files]
synth = "build/demap_slice/synth/demap_slice.v"
def = "build/demap_slice/route/demap_slice.def"
gds = "build/demap_slice/finish/demap_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/demap_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_slice.shift.sdc"]

# Corridor budgets of the slice pins, derived in the plan (section Budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
