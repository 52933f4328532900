Partition views against flat timing on paths into the lanes
============================================================

The sixth top passes setup at SS by +3.8 ps by its own timing after the ECO, where the
partitions are read by their views, and misses by -41.5 ps in flat timing on the same database
(``runs/eco_rounds_4.rst``). All four failing endpoints lie inside the lanes. This run finds why
the two disagree, changes how the views are written, and times the top's ``eco.odb`` again with
the new views.

Inputs: the top's ``eco.odb`` with its ECO SPEF (``eco_6``), read as the ECO's timing step reads
it (``flow.sdc``, slow corner); the flat sessions as in ``make flat-timing`` (the three levels'
sign-off netlists and SPEFs, ``func.sdc``); the partitions' ``final.odb``, from which the views
were written again. The lane's slow view came out of the unchanged ``flow/views.tcl`` as before.

Cause
-----

``write_timing_model`` leaves out the SDC's derates. A lane view written with the 5% derates
and one written after ``unset_timing_derate`` are identical. A lane session with the derates
(the view script's own) reports ``in_data[33]`` into ``u_input_buffer/input_data[33]``
(fall, ps)::

   with derates     data 213.06   clock at the flop 259.25   setup 16.94   margin -29.26
   without          data 202.92   clock at the flop 272.90   setup 16.94   margin -53.05
   view             setup_rising fall_constraint -53.04514

The model's setup value is the margin without derates. The top derates a view's delay arcs but
not its setup and hold arcs, so the lane's own input path goes without its late derate and its
clock tree without its early one. That is 16 to 24 ps on the paths below.

The model also times every input from an ideal edge, and its check arcs are scalars. The top
drives some lane pins slowly. ``place9281`` reaches ``u_lane1/scan_in[2]`` at 107 ps, and the
lane's first buffer then takes 55.6 ps in flat timing against 24.5 ps in the session that wrote
the view::

   flat      107.151   32.166 1192.813 v u_lane1/hold4300/A (BUFx2_ASAP7_75t_R)
              15.236   55.565 1248.378 v u_lane1/hold4300/Y (BUFx2_ASAP7_75t_R)
   writer      0.243    0.081  563.969 v hold4300/A (BUFx2_ASAP7_75t_R)
              10.672   24.482  588.451 v hold4300/Y (BUFx2_ASAP7_75t_R)

The launch side, the top's wires, the capture clock up to the lane pin, CRPR (5.29 ps on the
dispatcher paths, none from a port) and the uncertainty agree between the two sessions to
within 0.8 ps. The flat script is not at fault, and no view was written from another corner or
with a driving cell on its clock port.

Fix
---

``flow/views.tcl`` now corrects every input's setup and hold value after
``write_timing_model``, in the same session:

- Each data input is timed from an edge of the first clock with no latency
  (``set_input_delay 0``), so that no CRPR enters its slack. For this the view's SDC leaves out
  the flow SDC's input delays, as it already left out the driving cells. An input delay given
  with a reference pin cannot be replaced safely (the port budget procedure refuses it for
  another clock, since the timer can crash after such a delay is deleted), and that stopped
  the top's view. Every delay arc of the six partition views
  is the same without them.
- The input's worst setup and hold slack is taken with the SDC's derates at each of the kit's
  seven input transitions (5 to 320 ps), and once more without derates at an ideal edge, as
  the model was written.
- The difference is added to the model's value, and the view's scalar constraints become
  tables of the pin's transition.

A first version took the values from the slacks directly (the period less the setup slack, the
negated hold slack). Without derates it matched the model's own values to 0.0005 ps on all
1,320 arcs of the lane, and the final views equal it to 0.0006 ps. The correction also serves
the top's own view, which has two clocks and a multicycle path from ``scan_en`` (1,148 arcs at
SS, written once from ``eco.odb``). An input that reaches registers of both clocks gets its
worst path's correction on both arcs.

The lane's and the flow partition's views at SS, TT and FF were written so (1,320 and 1,844
arcs). Their delay arcs and mean register insertion are unchanged.

