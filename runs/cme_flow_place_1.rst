Flow partition placement 1 and 2
================================

The flow partition from its synthesized netlist through detailed placement. The four ways
stand on the south edge, S0 R0 and S3 MY turned to the west and east bands that also carry
lanes 2 and 3, S1 MY and S2 R0 turned to the centre channel, with a north region of 48 rows
under the ports of lanes 0 and 1 and the dispatcher.

Run 1 sized the die from the scan netlist alone and came out over the target:

.. code-block:: text

   PLAN cme_flow: scan netlist 2499.0 um2, bands and channel 15.82 um, north region 13.20 um, die 118.80 x 103.68 um
   PASS utilization: 50.3% (2659.8 um2 of cells over 5293.1 um2 placeable), target 48% -2/+4

The partition has 1,163 ports, and global placement gives each its own buffer, 85 um2 that
the estimate left out. The plan now adds one BUFx2 for every signal port to the netlist's
area before it sizes a level (the lane's estimate gains 41 um2 the same way). Run 2:

.. code-block:: text

   PLAN cme_flow: netlist with scan and port buffers 2583.6 um2, bands and channel 16.52 um, north region 13.20 um, die 120.96 x 103.68 um
   STAGE gpl wns_ps=-47.9 tns_ps=-2925.3 hold_ps=15.4 cells=17085 cell_area_um2=2621.4 slvt_pct=0.0
   STAGE repair wns_ps=3.7 tns_ps=0.0 hold_ps=15.4 cells=17287 cell_area_um2=2648.3 slvt_pct=0.1
   STAGE placed wns_ps=-3.4 tns_ps=-3.4 hold_ps=15.3 cells=17287 cell_area_um2=2648.3 slvt_pct=0.1
   PASS utilization: 48.1% (2648.3 um2 of cells over 5507.7 um2 placeable), target 48% -2/+4
   Total          1428929        289548           20.26%             0 /  0 /  0

=========================== =============== ===============
figure                      run 1           run 2
=========================== =============== ===============
die                         118.80 x 103.68 120.96 x 103.68
utilization                 50.3%           48.1%
WNS after placement         +13.1 ps        -3.4 ps
TNS                         0               -3.4 ps
hold WNS (ideal, SS)        +15.6 ps        +15.3 ps
global route overflow       0               0 (M3 33%, M6 24%)
=========================== =============== ===============

The worst path of run 2, 18 levels, runs from ``u_lookup/lookup_low[0][4]`` (a one-hot half
of the way index) through the reserved-bit read and the hit and way select, then through
four repeaters, to ``u_lookup/load_data[213]``: 919.9 ps of arrival, 3.4 ps short. It lies
in the lookup's E3 cycle, which reads the SRAMs' output, the reserved bits and the tags in
one cycle, and it is the lookup's path to watch after the clock tree.

Not checked here: hold at the fast corner, the clock tree, scan chains, routing, IR drop.
