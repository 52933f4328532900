// Table, class-map and clear writes, issued once the engine has drained.
module cme_table_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,   // boundary copy, on axi_clk

  input  logic        start,
  input  logic        clear,
  input  logic [12:0] addr,
  input  logic [31:0] data,
  output logic        done,

  input  logic        idle,
  input  logic        ready,

  output logic        cfg_wr_valid,
  output logic [12:0] cfg_wr_addr,
  output logic [31:0] cfg_wr_data,
  output logic        cfg_clear
);

  typedef enum logic [1:0] {
    WAIT_START,
    WAIT_DRAIN,
    WAIT_SWEEP_START,
    WAIT_SWEEP_END
  } state_t;

  state_t state_q;
  logic   clear_q;

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_wr_addr <= addr;
      cfg_wr_data <= data;
    end
  end

  // The ready flag falls in the cycle after cfg_clear, so it is first tested one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WAIT_START;
      clear_q <= 1'b0;
      cfg_wr_valid <= 1'b0;
      cfg_clear <= 1'b0;
      done <= 1'b0;
    end else begin
      cfg_wr_valid <= 1'b0;
      cfg_clear <= 1'b0;
      done <= 1'b0;
      case (state_q)
        WAIT_START: begin
          if (start) begin
            clear_q <= clear;
            state_q <= WAIT_DRAIN;
          end
        end
        // A reset of the register interface cancels a write that still waits for the drain. A
        // CLEAR whose sweep has started runs to its end.
        WAIT_DRAIN: begin
          if (!axi_rst_n) begin
            done <= 1'b1;
            state_q <= WAIT_START;
          end else if (idle) begin
            if (clear_q) begin
              cfg_clear <= 1'b1;
              state_q <= WAIT_SWEEP_START;
            end else begin
              cfg_wr_valid <= 1'b1;
              done <= 1'b1;
              state_q <= WAIT_START;
            end
          end
        end
        WAIT_SWEEP_START: begin
          state_q <= WAIT_SWEEP_END;
        end
        default: begin
          if (ready) begin
            done <= 1'b1;
            state_q <= WAIT_START;
          end
        end
      endcase
    end
  end

endmodule
