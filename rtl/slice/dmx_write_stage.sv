// ============================================================================
// dmx_write_stage.sv
// Write header stage covering the write-bus round trip
// ============================================================================

// Each header stays here from its write-bus request until its write is
// taken, about five cycles later, so one write a cycle needs six entries.
// The head register drives the port, and the other entries form a ring
// behind it. As in dmx_out_stage, an entry's data may be written a cycle
// ahead of its valid bit (fill without push). A fill always writes the
// ring entry at the write pointer, also when the push goes to the head, so
// that the ring's clock gates do not wait for the memory controller's
// ready.
module dmx_write_stage #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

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

  localparam int RING       = DEPTH - 1;
  localparam int RING_WIDTH = $clog2(RING + 1);

  logic [RING_WIDTH-1:0] ring_count;
  logic [RING-1:0]       ring_write;
  logic [RING-1:0]       ring_read;
  logic [WIDTH-1:0]      ring_data [RING];
  logic [WIDTH-1:0]      ring_head;
  logic                  ring_any;
  logic                  taken;
  logic                  to_head;
  logic                  to_ring;
  logic                  shift;

  assign taken    = pop & head_valid;
  assign ring_any = (ring_count != '0);
  assign room     = ({1'b0, ring_count} + (RING_WIDTH + 1)'(head_valid) < (RING_WIDTH + 1)'(DEPTH));

  // A push goes to the head only when the head is free and nothing waits
  // behind it
  assign to_head = ~ring_any & (taken | ~head_valid);
  assign to_ring = push & ~to_head;
  assign shift   = taken & ring_any;

  // ---------------------------------------------------------------------------
  // Valid state and ring pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      ring_count <= '0;
      ring_write <= RING'(1);
      ring_read  <= RING'(1);
    end else begin
      head_valid <= (head_valid & ~taken) | shift | (push & to_head);
      ring_count <= ring_count + RING_WIDTH'(to_ring) - RING_WIDTH'(shift);
      if (to_ring) begin
        ring_write <= {ring_write[RING-2:0], ring_write[RING-1]};
      end
      if (shift) begin
        ring_read <= {ring_read[RING-2:0], ring_read[RING-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry data
  // ---------------------------------------------------------------------------

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING; entry++) begin
      ring_head = ring_head | ({WIDTH{ring_read[entry]}} & ring_data[entry]);
    end
  end

  // The memory controller's ready decides the head load late in the cycle,
  // and a clock gate is clocked about 110 ps ahead of the flops, so the head
  // uses a data enable.
  always_ff @(posedge clk) begin
    if (shift | (fill & to_head)) begin
      head_data <= shift ? ring_head : push_data;
    end
  end

  for (genvar entry = 0; entry < RING; entry++) begin : g_ring
    logic             ring_clock;
    logic [WIDTH-1:0] data;

    dmx_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill & ring_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      data <= push_data;
    end

    assign ring_data[entry] = data;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(fill && !room))
        else $error("dmx_write_stage: fill of a full stage");
      assert (!push || fill)
        else $error("dmx_write_stage: push without fill");
      assert (!(ring_any && !head_valid))
        else $error("dmx_write_stage: ring holds entries behind an empty head");
    end
  end

endmodule
