// ============================================================================
// dmx_slot_decoder.sv
// Slot typing, open write line and pool write registers
// ============================================================================

module dmx_slot_decoder
  import dmx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Registered slots
  input  logic [SLOTS*HEADER_WIDTH-1:0]     slot_data,
  input  logic [SLOTS-1:0]                  slot_valid,
  input  logic [SLOTS*(SLOTS-1)-1:0]        slot_ahead,

  // Header classes, in slot order
  output logic [SLOTS-1:0]                  req_arrive,
  output logic [SLOTS-1:0]                  rwd_arrive,
  output logic [SLOTS-1:0]                  birsp_arrive,
  output logic [SLOTS-1:0]                  conflict_arrive,
  output logic [2:0]                        type_errors,
  output logic                              rwd_drop,

  // Pool line allocation
  input  logic                              rwd_full,
  input  logic                              line_valid,
  input  logic [POOL_INDEX_WIDTH-1:0]       line_index,
  output logic                              line_alloc,

  // Pool write registers, one per bank pair
  output logic [SLOTS-1:0]                  pool_write_valid,
  output logic [SLOTS*POOL_INDEX_WIDTH-1:0] pool_write_line,
  output logic [SLOTS*HEADER_WIDTH-1:0]     pool_write_data
);

  // ==========================================================================
  // Slot walk
  // ==========================================================================

  logic [2:0]                  data_left;
  logic [SLOTS:1]              left_at_least;
  logic [POOL_INDEX_WIDTH-1:0] open_line;
  logic                        open_keep;

  logic [2:0]                  left [SLOTS+1];
  logic [POOL_INDEX_WIDTH-1:0] line [SLOTS+1];
  logic                        keep [SLOTS+1];
  logic [SLOTS-1:0]            is_data;
  logic [SLOTS-1:0]            is_header;
  logic [SLOTS-1:0]            is_unknown;
  logic [SLOTS-1:0]            rwd_header;
  logic [3:0]                  slot_type [SLOTS];
  logic                        rwd_accept;

  // A write header is kept only with a free ingress entry and a free line
  assign rwd_accept = ~rwd_full & line_valid;

  // Header slots in closed form, so that the arrivals do not wait for the
  // walk below: a valid slot is a header once the open line's data slots are
  // used up by the valid slots ahead of it and no RwD header came before it
  // in this cycle. A covered slot
  // of RwD type is such a header whenever no earlier one is, so the test
  // for an earlier RwD header needs no header decision.
  logic [SLOTS-1:0] covered;

  always_comb begin
    logic opened;
    opened = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic enough;
      enough = 1'b1;
      for (int amount = 1; amount <= SLOTS; amount++) begin
        if (amount < SLOTS) begin
          enough = enough & (~left_at_least[amount] | slot_ahead[slot*(SLOTS-1) + amount - 1]);
        end else begin
          enough = enough & ~left_at_least[amount];
        end
      end
      slot_type[slot]       = slot_data[slot*HEADER_WIDTH+HDR_TYPE_LSB +: 4];
      covered[slot]         = slot_valid[slot] & enough;
      is_header[slot]       = covered[slot] & ~opened;
      is_data[slot]         = slot_valid[slot] & ~is_header[slot];
      req_arrive[slot]      = is_header[slot] & (slot_type[slot] == SLOT_REQ);
      rwd_header[slot]      = is_header[slot] & (slot_type[slot] == SLOT_RWD);
      conflict_arrive[slot] = is_header[slot] & (slot_type[slot] == SLOT_CONFLICT);
      birsp_arrive[slot]    = is_header[slot] & (slot_type[slot] == SLOT_BIRSP);
      is_unknown[slot]      = is_header[slot] & ~req_arrive[slot] & ~rwd_header[slot] & ~conflict_arrive[slot] & ~birsp_arrive[slot];
      opened                = opened | (covered[slot] & (slot_type[slot] == SLOT_RWD));
    end
  end

  // Data slots left and the open line after each slot
  always_comb begin
    left[0] = data_left;
    line[0] = open_line;
    keep[0] = open_keep;
    for (int slot = 0; slot < SLOTS; slot++) begin
      left[slot+1] = left[slot];
      line[slot+1] = line[slot];
      keep[slot+1] = keep[slot];
      if (is_data[slot]) begin
        left[slot+1] = left[slot] - 3'd1;
      end
      if (rwd_header[slot]) begin
        left[slot+1] = 3'd4;
        line[slot+1] = line_index;
        keep[slot+1] = rwd_accept;
      end
    end
  end

  assign rwd_arrive = rwd_header & {SLOTS{rwd_accept}};
  assign rwd_drop   = (|rwd_header) & ~rwd_accept;
  assign line_alloc = (|rwd_header) & rwd_accept;

  always_comb begin
    type_errors = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      type_errors = type_errors + {2'd0, is_unknown[slot]};
    end
  end

  // Open line state. The data slots left are also kept as a thermometer
  // for the header test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_left     <= 3'd0;
      left_at_least <= '0;
      open_line     <= '0;
      open_keep     <= 1'b0;
    end else begin
      data_left <= left[SLOTS];
      for (int amount = 1; amount <= SLOTS; amount++) begin
        left_at_least[amount] <= (left[SLOTS] >= 3'(amount));
      end
      open_line <= line[SLOTS];
      open_keep <= keep[SLOTS];
    end
  end

  // ==========================================================================
  // Pool write registers
  // ==========================================================================

  // Data slot k of a line goes to pair k (four slots left means slot 0)
  for (genvar pair = 0; pair < SLOTS; pair++) begin : g_pair
    logic [SLOTS-1:0]            select;
    logic                        load;
    logic [POOL_INDEX_WIDTH-1:0] next_line;
    logic [HEADER_WIDTH-1:0]     next_data;

    always_comb begin
      next_line = '0;
      next_data = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        select[slot] = is_data[slot] & keep[slot] & (left[slot] == 3'(SLOTS - pair));
        if (select[slot]) begin
          next_line = next_line | line[slot];
          next_data = next_data | slot_data[slot*HEADER_WIDTH +: HEADER_WIDTH];
        end
      end
    end

    assign load = |select;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pool_write_valid[pair] <= 1'b0;
      end else begin
        pool_write_valid[pair] <= load;
      end
    end

    dmx_gated_reg #(
      .WIDTH (POOL_INDEX_WIDTH + HEADER_WIDTH)
    ) u_write (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .d       ({next_line, next_data}),
      .q       ({pool_write_line[pair*POOL_INDEX_WIDTH +: POOL_INDEX_WIDTH],
                 pool_write_data[pair*HEADER_WIDTH +: HEADER_WIDTH]})
    );
  end

endmodule
