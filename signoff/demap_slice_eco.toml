# The late change of the slice, made on the signed-off layout (flow/eco.mk). Same limits as
# the frozen slice, the frozen layout as the start, and the change's own targets.
# The [frozen] exceptions are the change's own edits, which its stage writes into
# frozen_except.toml beside its database. CI, which builds no layout, runs the function
# checks with eco_edits set to demap_slice_eco.function.toml.
include = ["signoff/demap_slice.limits.toml", "$eco_edits"]
name = "demap_slice_eco"
design = "build/eco/designs/demap_slice.json"

[vars]
eco_edits = "build/eco/demap_slice/eco/frozen_except.toml"

[files]
synth = "build/eco/demap_slice/synth/demap_slice.v"
def = "build/eco/demap_slice/eco/demap_slice.def"
gds = "build/eco/demap_slice/finish/demap_slice.gds"

[frozen]
start = "build/demap_slice/route/demap_slice.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the change removes the restart arming register and the restart request's port register, which have no load in the changed RTL, with the input buffer and gates that fed only them or the old next state of the error state"

# targets of the change
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[allow]]
what = "unread_input"
names = ["cfg_restart"]
reason = "after the late change a parse error ends at the next superframe start without a restart request, and the pin stays so that the slice's pins are kept"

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
