// Percent-decoding, case folding and chunk framing, one decoded byte a cycle at most.
module cme_normalizer
  import cme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // BYTE WINDOW
  input  logic                 feed_valid,
  input  logic [23:0]          feed_window,
  input  logic                 feed_percent,
  input  logic [2:0]           feed_hex,
  input  logic [1:0]           feed_count,
  input  logic                 feed_end,
  input  logic [31:0]          feed_offset,
  input  logic                 feed_offset_zero,
  input  logic [1:0]           feed_type,
  input  logic [SLOT_BITS-1:0] feed_slot,
  input  logic                 feed_load,
  output logic [1:0]           feed_take,

  // CONTEXT OF THE WINDOW SLOT
  input  logic                 context_loaded,
  input  logic                 context_fresh,
  input  logic [1:0]           context_pend_count,
  input  logic [7:0]           context_pend_byte,
  input  logic [31:0]          context_pend_offset,
  input  logic [2:0]           context_chunk_state,
  input  logic [23:0]          context_chunk_count,
  output logic                 open_load,     // a loaded slot starts its segment
  output logic                 write_valid,   // segment done, state written back
  output logic [1:0]           write_pend_count,
  output logic [7:0]           write_pend_byte,
  output logic [31:0]          write_pend_offset,
  output logic [2:0]           write_chunk_state,
  output logic [23:0]          write_chunk_count,
  input  logic                 save_room,

  // DECODED BYTE
  output logic                 out_valid,
  output logic [7:0]           out_byte,
  output logic [31:0]          out_offset,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic                 out_end,
  output logic                 out_lost,
  output logic                 busy
);

  localparam logic [7:0] PERCENT = 8'h25;
  localparam logic [7:0] CR = 8'h0D;
  localparam logic [7:0] LF = 8'h0A;

  function automatic logic is_hex(input logic [7:0] c);
    is_hex = (c >= 8'h30 && c <= 8'h39) || (c >= 8'h41 && c <= 8'h46) || (c >= 8'h61 && c <= 8'h66);
  endfunction

  function automatic logic [3:0] hex_value(input logic [7:0] c);
    if (c <= 8'h39) begin
      hex_value = c[3:0];
    end
    else begin
      hex_value = c[3:0] + 4'd9;
    end
  endfunction

  function automatic logic [7:0] fold(input logic [7:0] c);
    if (c >= 8'h41 && c <= 8'h5A) begin
      fold = c | 8'h20;
    end
    else begin
      fold = c;
    end
  endfunction

  // SEGMENT STATE
  logic        open;
  logic [1:0]  queue_count;     // pending raw bytes ahead of the window
  logic [7:0]  queue_byte0;
  logic [7:0]  queue_byte1;
  logic [31:0] queue_offset;    // offset of queue_byte0
  logic        queue_percent;   // queue_byte0 is '%'
  logic [2:0]  chunk_state;
  logic [23:0] chunk_count;

  // STATE FOR THIS CYCLE
  logic        start;
  logic        active;
  logic        lost;
  logic [1:0]  state_queue_count;
  logic [7:0]  state_queue_byte0;
  logic [7:0]  state_queue_byte1;
  logic [31:0] state_queue_offset;
  logic        state_queue_percent;
  logic [2:0]  state_chunk_state;
  logic [23:0] state_chunk_count;

  assign start = !open && feed_valid && (!feed_load || context_loaded);
  assign active = feed_valid && (open || start);
  assign lost = start && feed_load && context_fresh && !feed_offset_zero;

  always_comb begin
    if (open) begin
      state_queue_count = queue_count;
      state_queue_byte0 = queue_byte0;
      state_queue_byte1 = queue_byte1;
      state_queue_offset = queue_offset;
      state_queue_percent = queue_percent;
      state_chunk_state = chunk_state;
      state_chunk_count = chunk_count;
    end
    else begin
      state_queue_count = context_pend_count;
      state_queue_byte0 = PERCENT;
      state_queue_byte1 = context_pend_byte;
      state_queue_offset = context_pend_offset;
      state_queue_percent = 1'b1;
      state_chunk_state = context_chunk_state;
      state_chunk_count = context_chunk_count;
    end
  end

  // VIRTUAL WINDOW
  // Pending escape bytes of the flow go in front of the segment's own bytes.
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [7:0]  byte2;
  logic        window_end;
  logic [31:0] byte0_offset;

  always_comb begin
    case (state_queue_count)
      2'd1: begin
        byte0 = state_queue_byte0;
        byte1 = feed_window[7:0];
        byte2 = feed_window[15:8];
      end
      2'd2: begin
        byte0 = state_queue_byte0;
        byte1 = state_queue_byte1;
        byte2 = feed_window[7:0];
      end
      default: begin
        byte0 = feed_window[7:0];
        byte1 = feed_window[15:8];
        byte2 = feed_window[23:16];
      end
    endcase
  end

  always_comb begin
    if (state_queue_count != 2'd0) begin
      byte0_offset = state_queue_offset;
    end
    else begin
      byte0_offset = feed_offset;
    end
  end

  // WINDOW DECODE
  // The take is decoded for every pending count in parallel and the pending count selects
  // last, because at a segment start it comes from the slot summary. Escape flags come
  // registered from the byte buffer, and a pending hex digit is a hex digit by construction.
  logic [1:0] take_for [0:2];
  logic [1:0] window_take_for [0:2];
  logic       whole_for [0:2];      // take covers the whole virtual window
  logic       end_for [0:2];        // segment ends inside the virtual window
  logic       tail_for [0:2];
  logic       escape_for [0:2];
  logic       pending_percent;

  assign pending_percent = !open || queue_percent;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      logic [2:0] available;
      logic       percent;
      logic       hex_first;
      logic       hex_second;
      available = 3'(q) + {1'b0, feed_count};
      case (q)
        0: begin
          percent = feed_percent;
          hex_first = feed_hex[1];
          hex_second = feed_hex[2];
        end
        1: begin
          percent = pending_percent;
          hex_first = feed_hex[0];
          hex_second = feed_hex[1];
        end
        default: begin
          percent = pending_percent;
          hex_first = 1'b1;
          hex_second = feed_hex[0];
        end
      endcase
      end_for[q] = feed_end && (available <= 3'd3);
      take_for[q] = 2'd1;
      whole_for[q] = (available == 3'd1);
      tail_for[q] = 1'b0;
      escape_for[q] = 1'b0;
      if (feed_type == TYPE_URI && percent) begin
        if (available >= 3'd2 && !hex_first) begin
          whole_for[q] = 1'b0;
        end
        else if (available >= 3'd3) begin
          if (hex_second) begin
            take_for[q] = 2'd3;
            whole_for[q] = (available == 3'd3);
            escape_for[q] = 1'b1;
          end
          else begin
            whole_for[q] = 1'b0;
          end
        end
        else if (end_for[q]) begin
          take_for[q] = available[1:0];
          whole_for[q] = 1'b1;
          tail_for[q] = 1'b1;
        end
        else begin
          take_for[q] = 2'd0;
          whole_for[q] = 1'b0;
        end
      end
      window_take_for[q] = (take_for[q] > 2'(q)) ? take_for[q] - 2'(q) : 2'd0;
    end
  end

  // DECODE
  logic [1:0]  take;
  logic [1:0]  window_take;
  logic        whole;
  logic        tail;
  logic        escape;
  logic        emit;
  logic [7:0]  decoded;
  logic [2:0]  chunk_state_next;
  logic [23:0] chunk_count_next;
  logic        size_line_end;
  logic        done;
  logic        hold;
  logic        complete;

  always_comb begin
    case (state_queue_count)
      2'd1: begin
        take = take_for[1];
        window_take = window_take_for[1];
        whole = whole_for[1];
        window_end = end_for[1];
        tail = tail_for[1];
        escape = escape_for[1];
      end
      2'd2: begin
        take = take_for[2];
        window_take = window_take_for[2];
        whole = whole_for[2];
        window_end = end_for[2];
        tail = tail_for[2];
        escape = escape_for[2];
      end
      default: begin
        take = take_for[0];
        window_take = window_take_for[0];
        whole = whole_for[0];
        window_end = end_for[0];
        tail = tail_for[0];
        escape = escape_for[0];
      end
    endcase
  end

  always_comb begin
    if (feed_type == TYPE_CHUNKED) begin
      emit = (state_chunk_state == CHUNK_DATA[2:0]);
    end
    else begin
      emit = (take != 2'd0) && !tail;
    end
    if (escape) begin
      decoded = fold({hex_value(byte1), hex_value(byte2)});
    end
    else begin
      decoded = fold(byte0);
    end
  end

  // CHUNK FRAMING
  always_comb begin
    chunk_state_next = state_chunk_state;
    chunk_count_next = state_chunk_count;
    size_line_end = 1'b0;
    if (feed_type == TYPE_CHUNKED) begin
      case (state_chunk_state)
        CHUNK_SIZE[2:0]: begin
          if (is_hex(byte0)) begin
            if (state_chunk_count[23:20] != 4'd0) begin
              chunk_count_next = 24'hFF_FFFF;
            end
            else begin
              chunk_count_next = {state_chunk_count[19:0], hex_value(byte0)};
            end
          end
          else if (byte0 == CR) begin
            chunk_state_next = CHUNK_SIZE_LF[2:0];
          end
          else if (byte0 == LF) begin
            size_line_end = 1'b1;
          end
          else begin
            chunk_state_next = CHUNK_EXT[2:0];
          end
        end
        CHUNK_EXT[2:0]: begin
          if (byte0 == CR) begin
            chunk_state_next = CHUNK_SIZE_LF[2:0];
          end
          else if (byte0 == LF) begin
            size_line_end = 1'b1;
          end
        end
        CHUNK_SIZE_LF[2:0]: begin
          size_line_end = 1'b1;
        end
        CHUNK_DATA[2:0]: begin
          chunk_count_next = state_chunk_count - 24'd1;
          if (state_chunk_count == 24'd1) begin
            chunk_state_next = CHUNK_DATA_CR[2:0];
          end
        end
        CHUNK_DATA_CR[2:0]: begin
          chunk_state_next = CHUNK_DATA_LF[2:0];
        end
        CHUNK_DATA_LF[2:0]: begin
          chunk_state_next = CHUNK_SIZE[2:0];
          chunk_count_next = 24'd0;
        end
        CHUNK_TRAILER_START[2:0]: begin
          if (byte0 == LF) begin
            chunk_state_next = CHUNK_SIZE[2:0];
            chunk_count_next = 24'd0;
          end
          else if (byte0 != CR) begin
            chunk_state_next = CHUNK_TRAILER_LINE[2:0];
          end
        end
        default: begin
          if (byte0 == LF) begin
            chunk_state_next = CHUNK_TRAILER_START[2:0];
          end
        end
      endcase
      if (size_line_end) begin
        chunk_state_next = (state_chunk_count == 24'd0) ? CHUNK_TRAILER_START[2:0] : CHUNK_DATA[2:0];
      end
    end
  end

  // A segment ends only with a save credit in hand, and a lost-context record takes
  // the first cycle of its segment.
  assign complete = window_end && whole;
  assign done = active && complete && !lost && save_room;
  assign hold = !active || lost || (complete && !save_room);

  // QUEUE UPDATE
  // Pending bytes are used before window bytes, so the window gives take less the pending count.
  logic [1:0]  queue_used;
  logic [1:0]  queue_count_next;
  logic [7:0]  queue_byte0_next;
  logic [31:0] queue_offset_next;
  logic        queue_percent_next;

  always_comb begin
    case (state_queue_count)
      2'd1: begin
        queue_used = (take != 2'd0) ? 2'd1 : 2'd0;
      end
      2'd2: begin
        queue_used = take[1] ? 2'd2 : take;
      end
      default: begin
        queue_used = 2'd0;
      end
    endcase
    queue_count_next = state_queue_count - queue_used;
    queue_byte0_next = state_queue_byte0;
    queue_offset_next = state_queue_offset;
    queue_percent_next = state_queue_percent;
    if (state_queue_count == 2'd2 && queue_used == 2'd1) begin
      queue_byte0_next = state_queue_byte1;
      queue_offset_next = state_queue_offset + 32'd1;
      queue_percent_next = 1'b0;
    end
  end

  assign feed_take = hold ? 2'd0 : window_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end
    else if (active) begin
      open <= !done;
    end
  end

  logic state_clk;

  cme_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (hold) begin
      queue_count <= state_queue_count;
      queue_byte0 <= state_queue_byte0;
      queue_offset <= state_queue_offset;
      queue_percent <= state_queue_percent;
      chunk_state <= state_chunk_state;
      chunk_count <= state_chunk_count;
    end
    else begin
      queue_count <= queue_count_next;
      queue_byte0 <= queue_byte0_next;
      queue_offset <= queue_offset_next;
      queue_percent <= queue_percent_next;
      chunk_state <= chunk_state_next;
      chunk_count <= chunk_count_next;
    end
    queue_byte1 <= state_queue_byte1;
  end

  // WRITEBACK
  assign open_load = start && feed_load;
  assign write_valid = done;
  assign write_pend_count = tail ? take : 2'd0;
  assign write_pend_byte = (tail && take == 2'd2) ? byte1 : 8'd0;
  assign write_pend_offset = tail ? byte0_offset : 32'd0;
  assign write_chunk_state = chunk_state_next;
  assign write_chunk_count = chunk_count_next;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_lost <= 1'b0;
    end
    else begin
      out_valid <= emit && !hold;
      out_end <= done;
      out_lost <= lost;
    end
  end

  always_ff @(posedge clk) begin
    out_byte <= decoded;
    out_offset <= byte0_offset;
    out_slot <= feed_slot;
  end

  assign busy = open;

endmodule
