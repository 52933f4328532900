ECO rounds: the incremental route against the database's guides
================================================================

The last pass left ECO routing unconverged either way (``runs/eco_rounds_3.rst``): rerouting
only a round's changed nets stalled on every level (top 3,191 violations, flow partition B 46,
lane 7), and rerouting every net ended clean but moved timing across the block. This pass
found the cause of the stall, changed the round's routing (commit c6afc4a) and ran it on the
sixth top's A database and on the flow partition's and the lane's B stepping.

Cause of the stall
------------------

A round freed the wires of its changed nets and gave those nets alone to the global router
(``grt::add_net_to_route``, then ``global_route``). That command builds a fresh grid, so the
listed nets were routed as if no other net occupied the channels, and their guides ran through
full ones; the detailed router then stalled at shorts between rerouted and untouched nets.

OpenROAD keeps each net's global-route guides in the database (read here with
``dbNet::getGuides``): 20,845 of the flow partition's 21,103 nets after its route stage,
20,989 of 21,247 in its final database, 23,149 of the lane's 23,184. Its incremental global
route loads them before it starts. A probe on the flow partition's routed database, with 20
buffers inserted between ``global_route -start_incremental`` and ``-end_incremental``, gave each
new and changed net its own guides (2 to 5 boxes) routed against the others' usage.

The round now:

- starts the incremental global route before any edit (the clock drivers' resizing, the repair,
  the far-load and port buffers), after checking that the database holds guides (FLW-23);
- after legalization frees the wires of the nets whose pins changed or moved, and ends the
  incremental global route, which reroutes the nets that the edits changed;
- fails (FLW-24) if a changed net is left with neither wire nor guide;
- stops the detailed route at iteration 20 (``eco_route_end_iteration``) and, if violations
  remain, frees the wires of every signal net that a violation names and routes again with
  another seed, up to twice (``eco_route_retries``);
- buffers output ports (below).

Every net's full reroute stays available (``eco_full_reroute 1``); no level uses it now.

Output ports
------------

``repair_design`` resized the driver of a net that reaches an output port but added no buffer
on it: the top's ``scan_out[13]`` runs 94 um from its buffer in the seam between ``u_lane1``
and ``u_lane3`` (299.8, 93.7) to its pin on the south edge (298.0, 0.0), at 277.3 ps at SS, and
a probe's ``repair_design`` over the whole top changed 127 nets and left the six ``scan_out``
ports over 200 ps as they were. ``insert_buffer -net scan_out[13] -location`` halfway between
driver and pin, in the same probe, took the port's wire from 21.9 to 8.3 fF and the pin off the
violation list. Each output port over the repair's slew target now gets such a buffer
(``eco_port_buffer``) before the setup repair.

Top, sixth pass, rounds 1 and 2 (A)
-----------------------------------

Resumed at ``eco_1`` (``ECO_RESUME=1``, eight threads). Round 1 ran with the incremental global
route; round 2 had started before the stalled-route retry and the port buffers were written
and ran without them.

.. code-block:: text

   ECO ROUND eco_1: 264 cells added, 39 resized, 13 moved, 5 removed
   ECO ROUND eco_1: 619 nets lose their wires
   [INFO DRT-0199]   Number of violations = 4141.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 254.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE cme_top: 0 router violations
   ECO round 1: added 264 resized 39 moved 13 removed 5 rewired 619, 2914 s

   ECO ROUND eco_2: 93 cells added, 14 resized, 2 moved, 3 removed
   ECO ROUND eco_2: 221 nets lose their wires
   [INFO DRT-0199]   Number of violations = 3076.
   [INFO DRT-0199]   Number of violations = 124.
   ECO ROUND eco_2: DRT-1231, routing again with -or_seed 2, freed nets: u_dispatcher/_00967_
   [INFO DRT-0199]   Number of violations = 3173.
   ... 226, 193, 103, then 101 in each of the last 24 iterations
   ROUTE cme_top: 101 router violations
   ECO round 2: added 93 resized 14 moved 2 removed 3 rewired 222, 5795 s

