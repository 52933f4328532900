=====================================================================
Top clock swaps from this tree, the lane's B stepping, the top's B
=====================================================================

This pass took up the databases of the previous pass (runs/rebuild_5.rst), which were still in
the build folder: the partitions' A databases of ccfc860, the flow partition's B database, the
lane's B ECO stopped at eco_3, and the top's A ECO clean at eco_4. No RTL, bench or constraint
changed; the RTL is that of 727223d. The machine has 15 cores; the top's A ECO ran at 8 threads,
the B ECOs at 7, sign-off runs at 4.

Top A: clock swaps read from this tree
--------------------------------------

Flat timing had failed its boundary skew at SS (top into ``u_lane0`` 51.6 ps, ``u_flow`` into
``u_lane0`` 52.2 ps, ``u_lane3`` into ``u_flow`` 55.9 ps, against 48.5 ps). Its mean register
clock arrival at SS was 395.7 ps in the top, 404.8 ps in ``u_flow``, 418.0 and 409.0 ps in
``u_lane0`` and ``u_lane1``, 388.1 and 384.4 ps in ``u_lane2`` and ``u_lane3``, with the swap
list of the earlier top's tree applied. A probe of eco_3 (before any swap, every branch LVT, SS)
traced each partition's clock pin back to the clock port's buffer:

=========== ================================================================== ==============
clock pin   branch (arrival at each output, ps)                                pin (ps)
=========== ================================================================== ==============
u_lane0     port 35.9, branch_1 78.5, branch_2 124.7, delay_0 150.2, delay_1     179.7
u_lane1     port 35.9, branch_1 84.9, branch_2 125.8, delay_0 151.3, delay_1     181.1
u_lane2     port 35.9, branch_1 78.1, branch_2 118.2, branch_3                   160.7
u_lane3     port 35.9, branch_1 85.1, branch_2 124.4, branch_3                   161.4
u_flow      port 35.9, branch_1 85.1, branch_2 119.8, three delays               199.8
=========== ================================================================== ==============

Without swaps ``u_lane0`` and ``u_lane1`` would sit about 20 ps after the top and the other two
lanes. The new list (``eco_clock_swaps``, flow/settings.tcl, 9f55ecf) takes all four buffers of
those two lanes to SLVT, and the first branch buffer of ``u_lane2``, ``u_lane3`` and ``u_flow``.
A name ending in ``*`` takes every cell it matches, since the tree numbers its delay cells. The
ECO was taken up at eco_3 (``DESIGN=cme_top FLOW_THREADS=8 ECO_RESUME=3 tclsh flow/eco.tcl``):

.. code-block:: text

   ECO CLOCK SWAP u_lane0_clock_branch_1_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 78.5 to 73.0 ps
   ECO CLOCK SWAP u_lane0_clock_branch_2_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 118.7 to 113.3 ps
   ECO CLOCK SWAP u_lane0_clock_delay_011366: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, output 139.3 to 135.5 ps
   ECO CLOCK SWAP u_lane0_clock_delay_111367: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, output 164.6 to 160.3 ps
   ECO CLOCK SWAP u_lane1_clock_branch_1_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 84.9 to 78.8 ps
   ECO CLOCK SWAP u_lane1_clock_branch_2_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 119.3 to 114.5 ps
   ECO CLOCK SWAP u_lane1_clock_delay_011368: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, output 140.3 to 136.6 ps
   ECO CLOCK SWAP u_lane1_clock_delay_111369: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, output 166.0 to 161.6 ps
   ECO CLOCK SWAP u_lane2_clock_branch_1_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 78.2 to 72.8 ps
   ECO CLOCK SWAP u_lane3_clock_branch_1_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 85.2 to 79.1 ps
   ECO CLOCK SWAP u_flow_clock_branch_1_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 85.3 to 79.2 ps
   ECO eco_4 setup_ps 37.82 hold_slow_ps 26.26 hold_fast_ps 7.65 slew_misses 0 data_slew_misses 111 worst_slew_ps 189.9 drc 0
   ECO clean after 4 rounds

