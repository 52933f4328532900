B-stepping routes: kept wires over new cells, and a new session after DRT-1231
================================================================================

The flow partition's B round 0 stalled at 48 violations (``runs/cme_flow_b_eco_2.rst``): ten at
clock buffer pins, where the tree's double-spacing rule can't be met below the clock layers, and
38 between the round's rerouted nets and kept wires, which the detailed router never moves. Every
stalled ECO route on record had been its session's second route, after DRT-1231. Three B
settings came in (all off for the A stepping):

- ``eco_clock_rule_layer M4``: the tree's rule keeps its double spacing only from M4 up.
- ``eco_free_over_changes 0.2``: each signal net with a wire or via up to M3 within 0.2 um of a
  new, resized or moved cell loses its wire and keeps its guides (commit 9c8666c).
- ``eco_route_fresh_session 1``: a DRT-1231 ends the round's session, its pins go to the round's
  access list (``eco_N.access``), and the driver runs the round again in a new session, which
  frees those pins' nets before its first route (commit 389970d).

A first lane run (five threads) had the setting that freed every net along the changed
nets' guides: 11,820 nets lost their wires, and iteration 0 took 40 minutes to 7,711
violations. It was stopped in iteration 1 once the flow partition's run with the same setting
had stalled at 521 (``runs/cme_flow_b_eco_2.rst``).

Flow partition
--------------

``DESIGN=cme_flow ECO_SETTINGS=eco/settings.tcl FLOW_THREADS=6 tclsh flow/eco.tcl`` from the A
final database. The repair was the stalled run's (100 buffers, none moved; limit 599):

.. code-block:: text

   ECO ROUND eco_0: 167 nets lose their wires
   ECO ROUND eco_0: 1355 nets with wires over the changed cells lose their wires
   session 1:  DRT-1231 at u_lookup/load_data\[40\]$_DFFE_PP_/SE, listed for a new session
   session 2:  freed nets: net5169
               [INFO DRT-0199]   Number of violations = 6311.
               [INFO DRT-0199]   Number of violations = 271.
               DRT-1231 at g_queue\[3\].u_queue/entry_data\[0\]\[13\]$_DFFE_PP_/SI (iteration 2)
   session 3:  freed nets: net5169 u_lookup/_00175_
               [INFO DRT-0199]   Number of violations = 6316.
               [INFO DRT-0199]   Number of violations = 262.
               Completing 90% with 126 violations.    (iteration 2)
               DRT-1231 at u_lookup/reserved\[0\]\[253\]$_SDFF_PP0_/SE
   session 4:  freed nets: net5169 u_lookup/_00175_ net5099
               stopped by hand at 06:36, 19 minutes in (its iteration counts were not yet written)

A session's round log is written again by the next session, so the first session's iteration
counts were not kept; its driver log holds the DRT-1231 line.

Lane
----

The same command for ``cme_lane``. The repair was the earlier trial's (308 cells added, 4 clock
drivers resized, 3 moved; limit 676):

.. code-block:: text

   ECO ROUND eco_0: 557 nets lose their wires
   ECO ROUND eco_0: 2561 nets with wires over the changed cells lose their wires
   Completing 100% with 6313 violations.   elapsed time = 00:26:40   (iteration 0)
   Completing 70% with 533 violations.     elapsed time = 00:10:58   (a later iteration)
   DRT-1231 at u_context_cache/g_slot\[2\].slot_chunk_state\[2\]$_DFF_P_/D, listed for a new session
   session 2:  stopped by hand at 06:36, in its repair

The lane's earlier B trials had met DRT-1231 two minutes into iteration 0
(``u_input_buffer/g_entry[2].entry[120]$_DFF_P_/D``); this session passed iteration 0 without it.

What the runs show and leave
----------------------------

- With the clock rule from M4 up and the nets over the changed cells routed again, the flow
  partition's first two iterations end at 262 to 271 violations, against 48 in the stalled run,
  which had routed only 167 nets.
- DRT-1231 comes in the router's iteration 2, on a scan pin (SE or SI) of a flop that the round
  did not touch, and another one in each new session. Why the router loses such a pin's access
  points there was not found.
- Both runs were stopped by hand at 06:36 to end this pass: no B round finished, so there is
  no B database, timing, slew or cell count after routing, and no B sign-off. The flow
  partition's third session had come from 262 violations after iteration 1 to 126 at 90% of
  iteration 2 when DRT-1231 stopped it; whether its route would end clean is not known.
- The retries' ``-or_seed`` comes without ``-or_k`` (default 0) and probably changes no order;
  the A stepping keeps that in-session retry. Not tested.
