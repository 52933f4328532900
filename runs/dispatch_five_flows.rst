Five flows and the lane ready rule
==================================

The second review of the plan (case 12 in the design review) predicted that five
flows of 64-byte segments lock two to a lane. We ran a scratch copy of the
workload with N flows of 64-byte body segments served in turn, measuring decoded
bytes a cycle over the middle 70% as the workload run does.

.. list-table::
   :header-rows: 1

   * - flows
     - 1
     - 2
     - 4
     - 5
     - 6
     - 8
     - 16
   * - commit d8b7460
     - 0.889
     - 1.778
     - 4.0
     - 2.963
     - 3.556
     - 4.0
     - 4.0
   * - queue of 6, ready when empty, old rules
     - 0.941
     - 2.0
     - 4.0
     - 2.5
     - 3.0
     - 4.0
     - 2.667
   * - new rules, done seen one cycle later
     - 1.0
     - 2.0
     - 4.0
     - 3.858
     - 4.0
     - 4.0
     - 4.0
   * - commit 6850b3e
     - 1.0
     - 2.0
     - 4.0
     - 4.0
     - 4.0
     - 4.0
     - 4.0

Cause. With a buffer of two segments a flow's last segment is still queued in
its lane when its next one reaches the head, so the flow is busy and must follow
it. Five flows on four lanes then keep one lane doubly loaded, and the in-order
ingress waits on it. The old load margin (a move only when a lane holds two more
segments than another) never triggers when every lane holds about one segment.

Fix. A lane's ``in_ready`` now only lets a segment start and is high while its
beat queue is empty, so a lane holds little more than the beat it decodes. A
flow is then idle by the time its next segment arrives, stays in its lane when
that lane can start a segment, and otherwise moves to one that can. The later
beats of a started segment no longer look at ``in_ready``, so the queue needs
six entries (four beats of the segment and two in registers on the way) instead
of twelve, which took about 3,500 cells out of each lane. A save's done report
now makes its flow idle for the decision in the same cycle, which was worth
3.86 to 4.0 at five flows.

Shorter segments still lose rate with five to seven flows, because a flow whose
segment is shorter than the save round trip is busy on its return: with 32-byte
segments, 5, 6 and 7 flows give 2.5, 3.0 and 3.5 bytes a cycle (2.86, 3.43 and
3.60 before), and 48-byte segments with five flows give 3.76. With 10-byte
segments and 64 flows (``+test=switch10``) the rate stays 4.0.

An assertion on the queue bound in ``cme_input_buffer`` fired as it should
with a queue of three entries in the workload run, and a queue of five entries
still passed every run, so the six-entry bound is the counted one, not a
measured one. The assertion was then taken out again: signoff's gate-level runs
start every flop at random values or at ones, and it fired at time 0, before
the first reset had reached the lane (the flow partition's first whole run,
``gatesim`` on all twelve runs). The bound now rests on the count alone.
