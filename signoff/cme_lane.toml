include = "signoff/cme_lane.limits.toml"
design = "designs/cme_lane.json"

[vars]
build = "build/cme_lane"

[files]
synth = "$build/orfs/results/asap7/cme_lane/base/1_2_yosys.v"
odb = "$build/final/cme_lane.odb"
gds = "$build/final/cme_lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cme_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cme_lane/shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]  # overwrites the word, where the kit's model ORs a write into it

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops and stitches the four chains after synthesis. The RTL has the scan ports, with scan_out tied low."

# POWER
[power]
mode = "func"
workload = "test=workload"

[routing]
top_supply_layer = "M6"
