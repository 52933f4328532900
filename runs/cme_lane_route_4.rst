Lane, fourth routed pass
========================

The lane's detailed route of the third pass was started again from the same global route
(+0.1 ps setup, +4.8 ps hold, no slew miss, ``runs/cme_lane_route_3.rst``), with the same
scripts and eight threads. The third pass had been stopped at its fifth iteration with 5
violations. This time it ran to its end, beside the flow partition's ECO and the top's route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9134.    (iteration 0, 30 min 49 s)
   ...
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:38:05, elapsed time = 02:55:56
   ROUTE cme_lane: 0 router violations

The five violations of the third pass were cleared by the router's first "stubborn tiles"
iteration, so the third pass had been stopped one iteration short.

ECO
---

The routed lane missed setup by 3.29 ps at SS and had +0.33 ps of hold at FF, against the ECO's
5 ps margin, with no pin over 200 ps and 283 data pins over 124 ps (worst 140.0 ps). The ECO's
first routed round (119 cells added, 3 resized, 3 moved, 1 removed, 247 nets rerouted) stopped
in its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin u_input_buffer/g_entry\[2\].entry\[120\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_context_cache/g_slot\[6\].slot_way\[1\]$_DFF_P_/SE does not have access point

Both flops kept their places, and no new cell stands beside either of them (read in a scratch
session that ran the round's repair and legalization). The round's retry could not run, because
the caught error's message is only the code, so no pin was named. The retry now reads the pins
from the router's output. Run again from the same routed database in a scratch folder, the round
stopped on the same two pins and the retry freed their nets, which the round had not touched:

.. code-block:: text

   ECO ROUND eco_0: DRT-1231, rerouting {u_input_buffer/input_data\[75\]} net3057

The second detailed route went past the point where the first had stopped and ended its first
iteration with 1,697 violations after 24 minutes. The run was stopped there, so its end, its
timing and whether DRT-1231 comes back were not seen.

For this pass the database was mended by Vt swaps alone (``flow/eco_swap.tcl``, run as its own
session and its database copied to ``eco.odb`` by hand). The swaps change no wire:

.. list-table::
   :header-rows: 1

   * - database
     - setup SS
     - hold SS / FF
     - pins over 200 ps
     - data pins over 124 ps
     - changes
   * - routed
     - -3.29 ps
     - +11.05 / +0.33 ps
     - 0
     - 283 (140.0 ps)
     -
   * - Vt swaps
     - +10.95 ps
     - +11.05 / +0.33 ps
     - 0
     - 283 (140.0 ps)
     - 8 cells resized

Hold at FF therefore stands at +0.33 ps by sign-off, which passes, but it is not the 5 ps margin
that the ECO repairs to. The 283 data pins over 124 ps stay as they are, and the later
stepping's 125 ps limit must mend them.

Netlist names
-------------

The first whole run of this database stopped in gate simulation:

.. code-block:: text

   ERROR: Cannot add cell `\u_class_map/g_word[0].u_gate/u_icg_enable' because a signal with the
   same name was already created

The tree stage names each cloned clock gate's enable buffer after its output net. The final
stage now renames such a cell with the suffix ``_cell``. It renamed 103 cells in the lane and
12 clock branch buffers in the top, and none in the flow partition, whose netlist is therefore
unchanged.

Sign-off
--------

The whole run on this database passed every check, including slack, clocks and electrical,
which had failed in the second pass. Its verdict was FAIL only because the lane's three pending
rows no longer matched a failure, so they were removed and the run was repeated:

.. code-block:: text

   figures: ... setup_slack_ns=0.010954 hold_slack_ns=0.000328 timed_endpoints=18776 ...

The repeated run's verdict is in the README.

What was not run or checked
---------------------------

* The ECO's routed round with the new DRT-1231 retry was run on the lane only to the end of its
  second route's first iteration.
* The lane keeps +0.33 ps of hold at FF, and flat timing in other top passes has read hold
  inside a partition a few ps worse than the partition alone.
