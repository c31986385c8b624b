# The top on the slice after its late change (flow/eco.mk). Same limits as the frozen top.
# The top's own layout is the signed-off one, file for file, so there is no frozen start
# to compare it with: only the slice's views, GDS and RTL are new.
include = ["signoff/demap_top.limits.toml", "signoff/demap_top.bumps.toml"]
name = "demap_top_eco"
design = "build/eco/designs/demap_top.json"
# The top's gate-level bench runs are its longest item, and the parse error
# and AXI reset runs have grown, so its time-outs are doubled.
patience = 2

[files]
synth = "build/demap_top/synth/demap_top.v"
def = "build/demap_top/eco/demap_top.def"
gds = "build/eco/demap_top/finish/demap_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "demap_slice"
lef = "build/eco/demap_slice/views/demap_slice.lef"
lib = { slow = "build/eco/demap_slice/views/demap_slice_SS.lib", typical = "build/eco/demap_slice/views/demap_slice_TT.lib", fast = "build/eco/demap_slice/views/demap_slice_FF.lib" }
gds = "build/eco/demap_slice/finish/demap_slice.gds"
report = "build/signoff/demap_slice_eco/report.json"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "the specification (section Registers, Transfers) ignores WSTRB: every write writes all 32 bits"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the specification (section Registers, Transfers) takes byte addresses of 32-bit registers and ignores bits 1:0"

[[mode]]
name = "func"
sdc = ["constraints/demap_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demap_top.shift.sdc"]

# Ports that the locked limits leave out
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "axi_aresetn"
modes = ["func"]
input_ns = [0.0, 0.820]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "alarm_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_aresetn"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
