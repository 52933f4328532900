Top, fifth pass: detailed route and layout checks
=================================================

The top's fourth pass had reached global route on the 2.195:1 outline with no overflow, setup
-82.7 ps and hold +2.3 ps (``runs/cme_top_route_4.rst``). Its detailed route was run in this pass
from that global route, at eight threads, beside the lane's route. The partitions' views in its
database are those of the fourth pass (the lane's from its second routed pass, the flow
partition's from its tree stage).

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10548.   (iteration 0, 28 min 16 s)
   [INFO DRT-0199]   Number of violations = 2039.
   [INFO DRT-0199]   Number of violations = 1440.
   [INFO DRT-0199]   Number of violations = 68.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
   [INFO DRT-0267] cpu time = 05:59:47, elapsed time = 01:08:24
   ROUTE cme_top: 0 router violations

The third pass had stopped at 23 violations at the seams after 14 iterations (11 shorts), and a
later attempt stayed at 4 for 2.5 hours. This pass ended clean by its own convergence in 68
minutes, with no iteration limit. The margins that the partitions keep out of their own routing
(``flow/margins.tcl``), the strips of top rows beside ``u_flow`` and the wider outline are the
changes since the third pass.

ECO
---

Extracted and timed at each corner alone, the routed top read:

.. code-block:: text

   ECO eco_0 setup_ps -143.45 hold_slow_ps -5.27 hold_fast_ps -11.83 slew_misses 67
       data_slew_misses 1889 worst_slew_ps 284.1 drc 0

Its first round repaired 888 cells added, 115 resized, 35 moved and 20 removed, with 1,963
nets rerouted, and then stopped in the detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dispatcher/flow_q\[344\]$_DFF_P_/SE does not have access point

The retry found no pin to free, since the caught message is only the error's code (the lane
stopped the same way, ``runs/cme_lane_route_4.rst``). The retry now reads the router's output,
and freed the lane's two nets in a scratch run, but no top round was run again in this pass. The final stage was therefore run on the routed
database itself (``route.odb`` copied to ``eco.odb`` by hand), with the GDS and the M9 feed
points (``signoff/cme_top.sources.toml``) made again from it.

Sign-off, layout checks only
----------------------------

``signoff run signoff/cme_top.toml --only placement,macros,grid,routing,ir,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``, with the lane's and the flow
partition's final views and GDS of this pass:

.. list-table::
   :header-rows: 1

   * - check
     - third pass
     - fifth pass
   * - routing
     - 23 router violations, 11 shorts
     - 0 violations, 0 shorts, 0 of 21,076 nets open
   * - lvs
     - 5 shorts at the left seam
     - passes (0 shorts, 0 of 21,078 nets open)
   * - ir
     - VDD 2.30%, VSS 7.75%
     - VDD 1.23%, VSS 1.27% (at most 1.75%), both worst at ``u_flow``
   * - parasitics, grid, placement, macros, clocks, sdc, constrained, exceptions, corners
     - pass
     - pass
   * - electrical
     - 55 pins over 200 ps, worst 631 ps
     - 67 pins over 200 ps, worst 284.1 ps at ``wire10339/A``
   * - slack, func SS setup
     - -5.8 ps after 934 Vt swaps
     - -116.3 ps on 41 of 7,616 endpoints, no ECO
   * - slack, FF hold
     - +3.3 ps
     - -11.8 ps on 29 endpoints (``seg_offset[16]`` into ``u_ingress/beat_q[160]``)

The worst setup path is ``u_dispatcher/in_data[73]`` into ``u_lane3/in_data[73]``, which ends at
a partition input and is timed by the lane's view. The routing, lvs and ir rows failed only
because their pending rows no longer matched a failure, so the rows were removed. The first
run of these checks stopped in ir and read 12 nets without parasitics, because the top's clock
branch buffers have their nets' names (``u_flow_clock_branch_1``). The final stage now renames
such cells, and the second run above is on the renamed netlist.

Flat timing
-----------

``make flat-timing`` on this top, with the lane's and the flow partition's final netlists and
the SPEFs of their sign-off runs, failed:

.. code-block:: text

   PATH setup func SS -0.1409 ns u_dispatcher/in_data[73]$_DFF_P_/QN -> u_lane3/u_input_buffer/input_data[73]$_DFF_P_/D
   PATH hold func SS -0.0390 ns seg_offset[16] -> u_ingress/beat_q[160]$_DFFE_PP_/D
   PATH hold func FF -0.0271 ns seg_offset[16] -> u_ingress/beat_q[160]$_DFFE_PP_/D
     func SS: setup -0.1409 ns, hold -0.0390 ns
     func FF: setup 0.1932 ns, hold -0.0271 ns
   FAIL flat-timing: func SS: setup -0.1409 ns, hold -0.0390 ns (and 19 more)

The worst setup path is the one that the view-based run read at -116.3 ps, 24.6 ps more
optimistic, as the views' missing derates predict. The worst hold paths are the top's own
ingress inputs, which the unfinished ECO did not repair. Launch and capture skew across the
boundaries (SS / FF, in ps, the worst of each direction; limit 48.5):

.. list-table::
   :header-rows: 1

   * - boundary
     - SS
     - FF
   * - top to a lane
     - 86.8 to 96.6
     - 46.0 to 56.0
   * - a lane to ``u_flow``
     - -58.2 to -72.5
     - -45.6 to -58.2
   * - ``u_flow`` to a lane
     - 30.2 to 51.6
     - 18.3 to 38.1
   * - a lane to top
     - -3.7 to -49.1
     - 2.6 to 15.8
   * - top to ``u_flow`` / ``u_flow`` to top
     - 11.7 / 20.9
     - -1.6 / 29.6

The skew is the launch less the capture arrival, so the lanes' registers are clocked 87 to 97 ps
*before* the top's at SS on those paths; the first reading of this table had the sign the wrong
way round. In the worst setup path the top's register is clocked at 490.2 ps and lane 3's at
398.3 ps, which is most of that path's miss. The cause is read in
``runs/cme_top_clock_balance_1.rst``: the top's tree balanced each partition by its view's
clock-tree-path arc, which is not the mean of the partition's registers.

What was not run or checked
---------------------------

* drc, equiv, rtl, gatesim, power, the bench and mutants did not run on this top, so it has no
  whole run and no verdict.
* The top's ECO did not complete, so setup, hold and slew are those of the routed database.
* The top was routed against the partitions' views of the fourth pass and judged against this
  pass's. The top's tree was balanced on the older lane view.
