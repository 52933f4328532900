Lane, second routed pass: class-map gates cloned
=================================================

The first routed lane (``runs/cme_lane_route_1.rst``) failed hold by 113 ps at FF, pulse width
and clock slew on class map word 29, whose clock subtree was routed round the S1 and S2 macro
pair. The placement of the first pass shows why: of the class map's cells, 1,108 stood in the
DFA channel between S0 and S1 and 1,391 in the channel between S2 and S3, with the rest in the
front end. Its flops lie bit slice by bit slice, as the read mux is built, so each word's 32
flops are spread over both channels and the front end, and each word's gate fed all three.

The tree stage (``flow/tree.tcl``, WORD GATES) now clones each word's gate for every gap between
macro columns that holds some of its flops: the clone takes the same clock, enable and test
enable, and the flops of its gap. 32 gates gave 63 clones. The lane was then built again from
its trees, on the placement of the first pass, RTL of commit c49fdcf, stages at four threads and
detailed route at eight.

.. list-table::
   :header-rows: 1

   * - stage
     - first pass
     - this pass
   * - trees and repair: setup / hold
     - +1.4 / +2.2 ps
     - +5.8 / +3.2 ps
   * - global route and repair: setup / hold
     - -100.2 / -199.8 ps
     - -1.9 / -22.5 ps
   * - global route: wire length, overflow
     - 171,965 um, 0
     - 183,895 um, 0
   * - detailed route
     - 2 h 13 min, 0 violations
     - 2 h 37 min, 0 violations (9,032 after the first iteration)
   * - routed, extracted (ECO stage): setup / hold
     - +18.4 / -113 ps
     - +14.4 / +1.3 ps; nothing for the ECO to swap
   * - cells, cell area
     - 22,285, 3,300 um2
     - 22,524, 3,388 um2

The detailed route ran with the top's route and sign-off runs beside it (a load of about 20 on
15 cores), which accounts for some of its longer time.

Whole sign-off of the final database (``signoff run signoff/cme_lane.toml -j 4 --record``)::

   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 60 pins over; worst u_class_map/g_word[2].u_gate/u_icg_gap2/ENA 0.6604 ns (at most 0.2)
   OPEN  slack        35 of 36 items passed
     fail setup/func/SS: -0.002436 ns, ctx_load_data[89] to u_context_cache/load_data[89]; 1 of 9219 endpoints miss
   OPEN  clocks       8 of 10 items passed
     fail slew/func/TT: 260.9 ps (at most 60), u_loader/g_part[2].part[2]/CLK; 6 of 4267 pins over
   SIGNOFF OPEN cme_lane (not signed off): 24 passed; open: slack, clocks, electrical

Hold, pulse width, structure (with the corrected allow lists), DRC, LVS, routing, IR, power,
gatesim and mutants pass. The cloned gates have moved the problem from the clock to the enable:
each word's enable now reaches two or three gates on both sides of the S1 and S2 pair, 660 ps
of slew at SS on the worst, since no buffer stands on the macros between them. A buffer beside
each clone, on its own copy of the enable, is the next step.

Measures (``make measures-cme_lane``): utilization 63.9% of placeable area, SLVT 0.9%, hold
buffers 9.05% of cell area, clock skew 143 ps at SS (244 ps in the first pass), each
transition-table macro 2.90 mW, IR drop 0.48% on VDD and 0.46% on VSS. Scan shift passes on the
final netlist (chains of 1,066 and 1,067 flops).
