include = "signoff/demap_top.limits.toml"
design = "design.json"

[files]
synth = "build/demap_top/synth/demap_top.v"
def = "build/demap_top/place/demap_top.def"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/demap_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
