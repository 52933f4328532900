Partition views against flat timing at the boundaries
=====================================================

Inputs are those of ``runs/flat_timing_2.rst``: the final netlists and sign-off SPEFs of the
lane, the flow partition and the third top, and the partitions' views as the top's own run read
them. The views were written again from the partitions' ``final.odb`` by ``flow/views.tcl``, first
unchanged (all six Liberty files came out byte for byte as before, so no view was written from
another corner or database), then with the fix below.

Cause
-----

``flow/views.tcl`` extracts the routed partition and then calls ``write_timing_model``, but the
timer never used the extracted parasitics. In this OpenROAD the timer takes them only once they
are written and read back as SPEF, which the ECO stage does and the view script did not. The
models were written from pin loads alone, without wires. A session on the flow partition opened
as the view script opens it, reporting the path to ``disp_done_valid`` at SS (cap in fF, time in
ps)::

   as extracted           clk (in) cap 2.25   clkbuf_leaf_42_clk/Y  148.80   done_valid/CLK 148.80
   sign-off SPEF read     clk (in) cap 2.44   clkbuf_leaf_42_clk/Y  245.43   done_valid/CLK 246.35

The first row has the pin capacitance alone on the clock port's net and no wire delay anywhere.

The extracted SPEF that the view script now writes is the same, line for line, as the sign-off
run's ``SS.spef`` of the flow partition, apart from the divider character. The clock insertion
in the views before and after (``max_clock_tree_path``, rise, ps):

.. list-table::
   :header-rows: 1

   * - view
     - slow before
     - slow after
     - fast before
     - fast after
   * - flow partition
     - 151.9
     - 241.6
     - 84.8
     - 168.0
   * - lane
     - 229.2
     - 329.3
     - 134.2
     - 224.1

