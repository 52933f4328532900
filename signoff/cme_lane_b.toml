include = "signoff/cme_lane.limits.toml"
design = "designs/cme_lane.json"

[vars]
build = "build/cme_lane"
b = "build/cme_lane/b"

[files]
synth = "$build/orfs/results/asap7/cme_lane/base/1_2_yosys.v"
odb = "$b/final/cme_lane.odb"
gds = "$b/final/cme_lane.gds"

# MODES
# One B lane database serves all four instances, so it is closed against the worst of their
# contexts. Until the top gives each instance its own budgets, the lane's own port budgets stand
# for that worst context.
[[mode]]
name = "func"
sdc = ["eco/constraints/cme_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/cme_lane/shift.sdc"]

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

# STRUCTURE
# A context word has zeros in bits 127:96, and its chunk state (71:68) takes only eight values,
# so bit 71 is zero too. Those save bits are constants and the same load bits are never read.
[[allow]]
what = "constant_output"
names = ["ctx_save_data[71]", "ctx_save_data[96]", "ctx_save_data[97]", "ctx_save_data[98]", "ctx_save_data[99]", "ctx_save_data[100]", "ctx_save_data[101]", "ctx_save_data[102]", "ctx_save_data[103]", "ctx_save_data[104]", "ctx_save_data[105]", "ctx_save_data[106]", "ctx_save_data[107]", "ctx_save_data[108]", "ctx_save_data[109]", "ctx_save_data[110]", "ctx_save_data[111]", "ctx_save_data[112]", "ctx_save_data[113]", "ctx_save_data[114]", "ctx_save_data[115]", "ctx_save_data[116]", "ctx_save_data[117]", "ctx_save_data[118]", "ctx_save_data[119]", "ctx_save_data[120]", "ctx_save_data[121]", "ctx_save_data[122]", "ctx_save_data[123]", "ctx_save_data[124]", "ctx_save_data[125]", "ctx_save_data[126]", "ctx_save_data[127]"]
reason = "bits 127:96 of a context word are zero, and so is bit 71, the top bit of a chunk state that takes eight values"

[[allow]]
what = "unread_input"
names = ["ctx_load_data[71]", "ctx_load_data[96]", "ctx_load_data[97]", "ctx_load_data[98]", "ctx_load_data[99]", "ctx_load_data[100]", "ctx_load_data[101]", "ctx_load_data[102]", "ctx_load_data[103]", "ctx_load_data[104]", "ctx_load_data[105]", "ctx_load_data[106]", "ctx_load_data[107]", "ctx_load_data[108]", "ctx_load_data[109]", "ctx_load_data[110]", "ctx_load_data[111]", "ctx_load_data[112]", "ctx_load_data[113]", "ctx_load_data[114]", "ctx_load_data[115]", "ctx_load_data[116]", "ctx_load_data[117]", "ctx_load_data[118]", "ctx_load_data[119]", "ctx_load_data[120]", "ctx_load_data[121]", "ctx_load_data[122]", "ctx_load_data[123]", "ctx_load_data[124]", "ctx_load_data[125]", "ctx_load_data[126]", "ctx_load_data[127]"]
reason = "bits 127:96 and bit 71 of a context word are zero, so the lane keeps no copy of them"

# POWER
[power]
mode = "func"
workload = "test=workload"

[routing]
top_supply_layer = "M6"

# B TARGETS
# Hold uncertainty is 10 ps in every mode, and the limit is 125 ps on every net, clock nets
# included. Both stand in the modes' constraints, which slack and electrical read. The included
# limits name the same clocks and modes first, so these entries do not bind the sdc check (the
# A constraints passed it under this file), and max_slew_ns may not be set twice.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.969697
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# FROZEN
# The ECO runs on the A database: clock cells may be resized only, and cells are added or moved
# only for hold, setup and transition repair.
[frozen]
start = "$build/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "logic"]

# At most 3% of the A database's standard cells added, and 3% moved.
[[goal]]
figure = "cells_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "cells_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 3.0
