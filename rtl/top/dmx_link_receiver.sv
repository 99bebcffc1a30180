// ============================================================================
// dmx_link_receiver.sv
// Slot registers at the link port
// ============================================================================

module dmx_link_receiver
  import dmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          enable_next,
  input  logic [SLOTS*HEADER_WIDTH-1:0] link_slot_data,
  input  logic [SLOTS-1:0]              link_slot_valid,
  output logic [SLOTS*HEADER_WIDTH-1:0] slot_data,
  output logic [SLOTS-1:0]              slot_valid,
  output logic [SLOTS*(SLOTS-1)-1:0]    slot_ahead
);

  // Slot valid, with the control register's enable applied on the way in.
  // Slots that arrive before enable are discarded, and the decoder needs no
  // gate of its own in front of the slot walk. For each slot the count of
  // valid slots ahead of it is registered too, as bit m-1 set for at least
  // m, so the decoder starts its walk from registers.
  logic [SLOTS-1:0]           arriving;
  logic [SLOTS*(SLOTS-1)-1:0] ahead_next;

  assign arriving = link_slot_valid & {SLOTS{enable_next}};

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0] ahead;
      ahead = 3'd0;
      for (int earlier = 0; earlier < SLOTS; earlier++) begin
        if (earlier < slot) begin
          ahead = ahead + {2'd0, arriving[earlier]};
        end
      end
      for (int amount = 1; amount < SLOTS; amount++) begin
        ahead_next[slot*(SLOTS-1) + amount - 1] = (ahead >= 3'(amount));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_ahead <= '0;
    end else begin
      slot_valid <= arriving;
      slot_ahead <= ahead_next;
    end
  end

  // Slot payload, loaded only with its valid
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    dmx_gated_reg #(
      .WIDTH (HEADER_WIDTH)
    ) u_data (
      .clk     (clk),
      .enable  (link_slot_valid[slot]),
      .scan_en (scan_en),
      .d       (link_slot_data[slot*HEADER_WIDTH +: HEADER_WIDTH]),
      .q       (slot_data[slot*HEADER_WIDTH +: HEADER_WIDTH])
    );
  end

endmodule
