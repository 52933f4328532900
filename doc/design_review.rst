=====================
Design review
=====================

The plan was reviewed against the requirements before design work started. Each
finding below comes with the case that breaks the plan, and the plan was changed
as stated. The last column names the bench run (``+test=NAME``) or the flow run
that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A whole 1,460-byte payload sent as one segment fills lane 0's buffer.
       The lane then frees a beat only every 16 cycles, and ``seg_ready`` holds
       flows B to D behind it. The engine retires about 1.05 bytes a cycle
       against the 3.03 that the port needs.
     - high
     - A segment is at most four beats, the upstream serves its flows in turn,
       and each lane buffers two maximum segments.
     - ``+test=workload``: payloads of 1,460 bytes from at least eight flows in
       64-byte segments, measuring decoded bytes per cycle.
   * - 2
     - Sixteen flows start on an idle engine and four land in lane 0. With no
       way to move them, those four carry all later traffic while lanes 1 to 3
       idle.
     - high
     - A flow is bound to a lane only while the lane holds bytes of it. An idle
       resident flow may move to the least-loaded lane by a save and a
       restore. The first bench run showed that this alone leaves two heavy
       flows sharing lane 0 for good (2.0 bytes a cycle), because each is busy
       there when its next segment arrives. A busy placed flow in an overloaded
       lane therefore waits until it is idle and then moves. Unplaced flows
       never move.
     - ``+test=migrate``: four heavy flows that start in one lane. The message
       model covers migration.
   * - 3
     - A new flow on an idle engine passes the west register, lane input, a
       restore request from the lane, flow partition input, table read, flow
       partition output and lane context register. Its first byte reaches the
       decoder input at cycle 7, and 7 + 9 + 3 = 19 exceeds 18.
     - high
     - The dispatcher sends the restore to the flow partition itself. The split
       is 6 + 8 + 3 = 17.
     - ``+test=latency``: west to east 17 for a restored flow and at most 18 in
       every case. The decoder input is not seen at the pins, so the 11 cycles
       from it to east rest on the register count and are not checked by the
       bench.
   * - 4
     - On single-port macros a save must read the set to find its way and then
       write, so a switch costs three table cycles. At one switch per 8 bytes in
       each lane the demand is 1.5 accesses a cycle, and throughput falls to
       2.67 bytes a cycle.
     - medium
     - The restore chooses and reserves the way, and the lane returns it with
       the save, which is then one write. The rate held is one switch per 10
       bytes in each lane.
     - ``+test=switch10``: 10-byte segments at full rate. The cycle model of the
       flow pipeline covers the reservation.
   * - 5
     - With a single 8-bit set index, five active flows of one set evict each
       other on every save, and about 200 of 1,024 flows find no place. An
       evicted flow restarts its DFA, chunk and escape state without notice.
     - medium
     - The four ways are skewed, each with its own hash. A flow whose context
       was lost reports it with a rule 0 record, and the loss is counted.
     - ``+test=collide``: five flows forced onto the same four entries,
       checking the counters and the rule 0 records.
   * - 6
     - A reset of ``clk`` alone in mid-traffic leaves valid, stale contexts in
       the flow table (and random ones at power-up), so a later restore resumes
       a flow from an old state.
     - medium
     - Every release of ``rst_n`` sweeps the table invalid in 256 cycles, with
       ``seg_ready`` low and SLVERR on core-side accesses until it ends. The
       SRAM simulation model overwrites a word, where the kit's model ORs.
     - ``+test=core_reset`` and ``+test=axi_reset``: each reset alone in
       mid-traffic, with an access in the first cycle after it ends.
   * - 7
     - A table write while a long flow keeps a lane's DFA busy waits for an idle
       cycle that never comes, and AXI has no abort. A core reset during the
       wait leaves the write hanging, or answered OKAY without effect.
     - medium
     - Table and class-map writes while enabled complete with SLVERR and no
       effect. After disable the wait is bounded by the drain. An access still
       pending when ``rst_n`` asserts completes with SLVERR.
     - ``+test=tables``: writes while enabled, after disable and across a core
       reset.
   * - 8
     - Closed only at the A margins, about 800 repaired hold paths each need one
       more buffer under the B stepping's 10 ps, which is more than 3% of a
       lane's cells.
     - medium
     - The A flow repairs hold with 5 ps of extra margin and repairs
       high-fanout and long nets to 125 ps, while its SDC keeps the A limits.
       The clock tree is built well under 125 ps.
     - The B-stepping ECO run record, with cells added and moved at each level
       against 3%.
   * - 9
     - Utilization taken over the core less the macro footprints counts halos
       and short rows that hold no cells. The lane logic would then run near
       70% and the die come out at about 1.9 to 2.05:1.
     - medium
     - Utilization is measured over placeable area. The lanes widen to about
       127 to 138 um and the die to about 2.1 to 2.25:1.
     - The floorplan check in CI (utilization, aspect ratio, channel widths).
   * - 10
     - With a lane's ports on its east edge behind the back of S3, about 520
       port wires must cross the macro on M6 alone, where about 410 tracks are
       free near the corner.
     - medium
     - The lane's front end sits between S3 and the east edge, with the ports
       spread over that edge. The flow partition keeps a logic region along
       each port edge.
     - Global-route overflow of each partition at the trial placement, with its
       congestion map.
   * - 11
     - A flow-table macro clocked every cycle and fed by a shared write bus
       draws about 3.4 mW, over its 3 mW budget.
     - low
     - Each way's clock is gated by its own access, and write data reaches only
       the way written.
     - The per-macro power of the flow partition's sign-off run.

