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

Top: B stepping, first build
----------------------------

``make b-cme_top`` at 9848da7, with ``-o`` on the top's A database of this run, both
partitions' B databases, views and GDS, and the lane's B views of 0c035ce (their database had
not changed; the views would only be written again). The ECO reads the partitions' B views, the
flow SDC with the B margins, and closes toward 120 ps on every data net (125 ps less 4%).

=========== ======== ========= ======== ======== ===============================================
database    setup    hold FF   pins     worst    round
            (ps)     (ps)      >125 ps  slew
=========== ======== ========= ======== ======== ===============================================
eco_0       +29.48   +2.98     108      174.4    157 buffers in 131 nets, 10 HB swaps, 11 to R;
                                                 160 added, 9 moved
eco_1       +21.08   +3.49     28       194.8    70 added, 2 moved
eco_2       +9.01    +3.65     10       133.2    27 added, 5 moved
eco_3       +12.21   +4.00     8        145.2    stopped, taken up with far-load buffers (below);
                                                 40 added, 18 far-load
eco_4       +23.03   +3.90     7        129.7    31 added, 3 moved, 12 far-load
eco_5       +41.45   +3.56     7        127.7    16 added, 7 far-load
eco_6       +42.59   +3.65     2        135.1    stopped: not clean
=========== ======== ========= ======== ======== ===============================================

The A top's hold at FF (+8.0 ps over 5 ps) leaves +3.0 ps over 10 ps, so hold needed little:
the rounds turned 12 of A's hold buffers into HB2xp67 and 17 cells from L to R, and added one
hold buffer. The work was transition: A repaired the top's long nets to 200 ps, and 471 data
pins were over 120 ps on the B views at eco_0.

After rounds 0 to 2, repair_design left the same kind of net over 125 ps in each round: a
BUFx12f or BUFx16f west of ``u_flow`` driving a repeater above it, 93 um away (``wire10632/A``
194.8 ps at eco_1, ``wire10466/A`` 145.2 ps at eco_3). Its estimate of such a net is shorter
than the route, which goes round the corner of ``u_flow``. The ECO's far-load step, which puts
a buffer halfway to such a net's late loads, had been left out of the B top with the A top's
reason (the A top's far-load buffers on nets into a lane were halved again each round, and its
setup fell). Those paths had 57 ps of setup or more, so the B top now takes the step (9db44b7),
and the ECO was stopped in round 3 and taken up there (``ECO_RESUME=3``). The misses fell to
7, 7 and 2, but each round, which routes every net again along its guides, moved other nets
over 125 ps by a few ps (``u_dispatcher/_12280_/A2`` 126.2 ps at eco_5, none of them at
eco_4). At eco_6 two pins were over: ``u_flow/disp_req_flow[5]`` at 135.1 ps and
``place7671/A`` at 127.9 ps.

The ECO was stopped at eco_6 so that its sign-off could run in this session: a round takes 28
to 31 minutes here and the top's sign-off about 30. eco_6 was copied to ``eco.odb`` as the ECO
would have done, and make built the final database and GDS from it (``-o`` on ``eco.odb``).
344 cells were added and 19 moved against a limit of 656 (3% of 21,888).

Top B sign-off at 915d26f (top-b-signoff-1):

.. code-block:: text

   $ signoff run signoff/cme_top_b.toml -j 12 --record --out build/signoff/cme_top_b
   PASS  frozen       5 of 5 items passed, 104 s
   FAIL  electrical   11 of 13 items passed, 131 s
         fail slew/func/SS: 2 pins over; worst u_flow/disp_req_flow[5] 0.1351 ns (at most 0.125), place7671/A 0.1279 ns (at most 0.125)
         fail slew/shift/SS: 2 pins over; worst u_flow/disp_req_flow[5] 0.1351 ns (at most 0.125), place7671/A 0.1279 ns (at most 0.125)
   PASS  slack        30 of 30 items passed, 132 s
   OPEN  ir           0 of 2 items passed, 466 s
   figures: ... cell_area_um2=3268.2 ... setup_slack_ns=0.042592 hold_slack_ns=0.003651 ... cells_added_pct=1.5709 cells_moved_pct=0.086766
   SIGNOFF FAIL cme_top_b (not signed off): 28 passed; failed: electrical; open: ir; not applicable: antenna, rebuilt, faults, record

