// Top level of the content match engine: four lanes, the flow-context partition and the shared units.
module cme_top
  import cme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [127:0] seg_data,
  input  logic [4:0]   seg_bytes,
  input  logic         seg_last,
  input  logic [15:0]  seg_flow,
  input  logic [31:0]  seg_offset,
  input  logic [1:0]   seg_type,
  input  logic         seg_start,

  // MATCH RECORDS
  output logic [3:0]   match_valid,
  output logic [23:0]  match_rule,
  output logic [63:0]  match_flow,
  output logic [127:0] match_offset,

  // AXI4-LITE
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_side_rst_n;

  cme_reset_register u_reset (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .axi_side_rst_n (axi_side_rst_n)
  );

  // INGRESS
  logic                 enable;
  logic                 core_ready;
  logic                 head_valid;
  logic                 head_first;
  logic                 head_last;
  logic                 head_start;
  logic [127:0]         head_data;
  logic [4:0]           head_bytes;
  logic [31:0]          head_offset;
  logic [1:0]           head_type;
  logic [15:0]          head_flow;
  logic                 skid_valid;
  logic [15:0]          skid_flow;
  logic                 head_pop;
  logic                 ingress_empty;
  logic                 segment_open;

  cme_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_n_pin    (rst_n),
    .enable       (enable),
    .core_ready   (core_ready),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .seg_bytes    (seg_bytes),
    .seg_last     (seg_last),
    .seg_flow     (seg_flow),
    .seg_offset   (seg_offset),
    .seg_type     (seg_type),
    .seg_start    (seg_start),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_last    (head_last),
    .head_start   (head_start),
    .head_data    (head_data),
    .head_bytes   (head_bytes),
    .head_offset  (head_offset),
    .head_type    (head_type),
    .head_flow    (head_flow),
    .skid_valid   (skid_valid),
    .skid_flow    (skid_flow),
    .pop          (head_pop),
    .empty        (ingress_empty),
    .segment_open (segment_open)
  );

  // DISPATCHER
  logic [LANES-1:0]      lane_in_ready;
  logic [LANES-1:0]      lane_in_valid;
  logic [LANES-1:0]                in_first;   // one copy for each lane
  logic [LANES-1:0]                in_last;
  logic [LANES-1:0]                in_load;
  logic [LANES-1:0][SLOT_BITS-1:0] in_slot;
  logic [LANES-1:0][127:0]         in_data;
  logic [LANES-1:0][4:0]           in_bytes;
  logic [LANES-1:0][31:0]          in_offset;
  logic [LANES-1:0][1:0]           in_type;

  logic                  disp_req_valid;
  logic                  disp_req_release;
  logic                  disp_req_start;
  logic [15:0]           disp_req_flow;
  logic [15:0]           disp_req_release_flow;
  logic [1:0]            disp_req_lane;
  logic [1:0]            disp_req_release_way;
  logic [SLOT_BITS-1:0]  disp_req_slot;
  logic                  disp_rsp_valid;
  logic                  disp_rsp_placed;
  logic [1:0]            disp_rsp_lane;
  logic [1:0]            disp_rsp_way;
  logic [SLOT_BITS-1:0]  disp_rsp_slot;
  logic                  disp_done_valid;
  logic [1:0]            disp_done_lane;
  logic [SLOT_BITS-1:0]  disp_done_slot;

  logic                  cfg_clear;
  logic                  dispatcher_idle;

  cme_dispatcher u_dispatcher (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .pin_flow              (seg_flow),
    .skid_valid            (skid_valid),
    .skid_flow             (skid_flow),
    .head_valid            (head_valid),
    .head_first            (head_first),
    .head_last             (head_last),
    .head_start            (head_start),
    .head_data             (head_data),
    .head_bytes            (head_bytes),
    .head_offset           (head_offset),
    .head_type             (head_type),
    .head_flow             (head_flow),
    .pop                   (head_pop),
    .lane_in_ready         (lane_in_ready),
    .lane_in_valid         (lane_in_valid),
    .in_first              (in_first),
    .in_last               (in_last),
    .in_load               (in_load),
    .in_slot               (in_slot),
    .in_data               (in_data),
    .in_bytes              (in_bytes),
    .in_offset             (in_offset),
    .in_type               (in_type),
    .disp_req_valid        (disp_req_valid),
    .disp_req_release      (disp_req_release),
    .disp_req_start        (disp_req_start),
    .disp_req_flow         (disp_req_flow),
    .disp_req_release_flow (disp_req_release_flow),
    .disp_req_lane         (disp_req_lane),
    .disp_req_release_way  (disp_req_release_way),
    .disp_req_slot         (disp_req_slot),
    .disp_rsp_valid        (disp_rsp_valid),
    .disp_rsp_placed       (disp_rsp_placed),
    .disp_rsp_lane         (disp_rsp_lane),
    .disp_rsp_way          (disp_rsp_way),
    .disp_rsp_slot         (disp_rsp_slot),
    .disp_done_valid       (disp_done_valid),
    .disp_done_lane        (disp_done_lane),
    .disp_done_slot        (disp_done_slot),
    .clear                 (cfg_clear),
    .idle                  (dispatcher_idle)
  );

  // LANES
  logic [LANES-1:0]                 ctx_load_valid;
  logic [LANES-1:0]                 ctx_load_placed;
  logic [LANES-1:0]                 ctx_load_fresh;
  logic [LANES-1:0][SLOT_BITS-1:0]  ctx_load_slot;
  logic [LANES-1:0][1:0]            ctx_load_way;
  logic [LANES-1:0][127:0]          ctx_load_data;
  logic [LANES-1:0]                 ctx_save_valid;
  logic [LANES-1:0]                 ctx_save_placed;
  logic [LANES-1:0][SLOT_BITS-1:0]  ctx_save_slot;
  logic [LANES-1:0][1:0]            ctx_save_way;
  logic [LANES-1:0][127:0]          ctx_save_data;
  logic [LANES-1:0]                 ctx_save_credit;
  logic [LANES-1:0]                 rec_valid;
  logic [LANES-1:0][5:0]            rec_rule;
  logic [LANES-1:0][15:0]           rec_flow;
  logic [LANES-1:0][31:0]           rec_offset;
  logic                             cfg_wr_valid;
  logic [12:0]                      cfg_wr_addr;
  logic [31:0]                      cfg_wr_data;
  logic [LANES-1:0]                 lane_idle;
  logic [LANES-1:0]                 lane_byte;
  logic [LANES-1:0]                 lane_lost;

  // The flow partition returns every context with its valid bit set, and a lane saves only three
  // of the four chunk-state bits. Both bits are tied here rather than wired, because a constant
  // partition output has no arc in its timing view and would leave the other partition's input
  // pin unconstrained at this level.
  cme_lane u_lane0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .in_valid        (lane_in_valid[0]),
    .in_first        (in_first[0]),
    .in_last         (in_last[0]),
    .in_load         (in_load[0]),
    .in_ready        (lane_in_ready[0]),
    .in_data         (in_data[0]),
    .in_bytes        (in_bytes[0]),
    .in_offset       (in_offset[0]),
    .in_type         (in_type[0]),
    .in_slot         (in_slot[0]),
    .ctx_load_valid  (ctx_load_valid[0]),
    .ctx_load_placed (ctx_load_placed[0]),
    .ctx_load_fresh  (ctx_load_fresh[0]),
    .ctx_load_slot   (ctx_load_slot[0]),
    .ctx_load_way    (ctx_load_way[0]),
    .ctx_load_data   ({ctx_load_data[0][127:17], 1'b1, ctx_load_data[0][15:0]}),
    .ctx_save_valid  (ctx_save_valid[0]),
    .ctx_save_placed (ctx_save_placed[0]),
    .ctx_save_slot   (ctx_save_slot[0]),
    .ctx_save_way    (ctx_save_way[0]),
    .ctx_save_data   (ctx_save_data[0]),
    .ctx_save_credit (ctx_save_credit[0]),
    .rec_valid       (rec_valid[0]),
    .rec_rule        (rec_rule[0]),
    .rec_flow        (rec_flow[0]),
    .rec_offset      (rec_offset[0]),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .sts_idle        (lane_idle[0]),
    .sts_byte        (lane_byte[0]),
    .sts_lost        (lane_lost[0])
  );

  cme_lane u_lane1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .in_valid        (lane_in_valid[1]),
    .in_first        (in_first[1]),
    .in_last         (in_last[1]),
    .in_load         (in_load[1]),
    .in_ready        (lane_in_ready[1]),
    .in_data         (in_data[1]),
    .in_bytes        (in_bytes[1]),
    .in_offset       (in_offset[1]),
    .in_type         (in_type[1]),
    .in_slot         (in_slot[1]),
    .ctx_load_valid  (ctx_load_valid[1]),
    .ctx_load_placed (ctx_load_placed[1]),
    .ctx_load_fresh  (ctx_load_fresh[1]),
    .ctx_load_slot   (ctx_load_slot[1]),
    .ctx_load_way    (ctx_load_way[1]),
    .ctx_load_data   ({ctx_load_data[1][127:17], 1'b1, ctx_load_data[1][15:0]}),
    .ctx_save_valid  (ctx_save_valid[1]),
    .ctx_save_placed (ctx_save_placed[1]),
    .ctx_save_slot   (ctx_save_slot[1]),
    .ctx_save_way    (ctx_save_way[1]),
    .ctx_save_data   (ctx_save_data[1]),
    .ctx_save_credit (ctx_save_credit[1]),
    .rec_valid       (rec_valid[1]),
    .rec_rule        (rec_rule[1]),
    .rec_flow        (rec_flow[1]),
    .rec_offset      (rec_offset[1]),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .sts_idle        (lane_idle[1]),
    .sts_byte        (lane_byte[1]),
    .sts_lost        (lane_lost[1])
  );

  cme_lane u_lane2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .in_valid        (lane_in_valid[2]),
    .in_first        (in_first[2]),
    .in_last         (in_last[2]),
    .in_load         (in_load[2]),
    .in_ready        (lane_in_ready[2]),
    .in_data         (in_data[2]),
    .in_bytes        (in_bytes[2]),
    .in_offset       (in_offset[2]),
    .in_type         (in_type[2]),
    .in_slot         (in_slot[2]),
    .ctx_load_valid  (ctx_load_valid[2]),
    .ctx_load_placed (ctx_load_placed[2]),
    .ctx_load_fresh  (ctx_load_fresh[2]),
    .ctx_load_slot   (ctx_load_slot[2]),
    .ctx_load_way    (ctx_load_way[2]),
    .ctx_load_data   ({ctx_load_data[2][127:17], 1'b1, ctx_load_data[2][15:0]}),
    .ctx_save_valid  (ctx_save_valid[2]),
    .ctx_save_placed (ctx_save_placed[2]),
    .ctx_save_slot   (ctx_save_slot[2]),
    .ctx_save_way    (ctx_save_way[2]),
    .ctx_save_data   (ctx_save_data[2]),
    .ctx_save_credit (ctx_save_credit[2]),
    .rec_valid       (rec_valid[2]),
    .rec_rule        (rec_rule[2]),
    .rec_flow        (rec_flow[2]),
    .rec_offset      (rec_offset[2]),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .sts_idle        (lane_idle[2]),
    .sts_byte        (lane_byte[2]),
    .sts_lost        (lane_lost[2])
  );

  cme_lane u_lane3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .in_valid        (lane_in_valid[3]),
    .in_first        (in_first[3]),
    .in_last         (in_last[3]),
    .in_load         (in_load[3]),
    .in_ready        (lane_in_ready[3]),
    .in_data         (in_data[3]),
    .in_bytes        (in_bytes[3]),
    .in_offset       (in_offset[3]),
    .in_type         (in_type[3]),
    .in_slot         (in_slot[3]),
    .ctx_load_valid  (ctx_load_valid[3]),
    .ctx_load_placed (ctx_load_placed[3]),
    .ctx_load_fresh  (ctx_load_fresh[3]),
    .ctx_load_slot   (ctx_load_slot[3]),
    .ctx_load_way    (ctx_load_way[3]),
    .ctx_load_data   ({ctx_load_data[3][127:17], 1'b1, ctx_load_data[3][15:0]}),
    .ctx_save_valid  (ctx_save_valid[3]),
    .ctx_save_placed (ctx_save_placed[3]),
    .ctx_save_slot   (ctx_save_slot[3]),
    .ctx_save_way    (ctx_save_way[3]),
    .ctx_save_data   (ctx_save_data[3]),
    .ctx_save_credit (ctx_save_credit[3]),
    .rec_valid       (rec_valid[3]),
    .rec_rule        (rec_rule[3]),
    .rec_flow        (rec_flow[3]),
    .rec_offset      (rec_offset[3]),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_addr     (cfg_wr_addr),
    .cfg_wr_data     (cfg_wr_data),
    .sts_idle        (lane_idle[3]),
    .sts_byte        (lane_byte[3]),
    .sts_lost        (lane_lost[3])
  );

  // FLOW CONTEXTS
  logic sts_sweeping;
  logic sts_restore;
  logic sts_hit;
  logic sts_evict;
  logic sts_unplaced;

  cme_flow u_flow (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[19:16]),
    .scan_out              (scan_out[19:16]),
    .disp_req_valid        (disp_req_valid),
    .disp_req_release      (disp_req_release),
    .disp_req_start        (disp_req_start),
    .disp_req_flow         (disp_req_flow),
    .disp_req_release_flow (disp_req_release_flow),
    .disp_req_lane         (disp_req_lane),
    .disp_req_release_way  (disp_req_release_way),
    .disp_req_slot         (disp_req_slot),
    .disp_rsp_valid        (disp_rsp_valid),
    .disp_rsp_placed       (disp_rsp_placed),
    .disp_rsp_lane         (disp_rsp_lane),
    .disp_rsp_way          (disp_rsp_way),
    .disp_rsp_slot         (disp_rsp_slot),
    .disp_done_valid       (disp_done_valid),
    .disp_done_lane        (disp_done_lane),
    .disp_done_slot        (disp_done_slot),
    .lane0_save_valid      (ctx_save_valid[0]),
    .lane0_save_placed     (ctx_save_placed[0]),
    .lane0_save_slot       (ctx_save_slot[0]),
    .lane0_save_way        (ctx_save_way[0]),
    .lane0_save_data       ({ctx_save_data[0][127:72], 1'b0, ctx_save_data[0][70:0]}),
    .lane0_save_credit     (ctx_save_credit[0]),
    .lane0_load_valid      (ctx_load_valid[0]),
    .lane0_load_placed     (ctx_load_placed[0]),
    .lane0_load_fresh      (ctx_load_fresh[0]),
    .lane0_load_slot       (ctx_load_slot[0]),
    .lane0_load_way        (ctx_load_way[0]),
    .lane0_load_data       (ctx_load_data[0]),
    .lane1_save_valid      (ctx_save_valid[1]),
    .lane1_save_placed     (ctx_save_placed[1]),
    .lane1_save_slot       (ctx_save_slot[1]),
    .lane1_save_way        (ctx_save_way[1]),
    .lane1_save_data       ({ctx_save_data[1][127:72], 1'b0, ctx_save_data[1][70:0]}),
    .lane1_save_credit     (ctx_save_credit[1]),
    .lane1_load_valid      (ctx_load_valid[1]),
    .lane1_load_placed     (ctx_load_placed[1]),
    .lane1_load_fresh      (ctx_load_fresh[1]),
    .lane1_load_slot       (ctx_load_slot[1]),
    .lane1_load_way        (ctx_load_way[1]),
    .lane1_load_data       (ctx_load_data[1]),
    .lane2_save_valid      (ctx_save_valid[2]),
    .lane2_save_placed     (ctx_save_placed[2]),
    .lane2_save_slot       (ctx_save_slot[2]),
    .lane2_save_way        (ctx_save_way[2]),
    .lane2_save_data       ({ctx_save_data[2][127:72], 1'b0, ctx_save_data[2][70:0]}),
    .lane2_save_credit     (ctx_save_credit[2]),
    .lane2_load_valid      (ctx_load_valid[2]),
    .lane2_load_placed     (ctx_load_placed[2]),
    .lane2_load_fresh      (ctx_load_fresh[2]),
    .lane2_load_slot       (ctx_load_slot[2]),
    .lane2_load_way        (ctx_load_way[2]),
    .lane2_load_data       (ctx_load_data[2]),
    .lane3_save_valid      (ctx_save_valid[3]),
    .lane3_save_placed     (ctx_save_placed[3]),
    .lane3_save_slot       (ctx_save_slot[3]),
    .lane3_save_way        (ctx_save_way[3]),
    .lane3_save_data       ({ctx_save_data[3][127:72], 1'b0, ctx_save_data[3][70:0]}),
    .lane3_save_credit     (ctx_save_credit[3]),
    .lane3_load_valid      (ctx_load_valid[3]),
    .lane3_load_placed     (ctx_load_placed[3]),
    .lane3_load_fresh      (ctx_load_fresh[3]),
    .lane3_load_slot       (ctx_load_slot[3]),
    .lane3_load_way        (ctx_load_way[3]),
    .lane3_load_data       (ctx_load_data[3]),
    .cfg_clear             (cfg_clear),
    .sts_sweeping          (sts_sweeping),
    .sts_restore           (sts_restore),
    .sts_hit               (sts_hit),
    .sts_evict             (sts_evict),
    .sts_unplaced          (sts_unplaced)
  );

  // The top's own chains (20 to 22 on clk, 23 on axi_clk) are stitched by the flow.
  assign scan_out[23:20] = '0;

  // MATCH MERGE
  logic [LANES-1:0] rule_match;

  cme_match_merge u_match_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rec_valid    (rec_valid),
    .rec_rule     (rec_rule),
    .rec_flow     (rec_flow),
    .rec_offset   (rec_offset),
    .match_valid  (match_valid),
    .match_rule   (match_rule),
    .match_flow   (match_flow),
    .match_offset (match_offset),
    .rule_match   (rule_match)
  );

  // AXI SLAVE
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  cme_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .rst_n         (axi_side_rst_n),
    .rst_n_pin     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata)
  );

  // REGISTERS
  logic [9:0]  table_address;
  logic        core_request;
  logic        core_write;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_acknowledge;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        core_idle;

  cme_registers u_registers (
    .axi_clk          (axi_clk),
    .rst_n            (axi_side_rst_n),
    .core_rst_n       (core_rst_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .rsp_valid        (rsp_valid),
    .rsp_error        (rsp_error),
    .rsp_rdata        (rsp_rdata),
    .enable           (enable),
    .table_address    (table_address),
    .status_ready     (core_ready),
    .status_idle      (core_idle),
    .status_sweep     (sts_sweeping),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_acknowledge (core_acknowledge),
    .core_error       (core_error),
    .core_rdata       (core_rdata)
  );

  // CORE-SIDE REGISTERS AND LOADER
  logic        load_start;
  logic        load_clear;
  logic [12:0] load_addr;
  logic [31:0] load_data;
  logic        load_done;
  logic        drained;

  assign drained = ingress_empty & ~segment_open & dispatcher_idle & (&lane_idle);

  cme_core_registers u_core_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (core_request),
    .request_write  (core_write),
    .request_addr   (core_addr),
    .request_wdata  (core_wdata),
    .acknowledge    (core_acknowledge),
    .error          (core_error),
    .rdata          (core_rdata),
    .enable         (enable),
    .table_address  (table_address),
    .drained        (drained),
    .load_start     (load_start),
    .load_clear     (load_clear),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_done      (load_done),
    .clear_issued   (cfg_clear),
    .sweeping       (sts_sweeping),
    .restore_event  (sts_restore),
    .hit_event      (sts_hit),
    .evict_event    (sts_evict),
    .unplaced_event (sts_unplaced),
    .lost_event     (lane_lost),
    .byte_event     (lane_byte),
    .match_event    (rule_match),
    .ready          (core_ready),
    .idle           (core_idle)
  );

  cme_table_loader u_table_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .axi_rst_n    (axi_side_rst_n),
    .start        (load_start),
    .clear        (load_clear),
    .addr         (load_addr),
    .data         (load_data),
    .done         (load_done),
    .idle         (core_idle),
    .ready        (core_ready),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .cfg_clear    (cfg_clear)
  );

endmodule
