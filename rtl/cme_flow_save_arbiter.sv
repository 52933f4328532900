// Round-robin choice of one lane save a cycle and its table write behind restores.
module cme_flow_save_arbiter
  import cme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     sweeping,
  input  logic                     restore_access,   // a restore holds the table this cycle
  input  logic [3:0]               head_valid,
  input  logic [3:0]               head_placed,
  input  logic [2:0]               head_slot [4],
  input  logic [1:0]               head_way [4],
  input  logic [CTX_USED_BITS-1:0] head_data [4],
  output logic [3:0]               pop,
  output logic [3:0]               load,
  output logic [CTX_USED_BITS-1:0] load_data,
  output logic                     write_pending,
  output logic                     write_access,
  output logic [1:0]               write_way,
  output logic [7:0]               write_address,
  output logic                     done_valid,
  output logic [1:0]               done_lane,
  output logic [2:0]               done_slot
);

  logic       pending_placed;
  logic [1:0] pending_lane;
  logic [2:0] pending_slot;
  logic       finish;
  logic       issue;
  logic [1:0] pointer;
  logic       requested;
  logic       granted;
  logic [1:0] grant_lane;
  logic       grant_placed;
  logic [2:0] grant_slot;
  logic [1:0] grant_way;

  // PENDING WRITE
  // A placed save writes when no restore holds the table, and reports done only then, so a
  // restore issued after the done reads the saved context. An unplaced save needs no table.
  assign finish = write_pending && (!pending_placed || !restore_access);
  assign write_access = write_pending && pending_placed && !restore_access;
  assign issue = !sweeping && (!write_pending || finish);

  // ROUND ROBIN
  always_comb begin
    requested = 1'b0;
    grant_lane = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (!requested && head_valid[pointer + 2'(i)]) begin
        requested = 1'b1;
        grant_lane = pointer + 2'(i);
      end
    end
  end

  assign granted = requested && issue;

  always_comb begin
    for (int n = 0; n < 4; n++)
      pop[n] = granted && grant_lane == n[1:0];
  end

  // SELECTED SAVE
  always_comb begin
    grant_placed = 1'b0;
    grant_slot = 3'd0;
    grant_way = 2'd0;
    load_data = '0;
    for (int n = 0; n < 4; n++) begin
      grant_placed = grant_placed | (pop[n] & head_placed[n]);
      grant_slot = grant_slot | ({3{pop[n]}} & head_slot[n]);
      grant_way = grant_way | ({2{pop[n]}} & head_way[n]);
      load_data = load_data | ({CTX_USED_BITS{pop[n]}} & head_data[n]);
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++)
      load[w] = grant_placed && grant_way == w[1:0];
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      write_pending <= 1'b0;
      done_valid <= 1'b0;
      done_lane <= 2'd0;
      done_slot <= 3'd0;
    end
    else begin
      if (granted)
        pointer <= grant_lane + 2'd1;
      write_pending <= (write_pending && !finish) || granted;
      done_valid <= finish;
      if (finish) begin
        done_lane <= pending_lane;
        done_slot <= pending_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      pending_placed <= grant_placed;
      pending_lane <= grant_lane;
      pending_slot <= grant_slot;
      write_way <= grant_way;
      write_address <= flow_hash(load_data[15:0], grant_way);
    end
  end

endmodule
