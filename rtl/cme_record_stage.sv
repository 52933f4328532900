// Match and lost-context records of a lane, registered at its east edge.
module cme_record_stage
  import cme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 stepped_valid,
  input  logic                 stepped_accept,
  input  logic [5:0]           stepped_rule,
  input  logic [31:0]          stepped_offset,
  input  logic                 stepped_lost,
  input  logic [15:0]          stepped_flow,

  output logic                 rec_valid,
  output logic [5:0]           rec_rule,
  output logic [15:0]          rec_flow,
  output logic [31:0]          rec_offset,
  output logic                 sts_byte,
  output logic                 sts_lost,
  output logic                 busy
);

  // ASSEMBLY
  // A lost-context record carries rule 0, and every field is zero without a record.
  logic        match;
  logic        record;
  logic        record_valid;
  logic        record_lost;
  logic [5:0]  record_rule;
  logic [15:0] record_flow;
  logic [31:0] record_offset;

  assign match = stepped_valid && stepped_accept;
  assign record = match || stepped_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_lost <= 1'b0;
      record_rule <= 6'd0;
      record_flow <= 16'd0;
      record_offset <= 32'd0;
      sts_byte <= 1'b0;
    end
    else begin
      record_valid <= record;
      record_lost <= stepped_lost;
      record_rule <= match ? stepped_rule : 6'd0;
      record_flow <= record ? stepped_flow : 16'd0;
      record_offset <= record ? stepped_offset : 32'd0;
      sts_byte <= stepped_valid;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_rule <= 6'd0;
      rec_flow <= 16'd0;
      rec_offset <= 32'd0;
      sts_lost <= 1'b0;
    end
    else begin
      rec_valid <= record_valid;
      rec_rule <= record_rule;
      rec_flow <= record_flow;
      rec_offset <= record_offset;
      sts_lost <= record_lost;
    end
  end

  assign busy = record_valid;

endmodule
