// ============================================================================
// dmx_ref_model.sv
// Reference model and scoreboard of dmx_top
// ============================================================================

package dmx_ref_pkg;
  import dmx_pkg::*;

  // ==========================================================================
  // Slot kinds and link channels
  // ==========================================================================

  localparam int KIND_NONE     = 0;
  localparam int KIND_REQ      = 1;
  localparam int KIND_RWD      = 2;
  localparam int KIND_CONFLICT = 3;
  localparam int KIND_BIRSP    = 4;
  localparam int KIND_DATA     = 5;
  localparam int KIND_UNKNOWN  = 6;

  localparam int CHANNEL_REQ      = 0;
  localparam int CHANNEL_RWD      = 1;
  localparam int CHANNEL_BIRSP    = 2;
  localparam int CHANNEL_CONFLICT = 3;
  localparam int CHANNELS         = 4;

  localparam int WRITE_ENTRY_LIMIT = CT_ENTRIES - CT_SNOOP_RESERVE;

  function automatic int kind_channel(int kind);
    case (kind)
      KIND_REQ:      return CHANNEL_REQ;
      KIND_RWD:      return CHANNEL_RWD;
      KIND_BIRSP:    return CHANNEL_BIRSP;
      KIND_CONFLICT: return CHANNEL_CONFLICT;
      default:       return -1;
    endcase
  endfunction

  function automatic int channel_depth(int channel);
    case (channel)
      CHANNEL_REQ:   return REQ_INGRESS_DEPTH;
      CHANNEL_RWD:   return RWD_INGRESS_DEPTH;
      CHANNEL_BIRSP: return BIRSP_INGRESS_DEPTH;
      default:       return CONFLICT_INGRESS_DEPTH;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_REQ:      return "request";
      KIND_RWD:      return "RwD";
      KIND_CONFLICT: return "BIConflict";
      KIND_BIRSP:    return "BIRsp";
      KIND_DATA:     return "data";
      default:       return "unknown";
    endcase
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  // One header sent on the link, by link order
  typedef struct {
    int           kind;
    logic [127:0] slot;
    logic [45:0]  line;
    int           slice;
    longint       t_link;
    logic [511:0] line_data;
    int           data_slots;
    bit           dropped;
    longint       t_valid;
    longint       t_done;
    int           index;
    bit           matched;
    bit           done;
  } record_t;

  // One snoop accepted by the block and not yet answered by a BIRsp
  typedef struct {
    logic [45:0]  line;
    logic [11:0]  tag;
    int           slice;
    longint       t_accept;
  } snoop_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class dmx_ref_model;

    int           failures;
    longint       now;
    bit           enabled;

    record_t      records[int];
    int           next_id;
    int           open_write;

    // Expected output order
    int           req_queue[SLICES][$];
    int           rwd_queue[SLICES][$];
    int           birsp_queue[SLICES][$];
    int           birsp_on_port;
    int           conflict_queue[$];

    // Hazard state
    int           pending_writes[$];
    int           slice_writes[SLICES][$];
    snoop_t       snoops[$];
    int           index_owner[SLICES][64];
    int           writes_at_mc[SLICES];

    // Expected registers
    bit [31:0]    error_bits;
    int           error_count;
    bit [15:0]    req_count[SLICES];
    bit [15:0]    rwd_count[SLICES];
    bit [15:0]    snoop_count[SLICES];
    bit [15:0]    birsp_count[SLICES];
    bit [15:0]    wdone_unmatched[SLICES];
    bit [15:0]    birsp_unmatched[SLICES];

    // Statistics
    int           sent_headers;
    int           sent_slots;
    int           delivered;
    int           snoops_accepted;
    int           writes_done;
    longint       max_latency;

    function new();
      failures = 0;
      reset_all();
    endfunction

    function void fail(string what);
      failures++;
      if (failures <= 40)
        $display("[cycle %0d] CHECK FAILED: %s", now, what);
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset_all();
      records.delete();
      next_id    = 0;
      open_write = -1;
      enabled    = 0;
      for (int s = 0; s < SLICES; s++) begin
        req_queue[s].delete();
        rwd_queue[s].delete();
        birsp_queue[s].delete();
        slice_writes[s].delete();
        for (int i = 0; i < 64; i++)
          index_owner[s][i] = -1;
        writes_at_mc[s]    = 0;
        req_count[s]       = 0;
        rwd_count[s]       = 0;
        snoop_count[s]     = 0;
        birsp_count[s]     = 0;
        wdone_unmatched[s] = 0;
        birsp_unmatched[s] = 0;
      end
      birsp_on_port = -1;
      conflict_queue.delete();
      pending_writes.delete();
      snoops.delete();
      error_bits   = 0;
      error_count  = 0;
      sent_headers = 0;
      sent_slots   = 0;
      delivered       = 0;
      snoops_accepted = 0;
      writes_done     = 0;
      max_latency     = 0;
    endfunction

    function void count_error(int bit_number);
      error_bits[bit_number] = 1'b1;
      if (error_count < 65535)
        error_count++;
    endfunction

    // ------------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------------

    // A slot sampled by the block at time t. forced marks a header sent
    // without a credit into a full ingress buffer, which must be dropped.
    function void link_slot(int kind, logic [127:0] slot, bit forced, longint t);
      record_t r;
      int      id;
      int      slice;
      if (!enabled) begin
        if (kind == KIND_RWD)
          open_write = -2;
        return;
      end
      sent_slots++;

      if (kind == KIND_DATA) begin
        if (open_write == -2)
          return;
        if (open_write < 0) begin
          fail("bench: data slot with no open write");
          return;
        end
        records[open_write].line_data[128*records[open_write].data_slots +: 128] = slot;
        records[open_write].data_slots++;
        if (records[open_write].data_slots == 4)
          open_write = -1;
        return;
      end

      if (open_write >= 0)
        fail($sformatf("bench: %s header inside the data of write %0d", kind_name(kind), open_write));

      if (kind == KIND_UNKNOWN) begin
        count_error(ERR_SLOT_TYPE);
        return;
      end

      id = next_id++;
      r = '{default: '0};
      r.kind    = kind;
      r.slot    = slot;
      r.t_link  = t;
      r.t_valid = -1;
      r.t_done  = -1;
      r.index   = -1;
      r.dropped = forced;
      r.line    = slot[61:16];
      r.slice   = int'(slot[17:16]);
      if (kind == KIND_BIRSP)
        r.slice = int'(slot[5:4]);
      sent_headers++;
      slice = r.slice;

      if (forced) begin
        case (kind)
          KIND_REQ:      count_error(ERR_REQ_OVERFLOW);
          KIND_RWD:      count_error(ERR_RWD_OVERFLOW);
          KIND_BIRSP:    count_error(ERR_BIRSP_OVERFLOW);
          default:       count_error(ERR_CONFLICT_OVERFLOW);
        endcase
        records[id] = r;
        if (kind == KIND_RWD)
          open_write = id;
        return;
      end

      case (kind)
        KIND_REQ: begin
          req_queue[slice].push_back(id);
          req_count[slice]++;
        end
        KIND_RWD: begin
          rwd_queue[slice].push_back(id);
          pending_writes.push_back(id);
          slice_writes[slice].push_back(id);
          rwd_count[slice]++;
          open_write = id;
        end
        KIND_CONFLICT: begin
          conflict_queue.push_back(id);
        end
        KIND_BIRSP: begin
          birsp_queue[slice].push_back(id);
          birsp_count[slice]++;
          r.matched = 0;
          for (int i = 0; i < snoops.size(); i++) begin
            if (snoops[i].tag == slot[15:4]) begin
              r.matched = 1;
              r.line    = snoops[i].line;
              snoops.delete(i);
              break;
            end
          end
          if (!r.matched) begin
            count_error(ERR_BIRSP_UNMATCHED);
            birsp_unmatched[slice]++;
          end
        end
        default: ;
      endcase
      records[id] = r;
    endfunction

    // ------------------------------------------------------------------------
    // Memory-controller side
    // ------------------------------------------------------------------------

    function void note_latency(int id, longint t);
      if (t - records[id].t_link > max_latency)
        max_latency = t - records[id].t_link;
    endfunction

    // First cycle of a request on mcN_req_*
    function void request_shown(int slice, logic [127:0] header, longint t);
      int           id;
      logic [127:0] expected;
      if (req_queue[slice].size() == 0) begin
        fail($sformatf("mc%0d_req: header %h with no request outstanding", slice, header));
        return;
      end
      id = req_queue[slice][0];
      expected = records[id].slot;
      expected[15:8] = 8'h00;
      if (header !== expected)
        fail($sformatf("mc%0d_req: header %h, expected %h (request %0d, link order per slice)",
                       slice, header, expected, id));
      records[id].t_valid = t;
      note_latency(id, t);

      // O1: an older write to the line must be done first
      foreach (pending_writes[i]) begin
        int w = pending_writes[i];
        if (w < id && records[w].line == records[id].line)
          fail($sformatf("O1: request %0d on mc%0d before write-done of older RwD %0d (line %h)",
                         id, slice, w, records[id].line));
      end

      // O7: a snoop accepted before the request arrived holds it
      foreach (snoops[i])
        if (snoops[i].line == records[id].line && snoops[i].t_accept < records[id].t_link)
          fail($sformatf("O7: request %0d on mc%0d while snoop tag %h on its line is unanswered",
                         id, slice, snoops[i].tag));
    endfunction

    function void request_taken(int slice);
      if (req_queue[slice].size() > 0) begin
        delivered++;
        void'(req_queue[slice].pop_front());
      end
    endfunction

    // First cycle of a write on mcN_rwd_* with its line on mc_wdata
    function void write_shown(int slice, logic [127:0] header, logic [511:0] wdata, longint t);
      int           id;
      logic [127:0] expected;
      int           index;
      if (rwd_queue[slice].size() == 0) begin
        fail($sformatf("mc%0d_rwd: header %h with no write outstanding", slice, header));
        return;
      end
      id = rwd_queue[slice][0];
      index = int'(header[13:8]);
      expected = records[id].slot;
      expected[15:8] = {2'b00, header[13:8]};
      if (header !== expected)
        fail($sformatf("mc%0d_rwd: header %h, expected %h (RwD %0d, link order per slice)",
                       slice, header, expected, id));
      if (records[id].data_slots != 4)
        fail($sformatf("mc%0d_rwd: RwD %0d shown with %0d of 4 data slots sent",
                       slice, id, records[id].data_slots));
      else if (wdata !== records[id].line_data)
        fail($sformatf("mc_wdata: line of RwD %0d on mc%0d differs from its data slots", id, slice));
      if (index >= CT_ENTRIES)
        fail($sformatf("mc%0d_rwd: write-entry index %0d beyond the table", slice, index));
      else if (index_owner[slice][index] >= 0)
        fail($sformatf("mc%0d_rwd: write-entry index %0d still held by RwD %0d",
                       slice, index, index_owner[slice][index]));
      records[id].t_valid = t;
      records[id].index   = index;
      note_latency(id, t);

      // O3: an older write to the line must be done first
      foreach (pending_writes[i]) begin
        int w = pending_writes[i];
        if (w < id && records[w].line == records[id].line)
          fail($sformatf("O3: RwD %0d on mc%0d before write-done of older RwD %0d (line %h)",
                         id, slice, w, records[id].line));
      end

      // O5, O7: a write and an unanswered snoop on one line never overlap
      foreach (snoops[i])
        if (snoops[i].line == records[id].line && snoops[i].t_accept <= t)
          fail($sformatf("O5/O7: RwD %0d on mc%0d while snoop tag %h on its line is unanswered",
                         id, slice, snoops[i].tag));
    endfunction

    // A write taken by the memory controller, returns its id
    function int write_taken(int slice);
      int id;
      if (rwd_queue[slice].size() == 0)
        return -1;
      id = rwd_queue[slice].pop_front();
      delivered++;
      if (records[id].index >= 0 && records[id].index < 64)
        index_owner[slice][records[id].index] = id;
      writes_at_mc[slice]++;
      if (writes_at_mc[slice] > WRITE_ENTRY_LIMIT)
        fail($sformatf("slice %0d: %0d writes await write-done, above the %0d write entries",
                       slice, writes_at_mc[slice], WRITE_ENTRY_LIMIT));
      return id;
    endfunction

    function int writes_in_flight(int slice);
      int n = 0;
      foreach (pending_writes[i]) begin
        int w = pending_writes[i];
        if (records[w].slice == slice && records[w].t_valid < 0)
          n++;
      end
      return n;
    endfunction

    // A write-done sampled by the block at time t
    function void write_done(int slice, int index, longint t);
      int id;
      if (!enabled)
        return;
      id = index_owner[slice][index];
      writes_done++;
      if (id < 0) begin
        if (writes_in_flight(slice) > 0)
          fail($sformatf("bench: unmatched write-done on slice %0d sent while writes are in flight", slice));
        count_error(ERR_WDONE_UNMATCHED);
        wdone_unmatched[slice]++;
        return;
      end
      index_owner[slice][index] = -1;
      writes_at_mc[slice]--;
      records[id].t_done = t;
      records[id].done   = 1;
      foreach (pending_writes[i])
        if (pending_writes[i] == id) begin
          pending_writes.delete(i);
          break;
        end
    endfunction

    // ------------------------------------------------------------------------
    // CE side
    // ------------------------------------------------------------------------

    // A snoop accepted at time t (ce_snoop_ready with valid)
    function void snoop_accepted(logic [45:0] line, logic [11:0] tag, longint t);
      snoop_t s;
      if (!enabled) begin
        fail("ce_snoop_ready before enable");
        return;
      end
      snoops_accepted++;
      if (line[1:0] != tag[1:0]) begin
        count_error(ERR_SNOOP_TAG);
        return;
      end

      // O5: a write shown on its port and not done holds the snoop
      foreach (pending_writes[i]) begin
        int w = pending_writes[i];
        if (records[w].line == line && records[w].t_valid >= 0 && records[w].t_valid < t)
          fail($sformatf("O5: snoop tag %h accepted before write-done of RwD %0d on line %h",
                         tag, w, line));
      end

      // O6: one snoop per line
      foreach (snoops[i]) begin
        if (snoops[i].line == line)
          fail($sformatf("O6: snoop tag %h accepted while snoop tag %h on line %h is unanswered",
                         tag, snoops[i].tag, line));
        if (snoops[i].tag == tag)
          fail($sformatf("bench: BITag %h reused while outstanding", tag));
      end

      s.line     = line;
      s.tag      = tag;
      s.slice    = int'(line[1:0]);
      s.t_accept = t;
      snoops.push_back(s);
      snoop_count[s.slice]++;
    endfunction

    function bit snoop_outstanding(logic [11:0] tag);
      foreach (snoops[i])
        if (snoops[i].tag == tag)
          return 1;
      return 0;
    endfunction

    // A matched BIRsp waits at its slice while an older RwD header of its
    // slice has not reached the slice, or while a write to its line is not
    // done (Interface Specification, section 5). Arrivals
    // at the slice are not seen at the ports, so a write counts as absent
    // until it is shown and as pending until its write-done. Younger BIRsps
    // may pass only a BIRsp that can wait by this test.
    function bit birsp_may_wait(int id);
      int slice = records[id].slice;
      if (!records[id].matched)
        return 0;

      // Older RwD headers not yet at the slice, which leave in link order
      for (int i = slice_writes[slice].size() - 1; i >= 0; i--) begin
        int w = slice_writes[slice][i];
        if (w > id)
          continue;
        if (records[w].t_valid < 0 || records[w].t_valid > records[id].t_link)
          return 1;
        break;
      end

      // A write to its line not done before the BIRsp was on the link
      foreach (slice_writes[slice][i]) begin
        int w = slice_writes[slice][i];
        if (records[w].line == records[id].line
            && (!records[w].done || records[w].t_done >= records[id].t_link))
          return 1;
      end
      return 0;
    endfunction

    // First cycle of a BIRsp on ce_birsp_*
    function void birsp_shown(logic [45:0] data, longint t);
      int slice = int'(data[1:0]);
      int id    = -1;
      int place = -1;
      foreach (birsp_queue[slice][i])
        if (records[birsp_queue[slice][i]].slot[49:4] === data) begin
          id    = birsp_queue[slice][i];
          place = i;
          break;
        end
      if (id < 0) begin
        fail($sformatf("ce_birsp: %h matches no outstanding BIRsp of slice %0d", data, slice));
        return;
      end
      records[id].t_valid = t;
      birsp_on_port = id;

      // Link order per slice, except behind a BIRsp that waits
      for (int i = 0; i < place; i++) begin
        int older = birsp_queue[slice][i];
        if (!birsp_may_wait(older))
          fail($sformatf("BIRsp order: BIRsp %0d (tag %h) to the CE ahead of older BIRsp %0d (tag %h), which does not wait",
                         id, data[11:0], older, records[older].slot[15:4]));
      end

      // O10: every older write to the snooped line is done first
      if (records[id].matched)
        foreach (pending_writes[i]) begin
          int w = pending_writes[i];
          if (w < id && records[w].line == records[id].line)
            fail($sformatf("O10: BIRsp %0d to the CE before write-done of older RwD %0d (line %h)",
                           id, w, records[id].line));
        end
    endfunction

    function void birsp_taken(logic [45:0] data);
      int slice = int'(data[1:0]);
      if (birsp_on_port < 0)
        return;
      foreach (birsp_queue[slice][i])
        if (birsp_queue[slice][i] == birsp_on_port) begin
          delivered++;
          birsp_queue[slice].delete(i);
          break;
        end
      birsp_on_port = -1;
    endfunction

    function void conflict_shown(logic [45:0] addr, logic [15:0] tag, longint t);
      int id;
      if (conflict_queue.size() == 0) begin
        fail($sformatf("ce_conflict: %h/%h with no BIConflict outstanding", addr, tag));
        return;
      end
      id = conflict_queue[0];
      records[id].t_valid = t;
      if (addr !== records[id].slot[61:16] || tag !== records[id].slot[77:62])
        fail($sformatf("ce_conflict: %h/%h, expected %h/%h (BIConflict %0d, link order)",
                       addr, tag, records[id].slot[61:16], records[id].slot[77:62], id));
    endfunction

    function void conflict_taken();
      if (conflict_queue.size() > 0) begin
        delivered++;
        void'(conflict_queue.pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function int outstanding(int kind);
      int n = 0;
      for (int s = 0; s < SLICES; s++)
        case (kind)
          KIND_REQ:   n += req_queue[s].size();
          KIND_RWD:   n += rwd_queue[s].size();
          KIND_BIRSP: n += birsp_queue[s].size();
          default:    ;
        endcase
      if (kind == KIND_CONFLICT)
        n = conflict_queue.size();
      return n;
    endfunction

    // Outstanding headers of one kind not yet shown on their port
    function int unshown(int kind);
      int n = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (kind == KIND_REQ)
          foreach (req_queue[s][i])
            n += (records[req_queue[s][i]].t_valid < 0);
        if (kind == KIND_RWD)
          foreach (rwd_queue[s][i])
            n += (records[rwd_queue[s][i]].t_valid < 0);
        if (kind == KIND_BIRSP)
          foreach (birsp_queue[s][i])
            n += (records[birsp_queue[s][i]].t_valid < 0);
      end
      if (kind == KIND_CONFLICT)
        foreach (conflict_queue[i])
          n += (records[conflict_queue[i]].t_valid < 0);
      return n;
    endfunction

    // Write-entry index of a write to the line taken by the memory
    // controller and not yet done, or -1
    function int write_index(int slice, logic [45:0] line);
      for (int i = 0; i < 64; i++) begin
        int id = index_owner[slice][i];
        if (id >= 0 && records[id].line == line)
          return i;
      end
      return -1;
    endfunction

    function int outstanding_all();
      return outstanding(KIND_REQ) + outstanding(KIND_RWD) + outstanding(KIND_BIRSP)
             + outstanding(KIND_CONFLICT);
    endfunction

    function int open_snoops(int slice);
      int n = 0;
      foreach (snoops[i])
        if (snoops[i].slice == slice)
          n++;
      return n;
    endfunction

    function bit data_open();
      return open_write >= 0;
    endfunction

  endclass

endpackage
