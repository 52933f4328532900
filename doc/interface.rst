==========================
Jujuy-CME interface
==========================

This is what ``cme_top`` shows at its ports and registers. The function behind
them (normalization, the DFA, the flow table) is given in the
specification, and ``model/cme_ref.py`` computes the decoded bytes and
records that the engine must produce.


Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - north, centre
     - core clock, 969.697 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, synchronous, active low
   * - ``seg_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is offered
   * - ``seg_ready``
     - out
     - 1
     - ``clk``
     - west
     - the beat is taken, driven from a flop
   * - ``seg_data``
     - in
     - 128
     - ``clk``
     - west
     - byte i at bits 8i+7:8i, byte 0 first in the stream
   * - ``seg_bytes``
     - in
     - 5
     - ``clk``
     - west
     - valid bytes, 1 to 16, bytes 0 to ``seg_bytes``-1
   * - ``seg_last``
     - in
     - 1
     - ``clk``
     - west
     - last beat of the segment
   * - ``seg_flow``
     - in
     - 16
     - ``clk``
     - west
     - flow handle
   * - ``seg_offset``
     - in
     - 32
     - ``clk``
     - west
     - raw stream offset of byte 0 of the beat
   * - ``seg_type``
     - in
     - 2
     - ``clk``
     - west
     - 0 URI, 1 body, 2 chunked body, 3 treated as body
   * - ``seg_start``
     - in
     - 1
     - ``clk``
     - west
     - the segment begins a new stream on its handle
   * - ``match_valid``
     - out
     - 4
     - ``clk``
     - east
     - bit k: slot k holds a record
   * - ``match_rule``
     - out
     - 24
     - ``clk``
     - east
     - slot k at bits 6k+5:6k
   * - ``match_flow``
     - out
     - 64
     - ``clk``
     - east
     - slot k at bits 16k+15:16k
   * - ``match_offset``
     - out
     - 128
     - ``clk``
     - east
     - slot k at bits 32k+31:32k
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - register clock, 1939.394 ps, rising with every other ``clk`` edge
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - north
     - register reset, synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - north
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - north
     - byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - north
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - north
     - write data and strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - north
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - north
     - 00 OKAY, 10 SLVERR
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - north
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - north
     - byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - north
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - north
     - read data (0 with SLVERR) and response
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     -
     - south
     - chains 4k to 4k+3 in lane k, 16 to 19 in the flow partition, 20 to 22
       in the top on ``clk``, 23 in the top on ``axi_clk``

There is no ``prot`` signal on the AXI ports.

Port timing in the functional mode:

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``seg_*``, ``rst_n``
     - 440 ps, in and out
   * - ``match_*``
     - 485 ps out
   * - ``s_axi_*``, ``axi_rst_n``
     - 1.05 ns, in and out, against ``axi_clk``
   * - every other port
     - 30% of its clock's period

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
10 fF.


Segments
========

A beat is taken at a rising edge of ``clk`` at which ``seg_valid`` and
``seg_ready`` are both high. The sender holds a beat, unchanged, until it is
taken.

* A segment is one to four beats (at most 64 bytes) of consecutive bytes of one
  flow, ending with the beat that has ``seg_last`` high.
* The beats of a segment are taken one after another with no beat of another
  segment between them. Idle cycles between them are allowed.
* ``seg_flow``, ``seg_type`` and ``seg_start`` are the same in every beat of a
  segment.
* Every beat but the last carries 16 bytes. ``seg_offset`` is the raw offset of
  the beat's byte 0, so beat k of a segment starts 16k bytes after the first.
  Offsets count modulo 2^32.
* Bytes at and above ``seg_bytes`` are ignored.
* The next segment of a flow continues its stream where the last one ended.
  The engine does not check this.
* The type may change from one segment of a flow to the next, and the flow's
  state (DFA, pending escape, chunk framing) carries over.
* A segment with ``seg_start`` high begins a new stream on its handle. It is
  decoded from a fresh context (state 0, no pending escape, chunk framing in
  SIZE with count 0), whatever the handle carried before, and gives no
  lost-context report. Segments of the old stream that were taken before it are
  decoded and reported first. A handle's first stream needs no start, because a
  segment at offset 0 on a fresh context is a new flow anyway.

``seg_ready`` is low while the core is in reset or the flow table is swept,
while CTRL.ENABLE is 0, and while the dispatcher must wait (no lane that can
start a segment has a usable cache slot, the flow's own lane cannot start one,
or a start waits for the old stream of its handle). After a CTRL write that
clears ENABLE, no first beat is taken after the ``clk`` edge that follows the
one at which its ``s_axi_bvalid`` rises. When ENABLE falls in the middle of a
segment, ``seg_ready`` stays high until that segment's last beat has been
taken, and no new segment is taken after it.

