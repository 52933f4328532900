Top, sixth pass: the tree balanced on the partitions' mean insertion
====================================================================

The sixth pass reruns the top from its chains stage with the tree balanced against each
partition's mean register insertion (``runs/cme_top_clock_balance_1.rst``); floorplan, grid,
placement and chains are those of the fifth pass. Tree and global route are in that record
(setup -43.7 ps at global route against -82.7 ps, no overflow).

Detailed route
--------------

``flow/route.tcl`` at eight threads, beside the lane's and the flow partition's ECO rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9964.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 1831.
   [INFO DRT-0199]   Number of violations = 1524.
   [INFO DRT-0199]   Number of violations = 110.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
   [INFO DRT-0267] cpu time = 07:25:25, elapsed time = 01:15:43
   ROUTE cme_top: 0 router violations

Extracted and timed at each corner alone (the ECO's round 0):

.. code-block:: text

   ECO eco_0 setup_ps -66.21 hold_slow_ps -10.48 hold_fast_ps -6.05 slew_misses 61
       data_slew_misses 1743 worst_slew_ps 285.7 drc 0

against -116.32 ps setup and -11.83 ps hold at FF on the fifth pass.

Sign-off of the routed database, no ECO
---------------------------------------

The final stage was run on the routed database (``route.odb`` copied to ``eco.odb`` by hand),
then the GDS and the M9 feed points (unchanged), and ``signoff run signoff/cme_top.toml -j 4
--only placement,macros,grid,routing,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions`` with the partitions' final views and GDS. Not a whole run:

.. list-table::
   :header-rows: 1

   * - check
     - fifth pass
     - sixth pass
   * - slack, func SS setup
     - -116.3 ps on 41 of 7,616 endpoints
     - -62.2 ps on 72 endpoints (``u_dispatcher/in_data[73]`` into ``u_lane3/in_data[73]``);
       output ``scan_out[11]`` -66.2 ps
   * - slack, hold
     - -11.8 ps at FF
     - -10.5 ps at SS (``scan_in[20]`` into ``u_dispatcher/in_bytes[4]/SI``), -6.0 ps at FF
       (``seg_offset[16]``)
   * - electrical
     - 67 pins over 200 ps, worst 284.1 ps
     - 61 pins over 200 ps at SS, worst 285.7 ps at ``wire10278/A``
   * - ir
     - VDD 1.23%, VSS 1.27%
     - **fails**: VDD 1.90% at ``u_lane3`` (363.984, 47.727), VSS 2.42% at ``u_lane1``
       (363.984, 148.473), against 1.75%
   * - routing, lvs, grid, placement, parasitics, clocks, sdc, constrained, exceptions,
       corners, macros
     - pass
     - pass

The static drop now peaks inside the right-hand lanes' footprint, where the fifth pass's peaked
at ``u_flow``. Grid, feed points and the partitions' power (32.1 mW a lane, 20.0 mW the flow
partition, as in the third pass) are unchanged; the cause was not read.

Flat timing
-----------

``make flat-timing`` with the partitions' final netlists and SPEFs:

.. code-block:: text

     func SS: setup -0.0868 ns, hold -0.0175 ns
     func FF: setup 0.1733 ns, hold -0.0038 ns
     shift SS: setup 6.2588 ns, hold -0.0078 ns
     shift FF: setup 6.5265 ns, hold -0.0010 ns
     boundary top -> u_lane0 at SS: skew 50.7 ps, over the 48.5 ps limit
     boundary top -> u_lane1 at SS: skew 51.0 ps, over the 48.5 ps limit
   FAIL flat-timing: func SS: setup -0.0868 ns, hold -0.0175 ns (and 5 more)

Mean clock arrival at each level's registers (ps):

.. list-table::
   :header-rows: 1

   * - level
     - fifth pass, SS
     - sixth pass, SS
     - sixth pass, FF
   * - top
     - 447.3
     - 402.6
     - 246.6
   * - ``u_flow``
     - 447.3
     - 399.2
     - 257.5
   * - ``u_lane0`` / ``u_lane1``
     - 396.0 / 397.2
     - 397.5 / 397.3
     - 247.5 / 248.9
   * - ``u_lane2`` / ``u_lane3``
     - 405.8 / 405.4
     - 406.9 / 406.8
     - 256.2 / 257.3

Every level's registers are now within 10.7 ps of each other at both corners. Launch less
capture skew across the boundaries, the worst of each direction (ps):

.. list-table::
   :header-rows: 1

   * - boundary
     - fifth pass, SS
     - sixth pass, SS
     - sixth pass, FF
   * - top to a lane
     - 5.2 to 96.6
     - -40.0 to 51.0
     - -39.4 to 29.1
   * - a lane to top
     - -49.1 to -3.7
     - -2.8 to 41.0
     - 0.2 to 41.8
   * - a lane to ``u_flow``
     - -72.5 to -24.7
     - -23.0 to 24.4
     - -29.7 to 13.2
   * - ``u_flow`` to a lane
     - 1.0 to 51.6
     - -48.4 to 2.4
     - -34.3 to 9.2
   * - top to ``u_flow`` / ``u_flow`` to top
     - -15.7 to 11.7 / -24.6 to 20.9
     - -12.1 to 15.9 / -23.7 to 16.7
     - -22.9 to 1.1 / 4.9 to 26.9

