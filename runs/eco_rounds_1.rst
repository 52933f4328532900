ECO rounds on extracted parasitics, first runs
==============================================

The ECO stage was rewritten to repair setup, hold and transition on the routed database, with
routing again after each repair. ``make build/NAME/eco.odb`` runs ``flow/eco.tcl`` under
``tclsh``, which starts one OpenROAD session for each step of a round:

* ``flow/eco_extract.tcl`` extracts the round's database and writes its SPEF.
* ``flow/eco_timing.tcl`` times one corner: Liberty, database, SPEF, then the SDC. It writes
  setup, hold, the pins over the 200 ps limit, the data pins over 124 ps and the registers that
  the port budgets count from.
* ``flow/eco_swap.tcl`` swaps cells on the failing setup paths to a faster Vt flavour, with no
  wire changed. It runs when setup is the only miss.
* ``flow/eco_round.tcl`` runs ``repair_design`` to 124 ps, ``repair_timing`` for setup (10 ps
  margin) and hold (the level's hold margin), and legalizes with every unchanged cell locked.
  Each net whose pins changed or moved loses its wire. After that come the incremental global
  route and ``detailed_route``, with a rerun after DRT-1231. It prints what it added, resized and
  moved, and it stops if a clock cell was added, moved or removed.

The loop stops when setup is at least 0 at SS, hold is at least the hold margin at SS and FF, no
pin is over 200 ps and the router reports no violation. It also stops after ``eco_rounds`` rounds,
and then prints ``ECO NOT CLEAN`` with the figures and keeps the last database.

Timing as sign-off times it
---------------------------

The port budgets count from the register whose clock arrival is nearest the mean
(``at_mean_arrival``), and that register is chosen while the SDC is read. The old stage read the
SDC before the SPEF, with SS and FF loaded together, and so chose another register than sign-off.
The lane's ``ctx_load_data[89]`` path read +14.4 ps there and -2.4 ps in sign-off. With the SPEF
first and one corner for each session, the slow session chose sign-off's register
(``u_class_map/g_word[26].word[15]$_DFF_P_/CLK``) and gave the same figures as sign-off's
``timing/func/SS/setup.rpt`` for the lane's routed database:

.. list-table::
   :header-rows: 1

   * - ``ctx_load_data[89]`` to ``load_data[89]``, SS
     - external delay
     - arrival
     - required
     - slack
   * - sign-off
     - 922.8 ps
     - 1198.9 ps
     - 1196.5 ps
     - -2.4 ps
   * - ``eco_timing.tcl``, slow session
     - 922.80 ps
     - 1198.89 ps
     - 1196.46 ps
     - -2.44 ps
   * - old ECO session (SS and FF, SDC first)
     -
     - 1182.10 ps
     - 1196.46 ps
     - +14.36 ps

The fast session chose another register (``g_word[15].word[19]``). The repair session needs both
corners, so its SDC is a copy of the flow SDC in which ``at_mean_arrival`` is replaced by the
register that the slow session chose. Setup in the repair session therefore equals sign-off's,
while hold is judged again in the fast session alone. The slew figures also matched sign-off:
60 pins over 200 ps at SS, the worst at 660.4 ps on ``u_class_map/g_word[2].u_gate/u_icg_gap2/ENA``.

Repair
------

``repair_design`` and ``repair_timing`` work on the extracted wires once
``estimate_parasitics -placement`` has run before ``read_spef``. The nets that they change then
get a placement estimate, and every other net keeps its extracted parasitics. With
``global_route -start_incremental`` ahead of the repair, ``repair_timing`` stopped with GRT-0703
(no segment of the routing connects to the pin position). The incremental global route
therefore starts after the repair, and the changed nets are marked for it by disconnecting and
reconnecting one of their pins.

.. list-table::
   :header-rows: 1

   * - database
     - setup SS
     - hold FF
     - pins over 200 ps
     - router violations
     - cells added / resized / moved / removed
     - time
   * - lane, routed
     - -2.44 ps
     - +1.32 ps
     - 60 (worst 660.4 ps)
     - 0
     -
     -
   * - lane, repair session (before routing)
     - +10.38 ps
     - +5.00 ps (repair session)
     - not timed
     - not routed
     - 130 / 10 / 10 / 3, 280 nets rewired
     - 4 min
   * - lane, Vt swaps alone
     - +10.38 ps
     - +1.32 ps
     - 60
     - 0 (no wire changed)
     - 0 / 21 / 0 / 0
     - 3 min
   * - top, routed
     - -64.14 ps
     - +3.28 ps
     - 58 (worst 631.0 ps)
     - 23
     -
     -
   * - top, Vt swaps alone
     - -5.76 ps
     - +3.28 ps
     - 55 (worst 631.0 ps)
     - 23 (no wire changed)
     - 0 / 960 / 0 / 0
     - 5 min
   * - top, repair session (before routing)
     - +10.02 ps
     - +12.04 ps (repair session)
     - not timed
     - not routed
     - 274 / 101 / 33 / 11, 867 nets rewired
     - 6 min

The first top repair used the top's placement ``slew_margin`` of 60 and inserted 1,012 buffers
(828 slew violations on 704 nets). The ECO now has its own ``eco_slew_margin`` of 38 at every
level, which gave 210 buffers. ``repair_timing`` swaps Vt flavours itself (105 of its 124
resized cells on the top), but a routing round costs far more than a swap, so ``eco_swap.tcl``
stays for databases that miss only setup. On the lane, it gave +10.38 ps with 21 cells and no
wire changed, but the lane still needs a routed round for its 60 slew misses and its hold at
FF (+1.32 ps against the 5 ps margin). On the top, it stopped at -5.76 ps on ``scan_in[13]`` into ``u_lane3``, whose
cells are all SLVT already, with 55 pins over 200 ps. These are the figures of the old stage's
database in sign-off (-5.8 ps, 55 pins), which was made by the same swaps.

Detailed routing
----------------

No round was routed to the end. The detailed router's first iteration on the lane went over the
whole block again, although 280 of 23,263 nets had lost their wires. It was run three ways, each
at 4 threads after 7 to 11 minutes of pin access:

.. list-table::
   :header-rows: 1

   * - guides
     - first iteration, 10%
     - 20%
     - 30%
   * - a new full global route
     - 5 min 33 s
     -
     -
   * - incremental global route, the top's round beside it
     - 3 min 19 s
     - 8 min 57 s
     -
   * - incremental, then guides cleared on unchanged nets
     - 2 min 22 s
     - 7 min 36 s
     - 12 min 37 s (733 violations)

The last of these reached 40% after 18 min 49 s and ended its first iteration after 45 min 55 s
with 2,027 violations. It was stopped in the second iteration. The first route of
the lane reached 10% of its first iteration after 28 s and 20% after 1 min 32 s at 8 threads, and the whole iteration took 27 minutes, so a round would take one to
two hours. Clearing the guides saved little and leaves an unchanged net without a guide if the
router rips it up, so the stage keeps them. The top was not routed either.

What was not run or checked
---------------------------

* No routed ECO database exists, so the figures after routing, the router's violations after a
  round, DRT-1231 and the rerun after it, the antenna repair and sign-off of an ECO database
  were not seen.
* The whole ``make`` rule was run with ``eco_rounds`` set to 0, which extracts, times both
  corners and prints the figures. A repair round was run only as its own session.
* Transition after the repair was not timed, because the changed nets have placement
  estimates until they are routed.
* The count of data pins over 124 ps (484 on the routed lane) counts every pin of a net, while
  ``repair_design`` counts nets (59 at SS).
