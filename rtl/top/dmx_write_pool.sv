// ============================================================================
// dmx_write_pool.sv
// Write-data pool, free list and complete bits
// ============================================================================

module dmx_write_pool
  import dmx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Pool write registers, pair k feeds banks 2k and 2k+1
  input  logic [SLOTS-1:0]                  write_valid,
  input  logic [SLOTS*POOL_INDEX_WIDTH-1:0] write_line,
  input  logic [SLOTS*HEADER_WIDTH-1:0]     write_data,

  // Allocation
  output logic                              line_valid,
  output logic [POOL_INDEX_WIDTH-1:0]       line_index,
  input  logic                              line_alloc,

  // Release when the write is taken
  input  logic                              free_valid,
  input  logic [POOL_INDEX_WIDTH-1:0]       free_index,

  // Write-bus read
  input  logic                              read_enable,
  input  logic [POOL_INDEX_WIDTH-1:0]       read_index,
  output logic [LINE_WIDTH-1:0]             read_data,
  output logic [POOL_LINES-1:0]             line_complete,

  output logic [7:0]                        free_count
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

  localparam int BANKS      = LINE_WIDTH / 64;
  localparam int BANK_WIDTH = 64;

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int PAIR = bank / 2;
    localparam int HALF = bank % 2;

    dmx_sram_2p #(
      .DEPTH (POOL_LINES),
      .WIDTH (BANK_WIDTH)
    ) u_sram (
      .clk          (clk),
      .write_enable (write_valid[PAIR]),
      .write_addr   (write_line[PAIR*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]),
      .write_data   (write_data[PAIR*HEADER_WIDTH+HALF*BANK_WIDTH +: BANK_WIDTH]),
      .read_enable  (read_enable),
      .read_addr    (read_index),
      .read_data    (read_data[bank*BANK_WIDTH +: BANK_WIDTH])
    );
  end

  // ==========================================================================
  // Free list
  // ==========================================================================

  // The offered line stays marked free until it is taken. The next offer
  // is found among the other free lines, so the 128-bit search works from
  // registers only and never sits behind the decoder.
  logic [POOL_LINES-1:0]       line_free;
  logic [POOL_LINES-1:0]       search;
  logic [POOL_LINES-1:0]       first;
  logic                        found;
  logic [POOL_INDEX_WIDTH-1:0] found_index;

  always_comb begin
    search = line_free;
    if (line_valid) begin
      search[line_index] = 1'b0;
    end
  end

  dmx_find_first #(
    .WIDTH (POOL_LINES)
  ) u_first (
    .bits   (search),
    .first  (first),
    .second ()
  );

  always_comb begin
    found_index = '0;
    for (int line = 0; line < POOL_LINES; line++) begin
      if (first[line]) begin
        found_index = found_index | POOL_INDEX_WIDTH'(line);
      end
    end
  end

  assign found = |search;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_free  <= '1;
      line_valid <= 1'b0;
      line_index <= '0;
      free_count <= 8'(POOL_LINES);
    end else begin
      if (line_alloc) begin
        line_free[line_index] <= 1'b0;
      end
      if (free_valid) begin
        line_free[free_index] <= 1'b1;
      end
      if (line_alloc || !line_valid) begin
        line_valid <= found;
        line_index <= found_index;
      end
      free_count <= free_count + {7'd0, free_valid} - {7'd0, line_alloc};
    end
  end

  // ==========================================================================
  // Complete bits
  // ==========================================================================

  // Set by the last data slot on the edge that writes it into the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_complete <= '0;
    end else begin
      if (write_valid[SLOTS-1]) begin
        line_complete[write_line[(SLOTS-1)*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH]] <= 1'b1;
      end
      if (free_valid) begin
        line_complete[free_index] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!read_enable || line_complete[read_index]) else $error("pool line read before it is complete");
      assert (!line_alloc || line_valid) else $error("pool line allocated with none free");
      assert (!free_valid || !line_free[free_index]) else $error("pool line freed twice");
    end
  end

endmodule
