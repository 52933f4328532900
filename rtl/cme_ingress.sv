// West register and skid register in front of the dispatcher, kept as a two-entry buffer.
module cme_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_pin,
  input  logic         enable,
  input  logic         core_ready,

  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [127:0] seg_data,
  input  logic [4:0]   seg_bytes,
  input  logic         seg_last,
  input  logic [15:0]  seg_flow,
  input  logic [31:0]  seg_offset,
  input  logic [1:0]   seg_type,
  input  logic         seg_start,

  output logic         head_valid,
  output logic         head_first,
  output logic         head_last,
  output logic         head_start,
  output logic [127:0] head_data,
  output logic [4:0]   head_bytes,
  output logic [31:0]  head_offset,
  output logic [1:0]   head_type,
  output logic [15:0]  head_flow,
  output logic         skid_valid,
  output logic [15:0]  skid_flow,
  input  logic         pop,

  output logic         empty,
  output logic         segment_open     // part of a segment accepted, its last beat not yet
);

  localparam int BEAT_BITS = 186;
  localparam int FLOW_LSB = 128;     // seg_flow sits above seg_data in a stored beat

  logic [1:0]                 valid_q;
  logic [1:0][BEAT_BITS-1:0]  beat_q;
  logic                       head_index_q;     // entry that holds the head beat
  logic                       expect_first_q;
  logic                       ready_q;

  logic                       head_valid_now;
  logic                       skid_valid_now;
  logic                       write_index;
  logic                       push;
  logic                       head_load;
  logic                       full_next;
  logic                       open_next;
  logic [BEAT_BITS-1:0]       pin_beat;
  logic [BEAT_BITS-1:0]       head_beat;

  // BEAT AT THE PINS
  assign push = seg_valid & ready_q;
  assign pin_beat = {expect_first_q, seg_last, seg_start, seg_type, seg_bytes, seg_offset, seg_flow, seg_data};

  // HEAD AND SKID
  // The head is the entry at head_index_q and the skid is the other one, so a pop only moves
  // the index and the beats never move. An empty entry samples the pins when it is the next
  // to be written, so neither seg_valid nor pop reaches the 186 bits of a beat.
  assign head_valid_now = valid_q[head_index_q];
  assign skid_valid_now = valid_q[~head_index_q];
  assign write_index = head_valid_now ? ~head_index_q : head_index_q;
  assign head_load = pop | ~head_valid_now;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!valid_q[i] && write_index == 1'(i)) begin
        beat_q[i] <= pin_beat;
      end
    end
  end

  assign head_beat = head_index_q ? beat_q[1] : beat_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      head_index_q <= 1'b0;
      expect_first_q <= 1'b1;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && write_index == 1'(i)) begin
          valid_q[i] <= 1'b1;
        end else if (pop && head_index_q == 1'(i)) begin
          valid_q[i] <= 1'b0;
        end
      end
      if (pop) begin
        head_index_q <= ~head_index_q;
      end
      if (push) begin
        expect_first_q <= seg_last;
      end
    end
  end

  // READY
  // The raw pin is used as well, so seg_ready falls at the first edge that sees rst_n low.
  // A segment already open when ENABLE falls is still taken to its last beat, so the lanes
  // can drain and a waiting table write completes.
  assign full_next = head_load ? (skid_valid_now & push) : (skid_valid_now | push);
  assign open_next = push ? ~seg_last : ~expect_first_q;

  always_ff @(posedge clk) begin
    ready_q <= rst_n_pin & rst_n & (enable | open_next) & core_ready & ~full_next;
  end

  // OUTPUTS
  assign seg_ready = ready_q;
  assign head_valid = head_valid_now;
  assign {head_first, head_last, head_start, head_type, head_bytes, head_offset, head_flow, head_data} = head_beat;
  assign skid_valid = skid_valid_now;
  assign skid_flow = head_index_q ? beat_q[0][FLOW_LSB +: 16] : beat_q[1][FLOW_LSB +: 16];
  assign empty = ~head_valid_now;
  assign segment_open = ~expect_first_q;

endmodule
