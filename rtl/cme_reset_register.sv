// Boundary registers for the core and register-interface resets.
module cme_reset_register (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_rst_n,
  output logic axi_side_rst_n
);

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_side_rst_n <= axi_rst_n;
  end

endmodule
