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
| `cme_lane` | SIGNOFF PASS, 28 passed (lane-signoff-7) | SIGNOFF PASS, 29 passed (lane-b-signoff-2); our checks pass |
| `cme_flow` | SIGNOFF PASS, 28 passed (flow-signoff-9) | SIGNOFF PASS, 29 passed (flow-b-signoff-1, scripts before 0c035ce) |
| `cme_top` | SIGNOFF OPEN, 28 passed, open: `ir` (pending as 'tool:') (top-signoff-13) | not run |

The partitions' A databases were built by one make process at commit 89027b3
([runs/rebuild_2.rst](runs/rebuild_2.rst)) and signed off again at 558d76c, since the top's
RTL had changed. The top was rebuilt from synthesis on their views by `make final-cme_top` at
1488f51 (with `-o` on the partitions' databases and views, whose inputs' content had not
changed), and its ECO read the scan-port constraints of edbed77 from its second round on
([runs/rebuild_3.rst](runs/rebuild_3.rst)). Since the flow SDC changed after the top's placement,
`make` at this commit would build the top again from synthesis. The lane's B stepping was built again by
`make b-cme_lane` at 0c035ce. Each sign-off run was recorded (`--record`,
[runs/signoff.csv](runs/signoff.csv)). The whole `make signoff` from an empty build folder has
not been run, so no figure comes from it.

Closed in this pass:

- Top timing: the ECO of the rebuilt top ended clean after four rounds (setup +39.4 ps at SS,
  hold +8.0 ps at FF, no pin over 200 ps, 0 router violations), where the earlier rebuild had
  not converged. Two causes were fixed. One beat register drove all four lanes, so its nets ran
  to the four corners (-94.5 ps into `u_lane3`), and each lane now has its own copy. The scan
  data ports were timed in one `clk` cycle in mission mode, though they enter west of `u_flow`
  and the east lanes' chains start east of it (-84.0 ps). They now get the shift period for
  setup, as the specification states, with hold still timed.
- `make scan-ports`: on the flat netlist each scan input reaches only SI pins of scan flops held
  by `scan_en`, and each scan output is driven only by a chain's last flop. It is what allows the
  mission mode to drop their setup. It fails on five bad netlists (`make check-scan-ports-cases`,
  in CI).
- Top checks on the new database: scan shift of the 24 chains, four-state and the measures pass
  (21,888 cells under the 22,000 limit, SLVT 3.9%, hold buffers 0.53%, IR 1.38% / 1.42% at the
  top's vias).
- Lane B hold buffers: the B ECO now repairs hold in place first, turning A's hold buffers on
  missing paths into HB2xp67 of the same footprint and slowing cells on scan hops (the
  launching flop included) from L to R. The lane's B ECO added 149 cells and moved 2 (0.64% and
  0.009% of 3%), where it had added 500, and its hold buffers are 9.67% of cell area, under 10%
  (10.32% before). Setup +16.1 ps, hold +3.2 ps over 10 ps at FF, worst slew 122.9 ps; SIGNOFF
  PASS, 29 passed.

Open:

- Top sign-off: SIGNOFF OPEN with 28 checks passed and one open item, `ir` below. Only SIGNOFF
  PASS signs a level off, so the top is not signed off.
- Top static drop: the `ir` item stays pending as 'tool:'. Tried again on this grid, the check
  reads 1.90% (VDD) and 2.42% (VSS) at the lanes' own nodes, where `make measures-cme_top` reads
  1.38% and 1.42% at the top's vias beside them
  ([runs/ir_partition_feed_1.rst](runs/ir_partition_feed_1.rst)). A top strap over each lane's
  centre column would take the tool's feed point onto a via; that is a top floorplan change.
- Flat timing meets setup (+7.6 ps at SS) and hold (+5.4 ps at FF) in both modes, but fails its
  boundary skew measure on 8 boundaries of the east lanes, worst 55.6 ps against 48.5 ps (top
  into `u_lane3` at SS). Swapping the remaining branch buffers of `u_lane3` and `u_lane1` to SLVT
  in the ECO's clock swap is the next step; it was not run.
- The scan ports' placement (all inputs west of `u_flow`, all outputs east) makes half of the
  chains run round `u_flow`; with setup timed in the shift mode this meets timing, but a pin plan
  that puts each lane's scan ports on its own side would shorten those wires.
- B stepping of the top, and the flow partition's B database at this commit (it was built by the
  scripts before the in-place hold repair, so `make b-cme_flow` would build it again).
- One `make signoff` from an empty build folder, and release 1.0. On this build machine the
  partitions take 41 minutes (flow partition) and 2.5 hours (lane) to their views, the top about
  1 hour 50 minutes from synthesis to its final database, and its sign-off run 45 minutes.
- `make handoff-NAME` depends on every stage of the level, so after a change to the flow
  settings it builds the level again first. The lane's B hand-off was not built.
- The lane's A stepping keeps 9.70% of its cell area in hold buffers, close to the limit of
  under 10%, most of them on scan hops.

