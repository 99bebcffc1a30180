// ============================================================================
// dmx_conflict_table.sv
// Conflict table with request, RwD and snoop lookup
// ============================================================================

module dmx_conflict_table
  import dmx_pkg::*;
#(
  parameter int ENTRIES = CT_ENTRIES
) (
  input  logic                                clk,
  input  logic                                reset_n,

  // Request lookup
  input  logic                                req_valid,
  input  logic [SLICE_ADDR_WIDTH-1:0]         req_line,
  input  logic                                req_older,
  output logic                                req_wait,
  output logic [CT_INDEX_WIDTH-1:0]           req_wait_index,

  // RwD lookup and write entry
  input  logic                                rwd_valid,
  input  logic [SLICE_ADDR_WIDTH-1:0]         rwd_line,
  input  logic [POOL_INDEX_WIDTH-1:0]         rwd_pool,
  output logic                                rwd_wait,
  output logic [CT_INDEX_WIDTH-1:0]           rwd_wait_index,
  output logic [CT_INDEX_WIDTH-1:0]           rwd_entry,

  // Snoop lookup and snoop entry
  input  logic                                snoop_valid,
  input  logic [SLICE_ADDR_WIDTH-1:0]         snoop_line,
  input  logic [BITAG_WIDTH-1:0]              snoop_tag,
  output logic                                snoop_allocate,

  // BIRsp tag match
  input  logic                                birsp_valid,
  input  logic [BITAG_WIDTH-1:0]              birsp_tag,
  input  logic [RWD_ORDER_WIDTH-1:0]          birsp_due,
  output logic                                birsp_matched,
  output logic [CT_INDEX_WIDTH-1:0]           birsp_wait_index,

  // Write-done
  input  logic                                wdone_valid,
  input  logic [CT_INDEX_WIDTH-1:0]           wdone_index,
  output logic                                wdone_matched,

  // Queue heads
  input  logic [$clog2(REQ_QUEUE_DEPTH+1)-1:0] req_queue_count,
  input  logic                                req_leave,
  output logic [2**CT_INDEX_WIDTH-1:0]        req_blocked,
  input  logic [1:0]                          leave_valid,
  input  logic [1:0][CT_INDEX_WIDTH-1:0]      leave_index,
  output logic [2**CT_INDEX_WIDTH-1:0]        entry_valid,
  output logic [2**CT_INDEX_WIDTH-1:0]        entry_held,
  input  logic [CT_INDEX_WIDTH-1:0]           pool_entry,
  output logic [POOL_INDEX_WIDTH-1:0]         pool_line,

  // RwD credits
  input  logic [$clog2(RWD_QUEUE_DEPTH+1)-1:0] rwd_queue_count,
  output logic                                rwd_credit,

  // Status
  output logic [CT_INDEX_WIDTH-1:0]           valid_count,
  output logic [CT_INDEX_WIDTH-1:0]           snoop_count
);

  // Checks start at the first reset, because the flops power up at random
  // values and the checks mean nothing before a reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam int INDEX_SPACE = 2**CT_INDEX_WIDTH;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam int QUEUE_WIDTH = $clog2(RWD_QUEUE_DEPTH + 1);
  localparam int AHEAD_WIDTH = $clog2(REQ_QUEUE_DEPTH + 1);
  localparam int WAIT_WIDTH  = 7;

  localparam logic [CT_INDEX_WIDTH-1:0] NO_WAIT = '1;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Lowest set bit, through a log-depth prefix OR
  function automatic logic [ENTRIES-1:0] lowest_set(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] seen;
    seen = bits;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [ENTRIES-1:0] reversed(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = bits[ENTRIES-1-i];
    end
    return result;
  endfunction

  // Index of a one-hot vector
  function automatic logic [CT_INDEX_WIDTH-1:0] encoded(input logic [ENTRIES-1:0] one_hot);
    logic [CT_INDEX_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | ({CT_INDEX_WIDTH{one_hot[i]}} & CT_INDEX_WIDTH'(i));
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decoded(input logic                      enable,
                                                 input logic [CT_INDEX_WIDTH-1:0] index);
    logic [ENTRIES-1:0] one_hot;
    for (int i = 0; i < ENTRIES; i++) begin
      one_hot[i] = enable & (index == CT_INDEX_WIDTH'(i));
    end
    return one_hot;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]                valid;
  logic [ENTRIES-1:0]                snoop_kind;
  logic [ENTRIES-1:0]                youngest;
  logic [ENTRIES-1:0]                last_write_valid;
  logic [ENTRIES-1:0]                answered;
  logic [ENTRIES-1:0]                owed;
  logic [ENTRIES-1:0]                fresh;
  logic [WAIT_WIDTH-1:0]             waiters    [ENTRIES];
  logic [SLICE_ADDR_WIDTH-1:0]       line       [ENTRIES];
  logic [BITAG_WIDTH-1:0]            payload    [ENTRIES];

  // Waiter increments of the last lookup and decrements of the last queue
  // departures, both applied one cycle late. Requests are not counted.
  logic [1:0]                        leave_valid_q;
  logic [1:0][CT_INDEX_WIDTH-1:0]    leave_index_q;
  logic                              rwd_increment_valid;
  logic [CT_INDEX_WIDTH-1:0]         rwd_increment_index;
  logic                              birsp_increment_valid;
  logic [CT_INDEX_WIDTH-1:0]         birsp_increment_index;

  logic [ENTRIES-1:0]                increment_pending;
  logic [ENTRIES-1:0]                waited_on;
  logic [ENTRIES-1:0]                free;

  assign increment_pending = decoded(rwd_increment_valid,   rwd_increment_index)
                           | decoded(birsp_increment_valid, birsp_increment_index);

  // An entry is reused only when no RwD header or BIRsp waits on it,
  // counting the increments still in flight from the last lookup. A late
  // decrement only delays reuse by a cycle.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      waited_on[i] = (waiters[i] != '0) | increment_pending[i];
    end
  end

  assign free = ~valid & ~waited_on;

  // ---------------------------------------------------------------------------
  // Line and tag compares
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] req_equal;
  logic [ENTRIES-1:0] rwd_equal;
  logic [ENTRIES-1:0] snoop_equal;
  logic [ENTRIES-1:0] tag_equal;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      req_equal[i]   = (line[i] == req_line);
      rwd_equal[i]   = (line[i] == rwd_line);
      snoop_equal[i] = (line[i] == snoop_line);
      tag_equal[i]   = (payload[i] == birsp_tag);
    end
  end

  logic req_rwd_same;
  logic req_snoop_same;
  logic rwd_snoop_same;

  assign req_rwd_same   = (req_line == rwd_line);
  assign req_snoop_same = (req_line == snoop_line);
  assign rwd_snoop_same = (rwd_line == snoop_line);

  // An answered snoop entry is one whose BIRsp has reached the slice ahead
  // of older RwD headers or of a write to its line that is not done. It
  // holds only its BIRsp, and an RwD header to its line becomes its last
  // write while older RwD headers are still owed.
  // Valid and not answered, kept in a register of its own so that every
  // lookup still starts from one flop per entry
  logic [ENTRIES-1:0] open;

  logic [ENTRIES-1:0] req_hit;
  logic [ENTRIES-1:0] rwd_hit;
  logic [ENTRIES-1:0] rwd_snoop_hit;
  logic [ENTRIES-1:0] snoop_hit;
  logic [ENTRIES-1:0] birsp_hit;

  assign req_hit       = open & youngest & req_equal;
  assign rwd_hit       = open & youngest & rwd_equal;
  assign rwd_snoop_hit = (open | owed) & snoop_kind & rwd_equal;
  assign snoop_hit     = open & snoop_equal;
  assign birsp_hit     = open & snoop_kind & tag_equal;

  // ---------------------------------------------------------------------------
  // Free entry picks
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]        rwd_pick;
  logic [ENTRIES-1:0]        snoop_pick;
  logic [CT_INDEX_WIDTH-1:0] snoop_entry;

  // Writes take the lowest free entry and snoops the highest, so both can
  // allocate in one cycle
  assign rwd_pick    = lowest_set(free);
  assign snoop_pick  = reversed(lowest_set(reversed(free)));
  assign rwd_entry   = encoded(rwd_pick);
  assign snoop_entry = encoded(snoop_pick);

  // ---------------------------------------------------------------------------
  // RwD credits and snoop room
  // ---------------------------------------------------------------------------

  // The counts describe the table of two cycles before. Allocations since
  // then are taken off the free count and added to the busy count, and
  // releases are ignored, so both estimates err toward fewer credits and
  // fewer snoops. The credit on the port (rwd_credit) is promised already
  // but is counted in outstanding only from the next cycle. Every
  // correction known a cycle ahead is folded into the count registers.
  localparam int MARGIN_WIDTH = QUEUE_WIDTH + 1;

  logic [1:0]              allocations;
  logic [1:0]              previous_allocations;
  logic                    previous_snoop_allocate;
  logic                    previous_rwd;
  logic [QUEUE_WIDTH-1:0]  outstanding;
  logic [QUEUE_WIDTH-1:0]  queue_estimate;
  logic [MARGIN_WIDTH-1:0] free_offset;
  logic [MARGIN_WIDTH-1:0] free_margin;
  logic [MARGIN_WIDTH-1:0] busy_offset;
  logic [MARGIN_WIDTH-1:0] busy_estimate;
  logic [COUNT_WIDTH-1:0]  valid_total;
  logic [COUNT_WIDTH-1:0]  snoop_total;
  logic                    grant;

  assign allocations = {1'b0, rwd_valid} + {1'b0, snoop_allocate};

  // free_margin = free entries - outstanding - rwd_credit - RwD of last cycle
  assign free_offset = '0 - MARGIN_WIDTH'(outstanding) - MARGIN_WIDTH'(rwd_credit)
                     - MARGIN_WIDTH'(previous_allocations);

  // busy_estimate = busy write entries + outstanding, rwd_credit excluded
  assign busy_offset = MARGIN_WIDTH'(outstanding) + MARGIN_WIDTH'(rwd_credit)
                     + MARGIN_WIDTH'(previous_rwd);

  dmx_ones_count #(
    .WIDTH       (ENTRIES),
    .TOTAL_WIDTH (MARGIN_WIDTH)
  ) u_free_count (
    .clk     (clk),
    .reset_n (reset_n),
    .bits    (free),
    .offset  (free_offset),
    .total   (free_margin)
  );

  dmx_ones_count #(
    .WIDTH       (ENTRIES),
    .TOTAL_WIDTH (MARGIN_WIDTH)
  ) u_write_busy_count (
    .clk     (clk),
    .reset_n (reset_n),
    .bits    (~free & ~snoop_kind),
    .offset  (busy_offset),
    .total   (busy_estimate)
  );

  dmx_ones_count #(.WIDTH(ENTRIES)) u_valid_count (
    .clk     (clk),
    .reset_n (reset_n),
    .bits    (valid),
    .offset  ('0),
    .total   (valid_total)
  );

  dmx_ones_count #(.WIDTH(ENTRIES)) u_snoop_count (
    .clk     (clk),
    .reset_n (reset_n),
    .bits    (valid & snoop_kind),
    .offset  ('0),
    .total   (snoop_total)
  );

  assign valid_count = CT_INDEX_WIDTH'(valid_total);
  assign snoop_count = CT_INDEX_WIDTH'(snoop_total);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_allocations    <= '0;
      previous_snoop_allocate <= 1'b0;
      previous_rwd            <= 1'b0;
      queue_estimate          <= '0;
    end else begin
      previous_allocations    <= allocations;
      previous_snoop_allocate <= snoop_allocate;
      previous_rwd            <= rwd_valid;
      queue_estimate          <= QUEUE_WIDTH'(rwd_queue_count) + outstanding + QUEUE_WIDTH'(rwd_credit);
    end
  end

  // A snoop needs a free entry beyond the promised ones. A credit needs a
  // queue entry, the snoop reserve and such a free entry, and leaves one
  // more for a pending snoop. While the top holds no credit, the credit
  // goes first instead, because an RwD header may then wait in the top for
  // an entry that snoops would otherwise take as fast as write-dones free
  // them, and the BIRsps that free the snoop entries can be owed to it.
  logic                    snoop_room;
  logic                    queue_ok;
  logic                    reserve_ok;
  logic                    free_ok;
  logic                    starved;
  logic                    snoop_first;
  logic                    credit_first;
  logic [MARGIN_WIDTH-1:0] snoop_need;
  logic [MARGIN_WIDTH-1:0] credit_need;

  assign starved      = (outstanding == '0) & ~rwd_credit;
  assign snoop_need   = MARGIN_WIDTH'(previous_snoop_allocate) + MARGIN_WIDTH'(rwd_credit);
  assign snoop_first  = snoop_valid & ~starved;
  assign credit_need  = snoop_need + MARGIN_WIDTH'(snoop_first);
  assign free_ok      = ($signed(free_margin) > $signed(credit_need));
  assign reserve_ok   = (busy_estimate + MARGIN_WIDTH'(rwd_credit) < MARGIN_WIDTH'(ENTRIES - CT_SNOOP_RESERVE));
  assign queue_ok     = (queue_estimate + QUEUE_WIDTH'(rwd_credit) < QUEUE_WIDTH'(RWD_QUEUE_DEPTH));
  assign grant        = queue_ok & reserve_ok & free_ok;
  assign credit_first = starved & queue_ok & reserve_ok;
  assign snoop_room   = credit_first ? ($signed(free_margin) > $signed(snoop_need + MARGIN_WIDTH'(1)))
                                     : ($signed(free_margin) > $signed(snoop_need));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      rwd_credit  <= 1'b0;
    end else begin
      outstanding <= outstanding + QUEUE_WIDTH'(rwd_credit) - QUEUE_WIDTH'(rwd_valid);
      rwd_credit  <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup outcomes
  // ---------------------------------------------------------------------------

  logic req_behind_rwd;
  logic req_behind_snoop;

  // A same-cycle snoop goes first, an RwD goes first when older
  assign snoop_allocate   = snoop_valid & ~(|snoop_hit) & ~(rwd_valid & rwd_snoop_same) & snoop_room;
  assign req_behind_rwd   = rwd_valid & req_rwd_same & ~req_older;
  assign req_behind_snoop = snoop_allocate & req_snoop_same;

  // The snoop decision settles last, so it picks between the snoop entry
  // and an index prepared without it. The index is ignored without req_wait.
  logic [CT_INDEX_WIDTH-1:0] req_early_index;

  assign req_early_index = req_behind_rwd ? rwd_entry : ((|req_hit) ? encoded(req_hit) : NO_WAIT);
  assign req_wait        = req_valid & (req_behind_rwd | req_behind_snoop | (|req_hit));
  assign req_wait_index  = req_behind_snoop ? snoop_entry : req_early_index;

  assign rwd_wait       = rwd_valid & (|rwd_hit);
  assign rwd_wait_index = rwd_wait ? encoded(rwd_hit) : NO_WAIT;

  // A BIRsp frees its snoop entry at once unless older RwD headers of the
  // slice are still due (birsp_due counts those still in the top's ingress)
  // or a write to its line received after the snoop, an RwD of the same
  // cycle included, is not done. The entry is then answered and the BIRsp
  // waits on it. The RwD headers due are counted off as they arrive, and an
  // RwD of the same cycle as the BIRsp is older.
  logic [RWD_ORDER_WIDTH-1:0] rwd_received;
  logic [RWD_ORDER_WIDTH-1:0] rwd_received_next;
  logic [RWD_ORDER_WIDTH-1:0] birsp_order;
  logic                       birsp_owed;
  logic [ENTRIES-1:0]         birsp_hold;
  logic [ENTRIES-1:0]         birsp_answer;
  logic [ENTRIES-1:0]         birsp_release;
  logic                       birsp_wait;

  assign rwd_received_next = rwd_received + RWD_ORDER_WIDTH'(rwd_valid);
  assign birsp_order       = rwd_received_next + birsp_due;
  assign birsp_owed        = (birsp_due != '0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      birsp_hold[i] = last_write_valid[i] | (rwd_valid & rwd_snoop_hit[i]) | birsp_owed;
    end
  end

  assign birsp_matched    = birsp_valid & (|birsp_hit);
  assign birsp_answer     = (birsp_valid ? birsp_hit : '0) & birsp_hold;
  assign birsp_release    = (birsp_valid ? birsp_hit : '0) & ~birsp_hold;
  assign birsp_wait       = |birsp_answer;
  assign birsp_wait_index = birsp_wait ? encoded(birsp_answer) : NO_WAIT;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rwd_received <= '0;
    end else begin
      rwd_received <= rwd_received_next;
    end
  end

  // An answered entry is freed once nothing older is owed and its last
  // write is done
  logic [ENTRIES-1:0] answer_done;

  assign answer_done = answered & ~owed & ~last_write_valid;

  // Write-done of a valid write entry
  logic [INDEX_SPACE-1:0] valid_padded;
  logic [INDEX_SPACE-1:0] snoop_kind_padded;
  logic [ENTRIES-1:0]     wdone_release;

  assign valid_padded      = INDEX_SPACE'(valid);
  assign snoop_kind_padded = INDEX_SPACE'(snoop_kind);
  assign wdone_matched     = wdone_valid & valid_padded[wdone_index] & ~snoop_kind_padded[wdone_index];
  assign wdone_release     = decoded(wdone_matched, wdone_index);
  assign entry_valid       = INDEX_SPACE'(open);
  assign req_blocked       = INDEX_SPACE'(open & fresh);
  assign entry_held        = valid_padded;

  // Pool line of a write entry
  logic [BITAG_WIDTH-1:0] payload_padded [INDEX_SPACE];

  for (genvar i = 0; i < INDEX_SPACE; i++) begin : g_payload
    if (i < ENTRIES) begin : g_used
      assign payload_padded[i] = payload[i];
    end else begin : g_unused
      assign payload_padded[i] = '0;
    end
  end

  assign pool_line = payload_padded[pool_entry][POOL_INDEX_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] rwd_allocate;
  logic [ENTRIES-1:0] snoop_allocate_vector;
  logic [ENTRIES-1:0] release_vector;
  logic [ENTRIES-1:0] increment_0;
  logic [ENTRIES-1:0] increment_1;
  logic [ENTRIES-1:0] decrement_0;
  logic [ENTRIES-1:0] decrement_1;

  assign rwd_allocate          = rwd_valid ? rwd_pick : '0;
  assign snoop_allocate_vector = snoop_allocate ? snoop_pick : '0;
  assign release_vector        = wdone_release | birsp_release | answer_done;

  assign increment_0 = decoded(rwd_increment_valid,   rwd_increment_index);
  assign increment_1 = decoded(birsp_increment_valid, birsp_increment_index);
  assign decrement_0 = decoded(leave_valid_q[0], leave_index_q[0]);
  assign decrement_1 = decoded(leave_valid_q[1], leave_index_q[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rwd_increment_valid   <= 1'b0;
      birsp_increment_valid <= 1'b0;
      leave_valid_q         <= '0;
    end else begin
      leave_valid_q         <= leave_valid;
      rwd_increment_valid   <= rwd_wait;
      birsp_increment_valid <= birsp_wait;
    end
  end

  always_ff @(posedge clk) begin
    rwd_increment_index   <= rwd_wait_index;
    birsp_increment_index <= birsp_wait_index;
    leave_index_q         <= leave_index;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                        allocate;
    logic                        valid_q;
    logic                        snoop_kind_q;
    logic                        youngest_q;
    logic                        last_write_valid_q;
    logic                        answered_q;
    logic                        open_q;
    logic                        owed_q;
    logic [RWD_ORDER_WIDTH-1:0]  answer_order_q;
    logic [SLICE_ADDR_WIDTH-1:0] line_q;
    logic [BITAG_WIDTH-1:0]      payload_q;
    logic [CT_INDEX_WIDTH-1:0]   last_write_q;
    logic [WAIT_WIDTH-1:0]       waiters_q;
    logic [AHEAD_WIDTH-1:0]      ahead_q;
    logic [AHEAD_WIDTH-1:0]      ahead_next;
    logic                        ahead_leave;
    logic                        fresh_q;
    logic [1:0]                  up;
    logic [1:0]                  down;

    assign allocate = rwd_allocate[i] | snoop_allocate_vector[i];

    // Control bits
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_q            <= 1'b0;
        snoop_kind_q       <= 1'b0;
        youngest_q         <= 1'b0;
        last_write_valid_q <= 1'b0;
        answered_q         <= 1'b0;
        open_q             <= 1'b0;
        owed_q             <= 1'b0;
      end else begin
        valid_q    <= allocate | (valid_q & ~release_vector[i]);
        answered_q <= ~allocate & (birsp_answer[i] | (answered_q & ~answer_done[i]));
        open_q     <= allocate | (open_q & ~release_vector[i] & ~birsp_answer[i]);
        if (birsp_answer[i]) begin
          owed_q <= birsp_owed;
        end else if (answer_order_q == rwd_received_next) begin
          owed_q <= 1'b0;
        end
        if (allocate) begin
          snoop_kind_q       <= snoop_allocate_vector[i];
          youngest_q         <= 1'b1;
          last_write_valid_q <= 1'b0;
        end else begin
          if (rwd_valid & rwd_hit[i]) begin
            youngest_q <= 1'b0;
          end
          if (rwd_valid & rwd_snoop_hit[i]) begin
            last_write_valid_q <= 1'b1;
          end else if (wdone_matched & (last_write_q == wdone_index)) begin
            last_write_valid_q <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rwd_valid & rwd_snoop_hit[i]) begin
        last_write_q <= rwd_entry;
      end
      if (birsp_answer[i]) begin
        answer_order_q <= birsp_order;
      end
    end

    // Waiter count
    assign up   = {1'b0, increment_0[i]} + {1'b0, increment_1[i]};
    assign down = {1'b0, decrement_0[i]} + {1'b0, decrement_1[i]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        waiters_q <= '0;
      end else begin
        waiters_q <= waiters_q + WAIT_WIDTH'(up) - WAIT_WIDTH'(down);
      end
    end

    // Requests queued ahead of the allocation
    // A queued request does not hold the entry that it waits on, so the
    // entry can be released and allocated again while the request waits
    // behind a head that the memory controller holds. A request at the
    // queue head therefore waits only on an entry allocated while no
    // request queued before the allocation is still queued.
    assign ahead_leave = req_leave & ~fresh_q;
    assign ahead_next  = allocate ? AHEAD_WIDTH'(req_queue_count) - AHEAD_WIDTH'(req_leave)
                                  : ahead_q - AHEAD_WIDTH'(ahead_leave);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ahead_q <= '0;
        fresh_q <= 1'b1;
      end else begin
        ahead_q <= ahead_next;
        fresh_q <= (ahead_next == '0);
      end
    end

    // Line and tag or pool line, loaded on allocation. The allocation is
    // decided late in the cycle, and a clock gate is clocked about 110 ps
    // ahead of the flops, so the entry uses a data enable.
    always_ff @(posedge clk) begin
      if (allocate) begin
        if (rwd_allocate[i]) begin
          line_q    <= rwd_line;
          payload_q <= BITAG_WIDTH'(rwd_pool);
        end else begin
          line_q    <= snoop_line;
          payload_q <= snoop_tag;
        end
      end
    end

    assign valid[i]            = valid_q;
    assign snoop_kind[i]       = snoop_kind_q;
    assign youngest[i]         = youngest_q;
    assign last_write_valid[i] = last_write_valid_q;
    assign answered[i]         = answered_q;
    assign open[i]             = open_q;
    assign owed[i]             = owed_q;
    assign line[i]             = line_q;
    assign payload[i]          = payload_q;
    assign waiters[i]          = waiters_q;
    assign fresh[i]            = fresh_q;

    // Checks
    always @(posedge clk) begin
      if (reset_n && checks_armed) begin
        assert (!((waiters_q == '0) && (down > up)))
          else $error("dmx_conflict_table: waiter count underflow on entry %0d", i);
        assert (!((waiters_q == '1) && (up > down)))
          else $error("dmx_conflict_table: waiter count overflow on entry %0d", i);
        assert (!(allocate && !free[i]))
          else $error("dmx_conflict_table: allocation of busy entry %0d", i);
        assert (!(answered_q && !(valid_q && snoop_kind_q)))
          else $error("dmx_conflict_table: answered entry %0d is not a valid snoop entry", i);
        assert (!(owed_q && !answered_q))
          else $error("dmx_conflict_table: entry %0d owed RwD headers without an answer", i);
        assert (open_q == (valid_q && !answered_q))
          else $error("dmx_conflict_table: entry %0d open flag disagrees with its state", i);
        assert (fresh_q == (ahead_q == '0))
          else $error("dmx_conflict_table: entry %0d fresh flag disagrees with its count", i);
        assert (ahead_q <= AHEAD_WIDTH'(req_queue_count))
          else $error("dmx_conflict_table: entry %0d counts more requests ahead than are queued", i);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(rwd_valid && (free == '0)))
        else $error("dmx_conflict_table: RwD header without a free entry");
      assert (!(rwd_valid && snoop_allocate && (rwd_pick == snoop_pick)))
        else $error("dmx_conflict_table: RwD and snoop picked one entry");
      assert (!(rwd_valid && (outstanding == '0)))
        else $error("dmx_conflict_table: RwD header without a credit");
    end
  end

endmodule
