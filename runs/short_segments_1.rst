Throughput with short segments
==============================

What was run. ``make rates`` at commit 2949bb0, whose RTL is that of 727223d:
``scripts/rates.py`` built the bench with Verilator 5.046 twice, once with
``LANE_CONTEXTS`` 8 and once with a copy of ``cme_pkg`` set to 2, and ran the
bench's ``rates`` test for 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 16 and 64 flows of
8, 10, 12, 13, 14, 15, 16, 20, 24, 32, 48 and 64-byte body segments, on a fresh
engine and once every cache slot had held a flow (forty flows of one 8-byte
segment first), at seeds 1, 2 and 3: 1,728 runs, about 2 minutes at 6 threads.
Every flow has a way-0 index of its own and one way whose entry no other flow of
the run uses; the flows are served in turn and the west pins are never idle. The
figure is CNT_BYTES over 3,000 cycles after 1,500, read through the AXI port as
the workload run reads it. Each run then drains and checks its records against
the reference, as every bench run does.

Result. Every run ended with BENCH PASS and one RATE line, and every cell gave
the same figure at the three seeds. The tables are in
``short_segments_table.rst`` and every run is a row of ``short_segments.csv``,
both written by the script. The figures of the interface's Segments section and
of the README are read from them.

Reading. At ``LANE_CONTEXTS`` 8 the rate falls only where a flow's next segment
comes back before its last one has been saved. n such flows then stay where
they are and the fullest lane sets the rate, n / ceil(n/4): five to seven flows
up to 32 bytes (2.50, 3.00, 3.50), nine to eleven flows up to 16 bytes (3.00,
3.33, 3.67) and thirteen flows at 8 bytes (3.25). Where the return time is near
the save round trip the rate lies between (five flows at 48 bytes 3.77, nine
flows at 20 and 24 bytes 3.81 and 3.90, thirteen flows from 10 to 16 bytes 3.68
to 4.00, sixteen flows at 10 bytes 3.95 and 3.96). Multiples of four flows share
the lanes evenly and give 4.00 at every length. At ``LANE_CONTEXTS`` 2 more than
eight flows do not fit the eight slots, so every segment of theirs needs a save
before a restore into its lane: 2.78, 3.20, 3.56, 3.72 and 3.86 at 8, 10, 12, 13
and 14 bytes for any count from nine to sixty-four, 4.00 from 15 bytes. Nine to
eleven flows of 15 and 16 bytes, which lose rate at ``LANE_CONTEXTS`` 8, give
4.00 at 2; our reading is that a flow that has been saved may start in any lane.

Seen to fail. The script fails when a run does not end with BENCH PASS or has no
single RATE line. With ``--flows 200`` the bench reports a bench error, and the
script printed ``FAIL rates: lc8_f200_b8_fill0_s1: rc 0, no BENCH PASS, 1 RATE
lines`` for both starts and ended with status 1.

``LANE_CONTEXTS`` 2 in the sign-off's runs, with the same two builds at seed 1:
``+test=switch10`` reads 3.200 bytes a cycle for sixty-four flows of 10-byte
segments and fails its 3.96 bound (4.000 and a pass at 8); ``+test=protocol``
fails the way-3 bypass and the held save in way 3, whose flow groups assume
more than two slots a lane, and the counter totals that follow from them (a pass
at 8). Both stay open, as the README lists.

Not run: lengths other than those above, more than one segment length in a run,
and a sender with idle cycles.