The two pins and their slews are the ECO's own eco_6 figures. The ``ir`` item is pending for
the B top with the A top's reason (signoff/pending), since the grid is frozen; it reads
1.90% / 2.42%. Clock slew at TT is 16.5 ps, no clock cell was resized, and the frozen check
passes with 344 added (1.57%) and 19 moved (0.087%).

================================ ============================================= ==========
check                            result                                        verdict
================================ ============================================= ==========
make scan-shift-b-cme_top        24 chains shifted                             PASS
make measures-b-cme_top          22,232 cells (6,850 buffers), SLVT 3.9%,      PASS
                                 hold buffers 0.52%, IR 1.382% / 1.416% at
                                 the vias, 1.804% / 1.827% with the worst
                                 partition
make flat-timing-b               func: setup +13.5 ps SS, hold +3.2 ps FF;     PASS
                                 shift +6,269 ps, hold +3.7 ps FF; boundary
                                 skew at most 48.4 ps (u_flow into u_lane0 at
                                 SS) against 48.5 ps
================================ ============================================= ==========

``make flat-timing-b`` is new (915d26f): the flat timing check with ``FLAT_STEPPING=b`` reads
every level's B sign-off run and the top's B constraints (hold uncertainty 10 ps, transition
125 ps). Run before the top's B sign-off existed, it failed on the missing netlist
(``ERROR build/signoff/cme_top_b/layout/final.v is missing``). Its boundary skew of 48.4 ps is
0.1 ps under the limit, on the same pair as in A (``u_flow/u_lookup/load_data[311]`` into
``u_lane0/u_context_cache/load_data[23]``, 45.1 ps in A): the lane's B database clocks its
registers later than A's, a mean of 405.0 ps against 403.3 ps at SS, and ``u_lane0``'s branch
at the top was not swapped. It is the first boundary to watch in any further B change.

Release runs
------------

``signoff run --release`` on each configuration, each in a folder of its own
(``--out build/signoff_release/NAME``), at 717faec. A release run compares its figures with
the record, so it cannot take ``--record`` itself (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, on the first try for the lane).

================ ============================================================== =============
configuration    verdict                                                        run
================ ============================================================== =============
cme_lane         SIGNOFF PASS, 29 passed (record compared: 15 of 15)            lane-release-1
cme_flow         SIGNOFF PASS, 29 passed                                        flow-release-1
cme_lane_b       SIGNOFF PASS, 30 passed                                        lane-b-release-1
cme_flow_b       SIGNOFF PASS, 30 passed                                        flow-b-release-1
cme_top          SIGNOFF FAIL, 29 passed, failed: ir (nothing may be open)      top-release-1
cme_top_b        not run: its sign-off fails on electrical                      -
================ ============================================================== =============

These are release runs of the present databases, not release 1.0: no database here comes from
one ``make signoff`` from an empty build folder at one commit.

Hand-off views
--------------

``make handoff-NAME`` (``STEPPING=b`` for B), with ``-o`` on the databases so that make does
not build the levels again, wrote GDS, database, netlist, LEF, Liberty and SPEF at SS, TT and
FF (each view in a session of its own), SDC of each mode, the pin order, the sign-off report and
its summary under build/handoff/NAME/a and b, for both partitions in both steppings and for the
top in both. The lane's B views came out with a register clock insertion of 280.1 ps at SS,
212.2 ps at TT and 174.2 ps at FF, one corner a session. Each summary records the SHA-256 of
the database and GDS that its report judged.

Not run
-------

* One ``make signoff`` from an empty build folder, and so release 1.0. Its longest chain here
  is the lane to its views (about 2.5 hours), the lane's B ECO (2.5 hours), the top's B ECO
  (3 hours in this run) and the top's B sign-off (30 minutes).
* The top's B ECO past eco_6, with a wider slew margin or a last round that repairs only the
  nets over the limit.
* ``--release`` for ``cme_top_b``.
* The top strap over each lane's centre column for the ``ir`` item.
