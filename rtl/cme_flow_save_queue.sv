// Queue of saves from one lane behind its input register, with a credit returned per save.
module cme_flow_save_queue
  import cme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     save_valid,
  input  logic                     save_placed,
  input  logic [2:0]               save_slot,
  input  logic [1:0]               save_way,
  input  logic [CTX_USED_BITS-1:0] save_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic                     head_placed,
  output logic [2:0]               head_slot,
  output logic [1:0]               head_way,
  output logic [CTX_USED_BITS-1:0] head_data,
  output logic                     save_credit
);

  logic                     input_valid;
  logic                     input_placed;
  logic [2:0]               input_slot;
  logic [1:0]               input_way;
  logic [CTX_USED_BITS-1:0] input_data;
  logic                     write_pointer;
  logic                     read_pointer;
  logic [1:0]               full;
  logic                     from_entry;     // head is the oldest queued entry
  logic                     push;
  logic [1:0]               entry_placed;
  logic [2:0]               entry_slot [2];
  logic [1:0]               entry_way [2];
  logic [CTX_USED_BITS-1:0] entry_data [2];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= save_valid;
    input_placed <= save_placed;
    input_slot <= save_slot;
    input_way <= save_way;
    input_data <= save_data;
  end

  // HEAD
  // A save that finds the queue empty is served straight from the input register. The lane
  // holds two credits, so the input register and two entries never overflow.
  assign from_entry = full[read_pointer];
  assign head_valid = full[0] || full[1] || input_valid;
  assign head_placed = from_entry ? entry_placed[read_pointer] : input_placed;
  assign head_slot = from_entry ? entry_slot[read_pointer] : input_slot;
  assign head_way = from_entry ? entry_way[read_pointer] : input_way;
  assign head_data = from_entry ? entry_data[read_pointer] : input_data;
  assign push = input_valid && !(pop && !from_entry);

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (push && write_pointer == e[0]) begin
        entry_placed[e] <= input_placed;
        entry_slot[e] <= input_slot;
        entry_way[e] <= input_way;
        entry_data[e] <= input_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      full <= 2'b00;
      save_credit <= 1'b0;
    end
    else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop && from_entry)
        read_pointer <= !read_pointer;
      for (int e = 0; e < 2; e++)
        full[e] <= (full[e] || (push && write_pointer == e[0])) && !(pop && from_entry && read_pointer == e[0]);
      save_credit <= pop;
    end
  end

endmodule
