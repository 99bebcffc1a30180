// ============================================================================
// dmx_sram_2p.sv
// Two-port register file wrapper
// ============================================================================

// One write port and one read port on the same clock. Read data appear in
// the cycle after the read address. A read of the address written on the
// same edge returns undefined data and is never relied on.
module dmx_sram_2p #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  // Macro selection
  if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_addr),
      .raddr_in  (read_addr),
      .wdata_in  (write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .rdata_out (read_data)
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_addr),
      .raddr_in  (read_addr),
      .wdata_in  (write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .rdata_out (read_data)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_addr),
      .raddr_in  (read_addr),
      .wdata_in  (write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .rdata_out (read_data)
    );
  end

endmodule