Two boundaries remain over 48.5 ps, both on the table loader's write data into the lanes'
loader registers (``u_table_loader/cfg_wr_data[10]`` into ``u_loader/class_data[10]``, 50.7 and
51.0 ps): those registers sit 47 ps below the lane's mean insertion (``u_loader`` min 230.8 ps
against the lane's 277.9 ps), inside the lane's own tree. The worst setup path is the one of
the fifth pass, 54 ps better; the views read it 24.6 ps more optimistic than flat, as before.
The hold misses are the top's own input and scan ports, which the ECO repairs.

ECO, first round
----------------

``flow/eco.tcl`` at eight threads from the routed database, its routed round rerouting every net
(``eco_full_reroute``). Round 0 repaired on extracted parasitics and routed again:

.. code-block:: text

   ECO ROUND eco_0: 813 cells added, 45 resized, 20 moved, 3 removed
   (376 BUFx6f_ASAP7_75t_L, 225 BUFx12f_ASAP7_75t_R, 77 BUFx4f_ASAP7_75t_L, 45 hold buffers BUFx2, ...)
   ECO ROUND eco_0: 21868 nets lose their wires
   [INFO DRT-0199]   Number of violations = 10199.   (iteration 0)
   ... 2168, 1519, 138, 28, 27, 27, then 0 at iteration 7
   [INFO DRT-0267] cpu time = 08:28:39, elapsed time = 01:28:46
   ROUTE cme_top: 0 router violations
   ECO round 0: added 813 resized 45 moved 20 removed 3 rewired 21868, 6114 s

No DRT-1231 came in this route. Extracted and timed again:

.. list-table::
   :header-rows: 1

   * - figure
     - routed (eco_0)
     - after round 0 (eco_1)
   * - setup at SS
     - -66.21 ps
     - -42.75 ps
   * - hold at SS / FF
     - -10.48 / -6.05 ps
     - +8.70 / -7.08 ps
   * - pins over 200 ps
     - 61 (worst 285.7 ps)
     - 7 (worst data pin 197.4 ps)
   * - data pins over 124 ps
     - 1,743
     - 493
   * - router violations
     - 0
     - 0

The repair's own estimate had ended setup at +10 ps and hold at 5 ps over its margin; the route
of every net moved both back, as on the flow partition (``runs/eco_rounds_3.rst``). The second
round had started when it was stopped, since it could not end within this pass. ``eco_1.odb``
was taken as the ECO's database by hand for the final stage, the GDS and the run below.

Sign-off and flat timing after the first ECO round
--------------------------------------------------

The same ``--only`` set at ``-j 8`` on the final stage of ``eco_1``, with the GDS and feed points
made again (the feed points are unchanged):

.. list-table::
   :header-rows: 1

   * - check
     - routed, before the ECO
     - after round 0
   * - slack, func SS setup
     - -62.2 ps on 72 endpoints
     - -26.5 ps on 14 endpoints (``u_dispatcher/in_data[20]`` into ``u_lane3/in_data[20]``);
       output ``scan_out[8]`` -42.8 ps
   * - slack, hold
     - -10.5 ps at SS, -6.0 ps at FF
     - passes at SS; -7.1 ps at FF on 7 endpoints (``seg_data[5]`` into ``u_ingress/beat_q[5]``)
   * - electrical
     - 61 pins over 200 ps, worst 285.7 ps
     - 7 pins over 200 ps, all on ``scan_out`` ports, worst 277.8 ps at ``scan_out[13]``
   * - ir
     - VDD 1.90%, VSS 2.42%
     - VDD 1.90%, VSS 2.42% (same figures and places)
   * - routing, lvs, grid, placement, parasitics, clocks, sdc, constrained, exceptions,
       corners, macros
     - pass
     - pass

``SIGNOFF PARTIAL cme_top (not signed off): 11 passed; open: ir, slack, electrical``. The static
drop does not move with the ECO's 813 cells, so it lies in the grid or in the partitions' power
at their pins rather than in the top's own cells.

``make flat-timing`` on the same database:

.. code-block:: text

     func SS: setup -0.0526 ns, hold 0.0060 ns
     func FF: setup 0.1685 ns, hold -0.0036 ns
     boundary top -> u_lane0 at SS: skew 48.8 ps, over the 48.5 ps limit
   FAIL flat-timing: func SS: setup -0.0526 ns, hold 0.0060 ns (and 2 more)

The worst setup path reads 26.1 ps worse flat than by the views (the views' missing derate).
Mean register arrivals stay within 13.1 ps of each other at SS (top 401.4, flow partition 399.0,
lanes 395.0 to 408.1 ps), and one boundary is 0.3 ps over the skew limit, again on the table
loader's write data into the lane's loader registers.

What was not run or checked
---------------------------

* drc, equiv, rtl, gatesim, power, the bench, mutants and levels did not run on the sixth top,
  so it has no whole run and no verdict.
* The ECO's second round was stopped before its route ended; the figures above are those of
  its first.
* The four-state simulation, scan shift and measures were not run on the sixth top.
