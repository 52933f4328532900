=====================================================================
Four RTL faults mended, scan enable timed, every level rebuilt
=====================================================================

The build folder was empty at the start of this pass, so every database below was built again
from the committed files. Four faults in the RTL were mended first, each with a bench case that
failed on the RTL before the mend and passes after it. The shift mode now times ``scan_en``, and
``make signoff`` builds and judges the B stepping too. The machine has 15 cores; routing and the
ECOs ran at 8 threads, the B ECOs at 7, sign-off runs at 4 to 6.

RTL faults and their bench cases
--------------------------------

Each case was run with ``signoff run signoff/cme_top.toml --only design,bench`` on the RTL
before its mend (the bench case committed alone) and after it.

=========================== ====================================== ===============================
fault                       before the mend                        after
=========================== ====================================== ===============================
first byte of a restored    ``first byte of a new flow sampled 18  17, report 17, first byte after
flow one register late      cycles after its beat, expected 17``;  it 18; restored 17, resident 16
                            report 18, first byte after it 19      (``+test=latency``)
AXI reset left a waiting    CLASS_MAP0 took effect after the       class map, table and flow table
core-side write in place    drain; CLEAR swept the table (STATUS   unchanged (``+test=axi_reset``)
                            read 6, expected 3)
lane loader one edge behind CLASS_MAP15 answered SLVERR with       SLVERR leaves the old word at
the top's reset             ``rst_n`` 4 edges after its address,   every offset 0 to 12
                            yet its new classes stepped            (``+test=core_reset``)
no move into an idle slot   five flows 2.502 bytes a cycle with    4.000 for five, six and seven
                            every slot used (six 3.000, seven      flows at ``LANE_CONTEXTS`` 8
                            3.499); sixteen flows of 32 bytes      and 2 (``+test=workload``);
                            2.301                                  4.000 (``+test=switch10``)
=========================== ====================================== ===============================

The latency cases count to the edge at which the east pins sample the record, as the interface
defines latency; the bench had counted to the edge that loads the east register, one fewer, and
so read 17 where the record left at 18. The lane's context cache now passes a load for the
window slot from its input register straight to the normalizer. Its first version failed three
runs (``tables``, ``stress``, ``core_reset``): a segment of one or two bytes can end in the cycle
its load arrives, and the load then overwrote the segment's result in the slot. The segment's
write now wins. ``core_reset`` then failed in the bench itself (``no free flow at index 253 of
way 0``): with the new timing the earlier traffic had taken that index, so ``sweep_after_reset``
now empties the table with a core reset before it picks its flows.

At ``LANE_CONTEXTS`` 2 (a copy of the sources outside the repository), ``+test=switch10`` still
fails with sixteen flows of 10-byte segments at 3.08 bytes a cycle before and after the
dispatcher's mend, and the protocol run's way-3 cases assume more than two slots a lane. Neither
is mended.

Function checks after the four mends (``--only lock,design,bench,mutants,coverage``, each
level):

.. code-block:: text

   cme_lane  PASS bench 15 of 15, coverage 3 of 3, mutants 2 of 2
   cme_top   PASS bench 16 of 16, coverage 3 of 3, mutants 2 of 2
   cme_flow  PASS bench 15 of 15, coverage 3 of 3, mutants 2 of 2

Mutant survivors
~~~~~~~~~~~~~~~~

The mutant runs above left 14 survivors. The protocol run's held save in way 1 had drifted: at
its fixed gap of 20 cycles no save was held, so the top's mutant 26 (a stuck bit of way 1's
write data) passed. The case now sweeps the gap from 15 to 21 cycles and catches it (top: 28 of
30, control 18 of 20). For the other 13 no case at the pins was found. The reasons, from probes
in a scratch copy of the bench that looked inside the design (not committed):

=========== ================================================================================
mutant      why no case at the pins sees it
=========== ================================================================================
lane 4      slot 6's state clock inverted: the state changes half a cycle early, and a read in
            that cycle takes the DFA's bypass
lane 8      ``sts_idle`` stuck at 1: the top's idle flag rises one or two cycles sooner, and the
            interface gives no fixed response time
lane 20     a take of zero with one pending ``%`` needs a one-byte window that is not a
            segment's end, which legal beats never give
lane 28,    ``pending_percent`` forced: the state follows only a refused escape whose next byte
top 28      is not a hex digit, and both then take one byte
lane 106    ``empty`` wrong only while the dispatcher still counts the segment, so the top's idle
            term is low anyway
top 6       lane 1's ``rec_offset`` without reset: visible only after a reset shorter than the
            four cycles the interface requires
