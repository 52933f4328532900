// Decoded byte stream of a lane, one byte a cycle with its original stream offset.
module cme_compactor
  import cme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 decoded_valid,
  input  logic [7:0]           decoded_byte,
  input  logic [31:0]          decoded_offset,
  input  logic [SLOT_BITS-1:0] decoded_slot,
  input  logic                 decoded_end,
  input  logic                 decoded_lost,

  output logic                 byte_valid,
  output logic [7:0]           byte_value,
  output logic [31:0]          byte_offset,
  output logic [SLOT_BITS-1:0] byte_slot,
  output logic                 byte_end,
  output logic                 byte_lost
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_end <= 1'b0;
      byte_lost <= 1'b0;
    end
    else begin
      byte_valid <= decoded_valid;
      byte_end <= decoded_end;
      byte_lost <= decoded_lost;
    end
  end

  always_ff @(posedge clk) begin
    byte_value <= decoded_byte;
    byte_offset <= decoded_offset;
    byte_slot <= decoded_slot;
  end

endmodule
