# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top after the first round of its ECO in its sixth pass ([runs/cme_top_route_6.rst](runs/cme_top_route_6.rst)), on the 2.195:1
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

`cme_lane` and `cme_flow` are signed off (SIGNOFF PASS, 28 checks each) on the databases of
the fifth pass, and `cme_top` is not. The partitions' figures come from the runs named in each
row, made with the scripts of commits 6ba77e5 (the flow partition's ECO and sign-off) and
0c9b0c6 (the lane's final stage and runs). The top's figures come from its sixth pass, whose
tree, global route and detailed route ran with the scripts of commit 9208040 and whose ECO ran
with those of commit baa78d9; none comes from one `make signoff` from an empty build
folder. Stages whose inputs had not changed in content were brought forward with `make -t` or
run as single sessions, and some databases were copied into place by hand (see the records).
Every open item stands in `signoff/pending`.

Closed in this pass:

- Clock balance across the boundaries: the top's tree balanced each partition by its view's
  clock-tree arc, which is not the mean of the partition's registers (lane 309.4 ps against a
  mean of 277.9 ps), so the lanes' registers were clocked 41 to 51 ps before the top's. The
  views now state the mean, and the tree balances on it. Every level's registers are now within
  10.7 ps of each other at SS and FF in flat timing; boundary skew is -48.4 to 51.0 ps, where it
  was up to 96.6 ps ([runs/cme_top_clock_balance_1.rst](runs/cme_top_clock_balance_1.rst), [runs/cme_top_route_6.rst](runs/cme_top_route_6.rst)).
- Top, sixth pass: routed with 0 violations in 7 iterations (76 minutes); before any ECO, setup
  -62.2 ps at SS by sign-off (fifth pass -116.3 ps) and -86.8 ps flat (fifth -140.9 ps), hold
  -10.5 ps (fifth -11.8 ps); after the ECO's first round -26.5 ps and -52.6 ps flat.
- ECO: it renames cells that have a net's name before its first round (the top's ECO had timed
  -143.45 ps where sign-off read -116.3 ps, since its SPEF lost the clock branch nets); the retry
  after DRT-1231 got past it on all three levels; each session runs a copy of its script;
  `ECO_RESUME` takes an ECO up at a round ([runs/eco_rounds_3.rst](runs/eco_rounds_3.rst)).
- B stepping: the B ECO keeps 1 ps over its 10 ps hold uncertainty, so that the A stepping's own
  5 ps margin is not spent twice; the lane's B repair then adds 308 cells (1.36%, 179 hold
  buffers) where it had wanted 1,075 hold buffers alone, over its 676-cell limit.

Open:

- Top (not signed off; no whole run): after the first round of its ECO (813 cells, every net
  routed again, 0 router violations; the second round was stopped before it ended), sign-off of
  every check but drc, equivalence, gate simulation, power, levels and the bench reads setup
  -26.5 ps at SS on 14 endpoints (`u_dispatcher` into `u_lane3/in_data[20]`), output `scan_out[8]`
  -42.8 ps, hold -7.1 ps at FF on 7 ingress inputs, 7 `scan_out` pins over 200 ps (worst
  277.8 ps), and static drop **over** its share: VDD 1.90%, VSS 2.42% against 1.75%, at the
  right-hand lanes, where the fifth pass read 1.23% / 1.27% at `u_flow` on the same grid and
  feed points. The ECO's cells did not move it; the cause was not read
  ([runs/cme_top_route_6.rst](runs/cme_top_route_6.rst)).
- ECO routing: a round that reroutes only its changed nets stopped short of clean on every level
  this pass (top 3,191 violations, flow partition 46, lane 7, each unchanged over many
  iterations); a round that reroutes every net ends clean (the top in 7 iterations, 89 minutes) but
  moves timing across the block (flow partition B: data pins over 120 ps from 14 to 412; the
  top's setup from the repair's +10 ps estimate back to -42.8 ps). The A stepping reroutes every net,
  the B stepping only the changed ones; neither is shown to converge here.