A core reset ends every segment. While ``rst_n`` is asserted the sender may
withdraw a beat not yet taken, and its first beat after the reset starts a
segment.

A flow gives peak throughput only alongside others. One flow is processed by one
lane at a time, so at least four active flows are needed for four decoded bytes
a cycle. With 64-byte segments any four or more flows reach it. With shorter
segments the rate is lower whenever a flow's next segment arrives before its
last one has been saved, because the flow must then follow into the same lane,
which then carries more flows than another. At ``LANE_CONTEXTS`` 8, n such
flows can fall to n / ceil(n/4) bytes a cycle:

* five, six and seven flows give 2.5, 3.0 and 3.5 at 32 bytes or less, and five
  flows 3.77 at 48 bytes;
* nine, ten and eleven flows give 3.0, 3.33 and 3.67 at 16 bytes or less, and
  nine flows 3.81 at 20 bytes and 3.90 at 24;
* thirteen flows give 3.25 at 8 bytes and 3.68 to 4.0 from 10 to 16 bytes;
* sixteen flows give 3.95 at 10 bytes once every cache slot has held a flow
  (3.96 on a fresh engine);
* four, eight, twelve and sixty-four flows give 4.0 at every length from 8
  bytes.

At ``LANE_CONTEXTS`` 2, more than eight flows with segments shorter than 15
bytes are slower as well, whatever their number, because a lane with two cache
slots cannot take a third flow until a save is done: 2.78, 3.20, 3.56, 3.72 and
3.86 bytes a cycle at 8, 10, 12, 13 and 14 bytes, and 4.0 from 15 bytes on.
Five to seven flows give the figures above. These are decoded bytes a cycle at
the ports, with body segments of one length, flows served in turn, the sender
never idle and every flow with a way-0 index of its own, over 3,000 cycles after
1,500 (``make rates``, ``runs/short_segments_table.rst``).


Match records
=============

Slot k carries lane k's records, at most one a cycle. A record is a rule (6
bits), a flow and the raw offset of the byte that matched, which for a decoded
escape is the offset of its ``%``. When ``match_valid[k]`` is low, the slot's
rule, flow and offset are zero. The records have no ready and are never stalled.

* The records of one flow leave in the order of its bytes, also when the flow
  has moved to another lane between segments.
* Records of different flows have no defined order between them.
* Rule 0 is a lost-context report (below). Every other rule comes from an
  accepting transition.

A lost-context report is a record with rule 0, the flow and the first offset of
the segment. It is given when a segment starts on a fresh context (the flow
table had no entry for the flow) at a nonzero offset, and it leaves ahead of
that segment's own records. The flow then restarts in state 0, with no pending
escape and chunk framing in SIZE with count 0. A segment that starts at offset 0
on a fresh context is a new flow and gives no report. A flow's context is lost
when:

* another flow's restore takes its entry as a victim (counted in CNT_EVICT),
* its own restore finds no usable way, so its context is not kept after it
  leaves the lane (counted in CNT_UNPLACED at that restore),
* a core reset or a CLEAR sweeps the table.


Latency
=======

Latency is the number of ``clk`` edges from the edge that takes a beat at the
west pins to the edge at which its record is sampled at the east pins.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - decoder input to east pins, every byte
     - 11, fixed
   * - first byte of a segment of a flow restored on an idle engine
     - 17
   * - the same, after a lost-context report
     - 18
   * - first byte of a segment of a flow resident in a lane, idle engine
     - at most 17
   * - byte n of a body segment of a flow restored on an idle engine
     - 17 + n

A plain byte or a complete escape takes one cycle at the decoder input, and a
framing byte at most one. The last byte of a segment waits at the decoder input
while the lane has two saves outstanding. Nothing after the decoder input
stalls.


Registers
=========

