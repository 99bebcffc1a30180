// ============================================================================
// dmx_ones_count.sv
// Two-stage registered count of set bits
// ============================================================================

// The total describes the vector of two cycles before, plus an offset
// sampled one cycle before. Users fold their corrections into the offset
// so that no adder follows the total.
module dmx_ones_count #(
  parameter int WIDTH       = 48,
  parameter int GROUP       = 8,
  parameter int TOTAL_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [WIDTH-1:0]       bits,
  input  logic [TOTAL_WIDTH-1:0] offset,
  output logic [TOTAL_WIDTH-1:0] total
);

  localparam int GROUPS       = (WIDTH + GROUP - 1) / GROUP;
  localparam int GROUP_WIDTH  = $clog2(GROUP + 1);
  localparam int PADDED_WIDTH = GROUPS * GROUP;

  logic [PADDED_WIDTH-1:0] padded;
  logic [GROUP_WIDTH-1:0]  partial [GROUPS];

  assign padded = PADDED_WIDTH'(bits);

  // ---------------------------------------------------------------------------
  // Group sums
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_WIDTH-1:0] sum;
    logic [GROUP_WIDTH-1:0] sum_q;

    always_comb begin
      sum = '0;
      for (int b = 0; b < GROUP; b++) begin
        sum = sum + GROUP_WIDTH'(padded[g*GROUP+b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sum_q <= '0;
      end else begin
        sum_q <= sum;
      end
    end

    assign partial[g] = sum_q;
  end

  // ---------------------------------------------------------------------------
  // Total
  // ---------------------------------------------------------------------------

  logic [TOTAL_WIDTH-1:0] sum_of_groups;

  always_comb begin
    sum_of_groups = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum_of_groups = sum_of_groups + TOTAL_WIDTH'(partial[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total <= '0;
    end else begin
      total <= sum_of_groups + offset;
    end
  end

endmodule
