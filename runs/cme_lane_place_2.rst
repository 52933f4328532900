Lane placement 2
================

The lane from the rewritten input buffer through detailed placement: floorplan from the plan,
SRAM row, pins, taps, power grid, scan flops, timing-driven global placement, repair and
detailed placement. Timing is the flow SDC at the slow corner with its derates and
uncertainty, clocks ideal.

.. code-block:: text

   PLAN cme_lane: scan netlist 3668.5 um2, DFA 132.2 um2, channels 10.87 um, front end 56.07 um, die 149.04 x 95.04 um
   SCAN cme_lane: 4753 flops replaced by scan flops
   STAGE gpl wns_ps=-244.3 tns_ps=-64602.0 cells=26455 cell_area_um2=3720.3
   STAGE repair wns_ps=0.1 tns_ps=0.0 cells=26582 cell_area_um2=3738.5
   STAGE placed wns_ps=-6.7 tns_ps=-11.7 hold_ps=15.5 cells=26582 cell_area_um2=3738.5 slvt_pct=1.2
   PASS utilization: 53.8% (3738.5 um2 of cells over 6955.2 um2 placeable), target 54% -2/+4
   Total          1709431        237141           13.87%             0 /  0 /  0

The worst path after detailed placement, 19 levels, for the RTL owners:

================== ==================================================================
start              ``u_input_buffer/feed_slot[0]``
through            slot select in ``u_context_cache`` (fanout 34, 74 and 46 after
                   buffering), chunk count decrement in ``u_normalizer`` (an OR chain of
                   six levels), back into the slot's state in ``u_context_cache``
end                ``u_context_cache/chunk_count[3][22]`` D
arrival            914.9 ps against 908.2 ps required, slack -6.7 ps
================== ==================================================================

The slot's chunk state is read, decremented and written back in one cycle through three
units. It meets after repair and loses 7 ps in legalization, so it will be the first path to
fail once the clock tree and wires are real.

=========================== =============== ===============
figure                      after repair    after legalization
=========================== =============== ===============
WNS                         +0.1 ps         -6.7 ps
TNS                         0               -11.7 ps
hold WNS (ideal clocks, SS) not read        +15.5 ps
cells                       26,582          26,582
SLVT share                  1.2%            1.2%
global route overflow       not run         0 (M2 27%, M3 26%, M4 9%, M6 8%)
=========================== =============== ===============

The whole lane, synthesis included, took 11 minutes on four threads. Not checked here: hold
at the fast corner, the clock tree, scan chains (unstitched), routing and IR drop.

Later run on the clock-gated RTL
--------------------------------

The RTL owners added clock gates to the lane (76 after synthesis), and the lane was placed
again on that RTL (lane-place-3 in the table):

.. code-block:: text

   CELLS cme_lane: 20370 standard cells, 5305 flops, 76 clock gates, 4 macros, 2930.7 um2
   PLAN cme_lane: netlist with scan and port buffers 3358.3 um2, DFA 131.8 um2, channels 10.87 um, front end 51.75 um, die 142.58 x 90.74 um
   STAGE placed wns_ps=31.7 tns_ps=0.0 hold_ps=15.0 cells=20496 cell_area_um2=3355.1 slvt_pct=0.0
   PASS utilization: 53.6% (3355.1 um2 of cells over 6260.1 um2 placeable), target 54% -2/+4

The die is now 90.74 um high, 42 steps of the 2.16 um grid plus 24 nm, with the macros one
step above the south edge, so the top comes out near 2.2:1. The slot-state path above now
meets by 31.7 ps (``u_input_buffer/feed_slot[1]`` to
``u_context_cache/g_slot[2].slot_chunk_state[0]``, 19 levels).
