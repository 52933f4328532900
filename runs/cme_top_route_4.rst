Top, fourth pass: 2.195:1 outline, views timed on their wires, tree with partition branches
==========================================================================================

The top was placed, its trees built and globally routed on the 2.195:1 outline
(``runs/outline_2.rst``), against the lane's and flow partition's views as they stood during
this pass: the lane's from its routed database of the previous pass, the flow partition's from
its tree stage (placement parasitics), both written by the corrected view script, which times
the model on the extracted wires (``runs/flat_timing_3.rst``). The partitions were rebuilt at
the same time, so the top is a trial of its own scripts and is not signed off. Its detailed
route was started and stopped in its first iteration to free cores for the lane's route.

Tree
----

With the views timed on their wires the lane's clock insertion is 329 ps. The builder, given
the partitions' pins as sinks with that insertion, put in 32 delay buffers, clocked the top's
registers at 907 ps and the lanes' pins 156 to 680 ps apart::

   ARRIVAL after the tree: clk 907.2 ps at 2773 registers, axi_clk 95.0 ps at 151 registers
   ARRIVAL after the tree: u_lane0 pin 156.5 ps, insertion 329.3 ps, registers 485.9 ps (-421.4 ps from the top's)
   ARRIVAL after the tree: u_lane3 pin 680.5 ps, insertion 329.3 ps, registers 1009.8 ps (+102.6 ps from the top's)

The partitions' clock pins are now left off the builder's tree, and each gets a branch of its
own from the clock root: a strong buffer every 100 um along a straight line to the pin. The top's
registers are then delayed at their root until the latest partition's registers are within half
a buffer, and early partitions get buffers ahead of their pins::

   BRANCH u_lane2: 215 um from the clock root in 3 buffers
   REGISTER CLOCK DELAY: 8 buffers
   ARRIVAL legalized: clk 503.9 ps at 2773 registers, axi_clk 515.1 ps at 151 registers
   ARRIVAL legalized: u_flow pin 270.0 ps, insertion 231.7 ps, registers 501.8 ps (-2.2 ps from the top's)
   ARRIVAL legalized: u_lane0 pin 166.5 ps, insertion 329.3 ps, registers 495.8 ps (-8.1 ps from the top's)
   ARRIVAL legalized: u_lane2 pin 183.9 ps, insertion 329.3 ps, registers 513.3 ps (+9.3 ps from the top's)

The balance is at SS only; the fast corner was not measured in this pass. The price is a long
insertion (about 500 ps on every level), whose uncommon part between the top's registers and a
partition's is derated by 5% each way.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - this pass
   * - cells after placement
     - 21,583
     - 18,128
   * - cells after global route
     - 23,887
     - 19,685
   * - setup / hold at global route (SS and FF)
     - -26.8 / +6.8 ps
     - -82.7 / +2.3 ps
   * - global-route overflow
     - 0
     - 0
   * - nets round u_flow, buffered at a channel mouth
     - 162
     - 183

The top now repairs slew to 125 ps like the partitions (it used 80 ps), which saved 4,200 cells;
the rest is left to the ECO on routed parasitics. The worst setup path at global route is a scan
input (``scan_in[6]``, 290.9 ps of port budget) into ``u_lane1/scan_in[2]``, about 300 um from
the south edge through six buffers, one of them 151 ps on its long wire.

Track budget
------------

``scripts/track_budget.tcl`` on the global-route database, the busiest of five cuts along each
channel and seam, against the free tracks net of straps:

.. code-block:: text

   channel       layer   tracks  straps    free   wires    use
   west channel  M3         599       0     599     278    46%
   west channel  M5         449      27     422     171    41%
   west channel  M7         337      38     299      23     8%
   east channel  M3         600       0     600     301    50%
   east channel  M5         450      28     422     144    34%
   east channel  M7         338      38     300      12     4%
   west seam     M2         279      53     226     117    52%
   west seam     M4         224       0     224     125    56%
   west seam     M6         168      22     146       5     3%
   east seam     M2         279      53     226     140    62%
   east seam     M4         224       0     224     102    46%
   east seam     M6         168      22     146       8     5%

The floorplan check passes every item on this top, with 540 context pin pairs opposite their
partners at 0.000 um.

Not run
-------

Detailed route, the ECO, GDS, sign-off, flat timing and the IR analysis with the new grid halo
were not run on this top. The router's violations at the seams, the slew of the long nets and
the static drop are therefore still those of the third pass.
