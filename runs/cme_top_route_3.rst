Top, third routed pass: on the second lane, with a denser upper grid
=====================================================================

The second routed top (``runs/cme_top_route_2.rst``) was placed against the previous lane's views
and GDS, so its ``levels`` check could not pass, and its whole run left setup -79.9 ps (scan
inputs into lane 3), hold -2.5 ps, 74 slew misses, a static drop of 9.1% and a failing
``test=review`` at gate level. For this pass, on commit 2b65caa:

* ``flow/pdn.tcl``: each rail's M8 and M9 straps every 6.4 um (were 25 um), since M8 and M9
  carry no signals.
* ``flow/cme_top/power_sources.tcl``: a bump's pad is taken as 16 um square and feeds every
  strap of its rail under it, at points 1.6 um apart along the pad (570 points from 27 VDD
  bumps, 840 from 32 VSS bumps, on the 50 um lattice as before).
* ``constraints/cme_top/flow.sdc``: the scan inputs keep one clk cycle in the flow, as in
  mission-mode sign-off, where the partitions' views give their ``scan_in`` pins a setup check;
  only ``scan_en`` keeps the shift multicycle. That multicycle guides only the flow's repair:
  the sign-off SDCs have none, and time ``scan_en`` at the shift clock in shift mode (worst shift
  setup +6.3 ns at SS in this run) and hold it low by case analysis in mission mode.
* ``flow/settings.tcl``: at the top, slew repaired to 80 ps (``slew_margin`` 60, was 125 ps) and
  a hold margin of 12 ps (was 5).
* ``tb/cme_tb.sv``: ``test_review`` marks the counters before its first counter check.

The top was built again from synthesis against the lane of ``runs/cme_lane_route_2.rst`` and
the signed-off flow partition; stages at four threads, detailed route at eight.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (SS)
     - TNS
     - hold WNS
     - note
   * - placed
     - 21,583
     - -0.1 ps
     - -0.1 ps
     - +22.9 ps
     - 4,336 buffers on 2,194 nets for slew (80 ps goal)
   * - detours, chains
     - 21,773
     - -6.2 ps
     - -6.2 ps
     - +23.1 ps
     -
   * - trees
     - 22,426
     - -109.5 ps
     - -4,832 ps
     - -31.7 ps
     -
   * - repair after the trees
     - 23,887
     - -15.1 ps
     - -123 ps
     - +11.7 ps
     - 1,064 slew buffers, 409 hold buffers
   * - global route
     - 23,887
     - -26.8 ps
     - -766 ps
     - +6.8 ps
     - no overflow; 6 slew misses, worst 444 ps
   * - detailed route, extracted
     - 23,887
     - -64.1 ps
     - -1,637 ps
     - -0.6 ps
     - 23 router violations, 1 h 54 min
   * - ECO (Vt swaps)
     - 23,887
     - -1.6 ps
     - -1.6 ps
     - -0.6 ps
     - 934 cells swapped, SLVT 6.1% to 9.1%

Setup and hold in this table are the flow's own timing on its SDC. Cell area grew from 2,758
to 3,207 um2 against the second pass, nearly all of it slew buffers.

Detailed route
--------------

The router went from 12,206 violations after its first iteration to 145 at the 8th, 60 at the
11th and 23 at the 13th and 14th, where the stage ends. All 23 stand where top wires meet a
partition's corner: 17 at the left seam beside ``u_lane0`` and ``u_lane2`` (x = 133.9 to
136.1 um, y = 88.6 to 105.4 um) and 6 at ``u_flow``'s top right corner (265.3 to 265.7 um,
105.6 to 105.9 um). Eleven are shorts, five of them between two top nets (for instance
``in_data[53]`` and ``in_data[56]`` on M3). The previous route left 3.

The cause read from the views: the second lane's abstract blocks M1 to M6 from 0.391 um of its
edge (``RECT 0.391 0 131.784 90.653``), where the first lane's blocked from 1.08 um
(``RECT 1.08 0 131.784 90.464``). The second lane has wires in the margin between its core
and its edge, and ``write_abstract_lef -bloat_occupied_layers`` blocks each layer over the
bounding box of all its shapes, so the channel at each lane's pin edge lost 0.69 um, and the
seams' corners, where the most top wires turn into the lanes' pins, no longer route clean. The
denser slew buffering adds wires in the same seams.

Whole sign-off
--------------

``signoff run signoff/cme_top.toml -j 12 --record`` on the final database and GDS of this pass
and the lane's and flow partition's final views and GDS (the runs below). Before it,
``--only ir,lvs`` to a folder of its own gave the same IR and LVS results as the whole run.

