module cme_top (clk,
    scan_en,
    scan_in,
    scan_out,
    seg_data,
    seg_valid,
    match_data,
    match_valid);
  input clk;
  input scan_en;
  input [5:0] scan_in;
  output [5:0] scan_out;
  input [4:0] seg_data;
  input seg_valid;
  output [4:0] match_data;
  output match_valid;

  wire flow_scan_en;
  wire top_chain_in;
  wire merge_0_n;

  cme_lane u_lane0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .byte_in(seg_data[0]),
    .match_out(match_data[0]));
  cme_lane u_lane1 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(scan_out[1]),
    .byte_in(seg_data[1]),
    .match_out(match_data[1]));
  cme_lane u_lane2 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(scan_out[2]),
    .byte_in(seg_data[2]),
    .match_out(match_data[2]));
  cme_lane u_lane3 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(scan_out[3]),
    .byte_in(seg_data[3]),
    .match_out(match_data[3]));
  BUFx2_ASAP7_75t_R flow_scan_en_buffer (.A(scan_en),
    .Y(flow_scan_en));
  cme_flow u_flow (.clk(clk),
    .scan_en(flow_scan_en),
    .scan_in(scan_in[4]),
    .scan_out(scan_out[4]),
    .context_in(seg_data[4]),
    .context_out(match_data[4]));
  BUFx2_ASAP7_75t_R scan_in_buffer_5 (.A(scan_in[5]),
    .Y(top_chain_in));
  SDFHx1_ASAP7_75t_R merge_0 (.CLK(clk),
    .D(seg_valid),
    .SE(scan_en),
    .SI(top_chain_in),
    .QN(merge_0_n));
  INVx1_ASAP7_75t_R match_valid_driver (.A(merge_0_n),
    .Y(match_valid));
  NAND2x1_ASAP7_75t_R scan_out_gate (.A(merge_0_n),
    .B(seg_valid),
    .Y(scan_out[5]));
endmodule
