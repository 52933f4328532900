Flow partition mutants: table corners, the sweep and the restore pipeline
=========================================================================

The flow partition's mutant run left nine survivors of its 50 mutants (27 of 30
caught in the whole draw, 14 of 20 in control logic, the bare minimum), and the
top's run left survivor 26, a stuck data bit in a flow-table way. The RTL is
unchanged. The testbench gained two groups of checks, and four survivors remain,
none of which a check at the top's pins can see.

We ran, from the branch's root:

.. code-block:: text

   signoff run signoff/cme_flow.toml --only lock,design,bench,mutants -j 3
   signoff run signoff/cme_top.toml --only lock,design,bench,mutants -j 3
   signoff run signoff/cme_lane.toml --only lock,design,bench -j 3

on commit 34f2771. The "before" column comes from ``--only bench,mutants -j 3`` on
an export of commit 80144bb, whose RTL is the same, so the draw is the same. The
draw is signoff's default.

.. code-block:: text

   cme_flow  PASS  bench    15 of 15 items passed, 40 s
             PASS  mutants  2 of 2 items passed, 99 s
             96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
             85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   cme_top   PASS  bench    16 of 16 items passed, 47 s
             PASS  mutants  2 of 2 items passed, 405 s
             93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
             90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   cme_lane  PASS  bench    15 of 15 items passed, 30 s

========== ======== ========== ==========
level      draw     before     after
========== ======== ========== ==========
cme_flow   all      27 of 30   29 of 30
cme_flow   control  14 of 20   17 of 20
cme_top    all      27 of 30   28 of 30
cme_top    control  18 of 20   18 of 20
========== ======== ========== ==========

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - before
     - after
     - check, or why none
   * - flow 8
     - way 3 SRAM ``address[5]`` stuck at 0
     - survived
     - caught by ``test=protocol``
     - way 3 entries 32 apart
   * - flow 11
     - bit 4 of ``lookup_index`` inverted in the bypass compare of ``reserved_now``
     - survived
     - caught by ``test=protocol``
     - way 3 bypass
   * - flow 94
     - lane 0 save queue: ``write_pointer`` stuck at 1 at the entry write
     - survived
     - caught by ``test=protocol``
     - crowded saves
   * - flow 101
     - way 3 write-data register ``load`` stuck at 1
     - survived
     - caught by ``test=protocol``
     - held save in way 3
   * - flow 108
     - sweep ``primed`` never set
     - survived
     - caught by ``test=core_reset``
     - ``seg_ready`` within 270 cycles of a core reset
   * - top 26
     - way 1 write-data register bit 46 stuck at 1 on its hold path
     - survived
     - caught by ``test=protocol``
     - held save in way 1
   * - flow 16
     - ``release_index == lookup_index[w]`` stuck at 0 in ``pending_set``
     - survived
     - survived
     - not reachable, a flow is released only when idle
   * - flow 104
     - sweep ``index`` bit 1 inverted outside reset and clear
     - survived
     - survived
     - not reachable, every sweep starts with no save write pending
   * - flow 91, 106
     - ``load_way`` of lanes 1 and 3 loaded in every cycle
     - survived
     - survived
     - not visible at the top, the lane reads the way only with a load

The top's survivors 6, 29, 94 and 103 are those of the run record "Top mutants:
west register, record reset and redundant selects", with the same verdicts.

New checks
----------

The flow table corners run at the end of ``test=protocol``. Each clears the table
first and compares the restore, hit, eviction and unplaced counters with the
expected steps.

* Way 3 bypass. Three flows of one group take ways 0 to 2 in lane 0, then two more
  flows of the group come in consecutive cycles. The first takes way 3, and the
  second must see that reservation through the bypass and be unplaced.
* Way 3 entries 32 apart. Two groups fill all four ways of lane 0, and their way 3
  entries differ in index bit 5 alone. No eviction is expected.
* Held save in ways 1 and 3. A flow in the way under test stops on ``%`` while three
  new flows arrive behind it. Their restores hold the table in the cycles in which
  its save is to be written. The next segment then completes the escape from the
  restored context, in another lane.
