// ============================================================================
// dmx_header_ingress.sv
// Ingress buffer with per-slice age order
// ============================================================================

// Entries are placed anywhere and ordered by an age matrix that relates
// entries of the same slice only. A second matrix records, per entry, the
// RwD ingress entries of its slice that are older than it. The free entries
// for the next arrivals and the oldest entry of each slice are both chosen a
// cycle ahead and held in registers, and arrivals are written into their
// entries in the cycle after the decode, so that no search or wide write
// lies on the decoder's path or on the path to the crossbar. With HOLD set
// a blocked head is not sent. Without it, the blocked flag only reports the
// older RwD headers.
module dmx_header_ingress
  import dmx_pkg::*;
#(
  parameter int DEPTH       = 32,
  parameter int WIDTH       = 114,
  parameter bit HOLD        = 1'b1,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Arrivals, in slot order
  input  logic                           any_slot,
  input  logic [SLOTS-1:0]               arrive,
  input  logic [SLOTS*WIDTH-1:0]         arrive_data,
  input  logic [SLOTS*2-1:0]             arrive_slice,

  // RwD ingress state
  input  logic [RWD_INGRESS_DEPTH-1:0]   rwd_valid,
  input  logic [RWD_INGRESS_DEPTH*2-1:0] rwd_slice,
  input  logic [RWD_INGRESS_DEPTH-1:0]   rwd_head,
  input  logic [SLICES-1:0]              rwd_send,
  input  logic [SLOTS-1:0]               rwd_new_slot,
  input  logic [SLOTS*2-1:0]             rwd_slot_slice,

  // Oldest entry per slice
  output logic [SLICES-1:0]              head_valid,
  output logic [SLICES-1:0]              head_blocked,
  output logic [SLICES*WIDTH-1:0]        head_data,
  input  logic [SLICES-1:0]              send,

  // Occupancy and drops
  output logic [COUNT_WIDTH-1:0]         count,
  output logic [2:0]                     overflow
);

  // Checks start at the first reset, because the flops power up at random
  // values and the reset stages may release this unit before a reset has
  // reached it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int RWD_DEPTH = RWD_INGRESS_DEPTH;

  logic [DEPTH-1:0]     valid;
  logic [DEPTH-1:0]     pending;
  logic [DEPTH-1:0]     allocated;
  logic [1:0]           slice [DEPTH];
  logic [WIDTH-1:0]     data [DEPTH];
  logic [DEPTH-1:0]     older [DEPTH];
  logic [RWD_DEPTH-1:0] older_rwd [DEPTH];

  // ==========================================================================
  // Free entry picks
  // ==========================================================================

  // Four free entries are held in registers, in the order in which arrivals
  // take them. After n arrivals the list moves up by n and is refilled from
  // the other free entries: lowest, highest, second lowest, second highest.
  // Entries that leave become candidates a cycle later, which the lagging
  // occupancy count already allows for, so every accepted arrival finds a
  // distinct pick.
  logic [DEPTH-1:0] pick [SLOTS];
  logic [SLOTS-1:0] usable;
  logic [DEPTH-1:0] spare;
  logic [DEPTH-1:0] spare_reversed;
  logic [DEPTH-1:0] low_first;
  logic [DEPTH-1:0] high_first;
  logic [DEPTH-1:0] high_first_reversed;
  logic [DEPTH-1:0] low_second;
  logic [DEPTH-1:0] high_second;
  logic [DEPTH-1:0] high_second_reversed;
  logic [DEPTH-1:0] candidate [SLOTS];

  // Pick k is usable while the room exceeds k. A pick that is not usable
  // holds nothing or a copy of a usable one, because the list below takes
  // no more distinct entries than the room allows, so the search excludes
  // all four picks without waiting for the room.
  (* keep *) logic [DEPTH-1:0] picked;
  (* keep *) logic [SLOTS:0]   usable_count;

  always_comb begin
    picked = '0;
    for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
      picked = picked | pick[rank_index];
    end
  end

  assign spare = ~allocated & ~picked;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_reverse
    assign spare_reversed[entry] = spare[DEPTH-1-entry];
    assign high_first[entry]     = high_first_reversed[DEPTH-1-entry];
    assign high_second[entry]    = high_second_reversed[DEPTH-1-entry];
  end

  dmx_find_first #(
    .WIDTH  (DEPTH),
    .SECOND (1'b1)
  ) u_low (
    .bits   (spare),
    .first  (low_first),
    .second (low_second)
  );

  dmx_find_first #(
    .WIDTH  (DEPTH),
    .SECOND (1'b1)
  ) u_high (
    .bits   (spare_reversed),
    .first  (high_first_reversed),
    .second (high_second_reversed)
  );

  assign candidate[0] = low_first;
  assign candidate[1] = high_first;
  assign candidate[2] = low_second;
  assign candidate[3] = high_second;

  // The list holds the usable picks first, then the new candidates. It is
  // kept as nets so that the count of arrivals, which comes late from the
  // decoder, only selects from it.
  (* keep *) logic [DEPTH-1:0] pick_list [2*SLOTS];

  always_comb begin
    for (int amount = 0; amount <= SLOTS; amount++) begin
      usable_count[amount] = (amount == 0) ? ~usable[0]
                           : (amount == SLOTS) ? usable[SLOTS-1]
                           : usable[amount-1] & ~usable[amount];
    end
    for (int position = 0; position < 2*SLOTS; position++) begin
      pick_list[position] = '0;
      for (int amount = 0; amount <= SLOTS; amount++) begin
        if (usable_count[amount]) begin
          if (position < amount) begin
            pick_list[position] = pick_list[position] | pick[position % SLOTS];
          end else if (position - amount < SLOTS) begin
            pick_list[position] = pick_list[position] | candidate[(position - amount) % SLOTS];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Arrival acceptance
  // ==========================================================================

  // The k-th accepted arrival of a cycle takes pick k. In the arrival cycle
  // only the count, the picks and a few small registers follow the
  // decoder. The entries are written in the next cycle from registers, and
  // become valid one cycle later.
  logic [COUNT_WIDTH-1:0] room;
  logic [SLOTS:0]         arrived;
  logic [2:0]             arrive_count;

  (* keep *) logic [SLOTS-1:0] used;
  (* keep *) logic [SLOTS:0]   accepted;
  (* keep *) logic [SLOTS-1:0] rank_slot [SLOTS];

  // Arrivals in total and by rank, slot s holding rank k when k arrivals
  // come before it
  always_comb begin
    arrive_count = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0] ahead;
      ahead = arrive_count;
      for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
        rank_slot[rank_index][slot] = arrive[slot] & (ahead == 3'(rank_index));
      end
      arrive_count = arrive_count + {2'd0, arrive[slot]};
    end
    for (int amount = 0; amount <= SLOTS; amount++) begin
      arrived[amount] = (arrive_count >= 3'(amount));
    end
    for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
      used[rank_index] = arrived[rank_index+1] & usable[rank_index];
    end
    for (int amount = 0; amount <= SLOTS; amount++) begin
      accepted[amount] = (amount == 0) ? ~used[0]
                       : (amount == SLOTS) ? used[SLOTS-1]
                       : used[amount-1] & ~used[amount];
    end
  end

  // Dropped arrivals take the ranks from the room up to the arrival count
  always_comb begin
    overflow = 3'd0;
    for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
      overflow = overflow + {2'd0, arrived[rank_index+1] & ~usable[rank_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
        pick[rank_index] <= DEPTH'(1) << rank_index;
      end
    end else begin
      for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
        logic [DEPTH-1:0] moved_up;
        moved_up = '0;
        for (int amount = 0; amount <= SLOTS; amount++) begin
          moved_up = moved_up | ({DEPTH{accepted[amount]}} & pick_list[rank_index + amount]);
        end
        pick[rank_index] <= moved_up;
      end
    end
  end

  // ==========================================================================
  // Arrivals held for the entry write
  // ==========================================================================

  // An RwD header of the same cycle always takes the RwD ingress's first
  // free entry, which follows from registers
  logic [RWD_DEPTH-1:0] rwd_candidate;

  dmx_find_first #(
    .WIDTH (RWD_DEPTH)
  ) u_rwd_candidate (
    .bits   (~rwd_valid),
    .first  (rwd_candidate),
    .second ()
  );

  logic [SLOTS-1:0]     rwd_before;
  logic                 any_arrive;
  logic [DEPTH-1:0]     held_pick [SLOTS];
  logic [SLOTS-1:0]     held_used;
  logic [SLOTS-1:0]     held_slot [SLOTS];
  logic [1:0]           held_slice [SLOTS];
  logic [SLOTS-1:0]     held_after_rwd;
  logic [RWD_DEPTH-1:0] held_rwd;
  logic [WIDTH-1:0]     held_data [SLOTS];

  // An arrival counts an RwD header as older when it came in an earlier
  // slot of the same cycle and names the same slice
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      rwd_before[slot] = 1'b0;
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        if ((earlier < slot) && (rwd_slot_slice[earlier*2 +: 2] == arrive_slice[slot*2 +: 2])) begin
          rwd_before[slot] = rwd_before[slot] | rwd_new_slot[earlier];
        end
      end
    end
  end

  assign any_arrive = |arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
        held_pick[rank_index] <= '0;
      end
      held_used <= '0;
    end else begin
      for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
        held_pick[rank_index] <= used[rank_index] ? pick[rank_index] : '0;
      end
      held_used <= used;
    end
  end

  always_ff @(posedge clk) begin
    held_rwd <= (|rwd_new_slot) ? rwd_candidate : '0;
    for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
      held_slot[rank_index]      <= rank_slot[rank_index];
      held_slice[rank_index]     <= '0;
      held_after_rwd[rank_index] <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rank_slot[rank_index][slot]) begin
          held_slice[rank_index]     <= arrive_slice[slot*2 +: 2];
          held_after_rwd[rank_index] <= rwd_before[slot];
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_held
    dmx_gated_reg #(
      .WIDTH (WIDTH)
    ) u_data (
      .clk     (clk),
      .enable  (any_arrive),
      .scan_en (scan_en),
      .d       (arrive_data[slot*WIDTH +: WIDTH]),
      .q       (held_data[slot])
    );
  end

  always_comb begin
    pending = '0;
    for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
      pending = pending | held_pick[rank_index];
    end
  end

  // Row, slice and data of the held arrival of each rank. Its row holds
  // the valid entries of its slice and the held arrivals of its slice with
  // a lower rank. Its RwD row holds the RwD entries of its slice, with the
  // one written in the arrival cycle only if it came in an earlier slot.
  logic [DEPTH-1:0]     held_row [SLOTS];
  logic [RWD_DEPTH-1:0] held_rwd_row [SLOTS];
  logic [WIDTH-1:0]     held_fields [SLOTS];

  always_comb begin
    for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        held_row[rank_index][entry] = valid[entry] & (slice[entry] == held_slice[rank_index]);
      end
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        if ((earlier < rank_index) && (held_slice[earlier] == held_slice[rank_index])) begin
          held_row[rank_index] = held_row[rank_index] | held_pick[earlier];
        end
      end
      for (int entry = 0; entry < RWD_DEPTH; entry++) begin
        held_rwd_row[rank_index][entry] = rwd_valid[entry] & ~held_rwd[entry] & (rwd_slice[entry*2 +: 2] == held_slice[rank_index]);
      end
      if (held_after_rwd[rank_index]) begin
        held_rwd_row[rank_index] = held_rwd_row[rank_index] | held_rwd;
      end
      held_fields[rank_index] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (held_slot[rank_index][slot]) begin
          held_fields[rank_index] = held_fields[rank_index] | held_data[slot];
        end
      end
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [DEPTH-1:0]     leave;
  logic [2:0]           leave_count;
  logic [2:0]           left_count;
  logic [DEPTH-1:0]     older_next [DEPTH];
  logic [RWD_DEPTH-1:0] older_rwd_next [DEPTH];
  logic [1:0]           slice_next [DEPTH];
  logic [WIDTH-1:0]     data_next [DEPTH];

  // Rows of the other entries drop the bits of the entries being written,
  // and of the RwD entry that an RwD header may take this cycle
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      older_next[entry]     = older[entry] & ~pending;
      older_rwd_next[entry] = older_rwd[entry] & ~rwd_candidate;
      slice_next[entry]     = '0;
      data_next[entry]      = '0;
      if (pending[entry]) begin
        older_next[entry]     = '0;
        older_rwd_next[entry] = '0;
        for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
          if (held_pick[rank_index][entry]) begin
            older_next[entry]     = older_next[entry] | held_row[rank_index];
            older_rwd_next[entry] = older_rwd_next[entry] | held_rwd_row[rank_index];
            slice_next[entry]     = slice_next[entry] | held_slice[rank_index];
            data_next[entry]      = data_next[entry] | held_fields[rank_index];
          end
        end
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    dmx_gated_reg #(
      .WIDTH (WIDTH + 2)
    ) u_data (
      .clk     (clk),
      .enable  (pending[entry]),
      .scan_en (scan_en),
      .d       ({slice_next[entry], data_next[entry]}),
      .q       ({slice[entry], data[entry]})
    );

    // Age rows change in a cycle with a slot on the link, which may bring
    // an RwD header, or with an entry to write
    dmx_gated_reg #(
      .WIDTH (DEPTH + RWD_DEPTH)
    ) u_age (
      .clk     (clk),
      .enable  (any_slot | (|pending)),
      .scan_en (scan_en),
      .d       ({older_next[entry], older_rwd_next[entry]}),
      .q       ({older[entry], older_rwd[entry]})
    );
  end

  // The room and the usable picks are kept in registers beside the count,
  // because both sit in front of the arrivals and of the pick search. Each
  // is chosen among its values for every possible number of arrivals.
  (* keep *) logic [COUNT_WIDTH-1:0] count_option [SLOTS+1];
  (* keep *) logic [COUNT_WIDTH-1:0] room_option [SLOTS+1];
  (* keep *) logic [SLOTS-1:0]       usable_option [SLOTS+1];

  logic [COUNT_WIDTH-1:0] count_next;
  logic [COUNT_WIDTH-1:0] room_next;
  logic [SLOTS-1:0]       usable_next;

  always_comb begin
    count_next  = '0;
    room_next   = '0;
    usable_next = '0;
    for (int amount = 0; amount <= SLOTS; amount++) begin
      count_option[amount] = count + COUNT_WIDTH'(amount) - COUNT_WIDTH'(left_count);
      room_option[amount]  = room - COUNT_WIDTH'(amount) + COUNT_WIDTH'(left_count);
      for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
        usable_option[amount][rank_index] = (room_option[amount] > COUNT_WIDTH'(rank_index));
      end
      count_next  = count_next | ({COUNT_WIDTH{accepted[amount]}} & count_option[amount]);
      room_next   = room_next | ({COUNT_WIDTH{accepted[amount]}} & room_option[amount]);
      usable_next = usable_next | ({SLOTS{accepted[amount]}} & usable_option[amount]);
    end
  end

  // Entries that are valid or being written, held in a register of their
  // own so that the pick search does not wait behind the fanout of either
  logic [DEPTH-1:0] write;

  always_comb begin
    write = '0;
    for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
      if (used[rank_index]) begin
        write = write | pick[rank_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= (allocated & ~leave) | write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      count      <= '0;
      room       <= COUNT_WIDTH'(DEPTH);
      usable     <= '1;
      left_count <= '0;
    end else begin
      valid      <= (valid & ~leave) | pending;
      count      <= count_next;
      room       <= room_next;
      usable     <= usable_next;
      left_count <= leave_count;
    end
  end

  // ==========================================================================
  // Oldest entry per slice
  // ==========================================================================

  // The oldest entry of each slice is registered for the next cycle. The
  // oldest and second oldest of the valid entries are both found from
  // registers, and a send only chooses between them. When a slice keeps no
  // valid entry, its head is the held arrival of lowest rank, which becomes
  // valid together with the head register.
  logic [DEPTH-1:0]  head_of [SLICES];
  logic [SLICES-1:0] head_any;
  logic [DEPTH-1:0]  rest;
  logic [DEPTH-1:0]  behind_rwd;

  (* keep *) logic [DEPTH-1:0] oldest;
  (* keep *) logic [DEPTH-1:0] next_oldest;

  always_comb begin
    leave       = '0;
    leave_count = 3'd0;
    for (int target = 0; target < SLICES; target++) begin
      if (send[target]) begin
        leave = leave | head_of[target];
      end
      leave_count = leave_count + {2'd0, send[target]};
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest[entry] = valid[entry] & ~|(older[entry] & valid);
    end
    rest = valid & ~oldest;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_oldest[entry] = rest[entry] & ~|(older[entry] & rest);
    end
  end

  logic [DEPTH-1:0]  arrival_of [SLICES];
  logic [SLICES-1:0] arrival_any;

  always_comb begin
    for (int target = 0; target < SLICES; target++) begin
      arrival_of[target]  = '0;
      arrival_any[target] = 1'b0;
      for (int rank_index = SLOTS - 1; rank_index >= 0; rank_index--) begin
        if (held_used[rank_index] && held_slice[rank_index] == 2'(target)) begin
          arrival_of[target]  = held_pick[rank_index];
          arrival_any[target] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int target = 0; target < SLICES; target++) begin
        head_of[target] <= '0;
      end
      head_any <= '0;
    end else begin
      for (int target = 0; target < SLICES; target++) begin
        logic [DEPTH-1:0] own;
        logic [DEPTH-1:0] own_next;
        logic             stays;
        for (int entry = 0; entry < DEPTH; entry++) begin
          own[entry]      = oldest[entry] & (slice[entry] == 2'(target));
          own_next[entry] = next_oldest[entry] & (slice[entry] == 2'(target));
        end
        stays = send[target] ? |own_next : |own;
        head_of[target]  <= (send[target] ? own_next : own) | (stays ? '0 : arrival_of[target]);
        head_any[target] <= stays | arrival_any[target];
      end
    end
  end

  // An entry waits while any older RwD of its slice is still in the RwD
  // ingress, even one sent in the same cycle. The wait is registered from
  // the RwD ingress's next state, which is exact for every entry that can
  // be a head in the next cycle. Only the head of the entry's slice can
  // leave the RwD ingress, so the RwD send enters at the last gate.
  // An entry being written takes its wait from the held RwD row of its
  // rank, because it can be a head in the next cycle.
  (* keep *) logic [DEPTH-1:0] behind_stays;
  (* keep *) logic [DEPTH-1:0] behind_head;

  logic [SLOTS-1:0] held_behind;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      behind_stays[entry] = |(older_rwd[entry] & rwd_valid & ~rwd_head);
      behind_head[entry]  = |(older_rwd[entry] & rwd_head);
    end
    for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
      held_behind[rank_index] = |(held_rwd_row[rank_index] & rwd_valid & ~rwd_head)
                              | (|(held_rwd_row[rank_index] & rwd_head) & ~rwd_send[held_slice[rank_index]]);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      behind_rwd[entry] <= behind_stays[entry] | (behind_head[entry] & ~rwd_send[slice[entry]]);
      for (int rank_index = 0; rank_index < SLOTS; rank_index++) begin
        if (held_pick[rank_index][entry]) begin
          behind_rwd[entry] <= held_behind[rank_index];
        end
      end
    end
  end

  // One-hot AND-OR header mux, no encode between select and data
  for (genvar target = 0; target < SLICES; target++) begin : g_head
    logic [WIDTH-1:0] selected;

    always_comb begin
      selected = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        selected = selected | ({WIDTH{head_of[target][entry]}} & data[entry]);
      end
    end

    assign head_data[target*WIDTH +: WIDTH] = selected;

    assign head_valid[target]   = head_any[target];
    assign head_blocked[target] = |(head_of[target] & behind_rwd);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int target = 0; target < SLICES; target++) begin
        assert (!send[target] || (head_valid[target] && !(HOLD && head_blocked[target]))) else $error("ingress send without a ready head");
        assert ((head_of[target] & (head_of[target] - 1'b1)) == '0) else $error("ingress has two heads for one slice");
      end
      assert ((pending & valid) == '0) else $error("ingress entry written while valid");
      assert ((picked & pending) == '0) else $error("ingress pick is an entry being written");
      assert (allocated == (valid | pending)) else $error("ingress allocation disagrees with its entries");
      for (int target = 0; target < SLICES; target++) begin
        assert ((head_of[target] & ~valid) == '0) else $error("ingress head is not a valid entry");
        assert (head_any[target] == |head_of[target]) else $error("ingress head flag disagrees with its entry");
      end
      assert (room == COUNT_WIDTH'(DEPTH) - count) else $error("ingress room disagrees with its count");
      assert ((picked & valid) == '0) else $error("ingress pick is not a free entry");
      assert ($countones(pending) == $countones({held_pick[0] != '0, held_pick[1] != '0, held_pick[2] != '0, held_pick[3] != '0}))
        else $error("ingress arrivals share an entry");
      assert ($countones(picked) == $countones(usable)) else $error("ingress picks disagree with the room");
    end
  end

endmodule
