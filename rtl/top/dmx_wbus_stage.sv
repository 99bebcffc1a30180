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

  localparam int DEPTH = WBUS_FIFO_DEPTH;

  // ==========================================================================
  // Per-slice request FIFOs
  // ==========================================================================

  // Two entries each, the depth of the slice's header output stage
  logic [SLICES-1:0]           pending;
  logic [SLICES-1:0]           request;
  logic [SLICES-1:0]           grant;
  logic [POOL_INDEX_WIDTH-1:0] pending_pool [SLICES];

  for (genvar target = 0; target < SLICES; target++) begin : g_request
    logic [POOL_INDEX_WIDTH-1:0] entry [2];
    logic                        write_ptr;
    logic                        read_ptr;
    logic [1:0]                  count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 1'b0;
        read_ptr  <= 1'b0;
        count     <= 2'd0;
      end else begin
        if (wbus_req[target]) begin
          write_ptr <= ~write_ptr;
        end
        if (grant[target]) begin
          read_ptr <= ~read_ptr;
        end
        count <= count + {1'b0, wbus_req[target]} - {1'b0, grant[target]};
      end
    end

    always_ff @(posedge clk) begin
      if (wbus_req[target]) begin
        entry[write_ptr] <= wbus_pool[target*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH];
      end
    end

    assign pending[target]      = (count != 2'd0);
    assign pending_pool[target] = entry[read_ptr];
    assign request[target]      = pending[target] & line_complete[pending_pool[target]];

    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(wbus_req[target] && count == 2'd2 && !grant[target])) else $error("write-bus request FIFO overflow");
      end
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic [1:0]              last;
  logic [2:0]              used;
  logic                    space;
  logic                    inflight;
  logic [1:0]              inflight_slice;
  logic [POOL_INDEX_WIDTH-1:0] inflight_pool;

  // Reads in flight hold an entry; a pop in the same cycle is not counted
  assign space = (used + {2'd0, inflight}) < 3'(DEPTH);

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
    read_index = '0;
    for (int target = 0; target < SLICES; target++) begin
      if (grant[target]) begin
        read_index = read_index | pending_pool[target];
      end
    end
  end

  assign read_enable = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last           <= 2'd3;
      inflight       <= 1'b0;
      inflight_slice <= 2'd0;
      inflight_pool  <= '0;
    end else begin
      inflight <= read_enable;
      if (read_enable) begin
        inflight_pool <= read_index;
        for (int target = 0; target < SLICES; target++) begin
          if (grant[target]) begin
            last           <= 2'(target);
            inflight_slice <= 2'(target);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Line FIFO
  // ==========================================================================

  // The line at the head sits in its own register, which drives mc_wdata
  // with no gate after the flop: the pins stand along the far edge, so the
  // port path gets the whole budget for its wire. The other entries queue
  // behind it, and a line read into an empty FIFO goes straight to the head.
  localparam int QUEUED = DEPTH - 1;

  logic [QUEUED-1:0]           write_slot;
  logic [QUEUED-1:0]           read_slot;
  logic [LINE_WIDTH-1:0]       line [QUEUED];
  logic [1:0]                  line_slice [QUEUED];
  logic [POOL_INDEX_WIDTH-1:0] line_pool [QUEUED];
  logic [1:0]                  queued;
  logic                        head_valid;
  logic [1:0]                  head_slice;
  logic [POOL_INDEX_WIDTH-1:0] head_pool;
  logic                        taken;
  logic                        head_open;
  logic                        head_load;
  logic                        from_queue;
  logic                        to_queue;

  assign head_open  = ~head_valid | taken;
  assign from_queue = head_open & (queued != 2'd0);
  assign head_load  = head_open & ((queued != 2'd0) | inflight);
  assign to_queue   = inflight & ~(head_open & (queued == 2'd0));

  for (genvar entry = 0; entry < QUEUED; entry++) begin : g_line
    dmx_gated_reg #(
      .WIDTH (LINE_WIDTH)
    ) u_data (
      .clk     (clk),
      .enable  (to_queue & write_slot[entry]),
      .scan_en (scan_en),
      .d       (read_data),
      .q       (line[entry])
    );

    always_ff @(posedge clk) begin
      if (to_queue && write_slot[entry]) begin
        line_slice[entry] <= inflight_slice;
        line_pool[entry]  <= inflight_pool;
      end
    end
  end

  // Oldest queued line, one-hot read slot
  logic [LINE_WIDTH-1:0]       queue_data;
  logic [1:0]                  queue_slice;
  logic [POOL_INDEX_WIDTH-1:0] queue_pool;

  always_comb begin
    queue_data  = '0;
    queue_slice = '0;
    queue_pool  = '0;
    for (int entry = 0; entry < QUEUED; entry++) begin
      queue_data  = queue_data | ({LINE_WIDTH{read_slot[entry]}} & line[entry]);
      queue_slice = queue_slice | ({2{read_slot[entry]}} & line_slice[entry]);
      queue_pool  = queue_pool | ({POOL_INDEX_WIDTH{read_slot[entry]}} & line_pool[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= QUEUED'(1);
      read_slot  <= QUEUED'(1);
      queued     <= 2'd0;
      used       <= 3'd0;
    end else begin
      if (to_queue) begin
        write_slot <= {write_slot[QUEUED-2:0], write_slot[QUEUED-1]};
      end
      if (from_queue) begin
        read_slot <= {read_slot[QUEUED-2:0], read_slot[QUEUED-1]};
      end
      queued <= queued + {1'b0, to_queue} - {1'b0, from_queue};
      used   <= used + {2'd0, inflight} - {2'd0, taken};
    end
  end

  // Head register
  dmx_gated_reg #(
    .WIDTH (LINE_WIDTH)
  ) u_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .d       (from_queue ? queue_data : read_data),
    .q       (mc_wdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slice <= 2'd0;
    end else if (head_open) begin
      head_valid <= (queued != 2'd0) | inflight;
      if (head_load) begin
        head_slice <= from_queue ? queue_slice : inflight_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_pool <= from_queue ? queue_pool : inflight_pool;
    end
  end

  assign free_index     = head_pool;
  assign mc_wdata_slice = head_slice;

  // ==========================================================================
  // Write handshake
  // ==========================================================================

  for (genvar target = 0; target < SLICES; target++) begin : g_valid
    assign mc_rwd_valid[target] = head_valid & (head_slice == 2'(target));
  end

  // The taken strobe goes straight to the slice's output stage
  assign wbus_taken = mc_rwd_valid & mc_rwd_ready;
  assign taken      = |wbus_taken;
  assign free_valid = taken;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(inflight && used == 3'(DEPTH))) else $error("write-bus FIFO overflow");
    end
  end

endmodule