* Crowded saves. Four flows end their segments in one cycle across the four lanes,
  and in most rounds a new flow's one-byte segment follows in lane 0, so lane 0
  has two saves of different slots queued. Every flow of lane 0 then starts a new
  stream, which waits for a busy flow.

The ``test=core_reset`` run now expects ``seg_ready`` within 270 cycles of a core
reset with ENABLE set, as the Jujuy-CME interface, section Resets, requires, and
expects flows saved at the sweep's first and last indexes to come back fresh.

What the mutants gave:

.. code-block:: text

   8    ERROR cycle 9395: way 3 entries 32 apart: CNT_EVICT rose by 1, expected 0
   11   ERROR cycle 8629: way 3 bypass: CNT_UNPLACED rose by 0, expected 1
   94   ERROR cycle 18785: STATUS.IDLE never set
   101  ERROR cycle 10831: held save in way 3: escape completed in lane -1
   108  ERROR cycle 8190: seg_ready rose 515 cycles after the core reset, above 270
   26   ERROR cycle 9950: slot 1 flow 58df: expected rule 25 offset 00000008, seen rule 25 offset 00000408 (segment 80)

Top 26 and flow 101 are the same fault seen from two sides. A way's write-data
register is loaded at the grant and written one cycle later, unless a restore
holds the table. Only a save held for a cycle or more reads the register's hold
path, so neither showed before the held-save case.

Remaining survivors
-------------------

We repeated each survivor by hand. The verilator command of the mutant run
(``mutants/bench0/build.log.cmd``) was pointed at a scratch build folder, and all
twelve runs were made with ``+signoff_mutant=N`` for 16, 91, 104 and 106, and with
no mutant. All 60 runs passed. A probe copy of the bench (not kept) then counted
the deciding conditions on the unmutated design in all twelve runs, from the first
core reset on.

Release of a pending reservation (16)
  The cancel term matters only when the restore at E2 releases the entry that the
  restore one ahead reserves at E3. Two flows never hold one entry, so that would
  be a release of the flow restored one cycle before. The dispatcher releases an
  entry only for an idle flow (a victim slot, a migration, or a start), and a flow
  stays busy from its restore until its save is done, which takes many cycles.
  The probe saw 3,810 releases, none of them of the flow at E3, none against a
  pending reservation of the same entry, and 23 cycles as the shortest gap from a
  flow's lookup to a release of it.

Sweep index bit 1 (104)
  With the mutant, bit 1 of the index flips at every edge outside reset and clear,
  including the prime cycle. When the prime follows the clear at once, the first
  write is at index 2 and the sequence (index + 1) xor 2 visits all 256 indexes,
  ending at 255 after 256 writes. Only the order of identical writes changes. When
  a save write is pending at the start, the prime is a cycle late, the first write
  is at 0, and indexes 1 and 2 would keep their old contexts. That start cannot
  occur. The arbiter is in reset with the sweep, and a CLEAR is issued only once
  the engine has drained, which includes the done of every save. The probe saw 14
  clears and no cycle in which a sweep waited for a save write.

Load way outside a load (91, 106)
  The mutants make ``lane1_load_way`` and ``lane3_load_way`` follow the way choice
  in every cycle. The probe saw those ports differ from the design's in 484 to
  16,727 cycles per run. The lane's context cache registers the way every cycle
  but copies it into a slot only with ``load_valid`` for that slot, and nothing
  else reads it. The testbench drives the top's pins and does not reach inside the
  engine, so no check can see these ports.

Bench time
----------

The corners add 3,654 cycles to ``test=protocol`` (8,127 to 11,781) and the reset
check adds 662 to ``test=core_reset`` (6,925 to 7,587).

====================================== ========= ========
measure                                before    after
====================================== ========= ========
``cme_flow`` bench check               41 s      40 s
``cme_top`` bench check                47 s      47 s
summed simulation, ``cme_flow`` build  2.74 s    2.32 s
summed simulation, ``cme_top`` build   2.30 s    2.55 s
``cme_flow`` mutant check              125 s     99 s
``cme_top`` mutant check               399 s     405 s
====================================== ========= ========

The machine's load was near 13 throughout, so the spread between runs is larger
than the change. All runs stay far inside the 40 s budget.

Not run: the lane's mutants, the gate-level runs, coverage and every other
sign-off check.