The registers are 32 bits wide at word-aligned byte addresses. Fields not listed
read as 0 and ignore writes. "Core" registers live in the ``clk`` domain and are
reached through a handshake across the two clocks.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - side
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - AXI
     - 0x434D_4501
     - constant
   * - 0x0004
     - CTRL
     - RW
     - AXI
     - 0
     - bit 0 ENABLE
   * - 0x0008
     - STATUS
     - RO
     - AXI, sampled from the core
     - 0x4 while ``rst_n`` is asserted, then 0x6 until the first sweep ends
     - bit 0 READY (core out of reset, sweep done), bit 1 IDLE (no segment
       held anywhere), bit 2 SWEEP (core in reset or sweep running)
   * - 0x000C
     - CLEAR
     - WO
     - core
     -
     - bit 0: sweep the flow table and empty the directory
   * - 0x0010
     - CNT_RESTORE
     - RO
     - core
     - 0
     - restores served
   * - 0x0014
     - CNT_HIT
     - RO
     - core
     - 0
     - restores that hit
   * - 0x0018
     - CNT_EVICT
     - RO
     - core
     - 0
     - restores that evicted a victim
   * - 0x001C
     - CNT_UNPLACED
     - RO
     - core
     - 0
     - restores that found no usable way
   * - 0x0020
     - CNT_LOST
     - RO
     - core
     - 0
     - lost-context reports
   * - 0x0024
     - CNT_BYTES
     - RO
     - core
     - 0
     - decoded bytes stepped by the DFAs
   * - 0x0028
     - CNT_MATCH
     - RO
     - core
     - 0
     - records with a rule from a transition
   * - 0x0100
     - TT_ADDR
     - RW
     - AXI
     - 0
     - bits 9:8 bank, bits 7:0 word
   * - 0x0110 to 0x011C
     - TT_DATA0 to TT_DATA3
     - WO
     - core
     -
     - TT_DATAp holds bits 32p+31:32p of the word. Writing TT_DATA3 writes
       the word at TT_ADDR in every lane.
   * - 0x0200 to 0x027C
     - CLASS_MAP0 to CLASS_MAP31
     - WO
     - core
     -
     - CLASS_MAPk holds the classes of bytes 8k to 8k+7, byte 8k+j at bits
       4j+3:4j

Notes on the registers:

* Counters count up by one per event, wrap at 2^32 and are cleared only by
  ``rst_n``. A counter read while traffic runs returns a value between its
  values at the start and the end of the access. When STATUS.IDLE is 1 the
  counters are exact.
* Every restore is a hit, a placement in an invalid entry, an eviction or an
  unplaced restore, so CNT_RESTORE is at least CNT_HIT + CNT_EVICT +
  CNT_UNPLACED.
* TT_ADDR does not advance by itself. TT_DATA0 to TT_DATA2 are staged in the
  lanes and change nothing until TT_DATA3 is written. They keep their values
  after TT_DATA3 is written and over an AXI reset. After a core reset the staged
  parts must be written again.
* Transition-table words and class maps cannot be read back.
* A write to CLEAR with bit 0 at 0 does nothing. It completes with OKAY unless
  a rule below refuses it.

Bus behaviour
-------------

* One transaction is served at a time. No address is taken until the response
  of the last transaction has been accepted.
* The write address and write data are taken together: ``s_axi_awready`` and
  ``s_axi_wready`` rise in the same cycle, once both valids are high.
* A write is pending once ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
  high. When a write and a read are both pending, the write is served first. A
  read offered together with a write to the same register returns the written
  value. A master that keeps a write pending at every turn holds off its reads.
* Accesses to AXI-side registers complete in a few ``axi_clk`` cycles. Core-side
  accesses take longer, and table, class-map and CLEAR writes wait for the lanes
  to drain. No fixed response time may be assumed.

An access completes with SLVERR and has no effect when:

* the address is not one of the registers above, or not word aligned,
* a write has ``s_axi_wstrb`` other than 0xF,
* a write is to a read-only register,
* it is to a core-side register (read or write) while ``rst_n`` is asserted or
  the flow table is swept after its release, or it is still pending when
  ``rst_n`` asserts,
* it writes TT_DATA, CLASS_MAP or CLEAR while CTRL.ENABLE is 1.

