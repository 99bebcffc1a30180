// ============================================================================
// dmx_crossbar.sv
// Header steering, slice credits and top-to-slice registers
// ============================================================================

module dmx_crossbar
  import dmx_pkg::*;
#(
  parameter int REQ_WIDTH  = 114,
  parameter int RWD_WIDTH  = 121,
  parameter int BIRSP_KEPT = 48
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Request ingress heads
  input  logic [SLICES-1:0]                     req_head_valid,
  input  logic [SLICES-1:0]                     req_head_blocked,
  input  logic [SLICES*REQ_WIDTH-1:0]           req_head_data,
  output logic [SLICES-1:0]                     req_send,

  // RwD ingress heads
  input  logic [SLICES-1:0]                     rwd_head_valid,
  input  logic [SLICES*RWD_WIDTH-1:0]           rwd_head_data,
  output logic [SLICES-1:0]                     rwd_send,

  // BIRsp ingress heads
  input  logic [SLICES-1:0]                     birsp_head_valid,
  input  logic [SLICES-1:0]                     birsp_head_blocked,
  input  logic [SLICES*BIRSP_KEPT-1:0]          birsp_head_data,
  output logic [SLICES-1:0]                     birsp_send,

  // Credits and pool lines
  input  logic [SLICES-1:0]                     hdr_req_credit,
  input  logic [SLICES-1:0]                     hdr_rwd_credit,
  input  logic [SLICES-1:0]                     birsp_in_credit,
  input  logic [SLICES-1:0]                     write_left,
  output logic [SLICES*5-1:0]                   slice_lines,

  // Top-to-slice registers
  output logic [SLICES-1:0]                     hdr_req_valid,
  output logic [SLICES*HEADER_WIDTH-1:0]        hdr_req_header,
  output logic [SLICES-1:0]                     hdr_req_older,
  output logic [SLICES-1:0]                     hdr_rwd_valid,
  output logic [SLICES*HEADER_WIDTH-1:0]        hdr_rwd_header,
  output logic [SLICES*POOL_INDEX_WIDTH-1:0]    hdr_rwd_pool,
  output logic [SLICES-1:0]                     birsp_in_valid,
  output logic [SLICES*BIRSP_WIDTH-1:0]         birsp_in_data,
  output logic [SLICES*RWD_ORDER_WIDTH-1:0]     birsp_in_due
);

  // Checks start at the first reset after the first edge. At that edge the
  // second reset stages of the top and of each slice still hold their
  // power-up values, so one level can be in reset while the other runs.
  logic checks_armed;
  logic past_first_edge;

  initial checks_armed    = 1'b0;
  initial past_first_edge = 1'b0;

  always @(posedge clk) begin
    past_first_edge <= 1'b1;
    if (!rst_n && past_first_edge) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [6:0] REQ_CREDITS   = 7'd64;
  localparam logic [5:0] BIRSP_CREDITS = 6'd32;

  for (genvar target = 0; target < SLICES; target++) begin : g_slice
    logic [6:0]                  req_credits;
    logic [6:0]                  rwd_credits;
    logic [5:0]                  birsp_credits;
    logic [RWD_ORDER_WIDTH-1:0]  rwd_sent;
    logic [RWD_ORDER_WIDTH-1:0]  rwd_due;
    logic [4:0]                  lines;
    logic [REQ_WIDTH-1:0]        req_fields;
    logic [RWD_WIDTH-1:0]        rwd_fields;
    logic [BIRSP_KEPT-1:0]       birsp_fields;

    logic [HEADER_WIDTH-1:0]                  req_header;
    logic [POOL_INDEX_WIDTH+HEADER_WIDTH-1:0] rwd_header;
    logic [BIRSP_WIDTH-1:0]                   birsp_data;

    assign req_fields   = req_head_data[target*REQ_WIDTH +: REQ_WIDTH];
    assign rwd_fields   = rwd_head_data[target*RWD_WIDTH +: RWD_WIDTH];
    assign birsp_fields = birsp_head_data[target*BIRSP_KEPT +: BIRSP_KEPT];

    // Steering decisions
    assign rwd_send[target]   = rwd_head_valid[target] & (rwd_credits != 7'd0) & (lines < 5'(POOL_SLICE_LIMIT));
    assign req_send[target]   = req_head_valid[target] & ~req_head_blocked[target] & (req_credits != 7'd0);
    assign birsp_send[target] = birsp_head_valid[target] & (birsp_credits != 6'd0);

    // A blocked BIRsp head has older RwD headers of its slice in ingress.
    // Every RwD header already sent is then older than it, so the number
    // still due is its count of accepted RwD headers less those sent, an
    // RwD sent in the same cycle arriving at the slice together with it.
    assign rwd_due = birsp_head_blocked[target]
                   ? birsp_fields[BIRSP_KEPT-1 -: RWD_ORDER_WIDTH] - rwd_sent - RWD_ORDER_WIDTH'(rwd_send[target])
                   : '0;

    // Credit and pool-line counters. A line is counted until the cycle
    // after its write is taken, as in the pool's free count.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_credits   <= REQ_CREDITS;
        rwd_credits   <= 7'd0;
        birsp_credits <= BIRSP_CREDITS;
        lines         <= 5'd0;
        rwd_sent      <= '0;
      end else begin
        req_credits   <= req_credits + {6'd0, hdr_req_credit[target]} - {6'd0, req_send[target]};
        rwd_credits   <= rwd_credits + {6'd0, hdr_rwd_credit[target]} - {6'd0, rwd_send[target]};
        birsp_credits <= birsp_credits + {5'd0, birsp_in_credit[target]} - {5'd0, birsp_send[target]};
        lines         <= lines + {4'd0, rwd_send[target]} - {4'd0, write_left[target]};
        rwd_sent      <= rwd_sent + RWD_ORDER_WIDTH'(rwd_send[target]);
      end
    end

    assign slice_lines[target*5 +: 5] = lines;

    // Valid registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hdr_req_valid[target]  <= 1'b0;
        hdr_req_older[target]  <= 1'b0;
        hdr_rwd_valid[target]  <= 1'b0;
        birsp_in_valid[target] <= 1'b0;
      end else begin
        hdr_req_valid[target]  <= req_send[target];
        hdr_req_older[target]  <= req_send[target] & rwd_send[target];
        hdr_rwd_valid[target]  <= rwd_send[target];
        birsp_in_valid[target] <= birsp_send[target];
      end
    end

    // Header registers; the type code and block field are rebuilt here
    assign req_header = {req_fields[REQ_WIDTH-1:4], 2'(target), 8'd0, req_fields[3:0], SLOT_REQ};
    assign rwd_header = {rwd_fields[RWD_WIDTH-1 -: POOL_INDEX_WIDTH],
                         rwd_fields[RWD_WIDTH-POOL_INDEX_WIDTH-1:4], 2'(target), 8'd0, rwd_fields[3:0], SLOT_RWD};
    assign birsp_data = {birsp_fields[BIRSP_KEPT-RWD_ORDER_WIDTH-1:0], 2'(target)};

    dmx_gated_reg #(
      .WIDTH (HEADER_WIDTH)
    ) u_req (
      .clk     (clk),
      .enable  (req_send[target]),
      .scan_en (scan_en),
      .d       (req_header),
      .q       (hdr_req_header[target*HEADER_WIDTH +: HEADER_WIDTH])
    );

    dmx_gated_reg #(
      .WIDTH (HEADER_WIDTH + POOL_INDEX_WIDTH)
    ) u_rwd (
      .clk     (clk),
      .enable  (rwd_send[target]),
      .scan_en (scan_en),
      .d       (rwd_header),
      .q       ({hdr_rwd_pool[target*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH],
                 hdr_rwd_header[target*HEADER_WIDTH +: HEADER_WIDTH]})
    );

    dmx_gated_reg #(
      .WIDTH (BIRSP_WIDTH + RWD_ORDER_WIDTH)
    ) u_birsp (
      .clk     (clk),
      .enable  (birsp_send[target]),
      .scan_en (scan_en),
      .d       ({rwd_due, birsp_data}),
      .q       ({birsp_in_due[target*RWD_ORDER_WIDTH +: RWD_ORDER_WIDTH],
                 birsp_in_data[target*BIRSP_WIDTH +: BIRSP_WIDTH]})
    );

    // Checks
    always @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (!(hdr_req_credit[target] && req_credits == REQ_CREDITS)) else $error("request credit beyond the slice queue");
        assert (!(write_left[target] && lines == 5'd0)) else $error("write taken with no pool line held");
        assert (!(birsp_in_credit[target] && birsp_credits == BIRSP_CREDITS)) else $error("BIRsp credit beyond the slice queue");
      end
    end
  end

endmodule
