// ============================================================================
// dmx_find_first.sv
// Lowest and second lowest set bits as one-hot vectors
// ============================================================================

// Two-level search in groups of eight, so the depth grows with the log of
// the width rather than with a ripple chain. The second bit, when asked for,
// is found beside the first, not behind it.
module dmx_find_first #(
  parameter int WIDTH  = 32,
  parameter bit SECOND = 1'b0
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first,
  output logic [WIDTH-1:0] second
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUPS*GROUP-1:0] local_first;
  logic [GROUPS*GROUP-1:0] local_second;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       group_two;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0]       group_next;
  logic [GROUPS*GROUP-1:0] result_first;
  logic [GROUPS*GROUP-1:0] result_second;

  assign padded = {{(GROUPS*GROUP-WIDTH){1'b0}}, bits};

  // Within each group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [GROUP-1:0] word;
      logic [GROUP-1:0] word_first;
      logic [GROUP-1:0] below;
      word = padded[group*GROUP +: GROUP];
      for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
        word_first[bit_index] = word[bit_index] & ~|(word & GROUP'((1 << bit_index) - 1));
      end
      for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
        below = word & GROUP'((1 << bit_index) - 1);
        local_second[group*GROUP+bit_index] = word[bit_index] & |below & ~|(below & ~word_first);
      end
      local_first[group*GROUP +: GROUP] = word_first;
      group_any[group] = |word;
      group_two[group] = |(word & ~word_first);
    end
  end

  // Across groups: the first group with a bit, and the group that holds the
  // second bit when the first group holds only one
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] = group_any[group] & ~|(group_any & GROUPS'((1 << group) - 1));
    end
    for (int group = 0; group < GROUPS; group++) begin
      logic [GROUPS-1:0] lower;
      lower              = GROUPS'((1 << group) - 1);
      group_next[group]  = group_any[group] & |(group_any & lower) & ~|(group_any & lower & ~group_first) & ~|(group_two & lower);
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < GROUP; bit_index++) begin
        result_first[group*GROUP+bit_index]  = group_first[group] & local_first[group*GROUP+bit_index];
        result_second[group*GROUP+bit_index] = (group_first[group] & local_second[group*GROUP+bit_index])
                                             | (group_next[group] & local_first[group*GROUP+bit_index]);
      end
    end
  end

  assign first  = result_first[WIDTH-1:0];
  assign second = SECOND ? result_second[WIDTH-1:0] : '0;

endmodule
