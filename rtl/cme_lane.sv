// Lane partition: normalizer, DFA and context cache for one decoded byte a cycle.
module cme_lane
  import cme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // SEGMENT BEATS
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_load,
  output logic                 in_ready,
  input  logic [127:0]         in_data,
  input  logic [4:0]           in_bytes,
  input  logic [31:0]          in_offset,
  input  logic [1:0]           in_type,
  input  logic [SLOT_BITS-1:0] in_slot,

  // CONTEXT PORT
  input  logic                 ctx_load_valid,
  input  logic                 ctx_load_placed,
  input  logic                 ctx_load_fresh,
  input  logic [SLOT_BITS-1:0] ctx_load_slot,
  input  logic [1:0]           ctx_load_way,
  input  logic [127:0]         ctx_load_data,
  output logic                 ctx_save_valid,
  output logic                 ctx_save_placed,
  output logic [SLOT_BITS-1:0] ctx_save_slot,
  output logic [1:0]           ctx_save_way,
  output logic [127:0]         ctx_save_data,
  input  logic                 ctx_save_credit,

  // MATCH RECORDS
  output logic                 rec_valid,
  output logic [5:0]           rec_rule,
  output logic [15:0]          rec_flow,
  output logic [31:0]          rec_offset,

  // CONFIGURATION AND STATUS
  input  logic                 cfg_wr_valid,
  input  logic [12:0]          cfg_wr_addr,
  input  logic [31:0]          cfg_wr_data,
  output logic                 sts_idle,
  output logic                 sts_byte,
  output logic                 sts_lost
);

  // Scan chains are stitched in synthesis.
  assign scan_out = 4'd0;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT BUFFER
  logic                 feed_valid;
  logic [23:0]          feed_window;
  logic                 feed_percent;
  logic [2:0]           feed_hex;
  logic [1:0]           feed_count;
  logic                 feed_end;
  logic [31:0]          feed_offset;
  logic                 feed_offset_zero;
  logic [1:0]           feed_type;
  logic [SLOT_BITS-1:0] feed_slot;
  logic [SLOT_BITS-1:0] feed_next_slot;
  logic [SLOT_BITS-1:0] feed_refill_slot;
  logic [1:0]           feed_change;
  logic                 feed_load;
  logic [1:0]           feed_take;
  logic                 buffer_empty;

  cme_input_buffer u_input_buffer (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_load     (in_load),
    .in_data     (in_data),
    .in_bytes    (in_bytes),
    .in_offset   (in_offset),
    .in_type     (in_type),
    .in_slot     (in_slot),
    .in_ready    (in_ready),
    .feed_valid  (feed_valid),
    .feed_window (feed_window),
    .feed_percent(feed_percent),
    .feed_hex    (feed_hex),
    .feed_count  (feed_count),
    .feed_end    (feed_end),
    .feed_offset (feed_offset),
    .feed_offset_zero (feed_offset_zero),
    .feed_type   (feed_type),
    .feed_slot   (feed_slot),
    .feed_next_slot   (feed_next_slot),
    .feed_refill_slot (feed_refill_slot),
    .feed_change      (feed_change),
    .feed_load   (feed_load),
    .feed_take   (feed_take),
    .empty       (buffer_empty)
  );

  // NORMALIZER
  logic                 segment_loaded;
  logic                 segment_fresh;
  logic [1:0]           segment_pend_count;
  logic [7:0]           segment_pend_byte;
  logic [31:0]          segment_pend_offset;
  logic [2:0]           segment_chunk_state;
  logic [23:0]          segment_chunk_count;
  logic                 segment_open_load;
  logic                 segment_write;
  logic [1:0]           segment_write_pend_count;
  logic [7:0]           segment_write_pend_byte;
  logic [31:0]          segment_write_pend_offset;
  logic [2:0]           segment_write_chunk_state;
  logic [23:0]          segment_write_chunk_count;
  logic                 save_room;
  logic                 decoded_valid;
  logic [7:0]           decoded_byte;
  logic [31:0]          decoded_offset;
  logic [SLOT_BITS-1:0] decoded_slot;
  logic                 decoded_end;
  logic                 decoded_lost;
  logic                 normalizer_busy;

  cme_normalizer u_normalizer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .feed_valid          (feed_valid),
    .feed_window         (feed_window),
    .feed_percent        (feed_percent),
    .feed_hex            (feed_hex),
    .feed_count          (feed_count),
    .feed_end            (feed_end),
    .feed_offset         (feed_offset),
    .feed_offset_zero    (feed_offset_zero),
    .feed_type           (feed_type),
    .feed_slot           (feed_slot),
    .feed_load           (feed_load),
    .feed_take           (feed_take),
    .context_loaded      (segment_loaded),
    .context_fresh       (segment_fresh),
    .context_pend_count  (segment_pend_count),
    .context_pend_byte   (segment_pend_byte),
    .context_pend_offset (segment_pend_offset),
    .context_chunk_state (segment_chunk_state),
    .context_chunk_count (segment_chunk_count),
    .open_load           (segment_open_load),
    .write_valid         (segment_write),
    .write_pend_count    (segment_write_pend_count),
    .write_pend_byte     (segment_write_pend_byte),
    .write_pend_offset   (segment_write_pend_offset),
    .write_chunk_state   (segment_write_chunk_state),
    .write_chunk_count   (segment_write_chunk_count),
    .save_room           (save_room),
    .out_valid           (decoded_valid),
    .out_byte            (decoded_byte),
    .out_offset          (decoded_offset),
    .out_slot            (decoded_slot),
    .out_end             (decoded_end),
    .out_lost            (decoded_lost),
    .busy                (normalizer_busy)
  );

  // COMPACTOR
  logic                 byte_valid;
  logic [7:0]           byte_value;
  logic [31:0]          byte_offset;
  logic [SLOT_BITS-1:0] byte_slot;
  logic                 byte_end;
  logic                 byte_lost;

  cme_compactor u_compactor (
    .clk            (clk),
    .rst_n          (reset_n),
    .decoded_valid  (decoded_valid),
    .decoded_byte   (decoded_byte),
    .decoded_offset (decoded_offset),
    .decoded_slot   (decoded_slot),
    .decoded_end    (decoded_end),
    .decoded_lost   (decoded_lost),
    .byte_valid     (byte_valid),
    .byte_value     (byte_value),
    .byte_offset    (byte_offset),
    .byte_slot      (byte_slot),
    .byte_end       (byte_end),
    .byte_lost      (byte_lost)
  );

  // LOADER AND CLASS MAP
  logic         class_write;
  logic [4:0]   class_word;
  logic [31:0]  class_data;
  logic         table_write;
  logic [1:0]   table_bank;
  logic [7:0]   table_word;
  logic [127:0] table_data;
  logic [3:0]   byte_class;

  cme_lane_loader u_loader (
    .clk         (clk),
    .rst_n       (reset_n),
    .port_rst_n  (rst_n),
    .scan_en     (scan_en),
    .cfg_wr_valid(cfg_wr_valid),
    .cfg_wr_addr (cfg_wr_addr),
    .cfg_wr_data (cfg_wr_data),
    .class_write (class_write),
    .class_word  (class_word),
    .class_data  (class_data),
    .table_write (table_write),
    .table_bank  (table_bank),
    .table_word  (table_word),
    .table_data  (table_data)
  );

  cme_class_map u_class_map (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (class_write),
    .write_word   (class_word),
    .write_data   (class_data),
    .lookup_byte  (byte_value),
    .lookup_class (byte_class)
  );

  // DFA
  logic [SLOT_BITS-1:0] state_slot;
  logic [8:0]           state_value;
  logic                 writeback_valid;
  logic [SLOT_BITS-1:0] writeback_slot;
  logic [8:0]           writeback_state;
  logic                 stepped_valid;
  logic                 stepped_accept;
  logic [5:0]           stepped_rule;
  logic [31:0]          stepped_offset;
  logic [SLOT_BITS-1:0] stepped_slot;
  logic                 stepped_end;
  logic                 stepped_lost;
  logic                 dfa_busy;

  cme_dfa u_dfa (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (byte_valid),
    .in_class        (byte_class),
    .in_offset       (byte_offset),
    .in_slot         (byte_slot),
    .in_end          (byte_end),
    .in_lost         (byte_lost),
    .state_slot      (state_slot),
    .state_value     (state_value),
    .writeback_valid (writeback_valid),
    .writeback_slot  (writeback_slot),
    .writeback_state (writeback_state),
    .table_write     (table_write),
    .table_bank      (table_bank),
    .table_word      (table_word),
    .table_data      (table_data),
    .out_valid       (stepped_valid),
    .out_accept      (stepped_accept),
    .out_rule        (stepped_rule),
    .out_offset      (stepped_offset),
    .out_slot        (stepped_slot),
    .out_end         (stepped_end),
    .out_lost        (stepped_lost),
    .busy            (dfa_busy)
  );

  // CONTEXT CACHE
  logic [15:0] stepped_flow;
  logic        cache_busy;

  cme_context_cache u_context_cache (
    .clk                       (clk),
    .rst_n                     (reset_n),
    .scan_en                   (scan_en),
    .ctx_load_valid            (ctx_load_valid),
    .ctx_load_placed           (ctx_load_placed),
    .ctx_load_fresh            (ctx_load_fresh),
    .ctx_load_slot             (ctx_load_slot),
    .ctx_load_way              (ctx_load_way),
    .ctx_load_data             (ctx_load_data),
    .ctx_save_valid            (ctx_save_valid),
    .ctx_save_placed           (ctx_save_placed),
    .ctx_save_slot             (ctx_save_slot),
    .ctx_save_way              (ctx_save_way),
    .ctx_save_data             (ctx_save_data),
    .ctx_save_credit           (ctx_save_credit),
    .segment_slot              (feed_slot),
    .segment_next_slot         (feed_next_slot),
    .segment_refill_slot       (feed_refill_slot),
    .segment_change            (feed_change),
    .segment_loaded            (segment_loaded),
    .segment_fresh             (segment_fresh),
    .segment_pend_count        (segment_pend_count),
    .segment_pend_byte         (segment_pend_byte),
    .segment_pend_offset       (segment_pend_offset),
    .segment_chunk_state       (segment_chunk_state),
    .segment_chunk_count       (segment_chunk_count),
    .segment_open_load         (segment_open_load),
    .segment_write             (segment_write),
    .segment_write_pend_count  (segment_write_pend_count),
    .segment_write_pend_byte   (segment_write_pend_byte),
    .segment_write_pend_offset (segment_write_pend_offset),
    .segment_write_chunk_state (segment_write_chunk_state),
    .segment_write_chunk_count (segment_write_chunk_count),
    .save_room                 (save_room),
    .state_slot                (state_slot),
    .state_value               (state_value),
    .writeback_valid           (writeback_valid),
    .writeback_slot            (writeback_slot),
    .writeback_state           (writeback_state),
    .record_slot               (stepped_slot),
    .record_flow               (stepped_flow),
    .save_request              (stepped_end),
    .save_slot                 (stepped_slot),
    .busy                      (cache_busy)
  );

  // RECORDS
  logic record_busy;

  cme_record_stage u_record_stage (
    .clk            (clk),
    .rst_n          (reset_n),
    .stepped_valid  (stepped_valid),
    .stepped_accept (stepped_accept),
    .stepped_rule   (stepped_rule),
    .stepped_offset (stepped_offset),
    .stepped_lost   (stepped_lost),
    .stepped_flow   (stepped_flow),
    .rec_valid      (rec_valid),
    .rec_rule       (rec_rule),
    .rec_flow       (rec_flow),
    .rec_offset     (rec_offset),
    .sts_byte       (sts_byte),
    .sts_lost       (sts_lost),
    .busy           (record_busy)
  );

  // IDLE
  logic pipeline_busy;

  assign pipeline_busy = normalizer_busy | decoded_valid | decoded_end | decoded_lost |
                         byte_valid | byte_end | byte_lost | dfa_busy | cache_busy | record_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_idle <= 1'b0;
    end
    else begin
      sts_idle <= buffer_empty && !pipeline_busy;
    end
  end

endmodule
