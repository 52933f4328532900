# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top's final A database ([runs/rebuild_6.rst](runs/rebuild_6.rst)), on the 2.195:1 outline: the four lanes as a
mirrored 2 x 2 array, the flow partition below the centre column and the top's own logic above
it, with strips of top rows beside `u_flow` and the seams between the lanes. The picture is of
that database before the clock swaps of this pass, which change no cell's place or wire. The
routed partitions are in [runs/cme_lane_routed.png](runs/cme_lane_routed.png) and [runs/cme_flow_routed.png](runs/cme_flow_routed.png); the congestion map
[runs/cme_top_congestion.png](runs/cme_top_congestion.png) is of an earlier top. The specification is
[doc/specification.rst](doc/specification.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), what chip integration needs
is in [doc/integration.rst](doc/integration.rst), and the reviews of the plan are in [doc/design_review.rst](doc/design_review.rst). Run records are
in [runs/](runs/).

## Status

RTL: the RTL under `rtl/` last changed at commit 727223d. Four faults were mended there, each
with a bench case that failed before its mend and passes after it (findings 18 to 21 of
[doc/design_review.rst](doc/design_review.rst), [runs/rebuild_5.rst](runs/rebuild_5.rst)):

- The first byte of a restored flow left one register late (18 cycles, 19 after a lost-context
  report). The lane now starts a restored segment from its context input register, so it reads
  17, and 18 after the report, counted as the interface defines latency.
- A core-side write that waited for the drain took effect after an AXI reset. The AXI reset now
  cancels it.
- A class-map write answered SLVERR as `rst_n` asserted still changed the class map. The lane
  loader now also takes the lane's reset port.
- Once every cache slot held a flow, five to seven flows of 64-byte segments decoded 2.5 to 3.5
  bytes a cycle. An idle flow may now move into another lane's idle slot, and they decode 4.000.

Two checks were weaker than the requirements. `make signoff` now builds and judges the B
stepping of every level, the top's on the partitions' B views, and the shift mode now times
`scan_en` at every level in both steppings (no case analysis on it, 30% of the shift period at
the port). Every function check passes at every level (`--only lock,design,bench,mutants,coverage`).

| level | A stepping | B stepping |
|---|---|---|
| `cme_lane` | SIGNOFF PASS, 28 passed (lane-signoff-8); `--release` PASS | SIGNOFF PASS, 29 passed (lane-b-signoff-3); `--release` PASS |
| `cme_flow` | SIGNOFF PASS, 28 passed (flow-signoff-10); `--release` PASS | SIGNOFF PASS, 29 passed (flow-b-signoff-3); `--release` PASS |
| `cme_top` | SIGNOFF OPEN, 28 passed, open: `ir` (pending as 'tool:') (top-signoff-16); `make flat-timing` passes | SIGNOFF OPEN, 29 passed, open: `ir` (pending as 'tool:') (top-b-signoff-2); `make flat-timing-b` passes |

Signed off: both partitions in both steppings, each also by a `--release` run. Not signed off:
the top in either stepping. In both, every item passes but the static drop, which stays pending
as a fault of the check ('tool:', below); the top had no `--release` run, since a release allows
nothing open. Our own checks pass: scan shift and measures at every level in both steppings,
SRAM paths of both partitions in both steppings, the abstract check of both partitions,
four-state and scan-ports on the top, `flat-timing` and `flat-timing-b`.
`make handoff-NAME` ran for every level in both steppings (`build/handoff/`).

