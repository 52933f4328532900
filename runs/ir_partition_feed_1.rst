Static drop at the top: where the partitions' current enters
==============================================================

The top's sixth pass reads a static drop of 1.90% on VDD and 2.42% on VSS against its 1.75%
share, both at the node of a lane instance. The ECO's six rounds did not move it. This record
reads the sign-off run's own segment and node tables of that database (``ir/VDD.current.csv``,
``VSS.current.csv`` and the voltage tables, written by the ``ir`` check on eco_6) and finds
where the figure comes from.

What the tables show
--------------------

Every instance has one node. For a lane, that node sits at (363.984, 47.727) um (``u_lane3``)
and every one of the lane's 17 VDD stripes on M6 has a node at the same x. The M6 segments that
leave those 17 nodes carry 45.81 mA in all, which is the lane's whole current (32.07 mW at
0.7 V). So the solver ties the partition's current to one column of its own stripes, near the
instance's centre, and it leaves each stripe sideways to the top's nearest V6 vias:

.. code-block:: text

   M6,361.4240,47.7270,M6,363.9840,47.7270,2.314e-03     2.56 um to the via at 361.424
   M6,363.9840,47.7270,M6,372.2240,47.7270,1.016e-03     8.24 um to the via at 372.224
   u_lane3,VDD,M1,363.9840,47.7270,0.686730              the instance's node, 13.3 mV down

Each lane stripe is 0.288 um wide on M6, whose wires have 0.380 ohm a square in the platform's
RC table (11.86 ohm/mm at the 0.032 um minimum width), so 1.32 ohm a micron. The 2.56 um to
the first via at 2.3 mA is 7.8 mV of the 13.3. Inside the lane the current is spread along
every stripe and enters it from the lane's own M5 straps all across its width, so no stripe
carries a lane's share over such a length. The lane's own ``ir`` run feeds the lane over all
of its stripes and does not count this segment either.

The top's M7 straps repeat every 10.8 um, the lanes' centres are 295.944 um apart (not a
multiple of the pitch), so the column lands 1.8 to 3.4 um from the nearest via depending on
the lane. The flow partition's node reads the same 1.23% and 1.27% that the fifth pass
reported at ``u_flow``.

Own figure
----------

``scripts/partition_drop.py`` reads the same tables and works back along each segment that
leaves a partition's column: the voltage at its far via is the node's plus or minus the
segment's current times its resistance (the partition's stripe width from its abstract, the
layer's sheet resistance from the platform's RC table and minimum width). The top's own cells
are read directly. ``make measures-cme_top`` reports it and judges the top's share and the sum
with the worst partition on it.

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off (feed node)
     - top at the vias beside the column
     - top's own cells
     - top and worst partition
   * - VDD
     - 1.896% at ``u_lane3``
     - 1.379% (``u_lane3``)
     - 0.484%
     - 1.379% + 0.432% = 1.81%
   * - VSS
     - 2.418% at ``u_lane1``
     - 1.418% (``u_lane0``)
     - 0.923%
     - 1.418% + 0.415% = 1.83%

The figure still puts the lane's whole current through the two straps beside the column, so it
overstates the top's strap drop there. It was seen to fail on a bad case
(``tests/cases/partition_drop``, a partition fed 39.5 mV below the node's neighbour over 3 um
of stripe): ``FAIL partition-drop: worst 5.149% against 1.75%``; ``make check-cases`` keeps
that case in the test command.

The ``ir`` row stays in the pending list with a 'tool:' reason. A strap pair over each
partition's column would also bring the sign-off figure down, but it would serve only the
solver's model and needs a new top grid and route; it was not tried.
