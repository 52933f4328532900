# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top after detailed routing in its fifth pass ([runs/cme_top_route_5.rst](runs/cme_top_route_5.rst)), on the 2.195:1
outline: the four lanes as a mirrored 2 x 2 array, the flow partition below the centre column and
the top's own logic above it, with strips of top rows beside `u_flow` and the seams between the
lanes. The global-route congestion of the top is in [runs/cme_top_congestion.png](runs/cme_top_congestion.png), and the
routed partitions are in [runs/cme_lane_routed.png](runs/cme_lane_routed.png) and [runs/cme_flow_routed.png](runs/cme_flow_routed.png). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), what chip integration needs
is in [doc/integration.rst](doc/integration.rst), and the reviews of the plan are in [doc/design_review.rst](doc/design_review.rst). Run records are
in [runs/](runs/).

## Status

RTL freeze: the RTL under `rtl/` is frozen as of commit c49fdcf, the last commit that changed it.
No run of this pass asks for an RTL change. Coverage runs in CI with the bench (`make ci`), and
each level's outline is held by the floorplan check.

`cme_lane` and `cme_flow` are signed off (SIGNOFF PASS, 28 checks each) on databases built in
this pass, and `cme_top` is not. The figures below come from runs named in each row, made with
the scripts of commits 6ba77e5 (the flow partition's ECO and sign-off) and 0c9b0c6 (the lane's
and the top's final stages and runs), and not from one `make signoff` from an empty build folder.
Stages whose inputs had not changed in content were brought forward with `make -t` in earlier
passes, the lane's Vt swaps and the top's final stage were run as single sessions, and their
databases were copied into place by hand (see the records). The later merges of the B stepping's
ECO and of the hand-off views change the ECO, settings and view scripts with A's behaviour kept,
which was checked by their `make -n` commands and byte-identical views, not by a rebuild.
Every open item stands in `signoff/pending`.

Closed in this pass:

- Flow partition: SIGNOFF PASS, setup +10.6 ps, hold +5.0 ps at FF, no pin over 200 ps. The ECO's
  rounds had left 30 nets open because a new session's incremental global router knows no route;
  each changed net is now routed globally on its own, and a round fails if a net has no wire
  ([runs/eco_rounds_2.rst](runs/eco_rounds_2.rst)).
- Lane: SIGNOFF PASS, setup +11.0 ps, hold +0.3 ps at FF, no pin over 200 ps and every clock pin
  within sign-off's limits. The detailed route that was stopped at 5 violations in the third pass
  ends clean one iteration later (2 h 56 min at eight threads). The ECO's routed round stopped
  with DRT-1231, so the database was mended by 8 Vt swaps, which change no wire
  ([runs/cme_lane_route_4.rst](runs/cme_lane_route_4.rst)).
- Both partitions pass scan shift, the measures and the abstract check on their final databases.
- Top seams and grid: the top's detailed route ends with 0 violations on its own convergence (7
  iterations, 68 minutes), with no short and no open net; the static drop is 1.23% on VDD and
  1.27% on VSS against 1.75% ([runs/cme_top_route_5.rst](runs/cme_top_route_5.rst)).
- Netlist names: the final stage renames a cell that has its output net's name (103 clock-gate
  enable buffers in the lane, 12 clock branch buffers in the top), which had stopped sign-off's
  gate simulation and IR.
- B stepping: its ECO runs the A flow's ECO stage on the A database under `eco/` (B margins,
  clock drivers only resized, a 3% limit on cells added or moved), with B sign-off
  configurations (`signoff/NAME_b.toml`). It was tried on the flow partition
  ([runs/cme_flow_b_eco_1.rst](runs/cme_flow_b_eco_1.rst)).
- Hand-off: `make handoff-NAME` writes each level's views, pin order and flattened SDCs, and
  [doc/integration.rst](doc/integration.rst) describes the block for chip integration.

Open:

- Top (not signed off; layout checks only, no whole run): the top's ECO stopped with DRT-1231 in
  its first round, so the routed database went to sign-off unrepaired. Setup -116.3 ps at SS (41
  endpoints, `u_dispatcher` into `u_lane3/in_data[73]`), hold -11.8 ps at FF (29 endpoints), 67
  pins over 200 ps (worst 284.1 ps). DRC, equivalence, gate simulation, power and the bench have
  not run on it. The top was routed on the partitions' views of the fourth pass and judged
  against this pass's.
- ECO: the retry after DRT-1231 could not run, since the caught message holds no pin. It now
  reads the pins from the router's output, and on the lane it freed the two nets and routed again,
  but that run was stopped after its first iteration and no round has completed with it on the
  lane or the top ([runs/cme_lane_route_4.rst](runs/cme_lane_route_4.rst)). Each routed round still reroutes the whole block
  (20 to 26 minutes on the flow partition).
