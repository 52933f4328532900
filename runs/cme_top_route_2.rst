Top, second routed pass
=======================

The first top route stood at 4 violations from its 11th iteration to its 37th and was stopped
(``runs/cme_top_route_1.rst``). Two of them were the ``axi_clk`` pin on M5 with a neighbouring
pin on the next track (24 nm), which the clock root's double-spacing rule breaks; the router
cannot move a pin. The other two were top wires ending beside a partition's edge. For this
pass:

* ``flow/cme_top/pins.tcl`` places ``clk`` and ``axi_clk`` first, each on an M5 track, and
  keeps every other pin three tracks away from them.
* The top's detailed route ends at iteration 14 (``route_end_iteration`` in
  ``flow/settings.tcl``); what is left is read from its DRC report.
* The top was synthesized, placed and routed against the partitions' final views of the
  previous pass (the lane of ``runs/cme_lane_route_1.rst`` and the flow partition's routed
  database), not their global-route views.

Stages at four threads, detailed route at eight, on the RTL of commit c49fdcf:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (SS)
     - TNS
     - hold WNS
     - note
   * - placed
     - 18,000
     - +7.5 ps
     - 0
     - +22.3 ps
     - ideal clocks
   * - detours, chains
     - 18,190
     - +8.0 ps
     - 0
     - +22.5 ps
     -
   * - trees
     - 18,847
     - -48.5 ps
     - -1,864 ps
     - -28.7 ps
     - clk allows for the partitions' insertion delays
   * - repair after the trees
     - 19,722
     - -0.7 ps
     - -0.7 ps
     - +5.0 ps
     -
   * - global route
     - 19,722
     - -32.8 ps
     - -1,006 ps
     - -0.2 ps
     - no overflow, no repair on routed parasitics
   * - detailed route, extracted
     - 19,722
     - -46.8 ps
     - -2,578 ps
     - -2.5 ps
     - 3 router violations after 1 h 35 min

The detailed route went from 10,691 violations after the first iteration to 3 after the 11th;
each first iteration took 20 to 25 minutes. The 3 left are spacing between a top wire's end
and a partition's abstract, whose obstruction covers the whole block on M1 to M6::

   Metal Spacing  net in_data[121] / u_lane0       M4  (133.944, 104.736)
   Metal Spacing  u_lane1 / net u_match_merge/_1437_  M2  (276.467, 115.974)
   Metal Spacing  u_flow / net net9922             M2  (144.707, 94.374)

The clock pins' violations are gone. Whether the three edge cases are real in the merged GDS is
for the DRC of the top's whole run to say.

ECO and final
-------------

The ECO stage (``flow/eco.tcl``) took the 25 worst setup paths a round at the top
(``eco_paths_per_round``; one a round, as for the partitions, would have read the SPEF again
for each of several hundred paths) and swapped 399 cells to a faster Vt flavour in 3 rounds:
setup -46.8 to +10.9 ps on the flow SDC, hold unchanged at -2.5 ps at FF (it repairs no hold),
SLVT share 0.7% to 1.7%. The first attempt stopped on a path that starts at a port
(``get_pins`` of ``seg_flow[1]``); ports are now skipped.

The GDS merges the lane's GDS of the previous pass, whose views the top was placed against, and
the flow partition's signed-off GDS. The M9 feed points (``signoff/cme_top.sources.toml``,
written by ``flow/cme_top/power_sources.tcl``) are 27 points on 16 straps for VDD and 32 on 17
for VSS.

Whole sign-off
--------------

``signoff run signoff/cme_top.toml -j 6 -D lane=SNAPSHOT --record``, where the snapshot holds the
previous lane's LEF, Liberty views and GDS, since the lane was being rebuilt beside it. Many
pending rows written before the top had a final database no longer had anything failing under
them and failed for that; the list has been rewritten from this run. What failed on its own::

   OPEN  structure   fail constant_output: s_axi_bresp[0], s_axi_rresp[0] not listed
   OPEN  electrical  fail slew/func/SS: 74 pins over; worst wire10380/A 0.2965 ns (at most 0.2)
   OPEN  slack       fail setup/func/SS: -0.079936 ns, scan_in[13] to u_lane3/scan_in[1]; 6 of 7616 endpoints miss
                     fail hold/func/FF: -0.002508 ns, u_dispatcher/in_offset[15] to u_ingress/beat_q[10]/SI; 2 of 7616
   OPEN  gatesim     fail synth/test=review and final/test=review: ERROR cycle 2995: start while resident:
                     old stream: CNT_RESTORE rose by 4255239332, expected 1
   OPEN  routing     fail rules/Metal_Spacing/M2: 2; rules/Metal_Spacing/M4: 1 (the router's three)
   OPEN  ir          fail drop/VDD: 9.0641 % (at most 1.75), 63.4 mV at u_lane3; drop/VSS: 8.9781 %

Design, bench, coverage, equivalence, rtl, LVS, grid, power, corners, parasitics, clocks,
constraints, crossings, placement and mutants passed.

In ``test=review`` every counter rose by the same 4,255,239,331 (plus one for the restore). By
reading the bench, ``start_case`` compares the counters with ``counter_mark`` at its first
``expect_steps``, and nothing in ``test_review`` or ``init_dut`` sets the mark before it, so the
comparison depends on the simulator's initial value of a bench variable. That has not been
confirmed by a run; the bench is unchanged.

The DRC deck ran on 168 of the die's 840 windows (84 minutes at six jobs) and passed; the
``levels`` check failed on the lane's run, which is OPEN. The verdict::

   SIGNOFF FAIL cme_top (not signed off): 5 passed; failed: size, equiv, rtl, crossings, placement,
   macros, grid, antenna, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
   exceptions, goals, record; open: gatesim, structure, routing, ir, slack, electrical, levels

Every check in the ``failed`` list failed only on a pending row that had nothing left under it.

Measures (``make measures-cme_top``)::

   SLVT share of cells                   1.7% (336 of 19722)                  <= 28%     PASS
   hold buffer area                      0.74% (281 buffers, 20.5 um2)        < 10%      PASS
   clock axi_clk at SS                   insertion 334.47 to 385.92 ps, skew 51.46 ps
   clock clk at SS                       insertion 150.04 to 387.57 ps, skew 237.53 ps
   IR drop VDD, top and worst partition  9.064% + 0.481% = 9.545%             <= 2.5%    FAIL
   IR drop VSS, top and worst partition  8.978% + 0.460% = 9.438%             <= 2.5%    FAIL
   FAIL measures-cme_top: IR drop VDD, top and worst partition, IR drop VSS, top and worst partition
