=====================================================================
Top closed on its own ECO, and the lane's B stepping rebuilt
=====================================================================

The partitions' A databases of runs/rebuild_2.rst (commit 89027b3) were kept. This run changed
the top's RTL and constraints, rebuilt the top on those partitions' views, and ran the lane's
B ECO again with a hold repair that works in place.

Top: why the rebuilt top's ECO did not converge
-----------------------------------------------

The top's ECO was first started again from its routed database of runs/rebuild_2.rst, with the
far-load rule off. Its first round went the wrong way (eco_0 -82.98 ps, eco_1 -94.54 ps at SS).
The worst path was ``u_dispatcher/in_data[19]`` into ``u_lane3/in_data[19]``:

.. code-block:: text

   444.15 ^ u_dispatcher/in_data[19]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   ...
   866.40 v wire11163/Y (BUFx12f_ASAP7_75t_R)     41.05 fF
   996.93 v wire10450/Y (BUFx12f_ASAP7_75t_R)    130.53 ps
  1059.76 v detour_17410246/Y (BUFx4_ASAP7_75t_L)
  ...
  1202.43 v u_lane3/in_data[19] (cme_lane)        slack -94.54

The dispatcher had one set of beat registers (173 bits) for all four lanes, so each of those
nets ran from the west channel's mouth, where the placer put the register, to the four corners
of the top: down the west channel, round ``u_flow`` and down the east channel to ``u_lane3``'s
pins at y = 19 um. Of 45 endpoints that failed, 34 were this group. The fix is in the RTL:
each lane has its own copy of the beat registers, marked ``keep`` since synthesis merges
identical registers (a check without it lost 519 of the 692 flops). The copies hold the same
values in the same cycles, so latency is unchanged. The top's bench passed (16 of 16, mutants
2 of 2), a formal comparison of the old dispatcher, its beat outputs copied four times, with the
new one proved 4,737 points equal, and the change is finding 17 of the design review.

Top: rebuilt at 1488f51
-----------------------

``make final-cme_top`` rebuilt the top from synthesis on the partitions' views (with ``-o`` on
the partitions' databases and views, whose inputs' content had not changed), at 4 threads to
routing and 8 from it.

=========== ====== ============= ============ ========== ======================================
stage       ends   WNS (ps, SS)  TNS (ps)     cells      note
=========== ====== ============= ============ ========== ======================================
synth       23:56                             16,543     3,443 flops (2,924 before)
gpl         00:02  -9.6          -24.5        18,501
placed      00:03  +11.5         0            19,283
cts         00:10  -18.0         -81.4        20,896     -38.4 ps in runs/rebuild_2.rst
grt         00:12  -41.3         -2,038       20,896     12.60% usage, no overflow
route       00:40                                        0 violations
eco         01:35  +39.39        0            21,888     clean after 4 rounds
final       01:38                                        GDS, feed points
=========== ====== ============= ============ ========== ======================================

The ECO's own timing (``ECO TIMING`` lines of build/cme_top/eco_N_slow.log and _fast.log):

=========== ======== ========= ======== ======== ==========================================
database    setup    total     hold FF  worst    next step
            (ps)     (ps)      (ps)     slew
=========== ======== ========= ======== ======== ==========================================
eco_0       -84.02   -3,337.6  -0.88    273.1    round 0: 752 added, 453 resized, 163 moved
eco_1       -82.81   -1,044.8  +6.71    264.9    round 1: 240 added, 93 resized, 30 moved
eco_2       -3.27    -3.27     +7.98    174.4    202 cells to a faster flavour
eco_3       +40.26   0         +7.98    174.4    the two listed clock buffers to SLVT
eco_4       +39.39   0         +7.98    174.4    clean
=========== ======== ========= ======== ======== ==========================================