Paths into the lanes
--------------------

Setup at SS in ps. The flat columns are read off flat timing. The lane's share is the flat
data delay from the lane pin plus the flop's setup, less the capture clock from the lane's
clock pin to the flop, which is what the view's setup arc stands for.

.. list-table::
   :header-rows: 1

   * - path, lane pin
     - pin slew
     - lane data
     - lane clock
     - setup
     - lane share, flat
     - view arc, before
     - view arc, after
   * - ``scan_in[6]``, ``u_lane1/scan_in[2]``
     - 107.2
     - 121.2
     - 223.4
     - 15.5
     - -86.7
     - -130.9
     - -82.6
   * - ``u_dispatcher/in_data[33]``, ``u_lane3/in_data[33]``
     - 24.7
     - 220.7
     - 262.2
     - 16.9
     - -24.6
     - -53.0
     - -20.5
   * - ``u_dispatcher/in_offset[19]``, ``u_lane1/in_offset[19]``
     - 74.0
     - 226.3
     - 260.6
     - 16.1
     - -18.2
     - -62.5
     - -14.1
   * - ``u_dispatcher/in_data[24]``, ``u_lane3/in_data[24]``
     - 12.8
     - 185.7
     - 261.6
     - 17.0
     - -59.0
     - -82.3
     - -55.6
   * - ``u_table_loader/cfg_wr_data[7]``, ``u_lane2/cfg_wr_data[7]``
     - 18.1
     - 199.0
     - 263.7
     - 16.2
     - -48.5
     - -73.7
     - -44.5
   * - ``scan_in[1]``, ``u_lane0/scan_in[1]``
     - 56.1
     - 132.5
     - 234.7
     - 17.0
     - -85.3
     - -118.5
     - -81.2

Outside the lane the two sessions agree. Flat against the views (ps), with the uncertainty of
30 ps in both. A port's launch is the reference register's clock arrival plus the input delay,
and the flat pin arrival is taken at the lane's first cell, past the lane's own short wire:

.. list-table::
   :header-rows: 1

   * - launch
     - launch clock
     - data at the lane pin
     - clock at the lane pin
     - CRPR
   * - ``scan_in[6]``
     - 428.6 + 290.9 / 428.4 + 290.9
     - 1192.8 / 1192.5
     - 124.9 / 125.7
     - 0
   * - ``u_dispatcher/in_data[33]``
     - 436.9 / 436.9
     - 1132.1 / 1131.4
     - 137.0 / 137.2
     - 5.29
   * - ``u_dispatcher/in_offset[19]``
     - 443.0 / 443.0
     - 1092.0 / 1091.9
     - 124.9 / 125.7
     - 5.29
   * - ``u_dispatcher/in_data[24]``
     - 436.2 / 436.2
     - 1141.1 / 1140.9
     - 137.0 / 137.2
     - 5.29
   * - ``u_table_loader/cfg_wr_data[7]``
     - 422.1 / 422.1
     - 1111.1 / 1110.8
     - 143.9 / 144.0
     - 5.29
   * - ``scan_in[1]``
     - 428.6 + 290.9 / 428.4 + 290.9
     - 847.0 / 846.7
     - 126.0 / 126.8
     - 0

The difference between the old arc and the lane's share in flat timing splits as follows:

.. list-table::
   :header-rows: 1

   * - lane pin
     - derates
     - pin slew
     - clock pin slew
   * - ``u_lane1/scan_in[2]``
     - 15.8
     - 32.5
     - -4.1
   * - ``u_lane3/in_data[33]``
     - 23.8
     - 8.7
     - -4.1
   * - ``u_lane1/in_offset[19]``
     - 23.1
     - 25.4
     - -4.1
   * - ``u_lane3/in_data[24]``
     - 22.3
     - 4.5
     - -3.4
   * - ``u_lane2/cfg_wr_data[7]``
     - 22.9
     - 6.3
     - -4.0
   * - ``u_lane0/scan_in[1]``
     - 17.5
     - 19.8
     - -4.1

