# Jujuy-CME

Jujuy-CME is the content match engine of one 25G port of a deep-inspection processor, in ASAP7 at
1.03125 GHz. Four lanes normalize HTTP payload bytes (percent-decoding, ASCII case folding,
chunk framing) and step a 512-state DFA once per decoded byte, a flow-context partition holds the
state of 1,024 flows in four skewed ways, and the top holds the dispatcher, the match merge, the
AXI4-Lite registers and the table loader. The design is hierarchical: `cme_lane` (placed four
times), `cme_flow` and `cme_top`, with 20 SRAMs (`fakeram_256x128`) in all.

![cme_top routed](runs/cme_top_routed.png)

The top after detailed routing in its third pass ([runs/cme_top_route_3.rst](runs/cme_top_route_3.rst)), on the 2.09:1 outline: the four lanes as a
mirrored 2 x 2 array, the flow partition below the centre column and the top's own logic above
it, with the seams between the lanes. The fourth pass's global-route congestion on the 2.195:1
outline is in [runs/cme_top_congestion.png](runs/cme_top_congestion.png).
The routed lane is in [runs/cme_lane_routed.png](runs/cme_lane_routed.png). The specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), and the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Status

RTL freeze: the RTL under `rtl/` is frozen as of commit c49fdcf, the last commit that changed it.
No run of this pass asks for an RTL change. Coverage runs in CI with the bench (`make ci`), and
each level's outline is held by the floorplan check.

This is a closure pass in progress. The three levels were rebuilt on the flow and scripts of this
commit, but not all the way through, so the README's figures come from several runs, each named,
and not from one `make signoff`. The flow partition and the lane were built from their placed
databases with `make`, after the dates of stages whose inputs had not changed were brought
forward with `make -t`. The top was built to global route on the partitions' views as they stood
during the pass, and is not signed off. Every open item stands in `signoff/pending`.

Closed in this pass:

- Views: the partitions' timing views had been written without wires (the timer takes extracted
  parasitics only from a SPEF), so their clock insertion was 90 to 100 ps short, the top's own
  run read boundary paths 70 to 130 ps optimistic, and its tree was balanced on the wrong
  figures. The views now read the extracted SPEF, and paths leaving a partition agree with flat
  timing to within 5.4 ps ([runs/flat_timing_3.rst](runs/flat_timing_3.rst)).
- Top tree: the partitions' clock pins hang on branches of their own from the clock root, and the
  top's registers are delayed to match; every partition's registers are within 9.3 ps of the
  top's at SS ([runs/cme_top_route_4.rst](runs/cme_top_route_4.rst)).
- Outline: 432.05 x 196.83 um, 2.195:1 and 85,041 um², with a strip of the top's own rows on
  each side of `u_flow`; a flow partition as tall as a lane was tried and set aside, since its
  buses crossed the macros on M6 alone ([runs/outline_2.rst](runs/outline_2.rst)). The floorplan
  check holds the ratio, each level's die area and the partner pins across the channels; the
  specification derives the widths and gives the track budget of each channel and seam (no layer
  over 62% at global route).
- Abstracts: each partition keeps its wires out of the margin on the sides that face the top's
  channels and seams, except behind its pins, and its abstract blocks exactly its own area;
  `make abstract-NAME` holds every routed wire inside it.
- Lane trees: the loader's clock gates are cloned per macro gap like the class map's, with an
  enable buffer beside each cloned gate, and global route repairs slew, hold and setup again after
  the first hold repair. At global route the lane has +0.1 ps setup, +4.8 ps hold and no slew miss
  (it had -1.9 ps, -22.5 ps and 64 pins to 859 ps) ([runs/cme_lane_trial_4.rst](runs/cme_lane_trial_4.rst)).
- Top grid: the core's straps reach the first row beside each partition (grid halo under the rows'
  halo), and the top repairs slew to 125 ps and hold with the 5 ps margin like the partitions;
  its detailed route has no iteration limit of its own.
