Migration with every cache slot in use
======================================

An engine that has served more flows than it caches holds an idle flow in every
slot of every lane. Five to seven flows of 64-byte segments then decoded 2.5 to
3.5 bytes a cycle at either ``LANE_CONTEXTS``, against 4.0 on a fresh engine.

Cause. An idle flow whose lane could not start its segment moved only to a lane
with a free slot. Idle slots are used, not free, so once every slot held a flow
no flow moved, and the fifth flow shared a lane with one of the others for good.
Each of the two was idle when its next segment arrived, but their lane was busy
with the other, so the in-order ingress waited on that lane, which carried 128
of every 320 bytes. At ``LANE_CONTEXTS`` 2 the sixteen flows of the workload's
first phase already fill the cache, so its fresh five-flow phase gave 2.5 as
well.

Fix. A migrating flow F may now also take an idle slot, the next one at the
target lane's rotating pointer, as a new flow does. The victim V cannot be
released as a new flow's victim is, because the restore request carries one
release and F's own entry needs it: without that release F's lookup would see
its own entry reserved and miss. V therefore takes F's old slot in F's old lane
and keeps its reserved entry, marked stale because that slot holds F's old
context, not V's. V's next segment is restored, into that slot if its lane can
start it and otherwise into another lane like any idle flow. An unplaced V has
no copy of its context left, as with a new flow's victim, and may move like a
stale flow. Only ``cme_dispatcher`` changed: the directory has a stale flag, the
displaced flow is written into its new entry one edge late like an install,
and the flow compare ahead of the decision also compares each beat with every
lane's victim, so a beat of V that enters the head at the edge of the swap
still finds V.

Two bench cases assumed the old rule and were changed. In the review run's
reserved-entry case the new stream of unplaced V now goes to lane 0, where it
displaces an idle flow, instead of lane 2. In the protocol run's move behind a
companion all three companions now hold lanes 0 to 2, so the mover goes to lane
3 and never displaces a later mover at ``LANE_CONTEXTS`` 2.

Decoded bytes a cycle, N new flows of 64-byte segments in turn after forty
flows have each sent one 8-byte segment (measured from cycle 1,500 over 3,000
cycles, as in the workload run):

.. list-table::
   :header-rows: 1

   * - ``LANE_CONTEXTS``
     - RTL
     - 4
     - 5
     - 6
     - 7
     - 8
     - 16
   * - 8
     - before
     - 4.000
     - 2.502
     - 3.000
     - 3.499
     - 4.000
     - 4.000
   * - 8
     - after
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 4.000
   * - 2
     - before
     - 4.000
     - 2.502
     - 3.000
     - 3.499
     - 4.000
     - 4.000
   * - 2
     - after
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 4.000
     - 4.000

The switch10 run adds sixteen flows of 32-byte segments with every slot in use
and five of them placed in lane 0 one at a time. At ``LANE_CONTEXTS`` 8 they gave
2.301 before and 4.000 after. At 2 lane 0 keeps only two of the five, and they
gave 4.000 before and after.

Workload run at ``LANE_CONTEXTS`` 8, after the fix:

.. code-block:: text

   note cycle 12775: sixteen flows: 4.000 decoded bytes a cycle
   note cycle 17345: five flows: 4.000 decoded bytes a cycle
   note cycle 22545: 5 flows after every cache slot was used: 4.000 decoded bytes a cycle
   note cycle 27781: 6 flows after every cache slot was used: 4.000 decoded bytes a cycle
   note cycle 33055: 7 flows after every cache slot was used: 4.000 decoded bytes a cycle
   FIGURE decoded_bytes_per_cycle 4.000

and before it:

.. code-block:: text

   ERROR cycle 38973: 5 flows with every cache slot in use decode 2.502 bytes a cycle, below 3.96
   ERROR cycle 38973: 6 flows with every cache slot in use decode 3.000 bytes a cycle, below 3.96
   ERROR cycle 38973: 7 flows with every cache slot in use decode 3.499 bytes a cycle, below 3.96

The latency run printed the same figures before and after at both settings
(first record of a restored flow 17 cycles after its beat, of a resident flow
15, by the bench's count).

Commands, from the checkout and from a copy of it outside the repository with
``LANE_CONTEXTS`` set to 2 in ``cme_pkg``:

.. code-block:: text

   signoff run signoff/cme_top.toml --only design,bench -j 4 --out BUILD/bench

The table above came from a scratch copy of the bench with one run of N flows.

Left open:

* At ``LANE_CONTEXTS`` 2 the bench fails as it did before the fix in two runs
  whose cases assume more slots a lane. The switch10 run's sixty-four flows with
  10-byte segments give 3.077 bytes a cycle, because a lane with two slots
  cannot take a third flow until the save of the first is done. The protocol
  run's way 3 bypass and held save in way 3 expect a group of flows to stay
  resident in lane 0, which holds only two of them.
* Sixteen flows of 10-byte segments give 3.874 bytes a cycle on a fresh engine,
  before and after the fix. With every slot in use they gave 4.000 before,
  because no flow could move, and give 3.920 after. At ``LANE_CONTEXTS`` 2 they
  give 3.076 both times. The interface document promises the full rate only for
  64-byte segments, so no run checks these.
* The Murphi models do not include the move into an idle slot, and were not run.
* The top was not synthesized. The decision's hit vector gained a third term
  from flops, and the west pins' flow is also compared with each lane's victim
  ahead of the head register, with the same depth as the directory compare.
