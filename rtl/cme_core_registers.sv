// Core-side registers on clk: counters, readiness and the table and clear accesses.
module cme_core_registers
  import cme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // hand-over from axi_clk
  input  logic              request,
  input  logic              request_write,
  input  logic [9:0]        request_addr,
  input  logic [31:0]       request_wdata,
  output logic              acknowledge,
  output logic              error,
  output logic [31:0]       rdata,

  input  logic              enable,
  input  logic [9:0]        table_address,
  input  logic              drained,

  // loader
  output logic              load_start,
  output logic              load_clear,
  output logic [12:0]       load_addr,
  output logic [31:0]       load_data,
  input  logic              load_done,
  input  logic              clear_issued,

  // events
  input  logic              sweeping,
  input  logic              restore_event,
  input  logic              hit_event,
  input  logic              evict_event,
  input  logic              unplaced_event,
  input  logic [LANES-1:0]  lost_event,
  input  logic [LANES-1:0]  byte_event,
  input  logic [LANES-1:0]  match_event,

  output logic              ready,
  output logic              idle
);

  // READINESS
  // The flow partition registers its reset again, so sts_sweeping rises a few cycles after
  // ours. Ready waits until the sweep has been seen and has ended.
  logic sweep_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_seen_q <= 1'b0;
      ready <= 1'b0;
      idle <= 1'b0;
    end else begin
      if (clear_issued) begin
        sweep_seen_q <= 1'b0;
      end else if (sweeping) begin
        sweep_seen_q <= 1'b1;
      end
      ready <= sweep_seen_q & ~sweeping & ~clear_issued;
      idle <= drained;
    end
  end

  // COUNTERS
  function automatic logic [2:0] ones(input logic [LANES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      total = total + 3'(bits[k]);
    end
    return total;
  endfunction

  // Each counter is kept as two 16-bit halves, and the carry out of the low half reaches the
  // high half one edge later, so no 32-bit add sits in one cycle. A read adds the carry that is
  // still pending, so it always returns the exact count.
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0][2:0]  step;
  logic [COUNTERS-1:0][15:0] low_q;
  logic [COUNTERS-1:0][15:0] high_q;
  logic [COUNTERS-1:0]       carry_q;
  logic [2:0]                lost_step_q;
  logic [2:0]                byte_step_q;
  logic [2:0]                match_step_q;

  assign step[0] = 3'(restore_event);
  assign step[1] = 3'(hit_event);
  assign step[2] = 3'(evict_event);
  assign step[3] = 3'(unplaced_event);
  assign step[4] = lost_step_q;
  assign step[5] = byte_step_q;
  assign step[6] = match_step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_step_q <= '0;
      byte_step_q <= '0;
      match_step_q <= '0;
    end else begin
      lost_step_q <= ones(lost_event);
      byte_step_q <= ones(byte_event);
      match_step_q <= ones(match_event);
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_q[c] <= '0;
        high_q[c] <= '0;
        carry_q[c] <= 1'b0;
      end else begin
        {carry_q[c], low_q[c]} <= {1'b0, low_q[c]} + 17'(step[c]);
        high_q[c] <= high_q[c] + 16'(carry_q[c]);
      end
    end
  end

  // ACCESS DECODE
  logic pending;
  logic waiting_q;
  logic is_clear;
  logic is_class_map;
  logic is_counter;
  logic refuse;
  logic no_effect;
  logic [31:0] counter_value;

  assign pending = (request != acknowledge) & ~waiting_q;
  assign is_clear = request_addr == REG_CLEAR[9:0];
  assign is_class_map = request_addr[9];
  assign is_counter = ~request_addr[9] & ~request_addr[8] & ~is_clear;

  assign refuse = ~ready | (request_write & enable);
  assign no_effect = ~request_write | (is_clear & ~request_wdata[0]);
  assign load_start = pending & ~refuse & ~no_effect;

  always_comb begin
    logic [15:0] low;
    logic [15:0] high;
    logic        carry;
    low = '0;
    high = '0;
    carry = 1'b0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (request_addr[5:2] == 4'(c + 4)) begin
        low = low_q[c];
        high = high_q[c];
        carry = carry_q[c];
      end
    end
    counter_value = {high + 16'(carry), low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= request;
      error <= 1'b1;
      rdata <= '0;
      waiting_q <= 1'b0;
    end else begin
      if (pending) begin
        if (refuse || no_effect) begin
          acknowledge <= request;
          error <= refuse;
          rdata <= (refuse || request_write || !is_counter) ? 32'd0 : counter_value;
        end else begin
          waiting_q <= 1'b1;
        end
      end else if (waiting_q && load_done) begin
        waiting_q <= 1'b0;
        acknowledge <= request;
        error <= 1'b0;
        rdata <= '0;
      end
    end
  end

  // LOADER REQUEST
  assign load_clear = is_clear;
  assign load_data = request_wdata;
  assign load_addr = is_class_map ? {1'b1, 7'd0, request_addr[6:2]} : {1'b0, table_address, request_addr[3:2]};

endmodule