What failed or stayed open (each item from the run's report)::

   FAIL  drc         rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (135.59, 104.36); stock blocks have none
                     (the deck ran on 168 of the die's 840 windows)
   OPEN  routing     the router's 23 violations, in 12 items by rule and layer (shorts on M2 to M6, spacing,
                     end-of-line on M3, cut spacing on V4), at the left seam and u_flow's corner
   OPEN  lvs         shorts: in_data[118] to in_data[71], in_data[11] to in_offset[5], in_data[31] to in_offset[25],
                     net7205 to net7513, in_data[53] to in_data[56]
   OPEN  slack       setup/func/SS: -0.005756 ns, scan_in[13] to u_lane3/scan_in[1]; 1 of 7616 endpoints miss
   OPEN  electrical  slew/func/SS: 55 pins over; worst wire14382/A 0.631 ns, wire14040/A 0.2647 ns
   OPEN  ir          drop/VDD: 2.2954 % (at most 1.75), 16.1 mV at u_lane3; drop/VSS: 7.7491 %, 54.2 mV at clkbuf_0_clk
   OPEN  levels      cme_lane: build/signoff/cme_lane/report.json says OPEN

Lock, size, design, structure, equivalence, placement, bench, parasitics, crossings, corners,
coverage, grid, macros, gatesim (24 items, ``test=review`` included), exceptions, clocks,
constraints, power, rtl, mutants and goals passed. Hold passes at every corner (+3.3 ps at FF).
The verdict::

   SIGNOFF FAIL cme_top (not signed off): 22 passed; failed: drc; open: routing, ir, lvs, slack,
   electrical, levels

The pending list had rows for routing, lvs, slack, electrical, ir and levels when the run
started; the DRC marker, which stands at the router's cut-spacing violation, got its row after
the run, which has not been repeated. The rows for electrical and slack were given the run's
figures after it.

``wire14382`` and ``wire14383`` are a pair of the resizer's buffers 150 um apart, at
(143.0, 44.8) and (266.9, 70.2), either side of ``u_flow``: its net goes over the partition, on
M7, and read 444 ps at global route and 631 ps after extraction.

Measures (``make measures-cme_top``)::

   SLVT share of cells                   9.1% (2172 of 23887)                  <= 28%     PASS
   hold buffer area                      0.93% (409 buffers, 29.8 um2)         < 10%      PASS
   clock axi_clk at SS                   insertion 355.98 to 411.31 ps, skew 55.33 ps
   clock clk at SS                       insertion 140.68 to 413.96 ps, skew 273.28 ps
   IR drop VDD, top and worst partition  2.295% + 0.481% = 2.776%              <= 2.5%    FAIL
   IR drop VSS, top and worst partition  7.749% + 0.460% = 8.209%              <= 2.5%    FAIL

``make scan-shift-cme_top`` passes on all 24 chains and ``make four-state`` passes on the final
netlists (``runs/flat_timing_2.rst``).

Static IR drop
--------------

VDD dropped 2.30% (16.1 mV at ``u_lane3``; average drop 1.1 mV), against 9.06% in the second
pass: the denser M8 and M9 straps and the bump pads took out most of it. VSS dropped 7.75%,
54.2 mV at ``clkbuf_0_clk`` (205.8, 106.4), and all 842 instances over 20 mV of VSS drop stand
in the rows along the partitions' edges (y = 100 to 110 um, x = 153 to 409 um). Read in the
routed database: the core grid's M5 straps stop at the partitions' grid halo (0.54 um), so
above ``u_flow`` the VDD straps begin at y = 106.627 um and the VSS straps at 106.897 um, and
the VSS rail at y = 106.38 um, the first row's, has no via to any strap for the width of
``u_flow``; its cells are fed along the M1 and M2 rails from the ends. The cure is a grid halo
smaller than the rows' halo, so that the straps reach the first rail; not yet built.

A probe in OpenROAD on the final database (its own analysis, every M9 strap as a source, not
the sign-off check) put 30 mW on one lane and nothing elsewhere: the lane read 8.2 mV. Its
worst node read 92 mV at (205.5, 107.2), whichever lane drew, because the probe left the
resizer's buffers, whose Liberty it had loaded, at their default power; so the rails there are
weakly tied even from small currents. How the analysis spreads a partition's current over its
supply pins was not established.

Partitions' runs on the corrected bench
---------------------------------------

Since every level's bench is ``tb/cme_tb.sv``, both partitions' whole runs were repeated on
commit 2b65caa with their final databases unchanged: ``cme_flow`` SIGNOFF PASS (27 checks),
``cme_lane`` OPEN with 24 passed and the same three open checks and figures as in
``runs/cme_lane_route_2.rst``. Their recorded figures in ``runs/signoff.csv`` did not change.
