# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_lane routed](runs/cme_lane_routed.png)

The lane after detailed routing (four transition-table SRAMs, the DFA channels between them,
the front end to the east). The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

Nothing is signed off yet. The figures come from the runs of this pass, on the RTL and bench of
commit c49fdcf and the flow scripts as committed with this status; each names its run. Every open item
stands in `signoff/pending` with its figure.

Closed since the last status:

- Both partitions are routed to GDS with no router violation and have had a whole sign-off
  run. In each, DRC, LVS, routing, the grid, IR drop, power, equivalence, crossings, the
  gate-level bench and mutants pass (antennas are not judged, since the kit has no antenna
  rules).
- The flow partition passes every check but slack: setup misses by 14.9 ps at SS (7 of 7,162
  endpoints, the lookup's way select into the load data register), and hold passes. Its lane 2
  and 3 pins now face the lanes' own pins, so the context buses cross the top's channels
  straight.
- The lane's detailed route ends (2 h 13 min at eight threads, 0 violations) once the class
  map's 32 word gates no longer stand side by side; their subtrees had made a gcell with 212
  wires against room for 20 ([runs/cme_lane_route_1.rst](runs/cme_lane_route_1.rst)). Its
  setup passes (+18.4 ps).
- Scan shift through every chain of both partitions passes on their final netlists (`make
  scan-shift-NAME`).

Open:

- The lane misses hold by 113 ps at FF (14 endpoints) and pulse width by 16.5 ps on one
  class map word, whose clock subtree was routed round the S1 and S2 macro pair (482 ps of clock
  slew at TT), and 21 pins break the 200 ps slew limit on write-data nets routed the same way.
  The class map spans both DFA channels, and the plan must give it a place of its own.
- The ECO stage after detailed route (`flow/eco.tcl`) routes every net again, and on the flow
  partition that made setup worse (-27.7 ps, and -71.5 ps with a 20 ps repair margin), so no
  level's final database goes through it yet. It must keep the wires of untouched nets, where a
  first attempt crashed the router.
- The top was placed, its trees built and its global route made without overflow against the
  partitions' global-route views of this pass (setup -29.3 ps, hold -12.1 ps, no repair on routed
  parasitics). Its detailed route stood at 4 violations after 34 iterations when this status
  was written (2.5 hours at eight threads), so the top has no final database, GDS or whole run
  ([runs/cme_top_route_1.rst](runs/cme_top_route_1.rst)).
- RTL freeze is not declared: the top has not had a whole run, and the class map may change.
- Flat timing, the four-state simulation and the measures script have not run on the final
  netlists (they need every level's whole run).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | flow partition -14.9 ps setup (7 endpoints); lane +18.4 ps; top at global route -29.3 ps | `signoff run` of each level |
| hold | 5 ps uncertainty, SS and FF | flow partition met (+0.07 ps); lane -113 ps at FF on one class map word (14 endpoints); top at global route -12.1 ps | `signoff run` of each level |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; the early check passes at every level | CI |
| max transition | 200 ps | flow partition passes (clock slew 111 ps at SS after its tree); lane 21 pins over, worst 563 ps | `signoff run` of each level, `build/NAME/grt.log` |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; the early check passes | CI |
| outline | about 2.2:1 | 410.45 x 196.83 um (2.09:1) with the lane of this pass | top floorplan stage |
| starting utilization | 54% lanes, 48% flow partition | floorplans sized at 54% and 48% of placeable area; 62.2% and 52.4% after routing | floorplan stages, `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | both partitions routed on M2-M6; the top's detailed route on M2-M7 had not ended | `signoff run`, route stage |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.45%, lane 0.39% | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | `make measures-NAME` |
| SLVT share | at most 28% | 0.6% flow partition, 1.0% lane | `make measures-NAME` |
| hold buffers | under 10% of cell area | 5.6% flow partition, 9.3% lane | `make measures-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 22,285 lane and 19,832 flow partition routed, 19,750 top after its trees (`LANE_CONTEXTS` = 8) | `runs/runs.csv` |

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
| `make build/NAME/eco.odb` | the ECO on the routed database (repair on extracted wires, every net routed again); not on the way to GDS yet |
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
