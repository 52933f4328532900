# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top's final database of this pass ([runs/rebuild_3.rst](runs/rebuild_3.rst)), on the 2.195:1 outline: the four lanes as a
mirrored 2 x 2 array, the flow partition below the centre column and the top's own logic above
it, with strips of top rows beside `u_flow` and the seams between the lanes. The global-route
congestion of the top rebuilt in this pass is in [runs/cme_top_congestion.png](runs/cme_top_congestion.png), and the
routed partitions of this pass are in [runs/cme_lane_routed.png](runs/cme_lane_routed.png) and [runs/cme_flow_routed.png](runs/cme_flow_routed.png). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), what chip integration needs
is in [doc/integration.rst](doc/integration.rst), and the reviews of the plan are in [doc/design_review.rst](doc/design_review.rst). Run records are
in [runs/](runs/).

## Status

RTL: the RTL under `rtl/` last changed at commit 1488f51, where the dispatcher got one copy of
the beat registers for each lane (finding 17 of [doc/design_review.rst](doc/design_review.rst)).
Coverage runs in CI with the bench (`make ci`), and each level's outline is held by the
floorplan check.

| level | A stepping | B stepping |
|---|---|---|
| `cme_lane` | SIGNOFF PASS, 28 passed (lane-signoff-7); with `--release`: PASS, 29 passed (lane-release-1) | SIGNOFF PASS, 29 passed (lane-b-signoff-2); with `--release`: PASS, 30 passed (lane-b-release-1) |
| `cme_flow` | SIGNOFF PASS, 28 passed (flow-signoff-9); with `--release`: PASS, 29 passed (flow-release-1) | SIGNOFF PASS, 29 passed (flow-b-signoff-2); with `--release`: PASS, 30 passed (flow-b-release-1) |
| `cme_top` | SIGNOFF OPEN, 28 passed, open: `ir` (pending as 'tool:') (top-signoff-14); with `--release`: FAIL on `ir` (top-release-1) | built once: SIGNOFF FAIL, 28 passed, failed: `electrical` (2 pins over 125 ps), open: `ir` (top-b-signoff-1); not run with `--release` |

Signed off: both partitions in both steppings. Not signed off: the top in either stepping.

Where each database comes from. The partitions' A databases were built by one make process at
commit 89027b3 ([runs/rebuild_2.rst](runs/rebuild_2.rst)) and signed off again at 558d76c. The
top's A database was rebuilt from synthesis on their views at 1488f51 (`make final-cme_top`,
with `-o` on the partitions' databases and views), its ECO read the scan-port constraints of
edbed77 from its second round ([runs/rebuild_3.rst](runs/rebuild_3.rst)), and its ECO was taken
up again at 9848da7 for the clock swap ([runs/rebuild_4.rst](runs/rebuild_4.rst)). The lane's B
database is from `make b-cme_lane` at 0c035ce, the flow partition's from `make b-cme_flow` at
9848da7, and the top's B database from `make b-cme_top` at 9848da7, whose ECO was stopped in round 3, taken up there with the far-load step of 9db44b7, and stopped again at eco_6 without converging, from which make built the final database and GDS. Each sign-off run was recorded (`--record`,
[runs/signoff.csv](runs/signoff.csv)); the `--release` runs were not, since a release run
compares its figures with the record. The whole `make signoff` from an empty build folder has
not been run, so no figure comes from it, and `make` at this commit would rebuild every level,
since the flow scripts changed after each database was built.

Closed in this pass ([runs/rebuild_4.rst](runs/rebuild_4.rst)):

- Flat timing passes: setup +7.6 ps at SS and hold +5.4 ps at FF in both modes, and the skew
  between launching and capturing registers across every partition boundary is at most 45.9 ps
  against 48.5 ps (it was 55.6 ps into `u_lane3`). The top's clock swap now takes the other
  branch buffers of `u_lane3` and `u_lane1`, and one more of `u_lane2`, to SLVT, which brought
  those lanes' clock pins 10 to 11 ps earlier at SS with no wire changed. The top's sign-off
  after it is OPEN with 28 passed and only `ir` open, and its scan shift, four-state,
  scan-ports and measures pass.
