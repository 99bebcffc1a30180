// ============================================================================
// dmx_rwd_ingress.sv
// RwD header ingress with per-slice age order
// ============================================================================

module dmx_rwd_ingress
  import dmx_pkg::*;
#(
  parameter int DEPTH = RWD_INGRESS_DEPTH,
  parameter int WIDTH = 121
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // One arrival a cycle, already accepted by the decoder
  input  logic [SLOTS-1:0]        arrive,
  input  logic [SLOTS*WIDTH-1:0]  arrive_data,
  input  logic [SLOTS*2-1:0]      arrive_slice,
  output logic                    full,

  // Entry state for the other ingress buffers
  output logic [DEPTH-1:0]        entry_valid,
  output logic [DEPTH*2-1:0]      entry_slice,
  output logic [DEPTH-1:0]        entry_new,

  // Oldest entry per slice
  output logic [SLICES-1:0]       head_valid,
  output logic [SLICES*WIDTH-1:0] head_data,
  input  logic [SLICES-1:0]       send,

  output logic [3:0]              count
);

  logic [DEPTH-1:0] valid;
  logic [1:0]       slice [DEPTH];
  logic [WIDTH-1:0] data [DEPTH];
  logic [DEPTH-1:0] older [DEPTH];

  // ==========================================================================
  // Arrival
  // ==========================================================================

  logic [DEPTH-1:0] place;
  logic [WIDTH-1:0] new_data;
  logic [1:0]       new_slice;
  logic             any_arrive;

  logic [DEPTH-1:0] first_free;

  dmx_find_first #(
    .WIDTH (DEPTH)
  ) u_first (
    .bits  (~valid),
    .first (first_free)
  );

  assign place = first_free & {DEPTH{any_arrive}};

  always_comb begin
    new_data  = '0;
    new_slice = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (arrive[slot]) begin
        new_data  = new_data | arrive_data[slot*WIDTH +: WIDTH];
        new_slice = new_slice | arrive_slice[slot*2 +: 2];
      end
    end
  end

  assign any_arrive = |arrive;
  assign full       = (count == 4'(DEPTH));

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [DEPTH-1:0] arrive_row;
  logic [DEPTH-1:0] older_next [DEPTH];
  logic [DEPTH-1:0] leave;
  logic [2:0]       leave_count;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      arrive_row[entry] = valid[entry] & (slice[entry] == new_slice);
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      older_next[entry] = older[entry] & ~place;
      if (place[entry]) begin
        older_next[entry] = arrive_row;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    dmx_gated_reg #(
      .WIDTH (WIDTH + 2)
    ) u_data (
      .clk     (clk),
      .enable  (place[entry]),
      .scan_en (scan_en),
      .d       ({new_slice, new_data}),
      .q       ({slice[entry], data[entry]})
    );

    dmx_gated_reg #(
      .WIDTH (DEPTH)
    ) u_age (
      .clk     (clk),
      .enable  (any_arrive),
      .scan_en (scan_en),
      .d       (older_next[entry]),
      .q       (older[entry])
    );

    assign entry_slice[entry*2 +: 2] = slice[entry];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      count <= '0;
    end else begin
      valid <= (valid & ~leave) | place;
      count <= count + {3'd0, any_arrive} - {1'b0, leave_count};
    end
  end

  assign entry_valid = valid;
  assign entry_new   = place;

  // ==========================================================================
  // Oldest entry per slice
  // ==========================================================================

  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] head_of [SLICES];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      head[entry] = valid[entry] & ~|(older[entry] & valid);
    end
    for (int target = 0; target < SLICES; target++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_of[target][entry] = head[entry] & (slice[entry] == 2'(target));
      end
    end
  end

  for (genvar target = 0; target < SLICES; target++) begin : g_head
    logic [WIDTH-1:0] selected;

    always_comb begin
      selected = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        selected = selected | ({WIDTH{head_of[target][entry]}} & data[entry]);
      end
    end

    assign head_data[target*WIDTH +: WIDTH] = selected;

    assign head_valid[target] = |head_of[target];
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
      assert (!(any_arrive && full)) else $error("RwD ingress written while full");
      assert ((arrive & (arrive - 1'b1)) == '0) else $error("two RwD headers in one cycle");
      for (int target = 0; target < SLICES; target++) begin
        assert (!send[target] || head_valid[target]) else $error("RwD ingress send without a head");
      end
    end
  end

endmodule
