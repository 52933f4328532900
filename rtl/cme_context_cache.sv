// Flow contexts cached in a lane, with their loads from and saves to the flow partition.
module cme_context_cache
  import cme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // LOAD PORT
  input  logic                 ctx_load_valid,
  input  logic                 ctx_load_placed,
  input  logic                 ctx_load_fresh,
  input  logic [SLOT_BITS-1:0] ctx_load_slot,
  input  logic [1:0]           ctx_load_way,
  input  logic [127:0]         ctx_load_data,

  // SAVE PORT
  output logic                 ctx_save_valid,
  output logic                 ctx_save_placed,
  output logic [SLOT_BITS-1:0] ctx_save_slot,
  output logic [1:0]           ctx_save_way,
  output logic [127:0]         ctx_save_data,
  input  logic                 ctx_save_credit,

  // NORMALIZER
  input  logic [SLOT_BITS-1:0] segment_slot,
  input  logic [SLOT_BITS-1:0] segment_next_slot,     // slot of the segment behind the window
  input  logic [SLOT_BITS-1:0] segment_refill_slot,   // slot of the beat refilling the window
  input  logic [1:0]           segment_change,        // window moves to the next (0) or refill (1) slot
  output logic                 segment_loaded,
  output logic                 segment_fresh,
  output logic [1:0]           segment_pend_count,
  output logic [7:0]           segment_pend_byte,
  output logic [31:0]          segment_pend_offset,
  output logic [2:0]           segment_chunk_state,
  output logic [23:0]          segment_chunk_count,
  input  logic                 segment_open_load,
  input  logic                 segment_write,
  input  logic [1:0]           segment_write_pend_count,
  input  logic [7:0]           segment_write_pend_byte,
  input  logic [31:0]          segment_write_pend_offset,
  input  logic [2:0]           segment_write_chunk_state,
  input  logic [23:0]          segment_write_chunk_count,
  output logic                 save_room,

  // DFA
  input  logic [SLOT_BITS-1:0] state_slot,
  output logic [8:0]           state_value,
  input  logic                 writeback_valid,
  input  logic [SLOT_BITS-1:0] writeback_slot,
  input  logic [8:0]           writeback_state,

  // RECORDS AND SAVES
  input  logic [SLOT_BITS-1:0] record_slot,
  output logic [15:0]          record_flow,
  input  logic                 save_request,
  input  logic [SLOT_BITS-1:0] save_slot,

  output logic                 busy
);

  // INPUT REGISTERS
  logic                 load_valid;
  logic                 load_placed;
  logic                 load_fresh;
  logic [SLOT_BITS-1:0] load_slot;
  logic [1:0]           load_way;
  logic [127:0]         load_data;
  logic                 credit;

  always_ff @(posedge clk) begin
    load_valid <= rst_n & ctx_load_valid;
    load_placed <= ctx_load_placed;
    load_fresh <= ctx_load_fresh;
    load_slot <= ctx_load_slot;
    load_way <= ctx_load_way;
    load_data <= ctx_load_data;
    credit <= rst_n & ctx_save_credit;
  end

  // SLOTS
  logic [LANE_CONTEXTS-1:0][15:0] flow;
  logic [LANE_CONTEXTS-1:0]       valid;
  logic [LANE_CONTEXTS-1:0][8:0]  state;
  logic [LANE_CONTEXTS-1:0][1:0]  pend_count;
  logic [LANE_CONTEXTS-1:0][7:0]  pend_byte;
  logic [LANE_CONTEXTS-1:0][31:0] pend_offset;
  logic [LANE_CONTEXTS-1:0][2:0]  chunk_state;
  logic [LANE_CONTEXTS-1:0][23:0] chunk_count;
  logic [LANE_CONTEXTS-1:0][1:0]  way;
  logic [LANE_CONTEXTS-1:0]       placed;
  logic [LANE_CONTEXTS-1:0]       fresh;
  logic [LANE_CONTEXTS-1:0]       loaded;   // load arrived, segment not started

  // A slot is loaded only while no segment of it is held in the lane, so a load never
  // meets a writeback of the same slot. Each slot has three clock gates: one for the
  // fields that only a load writes, one for the DFA state and one for the decoder state.
  for (genvar s = 0; s < LANE_CONTEXTS; s++) begin : g_slot
    logic load_here;
    logic state_here;
    logic segment_here;
    logic load_clk;
    logic state_clk;
    logic segment_clk;

    assign load_here = load_valid && load_slot == SLOT_BITS'(s);
    assign state_here = writeback_valid && writeback_slot == SLOT_BITS'(s);
    assign segment_here = segment_write && segment_slot == SLOT_BITS'(s);

    cme_clock_gate u_load_gate (
      .clk       (clk),
      .enable    (load_here),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    cme_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (load_here || state_here),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    cme_clock_gate u_segment_gate (
      .clk       (clk),
      .enable    (load_here || segment_here),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    logic [15:0] slot_flow;
    logic        slot_valid;
    logic [1:0]  slot_way;
    logic        slot_placed;
    logic        slot_fresh;
    logic [8:0]  slot_state;
    logic [1:0]  slot_pend_count;
    logic [7:0]  slot_pend_byte;
    logic [31:0] slot_pend_offset;
    logic [2:0]  slot_chunk_state;
    logic [23:0] slot_chunk_count;

    always_ff @(posedge load_clk) begin
      slot_flow <= load_data[CTX_FLOW_LSB +: 16];
      slot_valid <= load_data[CTX_VALID];
      slot_way <= load_way;
      slot_placed <= load_placed;
      slot_fresh <= load_fresh;
    end

    always_ff @(posedge state_clk) begin
      slot_state <= load_here ? load_data[CTX_STATE_LSB +: 9] : writeback_state;
    end

    // A segment that ends in the cycle its load arrives writes its own result over the load.
    always_ff @(posedge segment_clk) begin
      if (load_here && !segment_here) begin
        slot_pend_count <= load_data[CTX_PEND_COUNT_LSB +: 2];
        slot_pend_byte <= load_data[CTX_PEND_BYTE_LSB +: 8];
        slot_pend_offset <= load_data[CTX_PEND_OFFSET_LSB +: 32];
        slot_chunk_state <= load_data[CTX_CHUNK_STATE_LSB +: 3];
        slot_chunk_count <= load_data[CTX_CHUNK_COUNT_LSB +: 24];
      end
      else begin
        slot_pend_count <= segment_write_pend_count;
        slot_pend_byte <= segment_write_pend_byte;
        slot_pend_offset <= segment_write_pend_offset;
        slot_chunk_state <= segment_write_chunk_state;
        slot_chunk_count <= segment_write_chunk_count;
      end
    end

    assign flow[s] = slot_flow;
    assign valid[s] = slot_valid;
    assign way[s] = slot_way;
    assign placed[s] = slot_placed;
    assign fresh[s] = slot_fresh;
    assign state[s] = slot_state;
    assign pend_count[s] = slot_pend_count;
    assign pend_byte[s] = slot_pend_byte;
    assign pend_offset[s] = slot_pend_offset;
    assign chunk_state[s] = slot_chunk_state;
    assign chunk_count[s] = slot_chunk_count;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < LANE_CONTEXTS; s++) begin
      if (!rst_n) begin
        loaded[s] <= 1'b0;
      end
      else if (segment_open_load && segment_slot == SLOT_BITS'(s)) begin
        loaded[s] <= 1'b0;
      end
      else if (load_valid && load_slot == SLOT_BITS'(s)) begin
        loaded[s] <= 1'b1;
      end
    end
  end

  // HEAD SLOT SUMMARY
  // Load wait, lost check and pending count of the window slot are registered with this
  // cycle's writes applied, so the normalizer's take starts from flops. Each candidate
  // slot is read from registered slot numbers, and the late window move selects last.
  logic [1:0] head_pend_count;
  logic       head_loaded;
  logic       head_fresh;
  logic [3:0] summary_keep;
  logic [3:0] summary_next;
  logic [3:0] summary_refill;

  logic [4*LANE_CONTEXTS-1:0] slot_summary;   // slot s at [4s+3:4s]

  always_comb begin
    for (int s = 0; s < LANE_CONTEXTS; s++) begin
      logic [3:0] value;
      value = {pend_count[s], loaded[s], fresh[s]};
      if (load_valid && load_slot == SLOT_BITS'(s)) begin
        value = {load_data[CTX_PEND_COUNT_LSB +: 2], 1'b1, load_fresh};
      end
      if (segment_write && segment_slot == SLOT_BITS'(s)) begin
        value[3:2] = segment_write_pend_count;
      end
      if (segment_open_load && segment_slot == SLOT_BITS'(s)) begin
        value[1] = 1'b0;
      end
      slot_summary[4*s +: 4] = value;
    end
  end

  always_comb begin
    summary_keep = 4'd0;
    summary_next = 4'd0;
    summary_refill = 4'd0;
    for (int s = 0; s < LANE_CONTEXTS; s++) begin
      if (segment_slot == SLOT_BITS'(s)) begin
        summary_keep = slot_summary[4*s +: 4];
      end
      if (segment_next_slot == SLOT_BITS'(s)) begin
        summary_next = slot_summary[4*s +: 4];
      end
      if (segment_refill_slot == SLOT_BITS'(s)) begin
        summary_refill = slot_summary[4*s +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pend_count <= 2'd0;
      head_loaded <= 1'b0;
      head_fresh <= 1'b0;
    end
    else if (segment_change[1]) begin
      {head_pend_count, head_loaded, head_fresh} <= summary_refill;
    end
    else if (segment_change[0]) begin
      {head_pend_count, head_loaded, head_fresh} <= summary_next;
    end
    else begin
      {head_pend_count, head_loaded, head_fresh} <= summary_keep;
    end
  end

  // LOAD BYPASS
  // A load for the window slot goes straight to the normalizer from the input register, so a
  // restored segment starts in the cycle after the load arrives, before the slot holds it.
  logic load_head;

  assign load_head = load_valid && load_slot == segment_slot;
  assign segment_loaded = head_loaded || load_head;
  assign segment_fresh = load_head ? load_fresh : head_fresh;
  assign segment_pend_count = load_head ? load_data[CTX_PEND_COUNT_LSB +: 2] : head_pend_count;

  // READ PORTS
  always_comb begin
    segment_pend_byte = 8'd0;
    segment_pend_offset = 32'd0;
    segment_chunk_state = 3'd0;
    segment_chunk_count = 24'd0;
    state_value = 9'd0;
    record_flow = 16'd0;
    for (int s = 0; s < LANE_CONTEXTS; s++) begin
      if (segment_slot == SLOT_BITS'(s)) begin
        segment_pend_byte = pend_byte[s];
        segment_pend_offset = pend_offset[s];
        segment_chunk_state = chunk_state[s];
        segment_chunk_count = chunk_count[s];
      end
      if (state_slot == SLOT_BITS'(s)) begin
        state_value = state[s];
      end
      if (record_slot == SLOT_BITS'(s)) begin
        record_flow = flow[s];
      end
    end
    if (load_head) begin
      segment_pend_byte = load_data[CTX_PEND_BYTE_LSB +: 8];
      segment_pend_offset = load_data[CTX_PEND_OFFSET_LSB +: 32];
      segment_chunk_state = load_data[CTX_CHUNK_STATE_LSB +: 3];
      segment_chunk_count = load_data[CTX_CHUNK_COUNT_LSB +: 24];
    end
  end

  // SAVE CREDITS
  // A segment end takes a credit when it leaves the normalizer, so a save never waits.
  logic [1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end
    else begin
      credits <= credits - {1'b0, segment_write} + {1'b0, credit};
    end
  end

  assign save_room = (credits != 2'd0);

  // SAVE
  logic [127:0] save_word;
  logic         save_placed;
  logic [1:0]   save_way;

  always_comb begin
    save_word = 128'd0;
    save_placed = 1'b0;
    save_way = 2'd0;
    for (int s = 0; s < LANE_CONTEXTS; s++) begin
      if (save_slot == SLOT_BITS'(s)) begin
        save_word[CTX_FLOW_LSB +: 16] = flow[s];
        save_word[CTX_VALID] = valid[s];
        save_word[CTX_STATE_LSB +: 9] = state[s];
        save_word[CTX_PEND_COUNT_LSB +: 2] = pend_count[s];
        save_word[CTX_PEND_BYTE_LSB +: 8] = pend_byte[s];
        save_word[CTX_PEND_OFFSET_LSB +: 32] = pend_offset[s];
        save_word[CTX_CHUNK_STATE_LSB +: 3] = chunk_state[s];
        save_word[CTX_CHUNK_COUNT_LSB +: 24] = chunk_count[s];
        save_placed = placed[s];
        save_way = way[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_save_valid <= 1'b0;
    end
    else begin
      ctx_save_valid <= save_request;
    end
  end

  logic save_clk;

  cme_clock_gate u_save_gate (
    .clk       (clk),
    .enable    (save_request),
    .scan_en   (scan_en),
    .gated_clk (save_clk)
  );

  always_ff @(posedge save_clk) begin
    ctx_save_placed <= save_placed;
    ctx_save_slot <= save_slot;
    ctx_save_way <= save_way;
    ctx_save_data <= save_word;
  end

  assign busy = load_valid || (credits != 2'd2);

endmodule