- The flow partition's B stepping was built again with the in-place hold repair: 163 cells
  added (0.80%) and 1 moved, setup +13.5 ps, hold +3.4 ps over 10 ps at FF, worst transition
  122.0 ps, SIGNOFF PASS with 29 passed; its measures (hold buffers 5.59%), scan shift and SRAM
  paths pass. Its first attempt stopped in the hold repair, which looked an SRAM's bus pin up by
  an escaped name; the repair now keeps the timer's pin.
- `make flat-timing-b` (new): flat timing of the B stepping on every level's B sign-off run with the B constraints. On the B databases it passes: setup +13.5 ps at SS, hold +3.2 ps over 10 ps at FF, boundary skew at most 48.4 ps against 48.5 ps. The B top's scan shift (24 chains) and measures pass as well.
- Release runs: `signoff run --release` on each configuration gives PASS for `cme_lane`,
  `cme_flow`, `cme_lane_b` and `cme_flow_b`, FAIL for `cme_top` on `ir`; `cme_top_b` was not run with `--release`, since its sign-off fails.
- Hand-off views (`make handoff-NAME`, `STEPPING=b`) were built for both partitions and the top in
  both steppings; the top's summaries carry their reports' verdicts (OPEN in A, FAIL in B).

Open:

- Top sign-off: SIGNOFF OPEN in A with one open item, `ir` below. Only SIGNOFF PASS signs a
  level off, so the top is not signed off, and its `--release` run fails.
- Top static drop: the `ir` item stays pending as 'tool:'. Tried again on this database, the
  check reads 1.90% (VDD) and 2.42% (VSS) at the lanes' own nodes, where `make measures-cme_top`
  reads 1.38% and 1.42% at the top's vias beside them
  ([runs/ir_partition_feed_1.rst](runs/ir_partition_feed_1.rst)). A top strap over each lane's
  centre column would take the tool's feed point onto a via; that is a top floorplan change and
  was not tried.
- Top B stepping, built once ([runs/rebuild_4.rst](runs/rebuild_4.rst)): 344 cells added (1.57%) and 19 moved (0.087%) against 3%, no clock cell resized, setup +42.6 ps, hold +3.7 ps over 10 ps at FF, but two pins stay over 125 ps at SS (`u_flow/disp_req_flow[5]` 135.1 ps, `place7671/A` 127.9 ps), so its sign-off FAILS on `electrical` (top-b-signoff-1) and leaves `ir` open as in A. The ECO was stopped after six rounds: each round routes every net again along its guides, which moved a few other long nets over the limit by up to 10 ps (pins over 125 ps: 108, 28, 10, 8, 7, 7, 2). A wider slew margin for the top's B rounds, or a last round that repairs only the nets over the limit, are the next steps; neither was run.
- One `make signoff` from an empty build folder, and with it release 1.0, has not been run. On
  this build machine its longest chain is the lane to its views (about 2.5 hours), the lane's
  B ECO (2.5 hours), the top's B ECO on the B views (3 hours in this pass, stopped unconverged) and the top's B sign-off
  (30 minutes), over 7 hours in all; the top's A
  stepping (about 2 hours) runs beside the lane's B ECO.
- The scan ports' placement (all inputs west of `u_flow`, all outputs east) makes half of the
  chains run round `u_flow`; with setup timed in the shift mode this meets timing, but a pin
  plan that puts each lane's scan ports on its own side would shorten those wires.
- `make handoff-NAME` depends on every stage of the level, so after a change to the flow
  settings it builds the level again first; the hand-offs of this pass were built with `-o` on
  the databases.
- The lane's A stepping keeps 9.70% of its cell area in hold buffers, close to the limit of
  under 10%, most of them on scan hops.
- The top's mutant run leaves survivors 6, 29, 94 and 103 within its bar; they are analysed in
  [runs/mutants_top.rst](runs/mutants_top.rst) and have no better test yet.

