// Three-stage register path from the lanes' record ports to the east pins.
module cme_match_merge
  import cme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      rec_valid,
  input  logic [LANES-1:0][5:0] rec_rule,
  input  logic [LANES-1:0][15:0] rec_flow,
  input  logic [LANES-1:0][31:0] rec_offset,

  output logic [LANES-1:0]      match_valid,
  output logic [6*LANES-1:0]    match_rule,
  output logic [16*LANES-1:0]   match_flow,
  output logic [32*LANES-1:0]   match_offset,

  output logic [LANES-1:0]      rule_match     // record in stage 1 that came from a transition
);

  localparam int RECORD_BITS = 54;

  logic [2:0][LANES-1:0]                  valid_q;
  logic [2:0][LANES-1:0][RECORD_BITS-1:0] record_q;
  logic [LANES-1:0][RECORD_BITS-1:0]      record;

  // STAGES
  // Valid bits and fields are both cleared by the core reset. The lanes give zero fields with
  // rec_valid low, so a field is zero whenever its valid bit is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      record_q <= '0;
    end else begin
      valid_q <= {valid_q[1], valid_q[0], rec_valid};
      record_q <= {record_q[1], record_q[0], record};
    end
  end

  // SLOTS
  for (genvar k = 0; k < LANES; k++) begin : g_slot
    assign record[k] = {rec_rule[k], rec_flow[k], rec_offset[k]};
    assign match_rule[6*k +: 6] = record_q[2][k][53:48];
    assign match_flow[16*k +: 16] = record_q[2][k][47:32];
    assign match_offset[32*k +: 32] = record_q[2][k][31:0];
    assign rule_match[k] = valid_q[0][k] & (record_q[0][k][53:48] != 6'd0);
  end

  assign match_valid = valid_q[2];

endmodule
