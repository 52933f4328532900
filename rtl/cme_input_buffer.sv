// Beat buffer of a lane and the byte buffer that feeds its normalizer.
module cme_input_buffer
  import cme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // BEATS FROM THE DISPATCHER
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_load,
  input  logic [127:0]         in_data,
  input  logic [4:0]           in_bytes,
  input  logic [31:0]          in_offset,
  input  logic [1:0]           in_type,
  input  logic [SLOT_BITS-1:0] in_slot,
  output logic                 in_ready,

  // BYTE WINDOW
  output logic                 feed_valid,
  output logic [23:0]          feed_window,   // byte i at [8i+7:8i]
  output logic                 feed_percent,  // window byte 0 is '%'
  output logic [2:0]           feed_hex,      // window byte i is a hex digit
  output logic [1:0]           feed_count,
  output logic                 feed_end,      // segment ends within the window
  output logic [31:0]          feed_offset,   // offset of window byte 0
  output logic                 feed_offset_zero,
  output logic [1:0]           feed_type,
  output logic [SLOT_BITS-1:0] feed_slot,
  output logic [SLOT_BITS-1:0] feed_next_slot,    // slot of the segment behind the window
  output logic [SLOT_BITS-1:0] feed_refill_slot,  // slot of the refill word
  output logic [1:0]           feed_change,       // window moves to the next (0) or refill (1) slot
  output logic                 feed_load,
  input  logic [1:0]           feed_take,

  output logic                 empty
);

  // Ready only lets a segment start. It is high while the queue is empty, so a lane holds
  // little more than the beat it is decoding and a flow is soon idle again and free to move.
  // Once ready was seen the queue must still take the beat in the input register, the beat
  // in the dispatcher's output register and a whole segment of four beats.
  localparam int READY_LIMIT = 0;
  localparam int DEPTH = READY_LIMIT + 6;
  localparam int WINDOW = 9;                 // bytes held ahead of the normalizer
  localparam int REFILL_LIMIT = WINDOW - 4;  // room for a whole word

  function automatic logic is_hex(input logic [7:0] c);
    is_hex = (c >= 8'h30 && c <= 8'h39) || (c >= 8'h41 && c <= 8'h46) || (c >= 8'h61 && c <= 8'h66);
  endfunction

  // INPUT REGISTER
  logic                 input_valid;
  logic                 input_first;
  logic                 input_last;
  logic                 input_load;
  logic [127:0]         input_data;
  logic [4:0]           input_bytes;
  logic [31:0]          input_offset;
  logic [1:0]           input_type;
  logic [SLOT_BITS-1:0] input_slot;

  always_ff @(posedge clk) begin
    input_valid <= rst_n & in_valid;
    input_first <= in_first;
    input_last <= in_last;
    input_load <= in_first & in_load;
    input_data <= in_data;
    input_bytes <= in_bytes;
    input_offset <= in_offset;
    input_type <= in_type;
    input_slot <= in_slot;
  end

  // BEAT QUEUE
  // Entries are plain vectors rather than a memory, so that each one keeps its own clock gate.
  localparam int ENTRY_BITS = 128 + 5 + 32 + 2 + SLOT_BITS + 3;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [ENTRY_BITS-1:0]            input_entry;
  logic [ENTRY_BITS-1:0]            next_entry;
  logic [3:0]                       write_pointer;
  logic [3:0]                       read_pointer;
  logic [3:0]                       fill;
  logic [3:0]                       fill_next;
  logic                             push;
  logic                             pop;

  assign input_entry = {input_data, input_bytes, input_offset, input_type, input_slot,
                        input_first, input_last, input_load};

  // The beat is written at the tail even when it goes straight to the current beat, since
  // only the pointer counts it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    cme_clock_gate u_gate (
      .clk       (clk),
      .enable    (input_valid && write_pointer == 4'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= input_entry;
    end

    assign queue_entry[i] = entry;
  end

  // NEXT BEAT
  logic                 next_from_queue;
  logic                 next_valid;
  logic [127:0]         next_data;
  logic [4:0]           next_bytes;
  logic [31:0]          next_offset;
  logic [1:0]           next_type;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 next_first;
  logic                 next_last;
  logic                 next_load;

  assign next_from_queue = (fill != 4'd0);
  assign next_valid = next_from_queue | input_valid;
  assign next_entry = next_from_queue ? queue_entry[read_pointer] : input_entry;
  assign {next_data, next_bytes, next_offset, next_type, next_slot,
          next_first, next_last, next_load} = next_entry;

  // CURRENT BEAT
  // The beat hands its bytes to the byte buffer one 32-bit word a cycle.
  logic                 current_valid;
  logic [1:0]           current_word;
  logic [127:0]         current_data;
  logic [4:0]           current_bytes;
  logic [1:0]           current_type;
  logic [SLOT_BITS-1:0] current_slot;
  logic                 current_first;
  logic                 current_last;
  logic                 current_load;

  // REFILL WORD
  logic [31:0] word_data;
  logic [4:0]  word_start;
  logic [4:0]  word_left;
  logic [2:0]  word_count;
  logic        word_final;
  logic        word_new;        // first word of a segment
  logic [31:0] word_offset;     // offset of the word's byte 0
  logic        next_segment;    // a second segment waits behind the head segment
  logic [3:0]  count;
  logic        refill;
  logic        advance;

  assign word_data = current_data[32*current_word +: 32];
  assign word_start = {1'b0, current_word, 2'b00};
  assign word_left = current_bytes - word_start;
  assign word_count = (word_left >= 5'd4) ? 3'd4 : word_left[2:0];
  assign word_final = (word_left <= 5'd4);
  assign word_new = current_first && (current_word == 2'd0);

  // A third segment never enters the byte buffer, so the head and next segment
  // attributes cover every byte in it.
  assign refill = current_valid && (count <= 4'(REFILL_LIMIT)) && !(word_new && next_segment);
  assign advance = !current_valid || (refill && word_final);
  assign pop = advance && next_from_queue;
  assign push = input_valid && !(advance && !next_from_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_word <= 2'd0;
    end
    else if (advance) begin
      current_valid <= next_valid;
      current_word <= 2'd0;
    end
    else if (refill) begin
      current_word <= current_word + 2'd1;
    end
  end

  logic current_clk;

  cme_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      word_offset <= next_offset;
    end
    else if (refill) begin
      word_offset <= word_offset + 32'd4;
    end
  end

  always_ff @(posedge current_clk) begin
    current_data <= next_data;
    current_bytes <= next_bytes;
    current_type <= next_type;
    current_slot <= next_slot;
    current_first <= next_first;
    current_last <= next_last;
    current_load <= next_load;
  end

  // QUEUE POINTERS
  assign fill_next = fill + {3'b0, push} - {3'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fill <= 4'd0;
      in_ready <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      fill <= fill_next;
      in_ready <= (fill_next <= 4'(READY_LIMIT));
    end
  end

  // BYTE BUFFER
  // Bytes are appended behind the held ones from registered state only, and the late take
  // from the normalizer only selects the shift, so it never reaches the beat registers.
  logic [7:0]  buffer_byte [0:WINDOW-1];
  logic        buffer_end [0:WINDOW-1];   // last byte of its segment
  logic        buffer_percent;
  logic [2:0]  buffer_hex;
  logic [7:0]  joined_byte [0:WINDOW-1];
  logic        joined_end [0:WINDOW-1];
  logic [3:0]  joined_percent;
  logic [5:0]  joined_hex;
  logic [3:0]  count_next;
  logic [3:0]  refill_count;
  logic [3:0]  count_joined;

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      joined_byte[j] = buffer_byte[j];
      joined_end[j] = buffer_end[j];
      for (int k = 0; k < 4; k++) begin
        if (j >= k && count == 4'(j - k)) begin
          joined_byte[j] = word_data[8*k +: 8];
          joined_end[j] = current_last && word_final && (word_count == 3'(k + 1));
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      joined_percent[j] = (joined_byte[j] == 8'h25);
    end
    for (int j = 0; j < 6; j++) begin
      joined_hex[j] = is_hex(joined_byte[j]);
    end
  end

  assign refill_count = refill ? {1'b0, word_count} : 4'd0;
  assign count_joined = count + refill_count;
  assign count_next = count_joined - {2'b0, feed_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end
    else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      buffer_byte[i] <= joined_byte[i];
      buffer_end[i] <= joined_end[i];
      for (int t = 1; t < 4; t++) begin
        if (feed_take == 2'(t) && i + t < WINDOW) begin
          buffer_byte[i] <= joined_byte[i + t];
          buffer_end[i] <= joined_end[i + t];
        end
      end
    end
    buffer_percent <= joined_percent[feed_take];
    for (int i = 0; i < 3; i++) begin
      buffer_hex[i] <= joined_hex[i + 32'(feed_take)];
    end
  end

  // SEGMENT ATTRIBUTES
  // The head segment owns window byte 0. The next segment starts behind the head
  // segment's last byte. A word that starts a segment becomes the head when the buffer
  // drains in the same cycle.
  logic                 head_drained;
  logic                 head_done;
  logic [1:0]           head_type;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_load;
  logic [31:0]          head_offset;
  logic [1:0]           next_segment_type;
  logic [SLOT_BITS-1:0] next_segment_slot;
  logic                 next_segment_load;
  logic [31:0]          next_segment_offset;
  logic [29:0]          offset_high_step;
  logic [31:0]          offset_for [0:3];

  assign head_drained = ({2'b0, feed_take} == count);
  assign head_done = feed_end && (feed_take == feed_count);

  // The next offset of window byte 0 is prepared for every take from registers, so the
  // late take only drives the final select.
  assign offset_high_step = head_offset[31:2] + 30'd1;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [2:0] low;
      low = {1'b0, head_offset[1:0]} + 3'(t);
      offset_for[t] = {low[2] ? offset_high_step : head_offset[31:2], low[1:0]};
      if (feed_end && feed_count == 2'(t) && t != 0) begin
        offset_for[t] = next_segment_offset;
      end
      if (count == 4'(t)) begin
        offset_for[t] = word_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_segment <= 1'b0;
    end
    else if (refill && word_new && !head_drained) begin
      next_segment <= 1'b1;
    end
    else if (head_done) begin
      next_segment <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill && word_new && head_drained) begin
      head_type <= current_type;
      head_slot <= current_slot;
      head_load <= current_load;
    end
    else if (head_done) begin
      head_type <= next_segment_type;
      head_slot <= next_segment_slot;
      head_load <= next_segment_load;
    end
    head_offset <= offset_for[feed_take];
  end

  logic next_clk;

  cme_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (refill && word_new),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_segment_type <= current_type;
    next_segment_slot <= current_slot;
    next_segment_load <= current_load;
    next_segment_offset <= word_offset;
  end

  // WINDOW
  assign feed_window = {buffer_byte[2], buffer_byte[1], buffer_byte[0]};
  assign feed_percent = buffer_percent;
  assign feed_hex = buffer_hex;

  // Window count, segment end and valid are registered, with the late take selecting last.
  logic [1:0] window_count_next [0:3];
  logic       window_end_next [0:3];
  logic [1:0] window_count;
  logic       window_end;
  logic       window_valid;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [3:0] left;
      left = count_joined - 4'(t);
      window_count_next[t] = (left >= 4'd3) ? 2'd3 : left[1:0];
      window_end_next[t] = 1'b0;
      if (joined_end[t + 2] && left >= 4'd3) begin
        window_count_next[t] = 2'd3;
        window_end_next[t] = 1'b1;
      end
      if (joined_end[t + 1] && left >= 4'd2) begin
        window_count_next[t] = 2'd2;
        window_end_next[t] = 1'b1;
      end
      if (joined_end[t] && left >= 4'd1) begin
        window_count_next[t] = 2'd1;
        window_end_next[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 2'd0;
      window_end <= 1'b0;
      window_valid <= 1'b0;
    end
    else begin
      window_count <= window_count_next[feed_take];
      window_end <= window_end_next[feed_take];
      window_valid <= (count_next != 4'd0);
    end
  end

  assign feed_valid = window_valid;
  assign feed_count = window_count;
  assign feed_end = window_end;

  assign feed_offset = head_offset;
  assign feed_offset_zero = (head_offset == 32'd0);
  assign feed_type = head_type;
  assign feed_slot = head_slot;
  assign feed_load = head_load;

  assign feed_next_slot = next_segment_slot;
  assign feed_refill_slot = current_slot;
  assign feed_change = {refill && word_new && head_drained, head_done};

  assign empty = !input_valid && !current_valid && (fill == 4'd0) && (count == 4'd0);

endmodule
