=====================================================================
Top boundary skew closed, B steppings of every level, release runs
=====================================================================

The databases of runs/rebuild_3.rst were kept: the partitions' A databases of commit 89027b3,
the lane's B database of 0c035ce and the top's A database of 1488f51 with the constraints of
edbed77. This run took the top's ECO up again for its clock swap, built the flow partition's B
stepping again with the in-place hold repair, built the top's B stepping for the first time,
ran each configuration's sign-off with ``--release``, and built the hand-off views. The
machine has 15 cores; the ECOs ran at 7 or 8 threads, sign-off runs at 4 to 6.

Top: boundary skew
------------------

Flat timing had failed its boundary skew measure on 8 boundaries of the east lanes (worst
55.6 ps against 48.5 ps, top into ``u_lane3`` at SS). A probe of the top's last ECO database
traced each partition's clock pin back to the clock port's buffer (SS, arrival at each
buffer's output):

=========== ============================================== ==============
clock pin   branch                                         arrival (ps)
=========== ============================================== ==============
u_lane0     branch_1 L 80.2, branch_2 L 121.7, delay       151.1
u_lane1     branch_1 L 85.7, branch_2 L 126.9, delay       156.2
u_lane2     branch_1 SL 74.2, branch_2 L 115.9, branch_3 L 155.0
u_lane3     branch_1 L 85.4, branch_2 L 124.4, branch_3 SL 163.9
u_flow      branch_1 L 85.6, branch_2 L, three delays      201.3
=========== ============================================== ==============

``u_lane3``'s pin came 12.8 ps after ``u_lane0``'s, and ``u_lane1``'s 5.1 ps. The ECO's clock
swap (``eco_clock_swaps`` in flow/settings.tcl), which resizes listed clock buffers to a
faster flavour of the same footprint once the database is clean, now also takes
``u_lane3``'s branch_1 and branch_2, ``u_lane1``'s branch_1 and branch_2 and ``u_lane2``'s
branch_2 to SLVT. No wire changes. The ECO was taken up at round 4
(``ECO_RESUME=4 tclsh flow/eco.tcl`` at 9848da7):

.. code-block:: text

   ECO CLOCK SWAP u_lane3_clock_branch_1_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 85.4 to 79.3 ps
   ECO CLOCK SWAP u_lane3_clock_branch_2_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 118.2 to 113.2 ps
   ECO CLOCK SWAP u_lane1_clock_branch_1_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 85.8 to 79.6 ps
   ECO CLOCK SWAP u_lane1_clock_branch_2_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 120.3 to 115.5 ps
   ECO CLOCK SWAP u_lane2_clock_branch_2_cell: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, output 115.9 to 110.6 ps
   ECO eco_5 setup_ps 34.26 hold_slow_ps 23.49 hold_fast_ps 7.98 slew_misses 0 data_slew_misses 144 worst_slew_ps 174.4 drc 0
   ECO clean after 5 rounds

Setup at the top fell from +39.4 to +34.3 ps, since paths into the faster lanes lost the
time. The final stage, the GDS and the feed points were then built again by hand
(``flow/final.tcl``, then make with ``-o`` on everything before it).

Flat timing (``make flat-timing``), mean register clock arrival at SS and the worst boundary
skew, launch less capture:

=================== ============= ============= ========================================
                    before (SS)   after (SS)    after (FF)
=================== ============= ============= ========================================
arrival top         398.1         398.1         246.6
arrival u_lane1     407.8         397.4         253.6
arrival u_lane3     414.6         403.6         261.6
top to u_lane3      -55.6         -44.6         -45.6
u_lane3 to top      +55.6         +44.6         +45.9
u_flow to u_lane1   -50.2         -39.7         -29.8
u_flow to u_lane0   -45.3         -45.1         -27.8
top to u_lane2      -47.0         -41.5         -39.7
setup SS, hold FF   +7.6, +5.4    +7.6, +5.4    
=================== ============= ============= ========================================

.. code-block:: text

   PASS flat-timing: setup and hold met in func, shift at SS, FF, boundary skew within limit
   RESULT func SS 0.0076 0.0000 0.0194 0
   RESULT func FF 0.2006 0.0000 0.0054 0
   RESULT shift SS 6.2764 0.0000 0.0235 0
   RESULT shift FF 6.5622 0.0000 0.0066 0

The worst boundary is now 45.9 ps (``u_lane3`` into the top at FF), 2.6 ps under the limit;
``u_flow`` into ``u_lane0`` stays at 45.1 ps at SS, since ``u_lane0``'s branch was not changed.

Top sign-off at 9848da7 (top-signoff-14):

.. code-block:: text

   $ signoff run signoff/cme_top.toml -j 6 --record --out build/signoff/cme_top
   OPEN  ir           0 of 2 items passed, 586 s
         fail drop/VDD: 1.8971 % (at most 1.75), 13.3 mV at u_lane3 (363.984, 47.727) [open: tool: ...]
         fail drop/VSS: 2.4194 % (at most 1.75), 16.9 mV at u_lane1 (363.984, 148.473) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1175 s
   figures: ... cell_area_um2=3208.1 wire_length_um=3.7497e+05 power_mw=158.78 period_ns=0.9697 setup_slack_ns=0.03426
   SIGNOFF OPEN cme_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The ``ir`` item was tried again and reads the same. The mutant run names survivors 6, 29, 94
and 103, the four of runs/mutants_top.rst; it passes its bar. Our checks on this database:
``make scan-shift-cme_top`` (24 chains), ``four-state``, ``scan-ports`` and
``measures-cme_top`` (21,888 cells, SLVT 3.9%, hold buffers 0.53%, IR 1.381% / 1.415% at the
top's vias, 1.807% / 1.826% with the worst partition) pass, each read from this run's folder.

Flow partition: B stepping rebuilt
----------------------------------

``make b-cme_flow`` (``-o`` on the A database and views) at the scripts of 0c035ce stopped in
its first round:

.. code-block:: text

   ECO ROUND eco_0: 6 hold buffers under 4 ps, 5 made HB2xp67_ASAP7_75t_R/HB3xp67_ASAP7_75t_R, 0 taken back
   [WARNING STA-0366] port 'g_way\[0\].u_way/u_sram/u_macro/wd_in\[80\]' not found.
   [ERROR STA-2200] get_property object is null.

The flavour step looked each missing endpoint up again by its name with every bracket escaped,
which suits a flop's flattened name (``load_data\[137\]$_DFFE_PP_``) but not an SRAM's bus pin.
It now keeps the timer's own pin object for each endpoint (flow/eco_hold_swap.tcl, 9848da7).
The same make at 9848da7:

=========== ======== ========= ======== ======== ================================================
database    setup    hold FF   pins     worst    round
            (ps)     (ps)      >125 ps  slew
=========== ======== ========= ======== ======== ================================================
eco_0       +10.93   +2.32     157      148.5    110 added, 26 resized, 1 moved
eco_1       +8.97    +2.57     19       126.2    37 added, 18 resized
eco_2       +15.22   +2.81     35       140.6    16 added, 21 resized
eco_3       +13.46   +3.37     0        122.0    clean
=========== ======== ========= ======== ======== ================================================

==================================== ================================= =================================
figure                               before (flow-b-signoff-1)         after (flow-b-signoff-2)
==================================== ================================= =================================
cells added, moved (limit 3%)        182 (0.90%), 1                    163 (0.80%), 1 (0.005%)
setup at SS                          +10.0 ps                          +13.5 ps
hold at FF, over 10 ps               +3.2 ps                           +3.4 ps
worst transition (limit 125 ps)      123.6 ps                          122.0 ps
hold buffers (``measures-b``)        5.68%                             5.59%
sign-off                             PASS, 29 passed                   PASS, 29 passed
==================================== ================================= =================================

``make measures-b-cme_flow`` (7 limits), ``scan-shift-b-cme_flow`` (4 chains) and
``sram-paths-b-cme_flow`` (4 SRAMs, worst hold 3.37 ps at FF, worst setup 16.53 ps at SS) pass.
