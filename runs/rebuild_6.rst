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