Otherwise it completes with OKAY. A read of a write-only register returns 0. A
table, class-map or CLEAR write with ENABLE at 0 waits until no segment is held
anywhere (at most the lane buffers and the pipeline behind the decoder input),
then takes effect and completes. A CLEAR completes when its sweep has ended.


Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - kept
     - seen at the ports
   * - ``rst_n`` alone
     - dispatcher and directory, lanes, flow partition, match merge, counters.
       The flow table is swept after the release.
     - transition tables, class maps, CTRL, TT_ADDR
     - ``seg_ready`` low. Records still in flight are dropped. Core-side
       accesses complete with SLVERR, including one pending as ``rst_n``
       asserts. STATUS reads 0x4, since IDLE is held at 0 in reset.
   * - ``axi_rst_n`` alone
     - AXI slave, CTRL, TT_ADDR
     - contexts, tables, class maps, counters
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` low. A response
       not yet given is dropped. ENABLE falls, so ``seg_ready`` goes low and
       the lanes drain.

* Each reset must be held low for at least four cycles of its clock.
* Both resets are registered at the boundary, so the logic behind a port enters
  reset one edge after the pin is sampled low. ``seg_ready`` is low after the
  edge at which ``rst_n`` is first sampled low, and a beat taken at that edge is
  discarded with everything else in flight. ``match_valid`` is low after the
  edge that follows it.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low after the
  edge at which ``axi_rst_n`` is first sampled low.
* After ``rst_n`` is released, the sweep runs for 256 cycles. STATUS.READY rises,
  and ``seg_ready`` with it if ENABLE is 1, within 270 cycles of the release.
  Until then a core-side access completes with SLVERR.
* A core-side write that has not yet taken effect when ``axi_rst_n`` asserts is
  cancelled and never takes effect.
* An access offered in the first cycle after ``axi_rst_n`` is released is served
  normally.


Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two segments of one flow
     - They are processed in the order taken, by one lane. If the first is
       still held, the second follows it to the same lane and slot. If not, the
       flow may move to another lane, but only after the first segment's save
       has been written. Records leave in byte order.
   * - a restore and a save of one flow
     - They never meet. A restore is sent only for a flow with no save
       outstanding.
   * - saves and restores of different flows on one entry
     - A resident flow's entry is reserved, and no other restore hits or evicts
       it. The table takes one access a cycle, restores first, saves round
       robin across the lanes and in order within a lane.
   * - two restores back to back
     - The second sees the first's reservation and release, so two flows never
       get one entry. A release in a request is applied before its own lookup,
       so a moving flow finds its own entry.
   * - a table or class-map write against traffic
     - With ENABLE at 1 it completes with SLVERR and no effect. Otherwise no new
       segment is taken and the write waits for the drain, so no byte ever steps
       through a partly written table.
   * - an AXI read and write together
     - The write is served first.
   * - a lost flow context
     - The flow's next segment at a nonzero offset gives a rule 0 report ahead
       of its records and restarts the flow (see Match records).
   * - a CLEAR against traffic
     - With ENABLE at 1 it completes with SLVERR and no effect. Otherwise it
       waits for the drain, empties the
       directory, sweeps the table for 256 cycles and then completes. Every flow
       then starts fresh.
   * - a core reset against AXI traffic
     - A core-side access pending as ``rst_n`` asserts, or offered before the
       sweep ends, completes with SLVERR. AXI-side registers answer normally.
   * - an AXI reset against traffic
     - ENABLE falls and the lanes drain. Segments already taken are processed
       and their records delivered.
   * - a core-side access and a CLEAR sweep
     - An access addressed while a CLEAR sweeps, which only an AXI reset that
       dropped the CLEAR's response allows, waits until the sweep ends and is
       then served.
   * - a new flow with every cache slot busy
     - The beat waits in the west register and ``seg_ready`` stays low until a
       slot becomes idle.
   * - a segment of an idle flow whose lane is still busy with other flows
     - A placed flow moves to the least-loaded lane that can start a segment and
       has a free or idle slot. Its records continue from its saved context on
       the new slot. An idle flow that it displaces continues from its saved
       context too. An unplaced flow waits for its own lane.
   * - a segment of a busy flow
     - It follows the flow's earlier segments into the same lane once that lane
       can start a segment.
   * - a start on a handle that is busy
     - The beat waits in the west register until the old stream's segments are
       decoded and saved. The new stream then starts fresh, and CNT_RESTORE
       counts its restore while CNT_HIT does not.
   * - a CLEAR with contexts still cached in lanes
     - The directory is emptied, so every cached context is dropped and each
       flow's next segment is restored from the swept table, fresh. Each lane's
       victim pointer is kept.


Partition ports
===============

These notes are for integration. Every partition input reaches a flop through
at most one gate, and every output comes from a flop. The partition constraints
leave 65% of the period to the outside. A lane carries no lane number, so the
four copies are equal.

cme_lane
--------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, registered core reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_load``
     - in
     - 1
     - beat valid, first and last beat of a segment, context comes from
       ``ctx_load``
   * - ``in_ready``
     - out
     - 1
     - registered, a segment may start
   * - ``in_data``, ``in_bytes``, ``in_offset``, ``in_type``
     - in
     - 128, 5, 32, 2
     - beat as at the west pins
   * - ``in_slot``
     - in
     - 3
     - cache slot of the segment's flow
   * - ``ctx_load_valid``, ``ctx_load_placed``, ``ctx_load_fresh``
     - in
     - 1
     - restored context, its placed flag, fresh context
   * - ``ctx_load_slot``, ``ctx_load_way``, ``ctx_load_data``
     - in
     - 3, 2, 128
     - slot, flow-table way, context word
   * - ``ctx_save_valid``, ``ctx_save_placed``
     - out
     - 1
     - save of a slot after a segment
   * - ``ctx_save_slot``, ``ctx_save_way``, ``ctx_save_data``
     - out
     - 3, 2, 128
     - slot, way and context word
   * - ``ctx_save_credit``
     - in
     - 1
     - returns one of two save credits
   * - ``rec_valid``, ``rec_rule``, ``rec_flow``, ``rec_offset``
     - out
     - 1, 6, 16, 32
     - record, fields zero when not valid
   * - ``cfg_wr_valid``, ``cfg_wr_addr``, ``cfg_wr_data``
     - in
     - 1, 13, 32
     - loader write
   * - ``sts_idle``, ``sts_byte``, ``sts_lost``
     - out
     - 1
     - nothing held, one pulse per byte stepped, one pulse per lost report

* ``in_ready`` is registered and high while the lane's beat queue is empty. It
  gates only a segment's first beat, and the rest of a started segment is sent
  whatever it shows. The queue holds six beats: the segment's four, the beat in
  the dispatcher's output register and the beat in the lane's input register.
* When ``in_load`` is set on a segment's first beat, the lane does not start
  the segment before ``ctx_load`` for that slot has arrived. It always arrives
  after the first beat.
* The lane saves each segment once, when its last byte has passed the DFA step,
  even when the segment gave no decoded byte. The save carries the way and placed
  flag of the slot's last ``ctx_load``. The lane holds two save credits.
* ``cfg_wr_addr`` bit 12 selects the class map (bits 4:0 give the word, data as
  CLASS_MAP). With bit 12 at 0 it addresses the transition table: bits 11:10
  bank, bits 9:2 word, bits 1:0 part. Parts 0 to 2 are staged, and part 3 writes
  ``{part3, part2, part1, part0}``. The top writes only while the lane is idle.
* ``sts_idle`` is high when no beat is held, nothing is in the pipeline and no
  save is outstanding.

cme_flow
--------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, registered core reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``disp_req_valid``, ``disp_req_flow``
     - in
     - 1, 16
     - restore request and its flow
   * - ``disp_req_lane``, ``disp_req_slot``
     - in
     - 2, 3
     - destination of the context
   * - ``disp_req_start``
     - in
     - 1
     - the restore begins a new stream and returns a fresh context
   * - ``disp_req_release``, ``disp_req_release_flow``, ``disp_req_release_way``
     - in
     - 1, 16, 2
     - entry to release before the lookup
   * - ``disp_rsp_valid``, ``disp_rsp_placed``, ``disp_rsp_lane``,
       ``disp_rsp_slot``, ``disp_rsp_way``
     - out
     - 1, 1, 2, 3, 2
     - way and placed flag of a restore, for the directory
   * - ``disp_done_valid``, ``disp_done_lane``, ``disp_done_slot``
     - out
     - 1, 2, 3
     - a save of that lane and slot is done
   * - ``laneN_save_valid``, ``laneN_save_placed``, ``laneN_save_slot``,
       ``laneN_save_way``, ``laneN_save_data`` (N from 0 to 3)
     - in
     - 1, 1, 3, 2, 128
     - save from lane N
   * - ``laneN_save_credit``
     - out
     - 1
     - one save of lane N taken from its queue
   * - ``laneN_load_valid``, ``laneN_load_placed``, ``laneN_load_fresh``,
       ``laneN_load_slot``, ``laneN_load_way``, ``laneN_load_data``
     - out
     - 1, 1, 1, 3, 2, 128
     - restored context to lane N
   * - ``cfg_clear``
     - in
     - 1
     - start a sweep
   * - ``sts_sweeping``, ``sts_restore``, ``sts_hit``, ``sts_evict``,
       ``sts_unplaced``
     - out
     - 1
     - sweep running, one pulse per restore, hit, eviction, unplaced restore

* A restore request is registered at the input (E2), the SRAMs are read (E3),
  and ``laneN_load`` and ``disp_rsp`` are registered at the outputs (E4). The
  lane registers ``ctx_load`` (E5).
* Each lane's save queue holds two saves, matching the lane's two credits.
* ``sts_sweeping`` is high from reset until the sweep ends. No request may
  arrive while it is high.
