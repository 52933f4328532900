// Transition tables of a lane and the one-cycle DFA step.
module cme_dfa
  import cme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // CLASSIFIED BYTE
  input  logic                 in_valid,
  input  logic [3:0]           in_class,
  input  logic [31:0]          in_offset,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_end,
  input  logic                 in_lost,

  // SLOT STATE
  output logic [SLOT_BITS-1:0] state_slot,
  input  logic [8:0]           state_value,
  output logic                 writeback_valid,
  output logic [SLOT_BITS-1:0] writeback_slot,
  output logic [8:0]           writeback_state,

  // TABLE WRITES
  input  logic                 table_write,
  input  logic [1:0]           table_bank,
  input  logic [7:0]           table_word,
  input  logic [127:0]         table_data,

  // STEPPED BYTE
  output logic                 out_valid,
  output logic                 out_accept,
  output logic [5:0]           out_rule,
  output logic [31:0]          out_offset,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic                 out_end,
  output logic                 out_lost,
  output logic                 busy
);

  // CLASS STAGE
  logic                 class_valid;
  logic [3:0]           class_value;
  logic [31:0]          class_offset;
  logic [SLOT_BITS-1:0] class_slot;
  logic                 class_end;
  logic                 class_lost;

  // ADDRESS STAGE
  logic                 address_valid;
  logic [3:0]           address_class;
  logic [31:0]          address_offset;
  logic [SLOT_BITS-1:0] address_slot;
  logic                 address_end;
  logic                 address_lost;

  // READ STAGE
  logic                 read_valid;
  logic [31:0]          read_offset;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 read_end;
  logic                 read_lost;
  logic [7:0]           class_select;   // one-hot class[2:0] of the byte being read
  logic [3:0]           bank_select;    // one-hot {state[8], class[3]}, zero without a read
  logic [3:0]           bank_chain;     // bank_select when the next byte follows in the same slot
  logic [8:0]           held_state;     // state of the next byte when it does not chain
  logic [3:0]           macro_enable;
  logic [3:0]           macro_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_end <= 1'b0;
      class_lost <= 1'b0;
      address_valid <= 1'b0;
      address_end <= 1'b0;
      address_lost <= 1'b0;
      read_valid <= 1'b0;
      read_end <= 1'b0;
      read_lost <= 1'b0;
    end
    else begin
      class_valid <= in_valid;
      class_end <= in_end;
      class_lost <= in_lost;
      address_valid <= class_valid;
      address_end <= class_end;
      address_lost <= class_lost;
      read_valid <= address_valid;
      read_end <= address_end;
      read_lost <= address_lost;
    end
  end

  always_ff @(posedge clk) begin
    class_value <= in_class;
    class_offset <= in_offset;
    class_slot <= in_slot;
    address_class <= class_value;
    address_offset <= class_offset;
    address_slot <= class_slot;
    read_offset <= address_offset;
    read_slot <= address_slot;
  end

  // TRANSITION SELECT
  logic [127:0] read_data [0:3];
  logic [15:0]  picked [0:3];
  logic [15:0]  transition;
  logic [8:0]   chained;
  logic [8:0]   state_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      picked[b] = 16'd0;
      for (int c = 0; c < 8; c++) begin
        picked[b] = picked[b] | ({16{class_select[c]}} & read_data[b][16*c +: 16]);
      end
    end
  end

  always_comb begin
    transition = 16'd0;
    chained = 9'd0;
    for (int b = 0; b < 4; b++) begin
      transition = transition | ({16{bank_select[b]}} & picked[b]);
      chained = chained | ({9{bank_chain[b]}} & picked[b][8:0]);
    end
  end

  // Only an OR joins the chained state and the held state on the table address, because
  // both selects are registered and at most one of them is nonzero.
  assign state_next = chained | held_state;

  // NEXT SELECTS
  logic       chain_next;
  logic       bypass;
  logic [8:0] slot_state;
  logic [3:0] bank_select_next;
  logic [7:0] class_select_next;
  logic [3:0] bank_write;

  assign chain_next = class_valid && address_valid && (class_slot == address_slot);
  assign bypass = read_valid && (read_slot == class_slot);
  assign slot_state = bypass ? transition[8:0] : state_value;
  assign state_slot = class_slot;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_select_next[b] = address_valid && ({state_next[8], address_class[3]} == 2'(b));
      bank_write[b] = table_write && (table_bank == 2'(b));
    end
    for (int c = 0; c < 8; c++) begin
      class_select_next[c] = (address_class[2:0] == 3'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select <= 4'd0;
      bank_chain <= 4'd0;
      held_state <= 9'd0;
      macro_enable <= 4'd0;
      macro_write <= 4'd0;
    end
    else begin
      bank_select <= bank_select_next;
      bank_chain <= bank_select_next & {4{chain_next}};
      if (table_write) begin
        held_state <= {1'b0, table_word};
      end
      else if (class_valid && !chain_next) begin
        held_state <= slot_state;
      end
      else begin
        held_state <= 9'd0;
      end
      macro_enable <= {4{class_valid}} | bank_write;
      macro_write <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    class_select <= class_select_next;
  end

  // TRANSITION TABLES
  for (genvar b = 0; b < 4; b++) begin : g_bank
    cme_sram_256x128 u_table (
      .clk        (clk),
      .enable     (macro_enable[b]),
      .write      (macro_write[b]),
      .address    (state_next[7:0]),
      .write_data (table_data),
      .read_data  (read_data[b])
    );
  end

  // WRITEBACK
  assign writeback_valid = read_valid;
  assign writeback_slot = read_slot;
  assign writeback_state = transition[8:0];

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_lost <= 1'b0;
    end
    else begin
      out_valid <= read_valid;
      out_end <= read_end;
      out_lost <= read_lost;
    end
  end

  always_ff @(posedge clk) begin
    out_accept <= transition[15];
    out_rule <= transition[14:9];
    out_offset <= read_offset;
    out_slot <= read_slot;
  end

  assign busy = class_valid | class_end | class_lost | address_valid | address_end | address_lost |
                read_valid | read_end | read_lost | out_valid | out_end | out_lost;

endmodule
