Lane, enable buffers and a second slew repair, judged at global route
=====================================================================

The second routed lane missed slew on the class map's word-gate enables (660 ps at ENA) and on
the loader's gated clock pins (261 ps at TT). Each word's enable reached its gate and the gate's
clones on both sides of the S1 and S2 pair with no buffer on the macros between them. The
loader's four gates were not cloned, so one leaf buffer at x = 63 um clocked flops at x = 24 to
26 um. At global route, the hold repair also brought the class map's data nets back to 858 ps
after the slew repair had cleared them.

We changed three things:

* ``flow/tree.tcl`` clones the loader's gates per macro gap like the class map's
  (``word_gate_patterns`` lists both blocks, and each block's gates are spread over its own flops).
* Every gate of a cloned group takes its enable from a buffer of its own (BUFx4, RVT), placed
  beside it. The long wire is then a plain two- or three-load net that the slew repair handles.
* ``flow/grt.tcl`` repairs transition again after the hold repair, then hold again, then setup
  once more, each routed incrementally.

The lane was built again from ``chains.odb`` of the second routed pass (tree, cts and global
route at four threads). The tree stage reported ``WORD GATES: 36 spread, 67 clones beyond a
macro, 103 enable buffers``. Global route needed three rounds of extra iterations (14 min 27 s)
to reach zero overflow, against 1 min 55 s before, with 188,960 um of wire against 183,895 um.

.. list-table:: Global route, SS and FF, slew at SS unless marked
   :header-rows: 1

   * - run
     - setup
     - hold
     - pins over 200 ps
     - clock sinks at TT
   * - second routed pass
     - -1.9 ps
     - -22.5 ps
     - 64, worst 858.6 ps (ENA)
     - 454.1 ps (loader)
   * - new tree, repair, hold, repair, hold
     - -18.2 ps
     - +2.3 ps
     - 1 (clock buffer input, 259.6 ps)
     - not measured
   * - the same, then setup repair
     - +0.5 ps
     - +2.3 ps
     - 1 (clock buffer input, 259.6 ps)
     - 39.9 ps, none of 4,408 over 60 ps

In the first repair round the hold repair stopped after 4 buffers
(``RSZ-0064 Unable to repair all hold checks within margin``, -102.9 ps on a class-map scan
input). After the second slew repair it inserted 114 and reached its margin. The hold buffers
on the scan inputs slowed the scan enable tree into the class map (-18.2 ps at an SE pin), which
the last setup repair recovered. Hold buffers in all: 3,286 at cts and 118 at global route,
against 3,404 and 724 before.

Open at global route:

* The first buffer of one clone's subtree (``u_class_map/g_word[29].u_gate/u_icg_gap1``) sees
  259.6 ps at SS, 255.8 ps at TT. Sizing the clock drivers on global-route parasitics before the
  repairs stopped the next ``repair_design`` with ``EST-0104 inconsistent parasitics state``,
  also when the resizing was wrapped in an incremental route, so it is not in the flow.
* 22 pins stay over 125 ps at SS (20 at TT), the worst on the scan enable tree into the class map
  (190 to 195 ps), all under 200 ps.
* The last database was made in two sessions, the global-route stage without the final setup
  repair and then that repair on its result. The committed stage was not run in one piece.
* Clock sinks at SS reach 63.0 ps. TT figures come from a typical-corner session on the
  global-route database, not from extracted parasitics.
* ``cme_flow`` shares ``flow/grt.tcl`` and was not run with it. Its tree has none of the cloned
  blocks.