Where each database comes from. Both partitions' A databases were built by one `make -j2
final-cme_lane final-cme_flow` from an empty build folder at commit ccfc860, whose partition RTL
is that of HEAD. The flow partition's B stepping is from `make b-cme_flow` at b44452b. The lane's
B ECO ran rounds 0 to 2 from `make b-cme_lane` at a138dae and was taken up at round 3 at 9f55ecf
with far-load buffers for slow drivers; make at 9f55ecf built its final database and GDS. The
top's A database is from `make final-cme_top` at a138dae on the partitions' final views, its ECO
taken up at round 3 at 9f55ecf with the clock swaps read from this tree, and make then built its
final database and GDS (`-o` on the earlier stages, since flow/settings.tcl is an input of every
stage). The top's B stepping is from `make b-cme_top` at 9f55ecf on the
partitions' B views, its ECO taken up at round 4 at 78968b4 with flavour swaps for transitions
just over the limit; make built its final database and GDS from it. The clock-swap list of the earlier top's tree is in flow/settings.tcl at
16b36c5; this layout does not use it. The sign-off runs were recorded (`--record`,
[runs/signoff.csv](runs/signoff.csv)). No figure comes from one `make signoff` from an empty
build folder, since its longest chain (the lane, its B ECO, the top's B ECO on the B views, then
sign-off) is over seven hours here. The run record of this pass is
[runs/rebuild_6.rst](runs/rebuild_6.rst).

Open:

- The B ECOs of the lane and the top were taken up from saved rounds with ECO settings added
  between rounds (far-load buffers for slow drivers and on partition pins, flavour swaps for
  transitions just over the limit; [runs/rebuild_6.rst](runs/rebuild_6.rst)). A rebuild from
  the committed files takes those steps from round 0, so its rounds may differ from those
  recorded, and no figure comes from one `make signoff` from an empty build folder.
- Top static drop: the `ir` item stays pending as 'tool:' for both steppings, with its reason in
  `signoff/pending`. Tried again on this pass's database, the check reads 1.91% (VDD) and 2.43%
  (VSS) at the lanes' own feed nodes, as before, and again in both steppings in a later `--only ir` run on
  the same databases; `make measures-cme_top` reads 1.39% and 1.42% at
  the top's vias beside them, and 2.06% and 1.97% with the worst partition's own drop.
- At `LANE_CONTEXTS` 2, more than eight flows with segments shorter than 15 bytes decode 2.78,
  3.20, 3.56, 3.72 and 3.86 bytes a cycle at 8, 10, 12, 13 and 14 bytes, whatever their number,
  because a lane with two slots can't take a third flow until a save is done (`make rates` at
  2949bb0). The switch10 run (sixty-four flows of 10-byte segments, 3.200) fails there, and so do
  the protocol run's way-3 cases, which assume more than two slots a lane. The setting is 8, where
  every run passes. Not mended.
- Mutant survivors: lane 4, 8, 20, 28 and 106, top 6, 28, 94 and 104, flow partition 16, 91, 104
  and 106, each level within its bars. The reasons are in [runs/rebuild_5.rst](runs/rebuild_5.rst).
  Top 94 and 104 are equivalent by reading the RTL; the others have no better test.
- The bench does not see the decoder input, so the 11 fixed cycles from it to the east pins rest
  on the register count.

Each figure names its run, a row of [runs/runs.csv](runs/runs.csv), all from the databases named
above (partitions' A at ccfc860, flow partition's B at b44452b, lane's B at 9f55ecf, top's A at
9f55ecf, top's B at 78968b4).

| target | specification | A stepping | B stepping | run |
|---|---|---|---|---|
| core clock | 969.697 ps at SS, 30 ps setup uncertainty | flow partition +12.4 ps (flow-signoff-10); lane +18.0 ps (lane-signoff-8); top +37.8 ps (top-signoff-16); flat +12.4 ps (`make flat-timing`) | flow partition +6.0 ps (flow-b-signoff-3); lane +17.2 ps (lane-b-signoff-3); top +39.2 ps (top-b-signoff-2); flat +6.0 ps (`make flat-timing-b`) | `signoff run` of each level |
| hold | 5 ps uncertainty in A, 10 ps in B, SS and FF | flow partition +7.1 ps, lane +5.5 ps, top +7.7 ps at FF; flat +5.5 ps at FF; boundary skew at most 43.7 ps against 48.5 ps | flow partition +3.4 ps, lane +2.2 ps, top +4.2 ps at FF; flat +2.2 ps at FF; boundary skew at most 42.8 ps | `signoff run`, `make sram-paths-NAME`, `flat-timing`, `flat-timing-b` |
| AXI clock, scan shift | half rate, 100 MHz; `scan_en` within 30% of the shift period | the shift mode times `scan_en` and every functional path at the shift clock: worst shift setup +3.19 ns (lane), +3.20 ns (flow partition) and +5.54 ns at the top (`scan_en` to a scan flop's SE) at SS, shift hold +5.5 and +7.1 ps at FF; scan shift passes on both partitions and the top's 24 chains; `make scan-ports` passes | shift timed as in A (top +5.54 ns, `scan_en` into `u_lane3`); scan shift passes at every level | `signoff run`, `make scan-shift-NAME`, `scan-shift-b-NAME` |
| max transition | 200 ps in A, 125 ps in B | no pin over: worst 188.5 ps lane, 139.2 ps flow partition, 189.9 ps top (top-eco-20) | no pin over: 124.9 ps flow partition, 123.2 ps lane, 124.0 ps top | `signoff run` of each level |
| clock slew | sign-off's 60 ps at TT; 125 ps in B | 40.6 ps lane, 25.8 ps flow partition, 20.1 ps top; every level passes sign-off's clock checks | 42.0 ps lane, 20.1 ps top; every level passes | `signoff run` of each level |
| ECO size | B: at most 3% of a level's cells added or moved | - | flow partition 116 added (0.56%), 2 moved; lane 127 added (0.55%), 3 moved; top 465 added (1.89%), 0.085% moved | `signoff run signoff/NAME_b.toml` (frozen) |
| outline | about 2.2:1; 85,500 um² top, 12,700 flow partition, 12,100 lane | top 432.054 x 196.83 um (frozen floorplan); flow partition 12,541 um², lane 11,959 um² | frozen | `make check-NAME`, `make measures-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans at 54% and 48% of placeable area; 65.7% (lane) and 53.9% (flow partition) after the ECO | lane 66.0%, flow partition 54.2% | `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions on M2-M6, the top on M2-M7; 0 router violations at every level (the top after 19 iterations) | 0 router violations at every level | `signoff run` of each level |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | lane 0.67% / 0.54%, flow partition 0.39% / 0.38% (VDD / VSS); top 1.91% / 2.43% by sign-off at a lane's own feed node (pending, 'tool:'), 1.39% / 1.42% at the top's vias (`make measures-cme_top`) | lane 0.67% / 0.54%, flow partition 0.39% / 0.38%; top as in A (1.91% / 2.43%, pending) | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.26 to 0.40 mW (the workload) | the same | `make measures-NAME` |
| SLVT share | at most 28% | 1.2% flow partition, 1.1% lane, 5.2% top | 1.3% flow partition, 1.1% lane, 5.4% top | `make measures-NAME` |
| hold buffers | under 10% of cell area | 5.80% flow partition, 8.46% lane, 0.56% top | 5.77% flow partition, 8.45% lane, 0.55% top | `make measures-NAME`, `measures-b-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed (by the register count); 17 restored, 17 for a lost-context report and 18 for the first byte after it, 16 resident, 18 for an idle flow that moves, counted to the edge that samples the record | RTL unchanged | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000: the lowest of a 16-flow phase, a five-flow phase and five, six and seven flows after every cache slot holds a flow | RTL unchanged | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 23,261 lane (7,278 buffers), 20,381 flow partition (6,075 buffers), 24,620 top (7,149 buffers); `LANE_CONTEXTS` = 8 | 20,497 flow partition, 23,388 lane, 25,085 top | `make measures-NAME`, `runs/runs.csv` |