- Lane hold is +0.3 ps at FF, not the 5 ps margin that the ECO repairs to, and 283 data pins are
  over 124 ps, which the B stepping's 125 ps limit must mend.
- Flat timing fails on the fifth top, which has no ECO: setup -140.9 ps at SS (the view-based
  run read -116.3 ps on the same path), hold -39.0 ps at SS on the top's own ingress inputs, and
  launch-to-capture skew from the top into the lanes of 87 to 97 ps at SS against 48.5 ps, whose
  cause was not read ([runs/cme_top_route_5.rst](runs/cme_top_route_5.rst)). The four-state simulation has not run on this
  pass.
- The views do not derate their arcs: paths that end at a partition input read 25 to 46 ps
  optimistic at SS in the top's own run ([runs/flat_timing_3.rst](runs/flat_timing_3.rst)).
- The B stepping has a routed database only for the flow partition, with 5 pins over 125 ps.
  The B limits bind only through the B SDCs: sign-off refuses a B `max_slew_ns` over the locked
  limits, and a 10 ps hold entry in `[[timing.clock]]` does not override the locked 5 ps.
- No figure comes from one `make signoff` from an empty build folder.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | flow partition +10.6 ps; lane +11.0 ps; top -116.3 ps (fifth pass, no ECO); flat -140.9 ps | `signoff run` of each level, `make flat-timing`, this pass |
| hold | 5 ps uncertainty, SS and FF | flow partition +5.0 ps; lane +0.3 ps; top -11.8 ps (no ECO); flat -39.0 ps | `signoff run` of each level, `make flat-timing`, this pass |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; timed in every level's run; scan shift passes on both partitions | `signoff run`, `make scan-shift-NAME` |
| max transition | 200 ps | flow partition and lane: no pin over; top 67 pins over (worst 284.1 ps, no ECO) | `signoff run` of each level, this pass |
| clock slew | 125 ps at SS for the later stepping; sign-off's 60 ps at TT | every level passes sign-off's clock checks | `signoff run` of each level, this pass |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's run | `signoff run signoff/cme_top.toml` (layout checks) |
| outline | about 2.2:1; 85,500 um² top, 12,700 flow partition, 12,100 lane | 432.054 x 196.83 um (2.195:1, 85,041 um²); flow partition 12,541 um², lane 11,959 um² | `make check-NAME`, `make measures-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans sized at 54% and 48% of placeable area; 64.2% (lane) and 52.9% (flow partition) after routing | `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions routed on M2-M6, the top on M2-M7; 0 router violations at every level | `signoff run` of each level, this pass |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.40% / 0.34%, lane 0.43% / 0.42% (VDD / VSS); top 1.23% / 1.27% | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | `make measures-NAME` |
| SLVT share | at most 28% | 0.9% flow partition, 0.9% lane, 1.7% top (routed, no ECO) | `make measures-NAME`, top's `metrics.txt` |
| hold buffers | under 10% of cell area | 5.51% flow partition, 8.61% lane | `make measures-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 22,565 lane (6,803 of them buffers), 19,971 flow partition (5,665 buffers), 19,685 top (routed, `LANE_CONTEXTS` = 8) | `make measures-NAME`, `runs/runs.csv` |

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
| `make build/NAME/eco.odb` | the ECO on the routed database: rounds of extraction, timing at each corner alone, repair of setup, hold and transition, and routing, until clean or `eco_rounds`; Vt swaps alone where only setup misses; every level's final stage reads it |
| `make b-NAME` | the B stepping's margin ECO on the level's A database (`build/NAME/final.odb`) into `build/NAME/b/`, with the B constraints under `eco/`; sign-off by `signoff/NAME_b.toml` |
| `make congestion-picture-NAME` | the global-route congestion map of a level (`runs/NAME_congestion.png`) |
| `make VIEW_STAGE=grt ...` | partition views from an earlier stage, so that the top can start before the partitions are routed |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each, and our own checks (several hours) |
| `make handoff-NAME`, `make handoff` | a level's views for chip integration under `build/handoff/NAME/a/` (GDS, database, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode, pin order, sign-off report and summary) from its final database and sign-off run; `STEPPING=b` for the B stepping; see [doc/integration.rst](doc/integration.rst) |
| `make scan-shift-NAME`, `four-state`, `flat-timing`, `measures-NAME` | our own checks on the final netlists and sign-off reports; flat timing also holds the skew between launching and capturing registers across each partition boundary |
| `make abstract-NAME` | every routed wire of a partition lies inside the area that its abstract blocks |
| `DESIGN=cme_top openroad -exit scripts/track_budget.tcl` | wires across each channel and seam of the top's global route against free tracks per layer |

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
