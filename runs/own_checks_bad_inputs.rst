Own checks on bad inputs
========================

Each check that the project writes was made to fail once, on a copy of its input outside the
repository, with the commands that ``make`` runs. The passing runs on the real inputs are in the
level records.

four-state
----------

A copy of the RTL with the reset of ``s_axi_bvalid`` taken out of ``rtl/cme_axi_slave.sv``
(``python3 scripts/four_state.py --views rtl --root COPY``)::

   rtl: UNKNOWN cycle 1: seg_ready 0 match_valid 0000 awready 0 wready 0 bvalid x bresp 00 arready 0 rvalid 0 rresp 00
   ...
   rtl: 605 cycles with an unknown control output, 0 reads timed out
   FAIL four-state: rtl: 605 cycles with an unknown control output, 0 reads timed out

The same command on the repository's RTL::

   PASS four-state: no unknown control output after reset (rtl 841 cycles, 5 reads)

scan-shift
----------

A copy of the flow partition's final netlist (after the Vt-swap ECO) in which one scan flop's
``SI`` takes the net of the next flop's ``SI``, so that 15 flops fall off chain 0
(``python3 scripts/scan_shift.py cme_flow --build COPY``)::

   cme_flow chain 0: chains.txt (841 flops) and the netlist (826) differ at position 330
   cme_flow: 15 scan flops are on no chain, first g_queue[0].u_queue/entry_data[0][11]$_DFFE_PP_
   chains (length, ~ inverted): 0:826, 1:842, 2:842, 3:842
   FAIL scan-shift-cme_flow: cme_flow chain 0: chains.txt (841 flops) and the netlist (826) differ at position 330 (and 1 more)

This input stops at the chain trace, before the shift simulation; a chain that is whole but
shifts wrong was not built as a bad input.

outline (floorplan check)
-------------------------

The top's floorplan check run on the lane's pins database
(``DESIGN=cme_top CHECK_DB=build/cme_lane/pins.odb openroad -exit scripts/check_floorplan.tcl``)::

   FAIL outline: 131.784 x 90.744 um, frozen 410.454 x 196.83 um

On each level's own database it passes, for example the top's placed database::

   PASS outline: 410.454 x 196.83 um, frozen 410.454 x 196.83 um

outline ratio, die area and partner pins (floorplan check)
----------------------------------------------------------

The top's placed database as built fails the ratio, since its outline of 410.454 x 196.83 um
was frozen before the ratio joined the check
(``DESIGN=cme_top CHECK_DB=build/cme_top/placed.odb openroad -exit scripts/check_floorplan.tcl``)::

   FAIL outline ratio: 2.085:1 (410.454 x 196.83 um), planned 2.15 to 2.25
   PASS die area: 80790 um2, goal at most 85500 um2

The die area fails on the top's placed database read as a lane
(``DESIGN=cme_lane CHECK_DB=build/cme_top/placed.odb``), and on the lane's own database in a
copy of the repository whose lane limits file has no ``die_area_um2`` goal::

   FAIL die area: 80790 um2, goal at most 12100 um2
   FAIL die area: 11959 um2, no die_area_um2 maximum read from signoff/cme_lane.limits.toml

For the partner pins, two copies of the top's placed database were made. In the first,
``u_lane2`` is moved 1.08 um north. In the second, the flow partition's pins
``lane2_load_data[0]`` and ``lane2_load_data[1]`` trade nets, so that only those two pairs
are misaligned::

   FAIL partner pins u_flow-u_lane2: 270 pin pairs, offset mean 1.080 um, worst 1.080 um (ctx_load_data\[256\]), 270 over 0.096 um or on other layers ...
   FAIL partner pins u_flow-u_lane2: 270 pin pairs, offset mean 0.014 um, worst 1.872 um (ctx_load_data\[256\]), 2 over 0.096 um or on other layers {ctx_load_data\[256\] 1.872 um M4/M4} {ctx_load_data\[257\] 1.872 um M4/M4}

On the top's placed and final databases every partner pin stands exactly opposite its
partner::

   PASS partner pins u_flow-u_lane2: 270 pin pairs, offset mean 0.000 um, worst 0.000 um (ctx_load_data\[256\]), 0 over 0.096 um or on other layers
   PASS partner pins u_flow-u_lane3: 270 pin pairs, offset mean 0.000 um, worst 0.000 um (ctx_load_data\[384\]), 0 over 0.096 um or on other layers
   PASS partner pins u_lane0-u_lane2: 1 pin pairs, offset mean 0.000 um, worst 0.000 um (net11777), 0 over 0.096 um or on other layers
   PASS partner pins u_lane1-u_lane3: 1 pin pairs, offset mean 0.000 um, worst 0.000 um (net8700), 0 over 0.096 um or on other layers
   INFO partner pins: nets between partitions on edges that don't face, 2 clock nets left out: u_flow-u_lane0 81, u_flow-u_lane1 75, u_lane0-u_lane2 8, u_lane1-u_lane3 7

The clock is not a partner net. Lanes 2 and 3 take ``clk`` at y 65.68 um on their port edges,
and the flow partition on its north edge, 40.1 um higher. A pin moved onto another layer was
not built as a bad input.

measures
--------

A copy of the flow partition's sign-off power table (``power/instances.tsv``) in which the total
power of flow-table macro ``g_way[0]`` reads 3.5 mW, against its 3 mW budget, with the rest of the
sign-off folder as it was
(``python3 scripts/measures.py cme_flow --signoff COPY``)::

   power of g_way[1].u_way/u_sram/u_macro  0.202 mW     <= 3 mW    PASS
   ...
   FAIL measures-cme_flow: power of g_way[0].u_way/u_sram/u_macro

flat-timing
-----------

A copy of the sign-off folders in which the top's SS parasitics are cut off after their first
2 MB (``SIGNOFF_DIR=COPY sta -exit scripts/flat_timing.tcl``); the SS sessions stop reading
them::

   Error: 1670 .../cme_top/parasitics/SS.spef line 79116, syntax error
   func SS: the session failed, see .../func.SS.log
   func SS: no result, see .../func.SS.log
   FAIL flat-timing: func SS: the session failed, see .../func.SS.log (and 7 more)

Since commit 2b65caa the check also sets aside drivers whose net has no load (the flow
partition's 128 unused SRAM read bits), and counts the rest of the unannotated drivers by their
owner. A copy of the folders of the third top pass in which the lane's SS parasitics lack one
net (``*D_NET *1``, the lane's ``_00_``, driven by ``reset_n``) fails on it in both SS
sessions::

   UNANNOTATED u_lane0/reset_n$_DFF_P_/QN   (and the same in u_lane1 to u_lane3)
   ANNOTATION 1668 unannotated drivers listed, 1536 of them drive no net, 128 a net with no load
   func SS: 4 drivers have no parasitics
   FAIL flat-timing: func SS: setup -0.0993 ns, hold 0.0120 ns (and 4 more)

The check fails on the real folders too, on setup and hold (``runs/flat_timing_1.rst``,
``runs/flat_timing_2.rst``); a passing run has not been seen.

SRAM interface paths and the B stepping's checks
------------------------------------------------

``make sram-paths-NAME`` fails on a missing SPEF, on a level whose database is not built, on a
SPEF cut between two nets (an unannotated loaded driver), on a SPEF cut mid-line (STA-1670), and
on a database whose SHA-256 is not the one that the sign-off run's report lists for its input
(runs/sram_paths_1.rst). ``make measures-b-cme_lane`` failed before the lane's B database was
built::

   FAIL measures-cme_lane_b: cannot measure: build/cme_lane/b/final/cme_lane.odb is missing