The throughput row holds for 64-byte segments. With shorter segments the rate is lower whenever a
flow's next segment arrives before its last one has been saved, since the flow then follows into
the same lane. At `LANE_CONTEXTS` 8, n such flows can fall to n / ceil(n/4) bytes a cycle: five,
six and seven flows give 2.50, 3.00 and 3.50 at 32 bytes or less (five flows 3.77 at 48 bytes);
nine, ten and eleven flows 3.00, 3.33 and 3.67 at 16 bytes or less (nine flows 3.81 at 20 bytes
and 3.90 at 24); thirteen flows 3.25 at 8 bytes and 3.68 to 4.00 from 10 to 16 bytes; sixteen
flows 3.95 at 10 bytes once every cache slot has held a flow (3.96 on a fresh engine); four,
eight, twelve and sixty-four flows 4.00 at every length from 8 bytes. The interface's Segments
section states the same. These come from `make rates` at 2949bb0, on the RTL of 727223d, with
every one of its 1,728 runs at BENCH PASS and the same figure at seeds 1, 2 and 3
([runs/short_segments_1.rst](runs/short_segments_1.rst), with the tables in [runs/short_segments_table.rst](runs/short_segments_table.rst)).
The `rates` test is a measurement that no sign-off run calls; the function checks were run again
with it in the bench (`make bench-check` at 2949bb0: every level passes).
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
| `make rates` | decoded bytes a cycle with short segments from the RTL at `LANE_CONTEXTS` 8 and 2 (the bench's `rates` test over a grid of flows, lengths and seeds, outside CI, about 2 minutes), into `runs/short_segments.csv` and `runs/short_segments_table.rst` |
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