The final stage, the GDS and the feed points were then built by make (``-o`` on the top's earlier
stages and the partitions' files, since flow/settings.tcl is an input of every stage).

.. code-block:: text

   $ signoff run signoff/cme_top.toml -j 4 --record --out build/signoff/cme_top
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.9084 % (at most 1.75), 13.4 mV at u_lane3 (363.984, 47.727) [open: tool: ...]
         fail drop/VSS: 2.432 % (at most 1.75), 17 mV at u_lane1 (363.984, 148.473) [open: tool: ...]
   figures: ... setup_slack_ns=0.037824 hold_slack_ns=0.007654 timed_endpoints=21911 exceptions=3
   SIGNOFF OPEN cme_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The ``ir`` item, tried again on this database, reads the same as before, and stays pending as
'tool:'. Flat timing (``make flat-timing``), mean register arrival and boundary skew, launch less
capture:

=================== ============= ============= ============= =============
                    before (SS)   after (SS)    before (FF)   after (FF)
=================== ============= ============= ============= =============
arrival top         395.7         395.7         244.3         244.3
arrival u_flow      404.8         399.0         262.2         260.1
arrival u_lane0     418.0         399.6         260.1         254.1
arrival u_lane1     409.0         400.9         258.2         256.0
arrival u_lane2     388.1         393.5         246.7         248.6
arrival u_lane3     384.4         393.4         247.3         250.5
worst boundary      -55.9         -41.3         +45.9         +43.7
=================== ============= ============= ============= =============

.. code-block:: text

   func   SS   setup 0.0124 ns  hold 0.0103 ns   (top alone 0.0378, 0.0263)
   func   FF   setup 0.1861 ns  hold 0.0055 ns   (top alone 0.1972, 0.0077)
   shift  SS   setup 5.5357 ns  hold 0.0103 ns
   shift  FF   setup 6.1200 ns  hold 0.0055 ns
   PASS flat-timing: setup and hold met in func, shift at SS, FF, boundary skew within limit

The worst boundaries are now ``u_flow`` into the top at FF (43.7 ps), ``u_lane1`` into the top
at FF (43.3 ps) and ``u_flow`` into ``u_lane1`` at SS (-41.3 ps). Scan shift (24 chains),
measures (hold buffers 0.56%, SLVT 5.2%, drop at the top's vias 1.39% / 1.42%, with the worst
partition 2.06% / 1.97%), four-state and scan-ports pass.

Lane B stepping
---------------

Rounds 0 to 3 of the previous pass had left the same pins over 125 ps in every round. A probe of
eco_3 read the five over the limit at SS: ``u_class_map/_3826_/B`` 177.2 ps and its driver
``u_class_map/_3812_/Y`` 151.3 ps (an OA33x2, the largest OA33, 40 um from its one load),
``u_dfa/place3071/A`` 149.5 ps and ``u_dfa/hold4939/A`` 128.8 ps on ``table_data[89]`` (an INVx3
42 um from a buffer beside the SRAMs), and that INVx3's output at 128.8 ps. The ECO's far-load
step, which puts a buffer halfway to a net's late loads, took only nets whose driver was within
the target, so it passed these by, and repair_design, which judges a net by its own estimate,
left them. With ``eco_far_load_slow_drivers`` (eco/settings.tcl, the lane only; the flow
partition's B ECO ended clean without it), the ECO was taken up at eco_3 at 9f55ecf:

=========== ======== ========= ========= ======== =========================================
database    setup    hold FF   pins over worst    changes of the round after it
            (ps)     (ps)      125 ps    slew
=========== ======== ========= ========= ======== =========================================
eco_3       +9.51    +3.23     5         177.2    6 far-load buffers (both nets above among
                                                  them), 12 added, 23 resized, 1 moved
eco_4       +17.22   +2.15     0         123.2    clean
=========== ======== ========= ========= ======== =========================================

127 cells were added and 3 moved since the A database (limit 697, 3%). Make then built the final
database and the GDS (``make b-cme_lane`` with ``-o`` on the views). The views were written by
flow/views.tcl, one corner a session, into a scratch folder and moved in, since the top's B ECO
was reading the folder (next section).

.. code-block:: text

   $ signoff run signoff/cme_lane_b.toml -j 4 --record --out build/signoff/cme_lane_b
   figures: ... cell_area_um2=3504.4 setup_slack_ns=0.017225 hold_slack_ns=0.002152 timed_endpoints=23177 cells_added_pct=0.5452 cells_moved_pct=0.012879
   SIGNOFF PASS cme_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS measures-cme_lane_b: 7 limits met                   (hold buffers 8.45%, SLVT 1.1%, IR 0.67% / 0.54%)
   PASS scan-shift-cme_lane_b: 4 chains shifted a walking one and a random stream
   PASS sram-paths-cme_lane_b: 4 SRAMs, every interface path met at FF and SS, worst hold 4.06 ps at FF, worst setup 110.70 ps at SS

A rebuild of the lane's B stepping from its A database takes the far-load step from round 0,
where these rounds took it from round 3 only, so its rounds may differ from these.

Top B stepping
--------------

The top's B ECO starts from the top's A final database and reads the partitions' B views. To
start it before the lane's B ECO ended, the lane's B views were first written from its eco_3
database (flow/views.tcl with ``VIEW_DIR``, one corner a session). A first set, written with
``INPUT_STAGE=eco_3``, had no propagated clock, since the view script propagates clocks only for
the tree stages' names: its input arcs were 236 to 268 ps off (``cfg_wr_data[24]`` setup +151.6
against -84.8 ps in the A view), and the top's eco_0 read setup -182.7 ps and hold -123.8 ps at
FF. That start was thrown away. The views written again from the same database under a tree
stage's name agreed with the A views, and with the lane's final B views within 6.4 ps (SS) and
3.3 ps (FF) on every arc. The ECO (``make b-cme_top``, with ``-o`` on the A databases and both
partitions' B files) started at 9f55ecf on them, and each session after the lane's final views
were moved in read those.

=========== ======== ========= ========= ======== ===============================================
database    setup    hold FF   pins over worst    changes of the round after it
            (ps)     (ps)      125 ps    slew
=========== ======== ========= ========= ======== ===============================================
eco_0       +37.82   +2.65     78        189.9    317 added (139 far-load buffers), 24 resized,
                                                  10 moved
eco_1       -11.22   +3.44     11        232.1    74 added (32 far-load), 44 resized, 12 moved
eco_2       +8.64    +4.09     3         140.4    44 added (19 far-load), 19 resized, 6 moved
                                                  (3 far-load buffers moved to their pins)
eco_3       +35.99   +3.56     5         134.2    30 added (13 far-load), 3 resized, 1 moved
eco_4       +39.22   +4.16     2         125.1    one driver to SLVT, no wire changed
eco_5       +39.22   +4.16     0         124.0    clean (the clock swap session found every
                                                  listed cell already in its flavour)
=========== ======== ========= ========= ======== ===============================================

Three faults of the ECO were found on the way and mended in it:

* eco_1's worst pins were on a far-load buffer for ``u_flow/lane0_load_data[9]``: the step had
  put it halfway to ``u_flow``'s origin, not its pin, 89 um from the pin (209 ps at the pin,
  232 ps at the buffer). A hardened block's pin now stands for itself in that step, and with
  ``eco_far_load_replace_um`` (B top, 20 um) a far-load buffer of an earlier round on a block
  pin that stands further than that from its pins' midpoint moves there (9a187f5). Round 2
  moved three. The fourth, on ``lane0_load_data[9]``, had by then a repeater from round 1's
  repair (``wire13524``) between it and the pin, so it touched no block pin and stayed at
  (153.9, 54.5) um; its nets met the limit from eco_2 on.
* Each routed round put other pins over 125 ps, a few ps over, since it routes every net again
  along its guides. A repair target of 112.5 ps in place of 120 (7909830) wanted 370 cells in
  round 4, which took the ECO over its 3% limit (835 of 738 since the start), and the round
  stopped before routing. That setting was taken back.
* eco_4 was clean but for two pins at 125.12 and 125.09 ps on one net in ``u_match_merge``.
  With ``eco_slew_swap_ps`` (B top, 5 ps), a database whose only misses are transitions at most
  that far over the limit gets its late nets' drivers a faster flavour of the same footprint
  (78968b4): ``u_match_merge/place8862`` went from BUFx6f L to SL. The
  swap session's own count still read one net over (with both corners loaded); the next
  extraction, timed one corner a session, read none (124.0 ps).

465 cells were added since the A database, against 738 (3%).

Make then built the B top's final database and GDS (``make b-cme_top`` with ``-o`` on the ECO's
database).

