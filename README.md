# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top after its ECO in its sixth pass, on the earlier build machine
([runs/eco_rounds_5.rst](runs/eco_rounds_5.rst)), on the 2.195:1 outline: the four lanes as a
mirrored 2 x 2 array, the flow partition below the centre column and the top's own logic above
it, with strips of top rows beside `u_flow` and the seams between the lanes. The global-route
congestion of the top rebuilt in this pass is in [runs/cme_top_congestion.png](runs/cme_top_congestion.png), and the
routed partitions of this pass are in [runs/cme_lane_routed.png](runs/cme_lane_routed.png) and [runs/cme_flow_routed.png](runs/cme_flow_routed.png). The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), what chip integration needs
is in [doc/integration.rst](doc/integration.rst), and the reviews of the plan are in [doc/design_review.rst](doc/design_review.rst). Run records are
in [runs/](runs/).

## Status

RTL freeze: the RTL under `rtl/` is frozen as of commit c49fdcf, the last commit that changed it.
No run of this pass asks for an RTL change. Coverage runs in CI with the bench (`make ci`), and
each level's outline is held by the floorplan check.

| level | A stepping | B stepping |
|---|---|---|
| `cme_lane` | SIGNOFF PASS, 28 passed (lane-signoff-6) | SIGNOFF PASS, 29 passed (lane-b-signoff-1); our hold-buffer measure fails (10.32%) |
| `cme_flow` | SIGNOFF PASS, 28 passed (flow-signoff-8) | SIGNOFF PASS, 29 passed (flow-b-signoff-1) |
| `cme_top` | not signed off: rebuilt in this pass and routed, ECO not converged | not run |

Both partitions were rebuilt in this pass from an empty build folder by one make process at
commit 89027b3 (`make -j2 final-cme_lane final-cme_flow`, every stage from its rule, no stage by
hand), and their B steppings by `make b-cme_flow` and `make b-cme_lane` on those databases
([runs/rebuild_2.rst](runs/rebuild_2.rst)). Each sign-off run was recorded (`--record`,
[runs/signoff.csv](runs/signoff.csv)). These are the first partition databases that come from
one make at one commit and sign off, and the first B databases with a verdict. The whole
`make signoff`, which builds the top in the same run, has not been run, so no figure comes from
it. The top's figures below come from its sixth pass on the earlier build machine (scripts of
f6e1354, checks at 10a1120), whose database is gone. The top
rebuilt in this pass on the new partitions' views (`make final-cme_top` at the same commit) was
routed with 0 violations in 39 minutes. Its ECO did not converge (below), so it has no final
database and no sign-off run in this pass.

Closed in this pass:

- ECO hold target: a round repairs hold 3 ps over the check's margin, since routing every net
  again along its guides moved hold by up to 2.6 ps after the repair. The lane's ECO, which had
  run five rounds without reaching the 5 ps margin, ended clean after one round (setup +7.6 ps,
  hold +5.4 ps at FF), and the flow partition's after one round and one of Vt swaps (+10.9 ps,
  +7.3 ps). The lane's hold buffers rose from 8.61% to 9.70% of cell area for it.
- Lane hold margin: the lane signs off with hold +5.4 ps at FF, over the 5 ps margin.
- Lane B stepping: clean after three rounds, 500 cells added and none moved (2.15% against
  3%), no clock cell resized, setup +17.2 ps, hold +2.5 ps over 10 ps at FF, worst slew
  124.1 ps; SIGNOFF PASS, 29 passed.
- Flow partition B stepping: clean after two rounds, 182 cells added and 1 moved (0.90% and
  0.005% against 3%), no clock cell resized, setup +10.0 ps, hold +3.2 ps over the 10 ps
  uncertainty at FF, worst slew 123.6 ps, 0 router violations; SIGNOFF PASS with the frozen
  check of pins, pin order, outline, clock tree and logic.
- Our own checks on the B databases: `make scan-shift-b-NAME`, `measures-b-NAME` and
  `sram-paths-b-NAME` pass on both partitions' B databases, except the lane's hold-buffer
  measure (below).
- SRAM interface paths at FF and SS, both steppings (`make sram-paths-NAME`,
  `sram-paths-b-NAME`; [runs/sram_paths_1.rst](runs/sram_paths_1.rst)). The flow partition's
  worst hold path of each stepping ends at an SRAM's write data (B: +3.2 ps at FF), so those
  margins rest on the typical-only SRAM model's check times.
- Hand-off of the B stepping: `make handoff-NAME STEPPING=b` reads the B database, its sign-off
  run and its constraints; the flow partition's A and B and the lane's A hand-offs were built; the lane's B hand-off was not.
- Mutants (earlier in this pass): flow partition 29 of 30, top 28 of 30, survivors explained in
  [runs/mutants_flow.rst](runs/mutants_flow.rst) and [runs/mutants_top.rst](runs/mutants_top.rst).
- ECO routes along guides: every round of both partitions, both steppings, ended with 0 router
  violations ([runs/rebuild_1.rst](runs/rebuild_1.rst), [runs/rebuild_2.rst](runs/rebuild_2.rst)).

Open:

- Top: not signed off in this pass. Its ECO on the rebuilt database went from -83.0 to -64.5
  and -37.3 ps in two rounds, and then to -165.0 ps: the far-load rule, made for one net of the
  flow partition, halved the same long nets into the lanes again each round with a BUFx4f. The
  top now adds no far-load buffers. Round 2 again from eco_2 gave -70.8 ps at SS (hold +4.2 ps
  at FF, 2 pins over 200 ps), its worst path still through the buffers of rounds 0 and 1. The
  ECO was stopped there; it must start again from the routed database.
