Flow partition, B-stepping ECO: the stalled route
=================================================

The flow partition's B round 0 (100 buffers added, none resized or moved, 167 nets without
wires) stalled at 48 router violations in every run (``runs/eco_rounds_4.rst``). We looked at it
on copies of its databases at four threads:

- the round's repair and legalization alone, saved before the detailed route (the same 100
  cells and 167 nets as the stalled run);
- that database's detailed route to its second iteration;
- the A final database, fill removed, routed again with nothing changed.

What the router held
--------------------

.. code-block:: text

   round 0, to its second iteration
   [INFO DRT-0199]   Number of violations = 1045.
   [INFO DRT-0199]   Number of violations = 48.

   A final database, no change
   [INFO DRT-0199]   Number of violations = 10.
   Viol/Layer          M1     M2
   Metal Spacing        2      8
   [INFO DRT-0199]   Number of violations = 10.

The round's route gave the stalled run's report box for box after two iterations, the same 48
that its iteration 20 and both retries had ended on. Every net's wire was compared before and
after those two iterations. Of the 20,922 nets that kept their A wires, none changed shape (six
were written again with the same shapes, five of them the tree's nets with its non-default
rule). The 25 kept nets that the 48 violations name (18 signal, 7 clock) are among them. In its
first two iterations the detailed router routes the nets that have no wire and leaves every
kept wire where it is, so a violation between a new net and a kept wire goes only if the new net
can avoid it. Later iterations can clear such markers: the A stepping's round 0 on this block
(3,011, 153, 121, 1, 0) had the same clock-pin markers in its reports after iterations 1 and 2
and none after iteration 3. No B route has reached its third iteration without DRT-1231
(below).

Sign-off's checker (``drt::check_drc``, the technology LEF's rules) on the routed copy finds 36
of the 48 markers, every one that names a rerouted net. It finds neither the 10 markers at
clock pins nor the 2 ``Recheck`` markers of ``net8113``.

The violations are of two kinds:

- 38 on the round's rerouted nets, most of them against a kept wire. A kept wire runs over a
  new cell's pin: ``u_lookup/_00531_`` on M2 from x 64.476 to 65.034 um over ``wire8043/Y``,
  ``_06272_`` (M2) and ``_00231_`` (M3) over ``wire8099/Y``, ``_05338_`` over
  ``load_slew8087/Y``. Or a kept via stands at another pin of a cell whose pin changed
  (``_02281_`` at ``u_lookup/_10807_/Y``, with ``net8083`` now at its C), or a kept wire lies in
  a new net's path on M5 and M6 (``net3837``, ``net4905``, ``net4907``). One is a new net's M2
  wire 15 nm from the edge of ``g_way[3]``'s SRAM. No blockage is involved.
- 10 at clock buffer pins of the tree's nets, whose rule ``CTS_NDR_0`` asks 36 nm of spacing on
  M1 to M3. ``clkbuf_3_0_0_clk/A`` is drawn to y 36.423 um and its VDD rail starts at 36.441,
  18 nm away. The others are stubs 27 nm from the rail's M2 or 18 nm from a signal wire
  (``u_lookup/_04399_`` and ``_05333_`` beside ``clknet_0_clk``). These are in the A database
  itself: it held exactly these 10 when routed again unchanged, and sign-off's checker finds
  none of them there.

The retries freed the 42 named nets and routed them again among the same kept wires, in the
same session, and gave the same 48.

Fix
---

``eco_clock_rule_layer M4`` (``eco/settings.tcl``, off for the A stepping): the clock nets are
routed from M4 up, and below it run only the stubs to their pins, where the tree's rule now takes
the layer's own width and spacing. No check, limit or repair cell changed, and sign-off's router
check never read that rule.

A second setting, tried in the same run and then taken out again, freed every signal net with a
wire on a layer and in a gcell that a changed net's guide takes, keeping its guides, so that the
router would place both.