- Lane: hold is +0.3 ps at FF, not the 5 ps margin; its A ECO for the margin repaired with 119
  cells and stopped at 7 router violations (clock nets of the loader's gates), so the signed-off
  database stands. 283 data pins are over 124 ps.
- Flat timing fails on the sixth top after its first ECO round: setup -52.6 ps at SS (the views
  read -26.5 ps), hold -3.6 ps at FF on the top's ingress inputs, and skew 48.8 ps from the table
  loader into a lane's loader registers, which sit 47 ps below the lane's mean insertion inside
  the lane's own tree. The four-state simulation, scan shift and measures have not run on the
  sixth top.
- The views do not derate their arcs: the worst boundary path reads 24.6 ps more optimistic by
  the views than flat ([runs/cme_top_route_6.rst](runs/cme_top_route_6.rst)).
- B stepping: no level has a B database that passes its own ECO. The flow partition's three B
  rounds (the last two rerouting every net) ended at setup -1.2 ps, hold -3.6 ps at FF and 84
  pins over 125 ps; the lane's B route was not run (a full route of the lane takes about three
  hours); the top's B needs its A database. The B limits bind only through the B SDCs: sign-off
  refuses a B `max_slew_ns` over the locked limits, and a 10 ps hold entry in `[[timing.clock]]`
  does not override the locked 5 ps.
- No figure comes from one `make signoff` from an empty build folder, and none has been run.
  By the durations in the records its stages take about nine to ten hours one after another:
  the lane's detailed route alone is about three hours at eight threads and an ECO round that
  routes it again as long, the top's route about 75 minutes and each of its ECO rounds about
  100, and the top's whole sign-off about 70 minutes.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | flow partition +10.6 ps; lane +11.0 ps (fifth pass); top -26.5 ps (sixth pass, first ECO round); flat -52.6 ps (same database) | `signoff run` of each level (the top's without drc, equiv, gatesim, power, bench), `make flat-timing` |
| hold | 5 ps uncertainty, SS and FF | flow partition +5.0 ps; lane +0.3 ps; top -7.1 ps at FF (sixth pass, first ECO round); flat -3.6 ps | `signoff run` of each level, `make flat-timing` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; timed in every level's run; scan shift passes on both partitions | `signoff run`, `make scan-shift-NAME` |
| max transition | 200 ps | flow partition and lane: no pin over; top 7 pins over, all `scan_out` ports (worst 277.8 ps, sixth pass, first ECO round) | `signoff run` of each level |
| clock slew | 125 ps at SS for the later stepping; sign-off's 60 ps at TT | every level passes sign-off's clock checks | `signoff run` of each level, this pass |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's run | `signoff run signoff/cme_top.toml` (layout checks) |
| outline | about 2.2:1; 85,500 um² top, 12,700 flow partition, 12,100 lane | 432.054 x 196.83 um (2.195:1, 85,041 um²); flow partition 12,541 um², lane 11,959 um² | `make check-NAME`, `make measures-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans sized at 54% and 48% of placeable area; 64.2% (lane) and 52.9% (flow partition) after routing | `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions routed on M2-M6, the top on M2-M7; 0 router violations at every level | `signoff run` of each level, this pass |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.40% / 0.34%, lane 0.43% / 0.42% (VDD / VSS); top 1.90% / 2.42% (sixth pass before and after its first ECO round, over its 1.75%; fifth pass 1.23% / 1.27%) | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | `make measures-NAME` |
| SLVT share | at most 28% | 0.9% flow partition, 0.9% lane, 1.4% top (sixth pass, routed, before its ECO) | `make measures-NAME`, top's `metrics.txt` |
| hold buffers | under 10% of cell area | 5.51% flow partition, 8.61% lane | `make measures-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 22,565 lane (6,803 of them buffers), 19,971 flow partition (5,665 buffers), 20,477 top (sixth pass after its first ECO round; 19,667 routed; `LANE_CONTEXTS` = 8) | `make measures-NAME`, `runs/runs.csv` |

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
| `make build/NAME/eco.odb` | the ECO on the routed database: rounds of extraction, timing at each corner alone, repair of setup, hold and transition, and routing, until clean or `eco_rounds`; Vt swaps alone where only setup misses; every level's final stage reads it; `ECO_RESUME=N` with `tclsh flow/eco.tcl` takes a stopped ECO up at round N |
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