.. code-block:: text

   $ signoff run signoff/cme_top_b.toml -j 12 --record --out build/signoff/cme_top_b
   PASS  frozen       5 of 5 items passed
   PASS  electrical   13 of 13 items passed      (worst transition u_core_registers/place9355/A 124.0 ps at SS)
   slack setup/func/SS 0.039223 ns, seg_flow[14] to u_dispatcher/head_half_q[37]$_DFF_P_/D
   slack hold/func/FF 0.004164 ns, u_dispatcher/way_q[23]$_DFF_P_/QN to u_dispatcher/stale_q[15]$_SDFF_PN0_/SI
   slack setup/shift/SS 5.5363 ns, scan_en to u_lane3/scan_en
   OPEN  ir           0 of 2 items passed        (drop/VDD 1.909 %, drop/VSS 2.4327 %, open: tool: ...)
   figures: ... cell_area_um2=3577.5 ... cells_added_pct=1.8879 cells_moved_pct=0.085262
   SIGNOFF OPEN cme_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Our own B checks on the top:

.. code-block:: text

   PASS flat-timing-b: setup and hold met in func, shift at SS, FF, boundary skew within limit
     func   SS   setup 0.0060 ns  hold 0.0113 ns   (top alone 0.0392, 0.0229)
     func   FF   setup 0.1923 ns  hold 0.0022 ns   (top alone 0.2004, 0.0042)
     worst boundary: u_lane1 into the top at FF, 42.3 ps; u_flow into the top at FF, 42.8 ps
   PASS scan-shift-cme_top_b: 24 chains shifted a walking one and a random stream
   PASS measures-cme_top_b: 8 limits met   (25,085 cells, SLVT 5.4%, hold buffers 0.55%,
                                            drop at the top's vias 1.39% / 1.42%, with the worst
                                            partition 2.06% / 1.97%)

