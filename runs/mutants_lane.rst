Lane mutants after the second review
====================================

Run ``signoff run signoff/cme_lane.toml --only mutants`` on commit 343bf9b's
bench, against the RTL of commit 6850b3e. The draw is signoff's default.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - control logic
   * - ``cme_lane``
     - 24 of 30
     - 26 of 30 (bar 26)
     - 19 of 20
   * - ``cme_top``
     - 26 of 30
     - 26 of 30, same verdict for every mutant
     - 18 of 20
   * - ``cme_flow``
     - 27 of 30
     - 27 of 30, same verdict for every mutant
     - 14 of 20

Two checks were added at the end of the ``stress`` run:

* ``escape_behind``: a URI segment ends on ``%`` and the flow's next 8-byte
  segment, taken while the first is still being decoded, completes the escape
  with its first two bytes. It catches the stuck end flag in the input buffer
  (survivor 21), which lost the segment's end so the engine never went idle.
* ``escape_after_saves``: three short URI segments of a new flow, the last of
  which completes an escape while two saves are still outstanding. It catches
  the stuck bit of the normalizer's queued byte (survivor 11), which gave a wrong
  rule at the escape's offset.

The four survivors left were each traced on a probe copy of the bench (not kept)
that counted how often the mutated condition occurs in all twelve runs:

* ``take != 0`` stuck at 1 in the normalizer's queue use never occurs. Every
  beat but the last carries 16 bytes, so a segment starts with at least three
  bytes in its window or with its end in it, and a pending ``%`` never waits on
  a short window.
* ``open`` stuck at 0 in the pending-percent logic occurs 23 times in ``stress``
  with the same decode, because the changed case is a held hex digit after a
  literal ``%``, whose next window byte is the same non-hex byte that made the
  ``%`` literal.
* The inverted clock of cache slot 6's state gate makes the state visible half a
  cycle early. The only read that sees it is a save in the same cycle as the
  next segment's first step, and that save is always followed by one that
  overwrites the entry.
* ``sts_idle`` stuck at 1, and the input buffer's ``empty`` that feeds it, never
  differ at the drain: the dispatcher's per-segment count covers every byte a
  lane holds, and ``sts_idle`` lags the lane by one cycle only when the lane is
  already empty.

Bench time in signoff rose from 47 to 58 s to 55 to 56 s (load near 12).