Flat timing measures 251 ps from ``u_flow/clk`` to ``done_valid/CLK`` at SS, with the 5% late
derate. The views' clock-to-output arcs came out 90 to 130 ps short at SS, and their setup and
hold arcs lacked the wires of both the clock tree and the input path. The top's tree took the
insertion from the slow views (``ARRIVAL after the tree`` in the top's tree stage log: flow
partition -72.5 ps from the top's registers, lanes +14 to +18 ps) and put four delay buffers
ahead of ``u_flow/clk``. With the real insertion, the partitions' registers come late at both
corners. The mean ``clk`` arrival at each level's registers in flat timing (ps):

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - FF
   * - top
     - 362.5
     - 222.5
   * - u_flow
     - 460.8 (+98.3)
     - 297.2 (+74.7)
   * - u_lane0 to u_lane3
     - 414.2 to 421.5 (+52 to +59)
     - 262.4 to 269.4 (+40 to +47)

The offset shrinks at FF in proportion to the delays, so the tree does not fail because it
was balanced at SS alone. It fails because it was balanced on the wrong insertion. If the
offsets were zero at SS, the FF ratios (0.61 for the top's registers, 0.63 to 0.65 for the
partitions') would leave the partitions about 10 ps late at FF. That figure is an estimate
from these means, not a run.

The other candidates were ruled out:

* The views carry no set_driving_cell, since the view SDC leaves it out.
* The six views reproduce exactly from the final databases, each at its own corner.
* No view has a combinational arc. In the flat paths, ``done_valid`` in the flow partition and
  ``in_ready`` in lane 3 reach their ports through one inverter and the output buffer.
* The top nets of the worst paths (the dispatcher's wire buffers) are the same netlist and SPEF
  in both sessions, and with the corrected views the paths that leave a partition agree with
  flat timing to within 5.4 ps.

Fix
---

The view script now writes the extracted parasitics to ``build/NAME/views_CORNER.spef`` and reads
them back before ``write_timing_model``. The abstract LEF is unchanged by it.

Before and after
----------------

Run: ``sta -no_init -threads 4`` on the top's final netlist (``layout/final.v`` of the top's
sign-off run), the ASAP7 NLDM libraries of the corner, ``fakeram_256x128.lib``,
``cme_lane_CORNER.lib`` and ``cme_flow_CORNER.lib`` (slow for SS, fast for FF), the top's sign-off
SPEF, ``constraints/cme_top/func.sdc`` with ``::clock_tree_built`` set and all clocks propagated.
For each partition pin, the worst path through it was found with ``find_timing_paths -through``
in that session and in a flat session set up as in ``make flat-timing``. The tables list the
worst pin of each partition in each direction in flat timing (scan pins aside), and the second
worst of the flow partition's failing direction. Slack is in ps, with the view's error against
flat in brackets.

Setup at SS:

.. list-table::
   :header-rows: 1

   * - pin
     - path
     - flat
     - views before
     - views after
   * - u_flow/disp_done_valid
     - u_arbiter/done_valid to u_dispatcher/head_half_q[43]
     - -99.3
     - +28.5 (+127.8)
     - -94.4 (+4.9)
   * - u_flow/disp_done_lane[1]
     - u_arbiter/done_lane[1] to u_dispatcher/head_half_q[43]
     - -93.4
     - +27.3 (+120.7)
     - -88.1 (+5.3)
   * - u_flow/lane0_save_data[72]
     - u_lane0 ctx_save_data[72] to g_queue[0] input_data[72]
     - +379.3
     - +457.3 (+78.0)
     - +413.5 (+34.2)
   * - u_lane0/in_ready
     - u_input_buffer/in_ready to u_dispatcher/precedes_q[4]
     - -14.2
     - +89.2 (+103.5)
     - -10.2 (+4.0)
   * - u_lane0/ctx_load_data[59]
     - u_flow load_data[347] to u_context_cache/load_data[59]
     - +253.6
     - +367.2 (+113.6)
     - +294.9 (+41.3)
   * - u_lane1/in_ready
     - u_input_buffer/in_ready to u_dispatcher/precedes_q[4]
     - -8.1
     - +95.7 (+103.8)
     - -3.7 (+4.4)
   * - u_lane1/in_data[107]
     - u_dispatcher/in_data[107] to u_input_buffer/input_data[107]
     - +177.3
     - +180.7 (+3.3)
     - +211.9 (+34.6)
   * - u_lane2/in_ready
     - u_input_buffer/in_ready to u_dispatcher/has_room_q[3]
     - -61.9
     - +40.6 (+102.6)
     - -57.7 (+4.2)
   * - u_lane2/cfg_wr_data[7]
     - u_table_loader/cfg_wr_data[7] to u_loader/class_data[7]
     - -14.5
     - +17.2 (+31.7)
     - +10.9 (+25.4)
   * - u_lane3/in_ready
     - u_input_buffer/in_ready to u_dispatcher/has_room_q[3]
     - -84.1
     - +18.7 (+102.8)
     - -79.9 (+4.2)
   * - u_lane3/in_data[19]
     - u_dispatcher/in_data[19] to u_input_buffer/input_data[19]
     - -14.5
     - +35.5 (+50.0)
     - +13.3 (+27.8)

Hold at FF:

.. list-table::
   :header-rows: 1

   * - pin
     - path
     - flat
     - views before
     - views after
   * - u_flow/disp_req_slot[2]
     - u_dispatcher/disp_req_slot[2] to u_lookup/request_slot[2]
     - -28.4
     - +42.6 (+71.0)
     - -18.5 (+9.9)
   * - u_flow/disp_req_valid
     - u_dispatcher/disp_req_valid to u_lookup/restore_access
     - -27.4
     - +54.5 (+81.9)
     - -16.9 (+10.6)
   * - u_flow/lane2_save_credit
     - g_queue[2] save_credit to u_lane2 credit
     - +104.1
     - +94.5 (-9.6)
     - +121.7 (+17.6)
   * - u_lane0/in_offset[29]
     - u_dispatcher/in_offset[29] to u_input_buffer/input_offset[29]
     - +45.4
     - +90.0 (+44.6)
     - +49.6 (+4.2)
   * - u_lane0/ctx_save_data[3]
     - u_context_cache/ctx_save_data[3] to u_flow g_queue[0] input_data[3]
     - +43.7
     - +77.0 (+33.3)
     - +60.5 (+16.8)
   * - u_lane1/cfg_wr_data[12]
     - u_table_loader/cfg_wr_data[12] to u_loader/class_data[12]
     - +22.2
     - +47.4 (+25.2)
     - +28.6 (+6.4)
   * - u_lane1/ctx_save_data[57]
     - u_context_cache/ctx_save_data[57] to u_flow g_queue[1] input_data[57]
     - +34.3
     - +73.3 (+39.0)
     - +48.4 (+14.0)
   * - u_lane2/in_offset[31]
     - u_dispatcher/in_offset[31] to u_input_buffer/input_offset[31]
     - +61.7
     - +101.3 (+39.6)
     - +62.7 (+1.0)
   * - u_lane2/ctx_save_data[23]
     - u_context_cache/ctx_save_data[23] to u_flow g_queue[2] input_data[23]
     - +24.5
     - +59.9 (+35.4)
     - +42.7 (+18.2)
   * - u_lane3/cfg_wr_data[22]
     - u_table_loader/cfg_wr_data[22] to u_loader/class_data[22]
     - +59.6
     - +78.7 (+19.0)
     - +61.0 (+1.4)
   * - u_lane3/ctx_save_data[60]
     - u_context_cache/ctx_save_data[60] to u_flow g_queue[3] input_data[60]
     - +21.0
     - +68.9 (+47.9)
     - +40.4 (+19.4)

With the new views, the top's session reads setup -94.4 ps at SS (the flat path) and hold
-36.9 ps at FF, where the top's own run read -5.8 and +3.3 ps. That FF hold is on
``scan_in[0]`` into ``u_flow``. Port paths are not compared above, because the port delays
count from the mean arrival at the registers that each session sees: the top's alone there,
all of them in flat timing.

Still off
---------

* Paths that end at a partition input remain optimistic by 25 to 46 ps at SS and by 1 to 20 ps
  at FF. ``write_timing_model`` ignores the SDC's derates, which was checked by writing the
  fast flow view with and without them. The two Liberty files are identical. The top derates
  the views' delay arcs but not their setup and hold arcs, so the partition's own clock tree and
  input path are timed at the top without OCV. Paths that start at a partition output and end
  in the top are within 4 to 5.4 ps of flat timing. That rest matches the clock pin's slew,
  which the model takes as ideal and which flat timing gives as 13 to 17 ps at the partitions'
  pins, but this was not tried.
* The top's tree must be built again from the corrected views. Its delay buffers ahead of
  ``u_flow/clk`` and the top's register root were chosen on insertions 90 to 100 ps short. The
  top was not rebuilt in this run, so the flat figures above are those of the current top.
  Shifting each flat path by its partition's mean offset gives a rough idea of a balanced tree
  on the current top netlist. ``done_valid`` into the dispatcher would come to about -1 ps and
  the FF hold into the flow partition to about +46 ps. Lane 3's ``in_ready`` would still miss
  by about 25 ps, and the dispatcher's paths into lanes 2 and 3, now -14.5 ps, would drop to
  about -70 ps, since those lanes' late capture is what holds them now. The top's placement and
  repair must therefore also run again on the corrected views. This is arithmetic on the
  figures above, not a run.
* Flat timing is unchanged, since the layout is unchanged: setup -99.3 ps at SS and hold
  -28.4 ps at FF. The lanes' ``in_ready`` outputs also fail setup at SS (-84.1 ps from lane 3),
  behind the flow partition's paths in the list of worst paths.

Boundary skew in flat timing
----------------------------

``make flat-timing`` now also lists, at SS and FF in func, the mean ``clk`` arrival at each
level's registers and, for each boundary, the launching register's clock arrival less the
capturing one's. It takes the register pairs of the 500 worst setup and 500 worst hold paths
through each partition's pins. Each arrival is midway between early and late, as in the port
budgets. The limit is 5% of the period (48.5 ps), the window that sign-off allows a level's
port registers around their mean. Run on the current top with this build's copies of the
sign-off runs (``make flat-timing CHECK_SIGNOFF=build/signoff``)::

     launch   capture  paths_SS   low_SS  high_SS paths_FF   low_FF  high_FF
     top      u_lane0       222    -89.4    -23.5      222    -72.5    -26.7
     u_lane0  top           420     61.5     86.7      420     49.3     71.9
     u_lane0  u_flow        102    -78.1    -42.2      102    -60.4    -28.5
     u_flow   u_lane0       103      3.6     42.5      103     -3.7     28.8
     ...
     top      u_flow         44   -119.6    -79.0       44    -93.7    -61.4
     u_flow   top           664     81.3    124.7      611     65.3     95.3
     boundary top -> u_flow at SS: skew -119.6 ps, over the 48.5 ps limit
   FAIL flat-timing: func SS: setup -0.0993 ns, hold 0.0120 ns (and 30 more)

The skew check fails 28 of its 36 entries (18 boundaries at two corners). The flow partition's
paths into the four lanes pass at both corners (42.5 ps at most). A run on balanced trees has
not been made, so the whole check has not yet been seen to pass.
