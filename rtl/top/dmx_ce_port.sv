// ============================================================================
// dmx_ce_port.sv
// BIRsp merge, snoop handshake and write-done routing
// ============================================================================

module dmx_ce_port
  import dmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          enable_next,

  // BIRsp from the slices
  input  logic [SLICES-1:0]             birsp_out_valid,
  input  logic [SLICES*BIRSP_WIDTH-1:0] birsp_out_data,
  output logic [SLICES-1:0]             birsp_out_credit,
  output logic                          ce_birsp_valid,
  input  logic                          ce_birsp_ready,
  output logic [BIRSP_WIDTH-1:0]        ce_birsp_data,

  // Snoop
  input  logic                          ce_snoop_valid,
  output logic                          ce_snoop_ready,
  input  logic [LINE_ADDR_WIDTH-1:0]    ce_snoop_addr,
  input  logic [BITAG_WIDTH-1:0]        ce_snoop_tag,
  output logic [SLICES-1:0]             snoop_valid,
  output logic [SLICE_ADDR_WIDTH-1:0]   snoop_addr,
  output logic [BITAG_WIDTH-1:0]        snoop_tag,
  input  logic [SLICES-1:0]             snoop_accept,
  output logic                          snoop_error,

  // Write-done
  input  logic                          ce_wdone_valid,
  input  logic [1:0]                    ce_wdone_slice,
  input  logic [CT_INDEX_WIDTH-1:0]     ce_wdone_index,
  output logic [SLICES-1:0]             wdone_valid,
  output logic [CT_INDEX_WIDTH-1:0]     wdone_index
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

  localparam int DEPTH = BIRSP_OUT_DEPTH;

  // ==========================================================================
  // Enable
  // ==========================================================================

  // Own copy of the control register's enable
  logic enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable_next;
    end
  end

  // ==========================================================================
  // BIRsp buffers
  // ==========================================================================

  logic [SLICES-1:0]      buffered;
  logic [SLICES-1:0]      pick;
  logic [BIRSP_WIDTH-1:0] buffer_head [SLICES];
  logic [1:0]             last;

  for (genvar target = 0; target < SLICES; target++) begin : g_buffer
    logic [1:0]             write_ptr;
    logic [1:0]             read_ptr;
    logic [2:0]             count;
    logic [BIRSP_WIDTH-1:0] entry [DEPTH];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      dmx_gated_reg #(
        .WIDTH (BIRSP_WIDTH)
      ) u_entry (
        .clk     (clk),
        .enable  (birsp_out_valid[target] & (write_ptr == 2'(slot))),
        .scan_en (scan_en),
        .d       (birsp_out_data[target*BIRSP_WIDTH +: BIRSP_WIDTH]),
        .q       (entry[slot])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr                <= 2'd0;
        read_ptr                 <= 2'd0;
        count                    <= 3'd0;
        birsp_out_credit[target] <= 1'b0;
      end else begin
        write_ptr                <= write_ptr + 2'(birsp_out_valid[target]);
        read_ptr                 <= read_ptr + 2'(pick[target]);
        count                    <= count + {2'd0, birsp_out_valid[target]} - {2'd0, pick[target]};
        birsp_out_credit[target] <= pick[target];
      end
    end

    assign buffered[target]    = (count != 3'd0);
    assign buffer_head[target] = entry[read_ptr];

    always @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (!(birsp_out_valid[target] && count == 3'(DEPTH))) else $error("BIRsp buffer overflow");
      end
    end
  end

  // Round-robin merge into a pair of output registers. The pick waits on
  // the pair's room, known from registers, so ce_birsp_ready reaches only
  // the pair's select, valid and taken flops.
  logic out_room;

  always_comb begin
    logic [1:0] candidate;
    pick = '0;
    for (int step = 1; step <= SLICES; step++) begin
      candidate = last + 2'(step);
      if (out_room && buffered[candidate] && pick == '0) begin
        pick[candidate] = 1'b1;
      end
    end
  end

  logic [BIRSP_WIDTH-1:0] merged;

  always_comb begin
    merged = '0;
    for (int target = 0; target < SLICES; target++) begin
      merged = merged | ({BIRSP_WIDTH{pick[target]}} & buffer_head[target]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else begin
      for (int target = 0; target < SLICES; target++) begin
        if (pick[target]) begin
          last <= 2'(target);
        end
      end
    end
  end

  // Two output registers take turns, the select is a register, and an
  // emptied register is refilled in the next cycle
  logic [1:0]             out_count;
  logic [1:0]             out_present;
  logic [1:0]             out_filled;
  logic                   out_fill;
  logic                   out_select;
  logic                   out_left;
  logic                   out_taken;
  logic                   out_push;
  logic [BIRSP_WIDTH-1:0] out_first;
  logic [BIRSP_WIDTH-1:0] out_second;

  assign out_push    = |pick;
  assign out_taken   = ce_birsp_valid & ce_birsp_ready;
  assign out_present = out_count - {1'b0, out_left};
  assign out_filled  = out_present + {1'b0, out_push};
  assign out_room    = (out_present != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count      <= 2'd0;
      out_fill       <= 1'b0;
      out_select     <= 1'b0;
      out_left       <= 1'b0;
      ce_birsp_valid <= 1'b0;
    end else begin
      out_count      <= out_filled;
      out_fill       <= out_fill ^ out_push;
      out_select     <= out_select ^ out_taken;
      out_left       <= out_taken;
      ce_birsp_valid <= out_taken ? (out_filled == 2'd2) : (out_filled != 2'd0);
    end
  end

  dmx_gated_reg #(
    .WIDTH (BIRSP_WIDTH)
  ) u_first (
    .clk     (clk),
    .enable  (out_push & ~out_fill),
    .scan_en (scan_en),
    .d       (merged),
    .q       (out_first)
  );

  dmx_gated_reg #(
    .WIDTH (BIRSP_WIDTH)
  ) u_second (
    .clk     (clk),
    .enable  (out_push & out_fill),
    .scan_en (scan_en),
    .d       (merged),
    .q       (out_second)
  );

  assign ce_birsp_data = out_select ? out_second : out_first;

  // ==========================================================================
  // Snoop
  // ==========================================================================

  typedef enum logic [3:0] {
    SNOOP_IDLE  = 4'b0001,
    SNOOP_CHECK = 4'b0010,
    SNOOP_WAIT  = 4'b0100,
    SNOOP_DONE  = 4'b1000
  } snoop_state_t;

  snoop_state_t                snoop_state;
  logic                        capture;
  logic [LINE_ADDR_WIDTH-1:0]  held_addr;
  logic [BITAG_WIDTH-1:0]      held_tag;
  logic [1:0]                  held_slice;
  logic                        tag_match;

  // The request is sampled only in idle. After the ready pulse the port
  // already shows the next snoop, so the done state returns straight to idle.
  assign capture    = (snoop_state == SNOOP_IDLE) & ce_snoop_valid & enabled;
  assign held_slice = held_addr[1:0];
  assign tag_match  = (held_tag[1:0] == held_addr[1:0]);

  dmx_gated_reg #(
    .WIDTH (LINE_ADDR_WIDTH + BITAG_WIDTH)
  ) u_snoop (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .d       ({ce_snoop_tag, ce_snoop_addr}),
    .q       ({held_tag, held_addr})
  );

  assign snoop_addr = held_addr[LINE_ADDR_WIDTH-1:2];
  assign snoop_tag  = held_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_state    <= SNOOP_IDLE;
      snoop_valid    <= '0;
      ce_snoop_ready <= 1'b0;
      snoop_error    <= 1'b0;
    end else begin
      snoop_valid    <= '0;
      ce_snoop_ready <= 1'b0;
      snoop_error    <= 1'b0;
      case (snoop_state)
        SNOOP_IDLE: begin
          if (capture) begin
            snoop_state <= SNOOP_CHECK;
          end
        end
        SNOOP_CHECK: begin
          if (tag_match) begin
            snoop_valid[held_slice] <= 1'b1;
            snoop_state             <= SNOOP_WAIT;
          end else begin
            ce_snoop_ready <= 1'b1;
            snoop_error    <= 1'b1;
            snoop_state    <= SNOOP_DONE;
          end
        end
        SNOOP_WAIT: begin
          if (snoop_accept[held_slice]) begin
            ce_snoop_ready <= 1'b1;
            snoop_state    <= SNOOP_DONE;
          end
        end
        default: begin
          snoop_state <= SNOOP_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Write-done
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wdone_valid <= '0;
    end else begin
      for (int target = 0; target < SLICES; target++) begin
        wdone_valid[target] <= ce_wdone_valid & enabled & (ce_wdone_slice == 2'(target));
      end
    end
  end

  always_ff @(posedge clk) begin
    wdone_index <= ce_wdone_index;
  end

endmodule
