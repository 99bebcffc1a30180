// ============================================================================
// dmx_link_credit.sv
// Credit return for one link channel
// ============================================================================

module dmx_link_credit #(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable_next,
  input  logic [2:0] returned,
  output logic [2:0] credit
);

  logic       enabled;
  logic       started;
  logic [6:0] pending;
  logic [6:0] total;
  logic [2:0] grant;

  // The full depth is owed once when enable is first seen
  always_comb begin
    total = pending + {4'd0, returned};
    if (enabled && !started) begin
      total = total + 7'(DEPTH);
    end
    if (total > 7'd4) begin
      grant = 3'd4;
    end else begin
      grant = total[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      started <= 1'b0;
      pending <= 7'd0;
      credit  <= 3'd0;
    end else begin
      enabled <= enable_next;
      started <= enabled;
      pending <= total - {4'd0, grant};
      credit  <= grant;
    end
  end

endmodule
