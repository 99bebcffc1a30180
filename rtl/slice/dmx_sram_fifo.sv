// ============================================================================
// dmx_sram_fifo.sv
// SRAM queue with prefetched head and empty bypass
// ============================================================================

module dmx_sram_fifo #(
  parameter int DEPTH       = 64,
  parameter int WIDTH       = 128,
  parameter int MACRO_WIDTH = 64
) (
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       push_valid,
  input  logic [WIDTH-1:0]           push_data,

  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,

  output logic [$clog2(DEPTH+1)-1:0] count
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

  localparam int ADDR_WIDTH  = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int MACROS      = WIDTH / MACRO_WIDTH;
  localparam int SIDE_WIDTH  = WIDTH - MACROS * MACRO_WIDTH;

  // Pointers carry a wrap bit, and the levels are differences of
  // registered values, so that a late push never reaches an adder
  logic [ADDR_WIDTH:0]    write_pointer;
  logic [ADDR_WIDTH:0]    read_pointer;
  logic [ADDR_WIDTH:0]    stored;
  logic                   sram_empty;
  logic [COUNT_WIDTH-1:0] push_total;
  logic [COUNT_WIDTH-1:0] pop_total;
  logic                   read_pending;
  logic [WIDTH-1:0]       read_data;
  logic                   spare_valid;
  logic [WIDTH-1:0]       spare_data;

  // ---------------------------------------------------------------------------
  // Flow decisions
  // ---------------------------------------------------------------------------

  logic             head_left;
  logic             spare_left;
  logic [1:0]       buffered;
  logic             bypass;
  logic             write_sram;
  logic             read_start;
  logic             incoming_valid;
  logic [WIDTH-1:0] incoming_data;

  // Head and spare entries still held after this cycle's pop
  assign head_left  = pop ? spare_valid : head_valid;
  assign spare_left = pop ? 1'b0 : spare_valid;
  assign buffered   = {1'b0, head_left} + {1'b0, spare_left};

  // A push skips the SRAM only when every older entry is already buffered
  assign bypass     = push_valid & sram_empty & ~read_pending & ~spare_left;
  assign write_sram = push_valid & ~bypass;

  // Read ahead while the buffer can still take the data a cycle later
  assign read_start = ~sram_empty & (buffered + {1'b0, read_pending} < 2'd2);

  assign incoming_valid = read_pending | bypass;
  assign incoming_data  = read_pending ? read_data : push_data;

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      push_total    <= '0;
      pop_total     <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (write_sram) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push_valid) begin
        push_total <= push_total + 1'b1;
      end
      if (pop) begin
        pop_total <= pop_total + 1'b1;
      end
      read_pending <= read_start;
    end
  end

  assign stored     = write_pointer - read_pointer;
  assign sram_empty = (write_pointer == read_pointer);
  assign count  = push_total - pop_total;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    dmx_sram_2p #(
      .DEPTH (DEPTH),
      .WIDTH (MACRO_WIDTH)
    ) u_sram (
      .clk          (clk),
      .write_enable (write_sram),
      .write_addr   (write_pointer[ADDR_WIDTH-1:0]),
      .write_data   (push_data[m*MACRO_WIDTH +: MACRO_WIDTH]),
      .read_enable  (read_start),
      .read_addr    (read_pointer[ADDR_WIDTH-1:0]),
      .read_data    (read_data[m*MACRO_WIDTH +: MACRO_WIDTH])
    );
  end

  // Bits beyond the macro width are kept in flops beside it
  if (SIDE_WIDTH > 0) begin : g_side
    logic [SIDE_WIDTH-1:0] side_memory [DEPTH];
    logic [SIDE_WIDTH-1:0] side_read;

    always_ff @(posedge clk) begin
      if (write_sram) begin
        side_memory[write_pointer[ADDR_WIDTH-1:0]] <= push_data[WIDTH-1 -: SIDE_WIDTH];
      end
      if (read_start) begin
        side_read <= side_memory[read_pointer[ADDR_WIDTH-1:0]];
      end
    end

    assign read_data[WIDTH-1 -: SIDE_WIDTH] = side_read;
  end

  // ---------------------------------------------------------------------------
  // Head and spare registers
  // ---------------------------------------------------------------------------

  logic head_from_spare;
  logic head_enable;
  logic spare_enable;

  assign head_from_spare = pop & spare_valid;
  assign head_enable     = head_from_spare | (incoming_valid & ~head_left);
  assign spare_enable    = incoming_valid & head_left;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_left | incoming_valid;
      spare_valid <= spare_left | (head_left & incoming_valid);
    end
  end

  // The pop follows the conflict check late in the cycle, and a clock gate
  // is clocked about 110 ps ahead of the flops, so both registers use data
  // enables.
  always_ff @(posedge clk) begin
    if (head_enable) begin
      head_data <= head_from_spare ? spare_data : incoming_data;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_enable) begin
      spare_data <= incoming_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!pop || head_valid)
        else $error("dmx_sram_fifo: pop of an empty head");
      assert (!(write_sram && stored[ADDR_WIDTH]))
        else $error("dmx_sram_fifo: push into a full SRAM");
      assert (!(incoming_valid && head_left && spare_left))
        else $error("dmx_sram_fifo: head buffer overflow");
    end
  end

endmodule
