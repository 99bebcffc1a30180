// ============================================================================
// fakeregfile_32x46.v
// Simulation model of the 32x46 two-port register file
// ============================================================================

// Ports follow the macro's LEF and Liberty. Writes replace the masked bits;
// reads are registered on rclk. A read enable that is low keeps the output.
module fakeregfile_32x46 (
  input              wclk,
  input              rclk,
  input              wen_in,
  input              ren_in,
  input  [4:0]       waddr_in,
  input  [4:0]       raddr_in,
  input  [45:0]      wdata_in,
  input  [45:0]      wmask_in,
  output reg [45:0]  rdata_out
);

  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
