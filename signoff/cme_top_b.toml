include = ["signoff/cme_top.limits.toml", "signoff/cme_top.sources.toml"]  # the second is generated from the routed grid
patience = 3  # the top reads its partitions flat in every layout check
design = "design.json"

[vars]
build = "build/cme_top"
b = "build/cme_top/b"
lane = "build/cme_lane/b"
flow = "build/cme_flow/b"

[files]
synth = "$build/orfs/results/asap7/cme_top/base/1_2_yosys.v"
odb = "$b/final/cme_top.odb"
gds = "$b/final/cme_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/constraints/cme_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/cme_top/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]  # overwrites the word, where the kit's model ORs a write into it

# The partitions' GDS is the file that their own runs signed off, so that those runs count here.
[[macro]]
name = "cme_lane"
lef = "$lane/cme_lane.lef"
gds = "$lane/final/cme_lane.gds"
lib = { slow = "$lane/cme_lane_slow.lib", typical = "$lane/cme_lane_typical.lib", fast = "$lane/cme_lane_fast.lib" }

[[macro]]
name = "cme_flow"
lef = "$flow/cme_flow.lef"
gds = "$flow/final/cme_flow.gds"
lib = { slow = "$flow/cme_flow_slow.lib", typical = "$flow/cme_flow_typical.lib", fast = "$flow/cme_flow_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops and stitches the top's four chains after synthesis. The RTL has all 24 scan ports, with scan_out tied low."

# SCAN DATA PORTS
# Mission mode times only their hold, so the search takes them as asynchronous.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_flow.scan_in", "u_lane*.scan_in"]
reason = "scan data: with scan_en low in mission mode every scan flop deselects SI, and the shift mode times these ports in one shift period; make scan-ports shows that each scan_in port reaches only SI pins of scan flops whose SE scan_en drives"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, as the interface states, so bit 0 of each response is zero"

# POWER
[power]
mode = "func"
workload = "test=workload"

[routing]
top_supply_layer = "M9"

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
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.939394
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "axi_clk"]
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