.. list-table:: The ECO's own extracted timing, each corner in a session of its own
   :header-rows: 1

   * - round's result
     - setup at SS
     - hold SS / FF
     - pins over 200 ps
     - data pins over 124 ps
     - router violations
   * - ``eco_1`` (last pass, every net rerouted)
     - -42.75 ps
     - +8.70 / -7.08 ps
     - 7
     - 493
     - 0
   * - ``eco_2`` (round 1)
     - -32.80 ps
     - +12.42 / -1.87 ps
     - 8
     - 109
     - 0
   * - ``eco_3`` (round 2)
     - -38.25 ps
     - +15.60 / +2.70 ps
     - 6
     - 69
     - 101

Each repair ended its own estimate at +10 ps of setup (its margin), and each routed round came
out 43 to 53 ps below that: a new net across the top is routed longer than the repair's
placement estimate (``wire11094``, a new ``BUFx12f`` on the ``u_dispatcher`` to ``u_lane3``
path, has 111 ps to its load at 11.7 fF). The top's setup margin for the repair is now 40 ps.
Round 2's 101 violations are 62 spacing, 17 shorts, 10 cut spacing, 12 end-of-line, at new nets
(``net12127``, ``net11642``) and the ``axi_clk`` delay chain.

Sign-off and flat timing of ``eco_2``
------------------------------------

``eco_2`` was copied to ``eco.odb`` by hand and taken through the final stage, the GDS and the
feed points (unchanged), then ``signoff run signoff/cme_top.toml -j 6 --only placement,macros,
grid,routing,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
(``SIGNOFF PARTIAL``: 11 passed; open ir, slack, electrical):

.. code-block:: text

   fail setup/func/SS: -0.032801 ns, u_dispatcher/in_data[67]$_DFF_P_/QN to u_lane3/in_data[67];
        15 of 7616 endpoints miss, by 0.185 ns in all
   fail output_setup/func/SS: -0.009267 ns, u_lane2/scan_out[0] to scan_out[8]; 2 of 284 endpoints
   fail hold/func/FF: -0.001868 ns, seg_data[32] to u_ingress/beat_q[32]$_DFFE_PP_/D; 2 endpoints
   fail slew/func/SS: 8 pins over; worst scan_out[13] 0.2773 ns, scan_out[6] 0.2523 ns
   fail drop/VDD: 1.8956 %, 13.3 mV at u_lane3 (363.984, 47.727)
   fail drop/VSS: 2.4184 %, 16.9 mV at u_lane1 (363.984, 148.473)

Sign-off's setup and hold equal the ECO's own (-32.80 ps, -1.87 ps); on ``eco_1`` the ECO's
-42.75 ps was the output ``scan_out[8]``, which sign-off read at -42.8 ps too. ``make
flat-timing`` with this run's reports and the partitions' whole runs (``CHECK_SIGNOFF`` pointing
at a folder of links):

.. code-block:: text

     mode   corner   setup_ns     tns_ns    hold_ns   top_setup_ns    top_hold_ns
     func   SS        -0.0827    -0.9462     0.0069        -0.0328         0.0124
     func   FF         0.1762     0.0000     0.0003         0.1861        -0.0019
     shift  SS         6.3134     0.0000     0.0186         6.3027         0.0124
     shift  FF         6.5655     0.0000     0.0045         6.5537        -0.0019
     PATH setup func SS -0.0827 ns scan_in[14] -> u_lane3/u_context_cache/g_slot[2].slot_valid$_DFF_P_/SI
     PATH setup func SS -0.0675 ns u_dispatcher/in_data[67]$_DFF_P_/QN -> u_lane3/u_input_buffer/input_data[67]$_DFF_P_/D
     boundary top -> u_lane2 at SS: skew -51.8 ps, over the 48.5 ps limit
     boundary top -> u_lane2 at FF: skew -49.0 ps, over the 48.5 ps limit
     boundary u_flow -> u_lane3 at SS: skew -49.2 ps, over the 48.5 ps limit
   FAIL flat-timing: func SS: setup -0.0827 ns, hold 0.0069 ns (and 3 more)