Second review
=============

A second reading of the plan against the requirements, once the RTL stood,
gave five more cases. Each was then run on the design as a directed test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Five flows send 64-byte segments in turn. The fifth joins the first in
       lane 0, and each is busy in the eight-beat buffer there when its next
       segment arrives, so both stay in lane 0 and hold the in-order ingress
       behind it. Lane 0 needs 128 cycles a round of 320 bytes, which is 2.5
       bytes a cycle (20.6 Gb/s). The design as it stood measured 2.96.
     - high
     - A lane's ``in_ready`` now only lets a segment start, and is high while
       its beat queue is empty, so lanes stay shallow and a flow is idle again
       when its next segment arrives. An idle flow stays in its lane if that
       lane can start a segment, and otherwise moves to a lane that can. This
       replaces the wait-and-move rule of finding 2. The queue shrinks from
       twelve beats to six.
     - ``+test=workload`` measures a five-flow phase as well, and five, six and
       seven flows once every cache slot holds a flow, and reports the lowest
       figure. ``+test=review`` checks that the five flows spread over the four
       lanes.
   * - 13
     - A handle closed in mid-pattern and mid-chunk is given to a new
       connection. Its first segment hits the old context, so its chunk-size
       line is read as data and a match can join bytes of both streams.
     - high
     - A new input ``seg_start`` marks a segment that begins a new stream. The
       dispatcher waits until the old stream is saved, and the flow partition
       returns a fresh context while keeping the handle's entry. No
       lost-context report is given.
     - ``+test=review``: a start while resident, after eviction to the table
       and while the old stream is still busy.
   * - 14
     - After a CLEAR, a flow still cached in a lane would resume its old DFA
       state under the new rule set if the directory still showed it resident.
     - high
     - None needed. A CLEAR already empties the directory, so every cached
       context is dropped and reloaded from the swept table, and it waits for
       the drain, so no save is left to write an old context back.
     - ``+test=review``: a CLEAR with flows resident in lanes and a new rule
       set.
   * - 15
     - Flow A takes the entry of idle flow V, whose tag stays in the SRAM until
       A's save. If V's restore matched that tag, A and V would own one entry
       and A's context would be overwritten.
     - high
     - None needed. A reserved entry is never a hit, so V misses, is counted
       and restarts with a lost-context report. The cycle model keeps the old
       tag until the new owner's save.
     - ``+test=review`` and the flow-pipeline model.
   * - 16
     - An idle flow moved between lanes on an idle engine needs its context
       from the old lane and takes 20 cycles, over the 18 allowed. No lane port
       would tell the old lane to save.
     - medium
     - None needed. A lane saves after every segment, an idle flow stays in its
       lane whenever that lane can start a segment, and a flow only moves once
       its save is written, so the move is a plain restore (17 cycles).
     - ``+test=review``: an idle flow on an idle engine stays in its lane at the
       resident latency of 16 cycles.

