// ============================================================================
// dmx_registers.sv
// Configuration registers, error log and slice register access
// ============================================================================

module dmx_registers
  import dmx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Coherence-engine register port
  input  logic                     ce_cfg_req_valid,
  output logic                     ce_cfg_req_ready,
  input  logic                     ce_cfg_req_write,
  input  logic [11:0]              ce_cfg_req_addr,
  input  logic [31:0]              ce_cfg_req_wdata,
  output logic                     ce_cfg_rsp_valid,
  input  logic                     ce_cfg_rsp_ready,
  output logic [31:0]              ce_cfg_rsp_data,
  output logic                     ce_cfg_rsp_error,

  output logic                     enable_next,

  // Status sources
  input  logic [5:0]               req_count,
  input  logic [3:0]               rwd_count,
  input  logic [3:0]               birsp_count,
  input  logic [3:0]               conflict_count,
  input  logic [7:0]               pool_free,
  input  logic [SLICES*5-1:0]      slice_lines,

  // Error events of this cycle
  input  logic [2:0]               err_type,
  input  logic [2:0]               err_req_overflow,
  input  logic                     err_rwd_overflow,
  input  logic [2:0]               err_birsp_overflow,
  input  logic [2:0]               err_conflict_overflow,
  input  logic                     err_snoop,
  input  logic [SLICES-1:0]        err_wdone,
  input  logic [SLICES-1:0]        err_birsp,

  // Slice register buses
  output logic [SLICES-1:0]        reg_req_valid,
  output logic [2:0]               reg_req_addr,
  input  logic [SLICES-1:0]        reg_rsp_valid,
  input  logic [SLICES*32-1:0]     reg_rsp_data
);

  // Register offsets
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_ERROR       = 12'h008;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_POOL        = 12'h010;
  localparam logic [11:0] ADDR_SLICE_LINES = 12'h020;

  // ==========================================================================
  // Error log
  // ==========================================================================

  // Events are registered first, then summed, to keep the slice pins and
  // the decoder off the counter's adder.
  logic [2:0]        event_type;
  logic [2:0]        event_req;
  logic              event_rwd;
  logic [2:0]        event_birsp;
  logic [2:0]        event_conflict;
  logic              event_snoop;
  logic [SLICES-1:0] event_wdone;
  logic [SLICES-1:0] event_unmatched;
  logic [7:0]        error_set;
  logic [4:0]        error_events;
  logic [7:0]        error_bits;
  logic [15:0]       error_count;
  logic [16:0]       error_sum;
  logic [7:0]        error_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_type      <= '0;
      event_req       <= '0;
      event_rwd       <= 1'b0;
      event_birsp     <= '0;
      event_conflict  <= '0;
      event_snoop     <= 1'b0;
      event_wdone     <= '0;
      event_unmatched <= '0;
    end else begin
      event_type      <= err_type;
      event_req       <= err_req_overflow;
      event_rwd       <= err_rwd_overflow;
      event_birsp     <= err_birsp_overflow;
      event_conflict  <= err_conflict_overflow;
      event_snoop     <= err_snoop;
      event_wdone     <= err_wdone;
      event_unmatched <= err_birsp;
    end
  end

  always_comb begin
    error_set[ERR_SLOT_TYPE]         = (event_type != 3'd0);
    error_set[ERR_REQ_OVERFLOW]      = (event_req != 3'd0);
    error_set[ERR_RWD_OVERFLOW]      = event_rwd;
    error_set[ERR_BIRSP_OVERFLOW]    = (event_birsp != 3'd0);
    error_set[ERR_CONFLICT_OVERFLOW] = (event_conflict != 3'd0);
    error_set[ERR_SNOOP_TAG]         = event_snoop;
    error_set[ERR_WDONE_UNMATCHED]   = |event_wdone;
    error_set[ERR_BIRSP_UNMATCHED]   = |event_unmatched;
    error_events = {2'd0, event_type} + {2'd0, event_req} + {4'd0, event_rwd} + {2'd0, event_birsp} + {2'd0, event_conflict} + {4'd0, event_snoop};
    for (int target = 0; target < SLICES; target++) begin
      error_events = error_events + {4'd0, event_wdone[target]} + {4'd0, event_unmatched[target]};
    end
    error_sum = {1'b0, error_count} + {12'd0, error_events};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits  <= '0;
      error_count <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
      if (error_sum[16]) begin
        error_count <= 16'hFFFF;
      end else begin
        error_count <= error_sum[15:0];
      end
    end
  end

  // ==========================================================================
  // Request handling
  // ==========================================================================

  typedef enum logic [3:0] {
    CFG_IDLE  = 4'b0001,
    CFG_EXEC  = 4'b0010,
    CFG_SLICE = 4'b0100,
    CFG_RESP  = 4'b1000
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        enabled;
  logic        take;
  logic        held_write;
  logic [11:0] held_addr;
  logic [7:0]  held_wdata;
  logic        unused_request;

  assign take = ce_cfg_req_valid & ce_cfg_req_ready;

  // No register holds more than eight writable bits, and the byte offset
  // within a word is ignored
  assign unused_request = &{1'b0, ce_cfg_req_addr[1:0], ce_cfg_req_wdata[31:8]};

  dmx_gated_reg #(
    .WIDTH (1 + 12 + 8)
  ) u_request (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .d       ({ce_cfg_req_write, ce_cfg_req_addr[11:2], 2'b00, ce_cfg_req_wdata[7:0]}),
    .q       ({held_write, held_addr, held_wdata})
  );

  // Address decode
  logic        slice_space;
  logic        slice_mapped;
  logic [1:0]  slice_target;
  logic        top_mapped;
  logic [31:0] top_data;

  assign slice_space  = (held_addr[11:8] == 4'h1);
  assign slice_mapped = slice_space & ~held_addr[5];
  assign slice_target = held_addr[7:6];

  always_comb begin
    top_mapped = 1'b1;
    top_data   = '0;
    case (held_addr)
      ADDR_CTRL: begin
        top_data  = {31'd0, enabled};
      end
      ADDR_STATUS: begin
        top_data = {enabled, 3'd0, conflict_count, 4'd0, birsp_count, 4'd0, rwd_count, 2'd0, req_count};
      end
      ADDR_ERROR: begin
        top_data  = {24'd0, error_bits};
      end
      ADDR_ERROR_COUNT: begin
        top_data = {16'd0, error_count};
      end
      ADDR_POOL: begin
        top_data = {24'd0, pool_free};
      end
      ADDR_SLICE_LINES: begin
        for (int target = 0; target < SLICES; target++) begin
          top_data[target*8 +: 8] = {3'd0, slice_lines[target*5 +: 5]};
        end
      end
      default: begin
        top_mapped = 1'b0;
      end
    endcase
  end

  // Response data, loaded once per request
  logic        rsp_load;
  logic [31:0] rsp_next;
  logic [31:0] slice_data;

  always_comb begin
    slice_data = '0;
    for (int target = 0; target < SLICES; target++) begin
      if (reg_rsp_valid[target]) begin
        slice_data = slice_data | reg_rsp_data[target*32 +: 32];
      end
    end
  end

  always_comb begin
    rsp_load = 1'b0;
    rsp_next = '0;
    if (cfg_state == CFG_EXEC) begin
      rsp_load = ~(slice_mapped & ~held_write);
      if (top_mapped && !held_write) begin
        rsp_next = top_data;
      end
    end else if (cfg_state == CFG_SLICE) begin
      rsp_load = reg_rsp_valid[slice_target];
      rsp_next = slice_data;
    end
  end

  dmx_gated_reg #(
    .WIDTH (32)
  ) u_response (
    .clk     (clk),
    .enable  (rsp_load),
    .scan_en (scan_en),
    .d       (rsp_next),
    .q       (ce_cfg_rsp_data)
  );

  // Writes to the top registers take effect in the execute cycle
  assign error_clear = (cfg_state == CFG_EXEC && held_write && held_addr == ADDR_ERROR) ? held_wdata : 8'd0;

  // Every unit that reads the enable keeps its own copy, loaded from this
  // next state on the same edge, so that no one flop drives the link
  // receiver, the CE port and the credit counters from across the column.
  assign enable_next = enabled | (cfg_state == CFG_EXEC && held_write && held_addr == ADDR_CTRL && held_wdata[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state        <= CFG_IDLE;
      ce_cfg_req_ready <= 1'b0;
      ce_cfg_rsp_valid <= 1'b0;
      ce_cfg_rsp_error <= 1'b0;
      reg_req_valid    <= '0;
      reg_req_addr     <= '0;
      enabled          <= 1'b0;
    end else begin
      reg_req_valid <= '0;
      enabled       <= enable_next;
      case (cfg_state)
        CFG_IDLE: begin
          ce_cfg_req_ready <= ~take;
          if (take) begin
            cfg_state <= CFG_EXEC;
          end
        end
        CFG_EXEC: begin
          if (slice_mapped && !held_write) begin
            reg_req_valid[slice_target] <= 1'b1;
            reg_req_addr                <= held_addr[4:2];
            cfg_state                   <= CFG_SLICE;
          end else begin
            ce_cfg_rsp_valid <= 1'b1;
            ce_cfg_rsp_error <= ~top_mapped & ~slice_mapped;
            cfg_state        <= CFG_RESP;
          end
        end
        CFG_SLICE: begin
          if (reg_rsp_valid[slice_target]) begin
            ce_cfg_rsp_valid <= 1'b1;
            ce_cfg_rsp_error <= 1'b0;
            cfg_state        <= CFG_RESP;
          end
        end
        default: begin
          if (ce_cfg_rsp_ready) begin
            ce_cfg_rsp_valid <= 1'b0;
            ce_cfg_req_ready <= 1'b1;
            cfg_state        <= CFG_IDLE;
          end
        end
      endcase
    end
  end

endmodule
