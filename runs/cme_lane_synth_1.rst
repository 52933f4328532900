Lane synthesis 1
================

The first ORFS synthesis of ``cme_lane`` (read by read_slang, hierarchical, slow corner,
``LANE_CONTEXTS`` = 4, LVT and RVT, empty adder map, DFFHQx4 barred) counted its cells
before any placement.

.. code-block:: text

   CELLS cme_lane: 26011 standard cells, 4729 flops, 0 clock gates, 4 macros, 3312.2 um2
   FLAVOURS cme_lane: LVT 50.7%, RVT 49.3%, SLVT 0.0%

The lane is 24% over the plan's 21,000 cells. By unit (Yosys, cells including submodules):

===================== ======= ==========
unit                  cells   area (um2)
===================== ======= ==========
``u_input_buffer``    13,364  1,698.7
``u_class_map``       5,601   697.3
``u_context_cache``   3,592   460.8
``u_normalizer``      1,375   160.0
``u_dfa``             920     130.8
``u_lane_loader``     693     97.5
``u_record_stage``    357     49.7
``u_compactor``       95      16.0
===================== ======= ==========

The input buffer holds half of the lane. The lane has no clock gate, so every enabled
register (the buffer's beats, the 1,024 class-map flops, the context slots) takes a 2:1 mux
in front of its flop. The RTL owners have the figures. The floorplan is sized from the
netlist as it is, at 54% over placeable area, so the lane comes out wider than planned.

Synthesis took 1 min 45 s on four threads.

Later syntheses
---------------

The RTL owners rewrote the input buffer and added clock gates while the flow was being built.
The lane has been synthesized again with each change, with these counts:

============================== ======== ====== ============ ==========
RTL                            cells    flops  clock gates  area (um2)
============================== ======== ====== ============ ==========
first (this record)            26,011   4,729  0            3,312.2
first clock-gated              18,252   4,904  64           2,611.1
latest                         20,370   5,305  76           2,930.7
============================== ======== ====== ============ ==========

The latest lane is 3% under the plan's 21,000 cells.
