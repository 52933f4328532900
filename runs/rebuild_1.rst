Partitions rebuilt from an empty build folder, and ECO routes along guides at A
===============================================================================

The build machine was replaced, so every database was rebuilt from committed files into an
empty build folder. ``make final-cme_flow`` and ``make final-cme_lane`` were started at commit
8f78d96 with the pinned thread counts (4 for stages, 8 for route and ECO). The new machine
routes about three times as fast as the old one:

============================== ============== ==============
stage                          old machine    this rebuild
============================== ============== ==============
flow partition, detailed route 37 min         12 min
lane, detailed route           176 min        63 min
flow partition, synth to route about 90 min   20 min
============================== ============== ==============

Both routes ended with 0 violations. The lane's first ECO timing, before any repair, is the
signed-off lane's own (setup -3.29 ps, hold +0.33 ps at FF, 283 data pins over 124 ps), so the
lane rebuilds to the same database.

The first lane make failed at once: the flow partition's pins need the lane's pin plan, so both
makes synthesized the lane at the same time and one lost its log file. The lane make was started
again after the flow partition's make had passed the lane's pins.

A ECO with incremental routes
-----------------------------

The flow partition's A ECO then ran with the committed settings, which route only the changed
nets again:

.. code-block:: text

   ECO eco_0 setup_ps -29.55 hold_fast_ps -2.48 slew_misses 1 data_slew_misses 574 worst_slew_ps 224.4
   ECO round 0: added 135 resized 93 moved 9 removed 0 rewired 486, 586 s
   ECO eco_1 setup_ps 3.62 hold_fast_ps 5.00 slew_misses 1 data_slew_misses 51 worst_slew_ps 220.6 drc 0
   ECO ROUND eco_1: route retry 2 frees 24 nets: clknet_0_clk clknet_2_0_0_clk ...
   [INFO DRT-0199]   Number of violations = 27.      (every iteration from the fourth on)
   ECO round 1: added 14 resized 3 moved 0 removed 0 rewired 87, 1955 s
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lookup/place3923/Y'
     and net 'u_lookup/net3921' at grid (53865, 76095): found route to 3 pins, expected 4

Round 1's route stalled at 27 violations (17 metal spacing, 6 shorts, 3 end-of-line keep-outs,
1 cut spacing) between its rerouted nets and kept wires, clock nets among them, through both
retries. Round 2's repair then stopped, since 24 pins of nets that no round had changed had lost
their global routes (EST-0026 before RSZ-0074). Only round 1 had retried its route, so we take
the retries' freed nets as the likely cause, without having shown it.

The lane's round 0 ran the same way at the same time: DRT-1231 at two flop pins with no new cell
beside them, and the retry's route went 1,714, 822, 779 violations in its first three
iterations. It was stopped there.

Every net along its guides
--------------------------

The B stepping's setting, under which every signal and clock net loses its wire and the detailed
router routes the block along the guides it has, had ended the flow partition's B round 0 with
0 violations in one route. It is now the A stepping's too (commit 5603847). The flow partition's
ECO was resumed at round 1 and the lane's started again at round 0:

=========== ======== ========= ======= ======== ========= ============================== =======
database    setup    hold FF   data    worst    cells     route iterations               time
            (ps)     (ps)      >124 ps slew     added,    (violations)
                                       (ps)     resized,
                                                moved
=========== ======== ========= ======= ======== ========= ============================== =======
flow eco_1  +3.62    +5.00     51      220.6    14, 3, 0  6827 824 565 13 1 1 0          886 s
flow eco_2  -7.45    +5.19     160     228.9    33, 7, 3  6978 794 549 5 2 2 0           953 s
flow eco_3  -2.18    +5.59     32      213.1    10, 26, 0 6889 658 512 3 0               811 s
flow eco_4  +16.84   +5.58     39      209.3    6, 0, 0   6881 847 592 15 1 1 0          794 s
flow eco_5  +14.39   +5.52     17      203.4    2, 0, 0   6883 782 529 21 0              790 s
flow eco_6  +17.68   +5.68     69      193.3    clean
lane eco_0  -3.29    +0.33     283     140.0    119, 3, 3 9313 1885 1392 130 5 4 4 0     3638 s
lane eco_1  +10.21   +2.37     75      133.8    in route  9158 1795 1338 85 33 31 16 16
=========== ======== ========= ======= ======== ========= ============================== =======

Each row's figures are the ECO's own timing of that database; the added, resized and moved cells
and the route are those of the round that starts from it. Every round ended clean, about
21,000 nets in each flow round and 23,267 in the lane's. The flow partition's ECO ended clean
after six rounds (setup +17.68 ps, hold +5.68 ps at FF, no pin over 200 ps, 0 violations).

What the setting costs is timing that moves with each route. The flow partition's round 1 added
14 cells, and its setup went from +3.62 ps to -7.45 ps, where the incremental route had read
+1.10 ps for the same repair. Later rounds moved it by 5 to 19 ps, each time with the whole
block's wires laid again, which is what the closing notes' 7 ps describe for one route.

From round 3 on, the ECO also had a far-load buffer for A (commit after 5603847), for the pin
at 229 ps. No round inserted one: the pin fell to 193 ps through the repair's own resizing.

Not done in this run
--------------------

- The flow partition's database did not come from one make. Rounds 0 and 1 ran under settings
  that were changed afterwards, round 2 before the far-load buffer, and the final stage, GDS and
  views were run from the make recipes by hand, since make wants the whole chain again after a
  settings change.
- The lane's round 1 was at 16 violations after eight iterations when this was written.
- The top was not rebuilt.

Flow partition B ECO on the rebuilt A database
----------------------------------------------

``ECO_SETTINGS=eco/settings.tcl DESIGN=cme_flow FLOW_THREADS=7 tclsh flow/eco.tcl`` on the
signed-off A final database (the make rule's command, run by hand), with every net routed along
its guides:

.. code-block:: text

   ECO eco_0 setup_ps 17.68 hold_fast_ps 0.68 slew_misses 51 data_slew_misses 215 worst_slew_ps 193.3
   ECO round 0: added 63 resized 1 moved 0 removed 0 rewired 21108, 1026 s
   ECO eco_1 setup_ps 14.20 hold_fast_ps 0.92 slew_misses 6 worst_slew_ps 125.9 drc 0
   ECO eco_2 setup_ps 16.26 hold_fast_ps 0.78 slew_misses 0 worst_slew_ps 122.2 drc 0
   ECO eco_3 setup_ps 6.77 hold_fast_ps 0.73 slew_misses 6 worst_slew_ps 126.3 drc 0
   ECO eco_4 setup_ps 20.39 hold_fast_ps 0.30 slew_misses 0 worst_slew_ps 123.9 drc 1
   ECO eco_5 setup_ps 17.72 hold_fast_ps 1.56 slew_misses 4 worst_slew_ps 125.7 drc 0
   ECO eco_6 setup_ps 18.90 hold_fast_ps 1.30 slew_misses 0 worst_slew_ps 124.6 drc 0
   ECO clean after 6 rounds

Hold is against the B stepping's 10 ps uncertainty with its 1 ps margin, slew against 125 ps.
The six rounds added 129 cells and moved 1, 0.65% of the 20,027 cells against the 3% limit;
one clock driver was resized twice. Round 3's route ended with one violation, which round 4's
route cleared. Each round took 16 to 34 minutes at 7 threads.

The B final stage, views and the B sign-off run (`signoff/cme_flow_b.toml`) were not run, so
the flow partition's B database has no verdict yet.
