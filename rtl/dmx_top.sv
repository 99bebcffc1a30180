// ============================================================================
// dmx_top.sv
// Receive channel demultiplexer top level
// ============================================================================

module dmx_top
  import dmx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLOTS*HEADER_WIDTH-1:0]   link_slot_data,
  input  logic [SLOTS-1:0]                link_slot_valid,
  output logic [2:0]                      link_credit_req,
  output logic [2:0]                      link_credit_rwd,
  output logic [2:0]                      link_credit_birsp,
  output logic [2:0]                      link_credit_conflict,
  output logic                            mc0_req_valid,
  input  logic                            mc0_req_ready,
  output logic [HEADER_WIDTH-1:0]         mc0_req_header,
  output logic                            mc0_rwd_valid,
  input  logic                            mc0_rwd_ready,
  output logic [HEADER_WIDTH-1:0]         mc0_rwd_header,
  output logic                            mc1_req_valid,
  input  logic                            mc1_req_ready,
  output logic [HEADER_WIDTH-1:0]         mc1_req_header,
  output logic                            mc1_rwd_valid,
  input  logic                            mc1_rwd_ready,
  output logic [HEADER_WIDTH-1:0]         mc1_rwd_header,
  output logic                            mc2_req_valid,
  input  logic                            mc2_req_ready,
  output logic [HEADER_WIDTH-1:0]         mc2_req_header,
  output logic                            mc2_rwd_valid,
  input  logic                            mc2_rwd_ready,
  output logic [HEADER_WIDTH-1:0]         mc2_rwd_header,
  output logic                            mc3_req_valid,
  input  logic                            mc3_req_ready,
  output logic [HEADER_WIDTH-1:0]         mc3_req_header,
  output logic                            mc3_rwd_valid,
  input  logic                            mc3_rwd_ready,
  output logic [HEADER_WIDTH-1:0]         mc3_rwd_header,
  output logic [LINE_WIDTH-1:0]           mc_wdata,
  output logic [1:0]                      mc_wdata_slice,
  output logic                            ce_birsp_valid,
  input  logic                            ce_birsp_ready,
  output logic [BIRSP_WIDTH-1:0]          ce_birsp_data,
  output logic                            ce_conflict_valid,
  input  logic                            ce_conflict_ready,
  output logic [LINE_ADDR_WIDTH-1:0]      ce_conflict_addr,
  output logic [HOST_TAG_WIDTH-1:0]       ce_conflict_tag,
  input  logic                            ce_snoop_valid,
  output logic                            ce_snoop_ready,
  input  logic [LINE_ADDR_WIDTH-1:0]      ce_snoop_addr,
  input  logic [BITAG_WIDTH-1:0]          ce_snoop_tag,
  input  logic                            ce_wdone_valid,
  input  logic [1:0]                      ce_wdone_slice,
  input  logic [CT_INDEX_WIDTH-1:0]       ce_wdone_index,
  input  logic                            ce_cfg_req_valid,
  output logic                            ce_cfg_req_ready,
  input  logic                            ce_cfg_req_write,
  input  logic [11:0]                     ce_cfg_req_addr,
  input  logic [31:0]                     ce_cfg_req_wdata,
  output logic                            ce_cfg_rsp_valid,
  input  logic                            ce_cfg_rsp_ready,
  output logic [31:0]                     ce_cfg_rsp_data,
  output logic                            ce_cfg_rsp_error,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);


  localparam int OPCODE_WIDTH = HDR_BLOCK_LSB - 4;
  localparam int UPPER_WIDTH  = HEADER_WIDTH - HDR_ADDR_LSB - 2;
  localparam int REQ_KEPT     = UPPER_WIDTH + OPCODE_WIDTH;
  localparam int RWD_KEPT     = REQ_KEPT + POOL_INDEX_WIDTH;
  localparam int BIRSP_KEPT   = BIRSP_WIDTH - 2;
  localparam int BIRSP_HELD   = BIRSP_KEPT + RWD_ORDER_WIDTH;
  localparam int SCAN_BASE    = TOP_SCAN_CHAINS;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic slice_rst_n;
  logic top_rst_n;

  dmx_reset_stage u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // ==========================================================================
  // Slice-side nets
  // ==========================================================================

  logic [SLICES-1:0]                  hdr_req_valid;
  logic [SLICES*HEADER_WIDTH-1:0]     hdr_req_header;
  logic [SLICES-1:0]                  hdr_req_older;
  logic [SLICES-1:0]                  hdr_req_credit;
  logic [SLICES-1:0]                  hdr_rwd_valid;
  logic [SLICES*HEADER_WIDTH-1:0]     hdr_rwd_header;
  logic [SLICES*POOL_INDEX_WIDTH-1:0] hdr_rwd_pool;
  logic [SLICES-1:0]                  hdr_rwd_credit;
  logic [SLICES-1:0]                  birsp_in_valid;
  logic [SLICES*BIRSP_WIDTH-1:0]      birsp_in_data;
  logic [SLICES*RWD_ORDER_WIDTH-1:0]  birsp_in_due;
  logic [SLICES-1:0]                  birsp_in_credit;
  logic [SLICES-1:0]                  birsp_out_valid;
  logic [SLICES*BIRSP_WIDTH-1:0]      birsp_out_data;
  logic [SLICES-1:0]                  birsp_out_credit;
  logic [SLICES-1:0]                  snoop_valid;
  logic [SLICE_ADDR_WIDTH-1:0]        snoop_addr;
  logic [BITAG_WIDTH-1:0]             snoop_tag;
  logic [SLICES-1:0]                  snoop_accept;
  logic [SLICES-1:0]                  wdone_valid;
  logic [CT_INDEX_WIDTH-1:0]          wdone_index;
  logic [SLICES-1:0]                  wbus_req;
  logic [SLICES*POOL_INDEX_WIDTH-1:0] wbus_pool;
  logic [SLICES-1:0]                  wbus_taken;
  logic [SLICES-1:0]                  reg_req_valid;
  logic [2:0]                         reg_req_addr;
  logic [SLICES-1:0]                  reg_rsp_valid;
  logic [SLICES*32-1:0]               reg_rsp_data;
  logic [SLICES-1:0]                  reg_err_wdone;
  logic [SLICES-1:0]                  reg_err_birsp;
  logic [SLICES-1:0]                  mc_req_valid;
  logic [SLICES*HEADER_WIDTH-1:0]     mc_req_header;
  logic [SLICES-1:0]                  mc_req_ready;
  logic [SLICES*HEADER_WIDTH-1:0]     mc_rwd_header;
  logic [SLICES-1:0]                  mc_rwd_valid;
  logic [SLICES-1:0]                  mc_rwd_ready;

  // ==========================================================================
  // Link receiver and slot decoder
  // ==========================================================================

  logic [SLOTS*HEADER_WIDTH-1:0]     slot_data;
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS*(SLOTS-1)-1:0]        slot_ahead;
  logic                              enable_next;
  logic [SLOTS-1:0]                  req_arrive;
  logic [SLOTS-1:0]                  rwd_arrive;
  logic [SLOTS-1:0]                  birsp_arrive;
  logic [SLOTS-1:0]                  conflict_arrive;
  logic [2:0]                        type_errors;
  logic                              rwd_drop;
  logic                              rwd_full;
  logic                              line_valid;
  logic [POOL_INDEX_WIDTH-1:0]       line_index;
  logic                              line_alloc;
  logic [SLOTS-1:0]                  pool_write_valid;
  logic [SLOTS*POOL_INDEX_WIDTH-1:0] pool_write_line;
  logic [SLOTS*HEADER_WIDTH-1:0]     pool_write_data;

  dmx_link_receiver u_link (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .enable_next     (enable_next),
    .link_slot_data  (link_slot_data),
    .link_slot_valid (link_slot_valid),
    .slot_data       (slot_data),
    .slot_valid      (slot_valid),
    .slot_ahead      (slot_ahead)
  );

  dmx_slot_decoder u_decoder (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .slot_data        (slot_data),
    .slot_valid       (slot_valid),
    .slot_ahead       (slot_ahead),
    .req_arrive       (req_arrive),
    .rwd_arrive       (rwd_arrive),
    .birsp_arrive     (birsp_arrive),
    .conflict_arrive  (conflict_arrive),
    .type_errors      (type_errors),
    .rwd_drop         (rwd_drop),
    .rwd_full         (rwd_full),
    .line_valid       (line_valid),
    .line_index       (line_index),
    .line_alloc       (line_alloc),
    .pool_write_valid (pool_write_valid),
    .pool_write_line  (pool_write_line),
    .pool_write_data  (pool_write_data)
  );

  // Fields kept in the ingress buffers: type and block field are rebuilt,
  // the slice bits are kept as the entry's destination
  logic [SLOTS*REQ_KEPT-1:0]   req_fields;
  logic [SLOTS*RWD_KEPT-1:0]   rwd_fields;
  logic [SLOTS*BIRSP_HELD-1:0] birsp_fields;
  logic [SLOTS*2-1:0]          header_slice;
  logic [SLOTS*2-1:0]          birsp_slice;
  logic [RWD_ORDER_WIDTH-1:0]  rwd_accepted [SLICES];
  logic [SLICES-1:0]           rwd_accepting;
  logic [SLOTS-1:0]            rwd_ahead;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_fields
    localparam int BASE = slot * HEADER_WIDTH;

    assign req_fields[slot*REQ_KEPT +: REQ_KEPT]       = {slot_data[BASE+HDR_ADDR_LSB+2 +: UPPER_WIDTH], slot_data[BASE+4 +: OPCODE_WIDTH]};
    assign rwd_fields[slot*RWD_KEPT +: RWD_KEPT]       = {line_index, slot_data[BASE+HDR_ADDR_LSB+2 +: UPPER_WIDTH], slot_data[BASE+4 +: OPCODE_WIDTH]};
    assign header_slice[slot*2 +: 2]                   = slot_data[BASE+HDR_ADDR_LSB +: 2];
    assign birsp_slice[slot*2 +: 2]                    = slot_data[BASE+BIRSP_SLOT_LSB +: 2];
    assign birsp_fields[slot*BIRSP_HELD +: BIRSP_HELD] = {rwd_accepted[birsp_slice[slot*2 +: 2]]
                                                           + RWD_ORDER_WIDTH'(rwd_ahead[slot]),
                                                          slot_data[BASE+BIRSP_SLOT_LSB+2 +: BIRSP_KEPT]};
  end

  // RwD headers accepted per slice. Each BIRsp carries the count for its
  // slice up to its own slot, from which the crossbar finds how many older
  // RwD headers are still in ingress when the BIRsp leaves for the slice.
  always_comb begin
    rwd_accepting = '0;
    rwd_ahead     = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rwd_arrive[slot]) begin
        rwd_accepting[header_slice[slot*2 +: 2]] = 1'b1;
      end
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (rwd_arrive[earlier] && header_slice[earlier*2 +: 2] == birsp_slice[slot*2 +: 2]) begin
          rwd_ahead[slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      for (int target = 0; target < SLICES; target++) begin
        rwd_accepted[target] <= '0;
      end
    end else begin
      for (int target = 0; target < SLICES; target++) begin
        rwd_accepted[target] <= rwd_accepted[target] + RWD_ORDER_WIDTH'(rwd_accepting[target]);
      end
    end
  end

  // ==========================================================================
  // Ingress buffers
  // ==========================================================================

  logic [RWD_INGRESS_DEPTH-1:0]   rwd_entry_valid;
  logic [RWD_INGRESS_DEPTH*2-1:0] rwd_entry_slice;
  logic [RWD_INGRESS_DEPTH-1:0]   rwd_entry_head;
  logic [SLICES-1:0]              rwd_head_valid;
  logic [SLICES*RWD_KEPT-1:0]     rwd_head_data;
  logic [SLICES-1:0]              rwd_send;
  logic [3:0]                     rwd_count;

  dmx_rwd_ingress #(
    .DEPTH (RWD_INGRESS_DEPTH),
    .WIDTH (RWD_KEPT)
  ) u_rwd_ingress (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .arrive       (rwd_arrive),
    .arrive_data  (rwd_fields),
    .arrive_slice (header_slice),
    .full         (rwd_full),
    .entry_valid  (rwd_entry_valid),
    .entry_slice  (rwd_entry_slice),
    .entry_head   (rwd_entry_head),
    .head_valid   (rwd_head_valid),
    .head_data    (rwd_head_data),
    .send         (rwd_send),
    .count        (rwd_count)
  );

  logic [SLICES-1:0]          req_head_valid;
  logic [SLICES-1:0]          req_head_blocked;
  logic [SLICES*REQ_KEPT-1:0] req_head_data;
  logic [SLICES-1:0]          req_send;
  logic [5:0]                 req_count;
  logic [2:0]                 req_overflow;

  dmx_header_ingress #(
    .DEPTH (REQ_INGRESS_DEPTH),
    .WIDTH (REQ_KEPT)
  ) u_req_ingress (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .any_slot        (|slot_valid),
    .arrive          (req_arrive),
    .arrive_data     (req_fields),
    .arrive_slice    (header_slice),
    .rwd_valid       (rwd_entry_valid),
    .rwd_slice       (rwd_entry_slice),
    .rwd_head        (rwd_entry_head),
    .rwd_send        (rwd_send),
    .rwd_new_slot    (rwd_arrive),
    .rwd_slot_slice  (header_slice),
    .head_valid      (req_head_valid),
    .head_blocked    (req_head_blocked),
    .head_data       (req_head_data),
    .send            (req_send),
    .count           (req_count),
    .overflow        (req_overflow)
  );

  // A BIRsp is not held behind older RwD headers. The ingress still marks
  // a head that has some in the RwD ingress, and the crossbar then tells the
  // slice how many are due.
  logic [SLICES-1:0]            birsp_head_valid;
  logic [SLICES-1:0]            birsp_head_blocked;
  logic [SLICES*BIRSP_HELD-1:0] birsp_head_data;
  logic [SLICES-1:0]            birsp_send;
  logic [3:0]                   birsp_count;
  logic [2:0]                   birsp_overflow;

  dmx_header_ingress #(
    .DEPTH (BIRSP_INGRESS_DEPTH),
    .WIDTH (BIRSP_HELD),
    .HOLD  (1'b0)
  ) u_birsp_ingress (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .any_slot        (|slot_valid),
    .arrive          (birsp_arrive),
    .arrive_data     (birsp_fields),
    .arrive_slice    (birsp_slice),
    .rwd_valid       (rwd_entry_valid),
    .rwd_slice       (rwd_entry_slice),
    .rwd_head        (rwd_entry_head),
    .rwd_send        (rwd_send),
    .rwd_new_slot    (rwd_arrive),
    .rwd_slot_slice  (header_slice),
    .head_valid      (birsp_head_valid),
    .head_blocked    (birsp_head_blocked),
    .head_data       (birsp_head_data),
    .send            (birsp_send),
    .count           (birsp_count),
    .overflow        (birsp_overflow)
  );

  logic       conflict_leave;
  logic [3:0] conflict_count;
  logic [2:0] conflict_overflow;

  dmx_conflict_ingress u_conflict_ingress (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .arrive            (conflict_arrive),
    .slot_data         (slot_data),
    .ce_conflict_valid (ce_conflict_valid),
    .ce_conflict_ready (ce_conflict_ready),
    .ce_conflict_addr  (ce_conflict_addr),
    .ce_conflict_tag   (ce_conflict_tag),
    .leave             (conflict_leave),
    .count             (conflict_count),
    .overflow          (conflict_overflow)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [SLICES*5-1:0] slice_lines;
  logic [SLICES-1:0]   write_left;

  dmx_crossbar #(
    .REQ_WIDTH  (REQ_KEPT),
    .RWD_WIDTH  (RWD_KEPT),
    .BIRSP_KEPT (BIRSP_HELD)
  ) u_crossbar (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .req_head_valid      (req_head_valid),
    .req_head_blocked    (req_head_blocked),
    .req_head_data       (req_head_data),
    .req_send            (req_send),
    .rwd_head_valid      (rwd_head_valid),
    .rwd_head_data       (rwd_head_data),
    .rwd_send            (rwd_send),
    .birsp_head_valid    (birsp_head_valid),
    .birsp_head_blocked  (birsp_head_blocked),
    .birsp_head_data     (birsp_head_data),
    .birsp_send          (birsp_send),
    .hdr_req_credit      (hdr_req_credit),
    .hdr_rwd_credit      (hdr_rwd_credit),
    .birsp_in_credit     (birsp_in_credit),
    .write_left          (write_left),
    .slice_lines         (slice_lines),
    .hdr_req_valid       (hdr_req_valid),
    .hdr_req_header      (hdr_req_header),
    .hdr_req_older       (hdr_req_older),
    .hdr_rwd_valid       (hdr_rwd_valid),
    .hdr_rwd_header      (hdr_rwd_header),
    .hdr_rwd_pool        (hdr_rwd_pool),
    .birsp_in_valid      (birsp_in_valid),
    .birsp_in_data       (birsp_in_data),
    .birsp_in_due      (birsp_in_due)
  );

  // ==========================================================================
  // Write-data pool and write bus
  // ==========================================================================

  logic                        read_enable;
  logic [POOL_INDEX_WIDTH-1:0] read_index;
  logic [LINE_WIDTH-1:0]       read_data;
  logic [POOL_LINES-1:0]       line_complete;
  logic                        free_valid;
  logic [POOL_INDEX_WIDTH-1:0] free_index;
  logic [7:0]                  pool_free;

  dmx_write_pool u_pool (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .write_valid   (pool_write_valid),
    .write_line    (pool_write_line),
    .write_data    (pool_write_data),
    .line_valid    (line_valid),
    .line_index    (line_index),
    .line_alloc    (line_alloc),
    .free_valid    (free_valid),
    .free_index    (free_index),
    .read_enable   (read_enable),
    .read_index    (read_index),
    .read_data     (read_data),
    .line_complete (line_complete),
    .free_count    (pool_free)
  );

  dmx_wbus_stage u_wbus (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .wbus_req       (wbus_req),
    .wbus_pool      (wbus_pool),
    .wbus_taken     (wbus_taken),
    .write_left     (write_left),
    .line_complete  (line_complete),
    .read_enable    (read_enable),
    .read_index     (read_index),
    .read_data      (read_data),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .mc_rwd_valid   (mc_rwd_valid),
    .mc_rwd_ready   (mc_rwd_ready),
    .mc_wdata       (mc_wdata),
    .mc_wdata_slice (mc_wdata_slice)
  );

  // ==========================================================================
  // Coherence-engine port
  // ==========================================================================

  logic snoop_error;

  dmx_ce_port u_ce (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .enable_next      (enable_next),
    .birsp_out_valid  (birsp_out_valid),
    .birsp_out_data   (birsp_out_data),
    .birsp_out_credit (birsp_out_credit),
    .ce_birsp_valid   (ce_birsp_valid),
    .ce_birsp_ready   (ce_birsp_ready),
    .ce_birsp_data    (ce_birsp_data),
    .ce_snoop_valid   (ce_snoop_valid),
    .ce_snoop_ready   (ce_snoop_ready),
    .ce_snoop_addr    (ce_snoop_addr),
    .ce_snoop_tag     (ce_snoop_tag),
    .snoop_valid      (snoop_valid),
    .snoop_addr       (snoop_addr),
    .snoop_tag        (snoop_tag),
    .snoop_accept     (snoop_accept),
    .snoop_error      (snoop_error),
    .ce_wdone_valid   (ce_wdone_valid),
    .ce_wdone_slice   (ce_wdone_slice),
    .ce_wdone_index   (ce_wdone_index),
    .wdone_valid      (wdone_valid),
    .wdone_index      (wdone_index)
  );

  // ==========================================================================
  // Registers and link credits
  // ==========================================================================

  dmx_registers u_registers (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .scan_en               (scan_en),
    .ce_cfg_req_valid      (ce_cfg_req_valid),
    .ce_cfg_req_ready      (ce_cfg_req_ready),
    .ce_cfg_req_write      (ce_cfg_req_write),
    .ce_cfg_req_addr       (ce_cfg_req_addr),
    .ce_cfg_req_wdata      (ce_cfg_req_wdata),
    .ce_cfg_rsp_valid      (ce_cfg_rsp_valid),
    .ce_cfg_rsp_ready      (ce_cfg_rsp_ready),
    .ce_cfg_rsp_data       (ce_cfg_rsp_data),
    .ce_cfg_rsp_error      (ce_cfg_rsp_error),
    .enable_next           (enable_next),
    .req_count             (req_count),
    .rwd_count             (rwd_count),
    .birsp_count           (birsp_count),
    .conflict_count        (conflict_count),
    .pool_free             (pool_free),
    .slice_lines           (slice_lines),
    .err_type              (type_errors),
    .err_req_overflow      (req_overflow),
    .err_rwd_overflow      (rwd_drop),
    .err_birsp_overflow    (birsp_overflow),
    .err_conflict_overflow (conflict_overflow),
    .err_snoop             (snoop_error),
    .err_wdone             (reg_err_wdone),
    .err_birsp             (reg_err_birsp),
    .reg_req_valid         (reg_req_valid),
    .reg_req_addr          (reg_req_addr),
    .reg_rsp_valid         (reg_rsp_valid),
    .reg_rsp_data          (reg_rsp_data)
  );

  // Departures are counted from the top-to-slice valid registers
  logic [2:0] req_returned;
  logic [2:0] rwd_returned;
  logic [2:0] birsp_returned;

  always_comb begin
    req_returned   = 3'd0;
    rwd_returned   = 3'd0;
    birsp_returned = 3'd0;
    for (int target = 0; target < SLICES; target++) begin
      req_returned   = req_returned + {2'd0, hdr_req_valid[target]};
      rwd_returned   = rwd_returned + {2'd0, hdr_rwd_valid[target]};
      birsp_returned = birsp_returned + {2'd0, birsp_in_valid[target]};
    end
  end

  dmx_link_credit #(
    .DEPTH (REQ_INGRESS_DEPTH)
  ) u_credit_req (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .enable_next (enable_next),
    .returned (req_returned),
    .credit   (link_credit_req)
  );

  dmx_link_credit #(
    .DEPTH (RWD_INGRESS_DEPTH)
  ) u_credit_rwd (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .enable_next (enable_next),
    .returned (rwd_returned),
    .credit   (link_credit_rwd)
  );

  dmx_link_credit #(
    .DEPTH (BIRSP_INGRESS_DEPTH)
  ) u_credit_birsp (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .enable_next (enable_next),
    .returned (birsp_returned),
    .credit   (link_credit_birsp)
  );

  dmx_link_credit #(
    .DEPTH (CONFLICT_INGRESS_DEPTH)
  ) u_credit_conflict (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .enable_next (enable_next),
    .returned ({2'd0, conflict_leave}),
    .credit   (link_credit_conflict)
  );

  // ==========================================================================
  // Memory-controller ports
  // ==========================================================================

  assign mc0_req_valid  = mc_req_valid[0];
  assign mc1_req_valid  = mc_req_valid[1];
  assign mc2_req_valid  = mc_req_valid[2];
  assign mc3_req_valid  = mc_req_valid[3];
  assign mc0_req_header = mc_req_header[0*HEADER_WIDTH +: HEADER_WIDTH];
  assign mc1_req_header = mc_req_header[1*HEADER_WIDTH +: HEADER_WIDTH];
  assign mc2_req_header = mc_req_header[2*HEADER_WIDTH +: HEADER_WIDTH];
  assign mc3_req_header = mc_req_header[3*HEADER_WIDTH +: HEADER_WIDTH];
  assign mc_req_ready   = {mc3_req_ready, mc2_req_ready, mc1_req_ready, mc0_req_ready};
  assign mc0_rwd_valid  = mc_rwd_valid[0];
  assign mc1_rwd_valid  = mc_rwd_valid[1];
  assign mc2_rwd_valid  = mc_rwd_valid[2];
  assign mc3_rwd_valid  = mc_rwd_valid[3];
  assign mc0_rwd_header = mc_rwd_header[0*HEADER_WIDTH +: HEADER_WIDTH];
  assign mc1_rwd_header = mc_rwd_header[1*HEADER_WIDTH +: HEADER_WIDTH];
  assign mc2_rwd_header = mc_rwd_header[2*HEADER_WIDTH +: HEADER_WIDTH];
  assign mc3_rwd_header = mc_rwd_header[3*HEADER_WIDTH +: HEADER_WIDTH];
  assign mc_rwd_ready   = {mc3_rwd_ready, mc2_rwd_ready, mc1_rwd_ready, mc0_rwd_ready};

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched by the flow, so their ends are
  // left open here
  logic unused_scan;

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
  assign unused_scan                   = &{1'b0, scan_in[TOP_SCAN_CHAINS-1:0]};

  // ==========================================================================
  // Slice 0
  // ==========================================================================

  dmx_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .hdr_req_valid    (hdr_req_valid[0]),
    .hdr_req_header   (hdr_req_header[0*HEADER_WIDTH +: HEADER_WIDTH]),
    .hdr_req_older    (hdr_req_older[0]),
    .hdr_req_credit   (hdr_req_credit[0]),
    .hdr_rwd_valid    (hdr_rwd_valid[0]),
    .hdr_rwd_header   (hdr_rwd_header[0*HEADER_WIDTH +: HEADER_WIDTH]),
    .hdr_rwd_pool     (hdr_rwd_pool[0*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
    .hdr_rwd_credit   (hdr_rwd_credit[0]),
    .birsp_in_valid   (birsp_in_valid[0]),
    .birsp_in_data    (birsp_in_data[0*BIRSP_WIDTH +: BIRSP_WIDTH]),
    .birsp_in_due   (birsp_in_due[0*RWD_ORDER_WIDTH +: RWD_ORDER_WIDTH]),
    .birsp_in_credit  (birsp_in_credit[0]),
    .birsp_out_valid  (birsp_out_valid[0]),
    .birsp_out_data   (birsp_out_data[0*BIRSP_WIDTH +: BIRSP_WIDTH]),
    .birsp_out_credit (birsp_out_credit[0]),
    .snoop_valid      (snoop_valid[0]),
    .snoop_addr       (snoop_addr),
    .snoop_tag        (snoop_tag),
    .snoop_accept     (snoop_accept[0]),
    .wdone_valid      (wdone_valid[0]),
    .wdone_index      (wdone_index),
    .wbus_req         (wbus_req[0]),
    .wbus_pool        (wbus_pool[0*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
    .wbus_taken       (wbus_taken[0]),
    .reg_req_valid    (reg_req_valid[0]),
    .reg_req_addr     (reg_req_addr),
    .reg_rsp_valid    (reg_rsp_valid[0]),
    .reg_rsp_data     (reg_rsp_data[0*32 +: 32]),
    .reg_err_wdone    (reg_err_wdone[0]),
    .reg_err_birsp    (reg_err_birsp[0]),
    .mc_req_valid     (mc_req_valid[0]),
    .mc_req_header    (mc_req_header[0*HEADER_WIDTH +: HEADER_WIDTH]),
    .mc_req_ready     (mc_req_ready[0]),
    .mc_rwd_header    (mc_rwd_header[0*HEADER_WIDTH +: HEADER_WIDTH]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_BASE+0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[SCAN_BASE+0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // ==========================================================================
  // Slice 1
  // ==========================================================================

  dmx_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .hdr_req_valid    (hdr_req_valid[1]),
    .hdr_req_header   (hdr_req_header[1*HEADER_WIDTH +: HEADER_WIDTH]),
    .hdr_req_older    (hdr_req_older[1]),
    .hdr_req_credit   (hdr_req_credit[1]),
    .hdr_rwd_valid    (hdr_rwd_valid[1]),
    .hdr_rwd_header   (hdr_rwd_header[1*HEADER_WIDTH +: HEADER_WIDTH]),
    .hdr_rwd_pool     (hdr_rwd_pool[1*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
    .hdr_rwd_credit   (hdr_rwd_credit[1]),
    .birsp_in_valid   (birsp_in_valid[1]),
    .birsp_in_data    (birsp_in_data[1*BIRSP_WIDTH +: BIRSP_WIDTH]),
    .birsp_in_due   (birsp_in_due[1*RWD_ORDER_WIDTH +: RWD_ORDER_WIDTH]),
    .birsp_in_credit  (birsp_in_credit[1]),
    .birsp_out_valid  (birsp_out_valid[1]),
    .birsp_out_data   (birsp_out_data[1*BIRSP_WIDTH +: BIRSP_WIDTH]),
    .birsp_out_credit (birsp_out_credit[1]),
    .snoop_valid      (snoop_valid[1]),
    .snoop_addr       (snoop_addr),
    .snoop_tag        (snoop_tag),
    .snoop_accept     (snoop_accept[1]),
    .wdone_valid      (wdone_valid[1]),
    .wdone_index      (wdone_index),
    .wbus_req         (wbus_req[1]),
    .wbus_pool        (wbus_pool[1*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
    .wbus_taken       (wbus_taken[1]),
    .reg_req_valid    (reg_req_valid[1]),
    .reg_req_addr     (reg_req_addr),
    .reg_rsp_valid    (reg_rsp_valid[1]),
    .reg_rsp_data     (reg_rsp_data[1*32 +: 32]),
    .reg_err_wdone    (reg_err_wdone[1]),
    .reg_err_birsp    (reg_err_birsp[1]),
    .mc_req_valid     (mc_req_valid[1]),
    .mc_req_header    (mc_req_header[1*HEADER_WIDTH +: HEADER_WIDTH]),
    .mc_req_ready     (mc_req_ready[1]),
    .mc_rwd_header    (mc_rwd_header[1*HEADER_WIDTH +: HEADER_WIDTH]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_BASE+1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[SCAN_BASE+1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // ==========================================================================
  // Slice 2
  // ==========================================================================

  dmx_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .hdr_req_valid    (hdr_req_valid[2]),
    .hdr_req_header   (hdr_req_header[2*HEADER_WIDTH +: HEADER_WIDTH]),
    .hdr_req_older    (hdr_req_older[2]),
    .hdr_req_credit   (hdr_req_credit[2]),
    .hdr_rwd_valid    (hdr_rwd_valid[2]),
    .hdr_rwd_header   (hdr_rwd_header[2*HEADER_WIDTH +: HEADER_WIDTH]),
    .hdr_rwd_pool     (hdr_rwd_pool[2*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
    .hdr_rwd_credit   (hdr_rwd_credit[2]),
    .birsp_in_valid   (birsp_in_valid[2]),
    .birsp_in_data    (birsp_in_data[2*BIRSP_WIDTH +: BIRSP_WIDTH]),
    .birsp_in_due   (birsp_in_due[2*RWD_ORDER_WIDTH +: RWD_ORDER_WIDTH]),
    .birsp_in_credit  (birsp_in_credit[2]),
    .birsp_out_valid  (birsp_out_valid[2]),
    .birsp_out_data   (birsp_out_data[2*BIRSP_WIDTH +: BIRSP_WIDTH]),
    .birsp_out_credit (birsp_out_credit[2]),
    .snoop_valid      (snoop_valid[2]),
    .snoop_addr       (snoop_addr),
    .snoop_tag        (snoop_tag),
    .snoop_accept     (snoop_accept[2]),
    .wdone_valid      (wdone_valid[2]),
    .wdone_index      (wdone_index),
    .wbus_req         (wbus_req[2]),
    .wbus_pool        (wbus_pool[2*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
    .wbus_taken       (wbus_taken[2]),
    .reg_req_valid    (reg_req_valid[2]),
    .reg_req_addr     (reg_req_addr),
    .reg_rsp_valid    (reg_rsp_valid[2]),
    .reg_rsp_data     (reg_rsp_data[2*32 +: 32]),
    .reg_err_wdone    (reg_err_wdone[2]),
    .reg_err_birsp    (reg_err_birsp[2]),
    .mc_req_valid     (mc_req_valid[2]),
    .mc_req_header    (mc_req_header[2*HEADER_WIDTH +: HEADER_WIDTH]),
    .mc_req_ready     (mc_req_ready[2]),
    .mc_rwd_header    (mc_rwd_header[2*HEADER_WIDTH +: HEADER_WIDTH]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_BASE+2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[SCAN_BASE+2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // ==========================================================================
  // Slice 3
  // ==========================================================================

  dmx_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n),
    .hdr_req_valid    (hdr_req_valid[3]),
    .hdr_req_header   (hdr_req_header[3*HEADER_WIDTH +: HEADER_WIDTH]),
    .hdr_req_older    (hdr_req_older[3]),
    .hdr_req_credit   (hdr_req_credit[3]),
    .hdr_rwd_valid    (hdr_rwd_valid[3]),
    .hdr_rwd_header   (hdr_rwd_header[3*HEADER_WIDTH +: HEADER_WIDTH]),
    .hdr_rwd_pool     (hdr_rwd_pool[3*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
    .hdr_rwd_credit   (hdr_rwd_credit[3]),
    .birsp_in_valid   (birsp_in_valid[3]),
    .birsp_in_data    (birsp_in_data[3*BIRSP_WIDTH +: BIRSP_WIDTH]),
    .birsp_in_due   (birsp_in_due[3*RWD_ORDER_WIDTH +: RWD_ORDER_WIDTH]),
    .birsp_in_credit  (birsp_in_credit[3]),
    .birsp_out_valid  (birsp_out_valid[3]),
    .birsp_out_data   (birsp_out_data[3*BIRSP_WIDTH +: BIRSP_WIDTH]),
    .birsp_out_credit (birsp_out_credit[3]),
    .snoop_valid      (snoop_valid[3]),
    .snoop_addr       (snoop_addr),
    .snoop_tag        (snoop_tag),
    .snoop_accept     (snoop_accept[3]),
    .wdone_valid      (wdone_valid[3]),
    .wdone_index      (wdone_index),
    .wbus_req         (wbus_req[3]),
    .wbus_pool        (wbus_pool[3*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
    .wbus_taken       (wbus_taken[3]),
    .reg_req_valid    (reg_req_valid[3]),
    .reg_req_addr     (reg_req_addr),
    .reg_rsp_valid    (reg_rsp_valid[3]),
    .reg_rsp_data     (reg_rsp_data[3*32 +: 32]),
    .reg_err_wdone    (reg_err_wdone[3]),
    .reg_err_birsp    (reg_err_birsp[3]),
    .mc_req_valid     (mc_req_valid[3]),
    .mc_req_header    (mc_req_header[3*HEADER_WIDTH +: HEADER_WIDTH]),
    .mc_req_ready     (mc_req_ready[3]),
    .mc_rwd_header    (mc_rwd_header[3*HEADER_WIDTH +: HEADER_WIDTH]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SCAN_BASE+3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[SCAN_BASE+3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
