Top mutants: west register, record reset and redundant selects
===============================================================

The top's last mutant run left six survivors of its 50 mutants (26 of 30 caught in
the whole draw, 18 of 20 in control logic). This record covers five of them, 6, 18,
29, 94 and 103. Survivor 26, a stuck data bit in a flow-table way, is not covered
here. The RTL is unchanged. Only the testbench gained a check.

We repeated each mutant by hand with the verilator command of the mutant run
(``mutants/bench0/build.log.cmd``), pointed at this branch's bench and a scratch build
folder, and ran it with ``+signoff_mutant=N`` as in ``mutants/runs/N.log.cmd``. We then
ran ``signoff run signoff/cme_top.toml --only bench,mutants -j 2`` on commit d18b726.
The draw is signoff's default, and it is the same as before because the RTL text is.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - after
     - check, or why none
   * - 18
     - ``cme_ingress``: ``head_load`` loses its empty-head term
     - survived
     - caught by ``test=latency``
     - ``beats_back_to_back``
   * - 6
     - lane 1 ``cme_record_stage``: ``rec_offset`` loses its reset
     - survived
     - survived
     - shows only with a core reset of two cycles or less
   * - 29
     - lane 1 ``cme_normalizer``: ``pending_percent`` stuck at 1
     - survived
     - survived
     - same survivor as the lane's, same decode
   * - 94
     - lane 2 ``cme_input_buffer``: ``read_pointer[3]`` stuck at 0
     - survived
     - survived
     - equivalent, the pointer never passes 5
   * - 103
     - lane 2 ``cme_context_cache``: slot 0 compare of the segment read stuck at 1
     - survived
     - survived
     - equivalent, every slot number selects a slot

The sign-off run gave:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 932 s
   90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

============ =========== ===========
draw         before      after
============ =========== ===========
all          26 of 30    27 of 30
control      18 of 20    18 of 20
============ =========== ===========

Mutant 18 is the only verdict that changed. Survivors 6, 26, 29, 94 and 103 remain.

West register after an empty head (18)
--------------------------------------

The west register and the skid register form a two-entry buffer, and ``seg_ready``
falls only when both would be full. With the mutant, ``head_load`` is ``pop`` alone, so
a beat taken into an empty head with no pop in the same cycle counts as a full buffer
and ``seg_ready`` is low for the next cycle. Nothing is lost or reordered, so no record
and no latency changed. The beats of one segment, offered back to back to an idle
engine, were taken every second cycle. None of the causes of a low ``seg_ready`` listed
in the Jujuy-CME interface, section Segments, holds on an idle, enabled engine, and the
later beats of a segment are always sent.

``beats_back_to_back`` now ends ``test=latency``. On an idle engine it offers eight
segments of 17 to 64 bytes with no gap, to a new flow and then again to the same flow,
and expects every beat to be taken one edge after the one before it. On the mutant:

.. code-block:: text

   ERROR cycle 4657: back to back: beat 2 of flow 1f06 taken 2 cycles after beat 1, expected 1
   ERROR cycle 4737: back to back: beat 1 of flow 1f06 taken 2 cycles after beat 0, expected 1
   BENCH FAIL

It passes on the design, and every other run still passes.

Record offset without its reset (6)
-----------------------------------

The lane registers the core reset once more, so lane 1's record stage enters reset one
edge after the match merge does and leaves it one edge later. Without its reset,
``rec_offset`` takes ``record_offset`` at the first edge of the lane's reset instead of
zero. That value is stale only for one cycle, because ``record_offset`` is itself reset
at that edge. The merge samples it at the next edge, which falls inside the merge's own
reset for any reset of three cycles or more at the pin. The Jujuy-CME interface,
section Resets, asks for at least four.

A probe copy of the bench (not kept) confirmed both halves. It applied core resets while
records left lanes 0 and 1. A reset of one cycle is too short for the design as well,
which then gives records after the release.

=============== ========== ============================================
reset at rst_n  design     mutant 6
=============== ========== ============================================
1 cycle         fails      fails, also ``valid low but ... offset``
2 cycles        passes     ``slot 1: valid low but rule 00 flow 0000 offset 0000000d``
3 cycles        passes     passes
4 cycles        passes     passes
=============== ========== ============================================

Across the twelve runs, lane 1 saw five core resets after the first release. One of
them (``test=core_reset``) came with a record offset in flight, and the stale offset then
stood for one cycle, while the merge was in reset.

Pending percent stuck at 1 (29)
-------------------------------

``pending_percent = !open || queue_percent`` with ``!open`` stuck at 1 is the same
function as the lane's survivor with ``open`` stuck at 0, analysed in the run record
"Lane mutants after the second review". That analysis applies to the top as it stands.
Everything that decides the case lies inside the lane, between its input buffer and its
normalizer, and the dispatcher only chooses the lane. The mutant changes the decode only
for a held hex digit after a literal ``%`` (queue count 1 with ``queue_percent`` low). The
window byte that made the ``%`` literal is never taken in that cycle, so it is still window
byte 0 in the next one, it is not a hex digit, and the take is the same with or without a
pending percent.

The probe counted that state in the twelve runs: 13 cycles in lane 1 (1 in
``test=axi_reset``, 12 in ``test=stress``), 54 in all four lanes, all in URI segments. None
of them had a hex digit or no byte at window byte 0, the two cases in which the decode
would differ.

Equivalent mutants (94, 103)
----------------------------

Both change nothing at any port, for any input. The proofs that would have replaced
them reached no result within the mutant run's limit (their proof logs are empty).

* The beat queue of a lane input buffer has six entries, and its 4-bit read pointer
  counts 0 to 5 and wraps to 0 from 5. Bit 3 is never set after a reset. The probe saw
  5 as the highest value in every lane and run.
* The lane caches eight contexts, so a 3-bit slot number always equals one of the slot
  numbers. The segment read is a priority chain in which slot 0's compare only selects
  between slot 0's chunk state and zero, and each of slots 1 to 7 overrides it. A
  compare stuck at 1 for slot 0 therefore gives slot 0's value exactly when
  ``segment_slot`` is 0, as the design does.

Bench time
----------

The new check adds 600 cycles to ``test=latency`` (4,585 to 5,185). Wall times of the
simulator, summed over the twelve runs of the sign-off builds:

======================================== =============== ===============
measure                                  before          after
======================================== =============== ===============
sign-off bench check, runs in parallel   7.0 s           6.1 s
one run at a time, three passes          5.0 to 6.1 s    5.7 to 6.5 s
``test=latency`` alone                   0.19 to 0.22 s  0.16 to 0.21 s
======================================== =============== ===============

The machine's load was near 14 throughout, so the spread between passes is larger than
the change. All runs stay far inside the 40 s budget.

Because the lane and flow partition share the bench, ``signoff run signoff/cme_lane.toml
--only bench -j 2`` and the same for ``cme_flow`` were run as well, and both passed. Not
run: the mutants of those two levels, the gate-level runs, coverage and every other
sign-off check. Survivor 26 was not looked at.