Flat hold now passes (+0.3 ps at FF). The worst flat setup path is a scan input into a lane's
scan flop in mission mode, which the views time and read as passing; on the dispatcher path
flat reads -67.5 ps where the views read -32.8 ps.

Top, round 3 (A)
----------------

Resumed at ``eco_3`` (``ECO_RESUME=3``), with the stalled-route retry, the port buffers and the
top's setup margin of 40 ps. The repair buffered 40 output ports (all 24 ``scan_out`` over
124 ps, and ``match_*`` ports between 124.6 and 166.6 ps), repaired 296 setup endpoints to its
own +40.0 ps, mostly by Vt swaps, and added 3 hold buffers:

.. code-block:: text

   ECO ROUND eco_3: buffer at 298.926 46.866 for port scan_out[13] at 277.3 ps
   [INFO RSZ-0051] Resized 305 instances: 54 up, 0 up match, 0 down, 251 VT
   ECO ROUND eco_3: 116 cells added, 259 resized, 79 moved, 0 removed
   [INFO DRT-0199]   Number of violations = 4718.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0199]   Number of violations = 143.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE cme_top: 0 router violations
   ECO round 3: added 116 resized 259 moved 79 removed 0 rewired 849, 2256 s

   ECO eco_4 setup_ps -14.59 hold_slow_ps 17.87 hold_fast_ps 3.51 slew_misses 0
       data_slew_misses 30 worst_slew_ps 186.6 drc 0

The 101 violations that round 2 had left were gone after the first iteration, without the
retry. Setup at SS -14.59 ps (total -39.2 ps), no pin over 200 ps (worst 186.6 ps at
``wire10553/A``), hold +3.51 ps at FF. ``eco_4`` was taken into the final stage by hand while
the ECO's next round ran on.

Top, round 4 (A)
----------------

The ECO ran on from ``eco_4`` while ``eco_4`` was in sign-off:

.. code-block:: text

   ECO ROUND eco_4: 33 cells added, 88 resized, 21 moved, 0 removed   (70 Vt swaps, 21 up)
   ECO ROUND eco_4: 275 nets lose their wires
   [INFO DRT-0199]   Number of violations = 2250.   (iteration 0)
   ... 100, 75, then 0 at iteration 3
   ECO round 4: added 33 resized 88 moved 21 removed 0 rewired 275, 2260 s

   ECO eco_5 setup_ps -1.23 hold_slow_ps 12.25 hold_fast_ps 0.62 slew_misses 0
       data_slew_misses 10 worst_slew_ps 151.8 drc 0
   ECO NOT CLEAN after 5 rounds, the limit

Round 5 ran with six rounds allowed (commit 51c0b90) and ended the ECO clean:

.. code-block:: text

   ECO ROUND eco_5: 10 cells added, 69 resized, 20 moved, 0 removed   (64 Vt swaps, 2 hold buffers)
   ECO ROUND eco_5: 194 nets lose their wires
   [INFO DRT-0199]   Number of violations = 1234.   (iteration 0)
   ... 100, 79, then 0 at iteration 3
   ECO round 5: added 10 resized 69 moved 20 removed 0 rewired 194, 2632 s

   ECO eco_6 setup_ps 3.80 hold_slow_ps 20.00 hold_fast_ps 5.29 slew_misses 0
       data_slew_misses 9 worst_slew_ps 152.2 drc 0
   ECO clean after 6 rounds

