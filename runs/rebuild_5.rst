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
