// Byte to class table of a lane, loaded eight entries at a time.
module cme_class_map (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [4:0]  write_word,
  input  logic [31:0] write_data,    // entry 8*word+j at [4j+3:4j]

  input  logic [7:0]  lookup_byte,
  output logic [3:0]  lookup_class
);

  // Configuration flops, so no reset. Each 32-bit word has its own clock gate.
  logic [31:0][31:0] words;

  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    cme_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_word == 5'(w)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign words[w] = word;
  end

  logic [31:0] selected;

  assign selected = words[lookup_byte[7:3]];
  assign lookup_class = selected[4*lookup_byte[2:0] +: 4];

endmodule
