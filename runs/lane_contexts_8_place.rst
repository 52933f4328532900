Placement of every level at LANE_CONTEXTS = 8
=============================================

After ``LANE_CONTEXTS`` was set to 8 (see ``lane_contexts.rst``) we rebuilt the three levels
from a clean build folder on commit 509d1b7: ``make views-cme_lane views-cme_flow`` side by
side, four threads each, then ``make place-cme_top``. The flow partition does not depend on the
setting and placed exactly as in ``flow-place-2``.

.. code-block:: text

   PLAN cme_lane: netlist with scan and port buffers 3358.3 um2, DFA 131.8 um2, channels 10.87 um, front end 51.75 um, die 142.58 x 90.74 um
   placed wns_ps=31.7 tns_ps=0.0 hold_ps=15.0 cells=20496 cell_area_um2=3355.1 slvt_pct=0.0
   PLAN cme_flow: netlist with scan and port buffers 2583.6 um2, bands and channel 16.52 um, north region 13.20 um, die 120.96 x 103.68 um
   placed wns_ps=-3.4 tns_ps=-3.4 hold_ps=15.3 cells=17287 cell_area_um2=2648.3 slvt_pct=0.1
   PLAN cme_top: lanes 142.58 x 90.74 um, flow partition 120.96 x 103.68 um, die 432.05 x 196.83 um (2.20:1)
   gpl wns_ps=-130.4 tns_ps=-2353.4 hold_ps=23.2 cells=17822 cell_area_um2=2479.1 slvt_pct=0.0
   repair wns_ps=-36.0 tns_ps=-128.3 hold_ps=23.2 cells=18580 cell_area_um2=2588.6 slvt_pct=0.1
   placed wns_ps=-36.0 tns_ps=-120.1 hold_ps=23.1 cells=18580 cell_area_um2=2588.6 slvt_pct=0.1

The floorplan check passes on both partitions:

.. code-block:: text

   PASS utilization: 53.6% (3355.1 um2 of cells over 6260.1 um2 placeable), target 54% -2/+4
   PASS utilization: 48.1% (2648.3 um2 of cells over 5507.7 um2 placeable), target 48% -2/+4

The stages time with the flow SDC, which leaves ``scan_en`` free so that shift paths through the
clock gates get hold repair. There ``scan_en`` carries 30% of the 969.697 ps period as its input
delay, although it only switches at the 10 ns shift period. The top's four failing endpoints
are the lanes' ``scan_en`` pins (worst ``u_lane1/scan_en``), 36 ps short after repair, at the
end of the enable's long wire across the die. In the func mode of sign-off ``scan_en`` is held at 0 and these paths do
not exist, and in shift mode the period is 10 ns. Timed with each level's func SDC on the same
placed databases (estimated parasitics, ideal clocks, SS):

========== ================= ================== =============================================
level      worst setup slack worst path          start and end
========== ================= ================== =============================================
cme_lane   +31.7 ps          buffer to cache     ``u_input_buffer/feed_slot[1]`` to a slot's chunk state
cme_flow   -3.4 ps           E3 lookup           ``u_lookup/lookup_low[0][4]`` to ``u_lookup/load_data[213]``
cme_top    +16.7 ps          core reset          ``u_reset/core_rst_n`` to ``u_registers/core_request``
========== ================= ================== =============================================

Every level is within the 48 ps that this stage allows. Not done here: clock trees, scan
stitching, hold at the fast corner, routing and IR drop. The top's scan_en tree is the first
item for the clock-tree stage, since it will also need transition repair to 125 ps.
