# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top placed](runs/cme_top_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

The figures below come from the runs on commit 509d1b7. The design is placed at full size at every
level; clock trees, routing, GDS and sign-off runs have not been made yet, so nothing is signed
off. Every open item stands in `signoff/pending`.

Figures from the runs named in the last column, all in `runs/`. Timing is at the placement
stage, at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, with ideal clocks and
estimated parasitics, so it is not the sign-off figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | placed worst setup slack (func): lane +31.7 ps, flow partition -3.4 ps, top +16.7 ps | `lane_contexts_8_place.rst` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; the early check passes at every level | CI |
| uncertainty, derates, max transition | 30 / 5 ps, 5% OCV, 200 ps | in every SDC; the stages repair nets to 125 ps | `constraints/` |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; the early check passes | CI |
| outline | about 2.2:1 | 432.05 x 196.83 um, 2.20:1 | `lane_contexts_8_place.rst` |
| starting utilization | 54% lanes, 48% flow partition | 53.6%, 48.1% of placeable area | `lane_contexts_8_place.rst` |
| plain channels | at most 12 um | 10.8 um between partitions | `lane_contexts_8_place.rst` |
| routing layers | M1-M6 partitions, M1-M7 top | set so in the flow; routing not run | open |
| static IR drop | 2.5% per rail, shared 1.75% top and 0.75% each partition | not run | open |
| macro power | 4 mW transition table, 3 mW flow table | not run | open |
| SLVT share | at most 28% | 0.0% lane, 0.1% flow partition, 0.1% top | `lane_contexts_8_place.rst` |
| hold buffers | under 10% of cell area | no clock tree yet | open |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 for a restored flow, 15 for a resident one | bench `+test=latency` |
| throughput | 3.96 decoded bytes a cycle | 4.000 | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 20,496, 17,287, 18,580 placed (`LANE_CONTEXTS` = 8) | `lane_contexts.rst` |

What is open: clock trees, scan stitching, routing, GDS and every sign-off run that needs them
(timing on extracted parasitics, IR drop, power, DRC, LVS), coverage (switched on at RTL
freeze, which has not been declared), and the mutant bar at the lane level (24 of 30 caught,
against 26; the top catches 26 and the flow partition passes). The flow partition's E3 lookup path is 3.4 ps short at
placement. Each item stands in `signoff/pending` with its figure.

## Tools

- `signoff` (version 1.6d), the project's sign-off command. It is required: the CI and every
  check below call it, and only its SIGNOFF PASS signs a level off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with
  read_slang, Verilator 5.046.
- `rumur` (Debian package) for `make model`, which runs outside the CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model examples, `signoff run --only lock,design,bench,mutants` at every level, the flow through placement of `cme_lane` and `cme_flow`, the top's synthesis, `signoff run --early` at every level, and the floorplan and scan check of the placed lane |
| `make model` | the Murphi models of the context protocol (outside CI, about 2.5 minutes) |
| `make check-model` | the Python reference model against the specification's worked examples |
| `make synth-NAME`, `make place-NAME` | synthesis and the placement stages of one level under `build/NAME/` |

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
