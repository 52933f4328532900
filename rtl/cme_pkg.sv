// Shared parameters, context layout and register map of the content match engine.
package cme_pkg;

  // SIZING
  localparam int LANE_CONTEXTS = 8;   // flow contexts cached in each lane, 2 to 8
  localparam int SLOT_BITS = 3;
  localparam int LANES = 4;

  // SEGMENT TYPES
  localparam logic [1:0] TYPE_URI = 2'd0;
  localparam logic [1:0] TYPE_BODY = 2'd1;
  localparam logic [1:0] TYPE_CHUNKED = 2'd2;

  // CHUNK FRAMING STATES
  localparam logic [3:0] CHUNK_SIZE = 4'd0;
  localparam logic [3:0] CHUNK_EXT = 4'd1;
  localparam logic [3:0] CHUNK_SIZE_LF = 4'd2;
  localparam logic [3:0] CHUNK_DATA = 4'd3;
  localparam logic [3:0] CHUNK_DATA_CR = 4'd4;
  localparam logic [3:0] CHUNK_DATA_LF = 4'd5;
  localparam logic [3:0] CHUNK_TRAILER_START = 4'd6;
  localparam logic [3:0] CHUNK_TRAILER_LINE = 4'd7;

  // CONTEXT WORD
  localparam int CTX_FLOW_LSB = 0;
  localparam int CTX_VALID = 16;
  localparam int CTX_STATE_LSB = 17;
  localparam int CTX_PEND_COUNT_LSB = 26;
  localparam int CTX_PEND_BYTE_LSB = 28;
  localparam int CTX_PEND_OFFSET_LSB = 36;
  localparam int CTX_CHUNK_STATE_LSB = 68;
  localparam int CTX_CHUNK_COUNT_LSB = 72;
  localparam int CTX_USED_BITS = 96;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_CLEAR = 16'h000C;
  localparam logic [15:0] REG_CNT_RESTORE = 16'h0010;
  localparam logic [15:0] REG_CNT_HIT = 16'h0014;
  localparam logic [15:0] REG_CNT_EVICT = 16'h0018;
  localparam logic [15:0] REG_CNT_UNPLACED = 16'h001C;
  localparam logic [15:0] REG_CNT_LOST = 16'h0020;
  localparam logic [15:0] REG_CNT_BYTES = 16'h0024;
  localparam logic [15:0] REG_CNT_MATCH = 16'h0028;
  localparam logic [15:0] REG_TT_ADDR = 16'h0100;
  localparam logic [15:0] REG_TT_DATA0 = 16'h0110;
  localparam logic [15:0] REG_CLASS_MAP0 = 16'h0200;
  localparam logic [31:0] ID_VALUE = 32'h434D_4501;

  // FLOW TABLE HASHES
  function automatic logic [7:0] rotl8(input logic [7:0] value, input int amount);
    rotl8 = (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic logic [7:0] flow_hash(input logic [15:0] flow, input logic [1:0] way);
    logic [12:0] key;
    logic [7:0] low;
    logic [4:0] high;
    key = flow[12:0] ^ {flow[15:13], 10'b0};
    low = key[7:0];
    high = key[12:8];
    case (way)
      2'd0: flow_hash = low ^ {3'b0, high};
      2'd1: flow_hash = rotl8(low, 3) ^ {1'b0, high, 2'b0};
      2'd2: flow_hash = rotl8(low, 5) ^ {high, 3'b0};
      default: flow_hash = rotl8(low, 7) ^ rotl8({3'b0, high}, 1);
    endcase
  endfunction

endpackage
