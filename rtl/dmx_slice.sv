// ============================================================================
// dmx_slice.sv
// Address slice partition: queues and conflict table
// ============================================================================

module dmx_slice
  import dmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Headers from the crossbar
  input  logic                          hdr_req_valid,
  input  logic [HEADER_WIDTH-1:0]       hdr_req_header,
  input  logic                          hdr_req_older,
  output logic                          hdr_req_credit,
  input  logic                          hdr_rwd_valid,
  input  logic [HEADER_WIDTH-1:0]       hdr_rwd_header,
  input  logic [POOL_INDEX_WIDTH-1:0]   hdr_rwd_pool,
  output logic                          hdr_rwd_credit,

  // BIRsp in and out
  input  logic                          birsp_in_valid,
  input  logic [BIRSP_WIDTH-1:0]        birsp_in_data,
  input  logic [RWD_ORDER_WIDTH-1:0]    birsp_in_due,
  output logic                          birsp_in_credit,
  output logic                          birsp_out_valid,
  output logic [BIRSP_WIDTH-1:0]        birsp_out_data,
  input  logic                          birsp_out_credit,

  // Snoop and write-done
  input  logic                          snoop_valid,
  input  logic [SLICE_ADDR_WIDTH-1:0]   snoop_addr,
  input  logic [BITAG_WIDTH-1:0]        snoop_tag,
  output logic                          snoop_accept,
  input  logic                          wdone_valid,
  input  logic [CT_INDEX_WIDTH-1:0]     wdone_index,

  // Write bus
  output logic                          wbus_req,
  output logic [POOL_INDEX_WIDTH-1:0]   wbus_pool,
  input  logic                          wbus_taken,

  // Register bus
  input  logic                          reg_req_valid,
  input  logic [2:0]                    reg_req_addr,
  output logic                          reg_rsp_valid,
  output logic [31:0]                   reg_rsp_data,
  output logic                          reg_err_wdone,
  output logic                          reg_err_birsp,

  // Memory controller
  output logic                          mc_req_valid,
  output logic [HEADER_WIDTH-1:0]       mc_req_header,
  input  logic                          mc_req_ready,
  output logic [HEADER_WIDTH-1:0]       mc_rwd_header,

  // Scan
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

  localparam int REQ_COUNT_WIDTH   = $clog2(REQ_QUEUE_DEPTH + 1);
  localparam int RWD_COUNT_WIDTH   = $clog2(RWD_QUEUE_DEPTH + 1);
  localparam int BIRSP_COUNT_WIDTH = $clog2(BIRSP_QUEUE_DEPTH + 1);
  localparam int BIRSP_ENTRY_WIDTH = BIRSP_WIDTH + CT_INDEX_WIDTH;
  localparam int LINE_LSB          = HDR_ADDR_LSB + 2;

  localparam logic [CT_INDEX_WIDTH-1:0] NO_WAIT = '1;

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Checks start at the first reset after the first edge. At that edge the
  // second reset stages of the top and of each slice still hold their
  // power-up values, so one level can be in reset while the other runs.
  logic checks_armed;
  logic past_first_edge;

  initial checks_armed    = 1'b0;
  initial past_first_edge = 1'b0;

  always @(posedge clk) begin
    past_first_edge <= 1'b1;
    if (!reset_n && past_first_edge) begin
      checks_armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic                          req_valid;
  logic [HEADER_WIDTH-1:16]      req_header;
  logic [7:4]                    req_opcode;
  logic                          req_older;
  logic                          rwd_valid;
  logic [HEADER_WIDTH-1:16]      rwd_header;
  logic [7:4]                    rwd_opcode;
  logic [POOL_INDEX_WIDTH-1:0]   rwd_pool;
  logic                          birsp_valid;
  logic [BIRSP_WIDTH-1:0]        birsp_data;
  logic [RWD_ORDER_WIDTH-1:0]    birsp_due;
  logic                          birsp_credit;
  logic                          snoop_pending;
  logic [SLICE_ADDR_WIDTH-1:0]   snoop_line;
  logic [BITAG_WIDTH-1:0]        snoop_bitag;
  logic                          wdone_pending;
  logic [CT_INDEX_WIDTH-1:0]     wdone_entry;
  logic                          snoop_allocate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid     <= 1'b0;
      req_older     <= 1'b0;
      rwd_valid     <= 1'b0;
      birsp_valid   <= 1'b0;
      birsp_credit  <= 1'b0;
      snoop_pending <= 1'b0;
      wdone_pending <= 1'b0;
    end else begin
      req_valid     <= hdr_req_valid;
      req_older     <= hdr_req_older;
      rwd_valid     <= hdr_rwd_valid;
      birsp_valid   <= birsp_in_valid;
      birsp_credit  <= birsp_out_credit;
      snoop_pending <= snoop_valid | (snoop_pending & ~snoop_allocate);
      wdone_pending <= wdone_valid;
    end
  end

  always_ff @(posedge clk) begin
    wdone_entry <= wdone_index;
  end

  logic req_input_clock;
  logic rwd_input_clock;
  logic birsp_input_clock;
  logic snoop_input_clock;

  dmx_clock_gate u_req_input_gate (
    .clk         (clk),
    .enable      (hdr_req_valid),
    .test_enable (scan_en),
    .gated_clk   (req_input_clock)
  );

  always_ff @(posedge req_input_clock) begin
    req_header <= hdr_req_header[HEADER_WIDTH-1:16];
    req_opcode <= hdr_req_header[7:4];
  end

  dmx_clock_gate u_rwd_input_gate (
    .clk         (clk),
    .enable      (hdr_rwd_valid),
    .test_enable (scan_en),
    .gated_clk   (rwd_input_clock)
  );

  always_ff @(posedge rwd_input_clock) begin
    rwd_header <= hdr_rwd_header[HEADER_WIDTH-1:16];
    rwd_opcode <= hdr_rwd_header[7:4];
    rwd_pool   <= hdr_rwd_pool;
  end

  dmx_clock_gate u_birsp_input_gate (
    .clk         (clk),
    .enable      (birsp_in_valid),
    .test_enable (scan_en),
    .gated_clk   (birsp_input_clock)
  );

  always_ff @(posedge birsp_input_clock) begin
    birsp_data <= birsp_in_data;
    birsp_due  <= birsp_in_due;
  end

  // The pending-snoop register is also the snoop input register. It holds
  // the snoop until its entry is allocated, and the top sends no other
  // snoop before the accept.
  dmx_clock_gate u_snoop_input_gate (
    .clk         (clk),
    .enable      (snoop_valid),
    .test_enable (scan_en),
    .gated_clk   (snoop_input_clock)
  );

  always_ff @(posedge snoop_input_clock) begin
    snoop_line  <= snoop_addr;
    snoop_bitag <= snoop_tag;
  end

  // ---------------------------------------------------------------------------
  // Conflict table
  // ---------------------------------------------------------------------------

  logic                                  req_wait;
  logic [CT_INDEX_WIDTH-1:0]             req_wait_index;
  logic                                  rwd_wait;
  logic [CT_INDEX_WIDTH-1:0]             rwd_wait_index;
  logic [CT_INDEX_WIDTH-1:0]             rwd_entry;
  logic                                  birsp_matched;
  logic [CT_INDEX_WIDTH-1:0]             birsp_wait_index;
  logic                                  wdone_matched;
  logic                                  req_leave;
  logic [2**CT_INDEX_WIDTH-1:0]          req_blocked;
  logic [1:0]                            leave_valid;
  logic [1:0][CT_INDEX_WIDTH-1:0]        leave_index;
  logic [2**CT_INDEX_WIDTH-1:0]          entry_valid;
  logic [2**CT_INDEX_WIDTH-1:0]          entry_held;
  logic [CT_INDEX_WIDTH-1:0]             pool_entry;
  logic [POOL_INDEX_WIDTH-1:0]           pool_line;
  logic [RWD_COUNT_WIDTH-1:0]            rwd_queue_count;
  logic [REQ_COUNT_WIDTH-1:0]            req_queue_count;
  logic [CT_INDEX_WIDTH-1:0]             valid_entries;
  logic [CT_INDEX_WIDTH-1:0]             snoop_entries;

  dmx_conflict_table u_table (
    .clk              (clk),
    .reset_n          (reset_n),
    .req_valid        (req_valid),
    .req_line         (req_header[LINE_LSB +: SLICE_ADDR_WIDTH]),
    .req_older        (req_older),
    .req_wait         (req_wait),
    .req_wait_index   (req_wait_index),
    .rwd_valid        (rwd_valid),
    .rwd_line         (rwd_header[LINE_LSB +: SLICE_ADDR_WIDTH]),
    .rwd_pool         (rwd_pool),
    .rwd_wait         (rwd_wait),
    .rwd_wait_index   (rwd_wait_index),
    .rwd_entry        (rwd_entry),
    .snoop_valid      (snoop_pending),
    .snoop_line       (snoop_line),
    .snoop_tag        (snoop_bitag),
    .snoop_allocate   (snoop_allocate),
    .birsp_valid      (birsp_valid),
    .birsp_tag        (birsp_data[BITAG_WIDTH-1:0]),
    .birsp_due        (birsp_due),
    .birsp_matched    (birsp_matched),
    .birsp_wait_index (birsp_wait_index),
    .wdone_valid      (wdone_pending),
    .wdone_index      (wdone_entry),
    .wdone_matched    (wdone_matched),
    .req_queue_count  (req_queue_count),
    .req_leave        (req_leave),
    .req_blocked      (req_blocked),
    .leave_valid      (leave_valid),
    .leave_index      (leave_index),
    .entry_valid      (entry_valid),
    .entry_held       (entry_held),
    .pool_entry       (pool_entry),
    .pool_line        (pool_line),
    .rwd_queue_count  (rwd_queue_count),
    .rwd_credit       (hdr_rwd_credit),
    .valid_count      (valid_entries),
    .snoop_count      (snoop_entries)
  );

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  // The wait index rides in the type field and the low block bits, which
  // are restored on the way out
  logic [HEADER_WIDTH-1:0]   req_entry;
  logic                      req_head_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [HEADER_WIDTH-1:0]   req_head;
  // verilator lint_on UNUSEDSIGNAL
  logic [CT_INDEX_WIDTH-1:0] req_head_wait;
  logic                      req_out_room;
  logic [HEADER_WIDTH-1:0]   req_out_header;

  assign req_entry = {req_header, 6'd0, req_wait_index[5:4], req_opcode, req_wait_index[3:0]};

  assign req_head_wait = {req_head[9:8], req_head[3:0]};
  assign req_leave     = req_head_valid & ~req_blocked[req_head_wait] & req_out_room;

  dmx_sram_fifo #(
    .DEPTH       (REQ_QUEUE_DEPTH),
    .WIDTH       (HEADER_WIDTH),
    .MACRO_WIDTH (64)
  ) u_req_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push_valid (req_valid),
    .push_data  (req_entry),
    .pop        (req_leave),
    .head_valid (req_head_valid),
    .head_data  (req_head),
    .count      (req_queue_count)
  );

  assign req_out_header = {req_head[HEADER_WIDTH-1:16], 8'd0, req_head[7:4], SLOT_REQ};

  dmx_out_stage #(
    .WIDTH (HEADER_WIDTH)
  ) u_req_out (
    .clk        (clk),
    .reset_n    (reset_n),
    .fill       (req_leave),
    .push       (req_leave),
    .push_data  (req_out_header),
    .room       (req_out_room),
    .pop        (mc_req_ready),
    .head_valid (mc_req_valid),
    .head_data  (mc_req_header)
  );

  // ---------------------------------------------------------------------------
  // RwD queue
  // ---------------------------------------------------------------------------

  logic [HEADER_WIDTH-1:0]   rwd_entry_header;
  logic                      rwd_queue_empty;
  logic                      rwd_head_valid;
  logic [HEADER_WIDTH-1:0]   rwd_head;
  logic [CT_INDEX_WIDTH-1:0] rwd_head_wait;
  logic [CT_INDEX_WIDTH-1:0] rwd_head_entry;
  logic                      rwd_leave;
  logic                      rwd_out_room;
  logic                      rwd_bypass_fill;
  logic                      rwd_bypass;
  logic                      rwd_push;
  logic [HEADER_WIDTH-1:0]   rwd_out_header;
  logic                      rwd_out_push;
  logic                      rwd_out_valid;

  assign rwd_entry_header = {rwd_header, rwd_entry, rwd_wait_index[5:4], rwd_opcode, rwd_wait_index[3:0]};

  assign rwd_head_wait  = {rwd_head[9:8], rwd_head[3:0]};
  assign rwd_head_entry = rwd_head[15:10];
  assign rwd_leave      = rwd_head_valid & ~entry_valid[rwd_head_wait] & rwd_out_room;

  // With the queue empty an RwD goes from the lookup straight to the output
  // stage. Its data are loaded before the hit is known, and only the valid
  // bit, the write-bus request and the queue push depend on the hit.
  assign rwd_queue_empty = (rwd_queue_count == '0);
  assign rwd_bypass_fill = rwd_valid & rwd_queue_empty & rwd_out_room;
  assign rwd_bypass      = rwd_bypass_fill & ~rwd_wait;
  assign rwd_push        = rwd_valid & ~rwd_bypass;

  dmx_sram_fifo #(
    .DEPTH       (RWD_QUEUE_DEPTH),
    .WIDTH       (HEADER_WIDTH),
    .MACRO_WIDTH (64)
  ) u_rwd_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push_valid (rwd_push),
    .push_data  (rwd_entry_header),
    .pop        (rwd_leave),
    .head_valid (rwd_head_valid),
    .head_data  (rwd_head),
    .count      (rwd_queue_count)
  );

  assign rwd_out_header = rwd_head_valid
                        ? {rwd_head[HEADER_WIDTH-1:16], 2'd0, rwd_head_entry, rwd_head[7:4], SLOT_RWD}
                        : {rwd_header, 2'd0, rwd_entry, rwd_opcode, SLOT_RWD};

  assign rwd_out_push = rwd_leave | rwd_bypass;

  dmx_write_stage #(
    .DEPTH (RWD_OUT_DEPTH),
    .WIDTH (HEADER_WIDTH)
  ) u_rwd_out (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .fill       (rwd_leave | rwd_bypass_fill),
    .push       (rwd_out_push),
    .push_data  (rwd_out_header),
    .room       (rwd_out_room),
    .pop        (wbus_taken),
    .head_valid (rwd_out_valid),
    .head_data  (mc_rwd_header)
  );

  assign leave_valid[0] = rwd_leave & (rwd_head_wait != NO_WAIT);
  assign leave_index[0] = rwd_head_wait;

  // Write-bus request
  assign pool_entry = rwd_head_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wbus_req <= 1'b0;
    end else begin
      wbus_req <= rwd_out_push;
    end
  end

  always_ff @(posedge clk) begin
    if (rwd_out_push) begin
      wbus_pool <= rwd_head_valid ? pool_line : rwd_pool;
    end
  end

  // ---------------------------------------------------------------------------
  // BIRsp queue
  // ---------------------------------------------------------------------------

  logic                         birsp_head_valid;
  logic [BIRSP_ENTRY_WIDTH-1:0] birsp_head;
  logic [CT_INDEX_WIDTH-1:0]    birsp_head_wait;
  logic                         birsp_head_held;
  logic                         birsp_leave;
  logic                         birsp_rotate;
  logic                         birsp_push;
  logic [BIRSP_ENTRY_WIDTH-1:0] birsp_push_data;
  logic [2:0]                   birsp_out_credits;
  logic [BIRSP_COUNT_WIDTH-1:0] birsp_queue_count;
  logic                         birsp_out_clock;

  assign birsp_head_wait = birsp_head[BIRSP_ENTRY_WIDTH-1 -: CT_INDEX_WIDTH];
  assign birsp_head_held = entry_held[birsp_head_wait];
  assign birsp_leave     = birsp_head_valid & ~birsp_head_held & (birsp_out_credits != '0);

  // A head held by its answered entry goes to the back of the queue in a
  // cycle without an arrival, so that younger BIRsps of other lines are not
  // held behind it and the queue cannot fill up behind a write that waits
  // for one of them
  assign birsp_rotate    = birsp_head_valid & birsp_head_held & ~birsp_valid
                         & (birsp_queue_count > BIRSP_COUNT_WIDTH'(1));
  assign birsp_push      = birsp_valid | birsp_rotate;
  assign birsp_push_data = birsp_valid ? {birsp_wait_index, birsp_data} : birsp_head;

  dmx_sram_fifo #(
    .DEPTH       (BIRSP_QUEUE_DEPTH),
    .WIDTH       (BIRSP_ENTRY_WIDTH),
    .MACRO_WIDTH (BIRSP_WIDTH)
  ) u_birsp_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push_valid (birsp_push),
    .push_data  (birsp_push_data),
    .pop        (birsp_leave | birsp_rotate),
    .head_valid (birsp_head_valid),
    .head_data  (birsp_head),
    .count      (birsp_queue_count)
  );

  assign leave_valid[1] = birsp_leave & (birsp_head_wait != NO_WAIT);
  assign leave_index[1] = birsp_head_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      birsp_out_credits <= 3'(BIRSP_OUT_DEPTH);
      birsp_out_valid   <= 1'b0;
      birsp_in_credit   <= 1'b0;
    end else begin
      birsp_out_credits <= birsp_out_credits + 3'(birsp_credit) - 3'(birsp_leave);
      birsp_out_valid   <= birsp_leave;
      birsp_in_credit   <= birsp_leave;
    end
  end

  dmx_clock_gate u_birsp_out_gate (
    .clk         (clk),
    .enable      (birsp_leave),
    .test_enable (scan_en),
    .gated_clk   (birsp_out_clock)
  );

  always_ff @(posedge birsp_out_clock) begin
    birsp_out_data <= birsp_head[BIRSP_WIDTH-1:0];
  end

  // ---------------------------------------------------------------------------
  // Credits, accepts and errors
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_req_credit <= 1'b0;
      snoop_accept   <= 1'b0;
      reg_err_wdone  <= 1'b0;
      reg_err_birsp  <= 1'b0;
    end else begin
      hdr_req_credit <= req_leave;
      snoop_accept   <= snoop_allocate;
      reg_err_wdone  <= wdone_pending & ~wdone_matched;
      reg_err_birsp  <= birsp_valid & ~birsp_matched;
    end
  end

  // ---------------------------------------------------------------------------
  // Status registers
  // ---------------------------------------------------------------------------

  dmx_slice_status u_status (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .req_received      (req_valid),
    .rwd_received      (rwd_valid),
    .snoop_accepted    (snoop_allocate),
    .birsp_received    (birsp_valid),
    .req_waited        (req_wait),
    .rwd_waited        (rwd_wait),
    .wdone_unmatched   (wdone_pending & ~wdone_matched),
    .birsp_unmatched   (birsp_valid & ~birsp_matched),
    .valid_entries     (valid_entries),
    .snoop_entries     (snoop_entries),
    .req_queue_entries (req_queue_count),
    .rwd_queue_entries (rwd_queue_count),
    .reg_req_valid     (reg_req_valid),
    .reg_req_addr      (reg_req_addr),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_data      (reg_rsp_data)
  );

  // Chains are stitched in the netlist
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(snoop_valid && snoop_pending && !snoop_allocate))
        else $error("dmx_slice: snoop while another is pending");
      assert (!(wbus_taken && !rwd_out_valid))
        else $error("dmx_slice: write taken with no header in the output stage");
      assert (birsp_out_credits <= 3'(BIRSP_OUT_DEPTH))
        else $error("dmx_slice: more BIRsp output credits than buffer entries");
      assert (req_queue_count <= REQ_COUNT_WIDTH'(REQ_QUEUE_DEPTH))
        else $error("dmx_slice: request queue overflow");
      assert (birsp_queue_count <= BIRSP_COUNT_WIDTH'(BIRSP_QUEUE_DEPTH))
        else $error("dmx_slice: BIRsp queue overflow");
    end
  end

endmodule