- Top static drop: the `ir` item stays pending as 'tool:' (the check ties a partition's whole
  current to one column of its M6 stripes); `make measures-cme_top` stands in
  ([runs/ir_partition_feed_1.rst](runs/ir_partition_feed_1.rst)). It could not be tried again
  in this pass, since the top had no final database.
- Lane B stepping: signed off, but `make measures-b-cme_lane` fails on hold buffers, 10.32% of
  cell area against under 10% (A: 9.70%). Most of the lane's worst hold paths are scan hops;
  ordering each chain within one clock gate's leaf group, the fix at the cause, was not tried.
- One `make signoff` from an empty build folder has not been run. On this build machine the
  partitions take 41 minutes (flow partition) and 2.5 hours (lane) from synthesis to views, the top 51 minutes to a routed database, and its ECO several
  rounds of about 35 minutes.
- `make handoff-NAME` depends on every stage of the level, so after a change to the flow settings
  it builds the level again first. The lane's B hand-off was not built for that reason, since the
  top's setting had just changed.
- B stepping of the top, the B views' use at the top, flat timing of the B databases, and
  release 1.0 have not been run.
- The lane's A stepping keeps 9.70% of its cell area in hold buffers, close to the limit of under
  10%, most of them on scan hops.

Each figure names its run: the rows of [runs/runs.csv](runs/runs.csv), or the top's sixth pass
(`eco_8`, earlier build machine, records [runs/eco_rounds_5.rst](runs/eco_rounds_5.rst) and
[runs/flat_timing_9.rst](runs/flat_timing_9.rst)). Partition figures of this pass are from
commit 89027b3 (`make` and `signoff run`) and its B stepping.

| target | specification | A stepping | B stepping | run |
|---|---|---|---|---|
| core clock | 969.697 ps at SS, 30 ps setup uncertainty | flow partition +10.9 ps (flow-signoff-8); lane +7.6 ps (lane-signoff-6); top +19.2 ps and flat +10.6 ps (sixth pass) | flow partition +10.0 ps (flow-b-signoff-1); lane +17.2 ps (lane-b-signoff-1) | `signoff run` of each level, `make flat-timing` |
| hold | 5 ps uncertainty in A, 10 ps in B, SS and FF | flow partition +7.3 ps, lane +5.4 ps at FF (this pass); top +5.3 ps, flat +0.3 ps (sixth pass, inside the earlier lanes) | flow partition +3.2 ps at FF, into an SRAM's write data; lane +2.5 ps at FF (lane-b-signoff-1) | `signoff run`, `make flat-timing`, `make sram-paths-NAME` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; scan shift passes on both partitions (this pass) and the top's 24 chains (sixth pass) | scan shift passes on both partitions' B netlists | `signoff run`, `make scan-shift-NAME`, `scan-shift-b-NAME` |
| max transition | 200 ps in A, 125 ps in B | no pin over: worst 148.5 ps flow partition, 136.8 ps lane, 148.6 ps top (sixth pass) | no pin over: worst 123.6 ps flow partition, 124.1 ps lane | `signoff run` of each level |
| clock slew | sign-off's 60 ps at TT; 125 ps in B | 28.5 ps flow partition, 31.2 ps lane; every level passes sign-off's clock checks | 27.8 ps flow partition, 30.8 ps lane; no clock cell resized | `signoff run` of each level |
| ECO size | B: at most 3% of a level's cells added or moved | - | flow partition 182 added (0.90%), 1 moved (0.005%); lane 500 added (2.15%), none moved | `signoff run signoff/NAME_b.toml` (frozen) |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's run (sixth pass) | the same SDC with the B margins | `signoff run signoff/cme_top.toml` |
| outline | about 2.2:1; 85,500 um² top, 12,700 flow partition, 12,100 lane | 432.054 x 196.83 um (2.195:1, 85,041 um²); flow partition 12,541 um², lane 11,959 um² | frozen | `make check-NAME`, `make measures-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans at 54% and 48% of placeable area; 65.1% (lane) and 53.0% (flow partition) after the ECO | flow partition 53.4%, lane 66.0% | `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions on M2-M6, the top on M2-M7; 0 router violations at every level | 0 router violations (both partitions) | `signoff run` of each level |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.40% / 0.34%, lane 0.43% / 0.41% (VDD / VSS, this pass); top 1.90% / 2.42% by sign-off at a lane's own feed node (pending, 'tool:'), 1.38% / 1.42% at the top's vias and 1.81% / 1.83% with the worst partition (sixth pass) | flow partition 0.40% / 0.34%, lane 0.42% / 0.41% | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | the same | `make measures-NAME` |
| SLVT share | at most 28% | 1.0% flow partition, 0.8% lane, 6.3% top (sixth pass) | 1.0% flow partition, 0.9% lane | `make measures-NAME` |
| hold buffers | under 10% of cell area | 5.63% flow partition, 9.70% lane, 0.56% top (sixth pass) | 5.68% flow partition; lane +2.5 ps at FF (lane-b-signoff-1)BUF | `make measures-NAME`, `measures-b-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | RTL unchanged | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | RTL unchanged | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 23,175 lane (7,413 buffers), 20,017 flow partition (5,711 buffers), 20,985 top (6,722 buffers, sixth pass); `LANE_CONTEXTS` = 8 | 20,199 flow partition, 23,674 lane | `make measures-NAME`, `runs/runs.csv` |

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
| `make ci` | the test command: reference-model examples, the own checks' bad cases (`make check-cases`), `signoff run --only lock,design,bench,mutants,coverage` at every level, the flow through placement of `cme_lane` and `cme_flow`, the top's synthesis, `signoff run --early` at every level, and the floorplan and scan check of the placed lane |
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
