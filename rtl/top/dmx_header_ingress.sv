// ============================================================================
// dmx_header_ingress.sv
// Ingress buffer with per-slice age order
// ============================================================================

// Entries are placed anywhere and ordered by an age matrix that relates
// entries of the same slice only. A second matrix records, per entry, the
// RwD ingress entries of its slice that are older than it.
module dmx_header_ingress
  import dmx_pkg::*;
#(
  parameter int DEPTH       = 32,
  parameter int WIDTH       = 114,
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
  input  logic [RWD_INGRESS_DEPTH-1:0]   rwd_new,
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

  localparam int RWD_DEPTH = RWD_INGRESS_DEPTH;

  logic [DEPTH-1:0]     valid;
  logic [1:0]           slice [DEPTH];
  logic [WIDTH-1:0]     data [DEPTH];
  logic [DEPTH-1:0]     older [DEPTH];
  logic [RWD_DEPTH-1:0] older_rwd [DEPTH];

  // ==========================================================================
  // Free entry picks
  // ==========================================================================

  // Up to four entries a cycle are taken from the registered free vector:
  // lowest, highest, second lowest, second highest. They are distinct as
  // long as the arrival rank stays below the free count.
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_reversed;
  logic [DEPTH-1:0] low_first;
  logic [DEPTH-1:0] high_first;
  logic [DEPTH-1:0] high_first_reversed;
  logic [DEPTH-1:0] low_second;
  logic [DEPTH-1:0] high_second;
  logic [DEPTH-1:0] high_second_reversed;

  assign free = ~valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_reverse
    assign free_reversed[entry] = free[DEPTH-1-entry];
    assign high_first[entry]    = high_first_reversed[DEPTH-1-entry];
    assign high_second[entry]   = high_second_reversed[DEPTH-1-entry];
  end

  dmx_find_first #(
    .WIDTH (DEPTH)
  ) u_low_first (
    .bits  (free),
    .first (low_first)
  );

  dmx_find_first #(
    .WIDTH (DEPTH)
  ) u_low_second (
    .bits  (free & ~low_first),
    .first (low_second)
  );

  dmx_find_first #(
    .WIDTH (DEPTH)
  ) u_high_first (
    .bits  (free_reversed),
    .first (high_first_reversed)
  );

  dmx_find_first #(
    .WIDTH (DEPTH)
  ) u_high_second (
    .bits  (free_reversed & ~high_first_reversed),
    .first (high_second_reversed)
  );

  // ==========================================================================
  // Arrival placement
  // ==========================================================================

  logic [COUNT_WIDTH-1:0] room;
  logic [1:0]             rank [SLOTS];
  logic [SLOTS-1:0]       accept;
  logic [DEPTH-1:0]       place [SLOTS];
  logic [DEPTH-1:0]       write;
  logic [2:0]             arrive_count;
  logic [2:0]             accept_count;

  assign room = COUNT_WIDTH'(DEPTH) - count;

  always_comb begin
    arrive_count = 3'd0;
    accept_count = 3'd0;
    write        = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      rank[slot]   = arrive_count[1:0];
      accept[slot] = arrive[slot] & (COUNT_WIDTH'(arrive_count) < room);
      case (rank[slot])
        2'd0:    place[slot] = low_first;
        2'd1:    place[slot] = high_first;
        2'd2:    place[slot] = low_second;
        default: place[slot] = high_second;
      endcase
      if (!accept[slot]) begin
        place[slot] = '0;
      end
      write        = write | place[slot];
      arrive_count = arrive_count + {2'd0, arrive[slot]};
      accept_count = accept_count + {2'd0, accept[slot]};
    end
  end

  assign overflow = arrive_count - accept_count;

  // ==========================================================================
  // Age rows of the arrivals
  // ==========================================================================

  // An RwD header of the same cycle always takes the RwD ingress's first
  // free entry. That entry follows from registers, and only the one-bit
  // test for an earlier RwD slot of the same slice waits for the decoder.
  logic [RWD_DEPTH-1:0] rwd_candidate;

  dmx_find_first #(
    .WIDTH (RWD_DEPTH)
  ) u_rwd_candidate (
    .bits  (~rwd_valid),
    .first (rwd_candidate)
  );

  logic [DEPTH-1:0]     arrive_row [SLOTS];
  logic [RWD_DEPTH-1:0] arrive_rwd_row [SLOTS];
  logic [SLOTS-1:0]     rwd_before;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [1:0] own;
      own = arrive_slice[slot*2 +: 2];
      for (int entry = 0; entry < DEPTH; entry++) begin
        arrive_row[slot][entry] = valid[entry] & (slice[entry] == own);
      end
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        if ((earlier < slot) && (arrive_slice[earlier*2 +: 2] == own)) begin
          arrive_row[slot] = arrive_row[slot] | place[earlier];
        end
      end
      for (int entry = 0; entry < RWD_DEPTH; entry++) begin
        arrive_rwd_row[slot][entry] = rwd_valid[entry] & (rwd_slice[entry*2 +: 2] == own);
      end
      rwd_before[slot] = 1'b0;
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        if ((earlier < slot) && (rwd_slot_slice[earlier*2 +: 2] == own)) begin
          rwd_before[slot] = rwd_before[slot] | rwd_new_slot[earlier];
        end
      end
      if (rwd_before[slot]) begin
        arrive_rwd_row[slot] = arrive_rwd_row[slot] | rwd_candidate;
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

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      older_next[entry]     = older[entry] & ~write;
      older_rwd_next[entry] = older_rwd[entry] & ~rwd_new;
      slice_next[entry]     = '0;
      data_next[entry]      = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (place[slot][entry]) begin
          older_next[entry]     = arrive_row[slot];
          older_rwd_next[entry] = arrive_rwd_row[slot];
          slice_next[entry]     = slice_next[entry] | arrive_slice[slot*2 +: 2];
          data_next[entry]      = data_next[entry] | arrive_data[slot*WIDTH +: WIDTH];
        end
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    dmx_gated_reg #(
      .WIDTH (WIDTH + 2)
    ) u_data (
      .clk     (clk),
      .enable  (write[entry]),
      .scan_en (scan_en),
      .d       ({slice_next[entry], data_next[entry]}),
      .q       ({slice[entry], data[entry]})
    );

    // Age rows change only in a cycle with a slot on the link. The decoded
    // arrivals would be an exact enable but reach the clock gate too late.
    dmx_gated_reg #(
      .WIDTH (DEPTH + RWD_DEPTH)
    ) u_age (
      .clk     (clk),
      .enable  (any_slot),
      .scan_en (scan_en),
      .d       ({older_next[entry], older_rwd_next[entry]}),
      .q       ({older[entry], older_rwd[entry]})
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      count      <= '0;
      left_count <= '0;
    end else begin
      valid      <= (valid & ~leave) | write;
      count      <= count + COUNT_WIDTH'(accept_count) - COUNT_WIDTH'(left_count);
      left_count <= leave_count;
    end
  end

  // ==========================================================================
  // Oldest entry per slice
  // ==========================================================================

  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] behind_rwd;
  logic [DEPTH-1:0] head_of [SLICES];

  // An entry waits while any older RwD of its slice is still in the RwD
  // ingress, even one sent in the same cycle. The wait then rests on
  // registers alone and keeps the RwD send decision off this path.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      head[entry]       = valid[entry] & ~|(older[entry] & valid);
      behind_rwd[entry] = |(older_rwd[entry] & rwd_valid);
    end
    for (int target = 0; target < SLICES; target++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_of[target][entry] = head[entry] & (slice[entry] == 2'(target));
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

    assign head_valid[target]   = |head_of[target];
    assign head_blocked[target] = |(head_of[target] & behind_rwd);
  end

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

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      for (int target = 0; target < SLICES; target++) begin
        assert (!send[target] || (head_valid[target] && !head_blocked[target])) else $error("ingress send without a ready head");
        assert ((head_of[target] & (head_of[target] - 1'b1)) == '0) else $error("ingress has two heads for one slice");
      end
      assert ((write & valid) == '0) else $error("ingress entry written while valid");
    end
  end

endmodule
