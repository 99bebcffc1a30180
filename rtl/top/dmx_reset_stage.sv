// ============================================================================
// dmx_reset_stage.sv
// Two-stage reset register chain
// ============================================================================

// The first stage feeds every slice, which keeps its own second stage, so
// the flops of both levels leave reset on the same edge.
module dmx_reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic slice_rst_n,
  output logic top_rst_n
);

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    top_rst_n   <= slice_rst_n;
  end

endmodule