.. list-table:: The top's ECO, round by round (the ECO's extracted timing, which equals
   sign-off's on ``eco_2``: -32.80 ps, -1.87 ps)
   :header-rows: 1

   * - result
     - routing
     - setup at SS
     - hold SS / FF
     - pins over 200 ps
     - data pins over 124 ps
     - router violations
   * - ``eco_0`` (routed)
     - 
     - -66.21 ps
     - -10.48 / -6.05 ps
     - 61
     - 1,743
     - 0
   * - ``eco_1``
     - every net
     - -42.75 ps
     - +8.70 / -7.08 ps
     - 7
     - 493
     - 0
   * - ``eco_2``
     - 619 nets
     - -32.80 ps
     - +12.42 / -1.87 ps
     - 8
     - 109
     - 0
   * - ``eco_3``
     - 222 nets
     - -38.25 ps
     - +15.60 / +2.70 ps
     - 6
     - 69
     - 101
   * - ``eco_4``
     - 849 nets
     - -14.59 ps
     - +17.87 / +3.51 ps
     - 0
     - 30
     - 0
   * - ``eco_5``
     - 275 nets
     - -1.23 ps
     - +12.25 / +0.62 ps
     - 0
     - 10
     - 0
   * - ``eco_6``
     - 194 nets
     - +3.80 ps
     - +20.00 / +5.29 ps
     - 0
     - 9
     - 0

Whole sign-off run of ``eco_4``
------------------------------

