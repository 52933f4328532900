// Byte to class table of a lane, loaded eight entries at a time.
module cme_class_map (
  input  logic        clk,

  input  logic        write_valid,
  input  logic [4:0]  write_word,
  input  logic [31:0] write_data,    // entry 8*word+j at [4j+3:4j]

  input  logic [7:0]  lookup_byte,
  output logic [3:0]  lookup_class
);

  // Configuration flops, so no reset.
  logic [3:0] classes [0:255];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (write_valid && write_word == 5'(i / 8)) begin
        classes[i] <= write_data[4*(i % 8) +: 4];
      end
    end
  end

  assign lookup_class = classes[lookup_byte];

endmodule