At eco_0 the worst path was ``scan_in[12]`` into ``u_lane3/scan_in[0]`` in one ``clk`` cycle
(-84.0 ps). All scan inputs enter the south edge west of ``u_flow`` and all scan outputs leave
east of it, so the east lanes' inputs and the west lanes' outputs go round ``u_flow``, which no
buffering fits in a cycle. The specification gives the scan ports 30% of the shift period; in
mission mode ``scan_en`` is low and they carry no data. From eco_1 the flow SDC gives those
ports the shift period (ten ``clk`` cycles, five ``axi_clk`` cycles for chain 23) and the
mission-mode sign-off SDC drops their setup and keeps their hold. A new check,
``make scan-ports``, shows on the flat netlist that each scan input reaches only SI pins of
scan flops whose SE pin ``scan_en`` drives, and that each scan output is driven only by a
chain's last flop:

.. code-block:: text

   SCAN_IN 24 ports, 24 endpoints, 24 scan flops reached at SI, 194 buffers and inverters between
   SCAN_EN 24 of 24 scan flops reached at SI have SE driven from scan_en and low under scan_en = 0
   SCAN_OUT 24 ports driven by 24 scan flops, 133 buffers and inverters between
   PASS scan-ports: 24 scan_in ports end only on SI of 24 scan flops held by scan_en, 24 scan_out ports each driven by one scan flop

It fails on five bad netlists in tests/cases/scan_ports (``make check-scan-ports-cases``, in CI).
At eco_1 the worst group was ``u_ingress/head_index_q`` into ``u_lane3``'s beat copies
(-82.81 ps, 30 endpoints): the placer stood those copies beside ``u_lane3``'s pins, so their data
came round ``u_flow``, while their paths into the lane had 515 ps to spare. Round 1 buffered the
head register's select tree and closed it to -3.27 ps, and the flavour swaps did the rest. A
detours-stage step that moves such copies to the channel's mouth was written and tried on the
placed database, and then left out, since the ECO had closed without it.

Top: sign-off and our checks
----------------------------

.. code-block:: text

   $ signoff run signoff/cme_top.toml -j 6 --record --out build/signoff/cme_top       (at edbed77)
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 20 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_lane3.scan_in[3] (clk)
   FAIL  levels       0 of 2 items passed
         fail cme_lane: build/signoff/cme_lane/report.json says PASS, but changed since: rtl/cme_dispatcher.sv, rtl/cme_top.sv
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 1.8971 % (at most 1.75), 13.3 mV at u_lane3 (363.984, 47.727) [open: tool: ...]
         fail drop/VSS: 2.4194 % (at most 1.75), 16.9 mV at u_lane1 (363.984, 148.473) [open: tool: ...]
   figures: ... cell_area_um2=3208.1 ... setup_slack_ns=0.039391 hold_slack_ns=0.007976 timed_endpoints=17828 exceptions=4 excepted_endpoints=48
   SIGNOFF FAIL cme_top (not signed off): 26 passed; failed: crossings, levels; open: ir

A false path makes an input asynchronous to the crossing search, so the scan data ports are now
listed as a crossing of scheme ``other`` with their reason. Both partitions' A runs were
repeated at 558d76c for the levels check (both SIGNOFF PASS, 28 passed, the same figures), and
the top's run was repeated there:

.. code-block:: text

   $ signoff run signoff/cme_top.toml -j 6 --record --out build/signoff/cme_top       (at 558d76c)
   PASS  crossings    3 of 3 items passed
   PASS  levels       2 of 2 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF OPEN cme_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record The ``ir`` item was tried again on
this grid: the check reads the same 1.90% and 2.42% at the lanes' own nodes, and our measure
reads 1.38% and 1.42% at the top's vias beside them. It stays pending as 'tool:'.

=========================== =================================================== ==========
check                       result                                              verdict
=========================== =================================================== ==========
make scan-shift-cme_top     24 chains shifted a walking one and a random stream PASS
make four-state             no unknown control output after reset               PASS
make scan-ports             (above)                                             PASS
make measures-cme_top       21,888 cells (6,506 buffers), SLVT 3.9%, hold       PASS
                            buffers 0.53%, IR 1.381% / 1.415% at the vias,
                            1.807% / 1.826% with the worst partition
