// Flow-context partition: saved contexts of 1,024 flows in a four-way skewed table.
module cme_flow
  import cme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         disp_req_valid,
  input  logic         disp_req_release,
  input  logic         disp_req_start,
  input  logic [15:0]  disp_req_flow,
  input  logic [15:0]  disp_req_release_flow,
  input  logic [1:0]   disp_req_lane,
  input  logic [1:0]   disp_req_release_way,
  input  logic [2:0]   disp_req_slot,
  output logic         disp_rsp_valid,
  output logic         disp_rsp_placed,
  output logic [1:0]   disp_rsp_lane,
  output logic [1:0]   disp_rsp_way,
  output logic [2:0]   disp_rsp_slot,
  output logic         disp_done_valid,
  output logic [1:0]   disp_done_lane,
  output logic [2:0]   disp_done_slot,
  input  logic         lane0_save_valid,
  input  logic         lane0_save_placed,
  input  logic [2:0]   lane0_save_slot,
  input  logic [1:0]   lane0_save_way,
  input  logic [127:0] lane0_save_data,
  output logic         lane0_save_credit,
  output logic         lane0_load_valid,
  output logic         lane0_load_placed,
  output logic         lane0_load_fresh,
  output logic [2:0]   lane0_load_slot,
  output logic [1:0]   lane0_load_way,
  output logic [127:0] lane0_load_data,
  input  logic         lane1_save_valid,
  input  logic         lane1_save_placed,
  input  logic [2:0]   lane1_save_slot,
  input  logic [1:0]   lane1_save_way,
  input  logic [127:0] lane1_save_data,
  output logic         lane1_save_credit,
  output logic         lane1_load_valid,
  output logic         lane1_load_placed,
  output logic         lane1_load_fresh,
  output logic [2:0]   lane1_load_slot,
  output logic [1:0]   lane1_load_way,
  output logic [127:0] lane1_load_data,
  input  logic         lane2_save_valid,
  input  logic         lane2_save_placed,
  input  logic [2:0]   lane2_save_slot,
  input  logic [1:0]   lane2_save_way,
  input  logic [127:0] lane2_save_data,
  output logic         lane2_save_credit,
  output logic         lane2_load_valid,
  output logic         lane2_load_placed,
  output logic         lane2_load_fresh,
  output logic [2:0]   lane2_load_slot,
  output logic [1:0]   lane2_load_way,
  output logic [127:0] lane2_load_data,
  input  logic         lane3_save_valid,
  input  logic         lane3_save_placed,
  input  logic [2:0]   lane3_save_slot,
  input  logic [1:0]   lane3_save_way,
  input  logic [127:0] lane3_save_data,
  output logic         lane3_save_credit,
  output logic         lane3_load_valid,
  output logic         lane3_load_placed,
  output logic         lane3_load_fresh,
  output logic [2:0]   lane3_load_slot,
  output logic [1:0]   lane3_load_way,
  output logic [127:0] lane3_load_data,
  input  logic         cfg_clear,
  output logic         sts_sweeping,
  output logic         sts_restore,
  output logic         sts_hit,
  output logic         sts_evict,
  output logic         sts_unplaced
);

  logic                     reset_n;          // registered rst_n
  logic                     clear_request;
  logic                     sweep_prime;
  logic                     sweep_write;
  logic [7:0]               sweep_index;
  logic                     restore_access;
  logic [7:0]               restore_address [4];
  logic [127:0]             read_data [4];
  logic [3:0]               head_valid;
  logic [3:0]               head_placed;
  logic [2:0]               head_slot [4];
  logic [1:0]               head_way [4];
  logic [CTX_USED_BITS-1:0] head_data [4];
  logic [3:0]               pop;
  logic [3:0]               save_load;
  logic [CTX_USED_BITS-1:0] save_load_data;
  logic                     write_pending;
  logic                     write_access;
  logic [1:0]               write_way;
  logic [7:0]               write_address;
  logic [3:0]               load_valid;
  logic [3:0]               load_placed;
  logic [3:0]               load_fresh;
  logic [2:0]               load_slot [4];
  logic [1:0]               load_way [4];
  logic [CTX_USED_BITS-1:0] load_data [4];
  logic [3:0]               save_valid;
  logic [3:0]               save_placed;
  logic [2:0]               save_slot [4];
  logic [1:0]               save_way [4];
  logic [CTX_USED_BITS-1:0] save_data [4];
  logic [3:0]               save_credit;
  logic [3:0]               way_access;
  logic [3:0]               way_write;
  logic [7:0]               way_address [4];

  // Chains are stitched in the flow.
  assign scan_out = 4'd0;

  // RESET AND CLEAR
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      clear_request <= 1'b0;
    else
      clear_request <= cfg_clear;
  end

  cme_flow_sweep u_sweep (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (clear_request),
    .write_pending (write_pending),
    .sweeping      (sts_sweeping),
    .prime         (sweep_prime),
    .write         (sweep_write),
    .index         (sweep_index)
  );

  // RESTORE
  cme_flow_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .sweeping              (sts_sweeping),
    .disp_req_valid        (disp_req_valid),
    .disp_req_release      (disp_req_release),
    .disp_req_start        (disp_req_start),
    .disp_req_flow         (disp_req_flow),
    .disp_req_release_flow (disp_req_release_flow),
    .disp_req_lane         (disp_req_lane),
    .disp_req_release_way  (disp_req_release_way),
    .disp_req_slot         (disp_req_slot),
    .restore_access        (restore_access),
    .restore_address       (restore_address),
    .read_data             (read_data),
    .load_valid            (load_valid),
    .load_placed           (load_placed),
    .load_fresh            (load_fresh),
    .load_slot             (load_slot),
    .load_way              (load_way),
    .load_data             (load_data),
    .disp_rsp_valid        (disp_rsp_valid),
    .disp_rsp_placed       (disp_rsp_placed),
    .disp_rsp_lane         (disp_rsp_lane),
    .disp_rsp_way          (disp_rsp_way),
    .disp_rsp_slot         (disp_rsp_slot),
    .sts_restore           (sts_restore),
    .sts_hit               (sts_hit),
    .sts_evict             (sts_evict),
    .sts_unplaced          (sts_unplaced)
  );

  // LANE PORTS
  assign save_valid[0] = lane0_save_valid;
  assign save_placed[0] = lane0_save_placed;
  assign save_slot[0] = lane0_save_slot;
  assign save_way[0] = lane0_save_way;
  assign save_data[0] = lane0_save_data[CTX_USED_BITS-1:0];
  assign lane0_save_credit = save_credit[0];
  assign lane0_load_valid = load_valid[0];
  assign lane0_load_placed = load_placed[0];
  assign lane0_load_fresh = load_fresh[0];
  assign lane0_load_slot = load_slot[0];
  assign lane0_load_way = load_way[0];
  assign lane0_load_data = {{(128 - CTX_USED_BITS){1'b0}}, load_data[0]};

  assign save_valid[1] = lane1_save_valid;
  assign save_placed[1] = lane1_save_placed;
  assign save_slot[1] = lane1_save_slot;
  assign save_way[1] = lane1_save_way;
  assign save_data[1] = lane1_save_data[CTX_USED_BITS-1:0];
  assign lane1_save_credit = save_credit[1];
  assign lane1_load_valid = load_valid[1];
  assign lane1_load_placed = load_placed[1];
  assign lane1_load_fresh = load_fresh[1];
  assign lane1_load_slot = load_slot[1];
  assign lane1_load_way = load_way[1];
  assign lane1_load_data = {{(128 - CTX_USED_BITS){1'b0}}, load_data[1]};

  assign save_valid[2] = lane2_save_valid;
  assign save_placed[2] = lane2_save_placed;
  assign save_slot[2] = lane2_save_slot;
  assign save_way[2] = lane2_save_way;
  assign save_data[2] = lane2_save_data[CTX_USED_BITS-1:0];
  assign lane2_save_credit = save_credit[2];
  assign lane2_load_valid = load_valid[2];
  assign lane2_load_placed = load_placed[2];
  assign lane2_load_fresh = load_fresh[2];
  assign lane2_load_slot = load_slot[2];
  assign lane2_load_way = load_way[2];
  assign lane2_load_data = {{(128 - CTX_USED_BITS){1'b0}}, load_data[2]};

  assign save_valid[3] = lane3_save_valid;
  assign save_placed[3] = lane3_save_placed;
  assign save_slot[3] = lane3_save_slot;
  assign save_way[3] = lane3_save_way;
  assign save_data[3] = lane3_save_data[CTX_USED_BITS-1:0];
  assign lane3_save_credit = save_credit[3];
  assign lane3_load_valid = load_valid[3];
  assign lane3_load_placed = load_placed[3];
  assign lane3_load_fresh = load_fresh[3];
  assign lane3_load_slot = load_slot[3];
  assign lane3_load_way = load_way[3];
  assign lane3_load_data = {{(128 - CTX_USED_BITS){1'b0}}, load_data[3]};

  // SAVES
  for (genvar n = 0; n < 4; n++) begin : g_queue
    cme_flow_save_queue u_queue (
      .clk         (clk),
      .rst_n       (reset_n),
      .save_valid  (save_valid[n]),
      .save_placed (save_placed[n]),
      .save_slot   (save_slot[n]),
      .save_way    (save_way[n]),
      .save_data   (save_data[n]),
      .pop         (pop[n]),
      .head_valid  (head_valid[n]),
      .head_placed (head_placed[n]),
      .head_slot   (head_slot[n]),
      .head_way    (head_way[n]),
      .head_data   (head_data[n]),
      .save_credit (save_credit[n])
    );
  end

  cme_flow_save_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (reset_n),
    .sweeping       (sts_sweeping),
    .restore_access (restore_access),
    .head_valid     (head_valid),
    .head_placed    (head_placed),
    .head_slot      (head_slot),
    .head_way       (head_way),
    .head_data      (head_data),
    .pop            (pop),
    .load           (save_load),
    .load_data      (save_load_data),
    .write_pending  (write_pending),
    .write_access   (write_access),
    .write_way      (write_way),
    .write_address  (write_address),
    .done_valid     (disp_done_valid),
    .done_lane      (disp_done_lane),
    .done_slot      (disp_done_slot)
  );

  // WAYS
  // A restore reads all four ways and has the table first, a sweep writes all four, and a
  // save writes only its own way.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_write[w] = sweep_write || (write_access && write_way == w[1:0]);
      way_access[w] = restore_access || way_write[w];
      if (restore_access)
        way_address[w] = restore_address[w];
      else if (sweep_write)
        way_address[w] = sweep_index;
      else
        way_address[w] = write_address;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    cme_flow_way u_way (
      .clk       (clk),
      .scan_en   (scan_en),
      .access    (way_access[w]),
      .write     (way_write[w]),
      .address   (way_address[w]),
      .load      (save_load[w] || sweep_prime),
      .load_data (save_load_data),
      .read_data (read_data[w])
    );
  end

endmodule