Changes after layout
====================

An RTL change made for timing closure keeps the bench's latency bounds and was read once more
against the requirements before it went into the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - One set of beat registers in the dispatcher drove all four lanes' 173 beat pins, so each
       net ran to the four corners of the top. After routing, the path to ``u_lane3``'s
       ``in_data`` missed setup by 94.5 ps at SS, the top's worst, and the ECO rounds did not
       close it.
     - high
     - Each lane has its own copy of the beat registers, which placement stands beside that
       lane. The copies hold the same values in the same cycles, so the latency is unchanged,
       and they are marked ``keep`` because synthesis merges identical registers (519 flops
       fewer without it). The top has 519 more flops.
     - The top's bench (``+test=latency``, ``+test=workload``) and a formal comparison of the
       old and new dispatcher with the old beat outputs copied four times (4,737 points equal).


Faults found in the RTL
=======================

Four faults were found in the RTL after the first sign-off. Each was mended at its cause, and
each has a bench case that failed before the mend and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The lane started a restored segment only on its registered head-slot summary, one register
       more than the breakdown of Pipeline and latency. The first byte of a restored flow was
       sampled at the east pins 18 edges after its beat, and the first byte after a lost-context
       report at 19. The bench counted to the edge that loads the east register and read 17.
     - high
     - The context cache passes a load for the window slot from its input register straight to
       the normalizer, so the segment starts in the cycle after the load arrives. A segment that
       ends in that cycle writes its result over the load.
     - ``+test=latency``: 17 for a new flow at offset 0, 17 for the report and 18 for the first
       byte after it, 17 restored and at most 17 resident, counted to the sampling edge.
   * - 19
     - A core-side write waiting for the drain when ``axi_rst_n`` asserted took effect once the
       lanes drained, since nothing of the AXI reset reached the ``clk`` side. A CLEAR held
       across the reset swept the table with ENABLE at 1.
     - high
     - The table loader takes the AXI side's reset register and, while it is low, returns from
       WAIT_DRAIN without a lane write or a CLEAR. A CLEAR whose sweep has begun runs to its end.
     - ``+test=axi_reset``: CLASS_MAP0, CLEAR and TT_DATA3 cancelled while the lanes are busy.
   * - 20
     - A CLASS_MAP write pending as ``rst_n`` asserted was answered SLVERR but changed the class
       map, since each lane registers the top's reset once more and its loader still took the
       table loader's write one edge later.
     - medium
     - The lane loader takes a write only while both the lane's reset port and its registered
       reset are high.
     - ``+test=core_reset``: the reset swept edge by edge from the address of a CLASS_MAP and a
       TT_DATA3 write; SLVERR leaves the old word, OKAY writes the new one.
   * - 21
     - Once every cache slot held a flow, an idle flow whose lane could not start its segment
       could move only into a free slot, so none moved. Five flows of 64-byte segments shared
       one lane between two of them for good and decoded 2.5 bytes a cycle (six and seven
       flows 3.0 and 3.5).
     - high
     - An idle flow may move into another lane's idle slot. The flow that held it takes the
       mover's old slot as a stale flow and keeps its flow-table entry. An unplaced flow still
       never moves.
     - ``+test=workload``: five, six and seven flows after every slot was used, 4.000 at
       ``LANE_CONTEXTS`` 8 and 2. ``+test=switch10``: sixteen flows of 32-byte segments with
       every slot used.
