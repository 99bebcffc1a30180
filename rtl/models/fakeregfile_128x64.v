// ============================================================================
// fakeregfile_128x64.v
// Simulation model of the 128x64 two-port register file
// ============================================================================

// Ports follow the macro's LEF and Liberty. Writes replace the masked bits;
// reads are registered on rclk. A read enable that is low keeps the output.
module fakeregfile_128x64 (
  input              wclk,
  input              rclk,
  input              wen_in,
  input              ren_in,
  input  [6:0]       waddr_in,
  input  [6:0]       raddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:127];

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
