// AXI4-Lite slave that serves one transaction at a time, writes first.
module cme_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    REQUEST,
    RESPOND
  } state_t;

  state_t state_q;
  logic   write_q;
  logic   awready_q;
  logic   wready_q;
  logic   arready_q;
  logic   handshake;

  assign handshake = write_q ? (s_axi_awvalid & s_axi_wvalid) : s_axi_arvalid;

  // READY FLOPS
  // Ready rises only after the valids were seen, so AW and W always complete together. The raw
  // reset pin drops every ready at the first edge that samples it low.
  always_ff @(posedge axi_clk) begin
    awready_q <= rst_n_pin & rst_n & (state_q == IDLE) & s_axi_awvalid & s_axi_wvalid;
    wready_q <= rst_n_pin & rst_n & (state_q == IDLE) & s_axi_awvalid & s_axi_wvalid;
    arready_q <= rst_n_pin & rst_n & (state_q == IDLE) & ~(s_axi_awvalid & s_axi_wvalid) & s_axi_arvalid;
  end

  // TRANSACTION
  always_ff @(posedge axi_clk) begin
    if (state_q == ACCEPT) begin
      req_addr <= write_q ? s_axi_awaddr : s_axi_araddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
      s_axi_bresp <= '0;
      s_axi_rresp <= '0;
    end else if (state_q == REQUEST && rsp_valid) begin
      s_axi_rdata <= write_q ? 32'd0 : rsp_rdata;
      s_axi_bresp <= {rsp_error, 1'b0};
      s_axi_rresp <= {rsp_error, 1'b0};
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      write_q <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (rst_n_pin && s_axi_awvalid && s_axi_wvalid) begin
            write_q <= 1'b1;
            state_q <= ACCEPT;
          end else if (rst_n_pin && s_axi_arvalid) begin
            write_q <= 1'b0;
            state_q <= ACCEPT;
          end
        end
        ACCEPT: begin
          if (handshake) begin
            state_q <= REQUEST;
          end else begin
            state_q <= IDLE;
          end
        end
        REQUEST: begin
          if (rsp_valid) begin
            s_axi_bvalid <= write_q;
            s_axi_rvalid <= ~write_q;
            state_q <= RESPOND;
          end
        end
        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // OUTPUTS
  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_arready = arready_q;
  assign req_valid = state_q == REQUEST;
  assign req_write = write_q;

endmodule
