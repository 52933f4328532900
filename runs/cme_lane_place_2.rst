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
