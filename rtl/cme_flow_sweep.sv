// Invalidation of the flow table after every reset and on a clear.
module cme_flow_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       write_pending,   // a save write still to finish
  output logic       sweeping,
  output logic       prime,           // load zero into every write-data register
  output logic       write,
  output logic [7:0] index
);

  logic primed;

  // The sweep waits for a save already granted, then spends one cycle zeroing the write-data
  // registers, then writes one index of all four ways a cycle.
  assign prime = sweeping && !primed && !write_pending;
  assign write = sweeping && primed;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sweeping <= 1'b1;
      primed <= 1'b0;
      index <= 8'd0;
    end
    else begin
      if (prime)
        primed <= 1'b1;
      if (write) begin
        index <= index + 8'd1;
        if (index == 8'd255) begin
          sweeping <= 1'b0;
          primed <= 1'b0;
        end
      end
    end
  end

endmodule
