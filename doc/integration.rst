==============================
Jujuy-CME integration notes
==============================

Jujuy-CME reaches the chip as one hard block, ``cme_top``, placed once for each
25G port. Inside it are four copies of the lane partition ``cme_lane``, the
flow-context partition ``cme_flow``, the top's own logic and 20 SRAMs of type
``fakeram_256x128``. The planned die is 432.05 x 196.83 um (2.195:1), long west
to east, as derived in the specification, section Sizes and margins. The
abstract LEF of each hand-off gives the size of the database it was written
from. There is one supply domain (``VDD``, ``VSS``) and two clocks from one
generator.

The ports and registers, and the rules seen at them, are given in the
*Jujuy-CME interface* document. These notes cover what is needed to place the
block, connect it and time it in the chip.


Hand-off views
==============

``make handoff-NAME`` writes the views of one level (``cme_lane``,
``cme_flow`` or ``cme_top``) into ``build/handoff/NAME/a/``, from the level's
final database and its whole sign-off run. ``make handoff`` does all three. The
top's timing views are written from the partitions' views in the same hand-off,
so the set agrees with itself.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``, ``NAME.odb``
     - layout and OpenROAD database, copies of the ones that sign-off judged
   * - ``NAME.v``
     - netlist, without filler and tap cells
   * - ``NAME.lef``
     - abstract with pins, supply pins and blockages
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own corner, with the
       extracted wires and the propagated clock tree inside every arc
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics of each corner, from the sign-off run where it kept them,
       otherwise extracted by the view sessions
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode, read on the database and written back as one
       file with every sourced file resolved
   * - ``NAME_pins.txt``
     - pin order: name, direction, edge, layer, position along the edge, pin
       centre and order on the edge
   * - ``signoff_report.json``, ``signoff_summary.txt``
     - the level's sign-off report and a summary of its verdict and of every
       check that did not pass

The summary is written only when the report's own record of its inputs shows
that it judged the database and GDS handed off. A report of another layout stops
the target.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics. In the pin order, north and south pins count from west to east and
east and west pins from south to north, in the block's own orientation. Supply
pins are left out of it, since they are straps (see Supplies).

The port budgets in each SDC count from the register whose clock arrival is
nearest the mean of its clock, chosen at SS on the extracted wires. Sign-off
chooses that register at each corner on its own, so its reference register at
TT or FF can differ from the one in the file.


Placement and pins
==================

The block is placed as a whole. Its ports stand on the die edge in groups, each
facing the logic that serves it:

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pin layer
     - ports
     - functional budget outside the block
   * - ingress and core reset
     - west, in the seam between ``u_lane2`` and ``u_lane0``
     - M4
     - ``rst_n``, ``seg_valid``, ``seg_ready``, ``seg_data[127:0]``,
       ``seg_bytes[4:0]``, ``seg_last``, ``seg_flow[15:0]``,
       ``seg_offset[31:0]``, ``seg_type[1:0]``, ``seg_start``
     - 440 ps in, 440 ps out (``seg_ready``), against ``clk``
   * - match records
     - east, in the seam between ``u_lane3`` and ``u_lane1``
     - M4 and M6
     - ``match_valid[3:0]``, ``match_rule[23:0]``, ``match_flow[63:0]``,
       ``match_offset[127:0]``
     - 485 ps out, against ``clk``
   * - core clock
     - north, over the middle of ``u_flow``
     - M5
     - ``clk``
     - none
   * - register interface
     - north, over the width of ``u_flow``
     - M5
     - ``axi_clk`` (about 55.5 um east of ``clk``), ``axi_rst_n``, ``s_axi_aw*``,
       ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 1.05 ns in and out, against ``axi_clk``
   * - scan inputs
     - south, between ``u_lane2`` and ``u_flow``
     - M5
     - ``scan_en``, ``scan_in[23:0]``
     - 30% of the shift period (see Scan)
   * - scan outputs
     - south, between ``u_flow`` and ``u_lane3``
     - M5
     - ``scan_out[23:0]``
     - 30% of the shift period (see Scan)

The seams hold about 200 pins each in 10.8 um, so the pin placer may use every
track of M4 and M6 there. The pin order gives each pin's layer. Other pins keep three M5 tracks clear on each side of ``clk`` and
``axi_clk``, because the tree gives each clock's root net a double-spacing rule.

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 10 fF. A chip driver or load that is weaker or heavier than that is
outside the budget.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - drives
   * - ``clk``
     - 969.697 ps (25.78125 GHz / 25)
     - 10 ns
     - everything but the register interface
   * - ``axi_clk``
     - 1939.394 ps
     - 10 ns, in phase with ``clk``
     - AXI4-Lite slave and its registers

