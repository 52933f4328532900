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
