# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_flow routed](runs/cme_flow_routed.png)

The flow partition after detailed routing (four way SRAMs, logic in the north strip and the
centre column). The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

Nothing is signed off yet. The figures come from the runs on commit 343bf9b (RTL and bench) and
from the flow scripts as committed with this status; each names its run. Every open item stands
in `signoff/pending` with its figure.

Closed since the last status:

- The second review of the plan (findings 12 to 16 in the design review). Five flows of 64-byte
  segments now decode 4.0 bytes a cycle (2.96 before), a new input `seg_start` begins a new
  stream on a reused handle, and the CLEAR, reserved-entry and idle-flow cases were shown to hold
  by the new bench run `review`.
- Coverage (100% of lines and branches in both partitions, 99.8% and 99.6% at the top) is
  checked in CI, and mutants pass at every level (lane 26 of 30, top 26, flow partition 27).
- The flow partition is routed to GDS with no router violation and has had its first whole
  sign-off run in both modes: DRC, LVS, routing, antennas, grid, IR drop (0.45%, limit 0.75%),
  power, equivalence and crossings pass, and so does the gate-level bench once the bench's
  own reset fault was fixed (a run of `gatesim` alone). Its slack misses by 18.1 ps (setup, SS)
  and 1.3 ps (hold, FF).

Open:

- The lane's detailed route had not ended at this status (two runs of over an hour each at
  four threads, against 53 minutes for the flow partition), so the lane has no GDS or whole run
  yet. The top was placed, its trees built and its global route made without overflow against
  the lanes' earlier views, and its detailed route had just started. The lane has since shrunk
  to 131.78 x 90.74 um, which takes the outline to about 2.06:1 and calls for the top plan to
  be derived again.
- RTL freeze is not declared: the top has not been timed on real clocks with the new
  dispatcher.
- Our own checks (scan shift through every chain, four-state simulation, flat timing and the
  measures below) are written and were seen to fail on bad inputs, but have run only on
  stand-in netlists, since they read the final netlists.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | flow partition routed: -18.1 ps setup (27 endpoints); lane after its tree: +1.5 ps; top placed: -32.8 ps with scan_en free | `signoff run` of `cme_flow`, `runs/runs.csv` |
| hold | 5 ps uncertainty, SS and FF | flow partition routed: -1.3 ps at FF (16 endpoints) | `signoff run` of `cme_flow` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; the early check passes at every level | CI |
| max transition | 200 ps | flow partition routed: electrical passes, clock slew 27.9 ps | `signoff run` of `cme_flow` |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; the early check passes | CI |
| outline | about 2.2:1 | 432.05 x 196.83 um (2.20:1) with the earlier lane; about 2.06:1 with the lane of this status | `lane_contexts_8_place.rst`, lane floorplan |
| starting utilization | 54% lanes, 48% flow partition | floorplans sized at 54% and 48% of placeable area | floorplan stages |
| routing layers | M1-M6 partitions, M1-M7 top | flow partition routed on M2-M6 | `signoff run` of `cme_flow` |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.45% | `signoff run` of `cme_flow` |
| macro power | 4 mW transition table, 3 mW flow table | flow-table macros 0.20 to 0.35 mW each (the workload) | `signoff run` of `cme_flow` |
| SLVT share | at most 28% | 0.5% flow partition routed, 1.2% lane at global route | `runs/runs.csv` |
| hold buffers | under 10% of cell area | not measured on a final database yet | open |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 17,022 lane placed, 20,638 flow partition routed, 18,643 top placed (`LANE_CONTEXTS` = 8) | `runs/runs.csv` |

With segments shorter than 64 bytes, five to seven active flows decode less than four bytes a
cycle (2.5 at 32 bytes with five flows), because a flow whose segment is shorter than its save
round trip is still busy when it comes back ([runs/dispatch_five_flows.rst](runs/dispatch_five_flows.rst)).
The IR analysis adds each SRAM's power budget to its Liberty power, as the limits state.

## Tools

- `signoff` (version 1.6d), the project's sign-off command. It is required: the CI and every
  check below call it, and only its SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with
  read_slang, Verilator 5.046.
- `rumur` (Debian package) for `make model`, which runs outside the CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model examples, `signoff run --only lock,design,bench,mutants,coverage` at every level, the flow through placement of `cme_lane` and `cme_flow`, the top's synthesis, `signoff run --early` at every level, and the floorplan and scan check of the placed lane |
| `make model` | the Murphi models of the context protocol (outside CI, about 2.5 minutes) |
| `make check-model` | the Python reference model against the specification's worked examples |
| `make synth-NAME`, `make place-NAME` | synthesis and the placement stages of one level under `build/NAME/` |
| `make final-NAME` | the level through scan chains, clock trees, routing and GDS (`build/NAME/final/`), and a partition's views |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each, and our own checks (several hours) |
| `make scan-shift-NAME`, `four-state`, `flat-timing`, `measures-NAME` | our own checks on the final netlists and sign-off reports |

Make `build/` a link to a scratch folder before a long run. Each stage writes its own database
(`build/NAME/STAGE.odb`), and make reruns only what changed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cme_pkg.sv` holds `LANE_CONTEXTS` |
| `sim/` | the SRAM model used in simulation (it overwrites a word, where the kit's model ORs) |
| `tb/` | the top-level self-checking testbench, twelve runs |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by level, mode (`func`, `shift`) and interface, and each level's flow SDC |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages, with each level's plan |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/`, `runs/` | documents and run records |