Both clocks must come from one generator, with every other rising edge of
``clk`` on a rising edge of ``axi_clk``. They are timed together, with no clock
groups, and a value that crosses between them is an ordinary path of one ``clk``
period. Both are defined at their pins with no source latency, so any offset
between their edges at the pins must be held at the chip level. Inside, the top's tree delivers both with matched
insertion delay, and the timing models give that delay as their clock-tree arcs.
A partition's model also states, in its ``comment`` attribute, the mean clock
insertion over its registers (for example ``register clock insertion mean
277.922 ps over 4267 registers`` in the lane's SS view); the top's tree balances
each partition against that mean, since the clock-tree arc is not the mean
(309.4 ps in the same view).

Every mode is timed at SS and FF with 5% OCV, 30 ps setup and 5 ps hold
uncertainty and 200 ps maximum transition.


Resets
======

Each clock domain has a synchronous, active-low reset from the chip's reset
controller. It is timed as an input of its clock and registered once at the
block's boundary, so the chip must release it synchronously, within the port
budget. Each reset must be held low for at least four cycles of its clock. The
*Jujuy-CME interface* document, section Resets, gives the cycle-exact
behaviour at the ports.

.. list-table::
   :header-rows: 1

   * - reset alone
     - cleared
     - kept
     - seen at the ports
   * - ``rst_n``
     - dispatcher and directory, lanes, flow partition, match merge, counters,
       and every segment and record in flight. After the release the flow table
       is swept in 256 cycles, so every flow starts fresh.
     - transition tables, class maps, CTRL and TT_ADDR
     - ``seg_ready`` low from the edge that first samples ``rst_n`` low.
       STATUS.READY rises within 270 cycles of the release, and ``seg_ready``
       with it if ENABLE is 1. Until then every core-side AXI access, and one
       pending as ``rst_n`` asserts, completes with SLVERR and no effect.
   * - ``axi_rst_n``
     - AXI slave, CTRL and TT_ADDR. A response not yet given is dropped and a
       core-side write that has not taken effect is cancelled.
     - contexts, tables, class maps and counters
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low from the
       edge that first samples ``axi_rst_n`` low. ENABLE falls, so
       ``seg_ready`` goes low and the lanes drain, and segments already taken
       are still reported. An access in the first cycle after the release is
       served normally.

No port accepts a transfer while the logic behind it is in reset.


Supplies
========

.. list-table::
   :header-rows: 1

   * - supply
     - voltage at SS
     - block pins
     - partition pins
   * - ``VDD``
     - 0.63 V
     - vertical M9 straps, 1.6 um wide, one every 6.4 um
     - horizontal M6 straps, 0.288 um wide, every 5.4 um
   * - ``VSS``
     - 0 V
     - vertical M9 straps between the ``VDD`` ones, 1.6 um wide, one every 6.4 um
     - horizontal M6 straps between the ``VDD`` ones

The top's grid has rails on M1 and M2 and straps on M5 to M9, and its M7 straps
cross each partition's M6 pins. M8 and M9 carry no signals. The
package feeds each rail at bumps on a 50 um lattice centred on the die, with the
``VSS`` lattice offset from the ``VDD`` lattice by 25 um each way. The static
analysis takes each bump's pad as 16 um square, landing on every strap of its
rail under it. The feed points are written from the routed grid by
``make sources-cme_top``, whose script holds this lattice, so a chip bump map
other than this lattice needs that script changed and the analysis run again.

The static drop limit is 2.5% of each rail, 15.75 mV at 0.63 V, counted from the
bumps, which the analysis takes as ideal supplies. The drop of the package and
bumps is therefore outside it. The drops of the two levels add, so the limit is
shared:

* 1.75% (11.0 mV) in the top, from the bumps to each partition's M6 pins,
* 0.75% (4.7 mV) inside each partition.

Each transition-table SRAM is budgeted at 4 mW and each flow-table SRAM at
3 mW, and the analysis adds each SRAM's budget to its Liberty power.


Routing layers and keep-outs
============================

* The top routes signals on M2 to M7 and the partitions on M2 to M6. M8 and M9
  hold only the grid.
* The top's abstract blocks the whole die on every layer from M1 to M9, so no
  chip wire crosses the block. Pins are reached from outside the die edge.
* Each partition's abstract blocks its own area only. On the sides that face
  the top's channels and seams (a lane's south side in its own orientation, the
  flow partition's west, east and north sides) it leaves its core-to-edge
  margin to the top's routes, except behind its pins. Only the top's own
  assembly uses these abstracts.
* The partitions are placed in a mirrored 2 x 2 array of lanes (``u_lane0``
  R0, ``u_lane1`` MY, ``u_lane2`` MX, ``u_lane3`` R180) with ``u_flow`` at R0 in
  the south of the centre column, and each partition abstract allows mirroring.


Scan
====

Every flop is a scan flop, and every clock gate has its test enable on
``scan_en``, so every gated clock runs during shift. The flow stitches the 24
chains after synthesis, and no chain mixes clocks. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``:

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - 4k to 4k+3
     - ``u_laneK`` (lane k, k from 0 to 3)
     - ``clk``
   * - 16 to 19
     - ``u_flow``
     - ``clk``
   * - 20 to 22
     - top
     - ``clk``
   * - 23
     - top
     - ``axi_clk``

In the shift mode both clocks run at 10 ns in phase, and every port gets 30% of
that period outside the block, chain 23's ports against ``axi_clk`` and the rest
against ``clk``. ``scan_en`` is 1 while the chains shift, but the shift mode
leaves it free, so its paths to every scan flop and clock gate are timed in one
shift period, and so are the functional paths that capture at the shift clock.
In the functional mode ``scan_en`` must be held at 0. The scan data ports then carry no data: their hold is timed
against their clock with the same budgets, and their setup only in the shift mode.
The inputs enter west of ``u_flow`` and the outputs leave east of it, so the east
lanes' inputs and the west lanes' outputs go round ``u_flow``, which one ``clk``
cycle does not allow. ``make scan-ports`` shows on the flat netlist that every scan
input reaches only scan flops' SI pins and every scan output is driven only by a
chain's last flop.
The order of each chain is written by the flow beside the chains stage's
database (``build/NAME/chains.txt``).


B stepping
==========

The A stepping is timed at the targets above and ships as it is. The B
stepping is made from it by an ECO and is handed off as a second set of views.
It keeps the floorplan, pins, macros, power grid and clock-tree topology of A, so
its abstract, pin order, supply pins and bump lattice are those of A. Clock cells
may be resized but not added or moved, and at most 3% of each level's standard
cells are added or moved. The lane ECO is one database for all four copies.
The B ECO repairs hold in place before it adds buffers. Hold buffers of A on
paths that miss become the kit's HB2xp67 delay cell, and cells on scan hops,
launching flops included, go from the L to the R flavour, both of the same
footprint. The B netlists therefore hold HB cells, which A does not use.

.. list-table::
   :header-rows: 1

   * - item
     - A
     - B
   * - hold uncertainty, SS and FF
     - 5 ps
     - 10 ps
   * - maximum transition on every net, clock nets included
     - 200 ps
     - 125 ps
   * - clocks, setup uncertainty, OCV, port budgets
     - as above
     - the same
   * - layout
     - as built
     - A with cells resized, added or moved within 3%

The netlist, GDS, timing models, SPEF and SDC differ between the two, and the
chip must time each stepping with its own.

With ``STEPPING=b`` the same targets write ``build/handoff/NAME/b/`` from the B
database in ``build/NAME/b/final/``, its sign-off run in ``build/signoff/NAME_b/``
and the B stepping's mode constraints in ``eco/constraints/NAME/``, which time hold
with 10 ps of uncertainty and every net to 125 ps. Its timing views are written
with the B stepping's settings. ``HANDOFF_DATABASE``, ``HANDOFF_SIGNOFF`` and
``HANDOFF_CONSTRAINTS`` (folders, with ``NAME`` standing for the level) move the
three inputs elsewhere.


Estimates
=========

* ``fakeram_256x128`` has a typical-only Liberty model (218 ps access). Every
  corner uses it with its arcs derated by 10% instead of 5%, so every path that
  touches an SRAM is an estimate. The kit has no layout for it, so the GDS holds
  the SRAMs as empty cells, and LVS takes them as their LEF pins.
* The top's own sign-off times the partitions by their timing models, not flat.
  The models carry each partition's extracted wires and propagated tree. Their
  setup and hold arcs carry the partition's derates and are tables of the
  input pin's transition. The top derates their delay arcs. Each model takes its
  clock pin as an ideal edge, so setup into a partition reads about 4 ps
  pessimistic at SS. Each output has one clock-to-output arc, from the late path,
  so hold from a partition output reads optimistic (8 ps at FF from the flow
  partition into a lane). The project's flat timing check (``make flat-timing``)
  times the whole design flat across the boundaries. The top's own timing model
  is written on the partitions' models, so it carries the same estimate.
* The top is routed against the partitions' abstracts, and its own abstract is
  written from that database. Its GDS holds the partitions' own GDS in their
  place, so DRC and LVS of the top see the whole layout.


Status
======

Both partitions (``cme_lane``, ``cme_flow``) are signed off in both steppings, on databases
built at the RTL that mends the faults of findings 18 to 21 of the design review, and each
passes its release run. The top (``cme_top``) is signed off in neither stepping. The README's
status section holds each level's current verdict and figures, and ``signoff/pending`` lists
every open item. What is open:

* The top's A stepping: its sign-off leaves the static drop open, which the check reads at
  each lane's own feed node (1.91% on VDD, 2.43% on VSS against the top's 1.75%), and that
  item stays open as a fault of the check. Flat timing meets setup and hold, and the skew
  between launching and capturing registers across every partition boundary is within the
  48.5 ps that the project holds it to (43.7 ps at most).
* The top's B stepping: its sign-off leaves the same static drop item open, with the same
  reason. Its ECO added 465 cells (1.89% against 3%), transitions are within 125 ps, and flat
  timing with the B constraints meets setup and hold with the boundary skew at 42.8 ps at most.
* The partitions' timing views carry derated setup and hold arcs, tabled against
  the input pin's transition. A view has one clock-to-output arc, from the late
  path, which left hold from the flow partition into ``u_lane3`` 8.3 ps
  optimistic at FF against flat timing on the earlier top; ``make flat-timing``
  times those paths flat.
* The margins of the flow partition's worst hold paths in both steppings end at
  an SRAM's write data, so they rest on the typical-only SRAM model's check
  times (``make sram-paths-NAME``).
