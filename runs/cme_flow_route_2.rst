Flow partition, second routed pass and the first ECO
=====================================================

In the top's trial route, the context pins of lanes 2 and 3 on this partition stood 30 to 50 um
from the mirrored lanes' own pins, and about 650 wires ran along each channel beside it. The
pins stage now reads the lane's pin plan (``build/cme_lane/pin_plan.txt``, written from the
lane's pins stage) and puts each ``lane2_*`` and ``lane3_*`` pin at the lane's height less the
lane pin's height, on the same layer and with the same size. The partition was then built again
through detailed route at four threads (route at eight), RTL of commit c49fdcf.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (SS)
     - hold WNS
     - note
   * - placed
     - 17,077
     - -3.8 ps
     - +11.5 ps
     - ideal clocks
   * - clock tree and repair
     - 19,347
     - +3.5 ps
     - +2.9 ps
     - clock slew 102.4 ps
   * - global route and repair
     - 19,832
     - +4.5 ps
     - +5.1 ps
     - no overflow, clock slew 111.0 ps
   * - detailed route, extracted
     - 19,832
     - -14.9 ps
     - +0.1 ps
     - 0 router violations
   * - ECO, margin 0, every net routed again
     - 19,993
     - -27.7 ps
     - +4.1 ps
     - sign-off read exactly the same
   * - ECO, margin 20 ps
     - 19,994
     - -71.5 ps
     - +4.8 ps
     - not used

The ECO stage extracts the routed database, repairs slew, setup and hold at both corners, and
legalizes only new and resized cells. With the wires of untouched nets kept, the router stopped
on pins that it could not reach and then crashed (``checkConnectivity break``), so the stage
now routes every net again on the kept guides. That took 20 to 25 minutes, but each full route
moved the worst paths by more than the repair had gained. The first ECO also wrote its
database after extraction, which drops the router's patches, and sign-off found 7,370 min-area
and 1,515 corner-spacing violations on M2 and M3 in it. Both ECO databases were set aside, and
the final stage reads the routed database.

Whole sign-off of the final database (``signoff run signoff/cme_flow.toml --record``)::

   OPEN  slack   35 of 36 items passed
     fail setup/func/SS: -0.01486 ns, u_lookup/lookup_low[0][2] to u_lookup/load_data[88];
          7 of 7162 endpoints miss, by 0.02066 ns in all

Every other check passes, with hold now met at FF. Scan shift passes on the final netlist::

   chains (length, ~ inverted): 0:841~, 1:842, 2:842, 3:842
   PASS scan-shift-cme_flow: 4 chains shifted a walking one and a random stream

Not done: an ECO that keeps the wires of the nets it does not touch, which the remaining
15 ps need.
