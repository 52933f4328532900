# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top after detailed routing: the four lanes as a mirrored 2 x 2 array, the flow partition
below the centre column and the top's own logic above it, with the seams between the lanes.
The routed lane is in [runs/cme_lane_routed.png](runs/cme_lane_routed.png). The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

RTL freeze: the RTL under `rtl/` is frozen as of commit c49fdcf, the last commit that changed it.
The whole sign-off runs of every level found nothing that asks for an RTL change (see Open). A
later RTL change needs a reason from a report, a review or a failing test. Coverage runs in CI
with the bench (`make ci`), and each level's outline is held by the floorplan check.

The figures come from the runs of this pass, on the RTL and bench of commit c49fdcf and the flow
scripts as committed with this status; each names its run. Every open item stands in
`signoff/pending` with its figure.

Closed since the last status:

- `cme_flow` is signed off: SIGNOFF PASS, 27 checks passed, in both modes at SS, TT and FF
  (setup +14.4 ps, hold +0.07 ps). Its 14.9 ps setup miss was closed by an ECO that swaps 40
  cells on the failing paths to a faster Vt flavour on the routed database, which changes no
  wire ([runs/cme_flow_eco_3.rst](runs/cme_flow_eco_3.rst)).
- The lane's class map no longer breaks its clock tree: each word's clock gate is cloned for
  every gap between macro columns that holds some of its flops (63 clones), so no gated
  subtree crosses the S1 and S2 pair. Its whole run is OPEN with 24 checks passed: hold now
  passes (+1.3 ps, was -113 ps), pulse width passes, and the class map's clock slew passes
  ([runs/cme_lane_route_2.rst](runs/cme_lane_route_2.rst)).
- The top is routed to GDS (3 router violations left) and has had its first whole run, in both
  modes, in which DRC (168 of 840 windows), LVS, equivalence, crossings, power, the grid, the
  bench, coverage and mutants pass; its clock pins no longer break the clock root's spacing,
  and an ECO of 399 Vt swaps took its setup from -46.8 to +10.9 ps on the flow SDC
  ([runs/cme_top_route_2.rst](runs/cme_top_route_2.rst)).
- Flat timing across the hierarchy, the four-state simulation (RTL and final netlists), scan
  shift through all 24 chains of the top and the measures of every level have run
  ([runs/flat_timing_1.rst](runs/flat_timing_1.rst)). Each own check was seen to fail on a bad
  input ([runs/own_checks_bad_inputs.rst](runs/own_checks_bad_inputs.rst)).

Open:

- Lane (OPEN): 60 pins over the 200 ps slew limit, worst 660 ps on the class map's word-gate
  enables, which now reach two or three cloned gates across the S1 and S2 pair; setup -2.4 ps on
  one context input; clock pin slew 261 ps at TT on 6 of the loader's clock pins.
- Top: setup -79.9 ps in func at SS on 6 endpoints (scan inputs into lane 3) and hold -2.5 ps at
  FF on 2; 74 pins over the slew limit (no repair on routed parasitics at the top); static IR
  drop of 9.1% on VDD and 9.0% on VSS against 1.75% (9.5% with the lane's own, against 2.5% in
  all, so `make measures-cme_top` fails); clock skew 238 ps at SS among the top's registers; 3 spacing violations between top wires and
  partition edges; the bench's `test=review` fails on the top's gate-level netlists at its first
  counter check, which by reading the bench compares against a counter mark that the test never
  set (not yet confirmed by a run). Its run used the lane of the previous pass, whose views the
  top was placed against, so its `levels` check cannot pass until it runs on the new lane. That
  run ended SIGNOFF FAIL because pending rows written before the top had a final database
  no longer had anything failing under them; the list was rewritten from the run, which has not
  been repeated.
- Flat timing fails: setup -122.8 ps at SS in func (scan inputs into lane 3, then lane 3's
  `in_ready` into the dispatcher at -93 ps), hold -25.0 ps at FF (dispatcher into the flow
  partition's lookup), where the top's own run, timing the partitions by their views, reads
  -79.9 and -2.5 ps.
- The ECO only swaps Vt flavours for setup; it repairs neither hold nor slew, which need new
  cells and routing.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | flow partition +14.4 ps; lane -2.4 ps (1 endpoint); top -79.9 ps (6 endpoints); flat -122.8 ps | `signoff run` of each level, `make flat-timing` |
| hold | 5 ps uncertainty, SS and FF | flow partition +0.07 ps; lane +1.3 ps; top -2.5 ps at FF (2 endpoints); flat -25.0 ps at FF | `signoff run` of each level, `make flat-timing` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; timed in every level's whole run | `signoff run` of each level |
| max transition | 200 ps | flow partition passes; lane 60 pins over (worst 660 ps); top 74 pins over (worst 297 ps) | `signoff run` of each level |
| clock slew | 125 ps at SS for the later stepping; sign-off's 60 ps at TT | flow partition and top pass; lane 6 pins over 60 ps at TT (261 ps) | `signoff run` of each level |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's whole run | `signoff run signoff/cme_top.toml` |
| outline | about 2.2:1 | 410.454 x 196.83 um (2.09:1), held by the floorplan check with the partitions' outlines | `make check-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans sized at 54% and 48% of placeable area; 63.9% and 52.4% after routing | floorplan stages, `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions routed on M2-M6, the top on M2-M7 | `signoff run` of each level |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.45%, lane 0.48%; top 9.06%, 9.55% with the lane's | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | `make measures-NAME` |
| SLVT share | at most 28% | 0.8% flow partition, 0.9% lane, 1.7% top | `make measures-NAME` |
| hold buffers | under 10% of cell area | 5.63% flow partition, 9.05% lane, 0.74% top | `make measures-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 22,524 lane, 19,832 flow partition and 19,722 top, routed (`LANE_CONTEXTS` = 8) | `runs/runs.csv` |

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
