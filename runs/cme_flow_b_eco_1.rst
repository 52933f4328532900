Flow partition, B-stepping ECO, first trial
===========================================

The B stepping's ECO was run on a copy of the flow partition's A database with
``make b-cme_flow -o build/cme_flow/final.odb`` at three threads, beside the lane's detailed route
at eight. The ``-o`` keeps make from rebuilding the copied A database. The ECO stages are the A
flow's own, run with ``eco/settings.tcl``: the flow SDC with ``eco/constraints/margins.sdc``
appended (hold uncertainty 10 ps, 125 ps on every net), data nets repaired to 120 ps, hold
repaired with the A flow's 5 ps margin on top of the 10 ps, clock drivers resized above 120 ps,
and at most 3% of the start's standard cells added or moved.

The start was the A ECO's second round (routed, 0 router violations), which the A final stage
only fills. Every figure below comes from the ECO's own sessions: extracted parasitics, each
corner timed alone, at SS for setup and slew and at FF for hold.

.. list-table::
   :header-rows: 1

   * - database
     - setup SS
     - hold SS
     - hold FF
     - pins over 125 ps
     - data pins over 120 ps
     - router violations
     - cells added / moved since the start
   * - A database, B constraints
     - +10.63 ps
     - +19.65 ps
     - +0.01 ps
     - 2 (worst 132.3 ps)
     - 289
     - 0
     -
   * - round 1, routed
     - +6.00 ps
     - +23.43 ps
     - +4.23 ps
     - 2 (worst 133.1 ps)
     - 15
     - 70
     - 217 / 0 of 599
   * - round 2, routed
     - +10.70 ps
     - +23.51 ps
     - +4.87 ps
     - 5 (worst 133.1 ps)
     - 5
     - 11
     - 231 / 0 of 599

The first round inserted 87 buffers on 58 nets over 120 ps, swapped one cell to a faster
flavour and inserted 130 hold buffers (FF from +0.01 to +5.05 ps in the repair session). No
clock pin was over 120 ps at SS, so no clock cell was resized, and none was added or moved. The
limit is 599 cells, 3% of 19,971 standard cells. Legalization moved no start cell, because every
unchanged cell is locked. The round took 85 minutes, most of it in two detailed routes (see
below). The second round added 7 slew and 7 hold buffers, removed one buffer and resized one
cell. It took 72 minutes with a second detailed route (see below). Its session then ended with
an error status after it had saved its database and its summary, so the driver stopped. Its
database was then extracted and timed in the ECO's own sessions, run outside the driver. Setup came back to +10.70 ps, but
three pins of nets that the round rerouted (``u_lookup/_08300_/A1`` at 130.1 ps, ``_08386_``,
``_08288_``) joined the two far loads of ``net3858`` over 125 ps.

Sign-off of the rounds' databases
---------------------------------

The first round's database was given fill, DEF, netlist and GDS by the final stage in a folder of
its own, and sign-off was run on it with ``signoff/cme_flow_b.toml`` pointed at that folder
(``--only frozen,placement,routing,slack,electrical,clocks,goals -j 2``)::

    PASS  placement    4 of 4 items passed, 22 s
    PASS  frozen       5 of 5 items passed, 89 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  slack        36 of 36 items passed, 337 s
    FAIL  electrical   11 of 13 items passed, 337 s
            fail slew/func/SS: 2 pins over; worst g_way[2].u_way/_618_/A2 0.1331 ns (at most 0.125), wire7406/A 0.1317 ns (at most 0.125)
    PASS  clocks       10 of 10 items passed, 772 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... setup_slack_ns=0.005995 hold_slack_ns=0.004229 cells_added_pct=1.0726 cells_moved_pct=0

Sign-off's router check found none of the router's 70 violations (``router_violations`` 0).
Pins, pin order, outline, clock tree and logic are unchanged from the A database. Setup and hold
pass at 10 ps in both modes at every corner, and equal the ECO's own figures (+6.00 ps at SS,
+4.23 ps at FF). The slowest clock pin is at 28.1 ps at TT, and no clock pin is over 125 ps at SS.
Sign-off counts 217 cells added, 1 resized, none moved or removed, which is 1.07% of its 20,231
start cells.

The second round's database was signed off the same way: placement, frozen, routing (0 router
violations by sign-off, 11 by the router) and slack pass, with setup +10.7 ps and hold +4.9 ps,
and electrical fails on 5 pins over 125 ps (worst 133.1 ps).Clocks and goals pass, with 231 cells added, one removed
and none moved (1.14%).

The two pins over 125 ps are the far loads of ``net3858``, which ``place3860`` (BUFx6f) drives
50 um west across the partition, with 22.4 fF of wire. The driver's own transition is 41.6 ps,
and the slew grows along the wire. Neither the A ECO's two rounds nor this one repaired the net,
so ``repair_design`` does not see it. A buffer near the far loads (``insert_buffer -load_pins``)
is the likely fix; it was not tried.

Failures on the way
-------------------

* On the A final database of the previous pass, the round stopped at once with EST-0104
  (inconsistent parasitics state). Its fill was removed after the SPEF had been read. The
  ECO sessions now remove fill before they read parasitics.
* The round's detailed route then stopped in its third iteration with DRT-1231 (a pin without
  access point) on ``u_lookup/load_data[40]$_DFFE_PP_/SE``. Its net ``net5169`` was not touched
  by the round, and no new cell stands beside the flop. The stage's retry for DRT-1231 did not
  run, because the caught error's message is only ``DRT-1231``, with no pin, and the session
  ended after 40 minutes. The retry now reads the pin from the router's output.
* From the A ECO's database the same pin stopped the first round's route at the same iteration.
  The retry destroyed ``net5169``'s wire, and the second detailed route, which starts again from
  the round's database, completed. It stayed at 70 violations from its sixth to its 64th
  iteration, about 50 minutes. The second round's route stopped the same way on
  ``u_lookup/reserved[1][20]$_SDFF_PP0_/SI``, and its second route ended at 11 violations. Both
  pins are scan pins of SDFH flops whose nets the router ripped up in its third iteration, and each
  stop costs a whole second route (25 to 50 minutes at three threads).

What was not run or checked
---------------------------

* The far-load buffer that the round now inserts for nets like ``net3858`` was tried in a repair
  session on the first round's database only (both pins from 133 ps to 26 ps on placement
  estimates). It has not been routed or signed off.
* The lane and the top were not run. On the lane's A database of the previous pass, a session
  of the round's clock step alone resized two clock buffers to BUFx24 and left clock pins at up
  to 262 ps at SS (the loader's part registers), so the lane needs more than resizing there.
* The B views, the B top and the whole sign-off run (function, equivalence, decks, power) were
  not run.
* The hold uncertainty entries in ``signoff/cme_flow_b.toml`` do not bind the ``sdc`` check,
  because the included limits name the same clock first. The A constraints passed that check under
  the B configuration, so the B margins hold only as long as the B modes' constraints carry them.
