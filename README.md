# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top after detailed routing ([runs/cme_top_route_3.rst](runs/cme_top_route_3.rst)): the four lanes as a mirrored 2 x 2 array, the flow partition
below the centre column and the top's own logic above it, with the seams between the lanes.
The routed lane is in [runs/cme_lane_routed.png](runs/cme_lane_routed.png). The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

RTL freeze: the RTL under `rtl/` is frozen as of commit c49fdcf, the last commit that changed it.
The whole sign-off runs of every level found nothing that asks for an RTL change (see Open). A
later RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI
with the bench (`make ci`), and each level's outline is held by the floorplan check.

The figures come from the runs on the RTL of commit c49fdcf and the bench and flow scripts of
commit 2b65caa (our own checks as committed with this status), each naming its run: the lane and flow partition as routed before
([runs/cme_lane_route_2.rst](runs/cme_lane_route_2.rst),
[runs/cme_flow_eco_3.rst](runs/cme_flow_eco_3.rst)) with their whole runs repeated on that
bench, and the top built again on them ([runs/cme_top_route_3.rst](runs/cme_top_route_3.rst)).
Every open item stands in `signoff/pending` with its figure.

Closed since the last status:

- The bench's `test=review` now marks the counters before its first counter check. The top's
  gate-level simulation passes (24 items, synthesized and final netlists, four initial-value
  draws each), and both partitions' whole runs were repeated on the corrected bench:
  `cme_flow` SIGNOFF PASS (27 checks), `cme_lane` OPEN with the same figures.
- The top is placed, routed and signed off against the lane's and flow partition's own final
  views and GDS, so its `levels` check now reads the partitions' own runs (it passes on the
  flow partition and is open on the lane's OPEN run).
- Top setup in mission mode: the flow SDC gave the scan inputs ten cycles, where mission-mode
  sign-off times them into the partitions' scan pins in one; with one cycle in the flow too,
  -79.9 ps on 6 endpoints became -5.8 ps on 1. Top hold passes (+3.3 ps, was -2.5 ps) with a
  12 ps hold margin at the top. `structure` passes with the AXI response bits listed.
- Top static drop on VDD from 9.06% to 2.30%: M8 and M9 straps every 6.4 um (were 25 um) and
  each bump taken as a 16 um pad on the straps under it.
- Flat timing sets aside the flow partition's 128 unused SRAM read bits, whose nets have no
  load, and counts no driver without parasitics now; a copy with one net's parasitics removed
  fails on it ([runs/own_checks_bad_inputs.rst](runs/own_checks_bad_inputs.rst)).

Open:

- Lane (OPEN, unchanged): 60 pins over the 200 ps slew limit, worst 660 ps on the class map's
  word-gate enables, which reach two or three cloned gates across the S1 and S2 pair; setup
  -2.4 ps on one context input; clock pin slew 261 ps at TT on 6 of the loader's clock pins,
  whose gate feeds flops on both sides of a macro column. A trial from the trees showed the
  global-route hold repair undoing the slew repair, and the loader's gates passing once cloned,
  but with hold left 47.6 ps short; neither change is in the flow
  ([runs/cme_lane_trial_3.rst](runs/cme_lane_trial_3.rst)).
- Top (SIGNOFF FAIL, 22 checks passed): DRC fails on one V4 spacing marker at the left seam,
  which had no pending row when the run was made and has one now; the run has not been repeated.
  The router left 23 violations (5 of them shorts between top nets, so the trace of the GDS in
  `lvs` fails) at the corners where top wires meet the partitions: the lane's abstract now
  blocks M1 to M6 to 0.39 um from its edge, where the previous lane's left 1.08 um. Slew: 55
  pins over, worst 631 ps on one net that crosses over `u_flow`. Setup -5.8 ps on `scan_in[13]`
  into lane 3. Static drop on VSS 7.75%: the VSS rail of the first row along the partitions'
  edges has no via to an M5 strap, since the core straps stop at the partitions' halo; VDD
  2.30%; both against 1.75% (2.78% and 8.21% with the lane's own drop, against 2.5%, so
  `make measures-cme_top` fails).
- Flat timing fails: setup -99.3 ps at SS in func (the flow partition's `done_valid` into the
  dispatcher), hold -28.4 ps at FF (the dispatcher's requests into the flow partition), and
  skew across every partition boundary but the flow partition's paths into the lanes, up to
  119.6 ps against 48.5 ps. The partitions' views had been written without wires, so the top's
  own run read the failing paths 70 to 130 ps optimistic and its tree was balanced on clock
  insertions 90 to 100 ps short. The views now read the extracted SPEF, and paths leaving a
  partition agree with flat timing to within 5.4 ps. The top has not been built again on them
  ([runs/flat_timing_3.rst](runs/flat_timing_3.rst)).
- The ECO only swaps Vt flavours for setup; it repairs neither hold nor slew, which need new
  cells and routing.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | flow partition +14.4 ps; lane -2.4 ps (1 endpoint); top -5.8 ps (1 endpoint); flat -99.3 ps | `signoff run` of each level, `make flat-timing` |
| hold | 5 ps uncertainty, SS and FF | flow partition +0.07 ps; lane +1.3 ps; top +3.3 ps; flat -28.4 ps at FF | `signoff run` of each level, `make flat-timing` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; timed in every level's whole run | `signoff run` of each level |
| max transition | 200 ps | flow partition passes; lane 60 pins over (worst 660 ps); top 55 pins over (worst 631 ps) | `signoff run` of each level |
| clock slew | 125 ps at SS for the later stepping; sign-off's 60 ps at TT | flow partition and top pass; lane 6 pins over 60 ps at TT (261 ps) | `signoff run` of each level |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's whole run | `signoff run signoff/cme_top.toml` |
| outline | about 2.2:1 | 410.454 x 196.83 um (2.09:1), held by the floorplan check with the partitions' outlines | `make check-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans sized at 54% and 48% of placeable area; 63.9% and 52.4% after routing | floorplan stages, `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions routed on M2-M6, the top on M2-M7 | `signoff run` of each level |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.45%, lane 0.48%; top 2.30% VDD and 7.75% VSS, 2.78% and 8.21% with the lane's | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | `make measures-NAME` |
| SLVT share | at most 28% | 0.8% flow partition, 0.9% lane, 9.1% top | `make measures-NAME` |
| hold buffers | under 10% of cell area | 5.63% flow partition, 9.05% lane, 0.93% top | `make measures-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 22,524 lane, 19,832 flow partition and 23,887 top, routed (`LANE_CONTEXTS` = 8); the top's 15,469 after synthesis, the rest mostly slew buffers on its long nets | `runs/runs.csv` |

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
| `make build/NAME/eco.odb` | the ECO on the routed database: Vt swaps on the failing setup paths, no wire changed; every level's final stage reads it |
| `make VIEW_STAGE=grt ...` | partition views from an earlier stage, so that the top can start before the partitions are routed |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each, and our own checks (several hours) |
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
