// ============================================================================
// dmx_wbus_stage.sv
// Write-bus arbiter, line FIFO and write handshake
// ============================================================================

module dmx_wbus_stage
  import dmx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Slice write-bus requests
  input  logic [SLICES-1:0]                  wbus_req,
  input  logic [SLICES*POOL_INDEX_WIDTH-1:0] wbus_pool,
  output logic [SLICES-1:0]                  wbus_taken,
  output logic [SLICES-1:0]                  write_left,

  // Pool read
  input  logic [POOL_LINES-1:0]              line_complete,
  output logic                               read_enable,
  output logic [POOL_INDEX_WIDTH-1:0]        read_index,
  input  logic [LINE_WIDTH-1:0]              read_data,
  output logic                               free_valid,
  output logic [POOL_INDEX_WIDTH-1:0]        free_index,

  // Memory-controller write handshake
  output logic [SLICES-1:0]                  mc_rwd_valid,
  input  logic [SLICES-1:0]                  mc_rwd_ready,
  output logic [LINE_WIDTH-1:0]              mc_wdata,
  output logic [1:0]                         mc_wdata_slice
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

  // ==========================================================================
  // Per-slice request FIFOs
  // ==========================================================================

  // As many entries each as the slice's write header stage, which holds a
  // header from its request until its write is taken
  localparam int REQUESTS      = RWD_OUT_DEPTH;
  localparam int REQUEST_WIDTH = $clog2(REQUESTS + 1);

  logic [SLICES-1:0]           pending;
  logic [SLICES-1:0]           request;
  logic [SLICES-1:0]           grant;
  logic [POOL_INDEX_WIDTH-1:0] pending_pool [SLICES];

  for (genvar target = 0; target < SLICES; target++) begin : g_request
    logic [POOL_INDEX_WIDTH-1:0] entry [REQUESTS];
    logic [REQUESTS-1:0]         write_slot;
    logic [REQUESTS-1:0]         read_slot;
    logic [REQUEST_WIDTH-1:0]    count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= REQUESTS'(1);
        read_slot  <= REQUESTS'(1);
        count      <= '0;
      end else begin
        if (wbus_req[target]) begin
          write_slot <= {write_slot[REQUESTS-2:0], write_slot[REQUESTS-1]};
        end
        if (grant[target]) begin
          read_slot <= {read_slot[REQUESTS-2:0], read_slot[REQUESTS-1]};
        end
        count <= count + REQUEST_WIDTH'(wbus_req[target]) - REQUEST_WIDTH'(grant[target]);
      end
    end

    for (genvar slot = 0; slot < REQUESTS; slot++) begin : g_entry
      always_ff @(posedge clk) begin
        if (wbus_req[target] & write_slot[slot]) begin
          entry[slot] <= wbus_pool[target*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH];
        end
      end
    end

    always_comb begin
      pending_pool[target] = '0;
      for (int slot = 0; slot < REQUESTS; slot++) begin
        pending_pool[target] = pending_pool[target] | ({POOL_INDEX_WIDTH{read_slot[slot]}} & entry[slot]);
      end
    end

    assign pending[target] = (count != '0);
    assign request[target] = pending[target] & line_complete[pending_pool[target]];

    always @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (!(wbus_req[target] && count == REQUEST_WIDTH'(REQUESTS) && !grant[target])) else $error("write-bus request FIFO overflow");
      end
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // A line holds its place from the grant until the cycle after it is
  // taken, which at one line a cycle needs five lines.
  localparam int CAPACITY = WBUS_FIFO_DEPTH;
  localparam int QUEUED   = CAPACITY - 2;
  localparam int ENTRY    = POOL_INDEX_WIDTH + 2 + LINE_WIDTH;

  logic [1:0]                  last;
  logic [2:0]                  held;
  logic                        space;
  logic [POOL_INDEX_WIDTH-1:0] grant_index;
  logic [1:0]                  grant_slice;
  logic [1:0]                  read_slice;
  logic                        arrive;
  logic [1:0]                  arrive_slice;
  logic [POOL_INDEX_WIDTH-1:0] arrive_pool;

  assign space = (held < 3'(CAPACITY));

  always_comb begin
    logic [1:0] candidate;
    grant = '0;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = last + 2'(step);
      if (space && request[candidate] && grant == '0) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_index = '0;
    grant_slice = '0;
    for (int target = 0; target < SLICES; target++) begin
      if (grant[target]) begin
        grant_index = grant_index | pending_pool[target];
        grant_slice = grant_slice | 2'(target);
      end
    end
  end

  // The read address is registered beside the pool, so the banks' address
  // pins see a flop and the line arrives two cycles after its grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last        <= 2'd3;
      held        <= 3'd0;
      read_enable <= 1'b0;
      arrive      <= 1'b0;
    end else begin
      read_enable <= |grant;
      arrive      <= read_enable;
      held        <= held + {2'd0, |grant} - {2'd0, |write_left};
      for (int target = 0; target < SLICES; target++) begin
        if (grant[target]) begin
          last <= 2'(target);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      read_index <= grant_index;
      read_slice <= grant_slice;
    end
    if (read_enable) begin
      arrive_pool  <= read_index;
      arrive_slice <= read_slice;
    end
  end

  // ==========================================================================
  // Line queue
  // ==========================================================================

  // Lines wait here while both output entries are full. A line read into an
  // empty queue goes straight to the output pair when it has room.
  logic [QUEUED-1:0] write_slot;
  logic [QUEUED-1:0] read_slot;
  logic [ENTRY-1:0]  queue_entry [QUEUED];
  logic [ENTRY-1:0]  queue_data;
  logic [ENTRY-1:0]  arrive_entry;
  logic [1:0]        queued;
  logic              room;
  logic              push;
  logic              from_queue;
  logic              to_queue;

  assign arrive_entry = {arrive_pool, arrive_slice, read_data};
  assign push         = room & ((queued != 2'd0) | arrive);
  assign from_queue   = push & (queued != 2'd0);
  assign to_queue     = arrive & ~(push & (queued == 2'd0));

  for (genvar entry = 0; entry < QUEUED; entry++) begin : g_line
    dmx_gated_reg #(
      .WIDTH (ENTRY)
    ) u_data (
      .clk     (clk),
      .enable  (to_queue & write_slot[entry]),
      .scan_en (scan_en),
      .d       (arrive_entry),
      .q       (queue_entry[entry])
    );
  end

  // Oldest queued line, one-hot read slot
  always_comb begin
    queue_data = '0;
    for (int entry = 0; entry < QUEUED; entry++) begin
      queue_data = queue_data | ({ENTRY{read_slot[entry]}} & queue_entry[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= QUEUED'(1);
      read_slot  <= QUEUED'(1);
      queued     <= 2'd0;
    end else begin
      if (to_queue) begin
        write_slot <= {write_slot[QUEUED-2:0], write_slot[QUEUED-1]};
      end
      if (from_queue) begin
        read_slot <= {read_slot[QUEUED-2:0], read_slot[QUEUED-1]};
      end
      queued <= queued + {1'b0, to_queue} - {1'b0, from_queue};
    end
  end

  // ==========================================================================
  // Output pair
  // ==========================================================================

  // Two line registers take turns at the port. mc_wdata comes from a flop
  // through one 2:1 multiplexer with a registered select, and mcN_rwd_valid
  // straight from a flop, so the ready inputs reach only the select copies,
  // the valid and the registered taken strobe. A register freed by a
  // transfer is refilled in the next cycle from registers alone, which
  // still carries one line a cycle.
  localparam int LANES      = LINE_WIDTH / 64;
  localparam int LANE_WIDTH = (ENTRY + LANES - 1) / LANES;

  logic [1:0]        count;
  logic [1:0]        present;
  logic [1:0]        filled;
  logic              fill;
  logic              select;
  logic [ENTRY-1:0]  push_data;
  logic [SLICES-1:0] push_route;
  logic [SLICES-1:0] route [2];
  logic [SLICES-1:0] view [2];
  logic [ENTRY-1:0]  shown;

  // Kept as nets, so that logic mapping puts the late ready inputs through
  // the last multiplexer only instead of folding them into the route logic
  (* keep *) logic              moved;
  (* keep *) logic [SLICES-1:0] first_next;
  (* keep *) logic [SLICES-1:0] second_next;

  assign push_data = from_queue ? queue_data : arrive_entry;

  for (genvar target = 0; target < SLICES; target++) begin : g_route
    assign push_route[target] = (push_data[LINE_WIDTH +: 2] == 2'(target));
  end

  // The count lags a transfer by one cycle, through the registered strobe
  assign wbus_taken = mc_rwd_valid & mc_rwd_ready;
  assign moved      = |wbus_taken;
  assign present    = count - {1'b0, |write_left};
  assign room       = (present != 2'd2);
  assign filled     = present + {1'b0, push};

  // Slices of the two registers in the next cycle
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      view[side] = route[side];
      if (push && (fill == 1'(side))) begin
        view[side] = push_route;
      end
    end
    first_next  = (filled != 2'd0) ? view[select] : '0;
    second_next = (filled == 2'd2) ? view[~select] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= 2'd0;
      fill         <= 1'b0;
      select       <= 1'b0;
      mc_rwd_valid <= '0;
      write_left   <= '0;
      route[0]     <= '0;
      route[1]     <= '0;
    end else begin
      count        <= filled;
      fill         <= fill ^ push;
      select       <= select ^ moved;
      mc_rwd_valid <= moved ? second_next : first_next;
      write_left   <= wbus_taken;
      route[0]     <= view[0];
      route[1]     <= view[1];
    end
  end

  // Each lane keeps its own copy of the select, which toggles from its own
  // value so that synthesis does not merge the copies into one flop with
  // the fanout of the whole line.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW  = lane * LANE_WIDTH;
    localparam int SIZE = (ENTRY - LOW < LANE_WIDTH) ? ENTRY - LOW : LANE_WIDTH;

    logic            lane_select;
    logic [SIZE-1:0] first;
    logic [SIZE-1:0] second;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_select <= 1'b0;
      end else begin
        lane_select <= lane_select ^ moved;
      end
    end

    dmx_gated_reg #(
      .WIDTH (SIZE)
    ) u_first (
      .clk     (clk),
      .enable  (push & ~fill),
      .scan_en (scan_en),
      .d       (push_data[LOW +: SIZE]),
      .q       (first)
    );

    dmx_gated_reg #(
      .WIDTH (SIZE)
    ) u_second (
      .clk     (clk),
      .enable  (push & fill),
      .scan_en (scan_en),
      .d       (push_data[LOW +: SIZE]),
      .q       (second)
    );

    assign shown[LOW +: SIZE] = lane_select ? second : first;
  end

  assign mc_wdata       = shown[LINE_WIDTH-1:0];
  assign mc_wdata_slice = shown[LINE_WIDTH +: 2];

  // Pool release, one cycle after the line is taken
  always_ff @(posedge clk) begin
    free_index <= shown[LINE_WIDTH+2 +: POOL_INDEX_WIDTH];
  end

  assign free_valid = |write_left;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(to_queue && queued == 2'(QUEUED) && !from_queue)) else $error("write-bus FIFO overflow");
      assert (!(|write_left && held == 3'd0)) else $error("write-bus line released twice");
      assert (!(push && !room)) else $error("write-bus output pair written while full");
      assert ((mc_rwd_valid & (mc_rwd_valid - 1'b1)) == '0) else $error("write bus offered to two slices");
    end
  end

endmodule
