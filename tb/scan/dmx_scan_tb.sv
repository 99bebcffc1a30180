// ============================================================================
// dmx_scan_tb.sv
// Scan shift testbench of the dmx_top netlist
// ============================================================================

`timescale 1ns / 1ps

module dmx_scan_tb;
  import dmx_pkg::*;

  // Chain table written by scan_chains.tcl
  `include "scan_chains.svh"

  // The last SNAPSHOTS shifts read every flop. Twelve or more consecutive
  // bits of the 11-bit LFSR sequence place a flop at exactly one position and
  // polarity, so a flop listed out of place always mismatches.
  localparam int  SNAPSHOTS = 16;
  localparam int  MARGIN    = 32;
  localparam int  SHIFTS    = LONGEST + SNAPSHOTS + MARGIN;
  localparam time PERIOD    = 10ns;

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
  // Patterns and results
  // ==========================================================================

  logic [SHIFTS-1:0] shifted_in [CHAINS];
  logic [SHIFTS:0]   seen_out   [CHAINS];
  logic [10:0]       lfsr       [CHAINS];
  int                out_errors [CHAINS];
  int                flop_errors;
  int                shifts;

  // State of the flop at a position after the current number of shifts
  task automatic check_flop(input int chain, input int position, input logic inverted,
                            input logic qn, input string name);
    logic expected;
    begin
      expected = ~(shifted_in[chain][shifts - 1 - position] ^ inverted);
      if (qn !== expected) begin
        flop_errors++;
        if (flop_errors <= 20)
          $display("FAIL: after %0d shifts, scan_in[%0d] position %0d (%s) has QN %b, expected %b",
                   shifts, chain, position, name, qn, expected);
      end
    end
  endtask

  // Delay and polarity at which the scan output repeats the input, or -1
  task automatic measure_delay(input int chain, output int delay, output logic inverted);
    int   trial;
    int   count;
    logic match_true;
    logic match_inverted;
    begin
      delay    = -1;
      inverted = 1'b0;
      for (trial = 1; trial <= SHIFTS - SNAPSHOTS; trial++) begin
        match_true     = 1'b1;
        match_inverted = 1'b1;
        for (count = trial; count <= SHIFTS; count++) begin
          if (seen_out[chain][count] !== shifted_in[chain][count - trial])
            match_true = 1'b0;
          if (seen_out[chain][count] !== ~shifted_in[chain][count - trial])
            match_inverted = 1'b0;
        end
        if (delay < 0 && (match_true || match_inverted)) begin
          delay    = trial;
          inverted = match_inverted;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int    chain;
    int    length;
    int    delay;
    int    failed_chains;
    logic  inverted;
    logic  expected;
    string polarity;

    clk               = 1'b0;
    rst_n             = 1'b1;
    scan_en           = 1'b1;
    scan_in           = '0;
    link_slot_data    = '0;
    link_slot_valid   = '0;
    mc_req_ready      = '0;
    mc_rwd_ready      = '0;
    ce_birsp_ready    = 1'b0;
    ce_conflict_ready = 1'b0;
    ce_snoop_valid    = 1'b0;
    ce_snoop_addr     = '0;
    ce_snoop_tag      = '0;
    ce_wdone_valid    = 1'b0;
    ce_wdone_slice    = '0;
    ce_wdone_index    = '0;
    ce_cfg_req_valid  = 1'b0;
    ce_cfg_req_write  = 1'b0;
    ce_cfg_req_addr   = '0;
    ce_cfg_req_wdata  = '0;
    ce_cfg_rsp_ready  = 1'b0;
    flop_errors       = 0;
    shifts            = 0;

    // Every chain starts the sequence at its own phase
    for (chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 11'(37 * chain + 1);
      out_errors[chain] = 0;
    end

    $display("Shifting %0d chains (%0d flops, longest %0d) for %0d cycles",
             CHAINS, FLOPS, LONGEST, SHIFTS);
    if (CHAINS != SCAN_CHAINS)
      $display("FAIL: the chain lists give %0d chains, the ports have %0d", CHAINS, SCAN_CHAINS);

    while (shifts < SHIFTS) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain]            = lfsr[chain][10];
        shifted_in[chain][shifts] = lfsr[chain][10];
        lfsr[chain]               = {lfsr[chain][9:0], lfsr[chain][10] ^ lfsr[chain][8]};
      end

      #(PERIOD / 4);
      clk = 1'b1;
      shifts++;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 4);

      // Scan outputs repeat scan_in after exactly the chain length
      for (chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        seen_out[chain][shifts] = scan_out[chain];
        if (shifts >= length) begin
          expected = shifted_in[chain][shifts - length];
          if (scan_out[chain] !== expected)
            out_errors[chain]++;
        end
      end

      if (shifts > SHIFTS - SNAPSHOTS)
        check_flops;
    end

    // ========================================================================
    // Results
    // ========================================================================

    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (out_errors[chain] == 0) begin
        $display("scan_out[%0d] %-18s %4d flops, true after %0d shifts",
                 chain, chain_label(chain), length, length);
      end else begin
        failed_chains++;
        measure_delay(chain, delay, inverted);
        polarity = inverted ? "inverted" : "true";
        if (delay < 0)
          $display("FAIL: scan_out[%0d] %-18s %4d flops, %0d of %0d bits wrong, at no delay",
                   chain, chain_label(chain), length, out_errors[chain], SHIFTS - length + 1);
        else
          $display("FAIL: scan_out[%0d] %-18s %4d flops, %s after %0d shifts",
                   chain, chain_label(chain), length, polarity, delay);
      end
    end

    if (flop_errors > 0)
      $display("FAIL: %0d flop states differ from the chain list in the last %0d shifts",
               flop_errors, SNAPSHOTS);

    if (failed_chains == 0 && flop_errors == 0 && CHAINS == SCAN_CHAINS)
      $display("SCAN PASS: %0d chains, %0d flops, longest %0d, %0d shifts",
               CHAINS, FLOPS, LONGEST, SHIFTS);
    else
      $display("SCAN FAIL: %0d of %0d chains wrong at the output, %0d flop states wrong",
               failed_chains, CHAINS, flop_errors);
    $finish;
  end

endmodule
