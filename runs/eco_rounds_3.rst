ECO rounds: names, a stuck incremental route and the full reroute
==================================================================

The fifth top's ECO had stopped in its first round on DRT-1231, and the lane's on two pins
(``runs/cme_top_route_5.rst``, ``runs/cme_lane_route_4.rst``). This pass ran the ECO stage on
the fifth top, on the lane's A database and on the flow partition's B stepping, at eight threads
(top and lane) and six (B), side by side.

Names in the ECO's SPEF
-----------------------

The top's first ECO timed the routed database at -143.45 ps, where sign-off had read -116.3 ps
on the same database. The ECO's SPEF named pins of the top's clock branch buffers that the timer
could not find, since those cells had their nets' names (``u_lane1_clock_branch_2``); the final
stage renamed them, the ECO did not:

.. code-block:: text

   [WARNING STA-1652] build/cme_top/eco_0.spef line 48543, pin u_lane1_clock_branch_2:8 not found.

The ECO now renames such cells in a session of its own before its first round
(``flow/eco_names.tcl``, the same procedure as the final stage's), and the top's round 0 read:

.. code-block:: text

   ECO: 12 cells renamed
   ECO eco_0 setup_ps -116.32 hold_slow_ps -5.27 hold_fast_ps -11.83 slew_misses 67
       data_slew_misses 1900 worst_slew_ps 284.1 drc 0

The -143.45 ps of ``runs/cme_top_route_5.rst`` was therefore the ECO's own misreading; the
sign-off figure stands.

DRT-1231 and the retry
----------------------

With the retry that reads the pin from the router's output, each of the three rounds got past
DRT-1231:

.. code-block:: text

   top     [ERROR DRT-1231] Pin u_dispatcher/flow_q\[344\]$_DFF_P_/SE does not have access point
           ECO ROUND eco_0: DRT-1231, rerouting net9092
   lane    [ERROR DRT-1231] Pin u_input_buffer/g_entry\[2\].entry\[120\]$_DFF_P_/D does not have access point
           [ERROR DRT-1231] Pin u_context_cache/g_slot\[6\].slot_way\[1\]$_DFF_P_/SE does not have access point
           ECO ROUND eco_0: DRT-1231, rerouting {u_input_buffer/input_data\[75\]} net3057
   flow B  [ERROR DRT-1231] Pin u_lookup/load_data\[40\]$_DFFE_PP_/SE does not have access point
           ECO ROUND eco_0: DRT-1231, rerouting net5169

The router's own pin access step had found every pin accessible (flow partition:
``#stdCellPinNoAp = 0``); the error comes in an optimization iteration (the flow partition's
third, after 1,075 and 46 violations). The retry now also routes again with another seed for
the router's ordering (``-or_seed``), which is all it can change after a full reroute.

Incremental route stuck
-----------------------

Each round had freed only the nets whose pins changed (``grt::add_net_to_route``). All three
then stopped short of clean and stayed there:

