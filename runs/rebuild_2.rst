=====================================================================
Partitions rebuilt from an empty build folder at commit 89027b3
=====================================================================

The build folder was empty at the start of this run. ``make -j2 final-cme_lane final-cme_flow``
was started at commit 89027b3, whose only change against the last landing is that an ECO round
repairs hold 3 ps over the check's margin (``eco_hold_repair_margin``), since every net routed
again along its guides had moved hold by up to 2.6 ps after the repair (runs/rebuild_1.rst). One
make process builds both partitions, so the lane's pin plan, which the flow partition's pins
read, is made once.

Flow partition: one make, synthesis to views
---------------------------------------------

Every stage, the ECO, the final stage, the GDS and the views ran from the make rules, with no
stage run by hand and no setting changed during the run.

=================== ============
stage ends          time (UTC)
=================== ============
synth               17:33
floorplan to gpl    17:35
placed              17:36
cts                 17:38
grt                 17:40
route (0 viol.)     17:53
eco                 18:09
final               18:10
GDS and views       18:12
=================== ============

The ECO's own timing of each database (``ECO TIMING`` lines of build/cme_flow/eco_N_*.log):

=========== ======== ========= ========== ======== ===========================================
database    setup    hold FF   data pins  worst    next step
            (ps)     (ps)      >124 ps    slew
                               at SS      (ps)
=========== ======== ========= ========== ======== ===========================================
eco_0       -29.55   -2.48     574        224.4    round 0: 190 added, 92 resized, 9 moved;
                                                   every net (20,445) routed along its guides
eco_1       -0.29    +7.32     198        148.5    35 cells to a faster flavour, no wire changed
eco_2       +10.93   +7.32     198        148.5    clean
=========== ======== ========= ========== ======== ===========================================

Round 0 repaired hold to 8 ps; the route along guides left +7.32 ps at FF, where the same
step in the earlier rebuild, repairing to 5 ps, had ended at +5.00 ps and needed five more
rounds. The ECO ended clean after one routed round and one round of swaps.

Sign-off and our own checks on that database:

.. code-block:: text

   $ signoff run signoff/cme_flow.toml -j 6 --record --out build/signoff/cme_flow
   figures: bench_decoded_bytes_per_cycle=4 synth_cells=15799 die_area_um2=12541 core_area_um2=11589 cell_area_um2=2928.4 wire_length_um=1.8104e+05 power_mw=19.979 period_ns=0.9697 setup_slack_ns=0.010932 hold_slack_ns=0.007315 timed_endpoints=15204 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cme_flow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   $ make scan-shift-cme_flow measures-cme_flow abstract-cme_flow
   PASS scan-shift-cme_flow: 4 chains shifted a walking one and a random stream
     cells                                   20017 (5711 buffers, 14306 without them)
     utilization of placeable area           53.0% (2917 of 5508 um2)
     SLVT share of cells                     1.0% (192 of 20017)                               <= 28%                PASS
     hold buffer area                        5.63% (2253 buffers, 164.2 um2)                   < 10%                 PASS
     IR drop VDD                             0.403%                                            <= 0.75% (signoff)
     IR drop VSS                             0.338%                                            <= 0.75% (signoff)
   PASS measures-cme_flow: 7 limits met
   PASS abstract cme_flow: 620065 wire points, all inside the abstract's blocked area or a pin

Sign-off ran in 6 minutes. This is the flow partition's first database that comes from one
make, from an empty build folder, at one commit, and signs off.
