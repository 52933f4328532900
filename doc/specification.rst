=========================
Jujuy-CME specification
=========================

Jujuy-CME is the content match engine of one 25G port of the deep-inspection
processor. It takes TCP payload segments, normalizes them (percent-decoding,
ASCII case folding, removal of HTTP/1.1 chunk framing), steps a 512-state DFA
once per decoded byte and reports every match with its rule, its flow and the
original stream offset of the byte. Four lanes each retire one decoded byte a
cycle at 1.03125 GHz, which is 33 Gb/s against the port's 25 Gb/s. The kit is
ASAP7. Ports, registers and the rules seen at them are given in the
interface document.

The design has three levels:

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
     - starting utilization
   * - top
     - ``cme_top``
     - 1
     - 11,000 of its own
     - none
     - none
   * - lane
     - ``cme_lane``
     - ``u_lane0`` to ``u_lane3``, one database
     - 21,000
     - 4 transition-table SRAMs
     - 54%
   * - flow context
     - ``cme_flow``
     - ``u_flow``
     - 19,000
     - 4 flow-table SRAMs
     - 48%

That is 51,000 unique and 114,000 placed cells with 20 SRAMs of 256 words by
128 bits (``fakeram_256x128`` behind the wrapper ``cme_sram_256x128``). The
number of flow contexts cached in each lane, ``LANE_CONTEXTS`` in ``cme_pkg``,
is 4 in the plan and may be set between 2 and 8 once the first synthesis gives
the area. It changes area, not peak throughput.


Data path
=========

Ingress and dispatcher
----------------------

A beat of up to 16 bytes enters on the west edge with its flow handle, raw
stream offset and content type, and is registered at the pins. A segment is one
to four beats of consecutive bytes of one flow. The upstream serves its flows in
turn, so a long payload arrives as a run of short segments interleaved with
other flows.

The dispatcher keeps a directory with one entry for each cache slot of each
lane: free or used, the flow, the flow-table way, whether the context was
placed, whether it is stale (held in the flow table but not in the slot), and a
5-bit count of the flow's segments that are still outstanding.
The count goes up when a segment's first beat leaves for the lane and down when
the flow partition reports that the segment's save is done. A used slot is busy
while its count is nonzero and idle otherwise. The load of a lane is the sum of
its slots' counts.

A lane's ``in_ready`` means that a segment may start there. It is high while
the lane's beat queue is empty, so the lane holds little more than the beat it
is decoding. The dispatcher looks at it only for a segment's first beat, and the
later beats of a started segment are always sent. Because lanes are kept this
shallow, a flow's last segment has usually been decoded and saved by the time
its next one reaches the head, and the flow can then go to any lane that can
start it.

For the first beat of a segment of flow F:

* F is busy in lane L: the segment follows to the same lane and slot, with no
  restore, once L's ``in_ready`` is high.
* F is idle in lane L: if L's ``in_ready`` is high, the segment goes to L with
  no restore, so a flow stays where it is whenever its lane can take it. If not,
  and F is placed and some other lane with ``in_ready`` high has a free or idle
  slot, F migrates to the least-loaded such lane M (lowest index on ties). Its
  context is restored into M's lowest free slot, else into the next idle slot at
  or after M's rotating pointer, with a release of F's own flow-table entry. L's
  slot becomes free, or, if F took an idle slot, the flow V that held it takes
  L's slot as a stale flow and keeps its flow-table entry. Otherwise the beat
  waits. An unplaced flow never moves, because its lane holds the only copy of
  its context. An unplaced V has lost its context, as the victim of a new flow
  has.
* F is stale in lane L: as for an idle flow, except that F's context is
  restored into its own slot when it stays in L, and F may migrate whether it is
  placed or not, since its lane holds no copy of its context.
* F is not resident: the least-loaded lane among those with ``in_ready`` high
  and a free or idle slot is chosen (lowest index on ties), then its lowest free
  slot, else the next idle slot at or after that lane's rotating pointer. An
  idle slot so taken is a victim, and its flow-table entry is released if it was
  placed. The lane's rotating pointer then moves to the slot after the victim.
  F is restored into the slot. With no such lane the beat waits in the
  west register.

A segment whose first beat has ``seg_start`` high begins a new stream on its
handle, and is decoded from a fresh context whatever the handle held before:

* F is busy: the beat waits until F is idle, so the old stream's segments are
  decoded and saved first.
* F is idle or stale in lane L: F is restored with start into its own slot
  when L's ``in_ready`` is high, or else into another lane chosen and filled as
  for a migration. A placed flow releases its own entry. An unplaced flow may
  move here too, because its old context is discarded.
* F is not resident: as above, with start.

The restore request leaves for the flow partition in the same cycle as the
first beat leaves for the lane. The later beats of the segment follow to the
same lane and slot. A flow is resident in at most one lane. A restore is only
sent for a flow that has no save outstanding, so a save and a restore of one
flow never meet in the flow partition.

Normalizer and compactor
------------------------

Each lane has an input queue of six beats: a whole segment of four beats, the
beat in the dispatcher's output register and the beat in the lane's input
register, all of which can arrive after ``in_ready`` was last seen high. The
normalizer takes one to three raw bytes a cycle and gives at most one decoded
byte a cycle. A plain byte takes one cycle and so does a complete escape.
Chunk-framing bytes take at most one cycle each and give nothing. The compactor
packs the output into a dense stream of one byte a cycle, each with the raw
offset of its first raw byte.