Each figure names its run, a row of [runs/runs.csv](runs/runs.csv). The partitions' A databases
are from commit 89027b3 and were signed off again at 558d76c (flow-signoff-9, lane-signoff-7).
The top's figures are from its rebuild at 1488f51 with the constraints of edbed77, signed off at
558d76c (top-signoff-13), and its own checks on that database. The lane's B figures are from
0c035ce (lane-b-signoff-2 at 558d76c), the flow partition's B figures from 89027b3
(flow-b-signoff-1).

| target | specification | A stepping | B stepping | run |
|---|---|---|---|---|
| core clock | 969.697 ps at SS, 30 ps setup uncertainty | flow partition +10.9 ps (flow-signoff-9); lane +7.6 ps (lane-signoff-7); top +39.4 ps (top-signoff-13); flat +7.6 ps | flow partition +10.0 ps (flow-b-signoff-1); lane +16.1 ps (lane-b-signoff-2) | `signoff run` of each level, `make flat-timing` |
| hold | 5 ps uncertainty in A, 10 ps in B, SS and FF | flow partition +7.3 ps, lane +5.4 ps, top +8.0 ps at FF; flat +5.4 ps at FF (inside the lanes) | flow partition +3.2 ps at FF, into an SRAM's write data; lane +3.2 ps at FF (lane-b-signoff-2) | `signoff run`, `make flat-timing`, `make sram-paths-NAME` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; scan shift passes on both partitions and the top's 24 chains; scan ports' setup timed in the shift mode (`make scan-ports`) | scan shift passes on both partitions' B netlists | `signoff run`, `make scan-shift-NAME`, `scan-shift-b-NAME` |
| max transition | 200 ps in A, 125 ps in B | no pin over: worst 148.5 ps flow partition, 136.8 ps lane, 174.4 ps top (top-eco-17) | no pin over: worst 123.6 ps flow partition, 122.9 ps lane | `signoff run` of each level |
| clock slew | sign-off's 60 ps at TT; 125 ps in B | 28.5 ps flow partition, 31.2 ps lane, 16.4 ps top; every level passes sign-off's clock checks | 27.8 ps flow partition, 31.7 ps lane; no clock cell resized | `signoff run` of each level |
| ECO size | B: at most 3% of a level's cells added or moved | - | flow partition 182 added (0.90%), 1 moved (0.005%); lane 149 added (0.64%), 2 moved (0.009%) | `signoff run signoff/NAME_b.toml` (frozen) |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's run (top-signoff-13) | the same SDC with the B margins | `signoff run signoff/cme_top.toml` |
| outline | about 2.2:1; 85,500 um² top, 12,700 flow partition, 12,100 lane | 432.054 x 196.83 um (2.195:1, 85,041 um²); flow partition 12,541 um², lane 11,959 um² | frozen | `make check-NAME`, `make measures-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans at 54% and 48% of placeable area; 65.1% (lane) and 53.0% (flow partition) after the ECO | flow partition 53.4%, lane 65.5% | `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions on M2-M6, the top on M2-M7; 0 router violations at every level | 0 router violations (both partitions) | `signoff run` of each level |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.40% / 0.34%, lane 0.43% / 0.41% (VDD / VSS, this pass); top 1.90% / 2.42% by sign-off at a lane's own feed node (pending, 'tool:'), 1.38% / 1.42% at the top's vias and 1.81% / 1.83% with the worst partition (top-signoff-13) | flow partition 0.40% / 0.34%, lane 0.42% / 0.41% | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | the same | `make measures-NAME` |
| SLVT share | at most 28% | 1.0% flow partition, 0.8% lane, 3.9% top | 1.0% flow partition, 0.9% lane | `make measures-NAME` |
| hold buffers | under 10% of cell area | 5.63% flow partition, 9.70% lane, 0.53% top | 5.68% flow partition, 9.67% lane (lane-b-signoff-2) | `make measures-NAME`, `measures-b-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves (the top's bench at 1488f51) | RTL unchanged | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | RTL unchanged | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 23,175 lane (7,413 buffers), 20,017 flow partition (5,711 buffers), 21,888 top (6,506 buffers) against the top's limit of 22,000; `LANE_CONTEXTS` = 8 | 20,199 flow partition, 23,323 lane | `make measures-NAME`, `runs/runs.csv` |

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
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each, and our own checks (several hours) |
| `make handoff-NAME`, `make handoff` | a level's views for chip integration under `build/handoff/NAME/a/` (GDS, database, netlist, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode, pin order, sign-off report and summary) from its final database and sign-off run; `STEPPING=b` for the B stepping; see [doc/integration.rst](doc/integration.rst) |
| `make scan-shift-NAME`, `four-state`, `flat-timing`, `measures-NAME` | our own checks on the final netlists and sign-off reports; flat timing also holds the skew between launching and capturing registers across each partition boundary |
| `make scan-shift-b-NAME`, `measures-b-NAME` | the same checks on the B stepping's database and its sign-off run (`build/signoff/NAME_b`) |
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