make flat-timing            setup +7.6 ps SS, hold +5.4 ps FF (func); shift     FAIL
                            +6,273 ps; boundary skew over 48.5 ps on 8
                            boundaries, worst top into u_lane3 -55.6 ps at SS
=========================== =================================================== ==========

The measures and flat timing read a copy of the first sign-off run's folder
(``CHECK_SIGNOFF=build/signoff_snap``), since the second run was emptying its own. Both runs
are of the same database.

Flat timing meets setup and hold in both modes. Its boundary skew measure fails on the east
lanes: ``u_lane3``'s clock pin is reached late against the top's registers (top into
``u_lane3`` -55.6 ps, ``u_lane3`` into the top +55.6 ps, ``u_flow`` into ``u_lane3`` -54.2 ps
at SS) and ``u_lane1``'s by up to 50.2 ps. The ECO's clock swap speeds up one branch buffer of
``u_lane2`` and one of ``u_lane3``, which the top before this rebuild needed. Swapping the other
branch buffers of ``u_lane3`` and ``u_lane1`` to SLVT (about 5 ps each) is the next step; it
was not run, since the top's sign-off takes 45 minutes here.

Lane B stepping with hold repaired in place
-------------------------------------------

The lane's first B ECO added about 365 BUFx2 for hold, and its hold buffers came to 10.32% of
cell area against under 10%. On its start database 249 endpoints missed the 4 ps hold target at
FF. A probe showed that 203 of them were scan hops from one clock gate's leaf group to another's,
a flop's QN straight into the next flop's SI, and that 94 of the A stepping's hold buffers lay
on missing paths. Each round now first turns those buffers into HB2xp67 (the same five sites,
about 6 ps more at FF) and takes every cell on a remaining path, the launching flop included,
from the L to the R flavour of the same footprint, each swap taken back if it costs setup, slew
or another input's hold (flow/eco_hold_swap.tcl). On the probe, 249 missing endpoints fell to 14
with setup unchanged.

``make b-cme_lane`` (with ``-o`` on the A database) at 0c035ce:

=========== ======== ========= ======== ======== ================================================
database    setup    hold FF   pins     worst    round
            (ps)     (ps)      >125 ps  slew
=========== ======== ========= ======== ======== ================================================
eco_0       +7.61    +0.40     70       136.8    44 HB swaps, 189 to R; 94 added, 2 moved
eco_1       +7.36    +1.65     39       131.8    28 HB swaps, 62 to R; 22 added
eco_2       +14.84   +3.02     3        125.5    7 HB swaps, 17 to R; 13 added
eco_3       +9.14    +3.37     10       127.2    4 HB swaps, 13 to R; 20 added
eco_4       +16.08   +3.22     0        122.9    clean
=========== ======== ========= ======== ======== ================================================

149 cells were added and 2 moved against a limit of 695 (3% of 23,175), where the first B ECO
added 500. Its sign-off and measures are in the table below.

=============================== ================================================ ==========
check                           result                                           verdict
=============================== ================================================ ==========
signoff run cme_lane_b.toml     29 passed; frozen: 0.642% added, 0.0086% moved;  PASS
                                setup +16.1 ps, hold +3.2 ps at FF
make measures-b-cme_lane        hold buffers 9.67% (4,611, 336.2 um2), SLVT      PASS
                                0.9%, 23,323 cells, utilization 65.5%
make scan-shift-b-cme_lane      4 chains shifted                                 PASS
make sram-paths-b-cme_lane      worst hold 5.59 ps at FF, setup 89.80 ps at SS   PASS
=============================== ================================================ ==========

The hold buffers' share fell below A's 9.70% because few buffers were added and the swapped
cells keep their area. No lane B hand-off was built.

Not run
-------

* The top's B stepping: it needs this top's final database and both partitions' B views, and
  was not started.
* The flow partition's B database was built by the scripts before the in-place hold repair, so
  ``make b-cme_flow`` at this commit would build it again.
* One ``make signoff`` from an empty build folder; release 1.0.