.. list-table::
   :header-rows: 1

   * - round
     - changed nets
     - violations by iteration
     - time
   * - top, eco_0
     - 1,954
     - 14,091, 3,683, 3,504, 3,210, 3,193, then 3,191 for iterations 5 to 63 (2,151 shorts)
     - 65 min
   * - flow partition B, eco_0
     - 168
     - 1,075, 46, then after DRT-1231: 1,123, 92, 87, 48, 48, then 46 to iteration 63
     - 70 min
   * - lane A, eco_0
     - 247
     - after DRT-1231: 1,697, 818, 769, 42, 9, 7, 7 (clock nets of the loader's gates), then
       stopped by hand
     - 150 min

The top's shorts are between nets that the round rerouted and nets that it did not, along the
top's channels (most at y 80 to 120 um, x 60 to 260 um). The same blocks routed from their own
global route ended clean (top in 7 iterations, 68 min; flow partition in 33 min). A round on the
top cost as long as its whole route, since the router's first iteration covers every worker. A
routed round now routes every net again from a global route of all nets
(``eco_full_reroute``, on at every level).

Scripts edited during a session
-------------------------------

The top's round ended, after saving its database, in

.. code-block:: text

   Error: eco_round.tcl, 339 invalid command name "1"

on a script of 338 lines. The tool reads its script a command at a time as it runs it, and the
script had been edited during the session. Each ECO session now runs a copy of its script taken
when it starts (``build/NAME/scripts/``). ``ECO_RESUME=N`` takes the rounds up at ``eco_N``, so
that a stopped ECO needn't repeat its earlier rounds; the flow partition's B ECO was resumed
this way after its driver was stopped.

B hold margin
-------------

The lane's first B round stopped at its cell limit before routing:

.. code-block:: text

   ECO ROUND eco_0: 1204 cells added, 4 resized, 3 moved, 0 removed
   ECO ROUND eco_0: since the start, 1204 cells added and 3 moved, limit 676 (3% of 22565 standard cells)
   [ERROR FLW-0022] ECO over its cell limit of 676: 1204 added, 3 moved

1,075 of them were hold buffers (1,075 endpoints, mostly scan inputs), since the B ECO repaired
hold to 5 ps over its 10 ps uncertainty, 15 ps in all, on a lane whose A database had kept only
0.33 ps over 5 ps. The A stepping's own 5 ps margin is what spares the B stepping those buffers,
so the B ECO now keeps 1 ps over its uncertainty (``eco/settings.tcl``). With it the lane's B
round 0 repair added 308 cells (179 hold buffers), 1.36% against 3%; its route was not run
(stopped by hand: a full reroute of the lane takes about three hours). The lane's A ECO, run to
give the lane its 5 ps margin, repaired with 119 cells (84 hold buffers) and its incremental
route stopped at 7 violations (table above), so the lane's A database stays the signed-off one
with +0.33 ps at FF.

Flow partition, B stepping, three rounds
----------------------------------------

``ECO_SETTINGS=eco/settings.tcl`` at six threads on the flow partition's A database, hold margin
1 ps; round 0 rerouted the changed nets only (stuck at 46 violations, above), rounds 1 and 2
rerouted every net (the round 1 session was run twice: the first stopped on a Tcl error in the
new retry line before routing). Each line is the round's extracted timing at its start:

.. code-block:: text

   eco_0 setup_ps 10.63 hold_slow_ps 19.65 hold_fast_ps 0.01 slew_misses 2 data_slew_misses 289 worst_slew_ps 132.3 drc -1
   eco_1 setup_ps -10.16 hold_slow_ps 19.43 hold_fast_ps 0.91 slew_misses 0 data_slew_misses 14 worst_slew_ps 120.4 drc 46
   eco_2 setup_ps -27.46 hold_slow_ps 15.38 hold_fast_ps -1.78 slew_misses 195 data_slew_misses 412 worst_slew_ps 231.3 drc 0
   eco_3 setup_ps -1.17 hold_slow_ps 19.27 hold_fast_ps -3.63 slew_misses 84 data_slew_misses 163 worst_slew_ps 161.4 drc 0
   ECO NOT CLEAN after 3 rounds

Cells added since the start: 100, 109 and 239 (limit 599, 3% of 19,971), 7 moved. The full
reroute of round 1 cleared the router's violations but moved timing across the block (data pins
over 120 ps from 14 to 412), and the next round did not bring it back. The first B ECO, whose
two rounds rerouted only the changed nets and hit no DRT-1231, had ended at setup +10.7 ps and
hold +4.9 ps (``runs/cme_flow_b_eco_1.rst``). So a B round keeps the A wires of unchanged nets
(``eco_full_reroute 0`` in ``eco/settings.tcl``); that setting has not been run since. This B
database was not taken further (no final stage, views or sign-off).
