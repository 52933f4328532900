// Flow directory, lane and slot choice, and beat steering towards the lanes.
module cme_dispatcher
  import cme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // beat at the west pins and in the skid register
  input  logic [15:0]          pin_flow,
  input  logic                 skid_valid,
  input  logic [15:0]          skid_flow,

  // beat at the head of the west register
  input  logic                 head_valid,
  input  logic                 head_first,
  input  logic                 head_last,
  input  logic                 head_start,
  input  logic [127:0]         head_data,
  input  logic [4:0]           head_bytes,
  input  logic [31:0]          head_offset,
  input  logic [1:0]           head_type,
  input  logic [15:0]          head_flow,
  output logic                 pop,

  // beats towards the lanes
  input  logic [LANES-1:0]     lane_in_ready,
  output logic [LANES-1:0]     lane_in_valid,
  // one copy of the beat's registers for each lane
  output logic [LANES-1:0]                in_first,
  output logic [LANES-1:0]                in_last,
  output logic [LANES-1:0]                in_load,
  output logic [LANES-1:0][SLOT_BITS-1:0] in_slot,
  output logic [LANES-1:0][127:0]         in_data,
  output logic [LANES-1:0][4:0]           in_bytes,
  output logic [LANES-1:0][31:0]          in_offset,
  output logic [LANES-1:0][1:0]           in_type,

  // restore requests, responses and save completions
  output logic                 disp_req_valid,
  output logic                 disp_req_release,
  output logic                 disp_req_start,
  output logic [15:0]          disp_req_flow,
  output logic [15:0]          disp_req_release_flow,
  output logic [1:0]           disp_req_lane,
  output logic [1:0]           disp_req_release_way,
  output logic [SLOT_BITS-1:0] disp_req_slot,
  input  logic                 disp_rsp_valid,
  input  logic                 disp_rsp_placed,
  input  logic [1:0]           disp_rsp_lane,
  input  logic [1:0]           disp_rsp_way,
  input  logic [SLOT_BITS-1:0] disp_rsp_slot,
  input  logic                 disp_done_valid,
  input  logic [1:0]           disp_done_lane,
  input  logic [SLOT_BITS-1:0] disp_done_slot,

  input  logic                 clear,
  output logic                 idle           // no beat on its way and no segment outstanding
);

  // Entry e is slot e % SLOTS of lane e / SLOTS. Per-entry and per-lane fields are kept in
  // flat vectors.
  localparam int SLOTS = LANE_CONTEXTS;
  localparam int ENTRIES = LANES * SLOTS;

  // DIRECTORY
  logic [ENTRIES-1:0]          used_q;
  logic [ENTRIES-1:0]          busy_q;
  logic [ENTRIES-1:0]          placed_q;
  logic [ENTRIES-1:0]          stale_q;          // flow holds no context in its slot
  logic [ENTRIES*16-1:0]       flow_q;           // without the install of the last edge
  logic [ENTRIES-1:0]          flow_pending_q;   // install of the last edge, flow in disp_req_flow
  logic [ENTRIES-1:0]          swap_pending_q;   // displaced flow of the last edge, in swap_flow_q
  logic [15:0]                 swap_flow_q;
  logic [1:0]                  swap_way_q;
  logic                        swap_placed_q;
  logic [ENTRIES*2-1:0]        way_q;
  logic [ENTRIES*5-1:0]        count_q;          // without the increment of the last edge
  logic [ENTRIES-1:0]          pending_q;        // increment of the last edge, per entry
  logic [LANES*8-1:0]          load_q;           // without the increment of the last edge
  logic [LANES-1:0]            lane_pending_q;   // increment of the last edge, per lane
  logic [LANES*SLOTS-1:0]      pointer_q;        // one-hot victim search start of each lane
  logic [LANES-1:0]            has_free_q;       // lane has a FREE slot
  logic [LANES-1:0]            has_room_q;       // lane has a FREE or IDLE slot
  logic [LANES-1:0]            current_lane_q;   // one-hot lane of the open segment
  logic [SLOT_BITS-1:0]        current_slot_q;

  // Load order between lanes, for the loads after the last edge.
  // precedes_q[i*LANES+j]: lane i is preferred to lane j (lower load, lower index on ties).
  logic [LANES*LANES-1:0]      precedes_q;

  // FLOW COMPARE REGISTERS
  // The compare of a beat with the directory is made as the beat enters the head or the skid
  // register, and kept as two byte matches per entry. The head also keeps the correction for
  // the decision that changed the directory at that same edge: keep (entry not installed into
  // or vacated) and install (entry taken by that decision, whose flow matches when same is set).
  logic [ENTRIES*2-1:0]        head_half_q;
  logic [ENTRIES-1:0]          head_keep_q;
  logic [ENTRIES-1:0]          head_install_q;
  logic [1:0]                  head_same_q;
  logic [ENTRIES-1:0]          head_swap_q;      // entry that took a displaced flow at that edge
  logic [LANES-1:0]            head_swap_lane_q; // lane that the displaced flow left
  logic [LANES*2-1:0]          head_victim_half_q;
  logic [ENTRIES*2-1:0]        skid_half_q;

  function automatic logic [LANES-1:0] least_loaded(input logic [LANES-1:0] candidates,
                                                    input logic [LANES*LANES-1:0] order);
    logic [LANES-1:0] chosen;
    for (int i = 0; i < LANES; i++) begin
      chosen[i] = candidates[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i) begin
          chosen[i] = chosen[i] & (~candidates[j] | order[i*LANES+j]);
        end
      end
    end
    return chosen;
  endfunction

  // ENTRY VALUES WITH THE SWAP OF THE LAST EDGE
  // A displaced flow is written into its new entry one edge late, like an install, so the
  // entry's flow, way, placed flag and stale flag are read through these.
  logic [ENTRIES*16-1:0]       flow_value;
  logic [ENTRIES*2-1:0]        way_now;
  logic [ENTRIES-1:0]          placed_now;       // placed, known from disp_rsp
  logic [ENTRIES-1:0]          stale_now;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_now
    assign flow_value[e*16 +: 16] = swap_pending_q[e] ? swap_flow_q : flow_q[e*16 +: 16];
    assign way_now[e*2 +: 2] = swap_pending_q[e] ? swap_way_q : way_q[e*2 +: 2];
    assign placed_now[e] = swap_pending_q[e] ? swap_placed_q : placed_q[e] & ~flow_pending_q[e];
    assign stale_now[e] = swap_pending_q[e] | (stale_q[e] & ~flow_pending_q[e]);
  end

  // SLOT CHOICE IN EACH LANE
  logic [ENTRIES-1:0]          lowest_free;
  logic [ENTRIES-1:0]          victim;
  logic [ENTRIES-1:0]          allocate;         // slot that a restore into its lane takes
  logic [LANES*16-1:0]         victim_flow;
  logic [LANES*2-1:0]          victim_way;
  logic [LANES-1:0]            victim_placed;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_slots
    logic [SLOTS-1:0] free;
    logic [SLOTS-1:0] unbusy;
    logic [SLOTS-1:0] pointer;
    logic [SLOTS-1:0] first_free;
    logic [SLOTS-1:0] first_idle;
    logic [15:0]      flow;
    logic [1:0]       way;
    logic             placed;

    assign free = ~used_q[k*SLOTS +: SLOTS];
    assign unbusy = used_q[k*SLOTS +: SLOTS] & ~busy_q[k*SLOTS +: SLOTS];
    assign pointer = pointer_q[k*SLOTS +: SLOTS];

    // lowest FREE slot, and first IDLE slot at or after the pointer
    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        first_free[s] = free[s];
        for (int t = 0; t < SLOTS; t++) begin
          if (t < s) begin
            first_free[s] = first_free[s] & ~free[t];
          end
        end
        first_idle[s] = 1'b0;
        for (int p = 0; p < SLOTS; p++) begin
          logic run;
          run = pointer[p];
          for (int t = 0; t < SLOTS; t++) begin
            if ((t - p + SLOTS) % SLOTS < (s - p + SLOTS) % SLOTS) begin
              run = run & ~unbusy[t];
            end
          end
          first_idle[s] = first_idle[s] | run;
        end
        first_idle[s] = first_idle[s] & unbusy[s];
      end
    end

    assign lowest_free[k*SLOTS +: SLOTS] = first_free;
    assign victim[k*SLOTS +: SLOTS] = first_idle;
    assign allocate[k*SLOTS +: SLOTS] = has_free_q[k] ? first_free : first_idle;

    always_comb begin
      flow = '0;
      way = '0;
      placed = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        flow = flow | ({16{first_idle[s]}} & flow_value[(k*SLOTS+s)*16 +: 16]);
        way = way | ({2{first_idle[s]}} & way_now[(k*SLOTS+s)*2 +: 2]);
        placed = placed | (first_idle[s] & placed_now[k*SLOTS+s]);
      end
    end

    assign victim_flow[k*16 +: 16] = flow;
    assign victim_way[k*2 +: 2] = way;
    assign victim_placed[k] = placed;
  end

  // SAVE COMPLETIONS
  // A done report makes its flow IDLE for the decision in the same cycle. With five flows in
  // turn the head often waits for its own flow's save, and a decision one cycle later leaves
  // the lanes short of bytes.
  logic [LANES-1:0]            lane_done;
  logic [ENTRIES-1:0]          done_entry;
  logic [ENTRIES-1:0]          busy_down;        // busy after the done reports alone

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_done[k] = disp_done_valid & (disp_done_lane == 2'(k));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      done_entry[e] = lane_done[e / SLOTS] & (disp_done_slot == SLOT_BITS'(e % SLOTS));
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_done
    logic single;                                  // one segment outstanding

    assign single = pending_q[e] ? (count_q[e*5 +: 5] == 5'd0) : (count_q[e*5 +: 5] == 5'd1);
    assign busy_down[e] = busy_q[e] & ~(done_entry[e] & single);
  end

  // LANE CHOICE
  // A lane takes a new segment only while its in_ready is high, so in_ready masks every choice.
  logic [LANES*LANES-1:0]      move_to;          // migration target for each home lane
  logic [LANES-1:0]            move_possible;
  logic [LANES-1:0]            move_swap;        // the target has no free slot
  logic [LANES-1:0]            new_lane;
  logic                        new_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_move
    logic [LANES-1:0] candidates;

    assign candidates = has_room_q & lane_in_ready & ~(LANES'(1) << l);
    assign move_to[l*LANES +: LANES] = least_loaded(candidates, precedes_q);
    assign move_possible[l] = |candidates;
    assign move_swap[l] = ~|(move_to[l*LANES +: LANES] & has_free_q);
  end

  assign new_lane = least_loaded(has_room_q & lane_in_ready, precedes_q);
  assign new_ready = |(has_room_q & lane_in_ready);

  // TARGETS AHEAD OF THE HIT
  // Every outcome is prepared for each entry, so only one-hot selects by the hit vector follow.
  // A resident flow stays in its lane whenever that lane can take the segment. Otherwise an IDLE
  // flow moves to a FREE slot of another lane, or else to an IDLE one, whose flow takes the
  // moving flow's old entry as a STALE flow. An unplaced flow moves only at a start, because
  // until then its lane holds the only copy of its context. A start waits while its flow is BUSY.
  logic [ENTRIES-1:0]          hit;
  logic                        swap_same;        // head flow is the flow displaced at its load
  logic [ENTRIES-1:0]          move_if_hit;
  logic [ENTRIES-1:0]          swap_if_hit;
  logic [ENTRIES*LANES-1:0]    lane_if_hit;
  logic [ENTRIES-1:0]          ready_if_hit;
  logic [ENTRIES-1:0]          new_entry;        // entry that a flow not resident takes
  logic [LANES*ENTRIES-1:0]    move_entry;       // entry that a migration out of each lane takes

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_targets
    localparam int K = e / SLOTS;

    assign hit[e] = (head_half_q[2*e] & head_half_q[2*e+1] & head_keep_q[e])
                  | (head_same_q[0] & head_same_q[1] & head_install_q[e])
                  | (swap_same & head_swap_q[e]);
    assign move_if_hit[e] = ~busy_down[e] & ~lane_in_ready[K] & (placed_now[e] | stale_now[e] | head_start)
                          & move_possible[K];
    assign swap_if_hit[e] = move_swap[K];
    assign lane_if_hit[e*LANES +: LANES] = move_if_hit[e] ? move_to[K*LANES +: LANES] : LANES'(1) << K;
    assign ready_if_hit[e] = move_if_hit[e] | (lane_in_ready[K] & ~(head_start & busy_down[e]));
    assign new_entry[e] = new_lane[K] & allocate[e];
    for (genvar l = 0; l < LANES; l++) begin : g_move_entry
      assign move_entry[l*ENTRIES+e] = move_to[l*LANES+K] & allocate[e];
    end
  end

  // DECISION
  logic                        hit_any;
  logic [ENTRIES-1:0]          hit_move;         // hit on an entry whose flow migrates
  logic [ENTRIES-1:0]          hit_swap;         // the same, and a displaced flow takes the entry
  logic                        migrate;
  logic                        restore;          // the first beat needs a restore
  logic [LANES-1:0]            lane_move;        // home lane of a migrating flow, one-hot
  logic [LANES-1:0]            first_lane;
  logic [LANES-1:0]            lane_hit;
  logic [LANES-1:0]            lane_miss;
  logic                        first_ready;
  logic [LANES-1:0]            target_lane;
  logic                        send;
  logic                        send_first;
  logic [ENTRIES-1:0]          install_entry;    // entry that the restore of this beat fills
  logic [ENTRIES-1:0]          target_entry;

  always_comb begin
    hit_any = |hit;
    hit_move = hit & move_if_hit;
    hit_swap = hit_move & swap_if_hit;
    migrate = |hit_move;
    restore = ~hit_any | head_start | migrate | |(hit & stale_now);
    // The hit vector is one-hot or zero, so the outcome of a miss only selects between the
    // reduction of the hit and that of its complement, and no gate waits for hit_any.
    for (int k = 0; k < LANES; k++) begin
      lane_hit[k] = 1'b0;
      lane_miss[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        lane_hit[k] = lane_hit[k] | (hit[e] & lane_if_hit[e*LANES+k]);
        lane_miss[k] = lane_miss[k] | (hit[e] & ~lane_if_hit[e*LANES+k]);
      end
      first_lane[k] = new_lane[k] ? ~lane_miss[k] : lane_hit[k];
    end
    first_ready = new_ready ? ~|(hit & ~ready_if_hit) : |(hit & ready_if_hit);

    // a start or a stale flow that stays in its lane is restored in its own slot
    install_entry = ({ENTRIES{~hit_any}} & new_entry) | (({ENTRIES{head_start}} | stale_now) & hit & ~move_if_hit);
    for (int l = 0; l < LANES; l++) begin
      lane_move[l] = |hit_move[l*SLOTS +: SLOTS];
      install_entry = install_entry | ({ENTRIES{lane_move[l]}} & move_entry[l*ENTRIES +: ENTRIES]);
    end
    target_entry = (hit & ~move_if_hit) | install_entry;
    target_lane = head_first ? first_lane : current_lane_q;
    send = head_valid & (~head_first | first_ready);
  end

  assign send_first = send & head_first;
  assign pop = send;

  // REQUEST FIELDS
  logic [SLOT_BITS-1:0]        target_slot;
  logic [SLOT_BITS-1:0]        restore_slot;
  logic [1:0]                  first_lane_index;
  logic [LANES-1:0]            take_victim;
  logic [LANES-1:0]            victim_taken;     // new flow or migration into an IDLE slot
  logic                        release_entry;
  logic [15:0]                 release_flow;
  logic [1:0]                  release_way;
  logic [1:0]                  hit_way;
  logic                        hit_placed;

  always_comb begin
    restore_slot = '0;
    target_slot = '0;
    hit_way = '0;
    hit_placed = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      restore_slot = restore_slot | ({SLOT_BITS{install_entry[e]}} & SLOT_BITS'(e % SLOTS));
      target_slot = target_slot | ({SLOT_BITS{target_entry[e]}} & SLOT_BITS'(e % SLOTS));
      hit_way = hit_way | ({2{hit[e]}} & way_now[e*2 +: 2]);
      hit_placed = hit_placed | (hit[e] & placed_now[e]);
    end
    if (!head_first) begin
      target_slot = current_slot_q;
    end

    first_lane_index = '0;
    release_flow = '0;
    release_way = '0;
    release_entry = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      take_victim[k] = ~hit_any & new_lane[k] & ~has_free_q[k];
      victim_taken[k] = take_victim[k] | (first_lane[k] & ~has_free_q[k] & migrate);
      first_lane_index = first_lane_index | ({2{first_lane[k]}} & 2'(k));
      release_flow = release_flow | ({16{take_victim[k]}} & victim_flow[k*16 +: 16]);
      release_way = release_way | ({2{take_victim[k]}} & victim_way[k*2 +: 2]);
      release_entry = release_entry | (take_victim[k] & victim_placed[k]);
    end

    // a resident flow that migrates or starts over releases its own entry
    if (hit_any && restore) begin
      release_flow = head_flow;
      release_way = hit_way;
      release_entry = hit_placed;
    end
  end

  // BEAT REGISTERS
  // Each lane has its own copy, which placement can stand beside that lane's pins: one register
  // for all four lanes drove a net to the four corners of the top, and after routing the path to
  // u_lane3's in_data missed setup by 95 ps. The copies hold the same values, so synthesis is told
  // to keep them (keep), which it would otherwise merge into one.
  for (genvar k = 0; k < LANES; k++) begin : g_beat
    (* keep *)
    always_ff @(posedge clk) begin
      in_first[k] <= head_first;
      in_last[k] <= head_last;
      in_data[k] <= head_data;
      in_bytes[k] <= head_bytes;
      in_offset[k] <= head_offset;
      in_type[k] <= head_type;
      in_load[k] <= head_first & restore;
      in_slot[k] <= target_slot;
    end
  end

  // The flow displaced by a migration, taken from the target lane's victim.
  always_ff @(posedge clk) begin
    swap_flow_q <= '0;
    swap_way_q <= '0;
    swap_placed_q <= 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (first_lane[k]) begin
        swap_flow_q <= victim_flow[k*16 +: 16];
        swap_way_q <= victim_way[k*2 +: 2];
        swap_placed_q <= victim_placed[k];
      end
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    disp_req_flow <= head_flow;
    disp_req_lane <= first_lane_index;
    disp_req_slot <= restore_slot;
    disp_req_start <= head_start;
    disp_req_release <= release_entry;
    disp_req_release_flow <= release_flow;
    disp_req_release_way <= release_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid <= '0;
      disp_req_valid <= 1'b0;
      current_lane_q <= LANES'(1);
      current_slot_q <= '0;
    end else begin
      lane_in_valid <= {LANES{send}} & target_lane;
      disp_req_valid <= send_first & restore;
      if (send_first) begin
        current_lane_q <= first_lane;
        current_slot_q <= target_slot;
      end
    end
  end

  // DIRECTORY UPDATE
  logic [ENTRIES-1:0]          response_entry;
  logic [ENTRIES-1:0]          increment;
  logic [ENTRIES-1:0]          allocate_entry;
  logic [ENTRIES-1:0]          vacate_entry;
  logic [ENTRIES-1:0]          swap_entry;
  logic [ENTRIES-1:0]          used_next;
  logic [ENTRIES-1:0]          busy_next;
  logic [LANES-1:0]            lane_increment;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      response_entry[e] = disp_rsp_valid & (disp_rsp_lane == 2'(e / SLOTS)) & (disp_rsp_slot == SLOT_BITS'(e % SLOTS));
    end
    lane_increment = {LANES{send_first}} & first_lane;
    increment = {ENTRIES{send_first}} & target_entry;
    allocate_entry = {ENTRIES{send_first}} & install_entry;
    vacate_entry = {ENTRIES{send_first}} & hit_move & ~hit_swap;
    swap_entry = {ENTRIES{send_first}} & hit_swap;
    used_next = {ENTRIES{~clear}} & ((used_q & ~vacate_entry) | allocate_entry);
  end

  // The count and load take the increment of a decision one edge late, from pending_q and
  // lane_pending_q, so the decision only drives plain flops and never an adder. The flow of an
  // install is written one edge late as well, from disp_req_flow, so the decision does not
  // reach the 256 flow flops. An entry installed at the last edge is busy, so it is never a
  // victim and only the flow compare needs its pending flow.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_state
    logic [4:0] count;

    assign count = count_q[e*5 +: 5];
    assign busy_next[e] = increment[e] | busy_down[e];

    always_ff @(posedge clk) begin
      if (flow_pending_q[e]) begin
        flow_q[e*16 +: 16] <= disp_req_flow;
      end else if (swap_pending_q[e]) begin
        flow_q[e*16 +: 16] <= swap_flow_q;
      end
      if (response_entry[e]) begin
        way_q[e*2 +: 2] <= disp_rsp_way;
      end else if (swap_pending_q[e]) begin
        way_q[e*2 +: 2] <= swap_way_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[e*5 +: 5] <= '0;
        pending_q[e] <= 1'b0;
        flow_pending_q[e] <= 1'b0;
        swap_pending_q[e] <= 1'b0;
        placed_q[e] <= 1'b0;
        stale_q[e] <= 1'b0;
      end else begin
        count_q[e*5 +: 5] <= count + 5'(pending_q[e]) - 5'(done_entry[e]);
        pending_q[e] <= increment[e];
        flow_pending_q[e] <= allocate_entry[e];
        swap_pending_q[e] <= swap_entry[e];
        stale_q[e] <= stale_now[e];
        if (response_entry[e]) begin
          placed_q[e] <= disp_rsp_placed;
        end else if (swap_pending_q[e]) begin
          placed_q[e] <= swap_placed_q;
        end else if (flow_pending_q[e]) begin
          placed_q[e] <= 1'b0;
        end
      end
    end
  end

  // Both outcomes of the decision are prepared for the slot masks and send selects last.
  logic [ENTRIES-1:0]          used_if_sent;
  logic [ENTRIES-1:0]          used_if_held;
  logic [ENTRIES-1:0]          busy_if_sent;
  logic [ENTRIES-1:0]          busy_if_held;

  assign used_if_sent = {ENTRIES{~clear}} & ((used_q & ~(hit_move & ~hit_swap)) | install_entry);
  assign used_if_held = {ENTRIES{~clear}} & used_q;
  assign busy_if_sent = target_entry | busy_down;
  assign busy_if_held = busy_down;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_state
    logic [7:0] load;
    logic       free_if_sent;
    logic       free_if_held;
    logic       room_if_sent;
    logic       room_if_held;

    assign load = load_q[k*8 +: 8];
    assign free_if_sent = ~&used_if_sent[k*SLOTS +: SLOTS];
    assign free_if_held = ~&used_if_held[k*SLOTS +: SLOTS];
    assign room_if_sent = ~&(used_if_sent[k*SLOTS +: SLOTS] & busy_if_sent[k*SLOTS +: SLOTS]);
    assign room_if_held = ~&(used_if_held[k*SLOTS +: SLOTS] & busy_if_held[k*SLOTS +: SLOTS]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_q[k*8 +: 8] <= '0;
        lane_pending_q[k] <= 1'b0;
        pointer_q[k*SLOTS +: SLOTS] <= SLOTS'(1);
        has_free_q[k] <= 1'b1;
        has_room_q[k] <= 1'b1;
      end else begin
        load_q[k*8 +: 8] <= load + 8'(lane_pending_q[k]) - 8'(lane_done[k]);
        lane_pending_q[k] <= lane_increment[k];
        if (send_first && victim_taken[k]) begin
          pointer_q[k*SLOTS +: SLOTS] <= {victim[k*SLOTS +: SLOTS-1], victim[k*SLOTS+SLOTS-1]};
        end
        has_free_q[k] <= send_first ? free_if_sent : free_if_held;
        has_room_q[k] <= send_first ? room_if_sent : room_if_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      busy_q <= '0;
    end else begin
      used_q <= used_next;
      busy_q <= busy_next;
    end
  end

  // LOAD ORDER UPDATE
  // Each pair difference d = load_q(i) - load_q(j) is compared with small constants. The
  // change of the true difference at this edge has an early part b (pending increments and
  // done reports, -2 to 2) and a late part a (this decision, -1 to 1). The early part selects
  // among the compares first, and the decision only selects among three results.
  logic [LANES*LANES-1:0]      precedes_next;

  function automatic logic at_most(input logic signed [8:0] difference, input logic signed [8:0] limit);
    return difference <= limit;
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_order_row
    for (genvar j = 0; j < LANES; j++) begin : g_order
      if (i < j) begin : g_pair
        logic signed [8:0] difference;
        logic signed [2:0] early_shift;
        logic [4:0] early;            // one-hot: early shift -2 to 2
        logic [2:0] decision;         // one-hot: decision shift -1 (increment of j), 0, 1 (increment of i)
        logic [2:0] le_zero;

        assign difference = {1'b0, load_q[i*8 +: 8]} - {1'b0, load_q[j*8 +: 8]};
        assign early_shift = 3'(lane_pending_q[i]) - 3'(lane_pending_q[j]) + 3'(lane_done[j]) - 3'(lane_done[i]);
        assign decision[2] = lane_increment[i];
        assign decision[0] = lane_increment[j];
        assign decision[1] = ~lane_increment[i] & ~lane_increment[j];

        // the new difference is d + (a - 1) + (b - 2)
        always_comb begin
          for (int b = 0; b < 5; b++) begin
            early[b] = early_shift == 3'(b - 2);
          end
          for (int a = 0; a < 3; a++) begin
            le_zero[a] = 1'b0;
            for (int b = 0; b < 5; b++) begin
              le_zero[a] = le_zero[a] | (early[b] & at_most(difference, 9'(3 - a - b)));
            end
          end
        end

        assign precedes_next[i*LANES+j] = |(decision & le_zero);
        assign precedes_next[j*LANES+i] = ~|(decision & le_zero);
      end else if (i == j) begin : g_self
        assign precedes_next[i*LANES+j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          precedes_q[i*LANES+j] <= i < j;
        end
      end
    end else begin
      precedes_q <= precedes_next;
    end
  end

  // FLOW COMPARE AHEAD OF THE DECISION
  // A beat from the pins is compared with the directory one cycle ahead of its decision, and
  // only the byte matches are registered so that little logic follows the input delay. The
  // decision in flight changes the directory at that edge, so its result is applied at the
  // next one: an entry that it installs into or vacates loses its old flow, and its own flow
  // takes the entry that it installs into. A flow that stays in its slot keeps its hit. A flow
  // displaced by a migration takes the migrating flow's old entry, so each beat is also compared
  // with the victim of every lane, and the target lane of the decision selects that compare.
  // A beat enters the skid register only while the head is held, and it moves on at the first
  // edge that sends the head, so the directory never changes under it before that move, where
  // the same correction is applied.
  logic [ENTRIES*2-1:0]        pin_half;
  logic [1:0]                  pin_same;
  logic [LANES*2-1:0]          pin_victim_half;
  logic [LANES-1:0]            skid_victim;
  logic [ENTRIES-1:0]          skid_hit;
  logic                        skid_same;
  logic [ENTRIES-1:0]          changed_entry;
  logic                        head_load;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pin_compare
    logic [15:0] flow_now;

    assign flow_now = flow_pending_q[e] ? disp_req_flow : flow_value[e*16 +: 16];
    assign pin_half[2*e] = used_q[e] & (flow_now[7:0] == pin_flow[7:0]);
    assign pin_half[2*e+1] = flow_now[15:8] == pin_flow[15:8];
    assign skid_hit[e] = skid_half_q[2*e] & skid_half_q[2*e+1];
  end

  for (genvar k = 0; k < LANES; k++) begin : g_victim_compare
    assign pin_victim_half[2*k] = victim_flow[k*16 +: 8] == pin_flow[7:0];
    assign pin_victim_half[2*k+1] = victim_flow[k*16+8 +: 8] == pin_flow[15:8];
    assign skid_victim[k] = |(skid_hit[k*SLOTS +: SLOTS] & victim[k*SLOTS +: SLOTS]);
  end

  assign pin_same[0] = pin_flow[7:0] == head_flow[7:0];
  assign pin_same[1] = pin_flow[15:8] == head_flow[15:8];
  assign skid_same = skid_flow == head_flow;
  assign changed_entry = allocate_entry | vacate_entry | swap_entry;
  assign head_load = send | ~head_valid;

  // The pin matches enter the head through a single AND-OR with selects that are all known
  // before them.
  logic                        take_pin;
  logic [ENTRIES*2-1:0]        head_half_other;
  logic [1:0]                  head_same_other;
  logic [LANES*2-1:0]          head_victim_other;

  assign take_pin = head_load & ~skid_valid;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_head_other
    assign head_half_other[2*e] = head_load ? (skid_valid & skid_hit[e]) : head_half_q[2*e];
    assign head_half_other[2*e+1] = head_load ? skid_valid : head_half_q[2*e+1];
  end

  assign head_same_other = head_load ? {2{skid_valid & skid_same}} : head_same_q;

  for (genvar k = 0; k < LANES; k++) begin : g_victim_other
    assign head_victim_other[2*k] = head_load ? (skid_valid & skid_victim[k]) : head_victim_half_q[2*k];
    assign head_victim_other[2*k+1] = head_load ? skid_valid : head_victim_half_q[2*k+1];
  end

  always_ff @(posedge clk) begin
    head_half_q <= ({ENTRIES*2{take_pin}} & pin_half) | head_half_other;
    head_same_q <= ({2{take_pin}} & pin_same) | head_same_other;
    head_victim_half_q <= ({LANES*2{take_pin}} & pin_victim_half) | head_victim_other;
    if (!skid_valid) begin
      skid_half_q <= pin_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_keep_q <= '0;
      head_install_q <= '0;
      head_swap_q <= '0;
      head_swap_lane_q <= '0;
    end else if (head_load) begin
      head_keep_q <= ~changed_entry;
      head_install_q <= allocate_entry;
      head_swap_q <= swap_entry;
      head_swap_lane_q <= first_lane;
    end
  end

  always_comb begin
    swap_same = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      swap_same = swap_same | (head_swap_lane_q[k] & head_victim_half_q[2*k] & head_victim_half_q[2*k+1]);
    end
  end

  // IDLE
  always_comb begin
    idle = ~|lane_in_valid & ~|lane_pending_q;
    for (int k = 0; k < LANES; k++) begin
      idle = idle & (load_q[k*8 +: 8] == 8'd0);
    end
  end

endmodule
