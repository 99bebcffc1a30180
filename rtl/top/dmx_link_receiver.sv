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
  input  logic [SLOTS*HEADER_WIDTH-1:0] link_slot_data,
  input  logic [SLOTS-1:0]              link_slot_valid,
  output logic [SLOTS*HEADER_WIDTH-1:0] slot_data,
  output logic [SLOTS-1:0]              slot_valid
);

  // Slot valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= link_slot_valid;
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
