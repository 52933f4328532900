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
