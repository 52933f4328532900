Top placement 1 and 2
=====================

The top from its synthesized netlist through detailed placement, with the two partitions as
macros: the abstract of each placed partition and its slow timing view, written in a session
of its own (the fast view in another). The lanes form a 2 x 2 mirrored array (u_lane0 R0
north-west, u_lane1 MY north-east, u_lane2 MX south-west, u_lane3 R180 south-east), u_flow
stands south in the centre column and the top's logic north of it.

Run 2, on the RTL and partitions of that hour:

.. code-block:: text

   CELLS cme_top: 16017 standard cells, 2934 flops, 0 clock gates, 5 macros, 2089.5 um2
   PLAN cme_top: lanes 142.58 x 90.74 um, flow partition 120.96 x 103.68 um, die 432.05 x 196.83 um (2.20:1)
   PASS channels: u_lane0-u_lane2 10.776, u_lane1-u_lane3 10.776, u_lane2-u_flow 10.776, u_flow-u_lane3 10.8, u_lane0-u_flow 10.776, u_flow-u_lane1 10.8 um, 0 outside 0 to 12.0 um
   STAGE gpl wns_ps=-130.4 tns_ps=-2353.4 hold_ps=23.2 cells=17822 cell_area_um2=2479.1 slvt_pct=0.0
   STAGE repair wns_ps=-36.0 tns_ps=-128.3 hold_ps=23.2 cells=18580 cell_area_um2=2588.6 slvt_pct=0.1
   STAGE placed wns_ps=-36.0 tns_ps=-120.1 hold_ps=23.1 cells=18580 cell_area_um2=2588.6 slvt_pct=0.1
   u_lane1/scan_en (cme_lane)            465.15  501.16  -36.01 (VIOLATED)

Findings
--------

- Only four endpoints fail, the ``scan_en`` pins of the four lanes. The flow SDC leaves
  ``scan_en`` free and times it at the functional period with 30% input delay (291 ps),
  the top's buffer tree takes it 210 ps across the die, and the lane's view asks for it at
  465 ps, since its own tree to 5,300 scan enables follows. The enable only moves in shift
  mode (10 ns), so this is a budget of the flow SDC rather than a path to repair. The best
  functional endpoint margin is +16.7 ps (``u_dispatcher/head_half_q[41]``).
- Four partition inputs have no path at the top: ``u_lane*/ctx_load_data[16]`` and
  ``u_flow/lane*_save_data[71]``. The partition that drives each ties it (a loaded context
  is always valid, a chunk state never reaches 8), so the timing view has no arc. The stage
  check excuses such loads by rule, and the RTL owners may drop the bits from the ports.
- The top's own logic is 16,017 cells against the plan's 11,000.
- The timing views come from placed partitions with ideal clocks. Their clock-tree-path
  arcs measure the unbuffered clock net (523 ps in the lane), which the top, still with
  ideal clocks, does not use. Both views must be written again after the partitions' trees.

=========================== =============== ===============
figure                      run 1           run 2
=========================== =============== ===============
top's own cells (synthesis) 12,312          16,017
die                         419.06 x 196.58 432.05 x 196.83
aspect                      2.13:1          2.20:1
WNS after placement         +1.9 ps         -36.0 ps
TNS                         0               -120.1 ps
hold WNS (ideal, SS)        +22.2 ps        +23.1 ps
global route overflow       0               0 (M2 22%, M4 21%, M7 4%)
=========================== =============== ===============

Run 1 used the lanes of the first clock-gated RTL (136.10 um wide), run 2 those of the next
(142.58 um), which set the die. The seams and the channels west of the column are 24 nm under
10.8 um because each lane is 24 nm longer than its grid slot, which keeps the pins of mirrored
copies on the top's tracks.

Not checked: scan stitching, clock trees, routing, the grid's via spacing above M6 (the cut
pitches follow the closing notes and were not run through DRC), IR drop and hold at the fast
corner.
