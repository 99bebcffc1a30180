// ============================================================================
// dmx_reset_x_tb.sv
// Four-state reset testbench of dmx_top, RTL or netlist
// ============================================================================

`timescale 1ns / 1ps

module dmx_reset_x_tb;
  import dmx_pkg::*;

  localparam time PERIOD = 10ns;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                          clk;
  logic                          rst_n;
  logic [SLOTS*HEADER_WIDTH-1:0] link_slot_data;
  logic [SLOTS-1:0]              link_slot_valid;
  logic [2:0]                    link_credit_req;
  logic [2:0]                    link_credit_rwd;
  logic [2:0]                    link_credit_birsp;
  logic [2:0]                    link_credit_conflict;
  logic [SLICES-1:0]             mc_req_valid;
  logic [SLICES-1:0]             mc_req_ready;
  logic [HEADER_WIDTH-1:0]       mc_req_header [SLICES];
  logic [SLICES-1:0]             mc_rwd_valid;
  logic [SLICES-1:0]             mc_rwd_ready;
  logic [HEADER_WIDTH-1:0]       mc_rwd_header [SLICES];
  logic [LINE_WIDTH-1:0]         mc_wdata;
  logic [1:0]                    mc_wdata_slice;
  logic                          ce_birsp_valid;
  logic                          ce_birsp_ready;
  logic [BIRSP_WIDTH-1:0]        ce_birsp_data;
  logic                          ce_conflict_valid;
  logic                          ce_conflict_ready;
  logic [LINE_ADDR_WIDTH-1:0]    ce_conflict_addr;
  logic [HOST_TAG_WIDTH-1:0]     ce_conflict_tag;
  logic                          ce_snoop_valid;
  logic                          ce_snoop_ready;
  logic [LINE_ADDR_WIDTH-1:0]    ce_snoop_addr;
  logic [BITAG_WIDTH-1:0]        ce_snoop_tag;
  logic                          ce_wdone_valid;
  logic [1:0]                    ce_wdone_slice;
  logic [CT_INDEX_WIDTH-1:0]     ce_wdone_index;
  logic                          ce_cfg_req_valid;
  logic                          ce_cfg_req_ready;
  logic                          ce_cfg_req_write;
  logic [11:0]                   ce_cfg_req_addr;
  logic [31:0]                   ce_cfg_req_wdata;
  logic                          ce_cfg_rsp_valid;
  logic                          ce_cfg_rsp_ready;
  logic [31:0]                   ce_cfg_rsp_data;
  logic                          ce_cfg_rsp_error;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;

  dmx_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_slot_data       (link_slot_data),
    .link_slot_valid      (link_slot_valid),
    .link_credit_req      (link_credit_req),
    .link_credit_rwd      (link_credit_rwd),
    .link_credit_birsp    (link_credit_birsp),
    .link_credit_conflict (link_credit_conflict),
    .mc0_req_valid        (mc_req_valid[0]),
    .mc0_req_ready        (mc_req_ready[0]),
    .mc0_req_header       (mc_req_header[0]),
    .mc0_rwd_valid        (mc_rwd_valid[0]),
    .mc0_rwd_ready        (mc_rwd_ready[0]),
    .mc0_rwd_header       (mc_rwd_header[0]),
    .mc1_req_valid        (mc_req_valid[1]),
    .mc1_req_ready        (mc_req_ready[1]),
    .mc1_req_header       (mc_req_header[1]),
    .mc1_rwd_valid        (mc_rwd_valid[1]),
    .mc1_rwd_ready        (mc_rwd_ready[1]),
    .mc1_rwd_header       (mc_rwd_header[1]),
    .mc2_req_valid        (mc_req_valid[2]),
    .mc2_req_ready        (mc_req_ready[2]),
    .mc2_req_header       (mc_req_header[2]),
    .mc2_rwd_valid        (mc_rwd_valid[2]),
    .mc2_rwd_ready        (mc_rwd_ready[2]),
    .mc2_rwd_header       (mc_rwd_header[2]),
    .mc3_req_valid        (mc_req_valid[3]),
    .mc3_req_ready        (mc_req_ready[3]),
    .mc3_req_header       (mc_req_header[3]),
    .mc3_rwd_valid        (mc_rwd_valid[3]),
    .mc3_rwd_ready        (mc_rwd_ready[3]),
    .mc3_rwd_header       (mc_rwd_header[3]),
    .mc_wdata             (mc_wdata),
    .mc_wdata_slice       (mc_wdata_slice),
    .ce_birsp_valid       (ce_birsp_valid),
    .ce_birsp_ready       (ce_birsp_ready),
    .ce_birsp_data        (ce_birsp_data),
    .ce_conflict_valid    (ce_conflict_valid),
    .ce_conflict_ready    (ce_conflict_ready),
    .ce_conflict_addr     (ce_conflict_addr),
    .ce_conflict_tag      (ce_conflict_tag),
    .ce_snoop_valid       (ce_snoop_valid),
    .ce_snoop_ready       (ce_snoop_ready),
    .ce_snoop_addr        (ce_snoop_addr),
    .ce_snoop_tag         (ce_snoop_tag),
    .ce_wdone_valid       (ce_wdone_valid),
    .ce_wdone_slice       (ce_wdone_slice),
    .ce_wdone_index       (ce_wdone_index),
    .ce_cfg_req_valid     (ce_cfg_req_valid),
    .ce_cfg_req_ready     (ce_cfg_req_ready),
    .ce_cfg_req_write     (ce_cfg_req_write),
    .ce_cfg_req_addr      (ce_cfg_req_addr),
    .ce_cfg_req_wdata     (ce_cfg_req_wdata),
    .ce_cfg_rsp_valid     (ce_cfg_rsp_valid),
    .ce_cfg_rsp_ready     (ce_cfg_rsp_ready),
    .ce_cfg_rsp_data      (ce_cfg_rsp_data),
    .ce_cfg_rsp_error     (ce_cfg_rsp_error),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Valid, ready and credit outputs of the top, low while in reset
  localparam int TOP_CONTROLS = 25;

  wire [TOP_CONTROLS-1:0] top_handshake = {
    link_credit_req, link_credit_rwd, link_credit_birsp, link_credit_conflict,
    mc_req_valid, mc_rwd_valid,
    ce_birsp_valid, ce_conflict_valid, ce_snoop_ready, ce_cfg_req_ready, ce_cfg_rsp_valid
  };

  function automatic string top_name(input int index);
    begin
      case (index)
        24: top_name = "link_credit_req[2]";
        23: top_name = "link_credit_req[1]";
        22: top_name = "link_credit_req[0]";
        21: top_name = "link_credit_rwd[2]";
        20: top_name = "link_credit_rwd[1]";
        19: top_name = "link_credit_rwd[0]";
        18: top_name = "link_credit_birsp[2]";
        17: top_name = "link_credit_birsp[1]";
        16: top_name = "link_credit_birsp[0]";
        15: top_name = "link_credit_conflict[2]";
        14: top_name = "link_credit_conflict[1]";
        13: top_name = "link_credit_conflict[0]";
        12: top_name = "mc3_req_valid";
        11: top_name = "mc2_req_valid";
        10: top_name = "mc1_req_valid";
         9: top_name = "mc0_req_valid";
         8: top_name = "mc3_rwd_valid";
         7: top_name = "mc2_rwd_valid";
         6: top_name = "mc1_rwd_valid";
         5: top_name = "mc0_rwd_valid";
         4: top_name = "ce_birsp_valid";
         3: top_name = "ce_conflict_valid";
         2: top_name = "ce_snoop_ready";
         1: top_name = "ce_cfg_req_ready";
         0: top_name = "ce_cfg_rsp_valid";
        default: top_name = "";
      endcase
    end
  endfunction

  // Control outputs of each slice, error flags included
  `define DMX_SLICE_CONTROL(N) { \
    dut.u_slice``N.hdr_req_credit, dut.u_slice``N.hdr_rwd_credit, \
    dut.u_slice``N.birsp_in_credit, dut.u_slice``N.birsp_out_valid, \
    dut.u_slice``N.snoop_accept, dut.u_slice``N.wbus_req, \
    dut.u_slice``N.reg_rsp_valid, dut.u_slice``N.mc_req_valid, \
    dut.u_slice``N.reg_err_wdone, dut.u_slice``N.reg_err_birsp }

  localparam int SLICE_CONTROLS = 10;

  function automatic string slice_name(input int index);
    begin
      case (index)
         9: slice_name = "hdr_req_credit";
         8: slice_name = "hdr_rwd_credit";
         7: slice_name = "birsp_in_credit";
         6: slice_name = "birsp_out_valid";
         5: slice_name = "snoop_accept";
         4: slice_name = "wbus_req";
         3: slice_name = "reg_rsp_valid";
         2: slice_name = "mc_req_valid";
         1: slice_name = "reg_err_wdone";
         0: slice_name = "reg_err_birsp";
        default: slice_name = "";
      endcase
    end
  endfunction

  wire [SLICE_CONTROLS-1:0] slice_control [SLICES];

  assign slice_control[0] = `DMX_SLICE_CONTROL(0);
  assign slice_control[1] = `DMX_SLICE_CONTROL(1);
  assign slice_control[2] = `DMX_SLICE_CONTROL(2);
  assign slice_control[3] = `DMX_SLICE_CONTROL(3);

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [TOP_CONTROLS-1:0]   top_failed;
  logic [SLICE_CONTROLS-1:0] slice_failed [SLICES];
  logic                      error_failed;
  int                        edges;
  int                        release_edge;
  int                        checked_cycles;
  int                        errors;
  int                        credits [4];
  bit                        data_unknown;

  task automatic report(input string message);
    begin
      errors++;
      if (errors <= 20)
        $display("FAIL: after edge %0d: %s", edges, message);
    end
  endtask

  // Sampled in the middle of the cycle after each edge. The block is in
  // reset from the second edge after rst_n is sampled low (edge 3 here)
  // until the second edge after it is sampled high.
  task automatic check_outputs;
    int                       bit_index;
    int                       slice;
    logic [SLICE_CONTROLS-1:0] controls;
    begin
      if (edges >= 3) begin
        checked_cycles++;
        for (bit_index = 0; bit_index < TOP_CONTROLS; bit_index++) begin
          if ($isunknown(top_handshake[bit_index])) begin
            top_failed[bit_index] = 1'b1;
            report($sformatf("%s is %b", top_name(bit_index),
                             top_handshake[bit_index]));
          end else if (top_handshake[bit_index] && edges <= release_edge + 1) begin
            top_failed[bit_index] = 1'b1;
            report($sformatf("%s is high in reset", top_name(bit_index)));
          end
        end
        if ($isunknown(ce_cfg_rsp_error)) begin
          error_failed = 1'b1;
          report($sformatf("ce_cfg_rsp_error is %b", ce_cfg_rsp_error));
        end
        for (slice = 0; slice < SLICES; slice++) begin
          controls = slice_control[slice];
          for (bit_index = 0; bit_index < SLICE_CONTROLS; bit_index++)
            if ($isunknown(controls[bit_index])) begin
              slice_failed[slice][bit_index] = 1'b1;
              report($sformatf("u_slice%0d.%s is %b", slice, slice_name(bit_index),
                               controls[bit_index]));
            end
        end
        if (!$isunknown({link_credit_req, link_credit_rwd, link_credit_birsp, link_credit_conflict})) begin
          credits[0] += link_credit_req;
          credits[1] += link_credit_rwd;
          credits[2] += link_credit_birsp;
          credits[3] += link_credit_conflict;
        end
      end
    end
  endtask

  task automatic cycle;
    begin
      #(PERIOD / 2);
      clk = 1'b1;
      edges++;
      #(PERIOD / 4);
      check_outputs;
      #(PERIOD / 4);
      clk = 1'b0;
    end
  endtask

  // Idle values. Data inputs may be left unknown to show that no control
  // output depends on them while their valid is low.
  task automatic idle_inputs;
    begin
      link_slot_valid   = '0;
      ce_snoop_valid    = 1'b0;
      ce_wdone_valid    = 1'b0;
      ce_cfg_req_valid  = 1'b0;
      mc_req_ready      = '1;
      mc_rwd_ready      = '1;
      ce_birsp_ready    = 1'b1;
      ce_conflict_ready = 1'b1;
      ce_cfg_rsp_ready  = 1'b1;
      scan_en           = 1'b0;
      scan_in           = '0;
      if (data_unknown) begin
        link_slot_data   = 'x;
        ce_snoop_addr    = 'x;
        ce_snoop_tag     = 'x;
        ce_wdone_slice   = 'x;
        ce_wdone_index   = 'x;
        ce_cfg_req_write = 1'bx;
        ce_cfg_req_addr  = 'x;
        ce_cfg_req_wdata = 'x;
      end else begin
        link_slot_data   = '0;
        ce_snoop_addr    = '0;
        ce_snoop_tag     = '0;
        ce_wdone_slice   = '0;
        ce_wdone_index   = '0;
        ce_cfg_req_write = 1'b0;
        ce_cfg_req_addr  = '0;
        ce_cfg_req_wdata = '0;
      end
    end
  endtask

  // One register access through the CE port
  task automatic register_access(input logic write, input logic [11:0] address,
                                 input logic [31:0] data);
    int waited;
    begin
      ce_cfg_req_valid = 1'b1;
      ce_cfg_req_write = write;
      ce_cfg_req_addr  = address;
      ce_cfg_req_wdata = data;
      waited = 0;
      while (ce_cfg_req_ready !== 1'b1 && waited < 50) begin
        cycle;
        waited++;
      end
      cycle;
      idle_inputs;
      waited = 0;
      while (ce_cfg_rsp_valid !== 1'b1 && waited < 50) begin
        cycle;
        waited++;
      end
      if (waited == 50)
        report($sformatf("no response to the access of 0x%03h", address));
      else
        $display("Register 0x%03h %s: data %h, error %b", address, write ? "write" : "read",
                 ce_cfg_rsp_data, ce_cfg_rsp_error);
      cycle;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int reset_cycles;
    int idle_cycles;
    int slice;
    int bit_index;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 64;
    data_unknown = $test$plusargs("idle_data_x");

    clk            = 1'b0;
    rst_n          = 1'b0;
    edges          = 0;
    errors         = 0;
    checked_cycles = 0;
    credits        = '{0, 0, 0, 0};
    top_failed     = '0;
    error_failed   = 1'b0;
    for (slice = 0; slice < SLICES; slice++)
      slice_failed[slice] = '0;
    release_edge   = reset_cycles + 1;
    idle_inputs;

    $display("Reset low for %0d edges, idle data %s", reset_cycles, data_unknown ? "X" : "0");

    // Reset, then idle inputs
    repeat (reset_cycles)
      cycle;
    rst_n = 1'b1;
    repeat (idle_cycles)
      cycle;

    // Enable, then read the status of the top and of each slice
    register_access(1'b1, 12'h000, 32'h1);
    register_access(1'b0, 12'h004, 32'h0);
    for (slice = 0; slice < SLICES; slice++)
      register_access(1'b0, 12'(12'h100 + 12'h40 * slice + 12'h14), 32'h0);
    repeat (idle_cycles)
      cycle;

    $display("Credits returned after enable: request %0d, RwD %0d, BIRsp %0d, BIConflict %0d",
             credits[0], credits[1], credits[2], credits[3]);

    // Every output that failed at least once
    for (bit_index = TOP_CONTROLS - 1; bit_index >= 0; bit_index--)
      if (top_failed[bit_index])
        $display("FAIL: %s", top_name(bit_index));
    if (error_failed)
      $display("FAIL: ce_cfg_rsp_error");
    for (slice = 0; slice < SLICES; slice++)
      for (bit_index = SLICE_CONTROLS - 1; bit_index >= 0; bit_index--)
        if (slice_failed[slice][bit_index])
          $display("FAIL: u_slice%0d.%s", slice, slice_name(bit_index));

    if (errors == 0)
      $display("RESET-X PASS: %0d cycles checked, %0d control outputs of dmx_top and %0d of each slice known",
               checked_cycles, TOP_CONTROLS + 1, SLICE_CONTROLS);
    else
      $display("RESET-X FAIL: %0d unknown or wrong control outputs in %0d cycles", errors, checked_cycles);
    $finish;
  end

endmodule
