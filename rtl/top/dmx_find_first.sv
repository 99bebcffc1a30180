// ============================================================================
// dmx_find_first.sv
// Lowest set bit as a one-hot vector
// ============================================================================

// Two-level search in groups of eight, so the depth grows with the log of
// the width rather than with a ripple chain.
module dmx_find_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS*GROUP-1:0] result;

  assign padded = {{(GROUPS*GROUP-WIDTH){1'b0}}, bits};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |padded[group*GROUP +: GROUP];
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] = group_any[group] & ~|(group_any & GROUPS'((1 << group) - 1));
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
        result[group*GROUP+bit_index] = group_first[group] & padded[group*GROUP+bit_index] & ~|(padded[group*GROUP +: GROUP] & GROUP'((1 << bit_index) - 1));
      end
    end
  end

  assign first = result[WIDTH-1:0];

endmodule