Flat timing's columns of the top's own slack had read the A top's report for the B stepping
too; the script now reads the B report (the figures above are from the run after that change).

Release runs, hand-offs and CI
------------------------------

``signoff run ... --release`` on both partitions in both steppings: SIGNOFF PASS (29, 29, 30 and
30 passed with the record check; lane-release-2, flow-release-2, lane-b-release-2,
flow-b-release-2). The top was not run with ``--release``, since its ``ir`` item is open in
both steppings and a release allows nothing open. ``make handoff-cme_lane handoff-cme_flow``,
the same with ``STEPPING=b``, and ``make handoff-cme_top`` in both steppings wrote the hand-off
views under ``build/handoff/``. CI was rehearsed on a clean clone beside the locked limits and
with an empty HOME, at 9a187f5 and again at 562e87e: ``.ci/run`` returned 0 both times (about
20 minutes), its only FAIL line the expected bad scan-ports case.

What is not done
----------------

* The top is signed off in neither stepping: the ``ir`` item stays open as 'tool:' (VDD 1.91%,
  VSS 2.43% at the lanes' own feed nodes in both steppings, against 1.75%).
* No figure comes from one ``make signoff`` from an empty build folder: the lane's and the top's
  B ECOs were taken up from saved rounds with settings added between rounds, so a rebuild from
  the committed files may take other rounds than these.