``eco_4`` through the final stage, the GDS and the feed points (unchanged), then the whole
``signoff run signoff/cme_top.toml -j 6`` (about 85 minutes beside the ECO's rounds 4 and 5,
drc 5,043 s of it):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row cme_top:electrical: remove the row
   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.014593 ns, u_dispatcher/in_data[105]$_DFF_P_/QN to u_lane3/in_data[105];
              3 of 7616 endpoints miss, by 0.03923 ns in all
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.8957 %, 13.3 mV at u_lane3 (363.984, 47.727)
         fail drop/VSS: 2.4184 %, 16.9 mV at u_lane1 (363.984, 148.473)
   FAIL  drc          3 of 4 items passed, 5043 s
         fail pending/*: nothing fails under the pending row cme_top:drc: remove the row
         note: the deck ran on 176 of the die's 880 windows; --seed draws others
   FAIL  record       11 of 15 items passed
         fail die_area_um2: 85041, recorded as 80790 (within 1.62e+03)
         (and core_area_um2, cell_area_um2, wire_length_um: recorded by an earlier pass)
   SIGNOFF FAIL cme_top (not signed off): 25 passed; failed: drc, electrical, record; open: ir, slack

Every other check passed: lock, size, design, structure, equiv, placement, crossings, grid,
bench, parasitics, corners, exceptions, constrained, clocks, routing, sdc, coverage, gatesim,
macros, rtl, power (157.24 mW), mutants, lvs, levels, goals. The two pending rows that nothing
failed under (electrical and drc) were removed after this run. The record check compares with
``runs/signoff.csv``, whose top rows come from a run on the first pass's outline; this run was
not made with ``--record``.

Sign-off of ``eco_6``
---------------------

The ECO copied ``eco_6`` to ``eco.odb``; the final stage, the GDS and the feed points
(unchanged) followed, then ``signoff run signoff/cme_top.toml -j 12 --only slack,electrical,
parasitics,routing,ir,lvs,clocks,placement``. Its slack check failed only on the pending row
that nothing failed under any more; with the row removed, ``--only slack,electrical`` in a
folder of its own:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 188 s
   PASS  slack        30 of 30 items passed, 188 s
   figures: period_ns=0.9697 setup_slack_ns=0.003797 hold_slack_ns=0.00529

The run of the eight checks itself (``SIGNOFF FAIL``: 6 passed; failed slack on that row; open
ir): placement, electrical, parasitics, clocks, routing and lvs pass, and the static drop is
unchanged:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.8957 % (at most 1.75), 13.3 mV at u_lane3 (363.984, 47.727)
         fail drop/VSS: 2.4184 % (at most 1.75), 16.9 mV at u_lane1 (363.984, 148.473)
   figures: die_area_um2=85041 core_area_um2=82343 cell_area_um2=3052.6 wire_length_um=3.7601e+05

The drop peaks at the lane instance's own node, at its centre. All 204 of the top's M6-M7 vias
over each lane land on the lane's M6 pins (read from the database), as over ``u_flow``; the
fifth pass's IR files were not kept, so the two passes were not compared node by node. Not run
on ``eco_6``: drc, equiv, gatesim, power, bench and the rest of a whole run.

``make flat-timing`` with this run's reports:

.. code-block:: text

     mode   corner   setup_ns     tns_ns    hold_ns   top_setup_ns    top_hold_ns
     func   SS        -0.0415    -0.0711     0.0111         0.0038         0.0200
     func   FF         0.1962     0.0000     0.0003         0.2064         0.0053
     shift  SS         6.3734     0.0000     0.0205         6.3250         0.0200
     shift  FF         6.5932     0.0000     0.0053         6.5682         0.0053
     PATH setup func SS -0.0415 ns scan_in[6] -> u_lane1/u_context_cache/g_slot[2].slot_valid$_DFF_P_/SI
     PATH setup func SS -0.0255 ns u_dispatcher/in_data[33]$_DFF_P_/QN -> u_lane3/u_input_buffer/input_data[33]$_DFF_P_/D
     boundary top -> u_lane2 at SS: skew -48.6 ps, over the 48.5 ps limit
     boundary u_flow -> u_lane3 at SS: skew -49.3 ps, over the 48.5 ps limit
   FAIL flat-timing: func SS: setup -0.0415 ns, hold 0.0111 ns (and 2 more)

Flat hold passes. Setup misses on four endpoints, each into a lane, where the views pass: the
views carry no OCV derate on the lanes' inside paths (``runs/cme_top_route_6.rst``).

Flow partition, B stepping
--------------------------

Round 0 again from the A final database, six threads:

.. code-block:: text

   ECO eco_0 setup_ps 10.63 hold_slow_ps 19.65 hold_fast_ps 0.01 slew_misses 2
       data_slew_misses 289 worst_slew_ps 132.3 drc -1
   ECO ROUND eco_0: 100 cells added, 0 resized, 0 moved, 0 removed
   ECO ROUND eco_0: 167 nets lose their wires
   [INFO DRT-0199]   Number of violations = 1045.
   [INFO DRT-0199]   Number of violations = 48.
   ECO ROUND eco_0: DRT-1231, routing again with -or_seed 2, freed nets: net5169
   ... 1102, 96, 83, 50, 50, then 48 in nine iterations
   ROUTE cme_flow: 48 router violations
   ECO ROUND eco_0: route retry 1 frees 42 nets: _023_ clknet_0_clk clknet_2_0_0_clk ...
   ... 382, 63, 53, 50, 50, then 48 in nine iterations
   ROUTE cme_flow: 48 router violations

The same 48 violations came back after their 42 nets were routed again, as the 46 of the last
pass's round had: spacing between clock nets and the supply rails on M1 and M2, shorts and
spacing between the round's new nets (``u_lookup/net8030`` and others) and nets of the SRAM
ways, on M2 to M5. The first try of this round, with the stall limit still at 64 iterations,
had ended the same way and timed setup at -15.36 ps (the worst path through a far-load buffer
that the round added, ``eco_0_far_load_38119``). The run was stopped during its second retry.

Lane, B stepping
----------------

Round 0 from the A final database repaired as in the last pass (308 cells added, 3 moved),
freed 557 nets and stopped in its detailed route on DRT-1231
(``u_input_buffer/input_data[75]``); it was stopped during the retry, to give the top's round
the cores. No lane B database was routed this pass.