top 94      ``read_pointer[3]`` stuck at 0: the pointer wraps at 5, so the mutant is equivalent
top 104     slot 0's read select stuck at 1: later slots override it, so it is equivalent
flow 16     release cancel never fires, since a release names an entry its own flow holds
flow 91,    ``load_way`` enable stuck at 1: the lane copies it only with ``load_valid``, from
flow 106    the same lookup
flow 104    sweep index bit 1 inverted: every sweep starts with no save waiting, so it covers
            all 256 entries
=========== ================================================================================

Top 94 and 104 are equivalent by reading the RTL; the others are listed as survivors without a
better test.

Partitions: one make from an empty build folder
-----------------------------------------------

``make -j2 final-cme_lane final-cme_flow`` was started at ccfc860 (the lane's mends) and ran
every stage from its rules. Its sign-off runs came after the merge of the shift-mode
constraints (b9fbf85), which only sign-off reads.

=================== ============ ============
stage ends (UTC)    lane         flow part.
=================== ============ ============
synth               16:22        16:22
grt                 16:31        16:32
route (0 viol.)     17:27        16:45
eco                 18:25        17:02
final and views     18:28        17:05
=================== ============ ============

=========== ======== ========= ========== ======== ===========================================
database    setup    hold FF   data pins  worst    next step
            (ps)     (ps)      >124 ps    slew
                               at SS      (ps)
=========== ======== ========= ========== ======== ===========================================
lane eco_0  +18.15   -0.38     335        189.3    round 0: 604 added, 7 resized, 4 moved;
                                                   every net routed along its guides (58 min)
lane eco_1  +18.04   +5.45     115        188.5    clean
flow eco_0  -13.86   +2.62     633        224.4    round 0: 175 added, 24 resized, 3 moved
flow eco_1  -11.93   +7.10     93         139.2    40 cells to a faster flavour
flow eco_2  +12.37   +7.10     93         139.2    clean
=========== ======== ========= ========== ======== ===========================================

The lane's worst setup path now runs through the new load bypass (``u_context_cache/load_slot[2]``
to ``u_input_buffer/feed_offset[30]``, +18.0 ps), and it meets with more margin than the lane of
the earlier pass (+7.6 ps).

.. code-block:: text

   $ signoff run signoff/cme_lane.toml -j 4 --record --out build/signoff/cme_lane
   slack setup/func/SS 0.018042 ns, u_context_cache/load_slot[2]$_DFF_P_/QN to u_input_buffer/feed_offset[30]$_DFF_P_/D
   slack setup/shift/SS 3.1925 ns, rst_n to u_loader/write_valid$_DFF_P_/D
   slack hold/shift/FF 0.005453 ns, u_class_map/g_word[25].word[11]$_DFF_P_/QN to u_class_map/g_word[19].word[11]$_DFF_P_/SI
   ir drop/VDD 0.67086 % (at most 0.75), drop/VSS 0.54271 %
   SIGNOFF PASS cme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   $ signoff run signoff/cme_flow.toml -j 4 --record --out build/signoff/cme_flow
   figures: ... setup_slack_ns=0.012371 hold_slack_ns=0.007103 timed_endpoints=18575 exceptions=1
   SIGNOFF PASS cme_flow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``scan_en`` free in the shift mode the flow partition's timed endpoints went from 15,204
(flow-signoff-9) to 18,575, and its exceptions from 2 to 1. Our own checks on both partitions
pass: scan shift (4 chains each), measures (7 limits each; hold buffers 8.46% lane, 5.80% flow
partition), abstract and SRAM paths. The lane's static drop rose from 0.43% to 0.67% on VDD,
within its 0.75%; the workload run is longer and fuller than before, and the cause was not read
further.

Flow partition B stepping
-------------------------

``make b-cme_flow`` was clean after 2 rounds: 116 cells added (0.56%), 2 moved, setup +5.98 ps,
hold +3.38 ps over 10 ps at FF, worst transition 124.9 ps. ``signoff run
signoff/cme_flow_b.toml``: SIGNOFF PASS, 29 passed (flow-b-signoff-3). measures-b, scan-shift-b
and sram-paths-b pass (worst hold into an SRAM 3.86 ps at FF).

Lane B stepping (not finished)
------------------------------

``make b-cme_lane`` on the lane's A database ran three rounds, about 50 to 58 minutes each:

=========== ======== ========= ========= ======== =========================================
database    setup    hold FF   pins over worst    changes of the round after it
            (ps)     (ps)      125 ps    slew
