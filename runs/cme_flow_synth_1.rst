Flow partition synthesis 1 and 2
================================

A first synthesis of ``cme_flow`` was run as soon as its RTL was in, to try the settings.
It mapped with LVT, RVT and SLVT together.

.. code-block:: text

   CELLS cme_flow: 16411 standard cells, 2810 flops, 4 clock gates, 4 macros, 2045.2 um2
   FLAVOURS cme_flow: LVT 21.7%, RVT 34.1%, SLVT 44.2%
   Time spent: 91% 2x opt_mem_priority (1537 sec), 4% 2x abc (72 sec), ...

Two findings followed:

- The speed script takes SLVT wherever it is faster at equal area, so 44% of the cells came
  out SLVT, over the 28% allowed. Synthesis now maps with LVT and RVT only. The placement
  stages load SLVT as well, so repair_timing swaps to it on failing paths alone (1.2% of the
  lane's cells after repair).
- Yosys spent 25 of its 28 minutes in ``opt_mem_priority`` on the reserved-bit array of
  ``cme_flow_lookup``, inferred as a memory with many write ports. The RTL owners had changed
  that module by the second run.

Second run, LVT and RVT, on the current RTL:

.. code-block:: text

   CELLS cme_flow: 15924 standard cells, 3365 flops, 4 clock gates, 4 macros, 2254.0 um2
   FLAVOURS cme_flow: LVT 51.6%, RVT 48.4%, SLVT 0.0%

=================== ============ ============
figure              run 1        run 2
=================== ============ ============
cells               16,411       15,924
SLVT share          44.2%        0%
synthesis time      26 min       1 min 32 s
=================== ============ ============

The plan's estimate is 19,000 cells, so the partition is 16% under it.
