Lane, third routed pass (stopped)
=================================

The lane was built again from its scan chains with the trees and global route of this pass
(``runs/cme_lane_trial_4.rst``) and the margin keep-out.

First, with every side of its margin kept out, the lane's first global route took 21 minutes and
its repairs ended at setup -26.4 ps, hold -111.5 ps and class-map clock pins at 450 ps: the clock
subtrees along the north edge had used that margin. Its detailed route was stopped. The keep-out
was then limited to the sides that face the top's channels and seams (the lane's south side):

.. list-table::
   :header-rows: 1

   * - global route (SS and FF)
     - setup
     - hold
     - slew
   * - second routed pass
     - -1.9 ps
     - -22.5 ps
     - 64 pins over 200 ps, to 859 ps
   * - all four sides kept out
     - -26.4 ps
     - -111.5 ps
     - to 497 ps, class-map clock pins 450 ps
   * - south side kept out (this pass)
     - +0.1 ps
     - +4.8 ps
     - no pin over 200 ps, no clock pin over the 90 ps goal

The detailed route ran at eight threads beside the flow partition's ECO and, for 60 minutes, the
top's route. Its reports::

   route_drc.rpt-1.rpt  1877 violations  05:50 (64 min)
   route_drc.rpt-2.rpt  1436             06:13
   route_drc.rpt-3.rpt    90             06:31
   route_drc.rpt-4.rpt     5             06:52
   route_drc.rpt-5.rpt     5             07:00  (4 metal spacing, 1 cut spacing, M3 to M5 near x = 66 to 68 um)

It stayed at 5 violations in the router's later iterations and was stopped at 07:26 for time,
before it wrote its database, so the lane has no routed database of this pass. Its ECO, GDS,
views and sign-off did not run, and the lane's open items are still those of its second routed
pass. The build's lane views and GDS are the second pass's, with the abstract rewritten by the
view script of this pass.
