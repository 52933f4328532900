include = "signoff/cme_flow.limits.toml"
design = "designs/cme_flow.json"

[vars]
build = "build/cme_flow"
b = "build/cme_flow/b"

[files]
synth = "$build/orfs/results/asap7/cme_flow/base/1_2_yosys.v"
odb = "$b/final/cme_flow.odb"
gds = "$b/final/cme_flow.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/constraints/cme_flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/cme_flow/shift.sdc"]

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
# A context word has zeros in bits 127:96 and its valid bit (16) set in every copy that a restore
# returns, so those load bits are constants and the same save bits are never read.
[[allow]]
what = "constant_output"
names = ["lane*_load_data[16]", "lane*_load_data[96]", "lane*_load_data[97]", "lane*_load_data[98]", "lane*_load_data[99]", "lane*_load_data[100]", "lane*_load_data[101]", "lane*_load_data[102]", "lane*_load_data[103]", "lane*_load_data[104]", "lane*_load_data[105]", "lane*_load_data[106]", "lane*_load_data[107]", "lane*_load_data[108]", "lane*_load_data[109]", "lane*_load_data[110]", "lane*_load_data[111]", "lane*_load_data[112]", "lane*_load_data[113]", "lane*_load_data[114]", "lane*_load_data[115]", "lane*_load_data[116]", "lane*_load_data[117]", "lane*_load_data[118]", "lane*_load_data[119]", "lane*_load_data[120]", "lane*_load_data[121]", "lane*_load_data[122]", "lane*_load_data[123]", "lane*_load_data[124]", "lane*_load_data[125]", "lane*_load_data[126]", "lane*_load_data[127]"]
reason = "bits 127:96 of a context word are zero and bit 16 (valid) is one in every restored context"

[[allow]]
what = "unread_input"
names = ["lane*_save_data[96]", "lane*_save_data[97]", "lane*_save_data[98]", "lane*_save_data[99]", "lane*_save_data[100]", "lane*_save_data[101]", "lane*_save_data[102]", "lane*_save_data[103]", "lane*_save_data[104]", "lane*_save_data[105]", "lane*_save_data[106]", "lane*_save_data[107]", "lane*_save_data[108]", "lane*_save_data[109]", "lane*_save_data[110]", "lane*_save_data[111]", "lane*_save_data[112]", "lane*_save_data[113]", "lane*_save_data[114]", "lane*_save_data[115]", "lane*_save_data[116]", "lane*_save_data[117]", "lane*_save_data[118]", "lane*_save_data[119]", "lane*_save_data[120]", "lane*_save_data[121]", "lane*_save_data[122]", "lane*_save_data[123]", "lane*_save_data[124]", "lane*_save_data[125]", "lane*_save_data[126]", "lane*_save_data[127]"]
reason = "bits 127:96 of a context word are zero, so the table is written with zeros there"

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
