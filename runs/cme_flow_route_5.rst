Flow partition, fifth routed pass: margin keep-out, second repairs at global route, ECO rounds
==============================================================================================

The flow partition was built again from its floorplan (120.96 x 103.68 um, as before) with the
flow of this pass: routing kept out of the west, east and north margins except behind the pins
(``flow/margins.tcl``), slew, hold and setup repaired a second time at global route, the ECO
stage's rounds on the routed database, and views timed on their extracted wires. Stages ran under
``make final-cme_flow`` at four threads, eight for detailed route, with the lane's route beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold
     - cells
     - other
   * - placed
     - -3.8 ps
     - +11.5 ps
     - 17,077
     -
   * - trees and repair
     - +3.5 ps
     - +2.9 ps
     - 19,347
     -
   * - global route and repairs
     - -0.5 ps
     - +5.0 ps
     - 19,827
     - no overflow
   * - detailed route, extracted (ECO round 0 timing)
     - -29.55 ps
     - -2.48 ps at FF
     - 19,827
     - 0 router violations after 4 iterations (37 min); 1 pin over 200 ps (224.4 ps), 574 data pins over 124 ps
   * - ECO round 1, extracted
     - +0.97 ps
     - +5.10 ps at FF
     - 19,962
     - 135 added, 93 resized, 9 moved; 1 pin over 200 ps (219.2 ps), 36 over 124 ps; 0 router violations; 41 min
   * - ECO round 2, extracted
     - +11.38 ps
     - +5.10 ps at FF
     - 19,974
     - 12 added, 2 resized; 1 pin over 200 ps (219.9 ps), 5 over 124 ps; 0 router violations; 40 min

Each ECO round's detailed route takes about 35 minutes here, most of it in the router's first
iteration over the whole partition, though a round changes a few hundred nets at most.

The one pin over 200 ps, ``g_way[0].u_way/_442_/A2``, stayed at 219 ps through both rounds: the
repair does not take it. Its cause was not found in this pass. The third round was stopped when
it started, for time, and the final stage read round 2's database (copied to ``eco.odb`` by hand,
with ``make -t`` on it), so this database is not what ``make`` alone gives: ``make`` would run the
third round, and stop there.

The final stage's figures now use placement estimates, since a database from an ECO round has no
guides for its rerouted nets and the global-route estimate stops on it (EST-0005)::

   STAGE final wns_ps=44.8 tns_ps=0.0 hold_ps=37.2 cells=19974 cell_area_um2=2914.4 slvt_pct=0.9

Every routed wire lies inside the abstract's blocked area::

   PASS abstract cme_flow: 619481 wire points, all inside the abstract's blocked area or a pin

Sign-off
--------

The whole run (``signoff run signoff/cme_flow.toml -j 6 --record``) is SIGNOFF FAIL, 24 checks
passed. Setup (+11.38 ps) and hold (+5.10 ps at FF) pass and agree with the ECO's own timing to
the picosecond, as do IR, DRC, gatesim and equivalence::

   FAIL  routing      5 of 6 items passed, 273 s
           fail opens: 30 of 21248 signal nets open: g_way[0].u_way/net8005 (g_way[0].u_way/hold8007/Y on M1 at 17.101 41.544 um does not reach g_way[0].u_way/_316_/A), ...
   FAIL  parasitics   0 of 3 items passed, 166 s
           fail SS: 30 of 20992 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   7 of 13 items passed, 166 s
           fail slew/shift/SS: 1 pins over; worst g_way[0].u_way/_442_/A2 0.2199 ns (at most 0.2)
   SIGNOFF FAIL cme_flow (not signed off): 24 passed; failed: routing, lvs, parasitics, electrical

The 30 open nets are nets that the ECO's first round made or changed (hold, wire and placement
buffers). The round marks the nets whose pins changed for the incremental global route only after
the repair, by disconnecting and connecting one pin, and these came out without guides; the
detailed router then left them as they were and reported no violation. The ECO stage must give
every changed net a route before it can be trusted. The previous routed pass of this partition
(``runs/cme_flow_eco_3.rst``), which was SIGNOFF PASS, no longer stands as the build's database.
