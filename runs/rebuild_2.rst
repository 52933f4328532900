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

Flow partition B stepping: one make on that database
-----------------------------------------------------

``make b-cme_flow`` (the B ECO with eco/settings.tcl against the flow SDC with the B margins,
final stage, GDS and views), then ``signoff run signoff/cme_flow_b.toml --record``. Both ran at
commit 89027b3, from 18:19 to 18:56.

=========== ======== ========== ========= ======== ======== ======================================
database    setup    hold FF    pins over worst    cells    next step
            SS (ps)  over 10 ps 125 ps    slew     added,
                     (ps)       (SS)      (ps)     moved
=========== ======== ========== ========= ======== ======== ======================================
A final     +10.93   +2.32      157       148.5    --       round 0: 131 added, 2 resized, 1 moved
eco_1       +9.06    +1.73      19        129.4    131, 1   round 1: 51 added, 1 resized
eco_2       +10.03   +3.22      0         123.6    182, 1   clean (0 router violations)
=========== ======== ========== ========= ======== ======== ======================================

No clock cell was resized (``CLOCK DRIVERS round 0: 0 resized`` in both rounds). Each round
repaired hold to 4 ps over the 10 ps uncertainty (the B stepping's ``hold_margin`` of 1 ps and
the round's 3 ps), and routed every net along its guides with 0 violations.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 63 s
   slack hold/func/FF pass 0.003223 ns (at least 0), g_way[3].u_way/write_data[44]$_DFFE_PP_/QN to g_way[3].u_way/u_sram/u_macro/wd_in[44]
   slack setup/func/SS pass 0.010027 ns (at least 0), u_lookup/lookup_low[0][0]$_SDFF_PP0_/QN to u_lookup/load_data[20]$_DFFE_PP_/D
   electrical slew/func/SS pass 0 pins over; worst u_lookup/place3657/A 0.1236 ns (at most 0.125)
   figures: ... cell_area_um2=2953.2 ... setup_slack_ns=0.010027 hold_slack_ns=0.003223 ... cells_added_pct=0.89757 cells_moved_pct=0.0049317
   SIGNOFF PASS cme_flow_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counts 182 cells added, 3 resized, 1 moved and none removed, 0.90% and 0.005%
of the partition's 20,017 standard cells against 3%, and no change to pins, pin order, outline,
clock tree or logic. The worst hold path at FF ends at an SRAM's write data pin, whose macro
model is typical-only. This is the first B database of any level with a sign-off verdict.

Our own checks on the B database (``make scan-shift-b-cme_flow measures-b-cme_flow``, added in
this run): scan shift passes on the B netlist, and the measures give 20,199 cells (5,893
buffers), hold buffers 5.68% of cell area, SLVT 1.0%, IR drop 0.403% / 0.338%, SRAM power as in
A. The B measures were seen to fail on the lane before its B database existed
(``FAIL measures-cme_lane_b: cannot measure: build/cme_lane/b/final/cme_lane.odb is missing``).

Lane: one make, synthesis to views
----------------------------------

The lane ran in the same make process, every stage from its rule.

=================== ============
stage ends          time (UTC)
=================== ============
synth               17:33
placed              17:36
cts                 17:38
grt                 17:47
route (0 viol.)     18:46
eco                 19:59
final, GDS, views   20:01
=================== ============

=========== ======== ========= ========== ======== ===========================================
database    setup    hold FF   data pins  worst    next step
            (ps)     (ps)      >124 ps    slew
                               at SS      (ps)
=========== ======== ========= ========== ======== ===========================================
eco_0       -3.29    +0.33     283        140.0    round 0: 611 added, 3 resized, 3 moved,
                                                   1 removed; 22,529 nets routed along their
                                                   guides (9222, 1833, 1304, 72, 14, 4, 4, 0)
eco_1       +7.61    +5.40     109        136.8    clean
=========== ======== ========= ========== ======== ===========================================

The same start as the earlier rebuild (eco_0 is identical), and where that ECO had repaired to
5 ps and read +2.37 ps after its round 0 and +4.07 ps after round 4, repairing to 8 ps left
+5.40 ps after one round. The price is hold buffers: 611 cells in round 0 against 119.

.. code-block:: text

   $ signoff run signoff/cme_lane.toml -j 6 --record --out build/signoff/cme_lane
   slack setup/func/SS 0.007612 ns (at least 0), u_compactor/byte_value[3]$_DFF_P_/QN to u_dfa/class_value[3]$_DFF_P_/D
   slack hold/func/FF 0.005402 ns (at least 0), u_input_buffer/g_entry[0].entry[151]$_DFF_P_/QN to u_input_buffer/g_entry[3].entry[86]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst u_class_map/g_word[5].word[24]$_DFF_P_/SE 0.1368 ns (at most 0.2)
   clocks slew/func/TT 31.218 ps (at most 60), u_loader/class_data[10]$_DFF_P_/CLK; 0 of 4267 pins over
   SIGNOFF PASS cme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   $ make scan-shift-cme_lane measures-cme_lane abstract-cme_lane
   PASS scan-shift-cme_lane: 4 chains shifted a walking one and a random stream
     cells                                     23175 (7413 buffers, 15762 without them)
     utilization of placeable area             65.1% (3454 of 5304 um2)
     SLVT share of cells                       0.8% (194 of 23175)                               <= 28%                PASS
     hold buffer area                          9.70% (4594 buffers, 334.9 um2)                   < 10%                 PASS
     IR drop VDD                               0.426%                                            <= 0.75% (signoff)
     IR drop VSS                               0.411%                                            <= 0.75% (signoff)
   PASS measures-cme_lane: 7 limits met
   PASS abstract cme_lane: 682290 wire points, all inside the abstract's blocked area or a pin

The lane now signs off with hold 5 ps over its uncertainty at FF, the margin that the earlier
lane (+0.3 ps) missed. Its hold buffers rose from 8.61% to 9.70% of cell area, close to the 10%
limit, and most of the worst hold paths are scan hops (``.../SI``). The B stepping adds hold
buffers on top of these, so its measure may pass 10%.

Lane B stepping
---------------

``make b-cme_lane`` on the lane's A database, from 20:09 to 22:39, then
``signoff run signoff/cme_lane_b.toml --record``, at commit 89027b3.

=========== ======== ========== ========= ======== ======== ======================================
database    setup    hold FF    pins over worst    cells    next step
            SS (ps)  over 10 ps 125 ps    slew     added,
                     (ps)       (SS)      (ps)     moved
=========== ======== ========== ========= ======== ======== ======================================
A final     +7.61    +0.40      70        136.8    --       round 0: 326 added, 1 resized
eco_1       +8.96    +1.94      38        133.2    326, 0   round 1: 110 added, 1 removed
eco_2       +9.17    +1.54      8         127.0    436, 0   round 2: 64 added, 1 resized
eco_3       +17.19   +2.53      0         124.1    500, 0   clean (0 router violations)
=========== ======== ========== ========= ======== ======== ======================================

No clock cell was resized. The last pins over 125 ps were scan enables of ``u_class_map`` and
``u_context_cache`` flops.

.. code-block:: text

   slack setup/func/SS 0.017189 ns (at least 0), u_input_buffer/feed_slot[2]$_DFFE_PP_/QN to u_normalizer/queue_offset[30]$_DFF_P_/D
   slack hold/func/FF 0.002526 ns (at least 0), u_input_buffer/feed_refill_slot[2]$_DFF_P_/QN to u_input_buffer/write_pointer[0]$_SDFFE_PN0P_/SI
   electrical slew/func/SS 0 pins over; worst u_context_cache/ctx_save_data[74]$_DFF_P_/SE 0.1241 ns (at most 0.125)
   figures: ... cell_area_um2=3504.1 ... setup_slack_ns=0.017189 hold_slack_ns=0.002526 ... cells_added_pct=2.1544 cells_moved_pct=0
   SIGNOFF PASS cme_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counts 500 cells added (2.15% of 23,175 against 3%), none moved, one removed
and one resized. Our own checks on the B database:

.. code-block:: text

   PASS scan-shift-cme_lane_b: 4 chains shifted a walking one and a random stream
     hold buffer area                          10.32% (4958 buffers, 361.5 um2)                  < 10%                 FAIL
   FAIL measures-cme_lane_b: hold buffer area
   PASS sram-paths-cme_lane_b: 4 SRAMs, every interface path met at FF and SS, worst hold 7.11 ps at FF, worst setup 92.17 ps at SS

The lane's B stepping signs off, but its hold buffers are 10.32% of cell area, over the limit
of under 10% that our measures hold. The A database had 9.70% after its ECO repaired hold to
8 ps over 5 ps, and the B ECO's 10 ps uncertainty added 364 hold buffers. Most of the lane's
worst hold paths are scan hops (``.../SI``), so ordering the chains so that a hop stays within
one clock gate's leaf group is the fix at the cause; it was not tried. This miss stays listed.

Top: one make on the rebuilt partitions' views
----------------------------------------------

``make final-cme_top`` was started at 20:02, once the lane's views were written, at the same
commit. The top's stages run from their rules against the views and abstracts of this run's
partitions.

=========== ========== ========== ========== ======== =========
stage       ends (UTC) setup (ps) hold (ps)  cells    SLVT
=========== ========== ========== ========== ======== =========
placed      20:07      +11.1      +22.8      18,158   0.1%
detours     20:09      +10.2      +23.0      18,342   0.1%
tree        20:11      -67.1      -37.3      19,043   0.4%
cts         20:13      -38.4      +4.9       19,688   1.0%
grt         20:14      -49.3      +1.6       19,688   1.0%
route       20:53      0 violations after 9 iterations (9745, 2076, 1598, 81, 52, 3, 2, 2, 0)
=========== ========== ========== ========== ======== =========

Global route used 12.70% of the top's resources with no overflow
(``Total 5076447 644541 12.70% 0 / 0 / 0``); the congestion map is
[cme_top_congestion.png](cme_top_congestion.png), from this run. The routed database starts
where the sixth pass's did, somewhat worse (sixth pass: grt -43.7 ps, routed -66.2 ps):

=========== ========= ========= ========= ======== ==============================================
database    setup SS  hold FF   pins over worst    next step
            (ps)      (ps)      200 ps    slew
                                (SS)      (ps)
=========== ========= ========= ========= ======== ==============================================
eco_0       -82.98    -8.10     65        289.8    round 0: 1,621 added, 494 resized, 200 moved;
                                                   every net routed again (9069 ... 997 ... 0),
                                                   about 35 min
eco_1       -64.51    -5.87     5         222.8    round 1: 397 added, 342 resized, 89 moved
eco_2       -37.32    -4.49     12        277.0    round 2: 160 added, 223 resized, 68 moved
eco_3       -165.03   -0.27     25        285.7    stopped
=========== ========= ========= ========= ======== ==============================================

The worst path of eco_1 runs from ``u_dispatcher/in_data[13]`` to ``u_lane3/in_data[13]``
through twelve buffers that the repairs and the far-load rule placed along one net across the
top region (1190 ps arrival against 1126 ps required, with 447 ps of launch latency at SS). The
round's repair estimates with placement parasitics and aims at +40 ps, and the routed result
comes in 60 to 80 ps below it, as in the sixth pass.

Round 2 took setup from -37.3 to -165.0 ps. The worst path of eco_3 runs from
``u_table_loader/cfg_wr_data[1]`` to ``u_lane2/cfg_wr_data[1]``:

.. code-block:: text

     1    2.18   13.61   51.89  819.06 v eco_0_far_load_31812046/Y (BUFx4f_ASAP7_75t_L)
     ...
     1    3.79   19.48   79.70  992.82 v eco_1_far_load_14812893/Y (BUFx4f_ASAP7_75t_L)
     ...
     1   35.29   92.19   88.28 1196.35 v eco_2_far_load_713078/Y (BUFx4f_ASAP7_75t_L)
                252.32   82.77 1279.12 v u_lane2/cfg_wr_data[1] (cme_lane)
                               1279.12   data arrival time
                               1114.08   data required time

The far-load rule (a buffer halfway between a net's driver and its loads over 124 ps) was made
for one flow-partition net of 90 um. At the top it finds the long nets into the lanes, and each
round halved the far part of the same net again with a BUFx4f, so one net gained a buffer and
80 to 90 ps a round while its lane pin still saw 252 ps of slew. The top now adds no far-load
buffers (commit after 05726f2), and the ECO was stopped and resumed at round 2 from eco_2,
which still holds the far-load buffers of rounds 0 and 1.

The resumed round 2, without new far-load buffers, added 99 cells, 179 resized and 48 moved, and
routed clean:

.. code-block:: text

   ECO eco_3 setup_ps -70.84 hold_slow_ps 17.80 hold_fast_ps 4.20 slew_misses 2 data_slew_misses 60 worst_slew_ps 295.8 drc 0

Against the stopped round's -165.0 ps the worst path lost its third far-load buffer, and total
negative slack fell from -97.4 ps (eco_2) to -86.6 ps, but the worst path, ``cfg_wr_data[13]``
into ``u_lane2``, still carries the far-load buffers of rounds 0 and 1 (a BUFx4 of 101 ps among
them), which the repair does not remove. A fair test of the top's ECO without the rule starts
again from the routed database. The ECO was stopped here, at the end of the session, so the top
has no final database and no sign-off run in this pass.

Not done in this run
--------------------

- The whole ``make signoff``: the partitions and their B steppings came from make at 89027b3,
  the top from the same make, but its ECO was stopped and resumed by hand with a changed setting.
- The top's final stage, sign-off, flat timing, four-state simulation and measures; the retry of
  its ``ir`` 'tool:' row, which needs a final database.
- The lane's B hand-off (``make handoff-cme_lane STEPPING=b``).