Each figure names its run, a row of [runs/runs.csv](runs/runs.csv). The partitions' A figures
are from commit 89027b3, signed off again at 558d76c (flow-signoff-9, lane-signoff-7) and run
with `--release` at 717faec. The top's A figures are from its database of 9848da7, signed off
there (top-signoff-14), with its own checks on that database. The lane's B figures are from
0c035ce (lane-b-signoff-2 at 558d76c), the flow partition's B figures from 9848da7
(flow-b-signoff-2), and the top's B figures from its database of 9848da7 with the far-load step of 9db44b7 from round 3 (top-b-signoff-1, run at 915d26f).

| target | specification | A stepping | B stepping | run |
|---|---|---|---|---|
| core clock | 969.697 ps at SS, 30 ps setup uncertainty | flow partition +10.9 ps (flow-signoff-9); lane +7.6 ps (lane-signoff-7); top +34.3 ps (top-signoff-14); flat +7.6 ps (`make flat-timing` on top-signoff-14) | flow partition +13.5 ps (flow-b-signoff-2); lane +16.1 ps (lane-b-signoff-2); top +42.6 ps (top-b-signoff-1); flat +13.5 ps (`make flat-timing-b`) | `signoff run` of each level, `make flat-timing` |
| hold | 5 ps uncertainty in A, 10 ps in B, SS and FF | flow partition +7.3 ps, lane +5.4 ps, top +8.0 ps at FF; flat +5.4 ps at FF (inside the lanes); boundary skew at most 45.9 ps against 48.5 ps | flow partition +3.4 ps at FF, into an SRAM's write data (flow-b-signoff-2); lane +3.2 ps at FF (lane-b-signoff-2); top +3.7 ps at FF (top-b-signoff-1); flat +3.2 ps at FF, boundary skew at most 48.4 ps | `signoff run`, `make flat-timing`, `make sram-paths-NAME` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; scan shift passes on both partitions and the top's 24 chains; scan ports' setup timed in the shift mode (`make scan-ports`) | scan shift passes on both partitions' B netlists and the top's 24 chains | `signoff run`, `make scan-shift-NAME`, `scan-shift-b-NAME` |
| max transition | 200 ps in A, 125 ps in B | no pin over: worst 148.5 ps flow partition, 136.8 ps lane, 174.4 ps top (top-eco-18) | no pin over: worst 122.0 ps flow partition, 122.9 ps lane; top: 2 pins over, 135.1 ps and 127.9 ps (top-b-signoff-1 FAILS on them) | `signoff run` of each level |
| clock slew | sign-off's 60 ps at TT; 125 ps in B | 28.5 ps flow partition, 31.2 ps lane, 16.4 ps top; every level passes sign-off's clock checks | 28.5 ps flow partition, 31.7 ps lane, 16.5 ps top; no clock cell resized | `signoff run` of each level |
| ECO size | B: at most 3% of a level's cells added or moved | - | flow partition 163 added (0.80%), 1 moved (0.005%); lane 149 added (0.64%), 2 moved (0.009%); top 344 added (1.57%), 19 moved (0.087%) | `signoff run signoff/NAME_b.toml` (frozen) |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's run (top-signoff-14) | the same SDC with the B margins | `signoff run signoff/cme_top.toml` |
| outline | about 2.2:1; 85,500 um² top, 12,700 flow partition, 12,100 lane | 432.054 x 196.83 um (2.195:1, 85,041 um²); flow partition 12,541 um², lane 11,959 um² | frozen | `make check-NAME`, `make measures-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans at 54% and 48% of placeable area; 65.1% (lane) and 53.0% (flow partition) after the ECO | flow partition 53.4%, lane 65.5% | `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions on M2-M6, the top on M2-M7; 0 router violations at every level | 0 router violations (both partitions); the top 0 router violations and 0 DRC markers | `signoff run` of each level |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.40% / 0.34%, lane 0.43% / 0.41% (VDD / VSS, this pass); top 1.90% / 2.42% by sign-off at a lane's own feed node (pending, 'tool:'), 1.38% / 1.42% at the top's vias and 1.81% / 1.83% with the worst partition (top-signoff-14) | flow partition 0.40% / 0.34%, lane 0.42% / 0.41%; top 1.90% / 2.42% by sign-off (pending, 'tool:'), 1.38% / 1.42% at the top's vias, 1.80% / 1.83% with the worst partition | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | the same | `make measures-NAME` |
| SLVT share | at most 28% | 1.0% flow partition, 0.8% lane, 3.9% top | 1.0% flow partition, 0.9% lane, 3.9% top | `make measures-NAME` |
| hold buffers | under 10% of cell area | 5.63% flow partition, 9.70% lane, 0.53% top | 5.59% flow partition (flow-b-signoff-2), 9.67% lane (lane-b-signoff-2), 0.52% top | `make measures-NAME`, `measures-b-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves (the top's bench at 1488f51) | RTL unchanged | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | RTL unchanged | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 23,175 lane (7,413 buffers), 20,017 flow partition (5,711 buffers), 21,888 top (6,506 buffers); the top's `cells` setting of 22,000 judges its synthesized cells (16,543); `LANE_CONTEXTS` = 8 | 20,180 flow partition, 23,323 lane, 22,232 top (6,850 buffers) | `make measures-NAME`, `runs/runs.csv` |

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
| `make ci` | the test command: reference-model examples, the own checks' bad cases (`make check-cases`, `check-scan-ports-cases`), `signoff run --only lock,design,bench,mutants,coverage` at every level, the flow through placement of `cme_lane` and `cme_flow`, the top's synthesis, `signoff run --early` at every level, and the floorplan and scan check of the placed lane |
| `make model` | the Murphi models of the context protocol (outside CI, about 2.5 minutes) |
| `make check-model` | the Python reference model against the specification's worked examples |
| `make synth-NAME`, `make place-NAME` | synthesis and the placement stages of one level under `build/NAME/` |
| `make final-NAME` | the level through scan chains, clock trees, routing and GDS (`build/NAME/final/`), and a partition's views |
| `make build/NAME/eco.odb` | the ECO on the routed database: rounds of extraction, timing at each corner alone, repair of setup, hold and transition, and routing, until clean or `eco_rounds`; Vt swaps alone where only setup misses; every level's final stage reads it; `ECO_RESUME=N` with `tclsh flow/eco.tcl` takes a stopped ECO up at round N |
| `make b-NAME` | the B stepping's margin ECO on the level's A database (`build/NAME/final.odb`) into `build/NAME/b/`, with the B constraints under `eco/`; sign-off by `signoff/NAME_b.toml` |
| `make congestion-picture-NAME` | the global-route congestion map of a level (`runs/NAME_congestion.png`) |
| `make VIEW_STAGE=grt ...` | partition views from an earlier stage, so that the top can start before the partitions are routed |
| `make signoff` | every level from a clean checkout to GDS in both steppings (the B top on the partitions' B views), the whole `signoff run` of each level and stepping, and our own checks of both (several hours) |
| `make handoff-NAME`, `make handoff` | a level's views for chip integration under `build/handoff/NAME/a/` (GDS, database, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode, pin order, sign-off report and summary) from its final database and sign-off run; `STEPPING=b` for the B stepping; see [doc/integration.rst](doc/integration.rst) |
| `make scan-shift-NAME`, `four-state`, `flat-timing`, `measures-NAME` | our own checks on the final netlists and sign-off reports; flat timing also holds the skew between launching and capturing registers across each partition boundary |
| `make scan-shift-b-NAME`, `measures-b-NAME`, `flat-timing-b` | the same checks on the B stepping's databases and sign-off runs (`build/signoff/NAME_b`), flat timing with the B constraints |
| `make sram-paths-NAME`, `sram-paths-b-NAME` | every path into and out of a partition's SRAMs at FF and SS, one corner a session, with the sign-off run's parasitics |
| `make scan-ports` | the scan data ports reach only scan flops' SI pins and are driven only by chains' last flops, on the top's flat netlist |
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