The last column is left in the new views. The view's clock pin is an ideal edge, while the
top's tree reaches the lanes' clock pins at 12 to 17 ps, and the lane's clock port buffer is
then about 4 ps slower in flat timing. It leaves the views that much pessimistic on setup into
a partition.

Slack at SS, the top's own timing with the old and the new views against flat timing:

.. list-table::
   :header-rows: 1

   * - endpoint
     - flat
     - views before
     - views after
   * - ``u_lane1`` scan flop from ``scan_in[6]``
     - -41.5
     - +3.8
     - -44.5
   * - ``u_lane3/u_input_buffer/input_data[33]``
     - -25.5
     - +3.8
     - -28.7
   * - ``u_lane1/u_input_buffer/input_offset[19]``
     - -3.9
     - +41.3
     - -7.1
   * - ``u_lane3/u_input_buffer/input_data[24]``
     - -0.1
     - +23.6
     - -3.1
   * - ``u_lane2/u_loader/class_data[7]``
     - +26.3
     - +51.9
     - +22.7
   * - ``u_lane0`` scan flop from ``scan_in[1]``
     - +304.0
     - +338.3
     - +301.0
   * - ``u_flow/reset_n`` from ``u_reset/core_rst_n``
     - +349.9
     - +387.0
     - +346.9
   * - whole top, WNS / TNS
     - -41.5 / -71.1
     - +3.8 / 0.0
     - -44.5 / -85.6

With the new views the top's own timing fails 6 endpoints, the 4 of flat timing and two within
the clock pin's 4 ps (``scan_in[5]`` into ``u_lane1`` -1.9 against +1.0 flat,
``in_data[105]`` into ``u_lane3`` -0.3 against +2.7). The same session with ``func.sdc`` and
the sign-off SPEF gives the same -44.5 ps.

Hold at FF, worst path into each lane (ps):

.. list-table::
   :header-rows: 1

   * - path
     - flat
     - views before
     - views after
   * - ``scan_in[0]`` into ``u_lane0``
     - +55.3
     - +58.1
     - +54.1
   * - ``u_table_loader/cfg_wr_data[29]`` into ``u_lane1``
     - +53.2
     - +61.5
     - +55.9
   * - ``scan_in[8]`` into ``u_lane2``
     - +38.0
     - +38.9
     - +36.5
   * - ``u_flow`` ``lane3_save_credit`` into ``u_lane3``
     - +69.1
     - +85.9
     - +77.3

The top's worst hold at FF is +5.3 ps in the top itself, with either set of views.

Not done
--------

* The top was not repaired against the new views, so its setup at SS stays -41.5 ps flat and
  -44.5 ps by its own timing. Sign-off was not run with the new views. The main build's views
  are the old ones until ``views-cme_lane`` and ``views-cme_flow`` run again.
* The clock pin's slew is left out of the views (above). Giving the writing session the top's
  clock slew at the partition pins was not tried.
* Hold from the flow partition into ``u_lane3`` stays 8.3 ps optimistic after the fix. The view
  gives each output one clock-to-output arc, from the late path, and the top uses it with its
  early derate for hold. In the session that writes the FF view, ``lane3_save_credit`` arrives at
  218.0 ps late and 189.2 ps early, about 207.6 and 199.2 ps without the derates, and the 8.4 ps
  between them accounts for the rest. Views with separate early arcs were not tried.
* Shift mode and the typical views were not compared with flat timing. The top's own view was
  written once, at SS, and not compared with anything. The new errors in the view script (no
  table template, a combinational arc, an arc without a derated slack) have not been seen to
  fire.
* An intermediate version that replaced the port budgets' input delays in the session stopped
  on the lane's typical view (exit code 1). Its message was not kept, and that version was
  dropped.
* The boundary skew of flat timing (48.6 and 49.3 ps against 48.5 ps) comes from the layout and
  is unchanged.