The segment type selects the rules:

.. list-table::
   :header-rows: 1

   * - ``seg_type``
     - name
     - rules
   * - 0
     - URI
     - percent-decoding, then case folding
   * - 1
     - body
     - case folding
   * - 2
     - chunked body
     - chunk framing removed, data bytes case folded
   * - 3
     - (reserved)
     - treated as body

Case folding maps 0x41 to 0x5A onto 0x61 to 0x7A and changes nothing else.

Percent-decoding turns ``%`` followed by two hex digits (``0-9``, ``a-f``,
``A-F``) into one byte, which is then folded. When either byte after the ``%`` is
not a hex digit, the ``%`` passes through as a literal byte and decoding resumes
at the byte after the ``%``. A decoded byte carries the offset of its ``%``.

An escape can be split across segments of a flow. The pending ``%`` (and a
first hex digit) are kept in the flow's context with the offset of the ``%``.
The held bytes are put back in front of the flow's next segment, at their own
offsets, and are normalized with it under that segment's type. A URI segment
completes the escape. A body segment passes them on as plain folded bytes, and
a chunked segment runs them through its framing. A lost context drops them.

Chunk framing is removed by an eight-state machine kept in the context with a
24-bit count that saturates at 0xFFFFFF. Only bytes in DATA are emitted.
A fresh context is in SIZE with count 0.

.. list-table::
   :header-rows: 1

   * - code
     - state
     - next state by input byte
   * - 0
     - SIZE
     - hex digit: count becomes count times 16 plus the digit. CR: SIZE_LF. LF:
       end of the size line. Other: EXT.
   * - 1
     - EXT
     - CR: SIZE_LF. LF: end of the size line. Other: EXT.
   * - 2
     - SIZE_LF
     - any byte (taken as the LF): end of the size line.
   * - 3
     - DATA
     - the byte is data. The count drops by 1, and at 0 the state is DATA_CR.
   * - 4
     - DATA_CR
     - any byte (taken as CR): DATA_LF.
   * - 5
     - DATA_LF
     - any byte (taken as LF): SIZE with count 0.
   * - 6
     - TRAILER_START
     - LF: SIZE with count 0 (next message). CR: TRAILER_START. Other:
       TRAILER_LINE.
   * - 7
     - TRAILER_LINE
     - LF: TRAILER_START. Other: TRAILER_LINE.

At the end of the size line the state is TRAILER_START when the count is 0 and
DATA otherwise.

Class map and DFA
-----------------

A map of 256 entries of 4 bits, in flops in each lane and not reset, gives each
decoded byte one of 16 classes. The DFA has 512 states. A transition is 16 bits,
``{accept[15], rule[14:9], next[8:0]}``. For state S and class C the transition
is held in

* bank ``2*S[8] + C[3]``,
* word ``S[7:0]`` of that bank,
* bits ``16*C[2:0]+15`` down to ``16*C[2:0]`` of the word,

so each 128-bit word holds the eight transitions of one state for one half of
the classes. Each bank is one SRAM.

The DFA steps once per decoded byte, one byte a cycle. All four banks are read
at ``S[7:0]``, an 8:1 select on ``C[2:0]`` picks one transition from each, and a
4:1 mux on ``{S[8], C[3]}`` picks the result. Its ``next`` field goes through the
restore mux onto the table address in the same cycle. At a flow switch the
restore mux puts the next flow's saved state there instead, so a switch costs no
bubble. The table is read in the cycle before a byte's step, so the SRAM enable
is the valid of the stage ahead of the DFA. The kit's model gives an unknown word
after a cycle without a read, and no step may use it.

A fresh flow starts in state 0. The state is kept across segments and types.

Records and lost contexts
-------------------------

When the transition taken for a byte has ``accept`` set, the lane emits a record
of the rule, the flow and the byte's offset. Rule 0 is reserved. Each lane
retires at most one record a cycle into its own slot on the east edge, and the
records of one flow leave in the order of its bytes.

A segment that starts on a fresh context (the flow table had no entry for the
flow) at a nonzero offset has lost its history, since a new flow starts at
offset 0. The lane then emits a record with rule 0, the flow and the segment's
first offset, one record cycle ahead of the segment's own bytes, and the loss is
counted. The flow's DFA, escape and chunk state restart from a fresh context.
Tables must not use ``accept`` with rule 0, because such a record cannot be told
from a lost-context report.

Context word
------------

A flow's context is 128 bits, the same in a lane's cache slot and in the flow
table.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - flow (tag)
   * - 16
     - valid
   * - 25:17
     - DFA state
   * - 27:26
     - pending escape bytes: 0, 1 (``%``) or 2 (``%`` and one hex digit)
   * - 35:28
     - pending hex digit as received, 0 unless two bytes are pending
   * - 67:36
     - raw offset of the pending ``%``, 0 when nothing is pending
   * - 71:68
     - chunk state
   * - 95:72
     - chunk count
   * - 127:96
     - zero

A fresh context holds the flow, valid set, and zero elsewhere.

Flow partition
--------------

