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
  output logic [DEPTH-1:0]        entry_head,

  // Oldest entry per slice
  output logic [SLICES-1:0]       head_valid,
  output logic [SLICES*WIDTH-1:0] head_data,
  input  logic [SLICES-1:0]       send,

  output logic [3:0]              count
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
    .bits   (~valid),
    .first  (first_free),
    .second ()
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
      older_next[entry] = older[entry] & ~first_free;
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

  // The count is chosen among its values for every number of sends and
  // arrivals, so that the sends from the crossbar and the arrival from the
  // decoder, which both come late, only select
  (* keep *) logic [3:0] count_option [2][SLICES+1];

  logic [SLICES:0] sent;
  logic [3:0]      count_next;

  always_comb begin
    count_next = '0;
    for (int amount = 0; amount <= SLICES; amount++) begin
      count_option[0][amount] = count - 4'(amount);
      count_option[1][amount] = count + 4'd1 - 4'(amount);
      sent[amount]            = (leave_count == 3'(amount));
      count_next              = count_next | ({4{sent[amount]}} & (any_arrive ? count_option[1][amount] : count_option[0][amount]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      count <= '0;
    end else begin
      valid <= (valid & ~leave) | place;
      count <= count_next;
    end
  end

  assign entry_valid = valid;

  // ==========================================================================
  // Oldest entry per slice
  // ==========================================================================

  // The oldest entry of each slice is registered. The oldest and second
  // oldest of the present entries are found from registers and a send
  // chooses between them. An arrival becomes the head of its slice when
  // the slice keeps no other entry, so a write waits no longer than before.
  logic [DEPTH-1:0]  head_of [SLICES];
  logic [SLICES-1:0] head_any;
  logic [DEPTH-1:0]  rest;

  (* keep *) logic [DEPTH-1:0] oldest;
  (* keep *) logic [DEPTH-1:0] next_oldest;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest[entry] = valid[entry] & ~|(older[entry] & valid);
    end
    rest = valid & ~oldest;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_oldest[entry] = rest[entry] & ~|(older[entry] & rest);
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
        logic             newcomer;
        for (int entry = 0; entry < DEPTH; entry++) begin
          own[entry]      = oldest[entry] & (slice[entry] == 2'(target));
          own_next[entry] = next_oldest[entry] & (slice[entry] == 2'(target));
        end
        stays    = send[target] ? |own_next : |own;
        newcomer = any_arrive & (new_slice == 2'(target)) & ~stays;
        head_of[target]  <= (send[target] ? own_next : own) | (newcomer ? first_free : '0);
        head_any[target] <= stays | newcomer;
      end
    end
  end

  assign entry_head = head_of[0] | head_of[1] | head_of[2] | head_of[3];

  for (genvar target = 0; target < SLICES; target++) begin : g_head
    logic [WIDTH-1:0] selected;

    always_comb begin
      selected = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        selected = selected | ({WIDTH{head_of[target][entry]}} & data[entry]);
      end
    end

    assign head_data[target*WIDTH +: WIDTH] = selected;

    assign head_valid[target] = head_any[target];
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
    if (rst_n && checks_armed) begin
      assert (!(any_arrive && full)) else $error("RwD ingress written while full");
      assert ((arrive & (arrive - 1'b1)) == '0) else $error("two RwD headers in one cycle");
      for (int target = 0; target < SLICES; target++) begin
        assert (!send[target] || head_valid[target]) else $error("RwD ingress send without a head");
        assert (head_any[target] == |head_of[target]) else $error("RwD ingress head flag disagrees with its entry");
        assert ((head_of[target] & ~valid) == '0) else $error("RwD ingress head is not a valid entry");
      end
    end
  end

endmodule
