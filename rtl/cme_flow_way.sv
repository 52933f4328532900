// One way of the flow table: gated SRAM and its own write-data register.
module cme_flow_way
  import cme_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,       // read or write this cycle
  input  logic         write,
  input  logic [7:0]   address,
  input  logic         load,         // write-data register load, one cycle ahead of the write
  input  logic [CTX_USED_BITS-1:0] load_data,
  output logic [127:0] read_data
);

  logic         gated_clk;
  logic [CTX_USED_BITS-1:0] write_data;  // upper context bits are always zero

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (load)
      write_data <= load_data;
  end

  // CLOCK GATE
  cme_clock_gate u_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // MACRO
  cme_sram_256x128 u_sram (
    .clk        (gated_clk),
    .enable     (access),
    .write      (write),
    .address    (address),
    .write_data ({{(128 - CTX_USED_BITS){1'b0}}, write_data}),
    .read_data  (read_data)
  );

endmodule
