// ============================================================================
// dmx_out_stage.sv
// Two-entry header stage toward the memory controller
// ============================================================================

// The data of an entry may be written a cycle ahead of its valid bit
// (fill without push), so that a late push decision does not reach the
// wide data enables.
module dmx_out_stage #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             fill,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Checks start at the first reset, because the flops power up at random
  // values and the checks mean nothing before a reset.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             taken;

  assign taken = pop & head_valid;
  assign room  = ~second_valid;

  // ---------------------------------------------------------------------------
  // Valid bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else if (taken) begin
      head_valid   <= second_valid | push;
      second_valid <= second_valid & push;
    end else begin
      head_valid   <= head_valid | push;
      second_valid <= second_valid | (head_valid & push);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry data
  // ---------------------------------------------------------------------------

  logic head_shift;
  logic head_enable;
  logic second_enable;

  assign head_shift    = taken & second_valid;
  assign head_enable   = head_shift | (fill & (taken | ~head_valid));
  assign second_enable = fill & (taken ? second_valid : head_valid);

  // The memory controller's ready decides both loads late in the cycle, and
  // a clock gate is clocked about 110 ps ahead of the flops, so the stage
  // uses data enables.
  always_ff @(posedge clk) begin
    if (head_enable) begin
      head_data <= head_shift ? second_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (second_enable) begin
      second_data <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(fill && second_valid && !taken))
        else $error("dmx_out_stage: fill of a full stage");
      assert (!push || fill)
        else $error("dmx_out_stage: push without fill");
    end
  end

endmodule