- ECO stage: rounds of extraction, timing at each corner alone with the SPEF read before the SDC
  (as sign-off does; the lane's -2.4 ps input path now reads the same in the flow), repair of
  setup, hold and transition, and incremental routing, until clean or three rounds
  ([runs/eco_rounds_1.rst](runs/eco_rounds_1.rst)).

Open:

- Flow partition (SIGNOFF FAIL, 24 checks passed): rebuilt in this pass with the margin keep-out
  and two ECO rounds of repair and routing; setup +11.4 ps and hold +5.1 ps at FF pass, but the
  ECO round left 30 nets that its repair had made or changed without a route (routing, LVS and
  parasitics fail), and one pin stays at 219.9 ps against 200 ps. The ECO stage must route every
  net it changes; the previous pass of this partition, which was signed off, is no longer the
  build's database ([runs/cme_flow_route_5.rst](runs/cme_flow_route_5.rst)).
- Lane (OPEN, unchanged since its second routed pass): its rebuild in this pass reached a clean
  global route (+0.1 ps setup, +4.8 ps hold, no slew miss), but its detailed route stayed at 5
  violations from its fourth iteration and was stopped for time before it wrote a database
  ([runs/cme_lane_route_3.rst](runs/cme_lane_route_3.rst)). Its pending rows give the second
  pass's figures: 60 slew misses to 660 ps, setup -2.4 ps, 6 loader clock pins at 261 ps at TT.
- Top: the fourth pass reached global route with setup -82.7 ps (a scan input into lane 1 across
  300 um) and hold +2.3 ps, 19,685 cells; its detailed route, ECO and sign-off have not run, so
  the router's seam violations, the long-net slews and the static drop with the new grid halo are
  unmeasured, and the top's pending rows still give the third pass's figures.
- Flat timing still fails on the third top (setup -99.3 ps, hold -28.4 ps, boundary skew to
  124.7 ps against 48.5 ps); it has not run on this pass, since no top is routed on it.
- The views do not derate their arcs: paths that end at a partition input read 25 to 46 ps
  optimistic at SS in the top's own run ([runs/flat_timing_3.rst](runs/flat_timing_3.rst)).
- The B stepping's ECO has not started.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 969.697 ps at SS | flow partition +11.4 ps (fifth pass, with 30 nets open); lane -2.4 ps (1 endpoint, second pass); top -5.8 ps (third pass), -82.7 ps at global route (fourth); flat -99.3 ps (third top) | `signoff run` of each level, `make flat-timing` |
| hold | 5 ps uncertainty, SS and FF | flow partition +5.1 ps; lane +1.3 ps; top +3.3 ps (third pass); flat -28.4 ps at FF | `signoff run` of each level, `make flat-timing` |
| AXI clock, scan shift | half rate, 100 MHz | constrained in `constraints/`; timed in every level's whole run | `signoff run` of each level |
| max transition | 200 ps | flow partition 1 pin over (219.9 ps); lane 60 pins over (worst 660 ps); top 55 pins over (worst 631 ps, third pass) | `signoff run` of each level |
| clock slew | 125 ps at SS for the later stepping; sign-off's 60 ps at TT | flow partition and top pass; lane 6 pins over 60 ps at TT (261 ps) | `signoff run` of each level |
| port budgets | west 440 ps, east 485 ps, AXI 1.05 ns | in the top's SDC; timed in the top's whole run | `signoff run signoff/cme_top.toml` |
| outline | about 2.2:1; 85,500 um² top, 12,700 flow partition, 12,100 lane | 432.054 x 196.83 um (2.195:1, 85,041 um²) at global route of the fourth top; flow partition 12,541 um², lane 11,958 um² | `make check-NAME`, `make measures-NAME` |
| starting utilization | 54% lanes, 48% flow partition | floorplans sized at 54% and 48% of placeable area; 63.9% (lane, second pass) and 52.9% (flow partition, fifth pass) after routing | floorplan stages, `make measures-NAME` |
| routing layers | M1-M6 partitions, M1-M7 top | partitions routed on M2-M6, the top on M2-M7 | `signoff run` of each level |
| static IR drop | 2.5% per rail; 1.75% top, 0.75% each partition | flow partition 0.40%, lane 0.48%; top 2.30% VDD and 7.75% VSS (third pass, before the grid halo change), 2.78% and 8.21% with the lane's | `signoff run`, `make measures-NAME` |
| macro power | 4 mW transition table, 3 mW flow table | transition-table macros 2.90 mW each, flow-table macros 0.20 to 0.35 mW (the workload) | `make measures-NAME` |
| SLVT share | at most 28% | 0.9% flow partition, 0.9% lane, 9.1% top (third pass) | `make measures-NAME` |
| hold buffers | under 10% of cell area | 5.51% flow partition, 9.05% lane, 0.93% top (third pass) | `make measures-NAME` |
| latency | decoder input to east fixed, at most 13; west to east at most 18 | 11 fixed; 17 restored, 15 resident, 17 for an idle flow that moves | bench `+test=latency`, `+test=review` |
| throughput | 3.96 decoded bytes a cycle | 4.000 (lower of a 16-flow and a five-flow phase) | bench `+test=workload` |
| cells | 21,000 lane, 19,000 flow partition, 11,000 top | 22,524 lane (second pass, routed), 19,974 flow partition (5,668 of them buffers) and 19,685 top at global route of the fourth pass, 23,887 routed in the third (`LANE_CONTEXTS` = 8); the top's 15,469 after synthesis | `runs/runs.csv` |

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
| `make build/NAME/eco.odb` | the ECO on the routed database: rounds of extraction, timing at each corner alone, repair of setup, hold and transition, and routing, until clean or `eco_rounds`; Vt swaps alone where only setup misses; every level's final stage reads it |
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
