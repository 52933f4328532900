module cme_flow (clk,
    scan_en,
    scan_in,
    scan_out,
    context_in,
    context_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input context_in;
  output context_out;

  wire chain_in;
  wire context_0_n;

  INVx1_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(chain_in));
  SDFHx1_ASAP7_75t_R context_0 (.CLK(clk),
    .D(context_in),
    .SE(scan_en),
    .SI(chain_in),
    .QN(context_0_n));
  INVx1_ASAP7_75t_R context_driver (.A(context_0_n),
    .Y(context_out));
  INVx1_ASAP7_75t_R scan_out_buffer_0 (.A(context_0_n),
    .Y(scan_out[0]));
endmodule
