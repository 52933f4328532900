// Configuration writes of a lane: class-map words and staged transition-table words.
module cme_lane_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,   // the lane's reset port, one edge ahead of rst_n
  input  logic         scan_en,

  input  logic         cfg_wr_valid,
  input  logic [12:0]  cfg_wr_addr,
  input  logic [31:0]  cfg_wr_data,

  output logic         class_write,
  output logic [4:0]   class_word,
  output logic [31:0]  class_data,

  output logic         table_write,
  output logic [1:0]   table_bank,
  output logic [7:0]   table_word,
  output logic [127:0] table_data
);

  // INPUT REGISTER
  logic        write_valid;
  logic [12:0] write_address;
  logic [31:0] write_data;

  // A write that the top's registers refuse in reset must not reach the tables one edge later.
  always_ff @(posedge clk) begin
    write_valid <= rst_n & port_rst_n & cfg_wr_valid;
    write_address <= cfg_wr_addr;
    write_data <= cfg_wr_data;
  end

  // CLASS MAP
  assign class_write = write_valid && write_address[12];
  assign class_word = write_address[4:0];
  assign class_data = write_data;

  // TRANSITION TABLE
  // Parts 0 to 2 wait here, and part 3 is held beside them for the write in the next cycle.
  logic [3:0][31:0] parts;

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic        part_clk;
    logic [31:0] part;

    cme_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && !write_address[12] && write_address[1:0] == 2'(p)),
      .scan_en   (scan_en),
      .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part <= write_data;
    end

    assign parts[p] = part;
  end

  assign table_write = write_valid && !write_address[12] && (write_address[1:0] == 2'd3);
  assign table_bank = write_address[11:10];
  assign table_word = write_address[9:2];
  assign table_data = parts;

endmodule
