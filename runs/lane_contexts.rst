Choice of LANE_CONTEXTS
=======================

``LANE_CONTEXTS`` sets the flow contexts that each lane caches in flops, and with them the
dispatcher's directory at the top (four lanes times that many slots). We ran the flow's own
synthesis (``make synth-cme_lane`` and ``make synth-cme_top``, ORFS with read_slang, slow
corner, LVT and RVT, the partitions black boxes at the top) at four values, on the RTL of
commit "Lane: byte buffer ahead of the decoder". The flow partition does not depend on the
setting (15,924 cells at synthesis, 17,287 placed, against 19,000 planned).

.. code-block:: text

   CELLS cme_lane: 17483 standard cells, 4705 flops, 58 clock gates, 4 macros, 2509.2 um2   (2)
   CELLS cme_lane: 18252 standard cells, 4904 flops, 64 clock gates, 4 macros, 2611.1 um2   (4)
   CELLS cme_lane: 19524 standard cells, 5105 flops, 70 clock gates, 4 macros, 2803.7 um2   (6)
   CELLS cme_lane: 20370 standard cells, 5305 flops, 76 clock gates, 4 macros, 2930.7 um2   (8)
   CELLS cme_top: 10388 standard cells, 2092 flops, 0 clock gates, 5 macros, 1356.0 um2     (2)
   CELLS cme_top: 12312 standard cells, 2373 flops, 0 clock gates, 5 macros, 1606.2 um2     (4)
   CELLS cme_top: 14011 standard cells, 2654 flops, 0 clock gates, 5 macros, 1846.1 um2     (6)
   CELLS cme_top: 16016 standard cells, 2934 flops, 0 clock gates, 5 macros, 2089.5 um2     (8)

The plan has 21,000 lane cells, 11,000 top cells, 51,000 unique and 114,000 placed. The
three ways of measuring the distance do not agree:

======== ====== ====== ================ ================ =================
contexts lane   top    own cells off    unique cells     placed cells
                       the plan, summed (plan 51,000)    (plan 114,000)
======== ====== ====== ================ ================ =================
2        17,483 10,388 4,129            43,800           95,200
4        18,252 12,312 4,060            46,500           100,300
6        19,524 14,011 4,487            49,500           107,400
8        20,370 16,016 5,646            52,300           115,400
======== ====== ====== ================ ================ =================

(Unique and placed totals use the flow partition's 15,924 synthesized cells.)

Each extra pair of contexts adds about 900 cells to a lane and 1,900 to the top, where every
directory entry carries a 16-bit flow compare in the dispatcher's one-cycle decision. We set
``LANE_CONTEXTS`` to 6. It is nearest the plan in unique cells (3% under) and halfway between
the per-level and the placed measures, which favour 4 and 8. Eight would put the top 46% over
its plan with a 32-entry compare on its tightest path. The top-level bench passes all its runs
at 6 (it is written for any value from 2 to 8).

The placed figures of every level at 6 are in ``runs.csv``.
