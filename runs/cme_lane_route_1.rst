Lane global route and the class map's clock gates
==================================================

The lane's detailed route had not ended in two earlier runs of over an hour each. We went
back to its global route to find why, at four threads on the stage databases of this pass.

The class map keeps its 256 entries in 32 words of 32 flops, each word behind its own clock
gate. The placer interleaves the words bit by bit, since bit k of every word feeds the same
lookup mux, and puts most of the class map (3,219 of the lane's 17,022 cells, 571 of its
2,789 um2) into the two DFA channels, beside the macros' pins. With every word spread over the
same area, the tree builder put all 32 gates and the roots of their 32 subtrees side by side,
and the first global route found one gcell beside S2 with 212 wires against room for 20::

   violation type: Vertical congestion
     srcs: ... u_class_map/g_word[13].word_clk u_class_map/g_word[7].word_clk ...
     comment: capacity:20 usage:212 overflow:192
     bbox = (63.8400, 60.9900) - (64.4100, 61.5600)

The router's extra iterations removed the overflow with detours, and the repairs on routed
parasitics then met nets hundreds of microns long: write data into banks 0 and 1 at 847 ps
of slew, the class map's clock pins at 328 ps, setup at -83.8 ps and 1,498 more hold
buffers than after the tree. 322 nets have pins on both sides of the S1 and S2 pair, 73 of
them clock nets of the class map's subtrees.

.. list-table::
   :header-rows: 1

   * - variant
     - after the tree
     - global route
     - result
   * - as planned
     - WNS -22.2 ps, clock slew 90.6 ps
     - one gcell at 212 of 20, 10 extra iterations
     - WNS -83.8 ps, hold -3.3 ps, clock slew 328 ps
   * - class map fenced into the front end, beside S3
     - WNS -148.3 ps, registers 50 ps later, clock slew 149 ps
     - GRT-0229, 5,247 congested gcells over S1 and S2
     - front end too full, logic spilled over the macros
   * - word gates driving their flops directly, as tree leaves
     - clock slew 285 ps with ICGx5
     - not reached
     - hold repair ran out of buffers (RSZ-0060)
   * - word gates spread over their own flops before the tree (kept)
     - WNS -22.2 ps, clock slew 90.6 ps
     - two gcells one over, then 17 extra iterations after repair
     - WNS -100.2 ps, hold -199.8 ps, one word's clock pins at 747 ps

Spreading the gates removed the hotspot, so it is kept in the tree stage, but the class map
still spans both channels and its subtrees and write data still cross the S1 and S2 pair.
The fix belongs in the plan: the class map needs a place of its own (each word whole in one
channel, or one gate for the map with word enables), and the channels need room for the
hold buffers of the SRAM inputs and the front end for those of the ports (about 1,900 of the
3,499 hold buffers after the tree stand within 10 um of the port edge). None of these was
tried in this pass.

Detailed route and whole run
----------------------------

With the gates spread, detailed routing at eight threads ended in 2 h 13 min with no router
violation (1,245 after the first iteration, 723 of them in the front end and 459 in channel 2,
mostly on M2 and M3). The whole run (``signoff run signoff/cme_lane.toml --record``) passes
DRC, LVS, routing, the grid, IR drop, power, equivalence, crossings, the gate-level bench and
mutants, with setup at +18.4 ps. It fails where the crossing is::

   fail hold/func/FF: -0.113 ns, u_class_map/g_word[0].word[22] to u_class_map/g_word[29].word[22]/SI; 14 of 9156 endpoints
   fail pulse_width/func/SS: -0.016545 ns, u_class_map/g_word[29].word[30]/CLK; 6 of 4267 endpoints
   fail slew/func/TT: 482.05 ps (at most 60), u_class_map/g_word[29].word[30]/CLK; 79 of 4267 pins over
   fail slew/func/SS: 21 pins over; worst u_dfa/g_bank[1].u_table/u_macro/wd_in[65] 0.5628 ns

and on the structure check, whose allow lists named save bit 16 where the netlist has bit 71
constant; the lists were corrected after the run. Scan shift passes on the final netlist
(chains of 1,066 and 1,067 flops), and ``make measures-cme_lane`` meets all six of its limits
(hold buffers 9.3% of cell area). Not done: the ECO that would repair word 29's subtree and the
21 slew pins, and a second whole run.