Result
------

``DESIGN=cme_flow ECO_SETTINGS=eco/settings.tcl FLOW_THREADS=4 tclsh flow/eco.tcl`` on a copy of
the A final database, with both settings. The start and the repair were those of the stalled run,
with the same figures and the same 100 cells:

.. code-block:: text

   ECO eco_0 setup_ps 10.63 hold_slow_ps 19.65 hold_fast_ps 0.01 slew_misses 2
       data_slew_misses 289 worst_slew_ps 132.3 drc -1
   ECO ROUND eco_0: 100 cells added, 0 resized, 0 moved, 0 removed
   ECO ROUND eco_0: since the start, 100 cells added and 0 moved, limit 599 (3% of 19971 standard cells)
   ECO ROUND eco_0: 167 nets lose their wires
   ECO ROUND eco_0: 7407 nets along the changed nets' guides lose their wires
   ECO ROUND eco_0: rule CTS_NDR_0 on M1 at width 18, spacing 18
   [INFO DRT-0199]   Number of violations = 7484.
   [INFO DRT-0199]   Number of violations = 521.
   [ERROR DRT-1231] Pin u_lookup/load_data\[40\]$_DFFE_PP_/SE does not have access point
   ECO ROUND eco_0: DRT-1231, routing again with -or_seed 2, freed nets: net5169
   [INFO DRT-0199]   Number of violations = 8009.
   [INFO DRT-0199]   Number of violations = 1042.
   ... 842, 531, then 521 from iteration 4 to 20

.. list-table::
   :header-rows: 1

   * - round 0
     - after iterations 0 and 1
     - at the end
     - clock-pin markers
     - cells added / moved (limit 599)
   * - stalled run, six threads
     - 1,045 and 48, then DRT-1231
     - 48 at iteration 20, and after two retries
     - 10
     - 100 / 0
   * - this run, first route
     - 7,484 and 521
     - DRT-1231 in iteration 2
     - 0
     - 100 / 0
   * - this run, second route
     - 8,009 and 1,042
     - 521 from iteration 4 to 20
     - 0
     - 100 / 0

None of the ten clock-pin markers came back in any iteration, so the rule setting stays. The
freeing made the route worse. It took 7,407 nets, a third of the block, and the first two
iterations took 19.7 and 22.0 minutes at four threads (12.4 and 14.0 at six before). Of the 521
that stalled, 174 name one rerouted net alone, 117 two rerouted nets, 136 a rerouted and a kept
net, 88 a rerouted net and a supply, 3 a clock leaf and 3 an SRAM. Most do not involve a kept
wire, so kept wires are not the whole cause, and the freeing was taken out. The run was stopped
by hand before its first retry, so the round's timing, slew and final router count were not
reached.

Every stalled B route so far was the second route of its session after DRT-1231 (at
``net5169``'s flop in this run, the stalled run and the first B trial's round 1, at another scan
pin in its round 2), as were the top's round 2 (101 violations over 24 iterations) and the
lane's A round (7). Routes that met no DRT-1231 ended clean (the flow partition's A rounds, the
top's rounds 1, 3, 4 and 5), apart from the top's round 0, whose new nets had been routed
globally on an empty grid (``runs/eco_rounds_4.rst``). The B round's route in a session that has not failed
was never run past its second iteration, so whether its remaining 38 go in later iterations is
not known. That is the next run to make.

What was not run or checked
---------------------------

- No B round of this run finished: no timing, slew, cell count after routing, final stage or
  sign-off.
- The round's route without the freeing, with the clock rule, in a session that meets no
  DRT-1231 (for instance with ``net5169`` freed before the first route) is the next test and was
  not run. DRT-1231 on ``net5169`` itself was not looked into.
- The retries' ``-or_seed`` comes without ``-or_k``, whose default is 0, so it probably changes
  no order; not tested.
- The lane's B round was not run with the clock rule.
