Outline at 2.2:1, and the flow partition as tall as a lane (set aside)
======================================================================

The top was 410.45 x 196.83 um, 2.09:1, against about 2.2:1, and the outline now has a goal of
85,500 um² in the locked limits (12,700 um² for the flow partition, 12,100 um² for the lane).
The lane's width follows from its 54%, and the plain channels stay at 10.8 um (the 2.16 um grid
gives no width between that and 12 um), so only the centre column can grow.

First attempt: a shorter, wider flow partition
----------------------------------------------

The flow partition was made as tall as a lane slot (42 steps of 2.16 um, 90.72 um), with its
macros on the core's south edge. At 48% its core came out 133.92 um wide, so the die was
138.24 x 90.72 um (12,541 um²) and the top 427.73 x 196.83 um, 2.17:1::

   PLAN cme_flow: netlist with scan and port buffers 2571.0 um2, bands and channel 22.30 um, north strip 2.40 um, die 138.24 x 90.72 um
   PLAN cme_top: lanes 131.78 x 90.74 um, flow partition 138.24 x 90.72 um, die 427.73 x 196.83 um (2.17:1)

It placed with +57.6 ps, but its global route overflowed at the first pass and needed 33 extra
iterations (9 min 50 s; the 103.68 um partition routed in under 2 min), and the incremental route
after the second slew repair had not ended after 30 minutes when the run was stopped. A global
route with no overflow iterations on its tree-stage database showed where: 1,711 congested gcells,
all horizontal, over the two macro pairs between y = 10 and 60 um::

   violation type: Horizontal congestion
   	comment: capacity:6 usage:8 overflow:2
   	bbox = (54.7200, 58.7100) - (55.2900, 59.2800) on Layer -

The macros block M1 to M4, and with a 2.4 um strip above them the buses between the west band,
the centre channel and the east band (the lanes' save and restore data to the four ways) have only
M6 across the macros. The 13 um north strip of the 103.68 um partition had carried them.

What was kept
-------------

The flow partition keeps its 120.96 x 103.68 um outline. The top's centre column is made 21.6 um
wider than before: a 10.8 um strip of the top's own rows on each side of u_flow, outside the
plain channels, where the top region reaches down for the repeaters of the buses between the
lanes and the top. The die is 432.05 x 196.83 um, 2.195:1 and 85,041 um².

.. list-table::
   :header-rows: 1

   * - outline
     - flow partition
     - top
     - ratio
     - top area
   * - before
     - 120.96 x 103.68 um
     - 410.45 x 196.83 um
     - 2.085:1
     - 80,790 um²
   * - flow partition as tall as a lane (set aside)
     - 138.24 x 90.72 um
     - 427.73 x 196.83 um
     - 2.173:1
     - 84,190 um²
   * - strips of top rows beside u_flow
     - 120.96 x 103.68 um
     - 432.05 x 196.83 um
     - 2.195:1
     - 85,041 um²

The floorplan check holds the top's ratio to 2.15 to 2.25 and each level's die area to its goal,
and counts the plain channel beside u_flow as the part of the gap under the placer's soft
blockage. The 2.085:1 top fails it (runs/own_checks_bad_inputs.rst).
