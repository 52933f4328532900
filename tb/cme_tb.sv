// verilator lint_off ZERODLY
package cme_tb_pkg;

  // SIZES AND REGISTER MAP
  localparam int MAXF = 256;
  localparam int NIDS = 16384;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_CLEAR = 16'h000C;
  localparam logic [15:0] A_RESTORE = 16'h0010;
  localparam logic [15:0] A_HIT = 16'h0014;
  localparam logic [15:0] A_EVICT = 16'h0018;
  localparam logic [15:0] A_UNPLACED = 16'h001C;
  localparam logic [15:0] A_LOST = 16'h0020;
  localparam logic [15:0] A_BYTES = 16'h0024;
  localparam logic [15:0] A_MATCH = 16'h0028;
  localparam logic [15:0] A_TT_ADDR = 16'h0100;
  localparam logic [15:0] A_TT_DATA = 16'h0110;
  localparam logic [15:0] A_CLASS_MAP = 16'h0200;
  localparam logic [31:0] ID_VALUE = 32'h434D_4501;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] T_URI = 2'd0;
  localparam logic [1:0] T_BODY = 2'd1;
  localparam logic [1:0] T_CHUNK = 2'd2;
  localparam logic [1:0] T_OTHER = 2'd3;

  localparam logic [2:0] CS_SIZE = 3'd0;
  localparam logic [2:0] CS_EXT = 3'd1;
  localparam logic [2:0] CS_SIZE_LF = 3'd2;
  localparam logic [2:0] CS_DATA = 3'd3;
  localparam logic [2:0] CS_DATA_CR = 3'd4;
  localparam logic [2:0] CS_DATA_LF = 3'd5;
  localparam logic [2:0] CS_TRAILER_START = 3'd6;
  localparam logic [2:0] CS_TRAILER_LINE = 3'd7;

  localparam logic [7:0] CR = 8'h0D;
  localparam logic [7:0] LF = 8'h0A;

  // LATENCY IN CLK EDGES, BEAT TAKEN TO RECORD SAMPLED
  localparam int WEST_EAST_MAX = 18;         // any first byte without contention
  localparam int RESTORED_LATENCY = 17;      // first byte of a flow restored on an idle engine
  localparam int LOST_REPORT_LATENCY = 17;   // lost-context report, its first byte one edge later
  localparam int RESIDENT_LATENCY_MAX = 17;  // first byte of a flow resident in a lane
  localparam int RESIDENT_LATENCY = 16;      // the same, exactly, for a flow that stays in its lane
  localparam int LATENCY_MIN = 13;           // west and dispatcher registers plus the fixed 11 cycles
  localparam int SWEEP_CYCLES = 256;
  localparam int ENABLE_LAG = 8;             // CTRL write response or axi reset to seg_ready low
  localparam int PROFILE_URI = 0;
  localparam int PROFILE_BODY = 1;
  localparam int PROFILE_CHUNK = 2;
  localparam int PROFILE_MIXED = 3;

  typedef struct packed {
    logic [8:0] dfa;
    logic [1:0] esc;
    logic [7:0] hex;
    logic [31:0] esc_off;
    logic [2:0] cst;
    logic [23:0] count;
  } ctx_t;

  typedef struct packed {
    logic [5:0] rule;
    logic [31:0] offset;
    logic lost;
    logic [31:0] hs;
    logic [31:0] seg;
    logic [31:0] pos;
  } rec_t;

  typedef struct packed {
    logic [7:0] flow;
    logic [5:0] rule;
    logic [31:0] offset;
    logic lost;
    logic [31:0] cycle;
    logic [1:0] slot;
    logic [31:0] hs;
    logic [31:0] seg;
    logic [31:0] pos;
  } seen_t;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0] bytes;
    logic first;
    logic last;
    logic [15:0] flow;
    logic [31:0] offset;
    logic [1:0] typ;
    logic start;
    logic [7:0] gap;
    logic [31:0] seg;
  } beat_t;

  typedef struct packed {
    logic [1:0] kind;  // 0 read, 1 write, 2 write and read together
    logic [15:0] waddr;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic [15:0] raddr;
    logic [31:0] wid;
    logic [31:0] rid;
  } axi_req_t;

  // Model, drivers, monitors and tests live in a class, so the simulator builds each of them once.
  class cme_tb_env;

    // PINS AS DRIVEN AND SAMPLED
    int unsigned cycle;
    bit axi_clk;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    logic seg_valid = 1'b0;
    logic seg_ready;
    logic [127:0] seg_data = '0;
    logic [4:0] seg_bytes = '0;
    logic seg_last = 1'b0;
    logic [15:0] seg_flow = '0;
    logic [31:0] seg_offset = '0;
    logic [1:0] seg_type = '0;
    logic seg_start = 1'b0;
    logic [3:0] match_valid;
    logic [23:0] match_rule;
    logic [63:0] match_flow;
    logic [127:0] match_offset;
    logic s_axi_awvalid = 1'b0;
    logic s_axi_awready;
    logic [15:0] s_axi_awaddr = '0;
    logic s_axi_wvalid = 1'b0;
    logic s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    logic s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    logic [1:0] s_axi_bresp;
    logic s_axi_arvalid = 1'b0;
    logic s_axi_arready;
    logic [15:0] s_axi_araddr = '0;
    logic s_axi_rvalid;
    logic s_axi_rready = 1'b0;
    logic [31:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;
    event tick;                         // every clk rising edge
    string test_name;
    int seed;
    real period_ns;

    function new(string name, int seed_value, real period);
      test_name = name;
      seed = seed_value;
      period_ns = period;
      rng = 32'h2545_F491 ^ (32'(seed_value) * 32'h9E37_79B9);
      if (rng == 32'd0)
        rng = 32'h1;
      for (int i = 0; i < 65536; i++)
        fidx[i] = -1;
    endfunction

    // ERRORS
    int errors;

    function void err(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= 10) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void note(string text);
      $display("note cycle %0d: %s", cycle, text);
    endfunction

    // RANDOM NUMBERS
    logic [31:0] rng = 32'h2545_F491;

    function logic [31:0] rand32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
      return rng;
    endfunction

    function int urand(int n);
      return int'(rand32() % 32'(n));
    endfunction

    // FLOW TABLE HASHES
    function logic [7:0] rotl8(logic [7:0] v, int s);
      logic [15:0] w;
      w = {v, v} << s;
      return w[15:8];
    endfunction

    function logic [7:0] way_index(logic [15:0] flow, int way);
      logic [12:0] key;
      logic [7:0] lo;
      logic [4:0] hi;
      key = flow[12:0] ^ {flow[15:13], 10'b0};
      lo = key[7:0];
      hi = key[12:8];
      case (way)
        0: return lo ^ {3'b0, hi};
        1: return rotl8(lo, 3) ^ {1'b0, hi, 2'b0};
        2: return rotl8(lo, 5) ^ {hi, 3'b0};
        default: return rotl8(lo, 7) ^ rotl8({3'b0, hi}, 1);
      endcase
    endfunction

    // CLASS MAP AND DFA
    logic [3:0] cmap [256];
    logic [15:0] tt [512][16];
    int live_states [$];
    int tr_goto [64][16];
    int tr_delta [64][16];
    int tr_fail [64];
    int tr_out [64];
    int tr_emit [64][16];
    int tr_num [64];
    bit tr_alive [64];
    int kw_len [6];
    int kw_class [6][8];
    int kw_rule [6];

    function void build_class_map();
      for (int b = 0; b < 256; b++)
        cmap[b] = 4'd0;
      for (int b = 'h41; b <= 'h5A; b++)
        cmap[b] = 4'd1;
      cmap[8'h7A] = 4'd1;   // z
      cmap[8'h2E] = 4'd2;   // .
      cmap[8'h2F] = 4'd3;   // /
      cmap[8'h73] = 4'd4;   // s
      cmap[8'h65] = 4'd5;   // e
      cmap[8'h6C] = 4'd6;   // l
      cmap[8'h63] = 4'd7;   // c
      cmap[8'h74] = 4'd8;   // t
      cmap[8'h72] = 4'd9;   // r
      cmap[8'h69] = 4'd10;  // i
      cmap[8'h70] = 4'd11;  // p
      cmap[8'h25] = 4'd12;  // %
      for (int b = 'h30; b <= 'h39; b++)
        cmap[b] = 4'd13;
      cmap[8'h3D] = 4'd14;  // =
      cmap[8'h3C] = 4'd15;  // <
    endfunction

    // Keywords are strings of classes; the transition into a keyword's last node carries its rule.
    function void set_keywords();
      for (int k = 0; k < 6; k++)
        for (int i = 0; i < 8; i++)
          kw_class[k][i] = 0;
      kw_len[0] = 1;
      kw_class[0][0] = 1;
      kw_rule[0] = 'h3F;
      kw_len[1] = 3;
      kw_class[1][0] = 2;
      kw_class[1][1] = 2;
      kw_class[1][2] = 3;
      kw_rule[1] = 'h02;
      kw_len[2] = 6;
      kw_class[2][0] = 4;
      kw_class[2][1] = 5;
      kw_class[2][2] = 6;
      kw_class[2][3] = 5;
      kw_class[2][4] = 7;
      kw_class[2][5] = 8;
      kw_rule[2] = 'h15;
      kw_len[3] = 7;
      kw_class[3][0] = 15;
      kw_class[3][1] = 4;
      kw_class[3][2] = 7;
      kw_class[3][3] = 9;
      kw_class[3][4] = 10;
      kw_class[3][5] = 11;
      kw_class[3][6] = 8;
      kw_rule[3] = 'h2A;
      kw_len[4] = 1;
      kw_class[4][0] = 12;
      kw_rule[4] = 'h25;
      kw_len[5] = 3;
      kw_class[5][0] = 13;
      kw_class[5][1] = 14;
      kw_class[5][2] = 13;
      kw_rule[5] = 'h09;
    endfunction

    function bit rows_equal(int i, int j);
      for (int c = 0; c < 16; c++)
        if (tr_delta[i][c] != tr_delta[j][c] || tr_emit[i][c] != tr_emit[j][c])
          return 1'b0;
      return 1'b1;
    endfunction

    function void build_dfa();
      int pending [$];
      int nodes;
      int n;
      int next;
      int count;
      bit changed;
      set_keywords();
      for (n = 0; n < 64; n++) begin
        for (int c = 0; c < 16; c++) begin
          tr_goto[n][c] = -1;
          tr_delta[n][c] = 0;
          tr_emit[n][c] = 0;
        end
        tr_fail[n] = 0;
        tr_out[n] = 0;
        tr_alive[n] = 1'b0;
      end

      // trie
      nodes = 1;
      for (int k = 0; k < 6; k++) begin
        n = 0;
        for (int i = 0; i < kw_len[k]; i++) begin
          if (tr_goto[n][kw_class[k][i]] < 0) begin
            tr_goto[n][kw_class[k][i]] = nodes;
            nodes++;
          end
          n = tr_goto[n][kw_class[k][i]];
        end
        tr_out[n] = kw_rule[k];
      end

      // failure links and transitions
      pending.push_back(0);
      while (pending.size() > 0) begin
        n = pending.pop_front();
        for (int c = 0; c < 16; c++) begin
          next = tr_goto[n][c];
          if (next >= 0) begin
            tr_fail[next] = (n == 0) ? 0 : tr_delta[tr_fail[n]][c];
            if (tr_out[next] == 0)
              tr_out[next] = tr_out[tr_fail[next]];
            tr_delta[n][c] = next;
            pending.push_back(next);
          end
          else begin
            tr_delta[n][c] = (n == 0) ? 0 : tr_delta[tr_fail[n]][c];
          end
        end
      end
      for (n = 0; n < nodes; n++) begin
        tr_alive[n] = 1'b1;
        for (int c = 0; c < 16; c++)
          tr_emit[n][c] = tr_out[tr_delta[n][c]];
      end

      // merge states with equal rows
      do begin
        changed = 1'b0;
        for (int i = 0; i < nodes; i++) begin
          if (!tr_alive[i])
            continue;
          for (int j = i + 1; j < nodes; j++) begin
            if (!tr_alive[j] || !rows_equal(i, j))
              continue;
            tr_alive[j] = 1'b0;
            changed = 1'b1;
            for (int m = 0; m < nodes; m++)
              for (int c = 0; c < 16; c++)
                if (tr_delta[m][c] == j)
                  tr_delta[m][c] = i;
          end
        end
      end while (changed);

      // state numbers spread over both halves of the 512 states
      count = 0;
      for (n = 0; n < nodes; n++) begin
        if (!tr_alive[n])
          continue;
        tr_num[n] = (count * 157) % 512;
        count++;
      end
      for (int s = 0; s < 512; s++)
        for (int c = 0; c < 16; c++)
          tt[s][c] = 16'h0000;
      live_states.delete();
      for (n = 0; n < nodes; n++) begin
        if (!tr_alive[n])
          continue;
        live_states.push_back(tr_num[n]);
        for (int c = 0; c < 16; c++)
          tt[tr_num[n]][c] = {tr_emit[n][c] != 0, 6'(tr_emit[n][c]), 9'(tr_num[tr_delta[n][c]])};
      end
      if (tr_num[0] != 0)
        err("DFA start state is not 0");
    endfunction

    function logic [127:0] tt_word(int state, int half);
      logic [127:0] w;
      for (int c = 0; c < 8; c++)
        w[16 * c +: 16] = tt[state][half * 8 + c];
      return w;
    endfunction

    // NORMALIZATION MODEL

    function bit is_hex(logic [7:0] b);
      return (b >= 8'h30 && b <= 8'h39) || (b >= 8'h61 && b <= 8'h66) || (b >= 8'h41 && b <= 8'h46);
    endfunction

    function logic [3:0] hex_value(logic [7:0] b);
      logic [7:0] v;
      if (b <= 8'h39)
        v = b - 8'h30;
      else if (b >= 8'h61)
        v = b - 8'h57;
      else
        v = b - 8'h37;
      return v[3:0];
    endfunction

    function logic [7:0] fold(logic [7:0] b);
      return (b >= 8'h41 && b <= 8'h5A) ? (b | 8'h20) : b;
    endfunction

    function logic [23:0] count_step(logic [23:0] count, logic [3:0] digit);
      logic [31:0] v;
      v = {4'b0, count, 4'b0} + {28'b0, digit};
      return (v > 32'h00FF_FFFF) ? 24'hFF_FFFF : v[23:0];
    endfunction

    // One raw byte: at most three decoded bytes come out (an invalid escape releases '%' and its digit).
    function void norm_byte(inout ctx_t c, input logic [7:0] b, input logic [31:0] o, input logic [1:0] t,
                            output int n, output logic [2:0][7:0] chars, output logic [2:0][31:0] offs);
      n = 0;
      chars = '0;
      offs = '0;
      if (t == T_URI) begin
        if (c.esc == 2'd1) begin
          if (is_hex(b)) begin
            c.esc = 2'd2;
            c.hex = b;
            return;
          end
          chars[n] = 8'h25;
          offs[n] = c.esc_off;
          n++;
          c.esc = 2'd0;
        end
        else if (c.esc == 2'd2) begin
          if (is_hex(b)) begin
            chars[0] = fold({hex_value(c.hex), hex_value(b)});
            offs[0] = c.esc_off;
            n = 1;
            c.esc = 2'd0;
            return;
          end
          chars[n] = 8'h25;
          offs[n] = c.esc_off;
          n++;
          chars[n] = fold(c.hex);
          offs[n] = c.esc_off + 32'd1;
          n++;
          c.esc = 2'd0;
        end
        if (b == 8'h25) begin
          c.esc = 2'd1;
          c.esc_off = o;
        end
        else begin
          chars[n] = fold(b);
          offs[n] = o;
          n++;
        end
      end
      else if (t == T_CHUNK) begin
        case (c.cst)
          CS_SIZE: begin
            if (is_hex(b))
              c.count = count_step(c.count, hex_value(b));
            else if (b == CR)
              c.cst = CS_SIZE_LF;
            else if (b == LF)
              c.cst = (c.count == 24'd0) ? CS_TRAILER_START : CS_DATA;
            else
              c.cst = CS_EXT;
          end
          CS_EXT: begin
            if (b == CR)
              c.cst = CS_SIZE_LF;
            else if (b == LF)
              c.cst = (c.count == 24'd0) ? CS_TRAILER_START : CS_DATA;
          end
          CS_SIZE_LF: c.cst = (c.count == 24'd0) ? CS_TRAILER_START : CS_DATA;
          CS_DATA: begin
            chars[0] = fold(b);
            offs[0] = o;
            n = 1;
            c.count = c.count - 24'd1;
            if (c.count == 24'd0)
              c.cst = CS_DATA_CR;
          end
          CS_DATA_CR: c.cst = CS_DATA_LF;
          CS_DATA_LF: begin
            c.cst = CS_SIZE;
            c.count = 24'd0;
          end
          CS_TRAILER_START: begin
            if (b == LF) begin
              c.cst = CS_SIZE;
              c.count = 24'd0;
            end
            else if (b != CR)
              c.cst = CS_TRAILER_LINE;
          end
          default: begin
            if (b == LF)
              c.cst = CS_TRAILER_START;
          end
        endcase
      end
      else begin
        chars[0] = fold(b);
        offs[0] = o;
        n = 1;
      end
    endfunction

    // FLOWS AND EXPECTED RECORDS


    int fidx [65536];
    logic [15:0] flow_of [MAXF];
    int nflows;
    ctx_t m_ctx [MAXF];
    bit m_known [MAXF];
    logic [31:0] m_segpos [MAXF];
    rec_t exp_q [MAXF][$];
    int unsigned m_bytes;
    int unsigned m_matches;
    int unsigned m_lost;
    int unsigned m_fresh;
    int unsigned seen_records;
    int unsigned seen_matches;
    int unsigned seen_lost;
    int unsigned slot_count [MAXF][4];
    int last_seen_cycle [MAXF];
    int last_seen_slot [MAXF];
    seen_t seen_log [$];
    bit log_on;

    // flow table occupancy of the flows in use, for choosing flows that never compete
    int index_use [4][256];
    bit index_blocked [4][256];
    bit in_unique_set [MAXF];

    function int add_flow(logic [15:0] flow);
      int fi;
      if (fidx[flow] >= 0)
        return fidx[flow];
      fi = nflows;
      nflows++;
      fidx[flow] = fi;
      flow_of[fi] = flow;
      m_known[fi] = 1'b0;
      m_ctx[fi] = '0;
      last_seen_cycle[fi] = -1;
      last_seen_slot[fi] = -1;
      in_unique_set[fi] = 1'b0;
      for (int k = 0; k < 4; k++)
        slot_count[fi][k] = 0;
      g_init(fi);
      return fi;
    endfunction

    // Every flow of the set keeps one way whose entry no other flow of the set uses, so no restore
    // ever evicts or fails to place.
    function bit unique_ok(logic [15:0] flow);
      bit ok;
      for (int w = 0; w < 4; w++)
        if (index_blocked[w][way_index(flow, w)])
          return 1'b0;
      for (int w = 0; w < 4; w++)
        index_use[w][way_index(flow, w)]++;
      ok = 1'b0;
      for (int w = 0; w < 4; w++)
        if (index_use[w][way_index(flow, w)] == 1)
          ok = 1'b1;
      for (int i = 0; i < nflows && ok; i++) begin
        bit own;
        if (!in_unique_set[i])
          continue;
        own = 1'b0;
        for (int w = 0; w < 4; w++)
          if (index_use[w][way_index(flow_of[i], w)] == 1)
            own = 1'b1;
        if (!own)
          ok = 1'b0;
      end
      if (!ok)
        for (int w = 0; w < 4; w++)
          index_use[w][way_index(flow, w)]--;
      return ok;
    endfunction

    function int new_flow();
      logic [15:0] flow;
      int fi;
      for (int tries = 0; tries < 10000; tries++) begin
        flow = rand32()[15:0];
        if (fidx[flow] >= 0)
          continue;
        if (!unique_ok(flow))
          continue;
        fi = add_flow(flow);
        in_unique_set[fi] = 1'b1;
        return fi;
      end
      err("no flow id found");
      return 0;
    endfunction

    // Four flows f ^ t*0x2400 share all four entries of a group that no other flow uses.
    function void new_group(output int flows [4]);
      logic [15:0] base;
      bit ok;
      for (int tries = 0; tries < 10000; tries++) begin
        base = rand32()[15:0];
        ok = 1'b1;
        for (int w = 0; w < 4; w++)
          if (index_blocked[w][way_index(base, w)] || index_use[w][way_index(base, w)] != 0)
            ok = 1'b0;
        for (int t = 0; t < 4; t++)
          if (fidx[base ^ 16'(t * 16'h2400)] >= 0)
            ok = 1'b0;
        if (!ok)
          continue;
        block_indices(base);
        for (int t = 0; t < 4; t++)
          flows[t] = add_flow(base ^ 16'(t * 16'h2400));
        return;
      end
      err("no free group of entries found");
    endfunction

    function void block_indices(logic [15:0] flow);
      for (int w = 0; w < 4; w++)
        index_blocked[w][way_index(flow, w)] = 1'b1;
    endfunction

    function void push_expected(int fi, logic [5:0] rule, logic [31:0] offset, bit lost,
                                logic [31:0] hs, logic [31:0] seg, logic [31:0] pos);
      rec_t r;
      r.rule = rule;
      r.offset = offset;
      r.lost = lost;
      r.hs = hs;
      r.seg = seg;
      r.pos = pos;
      exp_q[fi].push_back(r);
    endfunction

    function void forget_contexts();
      for (int i = 0; i < nflows; i++)
        m_known[i] = 1'b0;
    endfunction

    // SEGMENTS

    beat_t beat_q [$];
    int unsigned nseg;
    int unsigned seg_hs [$];
    int unsigned seg_fi [$];
    logic [1:0] seg_typ [$];
    longint unsigned bytes_accepted;
    longint unsigned bytes_pushed;
    int unsigned beats_accepted;
    bit garbage_on = 1'b1;

    function void model_byte(int fi, logic [7:0] v, logic [31:0] offset, logic [1:0] typ, int unsigned hs,
                             logic [31:0] seg);
      int n;
      logic [2:0][7:0] chars;
      logic [2:0][31:0] offs;
      logic [15:0] t;
      norm_byte(m_ctx[fi], v, offset, typ, n, chars, offs);
      for (int k = 0; k < n; k++) begin
        t = tt[m_ctx[fi].dfa][cmap[chars[k]]];
        m_ctx[fi].dfa = t[8:0];
        m_bytes++;
        if (t[15]) begin
          push_expected(fi, t[14:9], offs[k], 1'b0, hs, seg, m_segpos[fi]);
          m_matches++;
        end
        m_segpos[fi]++;
      end
    endfunction

    // Held escape bytes go back in front of a segment of another type, at their own offsets.
    function void put_back(int fi, logic [1:0] typ, int unsigned hs, logic [31:0] seg);
      logic [1:0] held;
      held = m_ctx[fi].esc;
      if (typ == T_URI || held == 2'd0)
        return;
      m_ctx[fi].esc = 2'd0;
      escapes_put_back++;
      model_byte(fi, 8'h25, m_ctx[fi].esc_off, typ, hs, seg);
      if (held == 2'd2)
        model_byte(fi, m_ctx[fi].hex, m_ctx[fi].esc_off + 32'd1, typ, hs, seg);
    endfunction

    function void model_beat(beat_t b, int unsigned hs);
      int fi;
      fi = fidx[b.flow];
      if (b.first) begin
        seg_hs[b.seg] = hs;
        m_segpos[fi] = 0;
        if (b.start) begin
          m_ctx[fi] = '0;
          m_fresh++;
          m_known[fi] = 1'b1;
        end
        else if (!m_known[fi]) begin
          m_ctx[fi] = '0;
          m_fresh++;
          if (b.offset != 32'd0) begin
            push_expected(fi, 6'd0, b.offset, 1'b1, hs, b.seg, 32'd0);
            m_lost++;
          end
          m_known[fi] = 1'b1;
        end
        put_back(fi, b.typ, hs, b.seg);
      end
      for (int i = 0; i < int'(b.bytes); i++)
        model_byte(fi, b.data[8 * i +: 8], b.offset + 32'(i), b.typ, hs, b.seg);
    endfunction

    // STREAM GENERATOR
    ctx_t g_ctx [MAXF];
    logic [31:0] g_off [MAXF];
    logic [7:0] g_text [MAXF][$];
    logic [7:0] g_chunk [MAXF][$];
    int g_profile [MAXF];
    bit g_start [MAXF];
    int unsigned split_escapes;
    int unsigned escapes_put_back;
    int unsigned streams_started;

    function void g_init(int fi);
      g_ctx[fi] = '0;
      g_off[fi] = 32'd0;
      g_text[fi].delete();
      g_chunk[fi].delete();
      g_profile[fi] = PROFILE_BODY;
      g_start[fi] = 1'b0;
    endfunction

    // The flow's next segment begins a new stream on its handle (seg_start).
    function void new_stream(int fi, logic [31:0] offset);
      g_ctx[fi] = '0;
      g_off[fi] = offset;
      g_text[fi].delete();
      g_chunk[fi].delete();
      g_start[fi] = 1'b1;
    endfunction

    function void put_text(int fi, string s);
      for (int i = 0; i < s.len(); i++)
        g_text[fi].push_back(s[i]);
    endfunction

    function void put_chunk(int fi, string s);
      for (int i = 0; i < s.len(); i++)
        g_chunk[fi].push_back(s[i]);
    endfunction

    function string body_token();
      case (urand(24))
        0: return "select ";
        1: return "SELECT ";
        2: return "SeLeCt * ";
        3: return "<script>";
        4: return "<SCRIPT src=";
        5: return "../";
        6: return "..\\";
        7: return "1=1";
        8: return "id=42";
        9: return "z";
        10: return "Zz";
        11: return "q";
        12: return "100%";
        13: return "sel";
        14: return "ect";
        15: return "\r\n";
        16: return "<scr";
        17: return "ipt";
        18: return " ";
        19: return ".";
        20: return "/";
        21: return "=";
        default: return "";
      endcase
    endfunction

    function string uri_token();
      case (urand(26))
        0: return "%7a";
        1: return "%7A";
        2: return "%5A";
        3: return "%2e%2e%2f";
        4: return "%2E%2E/";
        5: return "%25";
        6: return "%3Cscript";
        7: return "%73elect";
        8: return "%g1";
        9: return "%4";
        10: return "%%41";
        11: return "%2";
        12: return "%zz";
        13: return "%";
        14: return "/";
        15: return "?id=1%3d1";
        16: return "&q=";
        17: return "%20";
        18: return "%0d%0a";
        19: return "%41%42";
        20: return "+";
        21: return "%5a%5A";
        22: return "%7";
        default: return "";
      endcase
    endfunction

    function string random_word();
      string s;
      int n;
      s = "";
      n = 1 + urand(7);
      for (int i = 0; i < n; i++) begin
        byte ch;
        if (urand(6) == 0)
          ch = byte'(8'h41 + 8'(urand(26)));
        else
          ch = byte'(8'h61 + 8'(urand(26)));
        s = {s, string'(ch)};
      end
      case (urand(6))
        0: s = {s, " "};
        1: s = {s, ","};
        2: s = {s, string'(byte'(8'h30 + 8'(urand(10))))};
        3: s = {s, " "};
        default: ;
      endcase
      return s;
    endfunction

    function string random_text(bit uri);
      string s;
      if (uri && urand(2) == 0)
        s = uri_token();
      else if (urand(3) == 0)
        s = body_token();
      else
        s = random_word();
      if (s.len() == 0)
        s = random_word();
      return s;
    endfunction

    function void fill_text(int fi, int need, bit uri);
      while (g_text[fi].size() < need)
        put_text(fi, random_text(uri));
    endfunction

    // One chunk of chunked encoding, now and then the last chunk with trailers.
    function void gen_chunk(int fi);
      int size;
      string s;
      string data;
      size = (urand(8) == 0) ? 0 : 1 + urand(40);
      s = (urand(2) == 0) ? $sformatf("%0x", size) : $sformatf("%0X", size);
      if (urand(150) == 0) begin
        // a size line beyond 24 bits saturates, and the rest of the stream is data
        put_chunk(fi, "1fFfFfFf0\r\n");
        return;
      end
      if (urand(4) == 0)
        s = {"0", s};
      put_chunk(fi, s);
      if (urand(5) == 0)
        put_chunk(fi, ";ext=Select");
      if (urand(6) == 0)
        put_chunk(fi, "\n");
      else
        put_chunk(fi, "\r\n");
      if (size > 0) begin
        data = "";
        while (data.len() < size)
          data = {data, random_text(1'b0)};
        put_chunk(fi, data.substr(0, size - 1));
        if (urand(10) == 0)
          put_chunk(fi, "zz");
        else
          put_chunk(fi, "\r\n");
      end
      else begin
        if (urand(2) == 0)
          put_chunk(fi, "X-Note: select 1=1\r\n");
        put_chunk(fi, "\r\n");
      end
    endfunction

    function void fill_chunk(int fi, int need);
      while (g_chunk[fi].size() < need)
        gen_chunk(fi);
    endfunction

    // Queue one segment of the flow's stream as beats; the model runs when each beat is accepted.
    function int send_seg(int fi, int len, logic [1:0] typ, int gap_max);
      beat_t b;
      logic [7:0] bytes [$];
      int seg;
      int n;
      logic [2:0][7:0] chars;
      logic [2:0][31:0] offs;
      logic [1:0] esc_before;
      if (len < 1 || len > 64)
        err($sformatf("bench error: segment of %0d bytes for flow %04h", len, flow_of[fi]));
      if (typ == T_CHUNK) begin
        fill_chunk(fi, len);
        for (int i = 0; i < len; i++)
          bytes.push_back(g_chunk[fi].pop_front());
      end
      else begin
        fill_text(fi, len, typ == T_URI);
        for (int i = 0; i < len; i++)
          bytes.push_back(g_text[fi].pop_front());
      end
      seg = int'(nseg);
      nseg++;
      seg_hs.push_back(0);
      seg_fi.push_back(fi);
      seg_typ.push_back(typ);
      esc_before = g_ctx[fi].esc;
      if (esc_before != 2'd0 && typ == T_URI)
        split_escapes++;
      if (typ != T_URI)
        g_ctx[fi].esc = 2'd0;
      for (int i = 0; i < len; i++)
        norm_byte(g_ctx[fi], bytes[i], 32'd0, typ, n, chars, offs);
      for (int k = 0; k * 16 < len; k++) begin
        b.data = {rand32(), rand32(), rand32(), rand32()};
        if (!garbage_on)
          b.data = '0;
        b.bytes = 5'((len - k * 16 > 16) ? 16 : len - k * 16);
        for (int i = 0; i < int'(b.bytes); i++)
          b.data[8 * i +: 8] = bytes[k * 16 + i];
        b.first = (k == 0);
        b.last = ((k + 1) * 16 >= len);
        b.flow = flow_of[fi];
        b.offset = g_off[fi] + 32'(k * 16);
        b.typ = typ;
        b.start = g_start[fi];
        b.gap = (gap_max > 0 && urand(3) == 0) ? 8'(urand(gap_max + 1)) : 8'd0;
        b.seg = 32'(seg);
        beat_q.push_back(b);
      end
      g_off[fi] = g_off[fi] + 32'(len);
      bytes_pushed += 64'(len);
      if (g_start[fi])
        streams_started++;
      g_start[fi] = 1'b0;
      return seg;
    endfunction

    function int send_str(int fi, string s, logic [1:0] typ);
      if (typ == T_CHUNK) begin
        g_chunk[fi].delete();
        put_chunk(fi, s);
      end
      else begin
        g_text[fi].delete();
        put_text(fi, s);
      end
      return send_seg(fi, s.len(), typ, 0);
    endfunction

    // RESET AND ENABLE TRACKING
    bit rst_req = 1'b0;
    bit axi_rst_req = 1'b0;
    // Nothing is known of the resets before time 0, so the checks of outputs in reset wait for
    // the pins to be sampled low, as they would after a release.
    logic [7:0] rst_hist = 8'hFF;      // rst_n as sampled by the last clk edges, bit 0 newest
    logic [7:0] axi_rst_hist = 8'hFF;  // axi_rst_n as sampled by the last axi_clk edges
    bit judge;
    bit axi_judge;
    int unsigned release_cycle;
    int unsigned assert_cycle;         // edge at which rst_n was last first sampled low
    bit released;
    int unsigned axi_release_cycle;
    bit en_state;
    int unsigned en_off_cycle;
    int unsigned sweep_end_seen;
    int unsigned ready_high_cycle;

    // SEGMENT DRIVER
    beat_t cur;
    bit have_cur;
    bit cur_shown;
    int gap_left;
    bit seg_hs_next;
    bit seg_open;
    logic [31:0] open_seg;

    function void drive_idle_segment();
      seg_valid = 1'b0;
      if (garbage_on) begin
        seg_data = {rand32(), rand32(), rand32(), rand32()};
        seg_bytes = rand32()[4:0];
        seg_last = rand32()[0];
        seg_flow = rand32()[15:0];
        seg_offset = rand32();
        seg_type = rand32()[1:0];
        seg_start = rand32()[0];
      end
    endfunction

    function void abort_open_segment();
      if (!seg_open)
        return;
      if (have_cur && cur.seg == open_seg) begin
        have_cur = 1'b0;
        cur_shown = 1'b0;
      end
      while (beat_q.size() > 0 && beat_q[0].seg == open_seg)
        void'(beat_q.pop_front());
      seg_open = 1'b0;
      drive_idle_segment();
      note($sformatf("segment %0d of flow %04h abandoned at the core reset", open_seg, flow_of[seg_fi[open_seg]]));
    endfunction

    function void segment_step(int unsigned c);
      if (seg_hs_next) begin
        if (cur.first && !en_state && c > en_off_cycle + ENABLE_LAG)
          err($sformatf("segment of flow %04h accepted %0d cycles after ENABLE fell", cur.flow, c - en_off_cycle));
        model_beat(cur, c);
        beats_accepted++;
        bytes_accepted += 64'(cur.bytes);
        seg_open = !cur.last;
        open_seg = cur.seg;
        have_cur = 1'b0;
        cur_shown = 1'b0;
        seg_hs_next = 1'b0;
      end
      if (!have_cur && beat_q.size() > 0) begin
        cur = beat_q.pop_front();
        have_cur = 1'b1;
        cur_shown = 1'b0;
        gap_left = int'(cur.gap);
      end
      if (have_cur && (cur_shown || gap_left == 0)) begin
        cur_shown = 1'b1;
        seg_valid = 1'b1;
        seg_data = cur.data;
        seg_bytes = cur.bytes;
        seg_last = cur.last;
        seg_flow = cur.flow;
        seg_offset = cur.offset;
        seg_type = cur.typ;
        seg_start = cur.start;
      end
      else begin
        if (have_cur && gap_left > 0)
          gap_left--;
        drive_idle_segment();
      end
    endfunction

    // RECORD MONITOR
    // A record read after edge c was loaded into the east output register at c and is sampled at the
    // pins at c + 1, which is the edge that the latency counts to.
    function void record_step(int unsigned c);
      logic v;
      logic [5:0] rule;
      logic [15:0] flow;
      logic [31:0] offset;
      int fi;
      rec_t e;
      seen_t s;
      for (int k = 0; k < 4; k++) begin
        v = match_valid[k];
        rule = match_rule[6 * k +: 6];
        flow = match_flow[16 * k +: 16];
        offset = match_offset[32 * k +: 32];
        if (v !== 1'b1) begin
          if (v !== 1'b0 || rule !== 6'd0 || flow !== 16'd0 || offset !== 32'd0)
            err($sformatf("slot %0d: valid low but rule %02h flow %04h offset %08h", k, rule, flow, offset));
          continue;
        end
        if (rst_hist[2:0] == 3'b000) begin
          err($sformatf("slot %0d: record during rst_n (flow %04h)", k, flow));
          continue;
        end
        fi = fidx[flow];
        if (fi < 0) begin
          err($sformatf("slot %0d: record for unknown flow %04h rule %02h offset %08h", k, flow, rule, offset));
          continue;
        end
        if (last_seen_cycle[fi] == int'(c) && last_seen_slot[fi] != k)
          err($sformatf("flow %04h has records in slots %0d and %0d in one cycle", flow, last_seen_slot[fi], k));
        last_seen_cycle[fi] = int'(c);
        last_seen_slot[fi] = k;
        slot_count[fi][k]++;
        if (exp_q[fi].size() == 0) begin
          err($sformatf("slot %0d: unexpected record flow %04h rule %02h offset %08h", k, flow, rule, offset));
          continue;
        end
        e = exp_q[fi].pop_front();
        if (log_on) begin
          s.flow = 8'(fi);
          s.rule = rule;
          s.offset = offset;
          s.lost = e.lost;
          s.cycle = c;
          s.slot = 2'(k);
          s.hs = e.hs;
          s.seg = e.seg;
          s.pos = e.pos;
          seen_log.push_back(s);
        end
        if (e.rule != rule || e.offset != offset) begin
          err($sformatf("slot %0d flow %04h: expected rule %02h offset %08h, seen rule %02h offset %08h (segment %0d)",
                        k, flow, e.rule, e.offset, rule, offset, e.seg));
          continue;
        end
        if (c + 1 - e.hs < LATENCY_MIN)
          err($sformatf("flow %04h offset %08h: record sampled %0d cycles after its beat, below %0d", flow, offset,
                        c + 1 - e.hs, LATENCY_MIN));
        seen_records++;
        if (e.lost)
          seen_lost++;
        else
          seen_matches++;
      end
    endfunction

    function int pending_records();
      int n;
      n = 0;
      for (int i = 0; i < nflows; i++)
        n += exp_q[i].size();
      return n;
    endfunction

    // AXI MASTER

    axi_req_t axi_q [$];
    int axi_next_id;
    bit wr_act;
    bit rd_act;
    bit aw_ok;
    bit w_ok;
    bit ar_ok;
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;
    int wr_id;
    int rd_id;
    logic [1:0] b_resp_s;
    logic [1:0] r_resp_s;
    logic [31:0] r_data_s;
    bit ax_done [NIDS];
    bit ax_abort [NIDS];
    bit ax_write [NIDS];
    logic [15:0] ax_addr [NIDS];
    logic [3:0] ax_strb [NIDS];
    logic [31:0] ax_wdata [NIDS];
    logic [1:0] ax_resp [NIDS];
    logic [31:0] ax_data [NIDS];
    int unsigned ax_t_addr [NIDS];
    int unsigned ax_t_resp [NIDS];
    bit ax_must_err [NIDS];
    string ax_why [NIDS];
    int unsigned ax_snap_match [NIDS];
    int unsigned ax_snap_lost [NIDS];

    function bit core_side(logic [15:0] a);
      return a == A_CLEAR || (a >= A_RESTORE && a <= A_MATCH) || (a >= A_TT_DATA && a <= A_TT_DATA + 16'hC)
             || (a >= A_CLASS_MAP && a <= A_CLASS_MAP + 16'h7C);
    endfunction

    function bit mapped(logic [15:0] a);
      if (a[1:0] != 2'b00)
        return 1'b0;
      return a <= A_MATCH || a == A_TT_ADDR || (a >= A_TT_DATA && a <= A_TT_DATA + 16'hC)
             || (a >= A_CLASS_MAP && a <= A_CLASS_MAP + 16'h7C);
    endfunction

    function bit core_busy(int unsigned c);
      return rst_hist[0] == 1'b0 || (released && c >= release_cycle && c < release_cycle + 250);
    endfunction

    function int axi_submit(logic [1:0] kind, logic [15:0] waddr, logic [31:0] wdata, logic [3:0] wstrb,
                            logic [15:0] raddr);
      axi_req_t q;
      q.kind = kind;
      q.waddr = waddr;
      q.wdata = wdata;
      q.wstrb = wstrb;
      q.raddr = raddr;
      q.wid = 32'(axi_next_id);
      if (kind != 2'd0) begin
        ax_done[axi_next_id] = 1'b0;
        ax_abort[axi_next_id] = 1'b0;
        ax_write[axi_next_id] = 1'b1;
        ax_addr[axi_next_id] = waddr;
        ax_strb[axi_next_id] = wstrb;
        ax_wdata[axi_next_id] = wdata;
        ax_must_err[axi_next_id] = 1'b0;
        axi_next_id = (axi_next_id + 1) % NIDS;
      end
      q.rid = 32'(axi_next_id);
      if (kind != 2'd1) begin
        ax_done[axi_next_id] = 1'b0;
        ax_abort[axi_next_id] = 1'b0;
        ax_write[axi_next_id] = 1'b0;
        ax_addr[axi_next_id] = raddr;
        ax_strb[axi_next_id] = 4'hF;
        ax_must_err[axi_next_id] = 1'b0;
        axi_next_id = (axi_next_id + 1) % NIDS;
      end
      axi_q.push_back(q);
      return (kind == 2'd0) ? int'(q.rid) : int'(q.wid);
    endfunction

    function void address_phase(int id, int unsigned c);
      ax_t_addr[id] = c;
      if (!mapped(ax_addr[id])) begin
        ax_must_err[id] = 1'b1;
        ax_why[id] = "unmapped address";
      end
      else if (ax_write[id] && ax_strb[id] != 4'hF) begin
        ax_must_err[id] = 1'b1;
        ax_why[id] = "partial write strobe";
      end
      else if (core_side(ax_addr[id]) && core_busy(c)) begin
        ax_must_err[id] = 1'b1;
        ax_why[id] = "core-side access during rst_n or the sweep";
      end
      if (ax_write[id] && ax_addr[id] == A_CTRL && ax_strb[id] == 4'hF && ax_wdata[id][0])
        en_state = 1'b1;
    endfunction

    function void complete(int id, logic [1:0] resp, logic [31:0] data, int unsigned c);
      ax_resp[id] = resp;
      ax_data[id] = data;
      ax_t_resp[id] = c;
      ax_done[id] = 1'b1;
      if (ax_must_err[id] && resp != SLVERR)
        err($sformatf("AXI %s %04h: response %0d, expected SLVERR (%s)", ax_write[id] ? "write" : "read", ax_addr[id],
                      resp, ax_why[id]));
      if (resp != OKAY && resp != SLVERR)
        err($sformatf("AXI %04h: response %0d is neither OKAY nor SLVERR", ax_addr[id], resp));
      if (ax_write[id] && ax_addr[id] == A_CTRL && resp == OKAY && !ax_wdata[id][0]) begin
        en_state = 1'b0;
        en_off_cycle = c;
      end
    endfunction

    function void axi_idle_drive();
      if (!s_axi_awvalid)
        s_axi_awaddr = rand32()[15:0];
      if (!s_axi_wvalid) begin
        s_axi_wdata = rand32();
        s_axi_wstrb = rand32()[3:0];
      end
      if (!s_axi_arvalid)
        s_axi_araddr = rand32()[15:0];
    endfunction

    function void axi_step(int unsigned c);
      axi_req_t q;
      axi_rst_hist = {axi_rst_hist[6:0], axi_rst_n};
      if (axi_judge && aw_hs != w_hs && s_axi_awvalid && s_axi_wvalid)
        err("AW and W not accepted together");
      if (aw_hs) begin
        s_axi_awvalid = 1'b0;
        aw_ok = 1'b1;
        address_phase(wr_id, c);
      end
      if (w_hs) begin
        s_axi_wvalid = 1'b0;
        w_ok = 1'b1;
      end
      if (ar_hs) begin
        s_axi_arvalid = 1'b0;
        ar_ok = 1'b1;
        address_phase(rd_id, c);
        ax_snap_match[rd_id] = seen_matches;
        ax_snap_lost[rd_id] = seen_lost;
      end
      if (b_hs) begin
        complete(wr_id, b_resp_s, 32'd0, c);
        wr_act = 1'b0;
        s_axi_bready = 1'b0;
      end
      if (r_hs) begin
        complete(rd_id, r_resp_s, r_data_s, c);
        rd_act = 1'b0;
        s_axi_rready = 1'b0;
      end
      aw_hs = 1'b0;
      w_hs = 1'b0;
      ar_hs = 1'b0;
      b_hs = 1'b0;
      r_hs = 1'b0;

      // a transfer already accepted when axi_rst_n is sampled low is dropped; one only offered stays offered
      if (axi_rst_hist[1:0] == 2'b10) begin
        en_state = 1'b0;
        en_off_cycle = c;
        if (wr_act && (aw_ok || w_ok)) begin
          ax_abort[wr_id] = 1'b1;
          ax_done[wr_id] = 1'b1;
          wr_act = 1'b0;
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
        end
        if (rd_act && ar_ok) begin
          ax_abort[rd_id] = 1'b1;
          ax_done[rd_id] = 1'b1;
          rd_act = 1'b0;
          s_axi_rready = 1'b0;
        end
      end
      if (axi_rst_hist[1:0] == 2'b01)
        axi_release_cycle = c;
      axi_rst_n = axi_rst_req;

      if (!wr_act && !rd_act && axi_q.size() > 0) begin
        q = axi_q.pop_front();
        if (q.kind != 2'd0) begin
          wr_act = 1'b1;
          wr_id = int'(q.wid);
          aw_ok = 1'b0;
          w_ok = 1'b0;
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = q.waddr;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = q.wdata;
          s_axi_wstrb = q.wstrb;
          s_axi_bready = 1'b1;
        end
        if (q.kind != 2'd1) begin
          rd_act = 1'b1;
          rd_id = int'(q.rid);
          ar_ok = 1'b0;
          s_axi_arvalid = 1'b1;
          s_axi_araddr = q.raddr;
          s_axi_rready = 1'b1;
        end
      end
      axi_idle_drive();
    endfunction

    function void axi_sample();
      aw_hs = s_axi_awvalid && s_axi_awready;
      w_hs = s_axi_wvalid && s_axi_wready;
      ar_hs = s_axi_arvalid && s_axi_arready;
      b_hs = s_axi_bvalid && s_axi_bready;
      r_hs = s_axi_rvalid && s_axi_rready;
      b_resp_s = s_axi_bresp;
      r_resp_s = s_axi_rresp;
      r_data_s = s_axi_rdata;
      if (!axi_judge)
        return;
      if (axi_rst_hist[0] == 1'b0 && (s_axi_awready || s_axi_wready || s_axi_arready))
        err("AXI ready high while axi_rst_n is asserted");
      if (axi_rst_hist[1:0] == 2'b00 && (s_axi_bvalid || s_axi_rvalid))
        err("AXI response valid while axi_rst_n is asserted");
      if (axi_rst_hist[0] == 1'b1) begin
        if (s_axi_bvalid && !(wr_act && aw_ok && w_ok))
          err("AXI B response with no write accepted");
        if (s_axi_rvalid && !(rd_act && ar_ok))
          err("AXI R response with no read accepted");
      end
    endfunction

    // CYCLE STEPS
    function void falling_edge_step();
      int unsigned c;
      c = cycle;
      rst_hist = {rst_hist[6:0], rst_n};

      if (!judge && rst_hist[2:0] == 3'b000)
        judge = 1'b1;
      if (judge) begin
        if (rst_hist[1:0] == 2'b10)
          assert_cycle = c;
        if (rst_hist[1:0] == 2'b01) begin
          release_cycle = c;
          released = 1'b1;
          for (int i = 0; i < nflows; i++)
            exp_q[i].delete();
          forget_contexts();
          m_bytes = 0;
          m_matches = 0;
          m_lost = 0;
          m_fresh = 0;
          seen_matches = 0;
          seen_lost = 0;
        end
        if (seg_ready === 1'b1) begin
          ready_high_cycle = c;
          if (rst_hist[0] == 1'b0)
            err("seg_ready high while rst_n is asserted");
          else if (released && c < release_cycle + SWEEP_CYCLES)
            err($sformatf("seg_ready high %0d cycles after rst_n ended, during the sweep", c - release_cycle));
          else if (!en_state && c > en_off_cycle + ENABLE_LAG && !seg_open)
            err("seg_ready high with ENABLE low between segments");
        end
        else if (seg_ready !== 1'b0)
          err("seg_ready unknown");
        if (released && c >= release_cycle + SWEEP_CYCLES && sweep_end_seen < release_cycle && seg_ready === 1'b1) begin
          sweep_end_seen = c;
          note($sformatf("seg_ready rose %0d cycles after rst_n ended", c - release_cycle));
        end
        record_step(c);

        // A core-side access still unanswered once the registered rst_n is low must fail. A response
        // taken at this edge has already been given, although axi_step retires it only below.
        if (rst_hist[2:0] == 3'b100) begin
          if (rd_act && ar_ok && !s_axi_rvalid && !r_hs && core_side(ax_addr[rd_id])) begin
            ax_must_err[rd_id] = 1'b1;
            ax_why[rd_id] = "pending as rst_n asserted";
          end
          if (wr_act && aw_ok && w_ok && !s_axi_bvalid && !b_hs && core_side(ax_addr[wr_id])) begin
            ax_must_err[wr_id] = 1'b1;
            ax_why[wr_id] = "pending as rst_n asserted";
          end
        end
      end

      segment_step(c);
      if (rst_hist[1:0] == 2'b10 && judge)
        abort_open_segment();
      rst_n = rst_req;
      if (axi_clk)
        axi_step(c);
    endfunction

    function void late_step();
      seg_hs_next = seg_valid && seg_ready === 1'b1;
      if (axi_clk)
        axi_sample();
    endfunction

    // SCRIPT TASKS

    task cycles(int n);
      repeat (n) @(tick);
    endtask

    task axi_wait(int id);
      int t;
      t = 0;
      while (!ax_done[id]) begin
        @(tick);
        t++;
        if (t > 5000) begin
          err($sformatf("AXI access to %04h never completed", ax_addr[id]));
          return;
        end
      end
    endtask

    task axi_read(input logic [15:0] a, output logic [31:0] d, output logic [1:0] r);
      int id;
      id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, a);
      axi_wait(id);
      d = ax_data[id];
      r = ax_resp[id];
    endtask

    task axi_write(input logic [15:0] a, input logic [31:0] d, input logic [3:0] s, output logic [1:0] r);
      int id;
      id = axi_submit(2'd1, a, d, s, 16'd0);
      axi_wait(id);
      r = ax_resp[id];
    endtask

    task wr_expect(logic [15:0] a, logic [31:0] d, logic [1:0] want, string what);
      logic [1:0] r;
      axi_write(a, d, 4'hF, r);
      if (r != want)
        err($sformatf("%s: write %04h got response %0d, expected %0d", what, a, r, want));
    endtask

    task rd_expect(logic [15:0] a, logic [31:0] want, logic [31:0] mask, logic [1:0] want_resp, string what);
      logic [31:0] d;
      logic [1:0] r;
      axi_read(a, d, r);
      if (r != want_resp)
        err($sformatf("%s: read %04h got response %0d, expected %0d", what, a, r, want_resp));
      else if (r == OKAY && (d & mask) != (want & mask))
        err($sformatf("%s: read %04h got %08h, expected %08h (mask %08h)", what, a, d, want, mask));
    endtask

    task rd_value(logic [15:0] a, output logic [31:0] d);
      logic [1:0] r;
      axi_read(a, d, r);
      if (r != OKAY)
        err($sformatf("read %04h got response %0d", a, r));
    endtask

    task wait_sent();
      int t;
      t = 0;
      while (beat_q.size() > 0 || have_cur) begin
        @(tick);
        t++;
        if (t > 40000) begin
          err("segments never accepted");
          return;
        end
      end
    endtask

    task wait_ready();
      logic [31:0] d;
      for (int t = 0; t < 200; t++) begin
        rd_value(A_STATUS, d);
        if (d[0] && !d[2])
          return;
        cycles(8);
      end
      err("STATUS.READY never set");
    endtask

    // Drained means every beat accepted, STATUS.IDLE, and every expected record seen.
    task wait_idle();
      wait_sent();
      cycles(6);
      wait_status_idle();
    endtask

    task wait_status_idle();
      logic [31:0] d;
      bit idle;
      idle = 1'b0;
      for (int t = 0; t < 400 && !idle; t++) begin
        rd_value(A_STATUS, d);
        idle = d[1];
        if (!idle)
          cycles(8);
      end
      if (!idle)
        err("STATUS.IDLE never set");
      cycles(4);
      if (pending_records() != 0) begin
        err($sformatf("%0d expected records still missing after the engine went idle", pending_records()));
        for (int i = 0; i < nflows; i++)
          if (exp_q[i].size() > 0)
            note($sformatf("flow %04h waits for rule %02h offset %08h", flow_of[i], exp_q[i][0].rule,
                           exp_q[i][0].offset));
      end
    endtask

    task wait_core_release();
      int t;
      t = 0;
      while (!(rst_hist[1:0] == 2'b11 && released) && t < 1000) begin
        @(tick);
        t++;
      end
    endtask

    task core_reset(int length);
      rst_req = 1'b0;
      cycles(length);
      rst_req = 1'b1;
      @(tick);
      while (rst_hist[0] != 1'b1)
        @(tick);
    endtask

    // TABLE LOADING
    task write_tt_word(int state, int half, logic [1:0] want);
      logic [127:0] w;
      logic [9:0] a;
      w = tt_word(state, half);
      a = {state[8], half[0], state[7:0]};
      wr_expect(A_TT_ADDR, {22'd0, a}, OKAY, "TT_ADDR");
      for (int p = 0; p < 4; p++)
        wr_expect(A_TT_DATA + 16'(4 * p), w[32 * p +: 32], want, "TT_DATA");
    endtask

    function logic [31:0] class_word(int k);
      logic [31:0] d;
      for (int j = 0; j < 8; j++)
        d[4 * j +: 4] = cmap[8 * k + j];
      return d;
    endfunction

    task write_class_word(int k, logic [1:0] want);
      wr_expect(A_CLASS_MAP + 16'(4 * k), class_word(k), want, "CLASS_MAP");
    endtask

    task load_tables();
      for (int k = 0; k < 32; k++)
        write_class_word(k, OKAY);
      foreach (live_states[i])
        for (int h = 0; h < 2; h++)
          if (interleave_load)
            write_tt_word_mixed(live_states[i], h, 2 * i + h);
          else
            write_tt_word(live_states[i], h, OKAY);
    endtask

    task init_dut();
      logic [31:0] d;
      logic [1:0] r;
      int id;
      rst_req = 1'b0;
      axi_rst_req = 1'b0;
      cycles(16);
      axi_judge = 1'b1;
      rst_req = 1'b1;
      axi_rst_req = 1'b1;
      wait_core_release();
      rd_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
      id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_STATUS);
      axi_wait(id);
      d = ax_data[id];
      r = ax_resp[id];
      if (r != OKAY)
        err("STATUS read failed during the sweep");
      else if (ax_t_addr[id] > release_cycle + 8 && ax_t_addr[id] + 16 < release_cycle + SWEEP_CYCLES
               && (d[2] != 1'b1 || d[0] != 1'b0))
        err($sformatf("STATUS %08h during the sweep, expected SWEEP set and READY clear", d));
      rd_expect(A_RESTORE, 32'd0, 32'd0, SLVERR, "counter during the sweep");
      wait_ready();
      rd_expect(A_CTRL, 32'd0, 32'h1, OKAY, "CTRL after reset");
      load_tables();
      rd_expect(A_RESTORE, 32'd0, 32'hFFFF_FFFF, OKAY, "CNT_RESTORE after reset");
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      rd_expect(A_CTRL, 32'd1, 32'h1, OKAY, "CTRL");
    endtask

    // COUNTERS
    bit exact_table;
    int unsigned exp_restore;
    int unsigned exp_hit;
    int unsigned exp_evict;
    int unsigned exp_unplaced;

    task check_counters();
      logic [31:0] restore;
      logic [31:0] hit;
      logic [31:0] evict;
      logic [31:0] unplaced;
      logic [31:0] lost;
      logic [31:0] bytes;
      logic [31:0] match_count;
      rd_value(A_RESTORE, restore);
      rd_value(A_HIT, hit);
      rd_value(A_EVICT, evict);
      rd_value(A_UNPLACED, unplaced);
      rd_value(A_LOST, lost);
      rd_value(A_BYTES, bytes);
      rd_value(A_MATCH, match_count);
      note($sformatf("counters: restore %0d hit %0d evict %0d unplaced %0d lost %0d bytes %0d match %0d", restore, hit,
                     evict, unplaced, lost, bytes, match_count));
      if (bytes != m_bytes)
        err($sformatf("CNT_BYTES %0d, expected %0d", bytes, m_bytes));
      if (match_count != m_matches)
        err($sformatf("CNT_MATCH %0d, expected %0d", match_count, m_matches));
      if (lost != m_lost)
        err($sformatf("CNT_LOST %0d, expected %0d", lost, m_lost));
      if (exact_table) begin
        if (restore != exp_restore)
          err($sformatf("CNT_RESTORE %0d, expected %0d", restore, exp_restore));
        if (hit != exp_hit)
          err($sformatf("CNT_HIT %0d, expected %0d", hit, exp_hit));
        if (evict != exp_evict)
          err($sformatf("CNT_EVICT %0d, expected %0d", evict, exp_evict));
        if (unplaced != exp_unplaced)
          err($sformatf("CNT_UNPLACED %0d, expected %0d", unplaced, exp_unplaced));
      end
      else begin
        if (evict != 0)
          err($sformatf("CNT_EVICT %0d with flows that never compete", evict));
        if (unplaced != 0)
          err($sformatf("CNT_UNPLACED %0d with flows that never compete", unplaced));
        if (restore - hit != m_fresh)
          err($sformatf("CNT_RESTORE - CNT_HIT = %0d, expected %0d fresh contexts", restore - hit, m_fresh));
      end
    endtask

    task finish_test();
      wait_idle();
      check_counters();
      note($sformatf("%0d records checked (%0d match_count, %0d lost-context reports), %0d bytes accepted", seen_records,
                     seen_matches, seen_lost, bytes_accepted));
    endtask

    // THROUGHPUT
    real figure;

    task measure_window(longint unsigned from_bytes, longint unsigned to_bytes, output real value);
      logic [31:0] v0;
      logic [31:0] v1;
      logic [1:0] r;
      int id;
      int unsigned c0;
      int unsigned c1;
      longint unsigned a0;
      longint unsigned a1;
      while (bytes_accepted < from_bytes)
        @(tick);
      a0 = bytes_accepted;
      id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_BYTES);
      axi_wait(id);
      v0 = ax_data[id];
      c0 = ax_t_resp[id];
      while (bytes_accepted < to_bytes)
        @(tick);
      a1 = bytes_accepted;
      id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_BYTES);
      axi_wait(id);
      v1 = ax_data[id];
      c1 = ax_t_resp[id];
      r = ax_resp[id];
      if (r != OKAY)
        err("CNT_BYTES read failed");
      value = real'(v1 - v0) / real'(c1 - c0);
      note($sformatf("window of %0d cycles: %0d bytes decoded (CNT_BYTES), %0d bytes accepted at the west pins", c1 - c0,
                     v1 - v0, a1 - a0));
    endtask

    // Decoded bytes over a window of cycles that starts some cycles from now.
    task measure_cycles(int settle, int length, output real value);
      logic [31:0] v0;
      logic [31:0] v1;
      int id;
      int unsigned c0;
      int unsigned c1;
      cycles(settle);
      id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_BYTES);
      axi_wait(id);
      v0 = ax_data[id];
      c0 = ax_t_resp[id];
      cycles(length);
      id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_BYTES);
      axi_wait(id);
      v1 = ax_data[id];
      c1 = ax_t_resp[id];
      if (ax_resp[id] != OKAY)
        err("CNT_BYTES read failed");
      value = real'(v1 - v0) / real'(c1 - c0);
      note($sformatf("window of %0d cycles: %0d bytes decoded (CNT_BYTES)", c1 - c0, v1 - v0));
    endtask

    // WORKLOAD
    // Whole 1,460-byte payloads of sixteen flows, cut into 64-byte segments served in turn, then
    // five flows in turn, the fewest that leave one lane with two of them. Five, six and seven
    // flows then run again once every cache slot holds an idle flow.
    task test_workload();
      int flows [16];
      int five [5];
      longint unsigned base;
      longint unsigned total;
      real many;
      real few;
      real full [5:7];
      garbage_on = 1'b0;
      init_dut();
      for (int i = 0; i < 16; i++)
        flows[i] = new_flow();
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < 23; s++)
          for (int i = 0; i < 16; i++)
            void'(send_seg(flows[i], (s < 22) ? 64 : 52, T_BODY, 0));
      total = bytes_pushed;
      measure_window(total * 15 / 100, total * 85 / 100, many);
      note($sformatf("sixteen flows: %0.3f decoded bytes a cycle", many));
      wait_idle();

      for (int i = 0; i < 5; i++)
        five[i] = new_flow();
      base = bytes_pushed;
      for (int s = 0; s < 40; s++)
        for (int i = 0; i < 5; i++)
          void'(send_seg(five[i], 64, T_BODY, 0));
      total = bytes_pushed - base;
      measure_window(base + total * 15 / 100, base + total * 85 / 100, few);
      note($sformatf("five flows: %0.3f decoded bytes a cycle", few));
      wait_idle();

      figure = (few < many) ? few : many;
      for (int n = 5; n <= 7; n++) begin
        fill_slots();
        few_flows_full(n, full[n]);
        if (full[n] < figure)
          figure = full[n];
      end
      $display("FIGURE decoded_bytes_per_cycle %0.3f", figure);
      if (many < 3.96)
        err($sformatf("sixteen flows decode %0.3f bytes a cycle, below 3.96", many));
      if (few < 3.96)
        err($sformatf("five flows decode %0.3f bytes a cycle, below 3.96", few));
      for (int n = 5; n <= 7; n++)
        if (full[n] < 3.96)
          err($sformatf("%0d flows with every cache slot in use decode %0.3f bytes a cycle, below 3.96", n, full[n]));
      finish_test();
    endtask

    // Forty flows are four lanes of eight slots and eight more, so every slot holds an idle flow
    // at any LANE_CONTEXTS.
    task fill_slots();
      int f;
      for (int i = 0; i < 40; i++) begin
        f = new_flow();
        void'(send_seg(f, 8, T_BODY, 0));
      end
      wait_idle();
    endtask

    // New flows with 64-byte segments in turn, queued well past the end of the window, so the
    // west pins always have a beat ready.
    task few_flows_full(int n, output real value);
      int f [8];
      int rounds;
      for (int i = 0; i < n; i++)
        f[i] = new_flow();
      rounds = 20000 / (64 * n) + 1;
      for (int r = 0; r < rounds; r++)
        for (int i = 0; i < n; i++)
          void'(send_seg(f[i], 64, T_BODY, 0));
      measure_cycles(1500, 3000, value);
      note($sformatf("%0d flows after every cache slot was used: %0.3f decoded bytes a cycle", n, value));
      wait_idle();
    endtask

    // RATE WITH SHORT SEGMENTS
    // A measurement, not a check of a limit (no bench run of the sign-off calls it; scripts/rates.py
    // does): +flows=N flows of +bytes=L-byte body segments served in turn, the west pins never idle,
    // every flow with a way-0 index of its own. With +fill=1 every cache slot first holds a flow.
    // Decoded bytes a cycle over 3,000 cycles after 1,500; the records are checked as in every run.
    task test_rates();
      int n;
      int len;
      int fill;
      int f [$];
      bit way0_used [256];
      int rounds;
      real value;
      if (!$value$plusargs("flows=%d", n))
        n = 16;
      if (!$value$plusargs("bytes=%d", len))
        len = 10;
      if (!$value$plusargs("fill=%d", fill))
        fill = 0;
      if (n < 1 || n > 128 || len < 1 || len > 64)
        err($sformatf("bench error: rates run with %0d flows of %0d bytes", n, len));
      init_dut();
      if (fill != 0)
        fill_slots();
      while (f.size() < n) begin
        int fi;
        fi = new_way0_flow(way0_used);
        if (errors != 0)
          break;
        f.push_back(fi);
      end
      rounds = 24000 / (len * n) + 1;
      for (int r = 0; r < rounds; r++)
        for (int i = 0; i < f.size(); i++)
          void'(send_seg(f[i], len, T_BODY, 0));
      measure_cycles(1500, 3000, value);
      $display("RATE flows %0d bytes %0d fill %0d lane_contexts %0d: %0.3f decoded bytes a cycle", n, len, fill,
               cme_pkg::LANE_CONTEXTS, value);
      finish_test();
    endtask

    // As new_flow, with a way-0 index that no flow marked in used has.
    function int new_way0_flow(ref bit used [256]);
      logic [15:0] flow;
      int fi;
      for (int tries = 0; tries < 100000; tries++) begin
        flow = rand32()[15:0];
        if (fidx[flow] >= 0 || used[way_index(flow, 0)])
          continue;
        if (!unique_ok(flow))
          continue;
        fi = add_flow(flow);
        in_unique_set[fi] = 1'b1;
        used[way_index(flow, 0)] = 1'b1;
        return fi;
      end
      err("no flow id with a free way-0 index found");
      return 0;
    endfunction

    // SWITCH EVERY TEN BYTES
    // Sixty-four flows in turn with 10-byte segments, so every segment needs a restore and a save.
    task test_switch10();
      int flows [64];
      int sixteen [16];
      int group [4];
      longint unsigned total;
      real value;
      init_dut();

      // sixteen groups of four flows, so saves from every lane go to all four ways
      for (int g = 0; g < 16; g++) begin
        new_group(group);
        for (int t = 0; t < 4; t++)
          flows[4 * g + t] = group[t];
      end
      for (int r = 0; r < 40; r++)
        for (int i = 0; i < 64; i++)
          void'(send_seg(flows[i], 10, T_BODY, 0));
      total = bytes_pushed;
      measure_window(total * 15 / 100, total * 85 / 100, value);
      note($sformatf("decoded bytes per cycle with a switch every 10 bytes: %0.3f", value));
      if (value < 3.96)
        err($sformatf("throughput %0.3f bytes a cycle with 10-byte segments, below 3.96", value));
      wait_idle();

      // SIXTEEN FLOWS WITH EVERY CACHE SLOT IN USE
      // Five of the sixteen start one at a time on an idle engine, which places them all in lane
      // 0, and must leave it once the sixteen run in turn with 32-byte segments.
      fill_slots();
      for (int i = 0; i < 16; i++)
        sixteen[i] = new_flow();
      for (int i = 0; i < 5; i++) begin
        void'(send_seg(sixteen[i], 32, T_BODY, 0));
        wait_idle();
      end
      for (int r = 0; r < 40; r++)
        for (int i = 0; i < 16; i++)
          void'(send_seg(sixteen[i], 32, T_BODY, 0));
      measure_cycles(1500, 3000, value);
      note($sformatf("sixteen flows with 32-byte segments after every cache slot was used: %0.3f decoded bytes a cycle",
                     value));
      if (value < 3.96)
        err($sformatf("sixteen flows with 32-byte segments decode %0.3f bytes a cycle, below 3.96", value));
      finish_test();
    endtask

    // MIGRATION
    task test_migrate();
      int f [4];
      int used;
      longint unsigned base;
      longint unsigned heavy;
      real value;
      string text;
      init_dut();
      for (int i = 0; i < 4; i++)
        f[i] = new_flow();

      // all four start in lane 0
      for (int i = 0; i < 4; i++) begin
        void'(send_str(f[i], "zz sel", T_BODY));
        wait_idle();
      end
      for (int i = 0; i < 4; i++)
        if (slot_count[f[i]][0] != 2)
          err($sformatf("flow %04h did not start in lane 0 on an idle engine", flow_of[f[i]]));

      // heavy traffic in turn
      for (int i = 0; i < 4; i++)
        put_text(f[i], "ect ");
      base = bytes_pushed;
      for (int r = 0; r < 30; r++)
        for (int i = 0; i < 4; i++)
          void'(send_seg(f[i], 64, T_BODY, 0));
      heavy = bytes_pushed - base;
      measure_window(base + heavy / 5, base + heavy * 2 / 3, value);
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 4; k++)
          slot_count[f[i]][k] = 0;
      wait_idle();

      for (int i = 0; i < 4; i++) begin
        text = $sformatf("flow %04h records per slot in the last third:", flow_of[f[i]]);
        for (int k = 0; k < 4; k++)
          text = {text, $sformatf(" %0d", slot_count[f[i]][k])};
        note(text);
      end

      // each heavy flow ends in a lane of its own
      used = 0;
      for (int k = 0; k < 4; k++) begin
        bit any;
        any = 1'b0;
        for (int i = 0; i < 4; i++)
          if (last_seen_slot[f[i]] == k)
            any = 1'b1;
        if (any)
          used++;
      end
      note($sformatf("heavy flows end in %0d lanes, %0.3f decoded bytes a cycle over the steady window", used, value));
      if (used != 4)
        err($sformatf("four heavy flows that started in lane 0 end in only %0d lanes", used));
      if (value < 3.5)
        err($sformatf("four heavy flows decode %0.3f bytes a cycle over the steady window, below 3.5", value));
      finish_test();
    endtask

    // LATENCY
    seen_t seg_seen [$];

    function int west_to_east(seen_t s);
      return int'(s.cycle - s.hs) + 1;
    endfunction

    function void collect(int seg);
      seg_seen.delete();
      foreach (seen_log[i])
        if (seen_log[i].seg == 32'(seg))
          seg_seen.push_back(seen_log[i]);
    endfunction

    // Every decoded byte of the segment must match, so records show the decoder's pace.
    task latency_trial(int fi, string content, logic [1:0] typ, string name, output int lat, output int slot);
      int seg;
      int first;
      int gap;
      int raw_gap;
      int pos_gap;
      seg = send_str(fi, content, typ);
      wait_idle();
      collect(seg);
      lat = -1;
      slot = -1;
      if (seg_seen.size() == 0) begin
        err($sformatf("latency %s: no records", name));
        return;
      end
      first = 0;
      slot = int'(seg_seen[0].slot);
      if (seg_seen[0].lost) begin
        lat = west_to_east(seg_seen[0]);
        note($sformatf("latency %s: lost-context report %0d cycles after its beat", name, lat));
        if (lat > LOST_REPORT_LATENCY)
          err($sformatf("latency %s: report %0d cycles west to east, above %0d", name, lat, LOST_REPORT_LATENCY));
        if (seg_seen.size() > 1 && seg_seen[1].cycle != seg_seen[0].cycle + 1)
          err($sformatf("latency %s: first byte %0d cycles after the report, expected 1", name,
                        seg_seen[1].cycle - seg_seen[0].cycle));
        first = 1;
      end
      if (seg_seen.size() <= first)
        return;
      lat = west_to_east(seg_seen[first]);
      if (typ != T_CHUNK && lat > WEST_EAST_MAX)
        err($sformatf("latency %s: first byte %0d cycles west to east, above %0d", name, lat, WEST_EAST_MAX));
      for (int i = first + 1; i < seg_seen.size(); i++) begin
        gap = int'(seg_seen[i].cycle - seg_seen[i - 1].cycle);
        raw_gap = int'(seg_seen[i].offset - seg_seen[i - 1].offset);
        pos_gap = int'(seg_seen[i].pos - seg_seen[i - 1].pos);
        if (typ == T_CHUNK) begin
          if (gap < pos_gap || gap > raw_gap)
            err($sformatf("latency %s: offsets %08h and %08h %0d cycles apart, expected %0d to %0d", name,
                          seg_seen[i - 1].offset, seg_seen[i].offset, gap, pos_gap, raw_gap));
        end
        else if (gap != pos_gap)
          err($sformatf("latency %s: offsets %08h and %08h %0d cycles apart, expected %0d", name,
                        seg_seen[i - 1].offset, seg_seen[i].offset, gap, pos_gap));
      end
      if (seg_seen[seg_seen.size() - 1].slot != seg_seen[0].slot)
        err($sformatf("latency %s: one segment's records in two slots", name));
    endtask

    task test_latency();
      int fi;
      int lat;
      int slot;
      int lat_ref;
      int lat_res;
      int first_lat;
      int seg_a;
      int seg_b;
      int a;
      int b;
      logic [31:0] h0;
      logic [31:0] h1;
      string z64;
      init_dut();
      log_on = 1'b1;

      // four bytes of a new flow at offset 0, then of another at offset 5000, each on an idle engine
      fi = new_flow();
      latency_trial(fi, "zzzz", T_BODY, "first new flow", lat, slot);
      if (lat != RESTORED_LATENCY)
        err($sformatf("first byte of a new flow sampled %0d cycles after its beat, expected %0d", lat,
                      RESTORED_LATENCY));
      fi = new_flow();
      g_off[fi] = 32'd5000;
      latency_trial(fi, "zzzz", T_BODY, "first lost context", lat, slot);
      if (seg_seen.size() < 2 || !seg_seen[0].lost)
        err("new flow at offset 5000: no lost-context report ahead of its first byte");
      else begin
        if (west_to_east(seg_seen[0]) != LOST_REPORT_LATENCY)
          err($sformatf("lost-context report sampled %0d cycles after its beat, expected %0d",
                        west_to_east(seg_seen[0]), LOST_REPORT_LATENCY));
        if (lat != LOST_REPORT_LATENCY + 1)
          err($sformatf("first byte after a lost-context report sampled %0d cycles after its beat, expected %0d", lat,
                        LOST_REPORT_LATENCY + 1));
      end

      // new flows restored fresh on an idle engine
      lat_ref = -1;
      for (int i = 0; i < 6; i++) begin
        fi = new_flow();
        latency_trial(fi, "zzzzzzzzzzzzzzzz", T_BODY, "new flow", lat, slot);
        if (slot != 0)
          err($sformatf("new flow on an idle engine retired in lane %0d, expected lane 0", slot));
        if (lat_ref < 0)
          lat_ref = lat;
        else if (lat != lat_ref)
          err($sformatf("restored-flow latency %0d, earlier %0d", lat, lat_ref));
      end
      note($sformatf("west to east for a restored flow on an idle engine: %0d cycles", lat_ref));
      if (lat_ref != RESTORED_LATENCY)
        err($sformatf("restored-flow latency %0d, expected %0d", lat_ref, RESTORED_LATENCY));

      // resident flow
      fi = new_flow();
      latency_trial(fi, "zzzz", T_BODY, "new flow", lat, slot);
      lat_res = -1;
      for (int i = 0; i < 4; i++) begin
        latency_trial(fi, "zzzzzzzz", T_BODY, "resident flow", lat, slot);
        if (lat_res < 0)
          lat_res = lat;
        else if (lat != lat_res)
          err($sformatf("resident-flow latency %0d, earlier %0d", lat, lat_res));
      end
      note($sformatf("west to east for a resident flow on an idle engine: %0d cycles", lat_res));
      if (lat_res > RESIDENT_LATENCY_MAX)
        err($sformatf("resident-flow latency %0d, above %0d", lat_res, RESIDENT_LATENCY_MAX));

      // four beats at full rate
      z64 = "";
      for (int i = 0; i < 64; i++)
        z64 = {z64, "z"};
      fi = new_flow();
      latency_trial(fi, z64, T_BODY, "64-byte segment", lat, slot);
      if (lat != lat_ref)
        err($sformatf("64-byte segment latency %0d, expected %0d", lat, lat_ref));

      // escapes, two of them across beat boundaries
      fi = new_flow();
      latency_trial(fi, "zzzzzzzzzzzzzz%7az%5Azzzzzzzzz%7A%25%7a", T_URI, "escapes", lat, slot);
      if (lat != lat_ref)
        err($sformatf("URI segment latency %0d, expected %0d", lat, lat_ref));

      // chunk framing costs at most a cycle a byte
      fi = new_flow();
      latency_trial(fi, "3\r\nzzz\r\n2;x\r\nzz\r\n0\r\n\r\n", T_CHUNK, "chunked", lat, slot);
      if (lat > lat_ref + 3)
        err($sformatf("chunked segment first data byte after %0d cycles, expected at most %0d", lat, lat_ref + 3));

      // lost context
      fi = new_flow();
      g_off[fi] = 32'd5000;
      latency_trial(fi, "zzzz", T_BODY, "lost context", lat, slot);

      // restore that hits: sixteen new flows push the flow out of lane 0
      fi = new_flow();
      latency_trial(fi, "zzzz", T_BODY, "new flow", lat, slot);
      for (int i = 0; i < 16; i++) begin
        latency_trial(new_flow(), "z", T_BODY, "filler", lat, slot);
        if (slot != 0)
          err($sformatf("new flow on an idle engine retired in lane %0d, expected lane 0", slot));
      end
      rd_value(A_HIT, h0);
      latency_trial(fi, "zzzz", T_BODY, "table hit", lat, slot);
      rd_value(A_HIT, h1);
      if (h1 != h0 + 1)
        err($sformatf("flow not restored with a hit after sixteen new flows (CNT_HIT %0d to %0d)", h0, h1));
      if (lat != lat_ref)
        err($sformatf("restore with a hit: latency %0d, expected %0d", lat, lat_ref));

      // two new flows in two lanes do not contend
      a = new_flow();
      b = new_flow();
      seg_a = send_str(a, "zzzz", T_BODY);
      seg_b = send_str(b, "zzzz", T_BODY);
      wait_idle();
      collect(seg_a);
      first_lat = west_to_east(seg_seen[0]);
      if (first_lat != lat_ref || seg_seen[0].slot != 2'd0)
        err($sformatf("first of two flows: latency %0d in lane %0d, expected %0d in lane 0", first_lat, seg_seen[0].slot,
                      lat_ref));
      collect(seg_b);
      first_lat = west_to_east(seg_seen[0]);
      if (first_lat != lat_ref || seg_seen[0].slot != 2'd1)
        err($sformatf("second of two flows: latency %0d in lane %0d, expected %0d in lane 1", first_lat, seg_seen[0].slot,
                      lat_ref));
      beats_back_to_back(8);
      finish_test();
    endtask

    // BEATS BACK TO BACK
    // On an idle, enabled engine none of the causes that hold seg_ready low applies, so the beats
    // of a segment offered back to back are taken at consecutive edges, for a new flow as for a
    // resident one.
    task beats_back_to_back(int rounds);
      int fi;
      int len;
      int beats;
      int unsigned counted;
      int unsigned taken [$];
      int t;
      for (int r = 0; r < rounds; r++) begin
        wait_idle();
        if (r % 2 == 0)
          fi = new_flow();
        len = 17 + urand(48);
        beats = (len + 15) / 16;
        taken.delete();
        counted = beats_accepted;
        void'(send_text(fi, plain_text(len), T_BODY, 0));
        t = 0;
        while (taken.size() < beats && t < 200) begin
          @(tick);
          t++;
          if (beats_accepted != counted) begin
            taken.push_back(cycle);
            counted = beats_accepted;
          end
        end
        if (taken.size() < beats) begin
          err($sformatf("back to back: %0d of %0d beats taken", taken.size(), beats));
          continue;
        end
        for (int i = 1; i < beats; i++)
          if (taken[i] != taken[i - 1] + 1)
            err($sformatf("back to back: beat %0d of flow %04h taken %0d cycles after beat %0d, expected 1", i,
                          flow_of[fi], taken[i] - taken[i - 1], i - 1));
      end
    endtask

    // COLLISIONS
    // A model of the four entries that five flows f ^ t*0x2400 share. Eight new flows after each access
    // push the accessed flow out of lane 0, so its entry is released before the next access.
    bit ct_valid [4];
    logic [15:0] ct_tag [4];
    bit ct_res [4];
    int ct_ptr;
    int ct_way [MAXF];
    int ct_lane [MAXF];
    bit ct_resident [MAXF];
    int collide_set [5];

    function void ct_restore(int fi, int lane);
      int w;
      bit hit;
      w = -1;
      hit = 1'b0;
      exp_restore++;
      for (int i = 0; i < 4; i++)
        if (w < 0 && ct_valid[i] && ct_tag[i] == flow_of[fi] && !ct_res[i]) begin
          w = i;
          hit = 1'b1;
        end
      for (int i = 0; i < 4; i++)
        if (w < 0 && !ct_valid[i] && !ct_res[i])
          w = i;
      if (w < 0)
        for (int k = 0; k < 4; k++)
          if (w < 0 && !ct_res[(ct_ptr + k) % 4]) begin
            w = (ct_ptr + k) % 4;
            exp_evict++;
            ct_ptr = (w + 1) % 4;
          end
      if (w < 0)
        exp_unplaced++;
      else
        ct_res[w] = 1'b1;
      if (hit)
        exp_hit++;
      else
        m_known[fi] = 1'b0;
      ct_way[fi] = w;
      ct_lane[fi] = lane;
      ct_resident[fi] = 1'b1;
      note($sformatf("flow %04h restored into lane %0d: %s way %0d", flow_of[fi], lane,
                     hit ? "hit" : (w < 0 ? "unplaced" : "fresh"), w));
    endfunction

    function void ct_save(int fi);
      if (ct_way[fi] >= 0) begin
        ct_valid[ct_way[fi]] = 1'b1;
        ct_tag[ct_way[fi]] = flow_of[fi];
      end
    endfunction

    task fillers(int n);
      int fi;
      for (int i = 0; i < n; i++) begin
        fi = new_flow();
        exp_restore++;
        void'(send_str(fi, "z", T_BODY));
        wait_idle();
        if (slot_count[fi][0] != 1)
          err($sformatf("new flow %04h on an idle engine did not retire in lane 0", flow_of[fi]));
      end
      foreach (collide_set[i])
        if (ct_resident[collide_set[i]] && ct_lane[collide_set[i]] == 0) begin
          if (ct_way[collide_set[i]] >= 0)
            ct_res[ct_way[collide_set[i]]] = 1'b0;
          ct_resident[collide_set[i]] = 1'b0;
        end
    endtask

    task collide_access(int fi, string text);
      for (int k = 0; k < 4; k++)
        slot_count[fi][k] = 0;
      if (!ct_resident[fi])
        ct_restore(fi, 0);
      void'(send_str(fi, text, T_BODY));
      wait_idle();
      ct_save(fi);
      if (slot_count[fi][0] == 0 || slot_count[fi][1] + slot_count[fi][2] + slot_count[fi][3] != 0)
        err($sformatf("flow %04h on an idle engine did not retire in lane 0", flow_of[fi]));
      fillers(8);
    endtask

    task test_collide();
      logic [15:0] base;
      int fi;
      int expect_lane [5];
      init_dut();
      exact_table = 1'b1;
      base = 16'h0123;
      for (int t = 0; t < 5; t++) begin
        fi = add_flow(base ^ 16'(t * 16'h2400));
        collide_set[t] = fi;
        ct_way[fi] = -1;
        ct_resident[fi] = 1'b0;
        block_indices(flow_of[fi]);
        for (int w = 0; w < 4; w++)
          if (way_index(flow_of[fi], w) != way_index(base, w))
            err("collision set does not share its entries");
      end

      // one at a time
      fillers(8);
      for (int t = 0; t < 5; t++)
        collide_access(collide_set[t], "zz sel");
      collide_access(collide_set[0], "ect zz sel");
      collide_access(collide_set[2], "ect zz sel");
      collide_access(collide_set[1], "ect zz sel");
      collide_access(collide_set[2], "ect zz sel");
      collide_access(collide_set[3], "ect zz sel");

      // all five at once: four lanes hold four of them, so the fifth finds every entry reserved
      for (int t = 0; t < 5; t++) begin
        fi = collide_set[t];
        for (int k = 0; k < 4; k++)
          slot_count[fi][k] = 0;
        put_text(fi, "ect z");
        ct_restore(fi, (t < 4) ? t : 0);
        void'(send_seg(fi, 64, T_BODY, 0));
        expect_lane[t] = (t < 4) ? t : 0;
      end
      wait_idle();
      for (int t = 0; t < 5; t++) begin
        fi = collide_set[t];
        ct_save(fi);
        if (slot_count[fi][expect_lane[t]] == 0)
          err($sformatf("flow %04h did not retire in lane %0d", flow_of[fi], expect_lane[t]));
      end

      // the unplaced flow keeps its context while resident, and stays even while lane 0 cannot start
      // it and lane 1 can, because its lane holds the only copy of its context
      fi = collide_set[4];
      for (int k = 0; k < 4; k++)
        slot_count[fi][k] = 0;
      put_text(fi, "zz sel");
      void'(send_seg(fi, 6, T_BODY, 0));
      wait_idle();
      if (slot_count[fi][0] == 0)
        err($sformatf("resident flow %04h did not stay in lane 0", flow_of[fi]));
      for (int k = 0; k < 4; k++)
        slot_count[fi][k] = 0;
      put_text(collide_set[0], "z");
      void'(send_seg(collide_set[0], 64, T_BODY, 0));
      void'(send_seg(collide_set[0], 64, T_BODY, 0));
      put_text(fi, "ect z");
      void'(send_seg(fi, 64, T_BODY, 0));
      wait_idle();
      if (slot_count[fi][0] == 0 || slot_count[fi][1] + slot_count[fi][2] + slot_count[fi][3] != 0)
        err($sformatf("unplaced flow %04h left lane 0 behind two segments of another flow", flow_of[fi]));

      // pushed out of lane 0, it comes back fresh and evicts the released entry of the first flow,
      // which follows at once into lane 1 and finds all four entries reserved
      fillers(8);
      for (int t = 0; t < 2; t++) begin
        fi = collide_set[(t == 0) ? 4 : 0];
        for (int k = 0; k < 4; k++)
          slot_count[fi][k] = 0;
        put_text(fi, "ect z");
        ct_restore(fi, t);
        void'(send_seg(fi, 64, T_BODY, 0));
      end
      wait_idle();
      for (int t = 0; t < 2; t++) begin
        fi = collide_set[(t == 0) ? 4 : 0];
        ct_save(fi);
        if (slot_count[fi][t] == 0)
          err($sformatf("flow %04h did not retire in lane %0d", flow_of[fi], t));
      end

      note($sformatf("expected: %0d restores, %0d hits, %0d evictions, %0d unplaced, %0d lost-context reports",
                     exp_restore, exp_hit, exp_evict, exp_unplaced, m_lost));
      if (exp_evict < 3 || exp_unplaced < 2 || m_lost < 3)
        err("collision sequence did not produce the intended evictions and losses");
      finish_test();
    endtask

    // CONTEXT PROTOCOL CASES
    logic [31:0] counter_now [5];
    logic [31:0] counter_mark [5];

    function string z_text(int n);
      string s;
      s = "";
      for (int i = 0; i < n; i++)
        s = {s, "z"};
      return s;
    endfunction

    // One segment of the text, with gap idle cycles ahead of each later beat.
    function int send_text(int fi, string s, logic [1:0] typ, int gap);
      int seg;
      seg = send_str(fi, s, typ);
      for (int k = 1; k < (s.len() + 15) / 16; k++)
        beat_q[beat_q.size() - k].gap = 8'(gap);
      return seg;
    endfunction

    function void restart(int fi);
      g_init(fi);
      m_known[fi] = 1'b0;
      m_ctx[fi] = '0;
    endfunction

    // Lane of a segment's records: -1 for none, -2 for more than one.
    function int seg_lane(int seg);
      int lane;
      lane = -1;
      foreach (seen_log[i])
        if (seen_log[i].seg == 32'(seg)) begin
          if (lane == -1)
            lane = int'(seen_log[i].slot);
          else if (lane != int'(seen_log[i].slot))
            return -2;
        end
      return lane;
    endfunction

    function int last_record_cycle(int seg);
      int c;
      c = -1;
      foreach (seen_log[i])
        if (seen_log[i].seg == 32'(seg) && int'(seen_log[i].cycle) > c)
          c = int'(seen_log[i].cycle);
      return c;
    endfunction

    task expect_lane(int seg, int lane, string what);
      int seen;
      seen = seg_lane(seg);
      if (seen != lane)
        err($sformatf("%s: records in lane %0d, expected lane %0d", what, seen, lane));
    endtask

    function int records_left(int seg);
      int n;
      int fi;
      n = 0;
      fi = int'(seg_fi[seg]);
      foreach (exp_q[fi][i])
        if (exp_q[fi][i].seg == 32'(seg))
          n++;
      return n;
    endfunction

    function bit seg_taken(int seg);
      if (have_cur && cur.seg == 32'(seg))
        return 1'b0;
      foreach (beat_q[i])
        if (beat_q[i].seg == 32'(seg))
          return 1'b0;
      return !(seg_open && open_seg == 32'(seg));
    endfunction

    task wait_records(int seg);
      int t;
      t = 0;
      while (!seg_taken(seg) || records_left(seg) > 0) begin
        @(tick);
        t++;
        if (t > 5000) begin
          err($sformatf("records of segment %0d never complete", seg));
          return;
        end
      end
    endtask

    task read_counters();
      rd_value(A_RESTORE, counter_now[0]);
      rd_value(A_HIT, counter_now[1]);
      rd_value(A_EVICT, counter_now[2]);
      rd_value(A_UNPLACED, counter_now[3]);
      rd_value(A_LOST, counter_now[4]);
    endtask

    task mark_counters();
      read_counters();
      counter_mark = counter_now;
    endtask

    // Counter steps since the last mark, read on an idle engine.
    task expect_steps(string what, int restore, int hit, int evict, int unplaced, int lost);
      int want [5];
      string names [5];
      want[0] = restore;
      want[1] = hit;
      want[2] = evict;
      want[3] = unplaced;
      want[4] = lost;
      names[0] = "CNT_RESTORE";
      names[1] = "CNT_HIT";
      names[2] = "CNT_EVICT";
      names[3] = "CNT_UNPLACED";
      names[4] = "CNT_LOST";
      exp_restore += restore;
      exp_hit += hit;
      exp_evict += evict;
      exp_unplaced += unplaced;
      read_counters();
      for (int i = 0; i < 5; i++)
        if (counter_now[i] - counter_mark[i] != 32'(want[i]))
          err($sformatf("%s: %s rose by %0d, expected %0d", what, names[i], counter_now[i] - counter_mark[i], want[i]));
      counter_mark = counter_now;
    endtask

    task clear_table();
      wait_idle();
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      wr_expect(A_CLEAR, 32'd1, OKAY, "CLEAR");
      forget_contexts();
      wait_ready();
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
    endtask

    // Flows A and B to E share all four entries, and P, Q, R share none. The cases that need an empty
    // directory start with a CLEAR, the others build on the residents that the case before left.
    task test_protocol();
      int set [8];
      int a;
      int b;
      int c;
      int d;
      int e;
      int p;
      int q;
      int r;
      int seg [10];
      int lane;
      int from;
      int mover [3];
      int companion [3];
      string tail [3];
      string head [3];
      int x;
      int y;
      int z;
      int v;
      int shared;
      string text;
      init_dut();
      log_on = 1'b1;
      exact_table = 1'b1;
      a = add_flow(16'h0001);
      b = add_flow(16'h2401);
      c = add_flow(16'h4801);
      d = add_flow(16'h6C01);
      e = add_flow(16'h9001);
      p = add_flow(16'h0002);
      q = add_flow(16'h0003);
      r = add_flow(16'h0004);
      set = '{a, b, c, d, e, p, q, r};
      for (int i = 0; i < 8; i++) begin
        block_indices(flow_of[set[i]]);
        for (int j = i + 1; j < 8; j++) begin
          shared = 0;
          for (int w = 0; w < 4; w++)
            if (way_index(flow_of[set[i]], w) == way_index(flow_of[set[j]], w))
              shared++;
          if (shared != ((j < 5) ? 4 : 0))
            err($sformatf("flows %04h and %04h share %0d entries", flow_of[set[i]], flow_of[set[j]], shared));
        end
      end
      mark_counters();

      // A and B in consecutive cycles, then P twice in lane 0: A is idle in lane 0 while that lane
      // cannot start a segment, so it moves to lane 1 and its restore must hit the entry that it
      // releases itself
      seg[0] = send_text(a, {z_text(14), "%7"}, T_URI, 0);
      seg[1] = send_text(b, {z_text(14), "%7"}, T_URI, 0);
      wait_idle();
      expect_lane(seg[0], 0, "move with a release: A");
      expect_lane(seg[1], 1, "move with a release: B behind A");
      seg[2] = send_text(p, z_text(64), T_BODY, 2);
      seg[3] = send_text(p, z_text(64), T_BODY, 2);
      seg[4] = send_text(a, {"a", z_text(15)}, T_URI, 0);
      wait_idle();
      expect_lane(seg[3], 0, "move with a release: second segment of P");
      expect_lane(seg[4], 1, "move with a release: A behind P");
      expect_steps("move with a release", 4, 1, 0, 0, 0);

      // B, P, Q and R one at a time, then A and B in consecutive cycles. Whether A's restore takes
      // B's slot as its victim depends on the slot count and the victim pointer. If it does, B's entry
      // is released with A's restore and B's own restore right after it must hit; else B stays.
      clear_table();
      foreach (set[i])
        restart(set[i]);
      seg[0] = send_text(b, {z_text(14), "%7"}, T_URI, 0);
      wait_idle();
      seg[1] = send_text(p, z_text(16), T_BODY, 0);
      wait_idle();
      seg[2] = send_text(q, z_text(16), T_BODY, 0);
      wait_idle();
      seg[3] = send_text(r, z_text(16), T_BODY, 0);
      wait_idle();
      for (int i = 0; i < 4; i++)
        expect_lane(seg[i], 0, "victim restored next: one flow at a time");
      seg[4] = send_text(a, z_text(16), T_BODY, 0);
      seg[5] = send_text(b, {"a", z_text(15)}, T_URI, 0);
      wait_idle();
      expect_lane(seg[4], 0, "victim restored next: A");
      lane = seg_lane(seg[5]);
      if (lane == 0) begin
        note("victim restored next: B stayed resident in lane 0");
        expect_steps("victim restored next", 5, 0, 0, 0, 0);
      end
      else begin
        note("victim restored next: B left lane 0 behind A and came back in lane 1");
        expect_lane(seg[5], 1, "victim restored next: B");
        expect_steps("victim restored next", 6, 1, 0, 0, 0);
      end

      // A alone, then P twice and A: A moves with a hit, and its pending '%' comes from the table
      clear_table();
      restart(a);
      restart(p);
      seg[0] = send_text(a, {z_text(15), "%"}, T_URI, 0);
      wait_idle();
      seg[1] = send_text(p, z_text(64), T_BODY, 1);
      seg[2] = send_text(p, z_text(64), T_BODY, 1);
      seg[3] = send_text(a, {"7a", z_text(14)}, T_URI, 0);
      wait_idle();
      expect_lane(seg[0], 0, "move alone: A");
      expect_lane(seg[2], 0, "move alone: second segment of P");
      expect_lane(seg[3], 1, "move alone: A behind P");
      expect_steps("move alone", 3, 1, 0, 0, 0);

      // With A resident in lane 1, the first segments of B to E go to lanes 0 to 3 in turn, since
      // each lane before holds one segment. B, C and D take ways 1 to 3, and E finds all four entries
      // reserved, so it is unplaced and nothing is evicted.
      restart(b);
      restart(c);
      restart(d);
      restart(e);
      seg[0] = send_text(b, {z_text(62), "%7"}, T_URI, 2);
      seg[1] = send_text(c, {z_text(63), "%"}, T_URI, 1);
      seg[2] = send_text(d, {z_text(62), "%5"}, T_URI, 0);
      seg[3] = send_text(e, z_text(16), T_BODY, 0);
      wait_idle();
      for (int i = 0; i < 4; i++)
        expect_lane(seg[i], i, "four entries reserved: first segments of B to E");
      expect_steps("four entries reserved", 4, 0, 0, 1, 0);

      // Unplaced E never moves. Q takes lane 3 while B, C and D keep lanes 0 to 2 busy, and E is
      // sent once those have drained while lane 3 cannot start a segment: a placed flow would move
      // now. E's next segment follows at once, while its last save is outstanding, and must stay too.
      restart(q);
      seg[0] = send_text(b, {"a", z_text(63)}, T_URI, 0);
      seg[1] = send_text(c, {"7a", z_text(62)}, T_URI, 0);
      seg[2] = send_text(d, {"A", z_text(63)}, T_URI, 0);
      seg[3] = send_text(q, z_text(64), T_BODY, 0);
      seg[4] = send_text(q, z_text(64), T_BODY, 0);
      seg[5] = send_text(q, z_text(64), T_BODY, 0);
      for (int i = 0; i < 3; i++)
        wait_records(seg[i]);
      cycles(12);
      seg[6] = send_text(e, z_text(16), T_BODY, 0);
      seg[7] = send_text(e, z_text(16), T_BODY, 0);
      wait_idle();
      for (int i = 0; i < 3; i++)
        expect_lane(seg[i], i, "unplaced flow stays: B, C and D");
      for (int i = 3; i < 8; i++)
        expect_lane(seg[i], 3, "unplaced flow stays: Q and E");
      if (last_record_cycle(seg[2]) + 10 > int'(seg_hs[seg[6]]) || last_record_cycle(seg[4]) < int'(seg_hs[seg[6]]) + 10)
        err("unplaced flow stays: E was not sent between the drain of lanes 0 to 2 and the end of Q's second segment");

      // four more segments of E in a row, each first beat waiting for lane 3's in_ready
      for (int i = 0; i < 4; i++)
        seg[i] = send_text(e, z_text(64), T_BODY, 1);
      wait_idle();
      for (int i = 0; i < 4; i++)
        expect_lane(seg[i], 3, "unplaced flow stays: E in a row");
      expect_steps("unplaced flow stays", 1, 0, 0, 0, 0);

      // For ways 1 to 3: a busy flow's next segment follows it into its own lane with no restore.
      // Once it is idle and the companions hold lanes 0 to 2, it moves at once to lane 3, and the
      // pending escape must come back from the table. Lane 3 is the only target, so a move never
      // displaces a later mover or a companion.
      for (int i = 0; i < 3; i++)
        companion[i] = new_flow();
      for (int i = 0; i < 3; i++)
        seg[i] = send_text(companion[i], z_text(64), T_BODY, 0);
      wait_idle();
      for (int i = 0; i < 3; i++)
        expect_lane(seg[i], i, "companions");
      expect_steps("companions", 3, 0, 0, 0, 0);
      mover[0] = b;
      mover[1] = c;
      mover[2] = d;
      tail[0] = {z_text(14), "%7"};
      tail[1] = {z_text(15), "%"};
      tail[2] = {z_text(14), "%5"};
      head[0] = {"a", z_text(15)};
      head[1] = {"7a", z_text(14)};
      head[2] = {"A", z_text(15)};
      for (int i = 0; i < 3; i++) begin
        seg[0] = send_text(mover[i], z_text(64), T_BODY, 1);
        seg[1] = send_text(mover[i], tail[i], T_URI, 0);
        wait_idle();
        from = seg_lane(seg[0]);
        expect_lane(seg[0], i, "busy flow follows: first segment");
        expect_lane(seg[1], from, "busy flow follows: second segment");
        expect_steps("busy flow follows", 0, 0, 0, 0, 0);
        if (from < 0 || from > 2)
          continue;
        for (int k = 0; k < 3; k++)
          seg[4 + k] = send_text(companion[k], z_text(64), T_BODY, 0);
        seg[3] = send_text(mover[i], head[i], T_URI, 0);
        wait_idle();
        for (int k = 0; k < 3; k++)
          expect_lane(seg[4 + k], k, "move behind a companion: companions");
        lane = seg_lane(seg[3]);
        if (lane == from)
          err($sformatf("move behind a companion: idle flow %04h stayed in lane %0d, which could not start it",
                        flow_of[mover[i]], from));
        expect_lane(seg[3], 3, "move behind a companion: the only lane that can start it");
        expect_steps("move behind a companion", 1, 1, 0, 0, 0);
      end

      // P is idle in lane 0 behind Q's segment, so it moves at once to lane 1, and its next segment
      // follows it there while it is still busy
      clear_table();
      restart(p);
      restart(q);
      seg[0] = send_text(p, z_text(16), T_BODY, 0);
      wait_idle();
      seg[1] = send_text(q, z_text(16), T_BODY, 0);
      wait_idle();
      seg[2] = send_text(q, z_text(64), T_BODY, 0);
      seg[3] = send_text(p, {z_text(11), "sel%7"}, T_URI, 0);
      seg[4] = send_text(p, {"aect", z_text(12)}, T_URI, 0);
      wait_idle();
      expect_lane(seg[1], 0, "move at once: Q");
      expect_lane(seg[2], 0, "move at once: Q's second segment");
      expect_lane(seg[3], 1, "move at once: P behind Q");
      expect_lane(seg[4], 1, "move at once: P's next segment");
      collect(seg[3]);
      note($sformatf("move at once: P's moved segment retired its first record %0d cycles after its beat",
                     west_to_east(seg_seen[0])));
      if (west_to_east(seg_seen[0]) > WEST_EAST_MAX)
        err($sformatf("move at once: P's first record %0d cycles after its beat, above %0d",
                      west_to_east(seg_seen[0]), WEST_EAST_MAX));
      expect_steps("move at once", 3, 1, 0, 0, 0);

      // BEAT BOUNDARIES
      // Escapes, a keyword and chunk framing across the beats of one segment, a held escape in front
      // of a four-beat segment, one lost-context report for a four-beat segment, and none for a new
      // flow whose later beats start at nonzero offsets.
      clear_table();
      x = new_flow();
      y = new_flow();
      z = new_flow();
      v = new_flow();
      g_off[y] = 32'd5000;
      seg[0] = send_text(x, {z_text(15), "%7a", z_text(12), "%5A", z_text(13), "sel", "ect", z_text(10), "%7"}, T_URI, 2);
      wait_idle();
      seg[1] = send_text(y, z_text(64), T_BODY, 1);
      wait_idle();
      seg[2] = send_text(x, {"a", z_text(14), "%7A", z_text(12), "%25", z_text(14), "%%7a", z_text(11), "%5"}, T_URI, 3);
      seg[3] = send_text(y, {z_text(45), "<scr", "ipt>", "SEL"}, T_BODY, 0);
      text = {"a\r\n", z_text(10), "\r\n", "14\r\n", z_text(20), "\r\n", "F\r\n", z_text(15), "\r\n", "0\r\n"};
      seg[4] = send_text(z, text, T_CHUNK, 1);
      seg[5] = send_text(v, {z_text(13), "sel", "ect", z_text(45)}, T_BODY, 2);
      seg[6] = send_text(x, {"a", z_text(15)}, T_URI, 0);
      wait_idle();
      expect_lane(seg[2], 0, "beats: X behind its first segment");
      expect_lane(seg[3], 1, "beats: Y idle behind X");
      expect_lane(seg[4], 2, "beats: new chunked flow");
      expect_lane(seg[5], 3, "beats: new flow");
      expect_lane(seg[6], 0, "beats: X's third segment");

      // chunk framing and a new flow again, alone on an idle engine, so in lane 0
      z = new_flow();
      v = new_flow();
      seg[0] = send_text(z, text, T_CHUNK, 2);
      wait_idle();
      seg[1] = send_text(v, {z_text(13), "sel", "ect", z_text(45)}, T_BODY, 1);
      wait_idle();
      expect_lane(seg[0], 0, "beats: chunked flow");
      expect_lane(seg[1], 0, "beats: new flow");
      expect_steps("beats", 7, 1, 0, 0, 1);
      flow_table_cases();
      finish_test();
    endtask

    // FLOW TABLE CORNERS
    // Four flows of a free group whose entry in the way given is at the index given.
    function bit group_at(int way, logic [7:0] index, output int flows [4]);
      logic [15:0] start;
      logic [15:0] base;
      bit free;
      start = rand32()[15:0];
      for (int k = 0; k < 65536; k++) begin
        base = start + 16'(k);
        if (way_index(base, way) != index)
          continue;
        free = 1'b1;
        for (int w = 0; w < 4; w++)
          if (index_blocked[w][way_index(base, w)] || index_use[w][way_index(base, w)] != 0)
            free = 1'b0;
        for (int t = 0; t < 4; t++)
          if (fidx[base ^ 16'(t * 16'h2400)] >= 0)
            free = 1'b0;
        if (!free)
          continue;
        block_indices(base);
        for (int t = 0; t < 4; t++)
          flows[t] = add_flow(base ^ 16'(t * 16'h2400));
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // Three flows of a group hold ways 0 to 2 in lane 0, and two more of the group come in
    // consecutive cycles. The first takes way 3, and the second must see that reservation through
    // the bypass and stay unplaced.
    task way_three_bypass();
      int g [4];
      int fifth;
      clear_table();
      new_group(g);
      if (fidx[flow_of[g[0]] ^ 16'h9000] >= 0)
        err($sformatf("way 3 bypass: flow %04h already in use", flow_of[g[0]] ^ 16'h9000));
      fifth = add_flow(flow_of[g[0]] ^ 16'h9000);
      mark_counters();
      for (int k = 0; k < 3; k++) begin
        void'(send_text(g[k], z_text(4), T_BODY, 0));
        wait_idle();
      end
      void'(send_text(g[3], z_text(4), T_BODY, 0));
      void'(send_text(fifth, z_text(4), T_BODY, 0));
      wait_idle();
      expect_steps("way 3 bypass", 5, 0, 0, 1, 0);
    endtask

    // Two groups fill all four ways in lane 0, and their entries in way 3 differ in index bit 5
    // alone. Both must stay apart, so the second group's last flow finds its entry invalid.
    task way_three_neighbours();
      int g [4];
      int h [4];
      bit found;
      clear_table();
      found = 1'b0;
      for (int tries = 0; tries < 8 && !found; tries++) begin
        new_group(g);
        found = group_at(3, way_index(flow_of[g[3]], 3) ^ 8'h20, h);
      end
      if (!found) begin
        err("way 3 neighbours: no second group found");
        return;
      end
      mark_counters();
      for (int k = 0; k < 4; k++) begin
        void'(send_text(g[k], z_text(4), T_BODY, 0));
        wait_idle();
      end
      for (int k = 0; k < 4; k++) begin
        void'(send_text(h[k], z_text(4), T_BODY, 0));
        wait_idle();
      end
      expect_steps("way 3 entries 32 apart", 8, 0, 0, 0, 0);
    endtask

    // A flow of a group in the way given stops on a percent sign while new flows arrive behind it,
    // so their restores can hold the table in the cycles in which its save is to be written. Its
    // lane is then kept busy, and its next segment moves and completes the escape from the context
    // restored out of that way. With the eight-byte head, gaps of 17 to 19 cycles hold the save.
    task held_save(int way, int gap);
      int g [4];
      int x;
      int y;
      int seg;
      string head;
      string digits;
      clear_table();
      new_group(g);
      x = g[way];
      mark_counters();
      for (int k = 0; k < way; k++) begin
        void'(send_text(g[k], z_text(4), T_BODY, 0));
        wait_idle();
      end
      head = plain_text(8);
      digits = hex2(accepting_byte(state_after(x, head)));
      void'(send_text(x, {head, "%"}, T_URI, 0));
      for (int i = 0; i < 3; i++) begin
        y = new_flow();
        void'(send_text(y, "z", T_BODY, 0));
        if (i == 0)
          beat_q[beat_q.size() - 1].gap = 8'(gap);
      end
      wait_idle();
      void'(send_text(g[0], z_text(64), T_BODY, 0));
      void'(send_text(g[0], z_text(64), T_BODY, 0));
      seg = send_text(x, {digits, plain_text(6)}, T_URI, 0);
      wait_idle();
      if (seg_lane(seg) <= 0)
        err($sformatf("held save in way %0d, gap %0d: escape completed in lane %0d", way, gap, seg_lane(seg)));
      expect_steps($sformatf("held save in way %0d, gap %0d", way, gap), way + 5, 1, 0, 0, 0);
    endtask

    // Four flows take lanes 0 to 3, then their next segments are cut so that all four end in one
    // cycle. In most rounds a new flow's one-byte segment follows in lane 0, so lane 0 has two saves
    // of different slots waiting while the other lanes are served. A round without it moves the
    // queue's write pointer, so both entries take the first of the two. Every flow of lane 0 must
    // then be idle, which a new stream on each of them shows, since a start waits for a busy flow.
    task crowded_saves();
      int p;
      int o [3];
      int lane_zero [$];
      int seg [4];
      clear_table();
      p = new_flow();
      for (int k = 0; k < 3; k++)
        o[k] = new_flow();
      mark_counters();
      seg[0] = send_text(p, "select ", T_BODY, 0);
      for (int k = 0; k < 3; k++)
        seg[k + 1] = send_text(o[k], "select ", T_BODY, 0);
      wait_idle();
      for (int k = 0; k < 4; k++)
        expect_lane(seg[k], k, "crowded saves: four flows");
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 3; k++)
          void'(send_text(o[k], z_text(22 - 2 * k), T_BODY, 0));
        void'(send_text(p, z_text(16), T_BODY, 0));
        if (r != 2) begin
          lane_zero.push_back(new_flow());
          void'(send_text(lane_zero[$], "z", T_BODY, 0));
        end
        wait_idle();
      end
      lane_zero.push_back(p);
      foreach (lane_zero[i]) begin
        new_stream(lane_zero[i], 32'd0);
        void'(send_text(lane_zero[i], "z", T_BODY, 0));
      end
      wait_idle();
      expect_steps("crowded saves", 11, 0, 0, 0, 0);
    endtask

    task flow_table_cases();
      way_three_bypass();
      way_three_neighbours();
      // gaps around the holding ones, so a shift of the save by a few cycles is still met
      for (int gap = 15; gap <= 21; gap++)
        held_save(1, gap);
      held_save(3, 18);
      crowded_saves();
    endtask

    // A new flow whose entry in the way given is at the index given, and none of whose four entries
    // any other flow uses.
    function int flow_at(int way, logic [7:0] index);
      logic [15:0] start;
      logic [15:0] flow;
      bit free;
      int fi;
      start = rand32()[15:0];
      for (int k = 0; k < 65536; k++) begin
        flow = start + 16'(k);
        if (fidx[flow] >= 0 || way_index(flow, way) != index)
          continue;
        free = 1'b1;
        for (int w = 0; w < 4; w++)
          if (index_blocked[w][way_index(flow, w)] || index_use[w][way_index(flow, w)] != 0)
            free = 1'b0;
        if (!free)
          continue;
        for (int w = 0; w < 4; w++)
          index_use[w][way_index(flow, w)]++;
        fi = add_flow(flow);
        in_unique_set[fi] = 1'b1;
        return fi;
      end
      err($sformatf("no free flow at index %0d of way %0d", index, way));
      return 0;
    endfunction

    // Flows saved at the lowest and highest indexes of way 0, where the sweep starts and ends, then
    // a core reset with ENABLE set. The sweep must open seg_ready within 270 cycles of the release,
    // and every one of those flows must come back fresh and report its lost history.
    task sweep_after_reset();
      int fi [8];
      int t;
      wait_idle();

      // The traffic before may hold any index, so a core reset empties the table and the set first.
      core_reset(4);
      wait_ready();
      forget_contexts();
      for (int i = 0; i < nflows; i++)
        in_unique_set[i] = 1'b0;
      foreach (index_use[w, i])
        index_use[w][i] = 0;

      for (int i = 0; i < 8; i++) begin
        fi[i] = flow_at(0, (i < 4) ? 8'(i) : 8'(248 + i));
        void'(send_text(fi[i], z_text(4 + i), T_BODY, 0));
        wait_idle();
      end
      core_reset(4);
      t = 0;
      while (ready_high_cycle <= release_cycle && t < 1000) begin
        @(tick);
        t++;
      end
      if (ready_high_cycle <= release_cycle)
        err("seg_ready never rose after the core reset");
      else if (ready_high_cycle - release_cycle > 270)
        err($sformatf("seg_ready rose %0d cycles after the core reset, above 270", ready_high_cycle - release_cycle));
      wait_ready();
      for (int i = 0; i < 8; i++)
        void'(send_text(fi[i], z_text(4), T_BODY, 0));
      wait_idle();
    endtask

    // TABLE WRITES
    task mixed_traffic(int flows [8], int segments, int len_max, int gap_max);
      int fi;
      for (int s = 0; s < segments; s++) begin
        fi = flows[urand(8)];
        void'(send_seg(fi, 1 + urand(len_max), (g_profile[fi] == PROFILE_URI) ? T_URI : T_BODY, gap_max));
      end
    endtask

    task test_tables();
      int f [8];
      int id;
      int wid;
      int rid;
      int pend;
      logic [1:0] r;
      logic [127:0] w;
      logic [15:0] saved;
      logic [31:0] d;
      init_dut();
      for (int i = 0; i < 8; i++) begin
        f[i] = new_flow();
        g_profile[f[i]] = (i % 2 == 0) ? PROFILE_URI : PROFILE_BODY;
      end

      // writes while enabled fail and change nothing
      mixed_traffic(f, 60, 48, 2);
      while (bytes_accepted < bytes_pushed / 3)
        @(tick);
      wr_expect(A_TT_ADDR, 32'h100, OKAY, "TT_ADDR while enabled");
      rd_expect(A_TT_ADDR, 32'h100, 32'h3FF, OKAY, "TT_ADDR read back");
      saved = tt[0][14];
      tt[0][14] = {1'b1, 6'h3E, 9'd0};
      w = tt_word(0, 1);
      tt[0][14] = saved;
      for (int p = 0; p < 4; p++)
        wr_expect(A_TT_DATA + 16'(4 * p), w[32 * p +: 32], SLVERR, "TT_DATA while enabled");
      d = class_word(14);
      d[7:4] = 4'd1;
      wr_expect(A_CLASS_MAP + 16'(4 * 14), d, SLVERR, "CLASS_MAP while enabled");
      wr_expect(A_CLEAR, 32'd1, SLVERR, "CLEAR while enabled");

      // register map
      rd_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY, "ID");
      rd_expect(16'h0030, 32'd0, 32'd0, SLVERR, "unmapped read");
      rd_expect(16'h1000, 32'd0, 32'd0, SLVERR, "unmapped read");
      wr_expect(16'h0104, 32'd0, SLVERR, "unmapped write");
      axi_write(A_CTRL, 32'd0, 4'h1, r);
      if (r != SLVERR)
        err("CTRL write with a partial strobe did not fail");
      rd_expect(A_CTRL, 32'd1, 32'h1, OKAY, "CTRL after a partial write");
      rd_expect(A_CLASS_MAP + 16'h8, 32'd0, 32'hFFFF_FFFF, OKAY, "write-only CLASS_MAP");
      rd_expect(A_TT_DATA + 16'h4, 32'd0, 32'hFFFF_FFFF, OKAY, "write-only TT_DATA");
      rd_expect(A_CLEAR, 32'd0, 32'hFFFF_FFFF, OKAY, "write-only CLEAR");
      wid = axi_submit(2'd2, A_TT_ADDR, 32'h2A5, 4'hF, A_TT_ADDR);
      rid = (wid + 1) % NIDS;
      axi_wait(wid);
      axi_wait(rid);
      if (ax_resp[wid] != OKAY || ax_resp[rid] != OKAY || ax_data[rid][9:0] != 10'h2A5)
        err($sformatf("write and read of TT_ADDR together: read %08h, expected the written 2A5", ax_data[rid]));
      if (ax_t_resp[rid] < ax_t_resp[wid])
        err("read answered before the write offered with it");
      wait_sent();

      // after disable a write waits for the drain, then takes effect
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      pend = pending_records();
      cmap[8'h71] = 4'd1;
      d = class_word(14);
      id = axi_submit(2'd1, A_CLASS_MAP + 16'(4 * 14), d, 4'hF, 16'd0);
      axi_wait(id);
      cycles(2);
      if (ax_resp[id] != OKAY)
        err("CLASS_MAP write after disable failed");
      if (pending_records() != 0)
        err($sformatf("CLASS_MAP write completed with %0d records still in the lanes", pending_records()));
      if (pend == 0)
        note("lanes were already drained at the disable");
      else
        note($sformatf("CLASS_MAP write waited %0d cycles for %0d records", ax_t_resp[id] - ax_t_addr[id], pend));
      tt[0][14] = {1'b1, 6'h3E, 9'd0};
      write_tt_word(0, 1, OKAY);
      wr_expect(A_CLEAR, 32'd1, OKAY, "CLEAR after disable");
      forget_contexts();
      wait_ready();
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      mixed_traffic(f, 40, 48, 2);
      wait_idle();

      // a write still waiting for the drain when rst_n asserts fails
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      saved = tt[0][1];
      tt[0][1] = 16'h0000;
      w = tt_word(0, 0);
      tt[0][1] = saved;
      wr_expect(A_TT_ADDR, 32'h000, OKAY, "TT_ADDR");
      for (int p = 0; p < 3; p++)
        wr_expect(A_TT_DATA + 16'(4 * p), w[32 * p +: 32], OKAY, "TT_DATA staging");
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      for (int r2 = 0; r2 < 4; r2++)
        for (int i = 0; i < 8; i++)
          void'(send_seg(f[i], 64, (g_profile[f[i]] == PROFILE_URI) ? T_URI : T_BODY, 0));
      wait_sent();
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      id = axi_submit(2'd1, A_TT_DATA + 16'hC, w[127:96], 4'hF, 16'd0);
      while (!ax_done[id] && !(wr_act && wr_id == id && aw_ok))
        @(tick);
      cycles(6);
      if (ax_done[id])
        err($sformatf("TT_DATA3 after disable completed with %0d records still expected", pending_records()));
      else if (pending_records() == 0)
        note("lanes drained before rst_n; pending write not exercised");
      core_reset(16);
      axi_wait(id);
      if (ax_resp[id] != SLVERR)
        err("TT_DATA3 write pending when rst_n asserted did not complete with SLVERR");
      wait_ready();
      rd_expect(A_CTRL, 32'd0, 32'h1, OKAY, "CTRL kept by rst_n");
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      mixed_traffic(f, 40, 48, 2);
      wait_idle();
      class_map_walk();
      finish_test();
    endtask

    // CLASS MAP WORDS ONE AT A TIME
    // Each byte value reaches the class map unless case folding changes it first.
    function bit seen_by_map(int b);
      return b < 'h41 || b > 'h5A;
    endfunction

    function bit word_differs(int k, logic [3:0] word [8]);
      for (int j = 0; j < 8; j++)
        if (seen_by_map(8 * k + j) && cmap[8 * k + j] != word[j])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit word_seen(int k);
      for (int j = 0; j < 8; j++)
        if (seen_by_map(8 * k + j))
          return 1'b1;
      return 1'b0;
    endfunction

    // Every byte value that reaches the class map, through each of four flows in four lanes.
    task class_probe(int probe [4]);
      int n;
      for (int i = 0; i < 4; i++)
        for (int b = 0; b < 256; b++)
          if (seen_by_map(b))
            g_text[probe[i]].push_back(8'(b));
      n = g_text[probe[0]].size();
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 4; i++)
          void'(send_seg(probe[i], (n + 3 - k) / 4, T_BODY, 0));
      wait_idle();
    endtask

    // State 0 accepts every class with a rule of its own and stays, so each byte's record gives its
    // class. Each word is then rewritten alone with a value that no other word holds, and every class
    // is checked after each write, so a write that reaches another word shows.
    task class_map_walk();
      int probe [4];
      logic [3:0] word [8];
      bit clash;
      int tries;
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      for (int c = 0; c < 16; c++)
        tt[0][c] = {1'b1, 6'(16 + c), 9'd0};
      write_tt_word(0, 0, OKAY);
      write_tt_word(0, 1, OKAY);
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      for (int i = 0; i < 4; i++)
        probe[i] = new_flow();
      class_probe(probe);
      for (int k = 0; k < 32; k++) begin
        tries = 0;
        do begin
          for (int j = 0; j < 8; j++)
            word[j] = rand32()[3:0];
          clash = word_seen(k) && !word_differs(k, word);
          for (int m = 0; m < 32; m++)
            if (m != k && word_seen(m) && !word_differs(m, word))
              clash = 1'b1;
          tries++;
        end while (clash && tries < 100);
        wr_expect(A_CTRL, 32'd0, OKAY, "disable");
        for (int j = 0; j < 8; j++)
          cmap[8 * k + j] = word[j];
        write_class_word(k, OKAY);
        wr_expect(A_CTRL, 32'd1, OKAY, "enable");
        class_probe(probe);
      end
    endtask

    // RESETS
    task start_mixed(int n, output int flows [12]);
      for (int i = 0; i < n; i++) begin
        flows[i] = new_flow();
        g_profile[flows[i]] = i % 3;
      end
    endtask

    task profile_traffic(int flows [12], int n, int segments, int len_min, int len_max, int gap_max);
      int fi;
      logic [1:0] typ;
      for (int s = 0; s < segments; s++) begin
        fi = flows[urand(n)];
        case (g_profile[fi])
          PROFILE_URI: typ = T_URI;
          PROFILE_CHUNK: typ = T_CHUNK;
          default: typ = (urand(2) == 0) ? T_BODY : T_OTHER;
        endcase
        void'(send_seg(fi, len_min + urand(len_max - len_min + 1), typ, gap_max));
      end
    endtask

    task test_core_reset();
      int f [12];
      int id;
      int id_count;
      int id_ctrl;
      int id_status;
      int id_after;
      bit pending;
      logic [31:0] d;
      int dense [4];
      int full;
      init_dut();

      // rst_n asserts while every lane retires a record each cycle, and records resume right after
      for (int i = 0; i < 4; i++)
        dense[i] = new_flow();
      for (int r = 0; r < 6; r++)
        for (int i = 0; i < 4; i++)
          void'(send_text(dense[i], z_text(64), T_BODY, 0));
      full = 0;
      while (full < 8) begin
        @(tick);
        full = (match_valid === 4'hF) ? full + 1 : 0;
      end
      core_reset(6);
      wait_ready();
      wait_idle();

      start_mixed(12, f);
      profile_traffic(f, 12, 160, 16, 64, 2);
      while (bytes_accepted < bytes_pushed * 2 / 5)
        @(tick);

      // a counter read in flight as rst_n asserts
      id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_BYTES);
      while (!ax_done[id] && !(rd_act && rd_id == id && ar_ok))
        @(tick);
      pending = !ax_done[id];
      rst_req = 1'b0;
      cycles(6);
      id_count = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_MATCH);
      id_ctrl = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_CTRL);
      id_status = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_STATUS);
      axi_wait(id);
      axi_wait(id_count);
      axi_wait(id_ctrl);
      axi_wait(id_status);
      if (rst_hist[0] != 1'b0)
        err("accesses during rst_n took longer than the reset");
      if (!(have_cur || beat_q.size() > 0))
        err("no segment offered as rst_n ends");
      rst_req = 1'b1;
      while (rst_hist[0] != 1'b1)
        @(tick);
      id_after = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_RESTORE);
      axi_wait(id_after);
      rd_expect(A_STATUS, 32'h4, 32'h5, OKAY, "STATUS during the sweep");
      wr_expect(A_CLEAR, 32'd1, SLVERR, "CLEAR during the sweep");
      // z to class 0 would silence every z record if it took effect
      d = class_word(15);
      d[11:8] = 4'd0;
      wr_expect(A_CLASS_MAP + 16'(4 * 15), d, SLVERR, "CLASS_MAP during the sweep");
      note($sformatf("counter read %s when rst_n asserted: response %0d", pending ? "pending" : "done", ax_resp[id]));
      axi_wait(id_count);
      if (ax_resp[id_count] != SLVERR)
        err("counter read during rst_n did not fail");
      axi_wait(id_ctrl);
      if (ax_resp[id_ctrl] != OKAY || ax_data[id_ctrl][0] != 1'b1)
        err($sformatf("CTRL read during rst_n: response %0d data %08h, expected OKAY with ENABLE", ax_resp[id_ctrl],
                      ax_data[id_ctrl]));
      axi_wait(id_status);
      if (ax_resp[id_status] != OKAY || ax_data[id_status][0] != 1'b0)
        err($sformatf("STATUS read during rst_n: response %0d data %08h, expected READY clear", ax_resp[id_status],
                      ax_data[id_status]));
      axi_wait(id_after);
      if (ax_resp[id_after] != SLVERR)
        err("counter read in the first cycle after rst_n did not fail");
      note($sformatf("first access after rst_n: address accepted %0d cycles after the release",
                     ax_t_addr[id_after] - release_cycle));
      wait_ready();
      profile_traffic(f, 12, 80, 16, 64, 2);
      sweep_after_reset();
      loader_reset_sweep();
      finish_test();
    endtask

    // TABLE WRITE AGAINST A CORE RESET
    // The table loader raises its write to the lanes a few edges after the address, so rst_n is
    // first sampled low at each edge of that window in turn. A write answered SLVERR must leave the
    // word as it was, and one answered OKAY must have written it.
    task reset_both();
      rst_req = 1'b0;
      axi_rst_req = 1'b0;
      cycles(10);
      rst_req = 1'b1;
      axi_rst_req = 1'b1;
      while (rst_hist[0] != 1'b1 || axi_rst_hist[0] != 1'b1)
        @(tick);
      wait_ready();
    endtask

    task write_tt_model(int state, int half);
      logic [127:0] w;
      w = tt_word(state, half);
      wr_expect(A_TT_ADDR, {22'd0, state[8], half[0], state[7:0]}, OKAY, "TT_ADDR");
      for (int p = 0; p < 4; p++)
        wr_expect(A_TT_DATA + 16'(4 * p), w[32 * p +: 32], OKAY, "TT_DATA");
    endtask

    task write_under_reset(logic [15:0] a, logic [31:0] d, int offset, output logic [1:0] resp);
      int id;
      id = axi_submit(2'd1, a, d, 4'hF, 16'd0);
      while (!(wr_act && wr_id == id && aw_hs))
        @(tick);
      // the address is taken at the next edge, and rst_n set now is first sampled there
      cycles(offset);
      rst_req = 1'b0;
      cycles(6);
      rst_req = 1'b1;
      axi_wait(id);
      resp = ax_resp[id];
      note($sformatf("write %04h with rst_n first low %0d edges after its address: %s, response %0d edges after it", a,
                     offset, (resp == OKAY) ? "OKAY" : "SLVERR", ax_t_resp[id] - ax_t_addr[id]));
      while (rst_hist[0] != 1'b1)
        @(tick);
      if (int'(assert_cycle - ax_t_addr[id]) != offset)
        err($sformatf("bench error: rst_n first sampled low %0d edges after the address, meant %0d",
                      assert_cycle - ax_t_addr[id], offset));
      wait_ready();
    endtask

    task check_probe(int seg, string want, string other, string what);
      string seen;
      seen = records_of(seg);
      if (seen != want)
        err($sformatf("%s: records%s, expected%s%s", what, seen, want,
                      (seen == other) ? ", so the write's effect does not follow its response" : ""));
    endtask

    task loader_reset_sweep();
      int probe;
      int k;
      int half;
      int seg;
      string text;
      string old_records;
      string new_records;
      string what;
      logic [3:0] old_word [8];
      logic [15:0] old_half [8];
      logic [31:0] d;
      logic [127:0] w;
      logic [1:0] resp;
      wait_idle();
      log_on = 1'b1;
      probe = new_flow();

      // state 0 accepts every class with a rule of its own, so each record shows its byte's class
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      for (int c = 0; c < 16; c++)
        tt[0][c] = {1'b1, 6'(16 + c), 9'd0};
      k = 15;
      text = "";
      for (int j = 0; j < 8; j++)
        text = $sformatf("%s%c", text, 8'(8 * k + j));

      // CLASS_MAP15 against rst_n
      for (int offset = 0; offset <= 12; offset++) begin
        reset_both();
        write_tt_model(0, 0);
        write_tt_model(0, 1);
        write_class_word(k, OKAY);
        restart(probe);
        old_records = model_records('0, text, T_BODY, 32'd0);
        for (int j = 0; j < 8; j++) begin
          old_word[j] = cmap[8 * k + j];
          cmap[8 * k + j] = old_word[j] ^ 4'h8;
        end
        new_records = model_records('0, text, T_BODY, 32'd0);
        d = class_word(k);
        for (int j = 0; j < 8; j++)
          cmap[8 * k + j] = old_word[j];
        write_under_reset(A_CLASS_MAP + 16'(4 * k), d, offset, resp);
        if (resp == OKAY)
          for (int j = 0; j < 8; j++)
            cmap[8 * k + j] = old_word[j] ^ 4'h8;
        wr_expect(A_CTRL, 32'd1, OKAY, "enable");
        seg = send_str(probe, text, T_BODY);
        wait_idle();
        what = $sformatf("CLASS_MAP%0d write with rst_n %0d edges after its address, answered %s", k, offset,
                         (resp == OKAY) ? "OKAY" : "SLVERR");
        if (resp == OKAY)
          check_probe(seg, new_records, old_records, what);
        else
          check_probe(seg, old_records, new_records, what);
        wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      end

      // TT_DATA3 of state 0 against rst_n, on the half that holds the class of z
      half = int'(cmap[8'h7A][3]);
      for (int offset = 0; offset <= 12; offset++) begin
        reset_both();
        write_class_word(k, OKAY);
        write_tt_model(0, 1 - half);
        write_tt_model(0, half);
        restart(probe);
        old_records = model_records('0, text, T_BODY, 32'd0);
        for (int c = 0; c < 8; c++) begin
          old_half[c] = tt[0][8 * half + c];
          tt[0][8 * half + c][14:9] = old_half[c][14:9] ^ 6'h20;
        end
        new_records = model_records('0, text, T_BODY, 32'd0);
        w = tt_word(0, half);
        for (int c = 0; c < 8; c++)
          tt[0][8 * half + c] = old_half[c];
        for (int p = 0; p < 3; p++)
          wr_expect(A_TT_DATA + 16'(4 * p), w[32 * p +: 32], OKAY, "TT_DATA");
        write_under_reset(A_TT_DATA + 16'hC, w[127:96], offset, resp);
        if (resp == OKAY)
          for (int c = 0; c < 8; c++)
            tt[0][8 * half + c][14:9] = old_half[c][14:9] ^ 6'h20;
        wr_expect(A_CTRL, 32'd1, OKAY, "enable");
        seg = send_str(probe, text, T_BODY);
        wait_idle();
        what = $sformatf("TT_DATA3 write with rst_n %0d edges after its address, answered %s", offset,
                         (resp == OKAY) ? "OKAY" : "SLVERR");
        if (resp == OKAY)
          check_probe(seg, new_records, old_records, what);
        else
          check_probe(seg, old_records, new_records, what);
        wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      end
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
    endtask

    // Four flows keep every lane busy with 64-byte segments of z, one record a byte, while ENABLE falls
    // and a core-side write waits for the drain. axi_rst_n asserts four cycles after the write's
    // address is taken, so the write is cancelled and its response dropped.
    task cancelled_write(logic [15:0] address, logic [31:0] data, string what);
      int busy [4];
      int id;
      for (int i = 0; i < 4; i++)
        busy[i] = new_flow();
      for (int r = 0; r < 2; r++)
        for (int i = 0; i < 4; i++)
          void'(send_text(busy[i], z_text(64), T_BODY, 0));
      wait_sent();
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      id = axi_submit(2'd1, address, data, 4'hF, 16'd0);
      while (!ax_done[id] && !(wr_act && wr_id == id && aw_ok))
        @(tick);
      cycles(4);
      if (pending_records() == 0)
        err($sformatf("%s: lanes drained before axi_rst_n", what));
      axi_rst_req = 1'b0;
      while (axi_rst_hist[0] != 1'b0)
        @(tick);
      cycles(8);
      axi_rst_req = 1'b1;
      while (axi_rst_hist[0] != 1'b1)
        @(tick);
      if (!ax_abort[id])
        err($sformatf("%s: write answered before axi_rst_n", what));
      wait_status_idle();
      rd_expect(A_STATUS, 32'h3, 32'h7, OKAY, {what, ": STATUS after the drain"});

      // the busy flows continue with no lost-context report
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      for (int i = 0; i < 4; i++)
        void'(send_text(busy[i], z_text(16), T_BODY, 0));
      wait_idle();
    endtask

    // Bytes 0 to 7 step in state 0 with class 0, which emits nothing, so any record shows a change.
    task low_bytes_probe();
      int probe;
      probe = new_flow();
      for (int b = 0; b < 8; b++)
        g_text[probe].push_back(8'(b));
      void'(send_seg(probe, 8, T_BODY, 0));
      wait_idle();
    endtask

    task cancelled_writes();
      logic [127:0] word;

      // class map word 0 to class 1, whose every byte gives rule 3F
      cancelled_write(A_CLASS_MAP, 32'h1111_1111, "CLASS_MAP0 across axi_rst_n");
      low_bytes_probe();

      // a sweep would make every cached flow fresh
      cancelled_write(A_CLEAR, 32'd1, "CLEAR across axi_rst_n");

      // state 0, class 0 staged to emit rule 30, then TT_DATA3 cancelled
      word = tt_word(0, 0);
      word[15:0] = {1'b1, 6'h30, 9'd0};
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      wait_status_idle();
      wr_expect(A_TT_ADDR, 32'd0, OKAY, "TT_ADDR");
      for (int p = 0; p < 3; p++)
        wr_expect(A_TT_DATA + 16'(4 * p), word[32 * p +: 32], OKAY, "TT_DATA staged");
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      cancelled_write(A_TT_DATA + 16'hC, word[127:96], "TT_DATA3 across axi_rst_n");
      low_bytes_probe();
    endtask

    task test_axi_reset();
      int f [12];
      int id;
      int id_ctrl;
      int slow;
      logic [31:0] d;
      init_dut();
      start_mixed(12, f);
      profile_traffic(f, 12, 100, 16, 64, 2);

      // a segment with slow beats is still open when axi_rst_n clears ENABLE
      slow = send_seg(f[1], 64, T_BODY, 0);
      for (int k = 1; k <= 3; k++)
        beat_q[beat_q.size() - k].gap = 8'd12;
      profile_traffic(f, 12, 60, 16, 64, 2);
      wr_expect(A_TT_ADDR, 32'h155, OKAY, "TT_ADDR");
      while (seg_hs[slow] == 0)
        @(tick);

      // a read in flight is dropped by axi_rst_n; one offered during it is served after
      id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_BYTES);
      while (!ax_done[id] && !(rd_act && rd_id == id && ar_ok))
        @(tick);
      axi_rst_req = 1'b0;
      while (axi_rst_hist[0] != 1'b0)
        @(tick);
      id_ctrl = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, A_CTRL);
      cycles(8);
      axi_rst_req = 1'b1;
      axi_wait(id_ctrl);
      if (ax_resp[id_ctrl] != OKAY || ax_data[id_ctrl][0] != 1'b0)
        err($sformatf("CTRL after axi_rst_n: response %0d data %08h, expected 0", ax_resp[id_ctrl], ax_data[id_ctrl]));
      note($sformatf("read offered during axi_rst_n accepted %0d cycles after its release",
                     ax_t_addr[id_ctrl] - axi_release_cycle));
      if (!ax_abort[id])
        note("counter read completed before axi_rst_n");
      rd_expect(A_TT_ADDR, 32'h0, 32'h3FF, OKAY, "TT_ADDR after axi_rst_n");

      // lanes drain with ENABLE low
      if (seg_open)
        cycles(600);
      else
        wait_status_idle();
      if (have_cur && cur.seg == 32'(slow))
        note($sformatf("seg_ready fell %0d cycles after axi_rst_n, open segment left waiting", ready_high_cycle + 1 - en_off_cycle));
      else
        note($sformatf("seg_ready fell %0d cycles after axi_rst_n, after the open segment", ready_high_cycle + 1 - en_off_cycle));
      if (pending_records() != 0)
        err($sformatf("%0d records of accepted bytes missing after axi_rst_n", pending_records()));
      rd_value(A_BYTES, d);
      if (d != m_bytes)
        err($sformatf("CNT_BYTES %0d after the drain, expected %0d", d, m_bytes));
      rd_expect(A_STATUS, 32'h1, 32'h5, OKAY, "STATUS after axi_rst_n");
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      cancelled_writes();
      profile_traffic(f, 12, 80, 16, 64, 2);
      finish_test();
    endtask

    // RANDOM TRAFFIC
    bit reader_stop;
    bit reader_pause;
    bit reader_busy;
    bit reader_restart;

    task random_reader();
      logic [31:0] last [8];
      logic [15:0] a;
      int k;
      int id;
      logic [31:0] v;
      for (int i = 0; i < 8; i++)
        last[i] = 32'd0;
      while (!reader_stop) begin
        cycles(20 + urand(150));
        if (reader_restart) begin
          for (int i = 0; i < 8; i++)
            last[i] = 32'd0;
          reader_restart = 1'b0;
        end
        if (reader_pause || reader_stop)
          continue;
        reader_busy = 1'b1;
        k = urand(8);
        a = (k == 7) ? A_STATUS : A_RESTORE + 16'(4 * k);
        id = axi_submit(2'd0, 16'd0, 32'd0, 4'h0, a);
        axi_wait(id);
        reader_busy = 1'b0;
        v = ax_data[id];
        if (ax_resp[id] != OKAY) begin
          err($sformatf("read %04h during traffic failed", a));
          continue;
        end
        if (k == 7) begin
          if (v[0] != 1'b1 || v[2] != 1'b0)
            err($sformatf("STATUS %08h during traffic", v));
          continue;
        end
        if (v < last[k])
          err($sformatf("counter %04h went from %0d to %0d", a, last[k], v));
        last[k] = v;
        case (a)
          A_EVICT, A_UNPLACED: if (v != 0) err($sformatf("counter %04h is %0d with flows that never compete", a, v));
          A_BYTES: if (v > m_bytes) err($sformatf("CNT_BYTES %0d above the %0d bytes accepted", v, m_bytes));
          A_MATCH: if (v > m_matches || v < ax_snap_match[id])
            err($sformatf("CNT_MATCH %0d outside %0d to %0d", v, ax_snap_match[id], m_matches));
          A_LOST: if (v > m_lost || v < ax_snap_lost[id])
            err($sformatf("CNT_LOST %0d outside %0d to %0d", v, ax_snap_lost[id], m_lost));
          default: ;
        endcase
      end
    endtask

    task random_segments(int flows [48], int n, int count);
      int fi;
      int len;
      logic [1:0] typ;
      for (int s = 0; s < count; s++) begin
        fi = flows[urand(n)];
        if (urand(30) == 0)
          new_stream(fi, (urand(2) == 0) ? 32'd0 : rand32());
        len = (urand(4) == 0) ? 64 : 1 + urand(64);
        case (g_profile[fi])
          PROFILE_URI: typ = T_URI;
          PROFILE_CHUNK: typ = T_CHUNK;
          PROFILE_BODY: typ = (urand(3) == 0) ? T_OTHER : T_BODY;
          default: begin
            // a held escape is completed by a URI segment, or put back in front of another type
            if (g_ctx[fi].esc != 2'd0 && urand(3) == 0)
              typ = T_URI;
            else
              typ = 2'(urand(4));
          end
        endcase
        void'(send_seg(fi, len, typ, 3));
        if (urand(10) == 0)
          while (beat_q.size() > 4)
            @(tick);
      end
    endtask

    // Few flows first, so each has long runs of its own, then all of them; a flow table clear and a
    // core reset in mid-traffic between the phases.
    task test_random();
      int f [48];
      int n;
      init_dut();
      n = 40;
      for (int i = 0; i < n; i++) begin
        f[i] = new_flow();
        case (urand(10))
          0, 1, 2: g_profile[f[i]] = PROFILE_URI;
          3, 4: g_profile[f[i]] = PROFILE_BODY;
          5, 6: g_profile[f[i]] = PROFILE_CHUNK;
          default: g_profile[f[i]] = PROFILE_MIXED;
        endcase
        if (urand(5) == 0)
          g_off[f[i]] = rand32();
      end
      g_off[f[0]] = 32'hFFFF_FF00;
      for (int i = 1; i < 4; i++)
        g_profile[f[i]] = PROFILE_MIXED;
      for (int i = 0; i < n; i++)
        if (g_profile[f[i]] == PROFILE_CHUNK) begin
          put_chunk(f[i], "3\r\nabc\r\n1fFfFfFf0\r\n");
          break;
        end
      fork
        random_reader();
      join_none
      random_segments(f, 12, 220);

      // flow table clear
      reader_pause = 1'b1;
      while (reader_busy)
        @(tick);
      wait_sent();
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      wr_expect(A_CLEAR, 32'd1, OKAY, "CLEAR");
      forget_contexts();
      wait_ready();
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");
      reader_pause = 1'b0;
      random_segments(f, n, 200);

      // core reset in mid-traffic
      reader_pause = 1'b1;
      while (reader_busy)
        @(tick);
      random_segments(f, n, 40);
      core_reset(4 + urand(30));
      reader_restart = 1'b1;
      wait_ready();
      reader_pause = 1'b0;

      random_segments(f, 12, 160);
      wait_sent();
      reader_stop = 1'b1;
      while (reader_busy)
        @(tick);
      note($sformatf("%0d escapes split across segments, %0d put back in front of another type, %0d new streams started",
                     split_escapes, escapes_put_back, streams_started));
      if (split_escapes < 5)
        err("random traffic split fewer than five escapes across segments");
      if (escapes_put_back == 0)
        err("random traffic put back no held escape in front of another type");
      finish_test();
    endtask

    // RECORDS AS TEXT
    // A segment's records as seen, or as the model gives them from a context, as " rule@offset" each.
    function string records_of(int seg);
      string r;
      r = "";
      foreach (seen_log[i])
        if (seen_log[i].seg == 32'(seg))
          r = {r, $sformatf(" %02h@%0d", seen_log[i].rule, seen_log[i].offset)};
      return r;
    endfunction

    function string model_run(inout ctx_t c, input string s, input logic [1:0] typ, input logic [31:0] offset);
      string r;
      int n;
      logic [2:0][7:0] chars;
      logic [2:0][31:0] offs;
      logic [15:0] t;
      logic [7:0] bytes [$];
      logic [31:0] where [$];
      r = "";
      if (typ != T_URI && c.esc != 2'd0) begin
        bytes.push_back(8'h25);
        where.push_back(c.esc_off);
        if (c.esc == 2'd2) begin
          bytes.push_back(c.hex);
          where.push_back(c.esc_off + 32'd1);
        end
        c.esc = 2'd0;
      end
      for (int i = 0; i < s.len(); i++) begin
        bytes.push_back(s[i]);
        where.push_back(offset + 32'(i));
      end
      foreach (bytes[i]) begin
        norm_byte(c, bytes[i], where[i], typ, n, chars, offs);
        for (int k = 0; k < n; k++) begin
          t = tt[c.dfa][cmap[chars[k]]];
          c.dfa = t[8:0];
          if (t[15])
            r = {r, $sformatf(" %02h@%0d", t[14:9], offs[k])};
        end
      end
      return r;
    endfunction

    function string model_records(ctx_t c, string s, logic [1:0] typ, logic [31:0] offset);
      return model_run(c, s, typ, offset);
    endfunction

    task expect_records(int seg, string want, string what);
      string seen;
      seen = records_of(seg);
      if (seen != want)
        err($sformatf("%s: records%s, expected%s", what, seen, want));
    endtask

    // Every part of the old context that differs from a fresh one must change the records of the
    // next segment, or the test could not see that part come back.
    function void expect_sensitive(ctx_t old, string s, logic [1:0] typ, logic [31:0] offset, string what);
      ctx_t c;
      string fresh;
      fresh = model_records('0, s, typ, offset);
      if (old.dfa != 9'd0) begin
        c = '0;
        c.dfa = old.dfa;
        if (model_records(c, s, typ, offset) == fresh)
          err($sformatf("%s: the next segment does not show the old DFA state", what));
      end
      if (old.esc != 2'd0) begin
        c = '0;
        c.esc = old.esc;
        c.hex = old.hex;
        c.esc_off = old.esc_off;
        if (model_records(c, s, typ, offset) == fresh)
          err($sformatf("%s: the next segment does not show the old pending escape", what));
      end
      if (old.cst != 3'd0 || old.count != 24'd0) begin
        c = '0;
        c.cst = old.cst;
        c.count = old.count;
        if (model_records(c, s, typ, offset) == fresh)
          err($sformatf("%s: the next segment does not show the old chunk state", what));
      end
    endfunction

    // Sixteen new flows one at a time on an idle engine all go to lane 0 and take every one of its
    // slots, so each flow cached there before is saved to the flow table and released.
    task push_out(string what);
      int fi;
      int seg;
      for (int i = 0; i < 16; i++) begin
        fi = new_flow();
        seg = send_text(fi, "z", T_BODY, 0);
        wait_idle();
        expect_lane(seg, 0, {what, ": filler"});
      end
      expect_steps({what, ": fillers"}, 16, 0, 0, 0, 0);
    endtask

    // NEW STREAM ON A HANDLE
    // The old stream ends six bytes into a chunk of ten, after "sel", with "%7" held, and the new
    // stream's first segment would show each of these if it came back.
    localparam int START_RESIDENT = 0;
    localparam int START_EVICTED = 1;
    localparam int START_BUSY = 2;
    localparam int START_MOVED = 3;

    task start_case(string name, int how);
      int h;
      int p;
      int seg [8];
      int lane;
      logic [31:0] base;
      ctx_t old;
      string old_chunk;
      string new_first;
      string new_second;
      string new_third;
      old_chunk = {"a\r\n", "zzzsel"};
      new_first = {"8\r\n", "ectzzzzz", "\r\n"};
      new_second = {"3\r\n", "sel"};
      new_third = {"\r\n", "3\r\n", "ect", "\r\n"};
      base = 32'(1000 * (how + 1));
      h = new_flow();

      // old stream
      if (how == START_BUSY) begin
        seg[0] = send_text(h, z_text(4), T_BODY, 0);
        wait_idle();
        expect_steps({name, ": first segment"}, 1, 0, 0, 0, 0);
        seg[0] = send_text(h, z_text(64), T_BODY, 0);
        seg[1] = send_text(h, z_text(64), T_BODY, 1);
      end
      if (how == START_MOVED) begin
        p = new_flow();
        seg[0] = send_text(p, "zz", T_BODY, 0);
        wait_idle();
        expect_steps({name, ": companion"}, 1, 0, 0, 0, 0);
      end
      seg[2] = send_text(h, old_chunk, T_CHUNK, 0);
      seg[3] = send_text(h, "%7", T_URI, 0);
      if (how != START_BUSY) begin
        wait_idle();
        expect_records(seg[2], " 3f@3 3f@4 3f@5", {name, ": old stream"});
        expect_steps({name, ": old stream"}, 1, 0, 0, 0, 0);
      end
      old = '0;
      void'(model_run(old, old_chunk, T_CHUNK, 32'd0));
      void'(model_run(old, "%7", T_URI, 32'd9));
      if (old.dfa == 9'd0 || old.esc != 2'd2 || old.cst != CS_DATA || old.count != 24'd4)
        err($sformatf("%s: old stream does not end inside a pattern, an escape and a chunk", name));
      expect_sensitive(old, new_first, T_CHUNK, base, name);
      lane = seg_lane(seg[2]);
      if (how == START_EVICTED)
        push_out(name);
      if (how == START_MOVED)
        void'(send_text(p, z_text(64), T_BODY, 0));

      // new stream
      new_stream(h, base);
      seg[4] = send_text(h, new_first, T_CHUNK, 0);
      if (how != START_BUSY)
        wait_idle();
      seg[5] = send_text(h, new_second, T_CHUNK, 0);
      if (how == START_EVICTED) begin
        wait_idle();
        expect_steps({name, ": start"}, 1, 0, 0, 0, 0);
        push_out(name);
      end
      seg[6] = send_text(h, new_third, T_CHUNK, 0);
      wait_idle();
      if (how == START_BUSY) begin
        expect_records(seg[2], " 3f@135 3f@136 3f@137", {name, ": old stream"});
        lane = seg_lane(seg[0]);
        for (int i = 1; i < 7; i++)
          if (i != 3 && i != 5)
            expect_lane(seg[i], lane, {name, ": old and new stream in their lane"});
      end
      expect_records(seg[4], $sformatf(" 3f@%0d 3f@%0d 3f@%0d 3f@%0d 3f@%0d", base + 6, base + 7, base + 8, base + 9,
                                       base + 10), {name, ": first segment of the new stream"});
      expect_records(seg[5], "", {name, ": second segment of the new stream"});
      expect_records(seg[6], $sformatf(" 15@%0d", base + 26), {name, ": pattern across the new stream's segments"});
      case (how)
        START_RESIDENT: begin
          expect_lane(seg[4], lane, {name, ": start in the flow's own lane"});
          expect_lane(seg[6], lane, {name, ": rest of the new stream"});
          expect_steps({name, ": start"}, 1, 0, 0, 0, 0);
        end
        START_EVICTED: expect_steps({name, ": new stream restored from the table"}, 1, 1, 0, 0, 0);
        START_BUSY: expect_steps({name, ": start behind the old stream"}, 1, 0, 0, 0, 0);
        default: begin
          if (seg_lane(seg[4]) == lane || seg_lane(seg[4]) < 0)
            err($sformatf("%s: start stayed in lane %0d, which could not start it", name, lane));
          expect_lane(seg[6], seg_lane(seg[4]), {name, ": rest of the new stream"});
          expect_steps({name, ": start into another lane"}, 1, 0, 0, 0, 0);
        end
      endcase
    endtask

    // RESERVED ENTRY
    // V is placed in way 0 and pushed out of its lane, and three flows of its group hold ways 1 to 3
    // from lanes 1 to 3. A then evicts V, and V, sent right behind A, must miss on its own tag.
    task reserved_case();
      int g [4];
      int a;
      int v;
      int x;
      int seg [8];
      logic [15:0] flow;
      clear_table();
      new_group(g);
      v = g[0];
      flow = flow_of[v] ^ 16'h9000;
      if (fidx[flow] >= 0)
        err("reserved entry: fifth flow of the group already in use");
      a = add_flow(flow);
      mark_counters();

      seg[0] = send_text(v, "zzsel", T_BODY, 0);
      wait_idle();
      expect_records(seg[0], " 3f@0 3f@1", "reserved entry: V");
      expect_steps("reserved entry: V", 1, 0, 0, 0, 0);
      push_out("reserved entry: V");

      x = new_flow();
      seg[0] = send_text(x, z_text(64), T_BODY, 0);
      for (int t = 1; t < 4; t++)
        seg[t] = send_text(g[t], z_text(64), T_BODY, 0);
      wait_idle();
      for (int t = 0; t < 4; t++)
        expect_lane(seg[t], t, "reserved entry: lanes 0 to 3");
      expect_steps("reserved entry: ways 1 to 3", 4, 0, 0, 0, 0);

      seg[4] = send_text(a, {z_text(61), "sel"}, T_BODY, 0);
      seg[5] = send_text(v, "ectzzsel", T_BODY, 0);
      m_known[v] = 1'b0;
      wait_idle();
      expect_lane(seg[4], 0, "reserved entry: A");
      expect_lane(seg[5], 1, "reserved entry: V behind A");
      expect_records(seg[5], " 00@5 3f@8 3f@9", "reserved entry: V misses its own tag");
      expect_steps("reserved entry: A evicts V, V unplaced", 2, 0, 1, 1, 1);

      push_out("reserved entry: A");
      seg[6] = send_text(a, "ectzz", T_BODY, 0);
      wait_idle();
      expect_records(seg[6], " 15@66 3f@67 3f@68", "reserved entry: A's pattern across its segments");
      expect_steps("reserved entry: A restored", 1, 1, 0, 0, 0);
      seg[7] = send_text(v, "ectz", T_BODY, 0);
      wait_idle();
      expect_lane(seg[7], 1, "reserved entry: unplaced V stays");
      expect_records(seg[7], " 15@15 3f@16", "reserved entry: V continues");
      expect_steps("reserved entry: V resident", 0, 0, 0, 0, 0);

      // A new stream may take unplaced V out of its busy lane, since the old context is dropped.
      // Lanes 0, 2 and 3 are idle, so V goes to lane 0, and the idle flow that it displaces there
      // takes V's old slot in lane 1.
      seg[0] = send_text(g[1], z_text(64), T_BODY, 0);
      new_stream(v, 32'd0);
      seg[1] = send_text(v, "zzsel", T_BODY, 0);
      wait_idle();
      expect_lane(seg[0], 1, "reserved entry: companion of V");
      expect_lane(seg[1], 0, "reserved entry: new stream of unplaced V");
      expect_records(seg[1], " 3f@0 3f@1", "reserved entry: new stream of unplaced V");
      expect_steps("reserved entry: new stream of unplaced V", 1, 0, 0, 1, 0);
    endtask

    // IDLE FLOW ON AN IDLE ENGINE
    // F and G are resident in lane 2. F alone stays there at the resident latency, and moves only
    // while G keeps lane 2 from starting it, as a restore within the limit.
    task stay_case();
      int p [2];
      int f;
      int g;
      int seg [4];
      int lat;
      int slot;
      clear_table();
      p[0] = new_flow();
      p[1] = new_flow();
      f = new_flow();
      g = new_flow();
      mark_counters();
      seg[0] = send_text(p[0], z_text(64), T_BODY, 0);
      seg[1] = send_text(p[1], z_text(64), T_BODY, 0);
      seg[2] = send_text(f, z_text(16), T_BODY, 0);
      wait_idle();
      for (int i = 0; i < 3; i++)
        expect_lane(seg[i], i, "idle flow stays: F placed in lane 2");
      seg[0] = send_text(p[0], z_text(64), T_BODY, 0);
      seg[1] = send_text(p[1], z_text(64), T_BODY, 0);
      seg[2] = send_text(g, z_text(16), T_BODY, 0);
      wait_idle();
      for (int i = 0; i < 3; i++)
        expect_lane(seg[i], i, "idle flow stays: G placed in lane 2");
      expect_steps("idle flow stays: placing", 4, 0, 0, 0, 0);

      for (int i = 0; i < 3; i++) begin
        latency_trial(f, z_text(8), T_BODY, "idle flow stays", lat, slot);
        if (slot != 2 || lat != RESIDENT_LATENCY)
          err($sformatf("idle flow on an idle engine: %0d cycles in lane %0d, expected %0d in lane 2", lat, slot,
                        RESIDENT_LATENCY));
      end
      note($sformatf("idle flow on an idle engine: %0d cycles west to east in its own lane", lat));
      expect_steps("idle flow stays", 0, 0, 0, 0, 0);

      seg[0] = send_text(g, z_text(64), T_BODY, 0);
      seg[1] = send_text(f, z_text(16), T_BODY, 0);
      wait_idle();
      expect_lane(seg[0], 2, "move: G");
      expect_lane(seg[1], 0, "move: F behind G");
      collect(seg[1]);
      lat = west_to_east(seg_seen[0]);
      note($sformatf("idle flow moved out of a busy lane: %0d cycles west to east", lat));
      if (lat > WEST_EAST_MAX)
        err($sformatf("idle flow moved out of a busy lane: %0d cycles west to east, above %0d", lat, WEST_EAST_MAX));
      expect_steps("move", 1, 1, 0, 0, 0);
      latency_trial(f, z_text(8), T_BODY, "moved flow stays", lat, slot);
      if (slot != 0 || lat != RESIDENT_LATENCY)
        err($sformatf("moved flow on an idle engine: %0d cycles in lane %0d, expected %0d in lane 0", lat, slot,
                      RESIDENT_LATENCY));
      expect_steps("moved flow stays", 0, 0, 0, 0, 0);
    endtask

    // FIVE FLOWS
    // Five flows in turn: after the first rounds every flow uses every lane, and no lane takes its
    // segments from only two of them for long.
    task five_case();
      localparam int ROUNDS = 30;
      localparam int WARM = 4;
      localparam int LONGEST = 8;
      int f [5];
      int seg [5][ROUNDS];
      int uses [5][4];
      longint order [4][$];
      int lane;
      int run;
      int longest;
      int x;
      int y;
      int j;
      string text;
      clear_table();
      for (int i = 0; i < 5; i++)
        f[i] = new_flow();
      mark_counters();
      for (int r = 0; r < ROUNDS; r++)
        for (int i = 0; i < 5; i++)
          seg[i][r] = send_text(f[i], z_text(64), T_BODY, 0);
      wait_idle();

      for (int i = 0; i < 5; i++)
        for (int k = 0; k < 4; k++)
          uses[i][k] = 0;
      for (int r = WARM; r < ROUNDS; r++)
        for (int i = 0; i < 5; i++) begin
          lane = seg_lane(seg[i][r]);
          collect(seg[i][r]);
          if (lane < 0 || seg_seen.size() == 0) begin
            err($sformatf("five flows: segment %0d of flow %04h in lane %0d", r, flow_of[f[i]], lane));
            continue;
          end
          uses[i][lane]++;
          order[lane].push_back(longint'(seg_seen[0].cycle) * 8 + i);
        end
      for (int i = 0; i < 5; i++) begin
        text = $sformatf("five flows: flow %04h segments per lane", flow_of[f[i]]);
        for (int k = 0; k < 4; k++) begin
          text = {text, $sformatf(" %0d", uses[i][k])};
          if (uses[i][k] == 0)
            err($sformatf("five flows: flow %04h never in lane %0d after round %0d", flow_of[f[i]], k, WARM));
        end
        note(text);
      end

      // longest run of a lane's segments drawn from two flows only
      longest = 0;
      for (int k = 0; k < 4; k++) begin
        order[k].sort();
        for (int i = 0; i < order[k].size(); i++) begin
          x = int'(order[k][i] % 8);
          y = -1;
          j = i;
          while (j < order[k].size() && (int'(order[k][j] % 8) == x || int'(order[k][j] % 8) == y || y < 0)) begin
            if (int'(order[k][j] % 8) != x)
              y = int'(order[k][j] % 8);
            j++;
          end
          run = j - i;
          if (run > longest)
            longest = run;
        end
      end
      note($sformatf("five flows: longest run of one lane's segments from two flows %0d", longest));
      if (longest > LONGEST)
        err($sformatf("five flows: a lane took %0d segments in a row from two flows, above %0d", longest, LONGEST));

      // each flow's first restore is fresh and every move hits its own entry
      read_counters();
      if (counter_now[0] - counter_now[1] - counter_mark[0] + counter_mark[1] != 32'd5)
        err($sformatf("five flows: %0d restores and %0d hits, expected five more restores than hits",
                      counter_now[0] - counter_mark[0], counter_now[1] - counter_mark[1]));
      for (int i = 2; i < 5; i++)
        if (counter_now[i] != counter_mark[i])
          err($sformatf("five flows: counter %0d rose from %0d to %0d", i, counter_mark[i], counter_now[i]));
      exp_restore += counter_now[0] - counter_mark[0];
      exp_hit += counter_now[1] - counter_mark[1];
      counter_mark = counter_now;
    endtask

    // CLEAR WITH CACHED CONTEXTS
    // Contexts cached in all four lanes, each inside a pattern, an escape or a chunk, then a
    // new rule set and a CLEAR. Every flow comes back fresh under the new table, with a lost-context
    // report unless its stream starts again at offset 0, and later restores from the table continue
    // the new state, not the old one.
    task clear_case();
      int c [7];
      int seg [7];
      ctx_t old [7];
      string cached [7];
      string fresh_text [7];
      string later_text [7];
      logic [1:0] typ [7];
      logic [31:0] offset;
      logic [31:0] d;
      string lost;
      clear_table();
      for (int i = 0; i < 7; i++)
        c[i] = new_flow();
      typ = '{T_URI, T_URI, T_CHUNK, T_BODY, T_URI, T_CHUNK, T_BODY};
      cached[0] = {z_text(61), "sel"};
      cached[1] = {z_text(62), "%7"};
      cached[2] = {"ff\r\n", z_text(57), "sel"};
      cached[3] = {z_text(61), "sel"};
      cached[4] = {z_text(10), "%"};
      cached[5] = "ff\r\nzz";
      cached[6] = "zzsel";
      fresh_text = '{"ectzzsel", "azzsel", "5;%%\r\nectzz\r\n3\r\nsel", "ectzsel", "7azzsel", "5;%%\r\nectzz\r\n3\r\nsel",
                     "ectzzsel"};
      later_text = '{"ectz", "ectz", "\r\n3\r\nect\r\n", "ectz", "ectz", "\r\n3\r\nect\r\n", "ectz"};
      mark_counters();
      for (int i = 0; i < 4; i++)
        seg[i] = send_text(c[i], cached[i], typ[i], 0);
      wait_idle();
      for (int i = 0; i < 4; i++)
        expect_lane(seg[i], i, "clear: cached in lanes 0 to 3");
      for (int i = 4; i < 7; i++) begin
        seg[i] = send_text(c[i], cached[i], typ[i], 0);
        wait_idle();
        expect_lane(seg[i], 0, "clear: cached in lane 0");
      end
      expect_steps("clear: cached", 7, 0, 0, 0, 0);
      for (int i = 0; i < 7; i++)
        old[i] = m_ctx[c[i]];

      // new rule set, then CLEAR, with the engine disabled and drained
      wr_expect(A_CTRL, 32'd0, OKAY, "disable");
      wait_status_idle();
      foreach (live_states[i])
        for (int k = 0; k < 16; k++)
          if (tt[live_states[i]][k][15])
            tt[live_states[i]][k][14:9] = tt[live_states[i]][k][14:9] ^ 6'h10;
      foreach (live_states[i])
        for (int h = 0; h < 2; h++)
          write_tt_word(live_states[i], h, OKAY);
      wr_expect(A_CLEAR, 32'd1, OKAY, "CLEAR");
      forget_contexts();
      wait_ready();
      rd_value(A_STATUS, d);
      if (d[1] != 1'b1)
        err($sformatf("clear: STATUS %08h after CLEAR, expected IDLE", d));
      wr_expect(A_CTRL, 32'd1, OKAY, "enable");

      // the last flow's stream starts again at offset 0, without seg_start
      restart(c[6]);
      for (int i = 0; i < 7; i++)
        expect_sensitive(old[i], fresh_text[i], typ[i], g_off[c[i]], $sformatf("clear: flow %04h", flow_of[c[i]]));

      // each flow alone: not resident any more, so restored fresh into lane 0
      for (int i = 0; i < 7; i++) begin
        offset = g_off[c[i]];
        seg[i] = send_text(c[i], fresh_text[i], typ[i], 0);
        wait_idle();
        expect_lane(seg[i], 0, "clear: restored fresh");
        lost = (offset == 32'd0) ? "" : $sformatf(" 00@%0d", offset);
        expect_records(seg[i], {lost, model_records('0, fresh_text[i], typ[i], offset)}, "clear: first segment after CLEAR");
      end
      expect_steps("clear: restored fresh", 7, 0, 0, 0, 6);

      // out to the table and back, continuing from the state after CLEAR
      push_out("clear");
      for (int i = 0; i < 7; i++) begin
        seg[i] = send_text(c[i], later_text[i], typ[i], 0);
        wait_idle();
        if (records_of(seg[i]).len() < 3 || records_of(seg[i]).substr(1, 2) != "05")
          err($sformatf("clear: flow %04h did not continue its pattern under the new rule set:%s", flow_of[c[i]],
                        records_of(seg[i])));
      end
      expect_steps("clear: restored from the table", 7, 7, 0, 0, 0);
    endtask

    task test_review();
      init_dut();
      log_on = 1'b1;
      exact_table = 1'b1;
      // counter steps count from here; counter_mark holds no value before its first mark
      mark_counters();
      start_case("start while resident", START_RESIDENT);
      start_case("start after eviction", START_EVICTED);
      start_case("start while busy", START_BUSY);
      start_case("start in a busy lane", START_MOVED);
      reserved_case();
      stay_case();
      five_case();
      clear_case();
      finish_test();
    endtask

    // STRESS
    // A random table over states of both halves, every class and dense accepts, so nearly every
    // decoded byte that goes wrong shows up in the records.
    bit interleave_load;

    function void build_random_tables(int n);
      bit used [512];
      int s;
      for (int b = 0; b < 256; b++)
        cmap[b] = 4'(urand(16));
      for (int i = 0; i < 512; i++)
        used[i] = 1'b0;
      live_states.delete();
      live_states.push_back(0);
      used[0] = 1'b1;
      while (live_states.size() < n) begin
        s = urand(512);
        if (used[s])
          continue;
        used[s] = 1'b1;
        live_states.push_back(s);
      end
      for (int i = 0; i < 512; i++)
        for (int c = 0; c < 16; c++)
          tt[i][c] = 16'h0000;
      foreach (live_states[i])
        for (int c = 0; c < 16; c++) begin
          tt[live_states[i]][c][8:0] = 9'(live_states[urand(n)]);
          tt[live_states[i]][c][14:9] = 6'(urand(64));
          tt[live_states[i]][c][15] = (urand(4) == 0);
          if (tt[live_states[i]][c][15] && tt[live_states[i]][c][14:9] == 6'd0)
            tt[live_states[i]][c][14:9] = 6'(1 + urand(63));
        end
    endfunction

    // Parts of a word with class-map writes and counter reads between them, which must not disturb
    // the staged parts.
    task write_tt_word_mixed(int state, int half, int k);
      logic [127:0] w;
      logic [9:0] a;
      logic [31:0] d;
      w = tt_word(state, half);
      a = {state[8], half[0], state[7:0]};
      wr_expect(A_TT_ADDR, {22'd0, a}, OKAY, "TT_ADDR");
      wr_expect(A_TT_DATA, w[31:0], OKAY, "TT_DATA0");
      write_class_word(k % 32, OKAY);
      wr_expect(A_TT_DATA + 16'd4, w[63:32], OKAY, "TT_DATA1");
      rd_value(A_BYTES, d);
      wr_expect(A_TT_DATA + 16'd8, w[95:64], OKAY, "TT_DATA2");
      write_class_word((k + 7) % 32, OKAY);
      wr_expect(A_TT_DATA + 16'd12, w[127:96], OKAY, "TT_DATA3");
    endtask

    function string hex2(logic [7:0] v);
      string digits;
      string s;
      digits = (urand(2) == 0) ? "0123456789abcdef" : "0123456789ABCDEF";
      s = "";
      s = {s, string'(digits[v[7:4]])};
      s = {s, string'(digits[v[3:0]])};
      return s;
    endfunction

    // A decoded byte value whose step from the state gives a record.
    function logic [7:0] accepting_byte(logic [8:0] state);
      logic [7:0] v;
      for (int t = 0; t < 4096; t++) begin
        v = 8'(urand(256));
        if (v >= 8'h41 && v <= 8'h5A)
          continue;
        if (tt[state][cmap[v]][15])
          return v;
      end
      err("no accepting byte found");
      return 8'h00;
    endfunction

    function string plain_text(int n);
      string s;
      byte ch;
      s = "";
      for (int i = 0; i < n; i++) begin
        ch = byte'(8'h20 + 8'(urand(95)));
        if (ch == "%")
          ch = "q";
        s = {s, string'(ch)};
      end
      return s;
    endfunction

    // DFA state after a flow's next bytes of plain text, from the model's context.
    function logic [8:0] state_after(int fi, string s);
      ctx_t c;
      int n;
      logic [2:0][7:0] chars;
      logic [2:0][31:0] offs;
      c = m_known[fi] ? m_ctx[fi] : '0;
      for (int i = 0; i < s.len(); i++) begin
        norm_byte(c, s[i], 32'd0, T_URI, n, chars, offs);
        for (int k = 0; k < n; k++)
          c.dfa = tt[c.dfa][cmap[chars[k]]][8:0];
      end
      return c.dfa;
    endfunction

    // A flow of a group is placed in way 1 behind the group's resident first flow and stops inside an
    // escape. The first flow then keeps their lane busy, so the second one moves on its next segment
    // and completes the escape from the context restored out of way 1.
    task way_one_escape(bit digit);
      int g [4];
      int owner;
      int mover;
      int seg [2];
      logic [7:0] v;
      string h;
      string head;
      int first_lane;
      int moved_lane;
      new_group(g);
      owner = g[0];
      mover = g[1];
      mark_counters();
      void'(send_text(owner, plain_text(20), T_BODY, 0));
      wait_idle();
      head = plain_text(30 + urand(32));
      v = accepting_byte(state_after(mover, head));
      h = hex2(v);
      if (digit)
        seg[0] = send_text(mover, {head, "%", string'(h[0])}, T_URI, 1);
      else
        seg[0] = send_text(mover, {head, "%"}, T_URI, 1);
      wait_idle();
      expect_steps("way 1 placement", 2, 0, 0, 0, 0);
      first_lane = seg_lane(seg[0]);
      void'(send_text(owner, plain_text(64), T_BODY, 0));
      void'(send_text(owner, plain_text(64), T_BODY, 0));
      if (digit)
        seg[1] = send_text(mover, {string'(h[1]), plain_text(20)}, T_URI, 0);
      else
        seg[1] = send_text(mover, {h, plain_text(20)}, T_URI, 0);
      wait_idle();
      moved_lane = seg_lane(seg[1]);
      if (moved_lane < 0 || moved_lane == first_lane)
        err($sformatf("way 1 escape: moved segment in lane %0d, first in lane %0d", moved_lane, first_lane));
      expect_steps("way 1 restore", 1, 1, 0, 0, 0);
    endtask

    // Escapes and raw bytes of every value, cut at every position by the segment lengths.
    function string dense_uri_token();
      string hexd;
      byte ch;
      hexd = "0123456789abcdefABCDEF";
      case (urand(8))
        0, 1: return {"%", string'(hexd[urand(22)]), string'(hexd[urand(22)])};
        2: return {"%", string'(hexd[urand(22)])};
        3: return "%";
        4: return "%%";
        default: begin
          ch = byte'(urand(256));
          if (ch == "%")
            ch = 8'hA5;
          return string'(ch);
        end
      endcase
    endfunction

    task stress_segments(int flows [48], int n, int count, int len_min, int len_max, int gap_max);
      int fi;
      int len;
      logic [1:0] typ;
      for (int s = 0; s < count; s++) begin
        fi = flows[urand(n)];
        if (urand(25) == 0)
          new_stream(fi, (urand(2) == 0) ? 32'd0 : rand32());
        len = len_min + urand(len_max - len_min + 1);
        case (g_profile[fi])
          PROFILE_URI: begin
            typ = T_URI;
            while (g_text[fi].size() < len)
              put_text(fi, dense_uri_token());
          end
          PROFILE_CHUNK: typ = T_CHUNK;
          PROFILE_BODY: typ = (urand(3) == 0) ? T_OTHER : T_BODY;
          default: begin
            typ = (g_ctx[fi].esc != 2'd0) ? T_URI : 2'(urand(4));
            if (typ == T_URI)
              while (g_text[fi].size() < len)
                put_text(fi, dense_uri_token());
          end
        endcase
        void'(send_seg(fi, len, typ, gap_max));
        if (urand(12) == 0)
          while (beat_q.size() > 2)
            @(tick);
      end
    endtask

    // One beat of escapes that ends with the tail given, so the lane waits inside an escape when the
    // next beat comes late.
    function string escape_beat(string tail);
      string s;
      string hexd;
      hexd = "0123456789abcdefABCDEF";
      s = "";
      while (s.len() + 3 <= 16 - tail.len())
        s = {s, "%", string'(hexd[urand(22)]), string'(hexd[urand(22)])};
      while (s.len() < 16 - tail.len())
        s = {s, string'(byte'(8'h61 + 8'(urand(26))))};
      return {s, tail};
    endfunction

    function string beat_head();
      string hexd;
      hexd = "0123456789abcdefABCDEF";
      case (urand(4))
        0: return {string'(hexd[urand(22)]), string'(hexd[urand(22)])};
        1: return {string'(hexd[urand(22)]), "g"};
        2: return "zq";
        default: return {string'(byte'(8'h80 + 8'(urand(128)))), string'(hexd[urand(22)])};
      endcase
    endfunction

    // Segments of two to four beats, each beat but the last ending inside an escape, with gaps of
    // up to twenty idle cycles ahead of the later beats.
    task starved_boundaries(int flows [48], int n, int count);
      int fi;
      int beats;
      int seg;
      string s;
      string tail;
      string head;
      string hexd;
      hexd = "0123456789abcdefABCDEF";
      for (int k = 0; k < count; k++) begin
        fi = flows[urand(n)];
        beats = 2 + urand(3);
        s = "";
        head = "";
        for (int b = 0; b < beats; b++) begin
          case (urand(3))
            0: tail = "%";
            1: tail = {"%", string'(hexd[urand(22)])};
            default: tail = "%%";
          endcase
          if (b == beats - 1)
            tail = (urand(2) == 0) ? tail : "";
          s = {s, head, escape_beat(tail).substr(head.len(), 15)};
          head = beat_head();
        end
        if (urand(3) == 0)
          s = s.substr(0, s.len() - 1 - urand(15));
        g_text[fi].delete();
        put_text(fi, s);
        seg = send_seg(fi, s.len(), T_URI, 0);
        for (int i = 0; i < beat_q.size(); i++)
          if (beat_q[i].seg == 32'(seg) && !beat_q[i].first)
            beat_q[i].gap = 8'(urand(21));
        if (urand(2) == 0)
          wait_sent();
      end
    endtask

    // Eight flows fill lane 0 on an idle engine, and three more take lanes 1 to 3. In each round the
    // three keep their lanes busy, then one of the eight sends a short segment to lane 0, so the new
    // flow right behind it finds lane 0 first to start it and takes a victim there while the busy
    // slot must be skipped.
    task busy_victims(int rounds);
      int fill [8];
      int other [3];
      int x;
      int seg [$];
      int taken;
      clear_table();
      for (int i = 0; i < 8; i++) begin
        fill[i] = new_flow();
        void'(send_seg(fill[i], 8, T_BODY, 0));
        wait_idle();
      end
      void'(send_seg(fill[6], 64, T_BODY, 0));
      for (int i = 0; i < 3; i++) begin
        other[i] = new_flow();
        void'(send_seg(other[i], 64, T_BODY, 0));
      end
      for (int r = 0; r < rounds; r++) begin
        for (int i = 0; i < 3; i++)
          void'(send_seg(other[i], 64, T_BODY, 0));
        void'(send_seg(fill[6], 32, T_BODY, 0));
        x = new_flow();
        put_text(x, "z");
        seg.push_back(send_seg(x, 1 + urand(16), T_BODY, 0));
        while (beat_q.size() > 6)
          @(tick);
      end
      wait_idle();
      taken = 0;
      foreach (seg[i])
        if (seg_lane(seg[i]) == 0)
          taken++;
      note($sformatf("busy victims: %0d of %0d new flows took a victim in lane 0 beside a busy flow", taken, rounds));
      if (taken < rounds / 2)
        err($sformatf("busy victims: only %0d of %0d new flows went to lane 0", taken, rounds));
    endtask

    // ESCAPES QUEUED BEHIND A SEGMENT
    // A flow's segment ends on a percent sign, and its next segment of eight bytes is taken
    // while the first one still decodes in lane 0, so it waits there whole and completes the
    // escape with its first two bytes.
    task escape_behind(int rounds);
      int fi;
      int seg;
      string head;
      string digits;
      for (int r = 0; r < rounds; r++) begin
        fi = new_flow();
        head = plain_text(16 + urand(24));
        digits = hex2(accepting_byte(state_after(fi, head)));
        void'(send_text(fi, {head, "%"}, T_URI, 0));
        seg = send_text(fi, {digits, plain_text(6)}, T_URI, 0);
        wait_idle();
        expect_lane(seg, 0, "escape behind a segment");
      end
    endtask

    // Three short URI segments of a flow back to back in lane 0, the second ending inside an
    // escape and the third completing it. The third starts while the saves of the two ahead of
    // it are still outstanding.
    task escape_after_saves(int rounds);
      int fi;
      int seg;
      string first;
      string head;
      string digits;
      bit digit;
      for (int r = 0; r < rounds; r++) begin
        fi = new_flow();
        digit = r[0];
        first = plain_text(1 + urand(2));
        head = plain_text(1 + urand(3));
        digits = hex2(accepting_byte(state_after(fi, {first, head})));
        void'(send_text(fi, first, T_URI, 0));
        if (digit) begin
          void'(send_text(fi, {head, "%", string'(digits[0])}, T_URI, 0));
          seg = send_text(fi, string'(digits[1]), T_URI, 0);
        end
        else begin
          void'(send_text(fi, {head, "%"}, T_URI, 0));
          seg = send_text(fi, digits, T_URI, 0);
        end
        wait_idle();
        expect_lane(seg, 0, "escape completed behind two saves");
      end
    endtask

    task test_stress();
      int f [48];
      int heavy [48];
      int n;
      build_random_tables(96);
      interleave_load = 1'b1;
      init_dut();
      log_on = 1'b1;

      way_one_escape(1'b0);
      clear_table();
      way_one_escape(1'b1);

      // escapes cut by late beats
      for (int i = 0; i < 4; i++)
        heavy[i] = new_flow();
      starved_boundaries(heavy, 4, 160);
      wait_idle();
      busy_victims(16);

      // many flows over few slots, so slots are reused while others are busy
      n = 44;
      for (int i = 0; i < n; i++) begin
        f[i] = new_flow();
        case (urand(10))
          0, 1, 2, 3: g_profile[f[i]] = PROFILE_URI;
          4, 5, 6: g_profile[f[i]] = PROFILE_CHUNK;
          7: g_profile[f[i]] = PROFILE_BODY;
          default: g_profile[f[i]] = PROFILE_MIXED;
        endcase
      end
      for (int len = 1; len <= 64; len++)
        stress_segments(f, n, 1, len, len, 3);
      stress_segments(f, n, 700, 1, 64, 3);

      // a few heavy flows, so segments wait for their own lane while beats keep arriving
      for (int i = 0; i < 6; i++) begin
        heavy[i] = new_flow();
        g_profile[heavy[i]] = (i % 2 == 0) ? PROFILE_URI : PROFILE_CHUNK;
      end
      stress_segments(heavy, 6, 80, 40, 64, 2);

      // a core reset of the shortest allowed length while records leave, then traffic at once
      stress_segments(f, n, 30, 16, 64, 1);
      while (beat_q.size() > 6)
        @(tick);
      core_reset(4 + urand(3));
      wait_ready();
      stress_segments(f, n, 60, 1, 64, 3);

      // escapes that meet queued segments and outstanding saves in lane 0
      wait_idle();
      escape_behind(4);
      escape_after_saves(8);
      note($sformatf("%0d new streams started", streams_started));
      finish_test();
    endtask

    task run();
      build_class_map();
      build_dfa();
      note($sformatf("test %s seed %0d period %0.6f ns, DFA of %0d states", test_name, seed, period_ns,
                     live_states.size()));
      case (test_name)
        "workload": test_workload();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "latency": test_latency();
        "migrate": test_migrate();
        "switch10": test_switch10();
        "collide": test_collide();
        "tables": test_tables();
        "random": test_random();
        "protocol": test_protocol();
        "stress": test_stress();
        "review": test_review();
        "rates": test_rates();
        default: err($sformatf("unknown test %s", test_name));
      endcase
      cycles(4);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage

module cme_tb;

  import cme_tb_pkg::*;

  // PORTS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [127:0] seg_data = '0;
  logic [4:0] seg_bytes = '0;
  logic seg_last = 1'b0;
  logic [15:0] seg_flow = '0;
  logic [31:0] seg_offset = '0;
  logic [1:0] seg_type = '0;
  logic seg_start = 1'b0;
  logic [3:0] match_valid;
  logic [23:0] match_rule;
  logic [63:0] match_flow;
  logic [127:0] match_offset;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  cme_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .seg_bytes(seg_bytes),
    .seg_last(seg_last),
    .seg_flow(seg_flow),
    .seg_offset(seg_offset),
    .seg_type(seg_type),
    .seg_start(seg_start),
    .match_valid(match_valid),
    .match_rule(match_rule),
    .match_flow(match_flow),
    .match_offset(match_offset),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // axi_clk toggles on every clk rising edge, so its rising edges coincide with every other one
  real period_ns = 0.969697;
  int unsigned cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.969697;
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  cme_tb_env env;

  // CYCLE LOOP
  // Outputs are sampled and inputs driven at the falling edge; handshakes are decided a quarter period later.
  function automatic void capture();
    env.cycle = cycle;
    env.axi_clk = axi_clk;
    env.seg_ready = seg_ready;
    env.match_valid = match_valid;
    env.match_rule = match_rule;
    env.match_flow = match_flow;
    env.match_offset = match_offset;
    env.s_axi_awready = s_axi_awready;
    env.s_axi_wready = s_axi_wready;
    env.s_axi_bvalid = s_axi_bvalid;
    env.s_axi_bresp = s_axi_bresp;
    env.s_axi_arready = s_axi_arready;
    env.s_axi_rvalid = s_axi_rvalid;
    env.s_axi_rdata = s_axi_rdata;
    env.s_axi_rresp = s_axi_rresp;
  endfunction

  function automatic void apply();
    rst_n = env.rst_n;
    axi_rst_n = env.axi_rst_n;
    seg_valid = env.seg_valid;
    seg_data = env.seg_data;
    seg_bytes = env.seg_bytes;
    seg_last = env.seg_last;
    seg_flow = env.seg_flow;
    seg_offset = env.seg_offset;
    seg_type = env.seg_type;
    seg_start = env.seg_start;
    s_axi_awvalid = env.s_axi_awvalid;
    s_axi_awaddr = env.s_axi_awaddr;
    s_axi_wvalid = env.s_axi_wvalid;
    s_axi_wdata = env.s_axi_wdata;
    s_axi_wstrb = env.s_axi_wstrb;
    s_axi_bready = env.s_axi_bready;
    s_axi_arvalid = env.s_axi_arvalid;
    s_axi_araddr = env.s_axi_araddr;
    s_axi_rready = env.s_axi_rready;
  endfunction

  initial begin
    wait (env != null);
    forever begin
      @(negedge clk);
      capture();
      env.falling_edge_step();
      apply();
      #(period_ns * 0.25 * 1ns);
      capture();
      env.late_step();
    end
  end

  // WATCHDOG
  localparam int unsigned WATCHDOG_CYCLES = 60000;

  always @(posedge clk)
    if (env != null) begin
      -> env.tick;
      if (cycle > WATCHDOG_CYCLES) begin
        env.err($sformatf("watchdog: test %s still running after %0d cycles", env.test_name, WATCHDOG_CYCLES));
        $display("BENCH FAIL");
        $finish;
      end
    end

  initial begin
    string name;
    int seed;
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.969697;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    env = new(name, seed, period);
    env.run();
  end

endmodule
