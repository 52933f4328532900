# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top after its ECO in its sixth pass ([runs/eco_rounds_5.rst](runs/eco_rounds_5.rst)), on the 2.195:1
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

`cme_flow` is signed off (SIGNOFF PASS, 28 checks) on a database rebuilt from an empty build
folder in this pass ([runs/rebuild_1.rst](runs/rebuild_1.rst)): synthesis to route by the make
rules at commit 8f78d96, the ECO's rounds 0 and 1 with those settings and rounds 1 to 5 again
with the scripts of 5603847 and 8c8173a, and the final stage, GDS and views run from the make
recipes by hand. Its whole sign-off run was recorded (`--record`) with the bench of 5603847;
scan shift, measures and the abstract check ran at d7c617a. `cme_lane` was signed off (SIGNOFF
PASS, 28 checks) on the fifth pass's database, which is not in the build folder any more. The
rebuilt lane reaches the same first ECO timing, and its ECO was still running when these figures
were written. `cme_top` is not signed off: a whole sign-off run of its sixth pass's final
database gave SIGNOFF OPEN, 28 checks passed and only `ir` open, whose pending row has a 'tool:'
reason (below). Flat timing, scan shift, the four-state simulation and the measures passed on
that database. The top was not rebuilt in this pass.

The lane's and the top's figures come from the runs named in each row, made with the scripts of
commit 0c9b0c6 (the lane's final stage and runs; views written again with those of 1edcdc7)
and, for the top's sixth pass, tree, global and detailed route with the scripts of commit
9208040, ECO rounds 0 to 5 with those of baa78d9 and c6afc4a, the Vt swaps of round 6 against
the new views with those of 3a5a8de and the clock swaps of round 7 with those of f6e1354
(`eco_8`). Its whole sign-off run started at commit f6e1354; flat timing and our own checks ran
at 10a1120. None of these figures comes from one `make signoff` from an empty build folder.
Every open item stands in `signoff/pending`.

Closed in this pass:

- ECO routes along guides: after a round's incremental global route every signal and clock net
  loses its wire and the detailed router lays the whole block again along its guides, in both
  steppings. Routing only the changed nets stalled on the rebuilt flow partition at 27
  violations and on the lane at 779; along guides every round of both ended with 0 violations
  (13 to 16 minutes a round on the flow partition, about an hour on the lane), with timing
  moving 5 to 19 ps a round ([runs/rebuild_1.rst](runs/rebuild_1.rst)).
- Mutants: new bench checks (flow table corners in `test=protocol`, `seg_ready` within 270
  cycles of a core reset, segments taken at consecutive edges in `test=latency`) catch the flow
  partition's survivors 8, 11, 94, 101 and 108 and the top's 18 and 26; the flow partition's draw
  went from 27 to 29 of 30, the top's from 26 to 28. The survivors left are explained in
  [runs/mutants_flow.rst](runs/mutants_flow.rst) and [runs/mutants_top.rst](runs/mutants_top.rst)
  (not reachable under the interface's rules, equivalent, or outputs the bench can't see).
- Views against flat timing: `write_timing_model` leaves out the SDC's derates and times each
  input from an ideal edge, and the top derates only a view's delay arcs, so paths into the
  lanes read 24 to 45 ps better by the views than flat. The views now correct each setup and
  hold arc by the change in its input's worst slack under the derates, as a table of the pin's
  transition; six paths into the four lanes agree with flat timing to within 4 ps
  ([runs/flat_timing_9.rst](runs/flat_timing_9.rst)).
- Top timing: against the new views the top's final database read -44.5 ps at SS; the ECO
  mended it with 992 Vt swaps (no wire changed) to +19.2 ps, hold +5.3 ps at FF. One clock
  branch buffer of each lower lane went to SLVT, so that the skew across every boundary is
  within 48.5 ps at SS and FF. Flat timing passes in both modes at SS and FF (setup +10.6 ps,
  hold +0.3 ps, worst boundary skew 48.0 ps) ([runs/eco_rounds_5.rst](runs/eco_rounds_5.rst)).
- Top whole sign-off: `SIGNOFF OPEN cme_top (not signed off): 28 passed; open: ir`, drc, lvs,
  equivalence, gate simulation, power and mutants among the passes; the run was recorded
  (`--record`, `runs/signoff.csv`).
- Top static drop: the `ir` check ties a hardened partition's whole current to one column of its
  M6 supply stripes near the instance's centre, so its figure for the top (VDD 1.90%, VSS 2.42%
  at the lanes' own nodes, against 1.75%) includes up to 7.8 mV along the lane's own stripe to
  the top's nearest via, where the lane's current is in fact spread over its width. The row is
  pending as 'tool:', and `make measures-cme_top` stands in: it reads the check's own segment
  and node tables and works back to the top's vias beside that column, VDD 1.38% and VSS 1.42%,
  1.81% and 1.83% with the worst partition ([runs/ir_partition_feed_1.rst](runs/ir_partition_feed_1.rst)).
- Output ports over the slew target get a buffer halfway in each ECO round.

Open:

- Top: sign-off's `ir` item (a 'tool:' row, above); the top is not signed off while it stands.
  Run again in this pass on the same database (`--only ir`), it gave the same figure, VSS
  2.4184% at `u_lane1` (363.984, 148.473), so the row stands.
- Lane: the signed-off lane's hold is +0.3 ps at FF, not the 5 ps margin. The rebuilt lane's
  ECO, routed along guides, read +2.4 ps after its round 0 and was still running. Flat timing's worst hold (+0.3 ps at FF) is inside the lanes.
- B stepping: no level has a B database with a sign-off verdict. With every net routed along
  its guides, the flow partition's B round 0 on the earlier machine (100 cells added, none moved)
  ended with 0 violations, where every earlier B route had stalled
  ([runs/b_eco_routes_3.rst](runs/b_eco_routes_3.rst)); that machine was replaced during its
  round 1. On the rebuilt A database the flow partition's B ECO ended clean after six rounds:
  setup +18.9 ps, hold +1.3 ps over the 10 ps uncertainty at FF, no pin over 125 ps, 0 router
  violations, 129 cells added and 1 moved (0.65% against 3%)
  ([runs/rebuild_1.rst](runs/rebuild_1.rst)). Its final stage and B sign-off were not run. The B limits bind only
  through the B SDCs: sign-off refuses a B `max_slew_ns` over the locked limits, and a 10 ps
  hold entry in `[[timing.clock]]` does not override the locked 5 ps.
- No figure comes from one `make signoff` from an empty build folder, and none has been run.
  On the present build machine the flow partition takes 20 minutes from synthesis to a routed
  database and 13 to 16 minutes an ECO round, and the lane's detailed route and each of its ECO
  rounds about an hour; the top has not been timed on it.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | flow partition +17.7 ps (rebuilt, flow-signoff-7); lane +11.0 ps (fifth pass); top +19.2 ps (sixth pass after its ECO, `eco_8`, views with derated check arcs); flat +10.6 ps | `signoff run` of each level, `make flat-timing` |
| hold | 5 ps uncertainty, SS and FF | flow partition +5.7 ps (flow-signoff-7); lane +0.3 ps; top +5.3 ps at FF; flat +0.3 ps (inside the lanes) | `signoff run` of each level, `make flat-timing` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; timed in every level's run; scan shift passes at every level (the top's 24 chains on `eco_8`) | `signoff run`, `make scan-shift-NAME` |
| max transition | 200 ps | flow partition and lane: no pin over; top: no pin over (`eco_8`, worst 148.6 ps; the `scan_out` ports that reached 277.8 ps are buffered) | `signoff run` of each level |
| clock slew | 125 ps at SS for the later stepping; sign-off's 60 ps at TT | every level passes sign-off's clock checks | `signoff run` of each level, this pass |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's run | `signoff run signoff/cme_top.toml` (layout checks) |
| outline | about 2.2:1; 85,500 um² top, 12,700 flow partition, 12,100 lane | 432.054 x 196.83 um (2.195:1, 85,041 um²); flow partition 12,541 um², lane 11,959 um² | `make check-NAME`, `make measures-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans sized at 54% and 48% of placeable area; 64.2% (lane) and 53.1% (flow partition, rebuilt) after routing | `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions routed on M2-M6, the top on M2-M7; 0 router violations at every level | `signoff run` of each level, this pass |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.40% / 0.34%, lane 0.43% / 0.42% (VDD / VSS); top 1.90% / 2.42% by sign-off at a lane's own feed node (pending, 'tool:'), 1.38% / 1.42% at the top's vias beside it and 1.81% / 1.83% with the worst partition (`eco_8`) | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | `make measures-NAME` |
| SLVT share | at most 28% | 1.0% flow partition (rebuilt), 0.9% lane, 6.3% top (`eco_8`, after 992 Vt swaps) | `make measures-NAME`, top's `metrics.txt` |
| hold buffers | under 10% of cell area | 5.49% flow partition (rebuilt), 8.61% lane, 0.56% top | `make measures-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 22,565 lane (6,803 of them buffers), 20,027 flow partition (5,721 buffers; rebuilt), 20,985 top (6,722 buffers; `eco_8`; 19,667 routed before the ECO; `LANE_CONTEXTS` = 8) | `make measures-NAME`, `runs/runs.csv` |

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
