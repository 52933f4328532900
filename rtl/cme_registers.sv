// Register decode on axi_clk, with the hand-over of core-side accesses to clk.
module cme_registers
  import cme_pkg::*;
(
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  output logic        enable,
  output logic [9:0]  table_address,

  input  logic        status_ready,
  input  logic        status_idle,
  input  logic        status_sweep,

  output logic        core_request,   // toggles once for every core-side access
  output logic        core_write,
  output logic [9:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  // DECODE
  logic aligned;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_table_address;
  logic is_clear;
  logic is_counter;
  logic is_table_data;
  logic is_class_map;
  logic core_side;
  logic local_side;
  logic refused;

  assign aligned = req_addr[1:0] == 2'b00;
  assign is_id = req_addr == REG_ID;
  assign is_ctrl = req_addr == REG_CTRL;
  assign is_status = req_addr == REG_STATUS;
  assign is_table_address = req_addr == REG_TT_ADDR;
  assign is_clear = req_addr == REG_CLEAR;
  assign is_counter = aligned & (req_addr >= REG_CNT_RESTORE) & (req_addr <= REG_CNT_MATCH);
  assign is_table_data = aligned & (req_addr[15:4] == REG_TT_DATA0[15:4]);
  assign is_class_map = aligned & (req_addr[15:7] == REG_CLASS_MAP0[15:7]);

  // Writes to read-only registers are refused like unmapped ones.
  assign local_side = is_id | is_ctrl | is_status | is_table_address;
  assign core_side = is_clear | is_table_data | is_class_map | (is_counter & ~req_write);
  assign refused = (req_write & (req_wstrb != 4'hF)) | ~(local_side | core_side) | (req_write & (is_id | is_status));

  // CORE HAND-OVER
  logic issued_q;
  logic core_done;

  assign core_done = issued_q & (core_acknowledge == core_request);

  always_ff @(posedge axi_clk) begin
    if (req_valid && core_side && !refused && !issued_q && core_acknowledge == core_request) begin
      core_write <= req_write;
      core_addr <= req_addr[9:0];
      core_wdata <= req_wdata;
    end
  end

  // The request toggle keeps its value over a reset of axi_clk alone, so a core-side access
  // that is still running ends without being taken as a new one.
  always_ff @(posedge axi_clk) begin
    if (!rst_n && !core_rst_n) begin
      core_request <= 1'b0;
    end else if (rst_n && req_valid && core_side && !refused && !issued_q && core_acknowledge == core_request) begin
      core_request <= ~core_request;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
    end else if (req_valid && core_side && !refused && !issued_q && core_acknowledge == core_request) begin
      issued_q <= 1'b1;
    end else if (core_done) begin
      issued_q <= 1'b0;
    end
  end

  // LOCAL REGISTERS
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      table_address <= '0;
    end else if (req_valid && req_write && !refused) begin
      if (is_ctrl) begin
        enable <= req_wdata[0];
      end
      if (is_table_address) begin
        table_address <= req_wdata[9:0];
      end
    end
  end

  // RESPONSE
  always_comb begin
    rsp_valid = req_valid & (refused | local_side | core_done);
    rsp_error = refused | (~local_side & core_error);
    rsp_rdata = '0;
    if (!req_write) begin
      if (is_id) begin
        rsp_rdata = ID_VALUE;
      end else if (is_ctrl) begin
        rsp_rdata = {31'd0, enable};
      end else if (is_status) begin
        rsp_rdata = {29'd0, status_sweep, status_idle, status_ready};
      end else if (is_table_address) begin
        rsp_rdata = {22'd0, table_address};
      end else if (!refused) begin
        rsp_rdata = core_rdata;
      end
    end
  end

endmodule
