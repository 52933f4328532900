// Restore pipeline: request register, reservation bits, tag compare and way choice.
module cme_flow_lookup
  import cme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     sweeping,
  input  logic                     disp_req_valid,
  input  logic                     disp_req_release,
  input  logic                     disp_req_start,
  input  logic [15:0]              disp_req_flow,
  input  logic [15:0]              disp_req_release_flow,
  input  logic [1:0]               disp_req_lane,
  input  logic [1:0]               disp_req_release_way,
  input  logic [2:0]               disp_req_slot,
  output logic                     restore_access,
  output logic [7:0]               restore_address [4],
  input  logic [127:0]             read_data [4],
  output logic [3:0]               load_valid,
  output logic [3:0]               load_placed,
  output logic [3:0]               load_fresh,
  output logic [2:0]               load_slot [4],
  output logic [1:0]               load_way [4],
  output logic [CTX_USED_BITS-1:0] load_data [4],
  output logic                     disp_rsp_valid,
  output logic                     disp_rsp_placed,
  output logic [1:0]               disp_rsp_lane,
  output logic [1:0]               disp_rsp_way,
  output logic [2:0]               disp_rsp_slot,
  output logic                     sts_restore,
  output logic                     sts_hit,
  output logic                     sts_evict,
  output logic                     sts_unplaced
);

  // E2 request
  logic        request_valid;
  logic        request_release;
  logic        request_start;
  logic [15:0] request_flow;
  logic [15:0] request_release_flow;
  logic [1:0]  request_lane;
  logic [1:0]  request_release_way;
  logic [2:0]  request_slot;
  logic [7:0]  release_index;
  logic [3:0]  release_clear;

  // E3 lookup
  logic        lookup_valid;
  logic        lookup_start;      // new stream: the entry is kept but its context is not
  logic [15:0] lookup_flow;
  logic [1:0]  lookup_lane;
  logic [2:0]  lookup_slot;
  logic [7:0]  lookup_index [4];
  logic [15:0] lookup_high [4];     // index bits 7:4, one-hot
  logic [15:0] lookup_low [4];      // index bits 3:0, one-hot
  logic [15:0] reserved_group [4];
  logic [3:0]  reserved_stored;
  logic [3:0]  pending_set;         // reservation made at the last edge, written at the next
  logic [7:0]  pending_index [4];
  logic [3:0]  reserved_now;
  logic [3:0]  entry_valid;
  logic [3:0]  hit;
  logic [3:0]  invalid;
  logic [3:0]  usable;
  logic [3:0]  hit_first;
  logic [3:0]  copy;              // way whose stored context is returned
  logic [3:0]  invalid_first;
  logic [3:0]  victim;
  logic [1:0]  victim_way;
  logic [1:0]  victim_pointer;
  logic [3:0]  choice;
  logic [3:0]  reserve;
  logic [1:0]  choice_way;
  logic        any_hit;
  logic        any_invalid;
  logic        placed;
  logic        evict;
  logic [CTX_USED_BITS-1:0] context_word;

  logic [255:0] reserved [4];
  logic [255:0] reserve_set [4];
  logic [255:0] release_reset [4];

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= disp_req_valid;
    request_release <= disp_req_release;
    request_start <= disp_req_start;
    request_flow <= disp_req_flow;
    request_release_flow <= disp_req_release_flow;
    request_lane <= disp_req_lane;
    request_release_way <= disp_req_release_way;
    request_slot <= disp_req_slot;
  end

  // HASHES AND RELEASE
  assign restore_access = request_valid;
  assign release_index = flow_hash(request_release_flow, request_release_way);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      restore_address[w] = flow_hash(request_flow, w[1:0]);
      release_clear[w] = request_valid && request_release && request_release_way == w[1:0];
    end
  end

  // LOOKUP REGISTER
  // The index is also kept as two one-hot halves, so the reserved bits are read at E3 by a
  // shallow AND-OR instead of a 256:1 mux behind the hash.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      lookup_index[w] <= restore_address[w];
      lookup_high[w] <= 16'd1 << restore_address[w][7:4];
      lookup_low[w] <= 16'd1 << restore_address[w][3:0];
    end
    lookup_start <= request_start;
    lookup_flow <= request_flow;
    lookup_lane <= request_lane;
    lookup_slot <= request_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= request_valid;
  end

  // RESERVED BITS READ AT E3
  // The reservation of the restore one ahead is still in pending_set and is bypassed here. This
  // request's own release was written at the edge that started this cycle, so it is in the read.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int g = 0; g < 16; g++)
        reserved_group[w][g] = |(reserved[w][16 * g +: 16] & lookup_low[w]);
      reserved_stored[w] = |(reserved_group[w] & lookup_high[w]);
    end
  end

  // TAG COMPARE
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      reserved_now[w] = reserved_stored[w] || (pending_set[w] && pending_index[w] == lookup_index[w]);
      entry_valid[w] = read_data[w][CTX_VALID];
      hit[w] = entry_valid[w] && read_data[w][15:0] == lookup_flow && !reserved_now[w];
      invalid[w] = !entry_valid[w] && !reserved_now[w];
      usable[w] = !reserved_now[w];
    end
  end

  // WAY CHOICE
  assign hit_first = hit & ~(hit - 4'd1);
  assign copy = lookup_start ? 4'd0 : hit_first;
  assign invalid_first = invalid & ~(invalid - 4'd1);
  assign any_hit = |hit;
  assign any_invalid = |invalid;
  assign placed = |usable;

  always_comb begin
    victim_way = victim_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (usable[victim_pointer + 2'(i)])
        victim_way = victim_pointer + 2'(i);
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++)
      victim[w] = placed && victim_way == w[1:0];
  end

  assign choice = any_hit ? hit_first : any_invalid ? invalid_first : victim;
  assign reserve = lookup_valid ? choice : 4'd0;
  assign choice_way = {choice[2] | choice[3], choice[1] | choice[3]};
  assign evict = placed && !any_hit && !any_invalid;

  // CONTEXT OUT
  // Flow and valid are the same for a hit and a fresh context, so only the rest is muxed.
  always_comb begin
    context_word = '0;
    for (int w = 0; w < 4; w++)
      context_word = context_word | ({CTX_USED_BITS{copy[w]}} & read_data[w][CTX_USED_BITS-1:0]);
    context_word[15:0] = lookup_flow;
    context_word[CTX_VALID] = 1'b1;
  end

  // RESERVED BITS UPDATE
  // A reservation is written one edge after the lookup that made it, to keep the 1,024 bit
  // decode off the SRAM path. A release from a later restore always wins: at E2 it cancels a
  // pending reservation of the same entry, and it clears the bit at the edge where an older
  // pending reservation is written.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (sweeping)
        pending_set[w] <= 1'b0;
      else
        pending_set[w] <= reserve[w] && !(release_clear[w] && release_index == lookup_index[w]);
      pending_index[w] <= lookup_index[w];
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      reserve_set[w] = pending_set[w] ? 256'd1 << pending_index[w] : 256'd0;
      release_reset[w] = release_clear[w] ? 256'd1 << release_index : 256'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (sweeping)
        reserved[w] <= 256'd0;
      else
        reserved[w] <= (reserved[w] | reserve_set[w]) & ~release_reset[w];
    end
  end

  // VICTIM POINTER
  always_ff @(posedge clk) begin
    if (sweeping)
      victim_pointer <= 2'd0;
    else if (lookup_valid && evict)
      victim_pointer <= victim_way + 2'd1;
  end

  // LANE LOAD PORTS
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        load_valid[n] <= 1'b0;
        load_placed[n] <= 1'b0;
        load_fresh[n] <= 1'b0;
        load_slot[n] <= 3'd0;
        load_way[n] <= 2'd0;
      end
      else begin
        load_valid[n] <= lookup_valid && lookup_lane == n[1:0];
        if (lookup_valid && lookup_lane == n[1:0]) begin
          load_placed[n] <= placed;
          load_fresh[n] <= !any_hit && !lookup_start;
          load_slot[n] <= lookup_slot;
          load_way[n] <= choice_way;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (lookup_valid && lookup_lane == n[1:0])
        load_data[n] <= context_word;
    end
  end

  // DISPATCHER RESPONSE AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_rsp_valid <= 1'b0;
      disp_rsp_placed <= 1'b0;
      disp_rsp_lane <= 2'd0;
      disp_rsp_way <= 2'd0;
      disp_rsp_slot <= 3'd0;
      sts_restore <= 1'b0;
      sts_hit <= 1'b0;
      sts_evict <= 1'b0;
      sts_unplaced <= 1'b0;
    end
    else begin
      disp_rsp_valid <= lookup_valid;
      if (lookup_valid) begin
        disp_rsp_placed <= placed;
        disp_rsp_lane <= lookup_lane;
        disp_rsp_way <= choice_way;
        disp_rsp_slot <= lookup_slot;
      end
      sts_restore <= lookup_valid;
      sts_hit <= lookup_valid && any_hit && !lookup_start;
      sts_evict <= lookup_valid && evict;
      sts_unplaced <= lookup_valid && !placed;
    end
  end

endmodule