The flow table holds 1,024 contexts in four ways of 256 entries, one SRAM each.
It is skewed-associative: way w indexes its entries with its own hash of the
16-bit flow handle. With ``key = flow[12:0] ^ {flow[15:13], 10'b0}``,
``lo = key[7:0]`` and ``hi = key[12:8]``:

.. list-table::
   :header-rows: 1

   * - way
     - index
   * - 0
     - ``lo ^ {3'b0, hi}``
   * - 1
     - ``rotl8(lo, 3) ^ {1'b0, hi, 2'b0}``
   * - 2
     - ``rotl8(lo, 5) ^ {hi, 3'b0}``
   * - 3
     - ``rotl8(lo, 7) ^ rotl8({3'b0, hi}, 1)``

The eight flows ``f ^ t*0x2400`` (t from 0 to 7) have the same key and so share
all four entries. A search over all 65,536 handles found no other flows that do.

Each entry has a reserved bit in flops. It is set when a restore places a flow
in the entry and cleared by a release or the sweep. A reserved entry is never a
hit and never a victim. The entry of a resident flow is so kept for its saves,
and a save is one write with no read.

A restore carries the flow, the lane and slot, and optionally a release (a
flow and its way). The release is applied first. All four ways are then read at
their indexes. A hit is a valid, unreserved entry whose tag is the flow (the
lowest way if several). On a hit the stored context and its way are returned. On
a miss the restore takes the lowest way whose entry is invalid and unreserved,
else the first unreserved way at or after a 2-bit rotating pointer, which then
advances past it (an eviction), else no way (unplaced). A miss returns a fresh
context. The chosen entry is reserved. A restore never writes the table.

A restore with start (``disp_req_start``) looks up in the same way, but
returns a fresh context even on a hit. The hit entry is then reserved in place,
with its way, so the handle keeps its entry, and CNT_HIT does not count it. The
lane is told that the context is not fresh (``laneN_load_fresh`` low), so a new
stream gives no lost-context report.

A save carries the slot's context with the way and the placed flag of the
slot's last restore. A placed save writes the context into its way at that way's
index of the tag, and an unplaced one is dropped. Either way a save credit goes
back to the lane and a done goes to the dispatcher.

The table serves one access a cycle. Restores come first, and saves are taken
round robin across the lanes from a queue of two per lane. Back-to-back restores
see each other's reservations through a bypass.

Every release of ``rst_n``, and a CLEAR, starts a sweep that writes invalid into
all four ways at one index a cycle and clears every reserved bit, 256 cycles in
all. The sweep also returns the rotating pointer to way 0. No request is
accepted during the sweep. This also keeps power-up contents from ever being
read. Our SRAM simulation model overwrites a word on a write, because the kit's
model ORs the write data into it.

Match merge, registers and loader
---------------------------------

The top registers the four lanes' records and aligns them into the four east
slots. It holds the AXI4-Lite registers and the table loader. A transition-table
word is assembled from four 32-bit writes and written to the same bank of all
four lanes over a 32-bit loader bus. Because the single-port tables are read in
every cycle that a byte is present, table and class-map writes are refused while
the engine is enabled. Once it is disabled, a write waits at most for the lanes
to drain. When ENABLE falls in the middle of a segment, ``seg_ready`` stays high
until that segment's last beat has been taken, so the lanes can always drain.


Pipeline and latency
====================

Latency is counted in clock edges, from the edge that samples a beat at the
west pins to the edge that samples its record at the east pins.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
     - registers
   * - west pins to decoder input
     - 6
     - west register, dispatcher, flow partition input, table read, flow
       partition output, lane context register
   * - lane
     - 8
     - from the decoder input register to the lane's ``rec_`` registers
   * - top
     - 3
     - two merge registers and the east output register

* West to east: 6 + 8 + 3 = 17 cycles for the first byte of a flow restored on
  an idle engine, against a limit of 18. A lost-context report takes the spare
  cycle, so such a segment's first byte leaves at 18.
* Decoder input to east: 8 + 3 = 11 cycles, fixed and never stalled, against a
  limit of 13. Stalls happen only ahead of the decoder input.

The first plan sent the restore from the lane, which gave 7 + 9 + 3 = 19. The
dispatcher therefore sends it to the flow partition directly.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 969.697 ps (25.78125 GHz / 25)
     - everything but the register interface
   * - ``axi_clk``
     - 1939.394 ps
     - AXI4-Lite slave and its registers

Both clocks come from one generator, and every other rising edge of ``clk``
coincides with a rising edge of ``axi_clk``. They are timed together, with no
clock groups, and the top's tree gives them matched insertion delay. A value
that crosses between them is an ordinary path of one ``clk`` period. A one-cycle
pulse of ``clk`` can fall between two ``axi_clk`` edges, so a pulse that crosses
is handed over as a toggle with an acknowledge. The AXI ports are timed against
``axi_clk``.

Each domain has a synchronous, active-low reset (``rst_n``, ``axi_rst_n``),
timed as an input and registered once at the top's boundary. The partitions get
the registered copy of ``rst_n`` and register it again. Each reset must be held
for at least four cycles of its clock.

A reset of ``clk`` alone:

* clears the dispatcher and directory, the lanes, the flow partition, the match
  merge and the counters, and discards every segment and record in flight,
* sweeps the flow table after its release, so every flow starts fresh,
* keeps the transition tables, the class maps and the AXI-side registers,
* holds ``seg_ready`` low, and makes every core-side AXI access, and one still
  pending as it asserts, complete with SLVERR and no effect, until the sweep
  ends.

A reset of ``axi_clk`` alone:

* idles the AXI slave, drops a response not yet given and cancels a core-side
  write that has not yet taken effect,
* returns CTRL and TT_ADDR to 0, so ENABLE falls, ``seg_ready`` goes low and the
  lanes drain,
* keeps contexts, tables and counters.

No port accepts a transfer while the logic behind it is in reset. The boundary
register delays the reset by one edge, so the flops that drive ``seg_ready`` and
the AXI ready signals also take their reset pin directly, through one gate. They
are then low after the first edge that samples the reset low, one edge before
the logic behind them enters reset. A beat taken at that first edge is
discarded with the rest of the traffic.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``axi_clk``
     - ``scan_en``
   * - ``func``
     - 969.697 ps
     - 1939.394 ps
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns, in phase
     - timed, 30% of the period at the port

Every mode is timed at SS (0.63 V, 100 C) and at FF, with 5% OCV, 30 ps setup
and 5 ps hold uncertainty and 200 ps maximum transition. Constraints are kept
by mode and by clock.


Floorplan
=========

The die is a rectangle of about 2.2:1, long west to east. The lanes form a 2 x 2
mirrored array around a centre column::

        north: AXI pins, axi_clk, clk (centre)
   +---------------+--+------------------+--+---------------+
   | u_lane0  R0   |  | top: AXI, loader,|  | u_lane1  MY   |
   |               |  | dispatcher, merge|  |               |
   +---------------+  +------------------+  +---------------+
   west seam: ingress |                  |  east seam: records
   +---------------+  +------------------+  +---------------+
   | u_lane2  MX   |  | u_flow           |  | u_lane3  R180 |
   |               |  |                  |  |               |
   +---------------+--+------------------+--+---------------+
        south: scan pins

* A lane is about 90 um tall and holds one row of SRAMs:
  ``S0 MY | DFA | S1 R0 | S2 MY | DFA | S3 R0 | front end``. Each DFA region
  sits between the pin edges of its two macros. The front end (ports, input
  buffer, normalizer, compactor, context cache) takes the east edge, and the
  ports spread over that edge, so no port lies behind the back of a macro. In
  its base orientation a lane has its ports on the east edge, so every copy
  faces the centre column.
* The flow partition meets lane 2 on its west edge, lane 3 on its east edge, and
  lanes 0 and 1 and the dispatcher on its north edge through the top region.
  Its four SRAMs stand in a row on its south side, as
  ``logic | F0 R0 | F1 MY | logic | F2 R0 | F3 MY | logic``, under a logic strip
  along the north edge. Every macro's pin edge faces logic, and a logic region,
  not the back of a macro, lies along each port edge. The north strip carries
  the crossbar between the lanes' ports and the four ways.
* The ingress enters through the west seam and the records leave through the
  east seam. Seams and vertical channels are plain channels of 12 um at most.
  The top's logic sits in the north part of the centre column.
* Partitions route on M1 to M6 and the top on M1 to M7. Macros are kept at a
  2 um halo.
* The outline, seam widths and partition heights are set from the first
  synthesis, and the outline joins the limits at RTL freeze.


Power plan
==========

The top carries its grid up to M9. For static IR analysis the supplies are fed
at points on the M9 straps, on a lattice of 50 um for each rail. Each bump's pad
is taken as 16 um square and feeds every strap of its rail under it. M8 and M9
carry no signals, so each rail has a strap on them every 6.4 um. The partitions'
supply pins are their M6 straps, which the top reaches from M7. The drops of the
two levels add, so the 2.5% limit per rail is split into 1.75% for the top and
0.75% inside each partition. Each transition-table macro is budgeted at 4 mW and
each flow-table macro at 3 mW.


Scan and clock gating
=====================

Every flop is a scan flop. There are 24 chains, brought out on the south edge:

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - 4k to 4k+3
     - lane k (k from 0 to 3)
     - ``clk``
   * - 16 to 19
     - flow partition
     - ``clk``
   * - 20 to 22
     - top
     - ``clk``
   * - 23
     - top
     - ``axi_clk``

A chain never mixes clocks. In the RTL the scan ports are present, ``scan_out``
is tied low and ``scan_in`` is unused, and the flow stitches the chains.

Clock gates are instances of ``cme_clock_gate``, a wrapper around the kit's
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``, so every gated clock
runs during shift. In the flow partition each way's SRAM clock has its own gate,
enabled only by an access to that way, and each way has its own write-data
register, so write data reaches only the way being written.


B stepping
==========

The A stepping signs off at the targets above. The B stepping keeps setup as it
is and tightens two margins, at both corners:

* maximum transition of 125 ps on every net, clock nets included,
* hold uncertainty of 10 ps.

The margins follow a failure at low voltage in SRAM interface logic whose macro
timing models had been trusted (*Identification and mitigation of memory block
timing issue in ITk ABCStar during ASIC production*, section 4, Root cause
determination). The A database ships as it is. The B database is made by an ECO
on it, in which the floorplan, pins, macros, power grid and clock-tree topology
are frozen. Clock cells may be resized but not added or moved, and at most 3% of
a level's standard cells may be added or moved. The lane ECO is one database
for all four instances.

If A were closed only at its own margins, B would need about one more hold
buffer on each of some 800 repaired paths. That exceeds 3% of a lane (630
cells). The A flow therefore prepares for B while its SDC states A's limits:

* hold is repaired with 5 ps of extra margin,
* high-fanout and long nets (resets, ``scan_en``, macro write data) are repaired
  to 125 ps transition,
* the clock tree is built with transitions well under 125 ps,
* placement leaves room beside the flops for hold buffers,
* the flow SDC leaves ``scan_en`` free, so that shift paths through clock gates
  get hold repair.

The ECO then fixes what B's sign-off still finds, within 3%, preferring cell
swaps and resizing to added buffers (*Timing ECO techniques and strategies*, in
Chinese, section on common strategies and skills), and reports the cells added
and moved at each level.


Sizes and margins
=================

The figures below are derived from the plan's estimates of cell counts. They
size the floorplan ahead of the first synthesis.

Area per level
--------------

The estimate takes an average placed cell of 0.125 um². About a fifth of the cells are scan
flops (``SDFHx1``, 1.35 x 0.27 um = 0.365 um²), and the rest average 0.065 um²
(from ``INVx1`` at 0.044 um² to ``AO22x1`` at 0.131 um²):
0.2 x 0.365 + 0.8 x 0.065 = 0.125 um².

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area
     - utilization
     - placeable area needed
   * - lane
     - 21,000
     - 2,625 um²
     - 54%
     - 4,861 um²
   * - flow partition
     - 19,000
     - 2,375 um²
     - 48%
     - 4,948 um²
   * - top
     - 11,000
     - 1,375 um²
     - none
     - none

Utilization is standard-cell area over placeable area. Placeable area is the
core less each macro with its halo and less the rows beside a macro that are too
short to hold cells. With a 2 um halo an 84 um macro leaves 1 um above and below
it in a 90 um lane, so each macro counts as a column of 20.72 um over the full
height.

Lane width and die aspect
-------------------------

* Lane: 4 x 20.72 = 82.9 um of macro columns, plus 4,861 / 90 = 54.0 um of logic,
  gives 136.9 um by 90 um.
* Flow partition: four macro columns of 20.72 x 88 um take 7,293 um². At 100 um
  tall (88 um of macro column and a 12 um north strip) the width is
  (4,948 + 7,293) / 100 = 122.4 um, leaving 39.5 um for the west, centre and east
  logic columns.
* Core: 2 x 136.9 + 2 x 12 + 122.4 = 420.2 um wide and 90 + 12 + 90 = 192 um tall,
  which is 2.19:1. With a 2 um margin on every side the die is 424 x 196 um,
  2.16:1 and 83,100 um².
* Density: 114,000 x 0.125 = 14,250 um² of cells and 20 x 1,404 = 28,090 um² of
  SRAM fill 51% of the die.

The outline at RTL freeze follows from the first syntheses, on the 2.16 um grid
that keeps macro and partition pins on track:

* Lane: 2,789 um² of cells with scan and port buffers need 5,165 um² at 54%.
  With the macros and their halos the lane is 131.78 x 90.74 um (11,958 um²).
* Flow partition: 2,571 um² of cells need 5,356 um² at 48%, and the four macro
  columns with their halos block 71.28 x 85.08 = 6,064 um². With a 13 um north
  strip the core is 99.36 um tall and 116.64 um wide, and the die is
  120.96 x 103.68 um (12,541 um²). A partition as tall as a lane slot (90.72 um)
  would be 138.24 um wide at the same utilization, but its north strip shrinks to
  2.4 um and the buses between its bands then cross the macros on M6 alone: its
  first global route overflowed over the macros and needed 33 extra iterations.
* Top: two lane slots of 131.76 um, two plain channels of 10.8 um, the flow
  partition and a 10.8 um strip of the top's own rows on each side of it give a
  core of 427.73 um, and with 2.16 um margins a die of 432.05 x 196.83 um,
  2.195:1 and 85,041 um². The strips beside u_flow hold the repeaters of the
  buses between the lanes and the top region.

The top region above the flow partition (142 x 89 um) is mostly wiring. It
carries the four context buses and the dispatcher's beat buses.

Pins in the seams
-----------------

The west seam carries 187 pins (the ingress bus, ``seg_ready`` and ``rst_n``),
and the east seam 220 (four record slots of 1 + 6 + 16 + 32 bits). A 12 um seam
offers 250 tracks on M4 (0.048 um pitch) and 187 on M6 (0.064 um pitch). At every
second track that is 125 + 93 = 218 pins. The west seam fits, and the east seam
needs a few of its pins at single-track pitch.

Track budget
------------

Each channel and seam is cut across at five places along it, and the busiest cut is compared
with the free tracks of the layers that run along it, net of supply straps. The figures come from
the top's global route on the 2.195:1 outline (``scripts/track_budget.tcl``, run record
``runs/cme_top_route_4.rst``). Beside u_flow the gap is the plain channel and the strip of top
rows together, 21.6 um. No layer is above 85%.

.. list-table::
   :header-rows: 1

   * - channel
     - layer
     - free tracks
     - wires
     - use
   * - west channel
     - M3 / M5 / M7
     - 599 / 422 / 299
     - 278 / 171 / 23
     - 46% / 41% / 8%
   * - east channel
     - M3 / M5 / M7
     - 600 / 422 / 300
     - 301 / 144 / 12
     - 50% / 34% / 4%
   * - west seam
     - M2 / M4 / M6
     - 226 / 224 / 146
     - 117 / 125 / 5
     - 52% / 56% / 3%
   * - east seam
     - M2 / M4 / M6
     - 226 / 224 / 146
     - 140 / 102 / 8
     - 62% / 46% / 5%

Throughput
----------

Four lanes retire one decoded byte a cycle each: 4 x 8 bits x 1.03125 GHz =
33 Gb/s, against the port's 25 Gb/s. A raw byte costs at most one cycle, so the
raw rate is never below the decoded rate. Peak rate needs at least four active
flows, because one flow is processed by one lane at a time. The ingress carries
16 bytes a cycle, more than the 12 that four normalizers can take.

Flow-table accesses
-------------------

A flow switch costs two table cycles, one restore and one save. At one switch
per ten decoded bytes in each lane, the demand is 4 x 2 / 10 = 0.8 accesses a
cycle, within the one access a cycle that the table serves. At one switch per
eight bytes the table is saturated. Note that a resident flow still saves once
per segment, so a segment of n bytes costs at least one access.

DFA cycle
---------

The DFA step is one cycle that starts at the SRAM clock and ends at its address
pins. The logic is estimated from 15 to 25 ps per simple gate and 30 ps per 2:1
mux at SS.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 969.7
   * - setup uncertainty
     - -30.0
   * - SRAM access, 218 ps with 10% derate
     - -239.8
   * - SRAM address setup, 50 ps with 10% derate
     - -55.0
   * - clock-path OCV after common-path credit
     - -5.0
   * - left for logic and wire, late derate 5%: 639.9 / 1.05
     - 609.4
   * - 8:1 transition select (class bits come from a flop)
     - 90
   * - 4:1 bank mux
     - 60
   * - wire between the two DFA regions
     - 60
   * - restore mux
     - 30
   * - address drive to the four macros
     - 80
   * - estimated slack
     - about 290

The access figure comes from a typical-only Liberty model, so it is an estimate,
and the 10% derate covers it.

IR drop
-------

At 0.63 V the 2.5% limit is 15.75 mV per rail, shared as 11.0 mV (1.75%) from
the top's feed points to a partition's M6 pins and 4.7 mV (0.75%) inside the
partition.

Macro power
-----------

The macro's Liberty gives 1.345 pJ on each clock edge, 0.013 pJ per transition
of an input pin and 0.129 mW of leakage. A macro clocked every cycle uses
2 x 1.345 pJ x 1.03125 GHz = 2.77 mW in its clock pin, 2.90 mW with leakage.

* Transition table: read in every cycle that a byte is present. With eight
  address pins toggling at most every cycle (0.11 mW) it uses at most 3.0 mW,
  within its 4 mW.
* Flow table, ungated: clocked every cycle, with one write bus for all four ways.
  At the held rate of 0.4 saves a cycle and about 64 bits changing per save, the
  write pins add 0.4 x 64 x 0.013 pJ x 1.03125 GHz = 0.34 mW, for about 3.3 mW,
  over its 3 mW.
* Flow table with per-way gating and write registers: a way is clocked by
  restores (0.4 a cycle) and its own saves (0.1 a cycle on average), about
  1.6 mW. With restores in every cycle it is 2.96 mW.

The gating holds the budget at the held rate. Saves to a single way in every
cycle, which needs segments much shorter than ten bytes, would reach 3.8 mW.
These figures are estimates until the flow partition's sign-off run measures
them with the workload's activity.


Worked examples
===============

The reference model ``model/cme_ref.py`` reproduces every example below from
``tests/cases/spec_examples.json`` (run ``python3 model/cme_ref.py``). Offsets
start at 0, and flows start at offset 0 unless stated.

Normalization
-------------

.. list-table::
   :header-rows: 1

   * - case
     - segments: bytes (type, offset)
     - decoded bytes
     - offsets
   * - escapes and folding
     - ``/A%2Fb%41x`` (URI, 0)
     - ``/a/bax``
     - 0 1 2 5 6 9
   * - invalid escapes
     - ``%zz%4g%%41`` (URI, 0)
     - ``%zz%4g%a``
     - 0 1 2 3 4 5 6 7
   * - escape split across segments
     - ``ab%4`` (URI, 0), then ``1cd%`` (URI, 4), then ``63/`` (URI, 8)
     - ``abacdc/``
     - 0 1 2 5 6 7 10
   * - pending escape, then a body
     - ``x%4`` (URI, 0), then ``1Z`` (body, 3)
     - ``x%41z``
     - 0 1 2 3 4
   * - held digit folded in a body
     - ``%F`` (URI, 0), then ``G`` (body, 2)
     - ``%fg``
     - 0 1 2
   * - pending escape, then a chunked body
     - ``x%4`` (URI, 0), then ``1\r\nA\r\n`` (chunked, 3)
     - ``x``
     - 0
   * - chunk framing
     - ``4\r\nWiki\r\n5;ext=1\r\npeDIA\r\n0\r\nX-T: 1\r\n\r\n`` (chunked, 0)
     - ``wikipedia``
     - 3 4 5 6 18 19 20 21 22
   * - chunk size split
     - ``1`` (chunked, 0), then ``0\r\n0123456789ABCDEF\r\n0\r\n\r\n`` (chunked, 1)
     - ``0123456789abcdef``
     - 4 to 19
   * - case folding
     - bytes 40 41 5A 5B 61 7A 60 C9 (body, 0)
     - bytes 40 61 7A 5B 61 7A 60 C9
     - 0 to 7

In the invalid case the ``%`` at 3 is followed by ``4g``, so ``%`` and ``4`` pass
through at 3 and 4 and decoding resumes with ``g``. The ``%`` at 6 is followed by
another ``%``, which then starts the escape ``%41`` at 7.

In the split case the first segment ends with ``%4`` pending at offset 2. Its
saved context is 0x23_4801_0002: flow 2, valid, state 0, two pending bytes,
digit 0x34 and offset 2. The second segment completes ``%41`` at offset 2 and
ends with ``%`` pending at 7, which the third completes as ``%63``.

In the chunked case after a pending escape, ``%`` and ``4`` reach the framing in
SIZE. The ``%`` sends it to EXT, so the size line ends with count 0 and ``A`` is
a trailer line. The flow is left in TRAILER_START (context
0x60_0000_0000_0001_0010).

In the chunk-size split the first segment leaves SIZE with count 1 in the
context (0x100_0000_0000_0001_0005), and the second reads ``0`` to make the count
16 (0x10). Offsets 0 to 3 and 20 to 26 are framing.

Matching
--------

The example tables map ``a``, ``b``, ``c`` and ``/`` to classes 1, 2, 3 and 9,
and every other byte to class 0. The rule for ``abc`` uses state 300 so that
``S[8]`` is exercised, and ``/`` matches from any state through class 9, which
exercises ``C[3]``. Every transition not listed is zero (state 0, no accept).

.. list-table::
   :header-rows: 1

   * - state
     - class
     - transition
     - bank, word, bits
     - value
   * - 0, 2, 300
     - 1
     - to 300
     - (0, 0, 31:16) for state 0
     - 0x012C
   * - 300
     - 2
     - to 2
     - 2, 44, 47:32
     - 0x0002
   * - 2
     - 3
     - accept rule 7, to 0
     - 0, 2, 63:48
     - 0x8E00
   * - 0, 2, 300
     - 9
     - accept rule 12, to 0
     - (3, 44, 31:16) for state 300
     - 0x9800

Loading bank 0 word 2 takes TT_ADDR = 0x002, TT_DATA0 = 0x012C_0000,
TT_DATA1 = 0x8E00_0000 and TT_DATA2 = TT_DATA3 = 0. Bank 2 word 44 is
TT_ADDR = 0x22C with TT_DATA0 = 0x012C_0000 and TT_DATA1 = 0x0000_0002. The class
map gives CLASS_MAP12 = 0x0000_3210 (bytes 0x60 to 0x67) and
CLASS_MAP5 = 0x9000_0000 (``/`` is byte 0x2F, the last of 0x28 to 0x2F).

.. list-table::
   :header-rows: 1

   * - case
     - segments: bytes (flow, type, offset)
     - records (rule, flow, offset)
   * - escaped byte matches
     - ``/AB%63`` (9, URI, 0)
     - (12, 9, 0), (7, 9, 3)
   * - state kept across segments and types
     - ``xA`` (10, URI, 0), then ``Bc`` (10, body, 2)
     - (7, 10, 3)
   * - new flow
     - ``abc`` (15, body, 0)
     - (7, 15, 2)
   * - fresh context at a nonzero offset
     - ``abc`` (11, body, 5000)
     - (0, 11, 5000), (7, 11, 5002)
   * - context lost between segments
     - ``ab`` (12, body, 0), context lost, then ``c`` (12, body, 2)
     - (0, 12, 2)
   * - context lost with an escape pending
     - ``a%4`` (13, URI, 0), context lost, then ``1c`` (13, URI, 3)
     - (0, 13, 3), decoded ``a1c`` at 0 3 4
   * - new stream on a reused handle
     - ``ab`` (17, body, 0), then ``cab`` (17, body, 4000) with start, then
       ``c`` (17, body, 4003)
     - (7, 17, 4003)
   * - new stream drops a pending escape
     - ``ab%4`` (18, URI, 0), then ``1c/`` (18, URI, 0) with start
     - (12, 18, 2), decoded ``ab`` at 0 1, then ``1c/`` at 0 1 2

In the first case ``%63`` decodes to ``c`` at the offset of its ``%``. In the
second, the first segment saves state 300 (context 0x259_000A), and the body
segment continues from it. When a context is lost, the segment that follows
restarts in state 0, so ``c`` alone matches nothing, and a pending escape is
forgotten. A start behaves in the same way but gives no rule 0 report, so ``c`` at
4000 does not complete ``abc`` across the two streams, while ``ab`` at 4001 and
``c`` at 4003 do.

Flow-table hashes
-----------------

Flow 0x1234 has key 0x1234, so ``lo`` = 0x34 and ``hi`` = 0x12, and its indexes
in ways 0 to 3 are 0x26, 0xE9, 0x16 and 0x3E. Flows 0x0005 and 0x2405 both index
0x05, 0x28, 0xA0 and 0x82, as do the other six flows ``0x0005 ^ t*0x2400``. Five
of these flows are enough to force an eviction.


Protocol model
==============

The context protocol is checked with two Murphi models, run by ``make model``
(the Debian package rumur, C compiled with -O2 -mcx16), at the smallest size at
which requests collide: three flows sharing one entry in each way, two lanes
with one or two cache slots each.

.. list-table::
   :header-rows: 1

   * - model
     - what it holds
     - states
     - run time
   * - ``context_messages``
     - dispatcher and directory, two lanes, the flow partition as messages
     - 3,709,017
     - 178 s
   * - ``flow_pipeline``
     - the flow partition's input, table-read and output stages cycle by cycle,
       with the reservation bits, victim pointer and save queues
     - 2,053,391
     - 85 s

Both check ownership (a flow is resident in at most one slot, a reserved entry
belongs to exactly one resident flow, a save writes only its own flow's entry),
data (a restore returns the flow's last save unless the flow was evicted or
unplaced, and such a flow is reported lost), order (no save of a flow is queued
when a restore of it reads the table) and freedom from deadlock (a drained state
can always be reached). Any message that a state does not expect is an error.

What they found and what had to be decided:

* A restore must see both the release and the reservation of the restore just
  ahead of it. Without that bypass two new flows restored in consecutive cycles
  both take way 0.
* When one restore releases and reserves the same entry, the entry stays
  reserved (the release is applied first, then the lookup).
* ``disp_done`` and the save credit leave only after the table write. Restores
  go ahead of saves, so an early done lets a restore read a stale context.
* Migrating an unplaced flow throws away the only copy of its context, so the
  dispatcher moves only placed flows.
* A restore with start (``seg_start``) returns a fresh context even on a hit and
  reserves the hit entry in place. A start is only sent for an idle flow or one
  that is not resident. Broken copies fail as expected: a start hit that returns
  the stored context (12 steps), a start that ignores the hit (20 steps), a start
  lookup that ignores the reserved bit (14 steps) and a start sent for a busy
  flow (8 steps), counted in ``flow_pipeline``.
* A flow whose old tag still stands in an entry reserved by another flow misses,
  because the reserved bit keeps it from hitting. The tag itself is only
  replaced by the new owner's save. A reserved entry allowed to hit fails in 14
  steps.

The models leave out the sweep, CLEAR, resets, the counters and the lanes'
``in_ready``. They also leave out the migration into an idle slot, whose flow
then takes the migrating flow's old slot as a stale flow, which only the bench
checks. In ``context_messages`` a start is only checked with one cache slot a
lane, because two slots with starts grew past the five-minute bound, so
there a start never moves an unplaced flow. ``flow_pipeline`` checks starts in
every configuration. The dispatcher's least-loaded choice, victim pointer and
hysteresis are a free choice, so progress is checked as "can drain" and not under
fairness. With three flows the fourth way is never used, and the context value
counts modulo 2. Each counterexample is a step of the bench's ``+test=protocol``
run.


Measured sizes
==============

The measured figures come from the runs recorded in ``runs/``. The first synthesis of every
level at four cache slots a lane (the plan's value) gave 18,252 lane cells against the plan's
21,000 and 12,312 top cells against 11,000. ``LANE_CONTEXTS`` is set to 8, which comes nearest
the plan's 51,000 unique and 114,000 placed cells (``runs/lane_contexts.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - routed cells
     - routed cell area
     - die
     - utilization after routing
   * - ``cme_lane``
     - 22,524
     - 3,388 um2
     - 131.784 x 90.744 um
     - 63.9%
   * - ``cme_flow``
     - 19,832
     - 2,887 um2
     - 120.96 x 103.68 um
     - 52.4%
   * - ``cme_top`` (own)
     - 19,722
     - 2,758 um2
     - 410.454 x 196.83 um (2.09:1)
     - n/a

That is 62,078 unique and 129,650 placed cells after routing. The top's own count is over its
plan because its directory holds 32 entries at eight slots a lane, and because the flow buffers
the long seams between the partitions. The lane's floorplan was sized at 54% of its placeable
area and the flow partition's at 48%; scan, the clock trees and repair added the rest.


RTL freeze
==========

The RTL is frozen as of commit c49fdcf, the last commit that changed ``rtl/``. The first full
pass took every level through scan, clock trees, routing, GDS and a whole sign-off run in both
modes, and none of its findings asks for an RTL change: what is open (slew on long nets, the
top's setup and hold on a few endpoints, the top's IR drop, three spacing violations at the
partitions' edges, and a counter check in the bench) is a matter of layout, flow or bench. A
later RTL change needs a reason from a report, a review or a failing test.

With the freeze the outline joins the limits: the floorplan check (``scripts/check_floorplan.tcl``)
holds each level to its die, 131.784 x 90.744 um for a lane, 120.96 x 103.68 um for the flow
partition and 432.054 x 196.83 um for the top. The top was 410.454 x 196.83 um (2.09:1) in the
first full pass, as in the table above, and was widened to 2.195:1 later (see Sizes and
margins). The widening changed no RTL.
