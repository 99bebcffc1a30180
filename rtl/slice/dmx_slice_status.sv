// ============================================================================
// dmx_slice_status.sv
// Slice status counters and register read port
// ============================================================================

module dmx_slice_status
  import dmx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // Events
  input  logic                                 req_received,
  input  logic                                 rwd_received,
  input  logic                                 snoop_accepted,
  input  logic                                 birsp_received,
  input  logic                                 req_waited,
  input  logic                                 rwd_waited,
  input  logic                                 wdone_unmatched,
  input  logic                                 birsp_unmatched,

  // Levels
  input  logic [CT_INDEX_WIDTH-1:0]            valid_entries,
  input  logic [CT_INDEX_WIDTH-1:0]            snoop_entries,
  input  logic [$clog2(REQ_QUEUE_DEPTH+1)-1:0] req_queue_entries,
  input  logic [$clog2(RWD_QUEUE_DEPTH+1)-1:0] rwd_queue_entries,

  // Register bus
  input  logic                                 reg_req_valid,
  input  logic [2:0]                           reg_req_addr,
  output logic                                 reg_rsp_valid,
  output logic [31:0]                          reg_rsp_data
);

  localparam int COUNTERS = 7;

  localparam int REQ_COUNT       = 0;
  localparam int RWD_COUNT       = 1;
  localparam int SNOOP_COUNT     = 2;
  localparam int BIRSP_COUNT     = 3;
  localparam int WAIT_COUNT      = 4;
  localparam int WDONE_ERRORS    = 5;
  localparam int BIRSP_ERRORS    = 6;

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------

  // Events are registered once before counting to keep the counter adders
  // off the lookup path
  logic [COUNTERS-1:0] event_q;
  logic                second_wait_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_q       <= '0;
      second_wait_q <= 1'b0;
    end else begin
      event_q[REQ_COUNT]    <= req_received;
      event_q[RWD_COUNT]    <= rwd_received;
      event_q[SNOOP_COUNT]  <= snoop_accepted;
      event_q[BIRSP_COUNT]  <= birsp_received;
      event_q[WAIT_COUNT]   <= req_waited | rwd_waited;
      event_q[WDONE_ERRORS] <= wdone_unmatched;
      event_q[BIRSP_ERRORS] <= birsp_unmatched;
      second_wait_q         <= req_waited & rwd_waited;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [15:0] counter [COUNTERS];

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clock;
    logic [15:0] value;
    logic [15:0] step;

    if (c == WAIT_COUNT) begin : g_wait_step
      assign step = second_wait_q ? 16'd2 : 16'd1;
    end else begin : g_unit_step
      assign step = 16'd1;
    end

    // The reset is part of the enable so that the gated bank still clears
    dmx_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (event_q[c] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= value + step;
      end
    end

    assign counter[c] = value;
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  logic        request_valid;
  logic [2:0]  request_addr;
  logic [31:0] read_data;
  logic        response_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      reg_rsp_valid <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
      reg_rsp_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= reg_req_addr;
  end

  always_comb begin
    case (request_addr)
      3'd0:    read_data = {16'd0, counter[REQ_COUNT]};
      3'd1:    read_data = {16'd0, counter[RWD_COUNT]};
      3'd2:    read_data = {16'd0, counter[SNOOP_COUNT]};
      3'd3:    read_data = {16'd0, counter[BIRSP_COUNT]};
      3'd4:    read_data = {16'd0, counter[WAIT_COUNT]};
      3'd5:    read_data = {18'd0, snoop_entries, 2'd0, valid_entries};
      3'd6:    read_data = {counter[BIRSP_ERRORS], counter[WDONE_ERRORS]};
      default: read_data = {9'd0, rwd_queue_entries, 9'd0, req_queue_entries};
    endcase
  end

  dmx_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    reg_rsp_data <= read_data;
  end

endmodule
