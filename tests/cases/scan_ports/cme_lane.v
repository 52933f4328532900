module cme_lane (clk,
    scan_en,
    scan_in,
    scan_out,
    byte_in,
    match_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input byte_in;
  output match_out;

  wire chain_in;
  wire state_0_n;
  wire state_1_n;

  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(chain_in));
  SDFHx1_ASAP7_75t_R state_0 (.CLK(clk),
    .D(byte_in),
    .SE(scan_en),
    .SI(chain_in),
    .QN(state_0_n));
  SDFHx1_ASAP7_75t_R state_1 (.CLK(clk),
    .D(state_0_n),
    .SE(scan_en),
    .SI(state_0_n),
    .QN(state_1_n));
  INVx1_ASAP7_75t_R match_driver (.A(state_1_n),
    .Y(match_out));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(state_1_n),
    .Y(scan_out[0]));
endmodule
