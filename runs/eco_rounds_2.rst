ECO rounds: changed nets routed on their own
=============================================

The flow partition's previous pass ended SIGNOFF FAIL with 30 signal nets open after two ECO
rounds, although the detailed router reported 0 violations (``runs/cme_flow_route_5.rst``).
All 30 were nets that the round's repair had made, such as ``g_way[0].u_way/net8005`` from the
hold buffer ``hold8007``. We read the databases of that pass and the global router's behaviour
in a scratch session on the round 2 database.

Cause
-----

A round is a new OpenROAD session that reads the routed database. Its global router has no
routes of its own, so ``global_route -start_incremental`` and ``-end_incremental`` did nothing.
On the round 2 database, with the 30 open nets marked by disconnecting and reconnecting a pin:

.. code-block:: text

   GUIDES u_lookup/net7883 0
   [INFO GRT-0009] rerouting 0 nets.
   [INFO GRT-0014] Routed nets: 0
   GUIDES u_lookup/net7883 0

The nets that the repair only changed kept their old guides and were routed by the detailed
router along them. New nets had no guide, and the detailed router skips a net without one
silently. The databases showed 0 nets without a wire after the first route, 28 after round 1
and 30 after round 2.

Fix
---

``flow/eco_round.tcl`` now hands each changed net with two or more pins to the global router
(``grt::add_net_to_route``) and runs ``global_route``, which then routes only those nets and
keeps every other net's guides. In the scratch session this gave the 30 nets 10 to 17 guides
each in 1 s. A round with no changed net skips the global route, since with an empty list it
would route every net. After the detailed route the round fails (FLW-21) if a net with two or
more pins has no wire, rather than save the database. The ECO also takes the routing stages'
eight threads now (``ROUTE_THREADS``).

The global router sees only the listed nets, not the congestion of the rest, so the guides are
direct and the detailed router resolves the crossings. On the flow partition it did so in six
iterations.

Flow partition, ECO from the routed database
--------------------------------------------

``make build/cme_flow/eco.odb`` from the pass's routed database (0 router violations):

.. list-table::
   :header-rows: 1

   * - database
     - setup SS
     - hold SS / FF
     - pins over 200 ps
     - data pins over 124 ps (worst)
     - changes
     - router violations
     - detailed route
   * - routed
     - -29.55 ps
     - +23.73 / -2.48 ps
     - 1
     - 574 (224.4 ps)
     -
     - 0
     -
   * - round 1
     - -16.94 ps
     - +24.40 / +4.80 ps
     - 0
     - 19 (167.7 ps)
     - 135 added, 93 resized, 9 moved; 486 nets rerouted
     - 0
     - 25 min 39 s
   * - round 2
     - +10.63 ps
     - +24.65 / +5.01 ps
     - 0
     - 2 (132.3 ps)
     - 9 added, 5 resized; 36 nets rerouted
     - 0
     - 19 min 38 s

The loop stopped as clean after two routed rounds. The second round's router went from 356
violations after its first iteration to 0 after its sixth. Every round still starts the
detailed router over the whole block (pin access, then a first iteration over every worker), so
a round costs 20 to 26 minutes at eight threads however few nets changed.

Setup read worse after round 1 than the repair session predicted (+10 ps margin), on the queue
to way path ``g_queue[3].u_queue/input_valid`` to ``g_way[1].u_way/write_data[63]``, where the
launching register's clock arrives 49 ps after the capturing one's. Round 2 repaired it.

The previous pass's 219.9 ps pin (``g_way[0].u_way/_442_/A2``) was not over the limit in this
pass's sign-off. Why the earlier rounds left it was not read.

Sign-off
--------

The whole run on ``final`` from this ECO (``signoff run signoff/cme_flow.toml``) passed every
check that the previous pass failed: routing, lvs and parasitics found no open net, and
electrical no pin over its limit. It still ended SIGNOFF FAIL, because the four pending rows of
the previous pass no longer matched a failure (``nothing fails under the pending row``). The
rows were removed, and the repeated run ended:

.. code-block:: text

   figures: ... setup_slack_ns=0.010631 hold_slack_ns=0.005005 timed_endpoints=15204 ...
   SIGNOFF PASS cme_flow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What was not run or checked
---------------------------

* The connectivity guard (FLW-21) was not seen to fail in a round, since both rounds routed every
  net. The scratch session on the previous pass's database, which had 30 nets without a wire,
  is the only case where such nets were counted.
* The lane's and the top's ECO with this change had not run when this was written.
