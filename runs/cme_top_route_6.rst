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
