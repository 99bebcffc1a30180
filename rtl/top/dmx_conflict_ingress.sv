// ============================================================================
// dmx_conflict_ingress.sv
// BIConflict FIFO and coherence-engine output register
// ============================================================================

module dmx_conflict_ingress
  import dmx_pkg::*;
#(
  parameter int DEPTH = CONFLICT_INGRESS_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Arrivals, in slot order
  input  logic [SLOTS-1:0]              arrive,
  input  logic [SLOTS*HEADER_WIDTH-1:0] slot_data,

  // Coherence-engine port
  output logic                          ce_conflict_valid,
  input  logic                          ce_conflict_ready,
  output logic [LINE_ADDR_WIDTH-1:0]    ce_conflict_addr,
  output logic [HOST_TAG_WIDTH-1:0]     ce_conflict_tag,

  output logic                          leave,
  output logic [3:0]                    count,
  output logic [2:0]                    overflow
);

  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam int WIDTH     = LINE_ADDR_WIDTH + HOST_TAG_WIDTH;

  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [WIDTH-1:0]     data [DEPTH];

  // ==========================================================================
  // Arrival placement
  // ==========================================================================

  logic [3:0]           room;
  logic [SLOTS-1:0]     accept;
  logic [PTR_WIDTH-1:0] target [SLOTS];
  logic [2:0]           arrive_count;
  logic [2:0]           accept_count;

  assign room = 4'(DEPTH) - count;

  always_comb begin
    arrive_count = 3'd0;
    accept_count = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      accept[slot] = arrive[slot] & ({1'b0, arrive_count} < room);
      target[slot] = write_ptr + PTR_WIDTH'(arrive_count);
      arrive_count = arrive_count + {2'd0, arrive[slot]};
      accept_count = accept_count + {2'd0, accept[slot]};
    end
  end

  assign overflow = arrive_count - accept_count;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [SLOTS-1:0] select;
    logic [WIDTH-1:0] next_data;

    always_comb begin
      next_data = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        select[slot] = accept[slot] & (target[slot] == PTR_WIDTH'(entry));
        if (select[slot]) begin
          next_data = next_data | {slot_data[slot*HEADER_WIDTH+HDR_TAG_LSB +: HOST_TAG_WIDTH], slot_data[slot*HEADER_WIDTH+HDR_ADDR_LSB +: LINE_ADDR_WIDTH]};
        end
      end
    end

    dmx_gated_reg #(
      .WIDTH (WIDTH)
    ) u_data (
      .clk     (clk),
      .enable  (|select),
      .scan_en (scan_en),
      .d       (next_data),
      .q       (data[entry])
    );
  end

  // ==========================================================================
  // Output pair
  // ==========================================================================

  // An entry moves into a pair of output registers, and returns its credit,
  // when the pair has room by its registers, so ce_conflict_ready reaches
  // only the pair's select, valid and taken flops.
  logic out_room;
  logic load;

  assign load  = (count != 4'd0) & out_room;
  assign leave = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_WIDTH'(accept_count);
      read_ptr  <= read_ptr + PTR_WIDTH'(load);
      count     <= count + {1'b0, accept_count} - {3'd0, load};
    end
  end

  // Two output registers take turns, the select is a register, and an
  // emptied register is refilled in the next cycle
  logic [1:0]       out_count;
  logic [1:0]       out_present;
  logic [1:0]       out_filled;
  logic             out_fill;
  logic             out_select;
  logic             out_left;
  logic             out_taken;
  logic [WIDTH-1:0] out_first;
  logic [WIDTH-1:0] out_second;

  assign out_taken   = ce_conflict_valid & ce_conflict_ready;
  assign out_present = out_count - {1'b0, out_left};
  assign out_filled  = out_present + {1'b0, load};
  assign out_room    = (out_present != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count         <= 2'd0;
      out_fill          <= 1'b0;
      out_select        <= 1'b0;
      out_left          <= 1'b0;
      ce_conflict_valid <= 1'b0;
    end else begin
      out_count         <= out_filled;
      out_fill          <= out_fill ^ load;
      out_select        <= out_select ^ out_taken;
      out_left          <= out_taken;
      ce_conflict_valid <= out_taken ? (out_filled == 2'd2) : (out_filled != 2'd0);
    end
  end

  dmx_gated_reg #(
    .WIDTH (WIDTH)
  ) u_first (
    .clk     (clk),
    .enable  (load & ~out_fill),
    .scan_en (scan_en),
    .d       (data[read_ptr]),
    .q       (out_first)
  );

  dmx_gated_reg #(
    .WIDTH (WIDTH)
  ) u_second (
    .clk     (clk),
    .enable  (load & out_fill),
    .scan_en (scan_en),
    .d       (data[read_ptr]),
    .q       (out_second)
  );

  assign {ce_conflict_tag, ce_conflict_addr} = out_select ? out_second : out_first;

endmodule
