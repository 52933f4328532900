Choice of LANE_CONTEXTS
=======================

``LANE_CONTEXTS`` sets the flow contexts that each lane caches in flops, and with them the
dispatcher's directory at the top (four lanes times that many slots). We synthesized the lane
with the flow's own ORFS synthesis (``make synth-cme_lane``, slow corner, LVT and RVT) and the
top's own logic with Yosys (flat, RVT SS Liberty, the partitions as black boxes) at four values,
on the RTL of commit "Lane: byte buffer ahead of the decoder".

.. code-block:: text

   CELLS cme_lane: 17483 standard cells, 4705 flops, 58 clock gates, 4 macros, 2509.2 um2   (2)
   CELLS cme_lane: 18252 standard cells, 4904 flops, 64 clock gates, 4 macros, 2611.1 um2   (4)
   CELLS cme_lane: 19524 standard cells, 5105 flops, 70 clock gates, 4 macros, 2803.7 um2   (6)
   CELLS cme_lane: 20370 standard cells, 5305 flops, 76 clock gates, 4 macros, 2930.7 um2   (8)

============== =========== =========== ======================= =================
LANE_CONTEXTS  lane cells  top's own   distance from the plan  placed in all
                           cells       (21,000 and 11,000)     (flow at 17,300)
============== =========== =========== ======================= =================
2              17,483      7,769       6,748                   95,000
4              18,252      9,342       4,406                   99,700
6              19,524      10,908      1,568                   106,300
8              20,370      12,558      2,188                   111,300
============== =========== =========== ======================= =================

The flow partition does not depend on the setting (about 17,300 cells after placement, against
19,000 planned). Six contexts come nearest the plan: the top lands within 1% of its 11,000 and
the lane 7% under its 21,000. Eight would bring the lane within 3% but put the top 14% over,
with a 32-entry directory compare in the dispatcher's one-cycle decision. We set
``LANE_CONTEXTS`` to 6. The top-level bench passes all its runs at 6 (it is written for any
value from 2 to 8).

Not done here: the top's count comes from a quick flat synthesis, not the flow's hierarchical
one, and the placed figures of every level at 6 are in ``runs.csv``.
