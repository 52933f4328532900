module four_state_tb;

  localparam int RESET_CYCLES = 4;     // the shortest reset that the interface allows
  localparam int IDLE_CYCLES = 600;    // past the 256-cycle sweep and the 270-cycle ready bound
  localparam int TAIL_CYCLES = 200;
  localparam int READ_TIMEOUT = 4000;

  // PORTS
  logic          clk = 1'b0;
  logic          axi_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          seg_valid = 1'b0;
  logic [127:0]  seg_data = '0;
  logic [4:0]    seg_bytes = '0;
  logic          seg_last = 1'b0;
  logic [15:0]   seg_flow = '0;
  logic [31:0]   seg_offset = '0;
  logic [1:0]    seg_type = '0;
  logic          seg_start = 1'b0;
  logic          s_axi_awvalid = 1'b0;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bready = 1'b1;
  logic          s_axi_arvalid = 1'b0;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rready = 1'b1;
  logic          scan_en = 1'b0;
  logic [23:0]   scan_in = '0;

  wire           seg_ready;
  wire [3:0]     match_valid;
  wire [23:0]    match_rule;
  wire [63:0]    match_flow;
  wire [127:0]   match_offset;
  wire           s_axi_awready;
  wire           s_axi_wready;
  wire           s_axi_bvalid;
  wire [1:0]     s_axi_bresp;
  wire           s_axi_arready;
  wire           s_axi_rvalid;
  wire [31:0]    s_axi_rdata;
  wire [1:0]     s_axi_rresp;
  wire [23:0]    scan_out;

  cme_top dut (.*);

  // CLOCKS
  // axi_clk toggles on every clk rising edge, so its rising edges fall on every other one.
  always begin
    #5;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #5;
    clk = 1'b0;
  end

  // CONTROL OUTPUTS
  wire [13:0] control = {seg_ready, match_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                         s_axi_arready, s_axi_rvalid, s_axi_rresp};
  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;

  always @(negedge clk)
    if (checking) begin
      checked++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("UNKNOWN cycle %0d: seg_ready %b match_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   checked, seg_ready, match_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                   s_axi_arready, s_axi_rvalid, s_axi_rresp);
      end
    end

  // AXI READS
  // Inputs change at clk falling edges, which no axi_clk edge meets. A transfer completes at the
  // next clk rising edge when axi_clk is low at the falling edge before it.
  int reads = 0;
  int timeouts = 0;

  task automatic axi_read(input logic [15:0] address);
    int waited = 0;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(negedge clk);
      waited++;
    end while (!(axi_clk == 1'b0 && s_axi_arready === 1'b1) && waited < READ_TIMEOUT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (!(axi_clk == 1'b0 && s_axi_rvalid === 1'b1) && waited < READ_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= READ_TIMEOUT) begin
      timeouts++;
      $display("TIMEOUT read of 0x%04h", address);
    end
    else begin
      reads++;
      $display("READ 0x%04h: rresp %b rdata 0x%08h after %0d cycles", address, s_axi_rresp, s_axi_rdata, waited);
    end
    @(negedge clk);
  endtask

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    axi_read(16'h0000);
    axi_read(16'h0008);
    axi_read(16'h0004);
    axi_read(16'h0024);
    axi_read(16'h0ff0);
    repeat (TAIL_CYCLES) @(posedge clk);
    $display("FOURSTATE checked %0d unknown %0d reads %0d timeouts %0d", checked, unknown, reads, timeouts);
    $finish;
  end

endmodule
