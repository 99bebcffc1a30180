// ============================================================================
// dmx_tb.sv
// Self-checking top-level testbench of dmx_top
// ============================================================================

`timescale 1ns/1ps

module dmx_tb;
  import dmx_pkg::*;
  import dmx_ref_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                          clk;
  logic                          rst_n;
  logic [SLOTS*HEADER_WIDTH-1:0] link_slot_data;
  logic [SLOTS-1:0]              link_slot_valid;
  logic [2:0]                    link_credit_req;
  logic [2:0]                    link_credit_rwd;
  logic [2:0]                    link_credit_birsp;
  logic [2:0]                    link_credit_conflict;
  logic [SLICES-1:0]             mc_req_valid;
  logic [SLICES-1:0]             mc_req_ready;
  logic [HEADER_WIDTH-1:0]       mc_req_header [SLICES];
  logic [SLICES-1:0]             mc_rwd_valid;
  logic [SLICES-1:0]             mc_rwd_ready;
  logic [HEADER_WIDTH-1:0]       mc_rwd_header [SLICES];
  logic [LINE_WIDTH-1:0]         mc_wdata;
  logic [1:0]                    mc_wdata_slice;
  logic                          ce_birsp_valid;
  logic                          ce_birsp_ready;
  logic [BIRSP_WIDTH-1:0]        ce_birsp_data;
  logic                          ce_conflict_valid;
  logic                          ce_conflict_ready;
  logic [LINE_ADDR_WIDTH-1:0]    ce_conflict_addr;
  logic [HOST_TAG_WIDTH-1:0]     ce_conflict_tag;
  logic                          ce_snoop_valid;
  logic                          ce_snoop_ready;
  logic [LINE_ADDR_WIDTH-1:0]    ce_snoop_addr;
  logic [BITAG_WIDTH-1:0]        ce_snoop_tag;
  logic                          ce_wdone_valid;
  logic [1:0]                    ce_wdone_slice;
  logic [CT_INDEX_WIDTH-1:0]     ce_wdone_index;
  logic                          ce_cfg_req_valid;
  logic                          ce_cfg_req_ready;
  logic                          ce_cfg_req_write;
  logic [11:0]                   ce_cfg_req_addr;
  logic [31:0]                   ce_cfg_req_wdata;
  logic                          ce_cfg_rsp_valid;
  logic                          ce_cfg_rsp_ready;
  logic [31:0]                   ce_cfg_rsp_data;
  logic                          ce_cfg_rsp_error;
  logic                          scan_en;
  logic [SCAN_CHAINS-1:0]        scan_in;
  logic [SCAN_CHAINS-1:0]        scan_out;

  dmx_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .link_slot_data       (link_slot_data),
    .link_slot_valid      (link_slot_valid),
    .link_credit_req      (link_credit_req),
    .link_credit_rwd      (link_credit_rwd),
    .link_credit_birsp    (link_credit_birsp),
    .link_credit_conflict (link_credit_conflict),
    .mc0_req_valid        (mc_req_valid[0]),
    .mc0_req_ready        (mc_req_ready[0]),
    .mc0_req_header       (mc_req_header[0]),
    .mc0_rwd_valid        (mc_rwd_valid[0]),
    .mc0_rwd_ready        (mc_rwd_ready[0]),
    .mc0_rwd_header       (mc_rwd_header[0]),
    .mc1_req_valid        (mc_req_valid[1]),
    .mc1_req_ready        (mc_req_ready[1]),
    .mc1_req_header       (mc_req_header[1]),
    .mc1_rwd_valid        (mc_rwd_valid[1]),
    .mc1_rwd_ready        (mc_rwd_ready[1]),
    .mc1_rwd_header       (mc_rwd_header[1]),
    .mc2_req_valid        (mc_req_valid[2]),
    .mc2_req_ready        (mc_req_ready[2]),
    .mc2_req_header       (mc_req_header[2]),
    .mc2_rwd_valid        (mc_rwd_valid[2]),
    .mc2_rwd_ready        (mc_rwd_ready[2]),
    .mc2_rwd_header       (mc_rwd_header[2]),
    .mc3_req_valid        (mc_req_valid[3]),
    .mc3_req_ready        (mc_req_ready[3]),
    .mc3_req_header       (mc_req_header[3]),
    .mc3_rwd_valid        (mc_rwd_valid[3]),
    .mc3_rwd_ready        (mc_rwd_ready[3]),
    .mc3_rwd_header       (mc_rwd_header[3]),
    .mc_wdata             (mc_wdata),
    .mc_wdata_slice       (mc_wdata_slice),
    .ce_birsp_valid       (ce_birsp_valid),
    .ce_birsp_ready       (ce_birsp_ready),
    .ce_birsp_data        (ce_birsp_data),
    .ce_conflict_valid    (ce_conflict_valid),
    .ce_conflict_ready    (ce_conflict_ready),
    .ce_conflict_addr     (ce_conflict_addr),
    .ce_conflict_tag      (ce_conflict_tag),
    .ce_snoop_valid       (ce_snoop_valid),
    .ce_snoop_ready       (ce_snoop_ready),
    .ce_snoop_addr        (ce_snoop_addr),
    .ce_snoop_tag         (ce_snoop_tag),
    .ce_wdone_valid       (ce_wdone_valid),
    .ce_wdone_slice       (ce_wdone_slice),
    .ce_wdone_index       (ce_wdone_index),
    .ce_cfg_req_valid     (ce_cfg_req_valid),
    .ce_cfg_req_ready     (ce_cfg_req_ready),
    .ce_cfg_req_write     (ce_cfg_req_write),
    .ce_cfg_req_addr      (ce_cfg_req_addr),
    .ce_cfg_req_wdata     (ce_cfg_req_wdata),
    .ce_cfg_rsp_valid     (ce_cfg_rsp_valid),
    .ce_cfg_rsp_ready     (ce_cfg_rsp_ready),
    .ce_cfg_rsp_data      (ce_cfg_rsp_data),
    .ce_cfg_rsp_error     (ce_cfg_rsp_error),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ERROR       = 12'h008;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h00C;
  localparam logic [11:0] REG_POOL        = 12'h010;
  localparam logic [11:0] REG_SLICE_LINES = 12'h020;
  localparam logic [11:0] REG_SLICE_BASE  = 12'h100;
  localparam logic [11:0] REG_SLICE_STEP  = 12'h040;
  localparam int          SLICE_REQ_COUNT   = 'h00;
  localparam int          SLICE_RWD_COUNT   = 'h04;
  localparam int          SLICE_SNOOP_COUNT = 'h08;
  localparam int          SLICE_BIRSP_COUNT = 'h0C;
  localparam int          SLICE_WAIT_COUNT  = 'h10;
  localparam int          SLICE_TABLE       = 'h14;
  localparam int          SLICE_ERRORS      = 'h18;
  localparam int          SLICE_QUEUES      = 'h1C;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int MODE_LOW    = 0;
  localparam int MODE_HIGH   = 1;
  localparam int MODE_TOGGLE = 2;
  localparam int MODE_RANDOM = 3;

  typedef struct packed {
    logic [3:0]       valid;
    logic [3:0]       forced;
    logic [3:0][2:0]  kind;
    logic [511:0]     data;
  } link_cycle_t;

  typedef struct packed {
    logic [1:0]  slice;
    logic [5:0]  index;
    longint      due;
    logic        held;
  } wdone_t;

  typedef struct packed {
    logic [45:0] line;
    logic [11:0] tag;
  } snoop_request_t;

  typedef struct packed {
    logic [45:0] line;
    logic [11:0] tag;
    longint      due;
    logic        writeback;
  } answer_t;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } cfg_request_t;

  dmx_ref_model  model;

  real           period_ns;
  string         test_name;
  int            seed;
  longint        max_cycles;
  longint        cycle;
  event          tick;

  // Reset tracking
  bit            rst_prev;
  longint        reset_edge;
  longint        release_edge;
  bit            quiet;
  int            reset_request;
  longint        reset_low_edges;

  // Link model
  link_cycle_t   link_queue [$];
  link_cycle_t   link_staged;
  int            link_mode;
  int            credit_usable [CHANNELS];
  int            credit_next [CHANNELS];
  int            credit_returned [CHANNELS];
  longint        last_credit_cycle [CHANNELS];
  int            host_open_data;
  logic [45:0]   host_open_line;
  longint        enable_edge;
  longint        window_start;
  longint        window_end;
  longint        window_slots;

  // Generator profile
  int            gen_req;
  int            gen_rwd;
  int            gen_conflict;
  int            gen_unknown;
  int            gen_gap;
  int            gen_hot;
  int            gen_slices;
  int            gen_snoop;
  bit            gen_snoop_hot;
  int            gen_writeback;
  int            answer_min;
  int            answer_max;
  answer_t       answers [$];
  int            tag_counter;

  // Memory-controller models
  int            req_ready_mode [SLICES];
  int            rwd_ready_mode [SLICES];
  int            req_ready_pct [SLICES];
  int            rwd_ready_pct [SLICES];
  int            done_min [SLICES];
  int            done_max [SLICES];
  bit            done_hold [SLICES];
  wdone_t        wdone_pending [$];
  wdone_t        wdone_raw [$];
  wdone_t        wdone_stale [$];
  logic          wdone_staged;
  logic [1:0]    wdone_staged_slice;
  logic [5:0]    wdone_staged_index;
  bit            req_shown [SLICES];
  bit            rwd_shown [SLICES];
  logic [127:0]  req_last [SLICES];
  logic [127:0]  rwd_last [SLICES];
  logic [511:0]  wdata_last;
  int            writes_taken [SLICES];
  longint        write_take_cycles [SLICES][$];
  bit            rwd_ready_seen [SLICES];
  longint        rwd_ready_rise [SLICES];

  // Held reads
  logic [SLICES-1:0] mc_req_ready_drive;
  logic [SLICES-1:0] read_hold_armed;
  logic [SLICES-1:0] read_hold_open;
  logic [45:0]       read_hold_line [SLICES];
  logic [11:0]       read_hold_tag [SLICES];
  int                read_hold_delay [SLICES];
  longint            read_hold_birsp_cycle [SLICES];
  int                read_hold_cycles [SLICES];
  logic [SLICES-1:0] read_hold_mask;

  // Hang detection
  localparam int HANG_CYCLES = 3000;
  longint        progress_cycle;
  int            progress_mark;

  // CE models
  int            birsp_ready_mode;
  int            conflict_ready_mode;
  int            cfg_ready_mode;
  int            ce_ready_pct;
  snoop_request_t snoop_queue [$];
  snoop_request_t snoop_current;
  bit            snoop_active;
  bit            snoop_ready_last;
  longint        snoop_accept_edge;
  bit            birsp_shown;
  logic [45:0]   birsp_last;
  bit            conflict_shown;
  logic [61:0]   conflict_last;

  // Register port
  cfg_request_t  cfg_queue [$];
  cfg_request_t  cfg_current;
  int            cfg_state;
  longint        cfg_accept_edge;
  int            cfg_responses;
  logic [31:0]   cfg_last_data;
  logic          cfg_last_error;
  bit            cfg_rsp_waiting;
  logic [32:0]   cfg_rsp_last;

  initial model = new();

  // A held read sees ready low in the cycle in which it is offered, so the
  // mask is combinational on the offered header. It reads only values that
  // change after the edge, so the block samples a settled ready.
  always_comb
    for (int s = 0; s < SLICES; s++)
      read_hold_mask[s] = read_hold_armed[s] && !read_hold_open[s] && mc_req_valid[s]
                          && mc_req_header[s][61:16] == read_hold_line[s];

  assign mc_req_ready = mc_req_ready_drive & ~read_hold_mask;

  // ==========================================================================
  // Clock and plusargs
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 60000;
    void'($urandom(seed));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Stimulus functions
  // ==========================================================================

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_slot();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] make_header(int kind, logic [45:0] line);
    logic [127:0] slot = random_slot();
    case (kind)
      KIND_REQ:      slot[3:0] = SLOT_REQ;
      KIND_RWD:      slot[3:0] = SLOT_RWD;
      default:       slot[3:0] = SLOT_CONFLICT;
    endcase
    slot[61:16] = line;
    return slot;
  endfunction

  function automatic logic [127:0] make_birsp(logic [11:0] tag);
    logic [127:0] slot = random_slot();
    slot[3:0]  = SLOT_BIRSP;
    slot[15:4] = tag;
    return slot;
  endfunction

  function automatic logic [127:0] make_unknown(logic [3:0] code);
    logic [127:0] slot = random_slot();
    slot[3:0] = code;
    return slot;
  endfunction

  function automatic logic [45:0] random_line(int slice, bit region);
    logic [45:0] line = {$urandom, $urandom};
    line[45]  = region;
    line[1:0] = slice[1:0];
    return line;
  endfunction

  // Hot lines are a few fixed lines per slice, so that every kind meets
  function automatic logic [45:0] hot_line(int slice);
    logic [45:0] line = '0;
    line[45:44] = 2'b01;
    line[9:2]   = 8'(random_range(0, gen_hot - 1));
    line[1:0]   = slice[1:0];
    return line;
  endfunction

  function automatic int random_slice();
    int slice;
    do
      slice = random_range(0, SLICES - 1);
    while (!gen_slices[slice]);
    return slice;
  endfunction

  function automatic logic [11:0] new_tag(int slice);
    logic [11:0] tag;
    do begin
      tag_counter = (tag_counter + 1) % 1024;
      tag = {tag_counter[9:0], slice[1:0]};
    end while (model.snoop_outstanding(tag));
    return tag;
  endfunction

  function automatic bit ready_value(int mode, int pct, bit previous);
    case (mode)
      MODE_LOW:    return 1'b0;
      MODE_HIGH:   return 1'b1;
      MODE_TOGGLE: return ~previous;
      default:     return ($urandom % 100) < pct;
    endcase
  endfunction

  function automatic link_cycle_t empty_cycle();
    link_cycle_t c;
    c = '0;
    return c;
  endfunction

  // ==========================================================================
  // Cycle process
  // ==========================================================================

  initial begin
    cycle           = 0;
    rst_prev        = 1'b1;
    reset_edge      = -1;
    release_edge    = -1;
    quiet           = 1'b1;
    reset_request   = 0;
    reset_low_edges = 0;
    link_mode       = 0;
    host_open_data  = 0;
    enable_edge     = -1;
    window_start    = -1;
    window_end      = -1;
    window_slots    = 0;
    tag_counter     = 0;
    snoop_active    = 0;
    cfg_state       = 0;
    cfg_responses   = 0;
    answer_min      = 0;
    answer_max      = -1;
    birsp_ready_mode    = MODE_HIGH;
    conflict_ready_mode = MODE_HIGH;
    cfg_ready_mode      = MODE_HIGH;
    ce_ready_pct        = 90;
    progress_cycle      = 0;
    progress_mark       = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      credit_usable[c]     = 0;
      credit_next[c]       = 0;
      credit_returned[c]   = 0;
      last_credit_cycle[c] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      req_ready_mode[s] = MODE_HIGH;
      rwd_ready_mode[s] = MODE_HIGH;
      req_ready_pct[s]  = 90;
      rwd_ready_pct[s]  = 90;
      done_min[s]       = 2;
      done_max[s]       = 12;
      done_hold[s]      = 0;
      req_shown[s]      = 0;
      rwd_shown[s]      = 0;
      writes_taken[s]   = 0;
      rwd_ready_seen[s] = 0;
      rwd_ready_rise[s] = -1;
      read_hold_delay[s]       = 0;
      read_hold_birsp_cycle[s] = -1;
      read_hold_cycles[s]      = 0;
    end
    profile("idle");
    link_staged  = '0;
    wdone_staged = 0;

    rst_n             = 1'b0;
    link_slot_valid   = '0;
    link_slot_data    = '0;
    mc_req_ready_drive = '1;
    read_hold_armed    = '0;
    read_hold_open     = '0;
    mc_rwd_ready      = '1;
    ce_birsp_ready    = 1'b1;
    ce_conflict_ready = 1'b1;
    ce_snoop_valid    = 1'b0;
    ce_snoop_addr     = '0;
    ce_snoop_tag      = '0;
    ce_wdone_valid    = 1'b0;
    ce_wdone_slice    = '0;
    ce_wdone_index    = '0;
    ce_cfg_req_valid  = 1'b0;
    ce_cfg_req_write  = 1'b0;
    ce_cfg_req_addr   = '0;
    ce_cfg_req_wdata  = '0;
    ce_cfg_rsp_ready  = 1'b1;
    scan_en           = 1'b0;
    scan_in           = '0;
    reset_low_edges   = 4;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.now = cycle;

    track_reset();
    sample_credits();
    if (!quiet) begin
      monitor_cfg();
      monitor_snoop();
      monitor_memory_controllers();
      monitor_birsp();
      monitor_conflict();
      apply_staged();
      check_progress();
    end else
      clear_trackers();

    drive_reset();
    drive_link();
    drive_memory_controllers();
    drive_write_done();
    drive_snoop();
    drive_ce_ready();
    drive_cfg();

    if (cycle >= max_cycles)
      finish_bench("watchdog: run exceeded its cycle limit");
    ->tick;
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic track_reset();
    if (!rst_n && rst_prev) begin
      reset_edge   = cycle;
      release_edge = -1;
    end
    if (rst_n && !rst_prev)
      release_edge = cycle;
    rst_prev = rst_n;

    // Outputs must be low from reset_edge+2 until release_edge+2
    if (reset_edge >= 0 && cycle >= reset_edge + 3 && (release_edge < 0 || cycle <= release_edge + 2))
      check_outputs_low();

    if (release_edge >= 0 && cycle == release_edge + 3)
      quiet = 0;
  endtask

  task automatic check_outputs_low();
    if (mc_req_valid !== '0 || mc_rwd_valid !== '0)
      model.fail($sformatf("in reset: mc valid req %b rwd %b", mc_req_valid, mc_rwd_valid));
    if (ce_birsp_valid !== 1'b0 || ce_conflict_valid !== 1'b0 || ce_cfg_rsp_valid !== 1'b0)
      model.fail("in reset: CE valid output high");
    if (ce_snoop_ready !== 1'b0 || ce_cfg_req_ready !== 1'b0)
      model.fail("in reset: CE ready output high");
    if (link_credit_req !== '0 || link_credit_rwd !== '0 || link_credit_birsp !== '0
        || link_credit_conflict !== '0)
      model.fail("in reset: link credit returned");
  endtask

  task automatic drive_reset();
    if (reset_low_edges > 0) begin
      rst_n <= 1'b0;
      reset_low_edges--;
    end else
      rst_n <= 1'b1;
    if (reset_request > 0) begin
      begin_reset();
      reset_low_edges = reset_request - 1;
      rst_n <= 1'b0;
      reset_request = 0;
    end
  endtask

  // Every bench-side transfer in flight is dropped with the block's
  task automatic begin_reset();
    quiet = 1;
    model.reset_all();
    link_queue.delete();
    link_mode      = 1;
    host_open_data = 0;
    link_staged    = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      credit_usable[c]   = 0;
      credit_next[c]     = 0;
      credit_returned[c] = 0;
    end
    foreach (wdone_pending[i])
      wdone_stale.push_back(wdone_pending[i]);
    wdone_pending.delete();
    wdone_raw.delete();
    wdone_staged = 0;
    snoop_queue.delete();
    snoop_active = 0;
    answers.delete();
    cfg_queue.delete();
    cfg_state   = 0;
    enable_edge = -1;
    read_hold_clear();
    clear_trackers();
  endtask

  task automatic clear_trackers();
    for (int s = 0; s < SLICES; s++) begin
      req_shown[s] = 0;
      rwd_shown[s] = 0;
    end
    birsp_shown      = 0;
    conflict_shown   = 0;
    snoop_ready_last = 0;
    cfg_rsp_waiting  = 0;
  endtask

  // --------------------------------------------------------------------------
  // Link credits
  // --------------------------------------------------------------------------

  task automatic sample_credits();
    int shown [CHANNELS];
    shown[CHANNEL_REQ]      = int'(link_credit_req);
    shown[CHANNEL_RWD]      = int'(link_credit_rwd);
    shown[CHANNEL_BIRSP]    = int'(link_credit_birsp);
    shown[CHANNEL_CONFLICT] = int'(link_credit_conflict);
    for (int c = 0; c < CHANNELS; c++) begin
      if (quiet) begin
        credit_usable[c] = 0;
        credit_next[c]   = 0;
        continue;
      end
      if (shown[c] > 4)
        model.fail($sformatf("link credit channel %0d returns %0d in one cycle", c, shown[c]));
      if (shown[c] != 0 && !model.enabled)
        model.fail($sformatf("link credit channel %0d returned before enable", c));
      if (shown[c] != 0)
        last_credit_cycle[c] = cycle;
      credit_returned[c] += shown[c];

      // A credit shown in cycle t is used from cycle t+2
      credit_usable[c] += credit_next[c];
      credit_next[c]    = shown[c];
      if (credit_usable[c] + credit_next[c] > channel_depth(c))
        model.fail($sformatf("link credit channel %0d: host holds %0d, above the depth %0d",
                             c, credit_usable[c] + credit_next[c], channel_depth(c)));
    end
  endtask

  function automatic bit credits_full();
    for (int c = 0; c < CHANNELS; c++)
      if (credit_usable[c] + credit_next[c] != channel_depth(c))
        return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic monitor_cfg();
    if (cfg_state == 1 && ce_cfg_req_ready) begin
      cfg_accept_edge = cycle;
      cfg_state = 2;
      if (cfg_current.write && cfg_current.addr[11:2] == REG_CTRL[11:2] && cfg_current.wdata[0]
          && !model.enabled) begin
        model.enabled = 1;
        enable_edge   = cycle;
      end
      if (cfg_current.write && cfg_current.addr[11:2] == REG_ERROR[11:2])
        model.error_bits = model.error_bits & ~cfg_current.wdata;
    end else if (cfg_state == 2 && ce_cfg_req_ready)
      model.fail("ce_cfg_req_ready high while a response is outstanding");

    if (cfg_rsp_waiting && (!ce_cfg_rsp_valid || {ce_cfg_rsp_data, ce_cfg_rsp_error} !== cfg_rsp_last))
      model.fail("register response withdrawn or changed before it was taken");
    cfg_rsp_waiting = ce_cfg_rsp_valid && !ce_cfg_rsp_ready;
    cfg_rsp_last    = {ce_cfg_rsp_data, ce_cfg_rsp_error};
    if (ce_cfg_rsp_valid) begin
      if (cfg_state != 2)
        model.fail("ce_cfg_rsp_valid with no request taken");
      else if (ce_cfg_rsp_ready) begin
        cfg_last_data  = ce_cfg_rsp_data;
        cfg_last_error = ce_cfg_rsp_error;
        if (cfg_current.write && ce_cfg_rsp_data !== 32'h0)
          model.fail($sformatf("register write to %h answered with data %h",
                               cfg_current.addr, ce_cfg_rsp_data));
        cfg_responses++;
        cfg_state = 0;
      end
    end
  endtask

  task automatic drive_cfg();
    if (cfg_state == 0 && cfg_queue.size() > 0) begin
      cfg_current = cfg_queue.pop_front();
      cfg_state = 1;
    end
    ce_cfg_req_valid <= (cfg_state == 1);
    ce_cfg_req_write <= cfg_current.write;
    ce_cfg_req_addr  <= cfg_current.addr;
    ce_cfg_req_wdata <= cfg_current.wdata;
    ce_cfg_rsp_ready <= ready_value(cfg_ready_mode, ce_ready_pct, ce_cfg_rsp_ready);
  endtask

  // --------------------------------------------------------------------------
  // Snoop and CE streams
  // --------------------------------------------------------------------------

  task automatic monitor_snoop();
    if (ce_snoop_ready && snoop_ready_last)
      model.fail("ce_snoop_ready high in two cycles running");
    snoop_ready_last = ce_snoop_ready;
    if (ce_snoop_ready) begin
      if (!snoop_active)
        model.fail("ce_snoop_ready without ce_snoop_valid");
      else begin
        model.snoop_accepted(snoop_current.line, snoop_current.tag, cycle);
        snoop_accept_edge = cycle;
        snoop_active = 0;
        if (answer_max >= 0 && snoop_current.line[1:0] == snoop_current.tag[1:0]) begin
          answer_t a;
          a.line      = snoop_current.line;
          a.tag       = snoop_current.tag;
          a.due       = cycle + random_range(answer_min, answer_max);
          a.writeback = ($urandom % 100) < gen_writeback;
          answers.push_back(a);
        end
      end
    end
  endtask

  task automatic drive_snoop();
    if (!snoop_active && snoop_queue.size() > 0) begin
      snoop_current = snoop_queue.pop_front();
      snoop_active = 1;
    end
    ce_snoop_valid <= snoop_active;
    ce_snoop_addr  <= snoop_current.line;
    ce_snoop_tag   <= snoop_current.tag;
  endtask

  task automatic monitor_birsp();
    if (ce_birsp_valid) begin
      if (!birsp_shown)
        model.birsp_shown(ce_birsp_data, cycle);
      else if (ce_birsp_data !== birsp_last)
        model.fail("ce_birsp_data changed before it was taken");
      birsp_last  = ce_birsp_data;
      birsp_shown = 1;
      if (ce_birsp_ready) begin
        model.birsp_taken(ce_birsp_data);
        birsp_shown = 0;
        for (int s = 0; s < SLICES; s++)
          if (read_hold_armed[s] && read_hold_birsp_cycle[s] < 0 && ce_birsp_data[11:0] == read_hold_tag[s])
            read_hold_birsp_cycle[s] = cycle;
      end
    end else if (birsp_shown) begin
      model.fail("ce_birsp_valid withdrawn before it was taken");
      birsp_shown = 0;
    end
  endtask

  task automatic monitor_conflict();
    if (ce_conflict_valid) begin
      if (!conflict_shown)
        model.conflict_shown(ce_conflict_addr, ce_conflict_tag, cycle);
      else if ({ce_conflict_tag, ce_conflict_addr} !== conflict_last)
        model.fail("ce_conflict data changed before it was taken");
      conflict_last  = {ce_conflict_tag, ce_conflict_addr};
      conflict_shown = 1;
      if (ce_conflict_ready) begin
        model.conflict_taken();
        conflict_shown = 0;
      end
    end else if (conflict_shown) begin
      model.fail("ce_conflict_valid withdrawn before it was taken");
      conflict_shown = 0;
    end
  endtask

  task automatic drive_ce_ready();
    ce_birsp_ready    <= ready_value(birsp_ready_mode, ce_ready_pct, ce_birsp_ready);
    ce_conflict_ready <= ready_value(conflict_ready_mode, ce_ready_pct, ce_conflict_ready);
  endtask

  // --------------------------------------------------------------------------
  // Memory controllers
  // --------------------------------------------------------------------------

  task automatic monitor_memory_controllers();
    int valid_count = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (mc_req_valid[s]) begin
        if (!req_shown[s])
          model.request_shown(s, mc_req_header[s], cycle);
        else if (mc_req_header[s] !== req_last[s])
          model.fail($sformatf("mc%0d_req_header changed before it was taken", s));
        req_last[s]  = mc_req_header[s];
        req_shown[s] = 1;
        if (read_hold_mask[s])
          read_hold_cycles[s]++;
        if (mc_req_ready[s]) begin
          if (read_hold_armed[s] && mc_req_header[s][61:16] == read_hold_line[s])
            read_hold_taken(s);
          model.request_taken(s);
          req_shown[s] = 0;
        end
      end else if (req_shown[s]) begin
        model.fail($sformatf("mc%0d_req_valid withdrawn before it was taken", s));
        req_shown[s] = 0;
      end

      if (mc_rwd_ready[s] && !rwd_ready_seen[s])
        rwd_ready_rise[s] = cycle;
      rwd_ready_seen[s] = mc_rwd_ready[s];

      if (mc_rwd_valid[s]) begin
        valid_count++;
        if (mc_wdata_slice !== 2'(s))
          model.fail($sformatf("mc_wdata_slice %0d while mc%0d_rwd_valid is high", mc_wdata_slice, s));
        if (!rwd_shown[s])
          model.write_shown(s, mc_rwd_header[s], mc_wdata, cycle);
        else if (mc_rwd_header[s] !== rwd_last[s] || mc_wdata !== wdata_last)
          model.fail($sformatf("mc%0d_rwd header or mc_wdata changed before it was taken", s));
        rwd_last[s]  = mc_rwd_header[s];
        wdata_last   = mc_wdata;
        rwd_shown[s] = 1;
        if (mc_rwd_ready[s]) begin
          int id = model.write_taken(s);
          wdone_t w;
          w.slice = 2'(s);
          w.index = mc_rwd_header[s][13:8];
          w.due   = cycle + random_range(done_min[s], done_max[s]);
          w.held  = done_hold[s];
          if (id >= 0)
            wdone_pending.push_back(w);
          writes_taken[s]++;
          write_take_cycles[s].push_back(cycle);
          rwd_shown[s] = 0;
        end
      end else if (rwd_shown[s]) begin
        model.fail($sformatf("mc%0d_rwd_valid withdrawn before it was taken", s));
        rwd_shown[s] = 0;
      end
    end
    if (valid_count > 1)
      model.fail($sformatf("%0d mcN_rwd_valid high in one cycle", valid_count));
  endtask

  task automatic drive_memory_controllers();
    for (int s = 0; s < SLICES; s++) begin
      mc_req_ready_drive[s] <= ready_value(req_ready_mode[s], req_ready_pct[s], mc_req_ready_drive[s]);
      mc_rwd_ready[s] <= ready_value(rwd_ready_mode[s], rwd_ready_pct[s], mc_rwd_ready[s]);
      read_hold_open[s] <= read_hold_birsp_cycle[s] >= 0
                           && cycle >= read_hold_birsp_cycle[s] + read_hold_delay[s] - 1;
    end
  endtask

  // Ready stays low for the read of the line until the delay after the
  // BIRsp's take has passed, so the read can be taken at that edge
  task automatic read_hold_arm(int slice, logic [45:0] line, logic [11:0] tag, int delay);
    read_hold_armed[slice]      <= 1'b1;
    read_hold_open[slice]       <= 1'b0;
    read_hold_line[slice]       <= line;
    read_hold_tag[slice]        <= tag;
    read_hold_delay[slice]      = delay;
    read_hold_birsp_cycle[slice] = -1;
    read_hold_cycles[slice]     = 0;
  endtask

  task automatic read_hold_clear();
    for (int s = 0; s < SLICES; s++) begin
      read_hold_armed[s]       <= 1'b0;
      read_hold_open[s]        <= 1'b0;
      read_hold_birsp_cycle[s] = -1;
    end
  endtask

  task automatic read_hold_taken(int slice);
    $display("[cycle %0d] mc%0d read of line %h held for %0d cycles, taken %0d cycles after BIRsp %h was taken",
             cycle, slice, read_hold_line[slice], read_hold_cycles[slice],
             cycle - read_hold_birsp_cycle[slice], read_hold_tag[slice]);
    if (read_hold_cycles[slice] == 0)
      model.fail($sformatf("bench: read of line %h on mc%0d taken without being held", read_hold_line[slice], slice));
    read_hold_armed[slice] <= 1'b0;
  endtask

  task automatic drive_write_done();
    int     pick = -1;
    wdone_t w;
    if (wdone_raw.size() > 0) begin
      w = wdone_raw.pop_front();
      pick = 0;
    end else begin
      for (int i = 0; i < wdone_pending.size(); i++)
        if (!wdone_pending[i].held && wdone_pending[i].due <= cycle
            && (pick < 0 || wdone_pending[i].due < wdone_pending[pick].due))
          pick = i;
      if (pick >= 0) begin
        w = wdone_pending[pick];
        wdone_pending.delete(pick);
      end
    end
    wdone_staged       = (pick >= 0);
    wdone_staged_slice = w.slice;
    wdone_staged_index = w.index;
    ce_wdone_valid <= (pick >= 0);
    ce_wdone_slice <= w.slice;
    ce_wdone_index <= w.index;
  endtask

  // --------------------------------------------------------------------------
  // Inputs sampled at this edge
  // --------------------------------------------------------------------------

  task automatic apply_staged();
    for (int k = 0; k < SLOTS; k++)
      if (link_staged.valid[k]) begin
        model.link_slot(int'(link_staged.kind[k]), link_staged.data[128*k +: 128],
                        link_staged.forced[k], cycle);
        if (window_start >= 0 && cycle >= window_start && cycle < window_end)
          window_slots++;
      end
    link_staged = '0;
    if (wdone_staged)
      model.write_done(int'(wdone_staged_slice), int'(wdone_staged_index), cycle);
    wdone_staged = 0;
  endtask

  // Work outstanding with nothing held back by the bench, and no slot,
  // snoop, write-done or output transfer for HANG_CYCLES, is a deadlock
  task automatic check_progress();
    int  mark = model.delivered + model.sent_slots + model.snoops_accepted + model.writes_done;
    bit  held = 0;
    bit  waiting;
    foreach (wdone_pending[i])
      held |= wdone_pending[i].held;
    for (int s = 0; s < SLICES; s++)
      held |= (req_ready_mode[s] == MODE_LOW) || (rwd_ready_mode[s] == MODE_LOW);
    held |= (birsp_ready_mode == MODE_LOW) || (conflict_ready_mode == MODE_LOW);
    waiting = model.outstanding_all() != 0 || snoop_active || link_queue.size() != 0;
    if (mark != progress_mark || held || !waiting) begin
      progress_mark  = mark;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle >= HANG_CYCLES) begin
      model.fail($sformatf("hang: no progress for %0d cycles (req %0d rwd %0d birsp %0d conflict %0d outstanding, snoop waiting %0b, link cycles queued %0d)",
                           HANG_CYCLES, model.outstanding(KIND_REQ), model.outstanding(KIND_RWD),
                           model.outstanding(KIND_BIRSP), model.outstanding(KIND_CONFLICT),
                           snoop_active, link_queue.size()));
      progress_cycle = cycle;
    end
  endtask

  // ==========================================================================
  // Link driver
  // ==========================================================================

  task automatic drive_link();
    link_cycle_t c;
    int          need [CHANNELS];
    bit          ok;
    bit          generated;
    c = '0;
    ok = 0;
    generated = 0;

    if (!quiet && model.enabled) begin
      if (host_open_data == 0 && answers_due())
        c = answer_cycle();
      else if (link_mode == 1 && link_queue.size() > 0) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          need[ch] = 0;
        for (int k = 0; k < SLOTS; k++)
          if (link_queue[0].valid[k] && !link_queue[0].forced[k]
              && kind_channel(int'(link_queue[0].kind[k])) >= 0)
            need[kind_channel(int'(link_queue[0].kind[k]))]++;
        ok = 1;
        for (int ch = 0; ch < CHANNELS; ch++)
          if (need[ch] > credit_usable[ch])
            ok = 0;
        if (ok) begin
          c = link_queue.pop_front();
          for (int ch = 0; ch < CHANNELS; ch++)
            credit_usable[ch] -= need[ch];
        end
      end else if (link_mode == 2) begin
        c = generate_cycle();
        generated = 1;
      end
    end else if (link_mode == 3 && link_queue.size() > 0)
      c = link_queue.pop_front();

    for (int k = 0; k < SLOTS; k++)
      if (c.valid[k] && !generated) begin
        if (int'(c.kind[k]) == KIND_RWD)
          host_open_data = 4;
        else if (int'(c.kind[k]) == KIND_DATA && host_open_data > 0)
          host_open_data--;
      end
    link_staged = c;
    link_slot_valid <= c.valid;
    link_slot_data  <= c.data;
  endtask

  function automatic bit answers_due();
    foreach (answers[i])
      if (answers[i].due <= cycle && credit_usable[CHANNEL_BIRSP] > 0)
        return link_mode != 2;
    return 0;
  endfunction

  // One BIRsp in its own cycle, for the case and reset programs
  function automatic link_cycle_t answer_cycle();
    link_cycle_t c = '0;
    foreach (answers[i])
      if (answers[i].due <= cycle) begin
        c.valid[0]   = 1'b1;
        c.kind[0]    = 3'(KIND_BIRSP);
        c.data[127:0] = make_birsp(answers[i].tag);
        credit_usable[CHANNEL_BIRSP]--;
        answers.delete(i);
        break;
      end
    return c;
  endfunction

  // Traffic of the current profile, four slots a cycle where credits allow
  function automatic link_cycle_t generate_cycle();
    link_cycle_t c = '0;
    for (int k = 0; k < SLOTS; k++) begin
      int          pick;
      int          total;
      int          slice;
      logic [45:0] line;
      if (host_open_data > 0) begin
        if (($urandom % 100) < gen_gap)
          continue;
        c.valid[k] = 1'b1;
        c.kind[k]  = 3'(KIND_DATA);
        c.data[128*k +: 128] = random_slot();
        host_open_data--;
        continue;
      end
      if (($urandom % 100) < gen_gap)
        continue;

      // Host answers to snoops go first, with the write-back ahead of its BIRsp
      pick = -1;
      foreach (answers[i])
        if (answers[i].due <= cycle) begin
          pick = i;
          break;
        end
      if (pick >= 0) begin
        if (answers[pick].writeback && credit_usable[CHANNEL_RWD] > 0) begin
          c.valid[k] = 1'b1;
          c.kind[k]  = 3'(KIND_RWD);
          c.data[128*k +: 128] = make_header(KIND_RWD, answers[pick].line);
          credit_usable[CHANNEL_RWD]--;
          answers[pick].writeback = 0;
          host_open_data = 4;
          continue;
        end
        if (!answers[pick].writeback && credit_usable[CHANNEL_BIRSP] > 0) begin
          c.valid[k] = 1'b1;
          c.kind[k]  = 3'(KIND_BIRSP);
          c.data[128*k +: 128] = make_birsp(answers[pick].tag);
          credit_usable[CHANNEL_BIRSP]--;
          answers.delete(pick);
          continue;
        end
      end

      total = gen_req + gen_rwd + gen_conflict + gen_unknown;
      if (total == 0)
        continue;
      pick  = int'($urandom % total);
      slice = random_slice();
      line  = (gen_hot > 0) ? hot_line(slice) : random_line(slice, 1'b0);
      if (pick < gen_req) begin
        if (credit_usable[CHANNEL_REQ] > 0) begin
          c.valid[k] = 1'b1;
          c.kind[k]  = 3'(KIND_REQ);
          c.data[128*k +: 128] = make_header(KIND_REQ, line);
          credit_usable[CHANNEL_REQ]--;
        end
      end else if (pick < gen_req + gen_rwd) begin
        if (credit_usable[CHANNEL_RWD] > 0) begin
          c.valid[k] = 1'b1;
          c.kind[k]  = 3'(KIND_RWD);
          c.data[128*k +: 128] = make_header(KIND_RWD, line);
          credit_usable[CHANNEL_RWD]--;
          host_open_data = 4;
        end
      end else if (pick < gen_req + gen_rwd + gen_conflict) begin
        if (credit_usable[CHANNEL_CONFLICT] > 0) begin
          c.valid[k] = 1'b1;
          c.kind[k]  = 3'(KIND_CONFLICT);
          c.data[128*k +: 128] = make_header(KIND_CONFLICT, line);
          credit_usable[CHANNEL_CONFLICT]--;
        end
      end else begin
        c.valid[k] = 1'b1;
        c.kind[k]  = 3'(KIND_UNKNOWN);
        c.data[128*k +: 128] = make_unknown(4'(random_range(5, 15)));
      end

      // A request that finds no credit is replaced by another request slot
      if (!c.valid[k] && credit_usable[CHANNEL_REQ] > 0 && gen_req > 0) begin
        c.valid[k] = 1'b1;
        c.kind[k]  = 3'(KIND_REQ);
        c.data[128*k +: 128] = make_header(KIND_REQ, line);
        credit_usable[CHANNEL_REQ]--;
      end
    end

    // CE snoops of the profile
    if (gen_snoop > 0 && !snoop_active && snoop_queue.size() == 0 && ($urandom % 100) < gen_snoop) begin
      snoop_request_t s;
      int slice = random_range(0, SLICES - 1);
      s.line = gen_snoop_hot ? hot_line(slice) : random_line(slice, 1'b1);
      s.tag  = new_tag(slice);
      snoop_queue.push_back(s);
    end
    return c;
  endfunction

  // ==========================================================================
  // Test-side tasks
  // ==========================================================================

  task automatic step(int n);
    repeat (n) @(tick);
  endtask

  task automatic finish_bench(string reason);
    $display("[cycle %0d] %0d headers and %0d slots since the last reset, %0d transfers out",
             cycle, model.sent_headers, model.sent_slots, model.delivered);
    if (reason != "" ) begin
      $display("BENCH FAIL %s (%0d check failures)", reason, model.failures);
      $error("%s", reason);
      $finish;
    end
    if (model.failures > 0) begin
      $display("BENCH FAIL %0d check failures", model.failures);
      $error("%0d check failures", model.failures);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic cfg_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] data, output logic error);
    cfg_request_t r;
    int           responses_before = cfg_responses;
    longint       start  = cycle;
    r.write = write;
    r.addr  = addr;
    r.wdata = wdata;
    cfg_queue.push_back(r);
    while (cfg_responses == responses_before) begin
      step(1);
      if (cycle - start > 200) begin
        model.fail($sformatf("register access to %h got no response", addr));
        data  = '0;
        error = 1'b1;
        return;
      end
    end
    data  = cfg_last_data;
    error = cfg_last_error;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic error;
    cfg_access(1'b0, addr, 32'h0, data, error);
    if (error)
      model.fail($sformatf("register read of %h set ce_cfg_rsp_error", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error);
    logic [31:0] rsp;
    logic        error;
    cfg_access(1'b1, addr, data, rsp, error);
    if (error !== expect_error)
      model.fail($sformatf("register write of %h: ce_cfg_rsp_error %b, expected %b",
                           addr, error, expect_error));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      model.fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  task automatic reg_unmapped(logic [11:0] addr);
    logic [31:0] data;
    logic        error;
    cfg_access(1'b0, addr, 32'h0, data, error);
    if (!error || data !== 32'h0)
      model.fail($sformatf("read of unmapped %h: data %h error %b, expected 0 with error", addr, data, error));
    cfg_access(1'b1, addr, 32'hFFFF_FFFF, data, error);
    if (!error)
      model.fail($sformatf("write of unmapped %h: no ce_cfg_rsp_error", addr));
  endtask

  // Reset for the given low cycles, then optionally enable
  task automatic do_reset(int low_cycles, bit enable);
    reset_request = low_cycles;
    step(1);
    while (quiet)
      step(1);
    if (enable)
      enable_block();
  endtask

  task automatic enable_block();
    longint start;
    reg_write(REG_CTRL, 32'h1, 0);
    start = cycle;
    while (!credits_full()) begin
      step(1);
      if (cycle - start > 40) begin
        model.fail("credits of every channel not returned within 40 cycles of enable");
        return;
      end
    end
  endtask

  function automatic bit bench_idle();
    if (model.outstanding_all() != 0 || link_queue.size() != 0 || host_open_data != 0)
      return 0;
    if (snoop_queue.size() != 0 || snoop_active || answers.size() != 0 || cfg_state != 0)
      return 0;
    if (wdone_raw.size() != 0)
      return 0;
    foreach (wdone_pending[i])
      if (!wdone_pending[i].held)
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit);
    longint start = cycle;
    stop_generator();
    while (!bench_idle()) begin
      step(1);
      if (cycle - start > limit) begin
        model.fail($sformatf("drain: not idle after %0d cycles (req %0d rwd %0d birsp %0d conflict %0d link %0d data %0d snoop %0d answers %0d register %0d write-done %0d)",
                             limit, model.outstanding(KIND_REQ), model.outstanding(KIND_RWD),
                             model.outstanding(KIND_BIRSP), model.outstanding(KIND_CONFLICT),
                             link_queue.size(), host_open_data, snoop_queue.size() + snoop_active,
                             answers.size(), cfg_state, wdone_pending.size() + wdone_raw.size()));
        return;
      end
    end
    step(16);
    if (model.enabled && !credits_full())
      model.fail($sformatf("idle: host credits req %0d rwd %0d birsp %0d conflict %0d, expected the depths",
                           credit_usable[0] + credit_next[0], credit_usable[1] + credit_next[1],
                           credit_usable[2] + credit_next[2], credit_usable[3] + credit_next[3]));
  endtask

  // Every register against the model, with the block idle
  task automatic check_registers();
    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h8000_0000, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, model.error_bits, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR_COUNT, 32'(model.error_count), 32'hFFFF_FFFF);
    reg_expect(REG_POOL, 32'd128, 32'hFFFF_FFFF);
    reg_expect(REG_SLICE_LINES, 32'h0, 32'hFFFF_FFFF);
    for (int s = 0; s < SLICES; s++) begin
      logic [11:0] base = REG_SLICE_BASE + 12'(s) * REG_SLICE_STEP;
      int          entries = model.writes_at_mc[s] + model.open_snoops(s);
      reg_expect(base + SLICE_REQ_COUNT,   {16'h0, model.req_count[s]},   32'hFFFF_FFFF);
      reg_expect(base + SLICE_RWD_COUNT,   {16'h0, model.rwd_count[s]},   32'hFFFF_FFFF);
      reg_expect(base + SLICE_SNOOP_COUNT, {16'h0, model.snoop_count[s]}, 32'hFFFF_FFFF);
      reg_expect(base + SLICE_BIRSP_COUNT, {16'h0, model.birsp_count[s]}, 32'hFFFF_FFFF);
      reg_expect(base + SLICE_TABLE,
                 {18'h0, 6'(model.open_snoops(s)), 2'b00, 6'(entries)},
                 32'hFFFF_FFFF);
      reg_expect(base + SLICE_ERRORS, {model.birsp_unmatched[s], model.wdone_unmatched[s]}, 32'hFFFF_FFFF);
      reg_expect(base + SLICE_QUEUES, 32'h0, 32'hFFFF_FFFF);
    end
  endtask

  // Bounds that hold at any time, for reads during traffic
  task automatic check_register_bounds();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (!data[31] || data[5:0] > REQ_INGRESS_DEPTH || data[11:8] > RWD_INGRESS_DEPTH
        || data[19:16] > BIRSP_INGRESS_DEPTH || data[27:24] > CONFLICT_INGRESS_DEPTH)
      model.fail($sformatf("STATUS %h out of range", data));
    reg_read(REG_POOL, data);
    if (data > POOL_LINES)
      model.fail($sformatf("POOL %h above %0d lines", data, POOL_LINES));
    reg_read(REG_SLICE_LINES, data);
    for (int s = 0; s < SLICES; s++)
      if (data[8*s +: 8] > named_count("slice_lines"))
        model.fail($sformatf("SLICE_LINES slice %0d holds %0d lines, above %0d",
                             s, data[8*s +: 8], named_count("slice_lines")));

    // Write entries never take the snoop reserve
    for (int s = 0; s < SLICES; s++) begin
      reg_read(REG_SLICE_BASE + 12'(s) * REG_SLICE_STEP + SLICE_TABLE, data);
      if (data[5:0] > CT_ENTRIES || data[13:8] > data[5:0]
          || data[5:0] - data[13:8] > CT_ENTRIES - CT_SNOOP_RESERVE)
        model.fail($sformatf("slice %0d TABLE %h out of range", s, data));
    end
  endtask

  // ==========================================================================
  // Traffic profiles
  // ==========================================================================

  task automatic profile(string name);
    gen_req       = 0;
    gen_rwd       = 0;
    gen_conflict  = 0;
    gen_unknown   = 0;
    gen_gap       = 0;
    gen_hot       = 0;
    gen_slices    = 4'hF;
    gen_snoop     = 0;
    gen_snoop_hot = 0;
    gen_writeback = 0;
    case (name)
      "spread": begin
        gen_req      = 62;
        gen_rwd      = 8;
        gen_conflict = 2;
        gen_snoop    = 15;
        answer_min   = 2;
        answer_max   = 10;
      end
      "reads": begin
        gen_req = 100;
      end
      "writes": begin
        gen_rwd = 100;
      end
      "hot": begin
        gen_req       = 50;
        gen_rwd       = 16;
        gen_conflict  = 3;
        gen_gap       = 12;
        gen_hot       = 3;
        gen_snoop     = 25;
        gen_snoop_hot = 1;
        gen_writeback = 35;
        answer_min    = 1;
        answer_max    = 25;
      end
      "mixed": begin
        gen_unknown   = 1;
        gen_req       = 50;
        gen_rwd       = 12;
        gen_conflict  = 4;
        gen_gap       = 6;
        gen_hot       = 24;
        gen_snoop     = 20;
        gen_snoop_hot = 1;
        gen_writeback = 20;
        answer_min    = 1;
        answer_max    = 12;
      end
      default: ;
    endcase
  endtask

  task automatic set_ready_all(int mode, int pct);
    for (int s = 0; s < SLICES; s++) begin
      req_ready_mode[s] = mode;
      rwd_ready_mode[s] = mode;
      req_ready_pct[s]  = pct;
      rwd_ready_pct[s]  = pct;
    end
    birsp_ready_mode    = mode;
    conflict_ready_mode = mode;
    ce_ready_pct        = pct;
  endtask

  task automatic run_traffic(int cycles);
    link_mode = 2;
    step(cycles);
    stop_generator();
  endtask

  // The generator may stop inside a write, whose data slots then go first
  task automatic stop_generator();
    link_cycle_t c = '0;
    if (link_mode == 2 && host_open_data > 0) begin
      for (int k = 0; k < host_open_data; k++) begin
        c.valid[k] = 1'b1;
        c.kind[k]  = 3'(KIND_DATA);
        c.data[128*k +: 128] = random_slot();
      end
      link_queue.push_front(c);
    end
    if (link_mode == 2)
      link_mode = 1;
  endtask

  // ==========================================================================
  // Programs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    do_reset(4, 1);
    profile("spread");
    set_ready_all(MODE_RANDOM, 95);
    for (int s = 0; s < SLICES; s++) begin
      done_min[s] = 4;
      done_max[s] = 24;
    end
    window_start = cycle + 300;
    window_end   = cycle + 2300;
    window_slots = 0;
    link_mode    = 2;
    while (cycle < window_end)
      check_register_bounds();
    stop_generator();
    $display("FIGURE slots_per_cycle %0.3f", real'(window_slots) / real'(window_end - window_start));
    window_start = -1;
    drain(3000);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic on a few hot lines, every kind meeting on them
  // --------------------------------------------------------------------------

  task automatic test_stress();
    string name;
    longint stop;
    if (!$value$plusargs("profile=%s", name))
      name = "hot";
    do_reset(4, 1);
    profile(name);
    set_ready_all(MODE_RANDOM, 65);
    cfg_ready_mode = MODE_RANDOM;
    for (int s = 0; s < SLICES; s++) begin
      done_min[s] = 0;
      done_max[s] = 30;
    end
    stop = cycle + 2400;
    link_mode = 2;
    while (cycle < stop)
      check_register_bounds();
    drain(5000);
    check_registers();

    // Second half with every ready high and snoops everywhere
    set_ready_all(MODE_HIGH, 100);
    gen_snoop = 40;
    stop = cycle + 800;
    link_mode = 2;
    step(800);
    drain(5000);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Idle latency, from a case file
  // --------------------------------------------------------------------------

  task automatic test_latency();
    string file;
    if (!$value$plusargs("case=%s", file))
      file = "tests/cases/r10_idle_latency.txt";
    run_case(file);
  endtask

  // --------------------------------------------------------------------------
  // Writes of one slice, streamed and after a memory-controller stall
  // --------------------------------------------------------------------------

  task automatic test_write_rate();
    localparam int RATE_SLICE = 2;
    localparam int QUEUED     = 20;
    longint      start;
    int          taken_before;
    real         rate;
    logic [31:0] data;
    longint      first;
    longint      last;
    int          done_delay;

    do_reset(4, 1);
    case_defaults();
    if (!$value$plusargs("done_delay=%d", done_delay))
      done_delay = 1;
    for (int s = 0; s < SLICES; s++) begin
      done_min[s] = done_delay;
      done_max[s] = done_delay;
    end

    // Link full of writes to one slice, 0.8 a cycle
    profile("writes");
    gen_slices = 1 << RATE_SLICE;
    link_mode  = 2;
    step(200);
    taken_before = writes_taken[RATE_SLICE];
    step(2000);
    rate = real'(writes_taken[RATE_SLICE] - taken_before) / 2000.0;
    stop_generator();
    profile("idle");
    $display("[cycle %0d] slice %0d takes %0.3f writes a cycle", cycle, RATE_SLICE, rate);
    if (rate < 0.79)
      model.fail($sformatf("write rate: slice %0d takes %0.3f writes a cycle, below 0.79", RATE_SLICE, rate));
    drain(2000);

    // Writes queued behind a stalled memory controller
    rwd_ready_mode[RATE_SLICE] = MODE_LOW;
    step(2);
    for (int i = 0; i < QUEUED; i++)
      queue_header(KIND_RWD, random_line(RATE_SLICE, 1'b0), 4);
    close_cycle(0);
    step(150);
    reg_read(REG_STATUS, data);
    if (link_queue.size() != 0 || data[11:8] != 0 || model.outstanding(KIND_RWD) != QUEUED)
      model.fail($sformatf("write rate: %0d writes outstanding and STATUS %h after the stall, expected %0d in the slice",
                           model.outstanding(KIND_RWD), data, QUEUED));

    // Every queued write leaves in the cycle after the one before
    write_take_cycles[RATE_SLICE].delete();
    rwd_ready_mode[RATE_SLICE] = MODE_HIGH;
    start = cycle;
    while (write_take_cycles[RATE_SLICE].size() < QUEUED && cycle - start < 400)
      step(1);
    if (write_take_cycles[RATE_SLICE].size() < QUEUED)
      model.fail($sformatf("write rate: %0d of %0d queued writes taken within 400 cycles of ready",
                           write_take_cycles[RATE_SLICE].size(), QUEUED));
    else begin
      first = write_take_cycles[RATE_SLICE][0];
      last  = write_take_cycles[RATE_SLICE][QUEUED - 1];
      $display("[cycle %0d] %0d queued writes leave from %0d to %0d cycles after ready rises",
               cycle, QUEUED, first - rwd_ready_rise[RATE_SLICE], last - rwd_ready_rise[RATE_SLICE]);
      if (first - rwd_ready_rise[RATE_SLICE] > 2 || last - first != QUEUED - 1)
        model.fail($sformatf("write rate: %0d queued writes take %0d cycles after %0d idle cycles, expected %0d cycles after at most 2",
                             QUEUED, last - first + 1, first - rwd_ready_rise[RATE_SLICE], QUEUED));
    end
    drain(2000);
    check_registers();
  endtask

  // --------------------------------------------------------------------------
  // Reset in mid-traffic and the first access after reset at every port
  // --------------------------------------------------------------------------

  task automatic test_reset();
    longint           predicted;
    snoop_request_t   snoop;
    link_cycle_t      c;
    logic [31:0]      data;
    int               slice;
    logic [45:0]      line;

    // First cycle after reset, with the enable at the earliest edge
    for (int round = 0; round < 3; round++) begin
      reset_request = (round == 2) ? 1 : 5;
      step(1);
      predicted = cycle + ((round == 2) ? 1 : 5) + 1;

      // Held through reset: a register read, a snoop, slots and write-dones
      reg_queue_read(round == 1 ? REG_STATUS : REG_CTRL);
      slice = round + 1;
      snoop.line = random_line(slice, 1'b1);
      snoop.tag  = {10'(round + 7), 2'(slice)};
      snoop_queue.push_back(snoop);
      link_mode = 3;
      for (int i = 0; i < (predicted - cycle) / 2 + 2; i++) begin
        c = '0;
        c.valid = 4'hF;
        c.kind  = {3'(KIND_DATA), 3'(KIND_DATA), 3'(KIND_RWD), 3'(KIND_REQ)};
        c.data  = {random_slot(), random_slot(), make_header(KIND_RWD, random_line(i % 4, 1'b0)),
                   make_header(KIND_REQ, random_line(i % 4, 1'b0))};
        link_queue.push_back(c);
        c.kind  = {3'(KIND_UNKNOWN), 3'(KIND_REQ), 3'(KIND_DATA), 3'(KIND_DATA)};
        c.data  = {make_unknown(4'hF), make_header(KIND_REQ, random_line(i % 4, 1'b0)),
                   random_slot(), random_slot()};
        link_queue.push_back(c);
      end
      foreach (wdone_stale[i])
        wdone_raw.push_back(wdone_stale[i]);
      wdone_stale.delete();
      for (int i = 0; i < 3; i++) begin
        wdone_t w;
        w.slice = 2'(i);
        w.index = 6'(i);
        w.due   = 0;
        w.held  = 0;
        wdone_raw.push_back(w);
      end

      while (cfg_state != 0 || cfg_queue.size() != 0)
        step(1);
      if (release_edge != predicted)
        model.fail($sformatf("reset: release edge %0d, bench expected %0d", release_edge, predicted));
      if (cfg_accept_edge != release_edge + 3)
        model.fail($sformatf("reset: ce_cfg_req taken at R+%0d, expected R+3", cfg_accept_edge - release_edge));
      if (cfg_last_data !== 32'h0 || cfg_last_error)
        model.fail($sformatf("reset: first register read returned %h error %b", cfg_last_data, cfg_last_error));
      while (link_queue.size() != 0 || wdone_raw.size() != 0)
        step(1);
      link_mode = 1;
      step(2);

      // The snoop must wait for the enable, and for R+6
      if (round == 1)
        step(12);
      if (snoop_active == 0)
        model.fail("reset: snoop accepted before enable");
      enable_block();
      while (snoop_active && cycle < enable_edge + 60)
        step(1);
      if (snoop_active)
        model.fail("reset: snoop not accepted within 60 cycles of enable");
      else if (snoop_accept_edge < release_edge + 6 || snoop_accept_edge <= enable_edge)
        model.fail($sformatf("reset: ce_snoop_ready at R+%0d, enable at R+%0d",
                             snoop_accept_edge - release_edge, enable_edge - release_edge));
      answer_now(snoop.tag);
      drain(200);
      check_registers();

      // Traffic with writes waiting on their write-done, then reset in the middle
      profile("spread");
      set_ready_all(MODE_RANDOM, 80);
      for (int s = 0; s < SLICES; s++) begin
        done_min[s] = 30;
        done_max[s] = 90;
      end
      link_mode = 2;
      step(150 + 40 * round);
    end

    // Write-dones from before the reset were discarded: a new write to a line
    // still holds a younger request until its own write-done
    reset_request = 4;
    step(1);
    link_mode = 1;
    foreach (wdone_stale[i])
      wdone_raw.push_back(wdone_stale[i]);
    wdone_stale.delete();
    while (quiet || wdone_raw.size() != 0)
      step(1);
    step(2);
    enable_block();
    set_ready_all(MODE_HIGH, 100);
    for (int s = 0; s < SLICES; s++) begin
      done_hold[s] = 1;
      line = random_line(s, 1'b0);
      queue_header(KIND_RWD, line, 0);
      queue_header(KIND_REQ, line, 0);
      close_cycle(0);
    end
    step(80);
    if (model.outstanding(KIND_REQ) != SLICES)
      model.fail("reset: a request passed a write whose only write-done came before the reset");
    release_done(-1);
    drain(400);
    check_registers();

    // Clean traffic again
    profile("spread");
    set_ready_all(MODE_RANDOM, 90);
    for (int s = 0; s < SLICES; s++) begin
      done_min[s] = 2;
      done_max[s] = 20;
    end
    run_traffic(500);
    drain(3000);
    check_registers();
  endtask

  task automatic reg_queue_read(logic [11:0] addr);
    cfg_request_t r;
    r.write = 1'b0;
    r.addr  = addr;
    r.wdata = '0;
    cfg_queue.push_back(r);
  endtask

  task automatic answer_now(logic [11:0] tag);
    answer_t a;
    a.line      = '0;
    a.tag       = tag;
    a.due       = cycle;
    a.writeback = 0;
    answers.push_back(a);
  endtask

  // Write-done of one write, found by its line, on the next cycle
  task automatic release_line(int slice, logic [45:0] line);
    int index = model.write_index(slice, line);
    bit found = 0;
    if (index < 0) begin
      model.fail($sformatf("release: no write to line %h at memory controller %0d", line, slice));
      return;
    end
    foreach (wdone_pending[i])
      if (!found && int'(wdone_pending[i].slice) == slice && int'(wdone_pending[i].index) == index) begin
        wdone_pending[i].held = 0;
        wdone_pending[i].due  = cycle;
        found = 1;
      end
    if (!found)
      model.fail($sformatf("release: write-done of line %h not pending", line));
  endtask

  task automatic release_done(int slice, int spacing = 1);
    int n = 0;
    for (int s = 0; s < SLICES; s++)
      if (slice < 0 || slice == s)
        done_hold[s] = 0;
    foreach (wdone_pending[i])
      if (slice < 0 || int'(wdone_pending[i].slice) == slice) begin
        wdone_pending[i].held = 0;
        wdone_pending[i].due  = (spacing == 1) ? cycle + 1 + i : cycle + 1 + spacing * n;
        n++;
      end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  // A case file holds one command a line, with hexadecimal line addresses,
  // tags and register values, and decimal counts. '#' starts a comment.
  // A count may name a size (table_entries, snoop_reserve, table_writes,
  // slice_lines, pool_lines, rwd_ingress, req_ingress) and join terms with
  // +, - and * (table_writes-1, pool_lines-4*slice_lines).
  //
  //   req A, rwd A, rwdh A      request, RwD with its data, RwD header alone
  //   data N, gap               data slots of the open write, invalid slot
  //   conflict A T, birsp T     BIConflict with host tag T, BIRsp with BITag T
  //   unknown C, unknowns N     slot of type code C, N slots of unknown type
  //   reqn N S, rwdn N S        N headers to slice S (or all, in turn)
  //   reqs N A [B C D]          N cycles, each with a request to every line given
  //   alias K A L H             kind K to line A with bit L, then L+1 up to H, flipped
  //   send, force               close the cycle; force sends headers without credit
  //   idle N, sync N, wait N    N empty link cycles, wait for the link queue, wait
  //   fill K S                  send kind K to slice S until the channel is full
  //   start P [M], stop         generator with profile P on slice mask M
  //   traffic N P [M], window N run the generator or measure for N cycles
  //   snoop A T, accept N       present a snoop, wait for it to be taken
  //   snoops N A T              N snoops one after another, to lines A, A+4, ... with tags T, T+4, ...
  //   held N, autoanswer L H    snoop not taken for N cycles, host answers
  //   wdone S I, stale          write-done pulse, write-dones from before reset
  //   ready K S M [P]           ready of port K: 0, 1, toggle or random P%
  //   done S L H, hold S        write-done delay, hold write-dones back
  //   release S [A]             send the held write-dones, or only that of the write to A
  //   release S every N         send the held write-dones one every N cycles
  //   holdread S A T N          mcS_req_ready low while the read of A is offered, until
  //                             N cycles after the BIRsp with BITag T is taken
  //   reset N [noenable], enable
  //   drain N, deliver K N      wait for every header, or every header of kind K
  //   shown K N                 every header of kind K shown on its port within N cycles
  //   outstanding K N           exactly N headers of kind K not yet delivered
  //   expect R V [M], within R M L H, write R V [error], unmapped R
  //   table S V N               TABLE of slice S holds V valid and N snoop entries
  //   regs, bounds              every register against the model, range checks
  //   latency N, rate R         idle latency at most N, link rate at least R/1000

  link_cycle_t building = '0;
  int          building_slots;
  int          building_open;
  bit          building_forced;

  task automatic add_slot(int kind, logic [127:0] data);
    if (building_slots == SLOTS)
      close_cycle(0);
    building.valid[building_slots] = (kind != KIND_NONE);
    building.kind[building_slots]  = 3'(kind);
    building.data[128*building_slots +: 128] = data;
    building_slots++;
  endtask

  task automatic close_cycle(bit forced);
    if (building_slots == 0)
      return;
    if (forced || building_forced)
      building.forced = building.valid;
    link_queue.push_back(building);
    building       = '0;
    building_slots = 0;
  endtask

  // Slots still queued are not yet known to the model, so checks that wait
  // for deliveries send them first
  task automatic flush_link(int limit);
    longint start = cycle;
    close_cycle(0);
    while (link_queue.size() > 0 && cycle - start <= limit)
      step(1);
    step(1);
  endtask

  task automatic queue_header(int kind, logic [45:0] line, int data_slots);
    add_slot(kind, make_header(kind, line));
    if (kind == KIND_RWD) begin
      building_open = 4;
      if (data_slots == 0)
        data_slots = 4;
    end
    for (int i = 0; i < data_slots && building_open > 0; i++) begin
      add_slot(KIND_DATA, random_slot());
      building_open--;
    end
  endtask

  function automatic int parse_number(string text, bit hex);
    int value = 0;
    if (hex)
      void'($sscanf(text, "%h", value));
    else
      value = parse_count(text);
    return value;
  endfunction

  // Sizes that case files name instead of numbers, so that they follow the package
  function automatic int named_count(string name);
    int table_writes = CT_ENTRIES - CT_SNOOP_RESERVE;
    case (name)
      "table_entries": return CT_ENTRIES;
      "snoop_reserve": return CT_SNOOP_RESERVE;
      "table_writes":  return table_writes;
      "slice_lines":   return (POOL_SLICE_LIMIT < table_writes) ? POOL_SLICE_LIMIT : table_writes;
      "pool_lines":    return POOL_LINES;
      "rwd_ingress":   return RWD_INGRESS_DEPTH;
      "req_ingress":   return REQ_INGRESS_DEPTH;
      default: begin
        model.fail({"case file: unknown count ", name});
        return 0;
      end
    endcase
  endfunction

  // Decimal count: numbers and names joined by +, - and *
  function automatic int parse_count(string text);
    int    sum   = 0;
    int    term  = 1;
    int    sign  = 1;
    int    value;
    string token = "";
    for (int i = 0; i <= text.len(); i++) begin
      byte c = (i < text.len()) ? text[i] : "+";
      if (c == "+" || c == "-" || c == "*") begin
        if (token == "")
          value = 0;
        else if (token[0] >= "0" && token[0] <= "9")
          value = token.atoi();
        else
          value = named_count(token);
        term = term * value;
        if (c != "*") begin
          sum  = sum + sign * term;
          term = 1;
          sign = (c == "-") ? -1 : 1;
        end
        token = "";
      end else
        token = {token, string'(c)};
    end
    return sum;
  endfunction

  function automatic logic [45:0] parse_line(string text);
    logic [63:0] value = '0;
    void'($sscanf(text, "%h", value));
    return value[45:0];
  endfunction

  function automatic int parse_mode(string text);
    case (text)
      "0":      return MODE_LOW;
      "1":      return MODE_HIGH;
      "toggle": return MODE_TOGGLE;
      default:  return MODE_RANDOM;
    endcase
  endfunction

  task automatic case_defaults();
    set_ready_all(MODE_HIGH, 100);
    read_hold_clear();
    cfg_ready_mode = MODE_HIGH;
    for (int s = 0; s < SLICES; s++) begin
      done_min[s]  = 2;
      done_max[s]  = 12;
      done_hold[s] = 0;
    end
    answer_min = 0;
    answer_max = -1;
    profile("idle");
    link_mode      = 1;
    building       = '0;
    building_slots = 0;
    building_open  = 0;
    building_forced = 0;
  endtask

  // Fill one channel until the host holds no credit and none has come back
  // for 16 cycles, so the ingress buffer of that channel is full
  task automatic fill_channel(int kind, int slice);
    int     channel = kind_channel(kind);
    longint start   = cycle;
    while (!(credit_usable[channel] == 0 && credit_next[channel] == 0 && link_queue.size() == 0
             && cycle - last_credit_cycle[channel] > 16)) begin
      if (link_queue.size() == 0 && credit_usable[channel] > 0) begin
        int target = (slice < 0) ? random_range(0, SLICES - 1) : slice;
        tag_counter++;
        if (kind == KIND_BIRSP)
          add_slot(KIND_BIRSP, make_birsp({10'(512 + tag_counter % 500), 2'(target)}));
        else
          queue_header(kind, random_line(target, 1'b0), 4);
        close_cycle(0);
      end
      step(1);
      if (cycle - start > 4000) begin
        model.fail($sformatf("fill: channel %0d never ran out of credits", channel));
        return;
      end
    end
  endtask

  task automatic run_case(string file);
    int          fd;
    string       text;
    string       word [6];
    int          count;
    int          line_number = 0;
    int          failures_before = model.failures;
    longint      start;
    logic [31:0] data;

    fd = $fopen(file, "r");
    if (fd == 0) begin
      model.fail({"cannot open case file ", file});
      return;
    end
    $display("[cycle %0d] CASE %s", cycle, file);
    case_defaults();
    do_reset(3, 1);
    case_defaults();
    wdone_stale.delete();

    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      line_number++;
      for (int i = 0; i < 6; i++)
        word[i] = "";
      count = $sscanf(text, "%s %s %s %s %s %s", word[0], word[1], word[2], word[3], word[4], word[5]);
      if (word[0] == "" || word[0].substr(0, 0) == "#")
        continue;

      case (word[0])

        // Link slots
        "req":      queue_header(KIND_REQ, parse_line(word[1]), 0);
        "rwd":      queue_header(KIND_RWD, parse_line(word[1]), 4);
        "rwdh":     begin
                      add_slot(KIND_RWD, make_header(KIND_RWD, parse_line(word[1])));
                      building_open = 4;
                    end
        "data":     for (int i = 0; i < parse_number(word[1], 0) && building_open > 0; i++) begin
                      add_slot(KIND_DATA, random_slot());
                      building_open--;
                    end
        "conflict": begin
                      logic [127:0] slot = make_header(KIND_CONFLICT, parse_line(word[1]));
                      slot[77:62] = 16'(parse_number(word[2], 1));
                      add_slot(KIND_CONFLICT, slot);
                    end
        "birsp":    add_slot(KIND_BIRSP, make_birsp(12'(parse_number(word[1], 1))));
        "unknown":  add_slot(KIND_UNKNOWN, make_unknown(4'(parse_number(word[1], 1))));
        "gap":      add_slot(KIND_NONE, '0);
        "unknowns": begin
                      for (int i = 0; i < parse_number(word[1], 0); i++)
                        add_slot(KIND_UNKNOWN, make_unknown(4'(random_range(5, 15))));
                      close_cycle(0);
                    end
        "send":     begin
                      close_cycle(0);
                      building_forced = 0;
                    end
        "force":    begin
                      close_cycle(0);
                      building_forced = 1;
                    end
        "start":    begin
                      close_cycle(0);
                      profile(word[1]);
                      if (word[2] != "")
                        gen_slices = parse_number(word[2], 1);
                      link_mode = 2;
                    end
        "stop":     begin
                      stop_generator();
                      profile("idle");
                    end
        "window":   begin
                      close_cycle(0);
                      window_start = cycle + 1;
                      window_end   = cycle + 1 + parse_number(word[1], 0);
                      window_slots = 0;
                      step(parse_number(word[1], 0) + 1);
                    end
        "within":   begin
                      logic [31:0] mask = 32'(parse_number(word[2], 1));
                      logic [31:0] field;
                      reg_read(12'(parse_number(word[1], 1)), data);
                      field = data & mask;
                      while (mask != 0 && !mask[0]) begin
                        mask  = mask >> 1;
                        field = field >> 1;
                      end
                      if (field < 32'(parse_number(word[3], 0)) || field > 32'(parse_number(word[4], 0)))
                        model.fail($sformatf("%s:%0d: register %s reads %h, field %0d outside %s to %s",
                                             file, line_number, word[1], data, field, word[3], word[4]));
                    end
        "idle":     begin
                      close_cycle(0);
                      repeat (parse_number(word[1], 0))
                        link_queue.push_back(empty_cycle());
                    end
        "reqs":     begin
                      for (int i = 0; i < parse_number(word[1], 0); i++) begin
                        for (int k = 2; k < 6; k++)
                          if (word[k] != "")
                            queue_header(KIND_REQ, parse_line(word[k]), 0);
                        close_cycle(0);
                      end
                    end
        "alias":    for (int b = parse_number(word[3], 0); b <= parse_number(word[4], 0); b++) begin
                      logic [45:0] alias_line = parse_line(word[2]);
                      alias_line[b] = ~alias_line[b];
                      queue_header(word[1] == "req" ? KIND_REQ : KIND_RWD, alias_line, 4);
                    end
        "reqn", "rwdn": begin
                      int n = parse_number(word[1], 0);
                      for (int i = 0; i < n; i++) begin
                        int s = (word[2] == "all") ? i % SLICES : parse_number(word[2], 0);
                        queue_header(word[0] == "reqn" ? KIND_REQ : KIND_RWD, random_line(s, 1'b0), 4);
                      end
                      close_cycle(0);
                    end
        "sync":     begin
                      close_cycle(0);
                      start = cycle;
                      while (link_queue.size() > 0 && cycle - start <= parse_number(word[1], 0))
                        step(1);
                      if (link_queue.size() > 0)
                        model.fail($sformatf("%s:%0d: link queue not sent", file, line_number));
                    end
        "wait":     begin
                      close_cycle(0);
                      step(parse_number(word[1], 0));
                    end
        "fill":     begin
                      close_cycle(0);
                      fill_channel(word[1] == "req" ? KIND_REQ : word[1] == "rwd" ? KIND_RWD :
                                   word[1] == "birsp" ? KIND_BIRSP : KIND_CONFLICT,
                                   word[2] == "all" ? -1 : parse_number(word[2], 0));
                    end

        // CE side
        "snoop":    begin
                      snoop_request_t s;
                      s.line = parse_line(word[1]);
                      s.tag  = 12'(parse_number(word[2], 1));
                      close_cycle(0);
                      snoop_queue.push_back(s);
                    end
        "snoops":   for (int i = 0; i < parse_number(word[1], 0); i++) begin
                      snoop_request_t s;
                      s.line = parse_line(word[2]) + 46'(4 * i);
                      s.tag  = 12'(parse_number(word[3], 1) + 4 * i);
                      close_cycle(0);
                      snoop_queue.push_back(s);
                    end
        "accept":   begin
                      start = cycle;
                      while ((snoop_active || snoop_queue.size() > 0) && cycle - start <= parse_number(word[1], 0))
                        step(1);
                      if (snoop_active || snoop_queue.size() > 0)
                        model.fail($sformatf("%s:%0d: snoop not accepted within %s cycles", file, line_number, word[1]));
                    end
        "held":     begin
                      step(1);
                      start = cycle;
                      while (cycle - start < parse_number(word[1], 0)) begin
                        if (!snoop_active) begin
                          model.fail($sformatf("%s:%0d: snoop accepted while it must be held", file, line_number));
                          break;
                        end
                        step(1);
                      end
                    end
        "autoanswer": begin
                      answer_min = parse_number(word[1], 0);
                      answer_max = parse_number(word[2], 0);
                    end
        "wdone":    begin
                      wdone_t w;
                      w.slice = 2'(parse_number(word[1], 0));
                      w.index = 6'(parse_number(word[2], 0));
                      w.due   = 0;
                      w.held  = 0;
                      wdone_raw.push_back(w);
                      step(1);
                    end
        "stale":    begin
                      foreach (wdone_stale[i])
                        wdone_raw.push_back(wdone_stale[i]);
                      wdone_stale.delete();
                      while (wdone_raw.size() > 0)
                        step(1);
                    end

        // Ready, write-done and reset control
        "ready":    begin
                      int mode = parse_mode(word[3]);
                      int pct  = (word[4] == "") ? 50 : parse_number(word[4], 0);
                      for (int s = 0; s < SLICES; s++)
                        if (word[2] == "all" || word[2] == "-" || parse_number(word[2], 0) == s) begin
                          if (word[1] == "req") begin
                            req_ready_mode[s] = mode;
                            req_ready_pct[s]  = pct;
                          end
                          if (word[1] == "rwd") begin
                            rwd_ready_mode[s] = mode;
                            rwd_ready_pct[s]  = pct;
                          end
                        end
                      if (word[1] == "birsp")
                        birsp_ready_mode = mode;
                      if (word[1] == "conflict")
                        conflict_ready_mode = mode;
                      if (word[1] == "cfg")
                        cfg_ready_mode = mode;
                      if (word[1] == "birsp" || word[1] == "conflict" || word[1] == "cfg")
                        ce_ready_pct = pct;
                    end
        "done":     for (int s = 0; s < SLICES; s++)
                      if (word[1] == "all" || parse_number(word[1], 0) == s) begin
                        done_min[s] = parse_number(word[2], 0);
                        done_max[s] = parse_number(word[3], 0);
                      end
        "hold":     for (int s = 0; s < SLICES; s++)
                      if (word[1] == "all" || parse_number(word[1], 0) == s)
                        done_hold[s] = 1;
        "holdread": read_hold_arm(parse_number(word[1], 0), parse_line(word[2]),
                                  12'(parse_number(word[3], 1)), parse_number(word[4], 0));
        "release":  if (word[2] == "every")
                      release_done(word[1] == "all" ? -1 : parse_number(word[1], 0), parse_number(word[3], 0));
                    else if (word[2] != "")
                      release_line(parse_number(word[1], 0), parse_line(word[2]));
                    else
                      release_done(word[1] == "all" ? -1 : parse_number(word[1], 0));
        "reset":    begin
                      close_cycle(0);
                      do_reset(parse_number(word[1], 0), word[2] != "noenable");
                      case_defaults();
                    end
        "enable":   enable_block();
        "traffic":  begin
                      close_cycle(0);
                      profile(word[2]);
                      if (word[3] != "")
                        gen_slices = parse_number(word[3], 1);
                      window_start = cycle + 50;
                      window_end   = cycle + parse_number(word[1], 0);
                      window_slots = 0;
                      run_traffic(parse_number(word[1], 0));
                      profile("idle");
                    end

        // Checks
        "drain":    begin
                      close_cycle(0);
                      drain(parse_number(word[1], 0));
                    end
        "deliver":  begin
                      int kind = (word[1] == "req") ? KIND_REQ : (word[1] == "rwd") ? KIND_RWD :
                                 (word[1] == "birsp") ? KIND_BIRSP : KIND_CONFLICT;
                      start = cycle;
                      flush_link(parse_number(word[2], 0));
                      while (model.outstanding(kind) > 0 && cycle - start <= parse_number(word[2], 0))
                        step(1);
                      if (model.outstanding(kind) > 0)
                        model.fail($sformatf("%s:%0d: %0d %s headers not delivered within %s cycles",
                                             file, line_number, model.outstanding(kind), word[1], word[2]));
                    end
        "shown":    begin
                      int kind = (word[1] == "req") ? KIND_REQ : (word[1] == "rwd") ? KIND_RWD :
                                 (word[1] == "birsp") ? KIND_BIRSP : KIND_CONFLICT;
                      start = cycle;
                      flush_link(parse_number(word[2], 0));
                      while (model.unshown(kind) > 0 && cycle - start <= parse_number(word[2], 0))
                        step(1);
                      if (model.unshown(kind) > 0)
                        model.fail($sformatf("%s:%0d: %0d %s headers not shown on their port within %s cycles",
                                             file, line_number, model.unshown(kind), word[1], word[2]));
                    end
        "outstanding": begin
                      int kind = (word[1] == "req") ? KIND_REQ : (word[1] == "rwd") ? KIND_RWD :
                                 (word[1] == "birsp") ? KIND_BIRSP : KIND_CONFLICT;
                      if (link_queue.size() > 0 || building_slots > 0)
                        model.fail($sformatf("%s:%0d: outstanding counted with slots not yet sent",
                                             file, line_number));
                      if (model.outstanding(kind) != parse_number(word[2], 0))
                        model.fail($sformatf("%s:%0d: %0d %s headers outstanding, expected %s",
                                             file, line_number, model.outstanding(kind), word[1], word[2]));
                    end
        "expect":   reg_expect(12'(parse_number(word[1], 1)), 32'(parse_number(word[2], 1)),
                               (word[3] == "") ? 32'hFFFF_FFFF : 32'(parse_number(word[3], 1)));
        "write":    reg_write(12'(parse_number(word[1], 1)), 32'(parse_number(word[2], 1)),
                              word[3] == "error");
        "unmapped": reg_unmapped(12'(parse_number(word[1], 1)));
        "table":    reg_expect(REG_SLICE_BASE + 12'(parse_number(word[1], 0)) * REG_SLICE_STEP + SLICE_TABLE,
                               {18'h0, 6'(parse_number(word[3], 0)), 2'b00, 6'(parse_number(word[2], 0))},
                               32'hFFFF_FFFF);
        "regs":     check_registers();
        "bounds":   check_register_bounds();
        "latency":  begin
                      if (test_name == "latency")
                        $display("FIGURE idle_latency_cycles %0d", model.max_latency);
                      if (model.max_latency > parse_number(word[1], 0))
                        model.fail($sformatf("idle latency %0d cycles, above %s", model.max_latency, word[1]));
                    end
        "rate":     begin
                      real rate = real'(window_slots) / real'(window_end - window_start);
                      $display("[cycle %0d] slots per cycle %0.3f", cycle, rate);
                      if (rate * 1000.0 < real'(parse_number(word[1], 0)))
                        model.fail($sformatf("%s:%0d: %0.3f slots a cycle, below %0d/1000",
                                             file, line_number, rate, parse_number(word[1], 0)));
                      window_start = -1;
                    end
        default:    model.fail($sformatf("%s:%0d: unknown command %s", file, line_number, word[0]));
      endcase
    end
    $fclose(fd);

    close_cycle(0);
    release_done(-1);
    drain(5000);
    check_registers();
    for (int s = 0; s < SLICES; s++)
      if (read_hold_armed[s])
        model.fail($sformatf("%s: held read of line %h on mc%0d never taken", file, read_hold_line[s], s));
    $display("[cycle %0d] CASE %s: %0d check failures", cycle, file, model.failures - failures_before);
  endtask

  task automatic test_cases();
    string list;
    string file;
    int    fd;
    if ($value$plusargs("case=%s", file)) begin
      run_case(file);
      return;
    end
    if (!$value$plusargs("list=%s", list)) begin
      model.fail("+test=cases needs +list=FILE");
      return;
    end
    fd = $fopen(list, "r");
    if (fd == 0) begin
      model.fail({"cannot open case list ", list});
      return;
    end
    while (!$feof(fd)) begin
      file = "";
      if ($fscanf(fd, "%s", file) != 1)
        break;
      if (file.substr(0, 0) == "#")
        continue;
      run_case(file);
      if (model.failures > 40)
        break;
    end
    $fclose(fd);
  endtask

  initial begin
    step(2);
    case (test_name)
      "workload": test_workload();
      "stress":   test_stress();
      "latency":  test_latency();
      "reset":    test_reset();
      "write_rate": test_write_rate();
      "cases":    test_cases();
      default:    finish_bench({"unknown test ", test_name});
    endcase
    finish_bench("");
  end

endmodule