=========== ======== ========= ========= ======== =========================================
eco_0       +18.04   +0.45     83        188.5    67 added, 267 resized, 2 moved
eco_1       +5.15    +1.33     18        183.8    37 added, 51 resized
eco_2       +13.05   +2.93     8         187.5    11 added, 29 resized
eco_3       +9.51    +3.23     5         177.2    (round 3 stopped, see below)
=========== ======== ========= ========= ======== =========================================

Round 3 was stopped at 21:42 so that the top's sign-off had the machine; the lane's B stepping
therefore has no final database and no sign-off in this pass.

The worst pin is the same in every round: ``u_class_map/_3826_/B``, an AND3x1 input on a net of
one load driven by an OA33x2 (L flavour), 177 to 188 ps at SS. OA33x2 is the largest cell of its
family, so a resize cannot mend it, and the rounds did not buffer it. A buffer at that driver,
or the R flavour, is the next step; neither was run.

Top A stepping
--------------

``make final-cme_top`` ran at a138dae (RTL of 727223d) on the partitions' final views, with
``-o`` on the partitions' finished files. Synthesis ended at 18:30, global route at 18:48 (setup
-51.1 ps by the flow's estimate), and detailed routing took 19 iterations to 0 violations
(20:23), where the last 33 sat in one spot of M2 to M4 near (175, 109) um. The ECO:

=========== ======== ========= ========= ======== ===========================================
database    setup    hold FF   pins over worst    next step
            (ps)     (ps)      200 ps    slew
=========== ======== ========= ========= ======== ===========================================
eco_0       -85.90   -3.29     70        282.1    round 0: 860 added, 558 resized, 253 moved
eco_1       -53.89   +6.65     22        241.0    round 1: 276 added, 45 resized, 21 moved
eco_2       -18.05   +7.65     0         189.9    479 cells to a faster flavour, no wire changed
eco_3       +37.82   +7.65     0         189.9    clock swap of the settings' 7 branch buffers
eco_4       +37.82   +7.65     0         189.9    clean after 4 rounds
=========== ======== ========= ========= ======== ===========================================

The worst paths before the ECO ran from the ingress's head index (``u_ingress/head_index_q``)
to the dispatcher's beat registers (``u_dispatcher/in_data[424]``), as on the earlier top.
Scan shift (24 chains), four-state and scan-ports pass on the final netlist.

Flat timing of the top (``make flat-timing``) meets setup and hold in both modes (setup +12.4 ps
at SS inside ``u_flow``, hold +5.5 ps at FF inside the lanes) but fails its boundary skew:

.. code-block:: text

   boundary top -> u_lane0 at SS: skew -51.6 ps, over the 48.5 ps limit
   boundary u_flow -> u_lane0 at SS: skew -52.2 ps, over the 48.5 ps limit
   boundary u_lane3 -> u_flow at SS: skew -55.9 ps, over the 48.5 ps limit
   FAIL flat-timing: boundary top -> u_lane0 at SS: skew -51.6 ps, over the 48.5 ps limit (and 2 more)

The ECO's clock swap takes the branch buffers that the earlier top's tree needed to SLVT
(``u_lane1``, ``u_lane2``, ``u_lane3``). On this tree ``u_lane0``'s registers are now the late
ones against the top and ``u_flow``, and ``u_flow``'s against ``u_lane3``. The swap list must be
read again from this tree's arrivals; that and the ECO taken up from eco_3 were not run.

.. code-block:: text

   $ signoff run signoff/cme_top.toml -j 10 --record --out build/signoff/cme_top
   slack setup/func/SS 0.037821 ns, seg_flow[6] to u_dispatcher/head_half_q[10]$_DFF_P_/D
   slack hold/func/FF 0.007655 ns, u_dispatcher/g_lane_slots[1].pointer[3] to .../pointer[0] (SI)
   slack setup/shift/SS 5.5422 ns, scan_en to u_core_registers/high_q[75]$_SDFF_PN0_/SE
   ir drop/VDD 1.9084 %, drop/VSS 2.432 % (at most 1.75) [open: tool: ...]
   SIGNOFF OPEN cme_top (not signed off): 28 passed; open: ir

``make measures-cme_top`` reads 1.39% (VDD) and 1.42% (VSS) at the top's vias beside the lanes'
feed columns, and 2.06% and 1.97% with the worst partition's own drop; hold buffers 0.56%, SLVT
5.2%. The CI was rehearsed on a clean clone at f667805 beside the locked limits and with an empty HOME:
``.ci/run`` returned 0 in about 20 minutes, its only FAIL line the expected bad scan-ports case.
