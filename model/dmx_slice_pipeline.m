-- ============================================================================
-- dmx_slice_pipeline.m
-- Cycle-level model of the slice conflict pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Earlier rules
-- ----------------------------------------------------------------------------

-- Set to true to check an earlier rule in place of its repair. Each one alone
-- fails, except ORIGINAL_SNOOP_PRIORITY, which fails only together with
-- ORIGINAL_REQUEST_WAITERS at one line, as the Counterexamples of the
-- Protocol Models describe.
const
  ORIGINAL_RELEASE          : false;
  ORIGINAL_RESERVE          : false;
  ORIGINAL_BIRSP_BEHIND_RWD : false;
  ORIGINAL_SNOOP_PRIORITY   : false;
  ORIGINAL_REQUEST_WAITERS  : false;

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Set to true for two requests and one snoop in place of one request and
-- three snoops, the size at which a held read meets released entries.
const
  TWO_REQUESTS  : false;

-- Writes of one line reach the memory controller one at a time, since each
-- waits on the write-done of the one before.
const
  LINES         : 1;
  CT_ENTRIES    : 3;
  SNOOP_RESERVE : 1;
  QUEUE         : 2;
  RWD_QUEUE     : 3;
  RWD_INGRESS   : 1;
  MC_WRITES     : LINES;

  REQUESTS      : TWO_REQUESTS ? 2 : 1;
  WRITES        : 3;
  SNOOPS        : TWO_REQUESTS ? 1 : 3;

  NONE          : CT_ENTRIES;
  NO_LINE       : LINES;
  NO_WRITE      : MC_WRITES;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line    : 0..LINES-1;
  Index   : 0..CT_ENTRIES-1;
  Pointer : 0..CT_ENTRIES;
  Value   : 0..WRITES;
  Count   : 0..3*QUEUE;
  Port    : enum {PORT_LOW, PORT_READY, PORT_HOLD};

  -- expect is a checker field, not hardware
  Entry : record
    valid     : boolean;
    snoop     : boolean;
    answered  : boolean;
    line      : Line;
    youngest  : boolean;
    lastwrite : Pointer;
    owed      : 0..RWD_INGRESS;
    waiters   : Count;
    expect    : Value;
  end;

  -- expect and behind are checker fields, not hardware
  Request : record
    line   : Line;
    older  : boolean;
    wait   : Pointer;
    expect : Value;
    behind : 0..SNOOPS;
  end;

  Write : record
    line   : Line;
    value  : Value;
    entry  : Index;
    wait   : Pointer;
    behind : 0..SNOOPS;
  end;

  Response : record
    line   : Line;
    owed   : 0..RWD_INGRESS;
    snoop  : Pointer;
    expect : Value;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- top ingress
  rwd_top         : array [0..RWD_INGRESS-1] of Write;
  rwd_top_count   : 0..RWD_INGRESS;
  birsp_top_valid : boolean;
  birsp_top       : Response;

  -- input registers
  req_ir_valid    : boolean;
  req_ir          : Request;
  rwd_ir_valid    : boolean;
  rwd_ir          : Write;
  birsp_ir_valid  : boolean;
  birsp_ir        : Response;
  wdone_ir_valid  : boolean;
  wdone_ir        : Index;
  snoop_ir_valid  : boolean;
  snoop_ir        : Line;

  -- table write stage
  w_req_valid     : boolean;
  w_req           : Request;
  w_rwd_valid     : boolean;
  w_rwd           : Write;
  w_snoop_valid   : boolean;
  w_snoop_line    : Line;
  w_snoop_entry   : Index;
  w_birsp_valid   : boolean;
  w_birsp         : Response;

  -- table and credits
  table           : array [Index] of Entry;
  rwd_credits     : 0..CT_ENTRIES;

  -- queues
  req_q           : array [0..QUEUE-1] of Request;
  req_count       : 0..QUEUE;
  rwd_q           : array [0..RWD_QUEUE-1] of Write;
  rwd_count       : 0..RWD_QUEUE;
  birsp_q         : array [0..QUEUE-1] of Response;
  birsp_count     : 0..QUEUE;
  late_valid      : boolean;
  late            : Response;

  -- memory controller
  req_held        : boolean;
  mc_write        : array [0..MC_WRITES-1] of Write;
  mc_count        : 0..MC_WRITES;
  memory          : array [Line] of Value;

  -- traffic sent and checker state
  requests        : 0..REQUESTS;
  written         : 0..WRITES;
  snoops          : 0..SNOOPS;
  last_value      : array [Line] of Value;
  pending_writes  : array [Line] of 0..WRITES;
  snoop_open      : array [Line] of boolean;
  snoop_id        : array [Line] of 0..SNOOPS;

-- ----------------------------------------------------------------------------
-- Table functions
-- ----------------------------------------------------------------------------

function w_allocated(e : Index) : boolean;
begin
  return (w_rwd_valid & w_rwd.entry = e) | (w_snoop_valid & w_snoop_entry = e);
end;

function free(e : Index) : boolean;
begin
  return !table[e].valid & table[e].waiters = 0 & !w_allocated(e);
end;

function free_count() : 0..CT_ENTRIES;
var n : 0..CT_ENTRIES;
begin
  n := 0;
  for e : Index do
    if free(e) then n := n + 1; end;
  end;
  return n;
end;

-- Busy write entries: valid, or released and still waited on
function write_count() : 0..CT_ENTRIES;
var n : 0..CT_ENTRIES;
begin
  n := 0;
  for e : Index do
    if ((table[e].valid | table[e].waiters > 0) & !table[e].snoop)
       | (w_rwd_valid & w_rwd.entry = e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free(skip : Pointer) : Pointer;
begin
  for e : Index do
    if free(e) & e != skip then return e; end;
  end;
  return NONE;
end;

function visible(e : Index) : boolean;
begin
  return table[e].valid & !(table[e].snoop & table[e].answered);
end;

-- Checker only: every holder of an entry index
function referenced(e : Index) : boolean;
begin
  for i := 0 to QUEUE-1 do
    if i < req_count & req_q[i].wait = e then return true; end;
    if i < birsp_count & birsp_q[i].snoop = e then return true; end;
  end;
  for i := 0 to RWD_QUEUE-1 do
    if i < rwd_count & rwd_q[i].wait = e then return true; end;
  end;
  for i : Index do
    if visible(i) & table[i].snoop & table[i].lastwrite = e then return true; end;
  end;
  return false;
end;

-- Checker only: holders in the table write stage
function w_referenced(e : Index) : boolean;
begin
  return (w_req_valid & w_req.wait = e) | (w_rwd_valid & w_rwd.wait = e)
         | (w_birsp_valid & w_birsp.snoop = e);
end;

-- A header that waits on a snoop goes once the snoop is answered
function cleared(p : Pointer) : boolean;
begin
  return p = NONE | !visible(p);
end;

procedure allocate(e : Index; is_snoop : boolean; l : Line);
begin
  assert table[e].waiters = 0 & !referenced(e) "entry reuse: entry allocated while waited on";
  for i : Index do
    if table[i].valid & table[i].line = l then table[i].youngest := false; end;
  end;
  table[e].valid := true;
  table[e].snoop := is_snoop;
  table[e].answered := false;
  table[e].line := l;
  table[e].youngest := true;
  table[e].lastwrite := NONE;
  table[e].owed := 0;
end;

-- Lookups see only the youngest entry of a line, so it must be released last
procedure release(e : Index);
begin
  for i : Index do
    if i != e & visible(e) & visible(i) & table[i].line = table[e].line
       & table[e].youngest then
      error "youngest entry released ahead of an older entry of its line";
    end;
  end;
  for i : Index do
    if i != e & table[i].valid & table[i].lastwrite = e then
      table[i].lastwrite := NONE;
    end;
  end;

  cover "entry released under a request while the read at the head is held"
    req_held & exists i : 0..QUEUE-1 do i < req_count & req_q[i].wait = e end;

  -- A request's wait ends at the release, so a reused entry never holds it
  if !ORIGINAL_REQUEST_WAITERS then
    for i := 0 to QUEUE-1 do
      if i < req_count & req_q[i].wait = e then req_q[i].wait := NONE; end;
    end;
  end;

  table[e].valid := false;
  if table[e].waiters = 0 then undefine table[e].snoop; end;
  undefine table[e].answered;
  undefine table[e].line;
  undefine table[e].youngest;
  undefine table[e].lastwrite;
  undefine table[e].owed;
  undefine table[e].expect;
end;

procedure add_waiter(p : Pointer);
begin
  if p != NONE then table[p].waiters := table[p].waiters + 1; end;
end;

procedure drop_waiter(p : Pointer);
begin
  if p != NONE then
    table[p].waiters := table[p].waiters - 1;
    if !table[p].valid & table[p].waiters = 0 then
      undefine table[p].line;
      undefine table[p].snoop;
    end;
  end;
end;

-- From a snoop's acceptance until its BIRsp reaches the CE
function snooped(l : Line) : boolean;
begin
  if snoop_open[l] | (w_snoop_valid & w_snoop_line = l)
     | (birsp_top_valid & birsp_top.line = l) | (birsp_ir_valid & birsp_ir.line = l)
     | (w_birsp_valid & w_birsp.line = l) | (late_valid & late.line = l) then
    return true;
  end;
  for i := 0 to QUEUE-1 do
    if i < birsp_count & birsp_q[i].line = l then return true; end;
  end;
  for e : Index do
    if table[e].valid & table[e].snoop & table[e].line = l then return true; end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine rwd_top;
  undefine birsp_top;
  undefine late;
  rwd_top_count := 0;
  birsp_top_valid := false;
  late_valid := false;
  undefine req_ir;
  undefine rwd_ir;
  undefine birsp_ir;
  undefine wdone_ir;
  undefine snoop_ir;
  undefine w_req;
  undefine w_rwd;
  undefine w_snoop_line;
  undefine w_snoop_entry;
  undefine w_birsp;
  undefine table;
  undefine req_q;
  undefine rwd_q;
  undefine birsp_q;
  undefine mc_write;
  req_ir_valid := false;
  rwd_ir_valid := false;
  birsp_ir_valid := false;
  wdone_ir_valid := false;
  snoop_ir_valid := false;
  w_req_valid := false;
  w_rwd_valid := false;
  w_snoop_valid := false;
  w_birsp_valid := false;
  for e : Index do
    table[e].valid := false;
    table[e].waiters := 0;
  end;
  rwd_credits := 0;
  req_count := 0;
  rwd_count := 0;
  birsp_count := 0;
  req_held := false;
  mc_count := 0;
  requests := 0;
  written := 0;
  snoops := 0;
  for l : Line do
    memory[l] := 0;
    last_value[l] := 0;
    pending_writes[l] := 0;
    snoop_open[l] := false;
    snoop_id[l] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: headers, snoop and BIRsp from the link or the CE, the
-- write that the memory controller completes, and the three ready signals.
-- RwD headers and BIRsps pass through the top's ingress. The request port may
-- also hold a read of a snooped line, which keeps its ready low until every
-- BIRsp of the line has reached the CE.
ruleset
  new_req   : 0..LINES;
  req_older : boolean;
  new_rwd   : 0..LINES;
  new_snoop : 0..LINES;
  new_birsp : 0..LINES;
  done      : 0..MC_WRITES;
  req_port  : Port;
  rwd_ready : boolean;
  ce_ready  : boolean
do
  rule "clock"
    (req_older -> new_rwd != NO_LINE & rwd_top_count = 0 & rwd_credits > 0)
    & (new_req != NO_LINE -> requests < REQUESTS
                             & req_count + (w_req_valid ? 1 : 0) + (req_ir_valid ? 1 : 0) < QUEUE
                             & rwd_top_count <= (rwd_credits > 0 ? 1 : 0))
    & (new_rwd != NO_LINE -> written < WRITES
                             & (rwd_top_count < RWD_INGRESS | rwd_credits > 0))
    & (new_snoop != NO_LINE -> snoops < SNOOPS & !snoop_ir_valid & !w_snoop_valid)
    & (new_birsp != NO_LINE -> snoop_open[new_birsp] & !birsp_top_valid)
    & (done != NO_WRITE -> done < mc_count)
    & (req_port = PORT_READY -> req_count > 0 & !req_held)
    & (req_port = PORT_HOLD -> req_count > 0 & !req_held & snooped(req_q[0].line))
    & (rwd_ready -> rwd_count > 0)
    & (ce_ready -> birsp_count > 0 | late_valid)
  ==>
  var
    -- lookup results
    release_wdone  : Pointer;
    release_snoop  : Pointer;
    answer_snoop   : Pointer;
    hide_snoop     : Pointer;
    rwd_entry      : Pointer;
    snoop_entry    : Pointer;
    snoop_accept   : boolean;
    req_wait       : Pointer;
    rwd_wait       : Pointer;
    birsp_snoop    : Pointer;
    birsp_last     : Pointer;
    line           : Line;
    busy           : boolean;
    available      : 0..CT_ENTRIES;
    credit_ok      : boolean;
    credit_grant   : boolean;
    -- queue outputs
    req_leave      : boolean;
    rwd_leave      : boolean;
    birsp_leave    : boolean;
    late_leave     : boolean;
    leaving_snoop  : Pointer;
    next_wdone     : Pointer;
    -- top ingress
    rwd_move       : boolean;
    rwd_bypass     : boolean;
    birsp_credit   : boolean;
    response       : Response;
  begin

    -- Top ingress moves, decided on the credits held at the start of the cycle
    rwd_move := rwd_credits > 0 & (rwd_top_count > 0 | new_rwd != NO_LINE);
    rwd_bypass := rwd_move & rwd_top_count = 0;
    birsp_credit := birsp_count + (w_birsp_valid ? 1 : 0) + (birsp_ir_valid ? 1 : 0) < QUEUE;

    -- Releases of this cycle
    release_wdone := NONE;
    if wdone_ir_valid then
      if !table[wdone_ir].valid | table[wdone_ir].snoop then
        error "write-done matches no write entry";
      end;
      for i : Index do
        if visible(i) & table[i].snoop & table[i].lastwrite = wdone_ir then
          error "write done while a snoop still points at it";
        end;
      end;
      release_wdone := wdone_ir;
      cover "write-done on an entry with waiters" table[wdone_ir].waiters > 0;
    end;

    birsp_snoop := NONE;
    if birsp_ir_valid then
      for e : Index do
        if visible(e) & table[e].snoop & table[e].line = birsp_ir.line then
          birsp_snoop := e;
        end;
      end;
      if birsp_snoop = NONE then error "BIRsp matches no snoop entry"; end;
    end;

    -- A freed answered BIRsp goes to the CE ahead of the queue head
    late_leave := ce_ready & late_valid;
    birsp_leave := ce_ready & !late_valid;

    leaving_snoop := NONE;
    if birsp_leave & ORIGINAL_RELEASE then leaving_snoop := birsp_q[0].snoop; end;

    -- Lookups of this cycle no longer see the BIRsp's snoop entry
    if ORIGINAL_RELEASE then
      hide_snoop := leaving_snoop;
    else
      hide_snoop := birsp_snoop;
    end;

    -- Entry allocation: the RwD has a credit, the snoop must leave one per credit
    rwd_entry := NONE;
    if rwd_ir_valid then
      rwd_entry := first_free(NONE);
      if rwd_entry = NONE then error "credited RwD finds no free entry"; end;
      cover "credited RwD takes the last free entry" free_count() = 1;
      assert !w_referenced(rwd_entry) "entry reuse: entry allocated while waited on";
    end;

    busy := true;
    if snoop_ir_valid then
      line := snoop_ir;
      busy := (w_rwd_valid & w_rwd.line = line) | (w_snoop_valid & w_snoop_line = line)
              | (rwd_ir_valid & rwd_ir.line = line);
      for e : Index do
        if visible(e) & table[e].line = line & e != release_wdone & e != hide_snoop then
          busy := true;
        end;
      end;
      cover "O8 RwD and snoop to one line in one cycle" rwd_ir_valid & rwd_ir.line = line;
    end;

    -- Snoop and credit share the free entries. The snoop goes first unless the
    -- top holds no credit.
    available := free_count() - (rwd_ir_valid ? 1 : 0);
    credit_ok := rwd_count + (w_rwd_valid ? 1 : 0) + (rwd_ir_valid ? 1 : 0) + rwd_credits
                 < RWD_QUEUE
                 & (ORIGINAL_RESERVE
                    | write_count() + (rwd_ir_valid ? 1 : 0) + rwd_credits + 1
                      <= CT_ENTRIES - SNOOP_RESERVE);
    if !ORIGINAL_SNOOP_PRIORITY & rwd_credits = 0 then
      credit_grant := credit_ok & available > rwd_credits;
      snoop_accept := !busy & available > rwd_credits + (credit_grant ? 1 : 0);
    else
      snoop_accept := !busy & available > rwd_credits;
      credit_grant := credit_ok & available - (snoop_accept ? 1 : 0) > rwd_credits;
    end;
    -- One snoop always finds the reserved entry
    cover "snoop held by the entries set aside for credits"
      SNOOPS = 1 | (!busy & !snoop_accept & rwd_credits > 0);

    snoop_entry := NONE;
    if snoop_accept then
      line := snoop_ir;
      snoop_entry := first_free(rwd_entry);
      assert !w_referenced(snoop_entry) "entry reuse: entry allocated while waited on";
      assert pending_writes[line] = 0 "ownership: snoop accepted over a pending write";
      assert !snoop_open[line] "ownership: second snoop accepted on an open line";
    end;

    -- RwD lookup: the entry allocated the cycle before is compared too
    rwd_wait := NONE;
    if rwd_ir_valid then
      line := rwd_ir.line;
      if w_rwd_valid & w_rwd.line = line then
        rwd_wait := w_rwd.entry;
      elsif w_snoop_valid & w_snoop_line = line then
        rwd_wait := w_snoop_entry;
      else
        for e : Index do
          if visible(e) & table[e].line = line & table[e].youngest
             & e != release_wdone & e != hide_snoop then
            rwd_wait := e;
          end;
        end;
      end;
    end;

    -- Request lookup: an older RwD or a snoop of the same cycle comes first
    req_wait := NONE;
    if req_ir_valid then
      line := req_ir.line;
      if rwd_ir_valid & rwd_ir.line = line & !req_ir.older then
        req_wait := rwd_entry;
      elsif snoop_accept & snoop_ir = line then
        req_wait := snoop_entry;
      elsif w_rwd_valid & w_rwd.line = line then
        req_wait := w_rwd.entry;
      elsif w_snoop_valid & w_snoop_line = line then
        req_wait := w_snoop_entry;
      else
        for e : Index do
          if visible(e) & table[e].line = line & table[e].youngest
             & e != release_wdone & e != hide_snoop then
            req_wait := e;
          end;
        end;
      end;
    end;

    cover "O1 request after an RwD of the same cycle"
      req_ir_valid & rwd_ir_valid & req_ir.line = rwd_ir.line & !req_ir.older;
    cover "O2 request before an RwD of the same cycle"
      req_ir_valid & rwd_ir_valid & req_ir.line = rwd_ir.line & req_ir.older;
    cover "O9 request and snoop to one line in one cycle"
      req_ir_valid & snoop_accept & req_ir.line = snoop_ir;
    cover "lookup hits the entry allocated the cycle before"
      req_wait != NONE & w_allocated(req_wait);
    cover "lookup passes an entry released in the same cycle"
      req_ir_valid & release_wdone != NONE & req_wait = NONE
      & table[release_wdone].line = req_ir.line;

    -- BIRsp frees its entry now only if no older write is owed or undone
    birsp_last := NONE;
    answer_snoop := NONE;
    release_snoop := NONE;
    if ORIGINAL_RELEASE then
      release_snoop := leaving_snoop;
    elsif birsp_ir_valid then
      line := birsp_ir.line;
      if rwd_ir_valid & rwd_ir.line = line then
        birsp_last := rwd_entry;
      elsif w_rwd_valid & w_rwd.line = line then
        birsp_last := w_rwd.entry;
      else
        birsp_last := table[birsp_snoop].lastwrite;
      end;
      cover "O10 BIRsp held for the write-back ahead of it" birsp_last != NONE;
      cover "O10 BIRsp with its write-back in the same cycle" rwd_ir_valid & rwd_ir.line = line;
      if birsp_ir.owed = 0 & birsp_last = NONE then
        release_snoop := birsp_snoop;
      else
        answer_snoop := birsp_snoop;
      end;
    end;

    -- Queue heads
    req_leave := req_port = PORT_READY & cleared(req_q[0].wait);
    rwd_leave := rwd_ready & cleared(rwd_q[0].wait) & mc_count < MC_WRITES;

    -- Request to the memory controller
    if req_leave then
      line := req_q[0].line;
      assert !(snoop_open[line] & req_q[0].behind = snoop_id[line]) "ownership: request passes an open snoop";
      assert memory[line] >= req_q[0].expect "order: request reads before an older write";
      if ORIGINAL_REQUEST_WAITERS then drop_waiter(req_q[0].wait); end;
      for i := 0 to QUEUE-1 do
        if i < QUEUE-1 then req_q[i] := req_q[i+1]; end;
      end;
      undefine req_q[QUEUE-1];
      req_count := req_count - 1;
    end;

    -- Write taken by the memory controller
    if rwd_leave then
      line := rwd_q[0].line;
      assert !(snoop_open[line] & rwd_q[0].behind = snoop_id[line]) "ownership: write passes an open snoop";
      drop_waiter(rwd_q[0].wait);
      mc_write[mc_count] := rwd_q[0];
      mc_write[mc_count].wait := NONE;
      mc_count := mc_count + 1;
      for i := 0 to RWD_QUEUE-1 do
        if i < RWD_QUEUE-1 then rwd_q[i] := rwd_q[i+1]; end;
      end;
      undefine rwd_q[RWD_QUEUE-1];
      rwd_count := rwd_count - 1;
    end;

    -- BIRsp to the CE
    if late_leave then
      assert memory[late.line] >= late.expect "data: BIRsp reaches the CE before its write";
      late_valid := false;
      undefine late;
    end;
    if birsp_leave then
      line := birsp_q[0].line;
      assert memory[line] >= birsp_q[0].expect "data: BIRsp reaches the CE before its write";
      drop_waiter(birsp_q[0].snoop);
      for i := 0 to QUEUE-1 do
        if i < QUEUE-1 then birsp_q[i] := birsp_q[i+1]; end;
      end;
      undefine birsp_q[QUEUE-1];
      birsp_count := birsp_count - 1;
    end;

    -- Memory controller completes a write; writes of one line stay in order
    next_wdone := NONE;
    if done != NO_WRITE then
      line := mc_write[done].line;
      for i := 0 to MC_WRITES-1 do
        if i < done & mc_write[i].line = line then
          error "write to a line completed ahead of an older one";
        end;
      end;
      assert memory[line] < mc_write[done].value "order: writes to a line done out of order";
      memory[line] := mc_write[done].value;
      pending_writes[line] := pending_writes[line] - 1;
      next_wdone := mc_write[done].entry;
      for i := 0 to MC_WRITES-1 do
        if i >= done & i < MC_WRITES-1 then mc_write[i] := mc_write[i+1]; end;
      end;
      undefine mc_write[MC_WRITES-1];
      mc_count := mc_count - 1;
    end;

    -- Table write stage: last cycle's allocations and queue entries
    if w_rwd_valid then
      allocate(w_rwd.entry, false, w_rwd.line);
      for e : Index do
        if visible(e) & table[e].snoop & table[e].line = w_rwd.line then
          table[e].lastwrite := w_rwd.entry;
        end;
      end;
      add_waiter(w_rwd.wait);
      rwd_q[rwd_count] := w_rwd;
      rwd_count := rwd_count + 1;
    end;
    if w_snoop_valid then
      allocate(w_snoop_entry, true, w_snoop_line);
      snoop_open[w_snoop_line] := true;
      snoop_id[w_snoop_line] := snoops;
    end;
    if w_req_valid then
      if ORIGINAL_REQUEST_WAITERS then add_waiter(w_req.wait); end;
      req_q[req_count] := w_req;
      req_count := req_count + 1;
    end;
    if w_birsp_valid then
      add_waiter(w_birsp.snoop);
      birsp_q[birsp_count] := w_birsp;
      birsp_count := birsp_count + 1;
    end;

    -- Owed headers of answered snoops
    if rwd_ir_valid then
      for e : Index do
        if table[e].valid & table[e].snoop & table[e].answered & table[e].owed > 0 then
          if table[e].line = rwd_ir.line then table[e].lastwrite := rwd_entry; end;
          table[e].owed := table[e].owed - 1;
        end;
      end;
    end;

    -- Releases
    if release_wdone != NONE then release(release_wdone); end;
    if release_snoop != NONE then release(release_snoop); end;
    if answer_snoop != NONE then
      table[answer_snoop].answered := true;
      table[answer_snoop].owed := birsp_ir.owed;
      table[answer_snoop].lastwrite := birsp_last;
      table[answer_snoop].expect := birsp_ir.expect;
    end;

    -- Answered entries whose writes are all done; one BIRsp a cycle
    for e : Index do
      if table[e].valid & table[e].snoop & table[e].answered & table[e].owed = 0
         & table[e].lastwrite = NONE then
        if !late_valid then
          late_valid := true;
          late.line := table[e].line;
          late.expect := table[e].expect;
          release(e);
        end;
      end;
    end;

    -- Lookup results into the table write stage
    w_rwd_valid := rwd_ir_valid;
    undefine w_rwd;
    if rwd_ir_valid then
      w_rwd := rwd_ir;
      w_rwd.entry := rwd_entry;
      w_rwd.wait := rwd_wait;
    end;
    w_snoop_valid := snoop_accept;
    undefine w_snoop_line;
    undefine w_snoop_entry;
    if snoop_accept then
      w_snoop_line := snoop_ir;
      w_snoop_entry := snoop_entry;
    end;
    w_req_valid := req_ir_valid;
    undefine w_req;
    if req_ir_valid then
      w_req := req_ir;
      w_req.wait := req_wait;
    end;
    w_birsp_valid := birsp_ir_valid & answer_snoop = NONE;
    undefine w_birsp;
    if w_birsp_valid then
      w_birsp := birsp_ir;
      w_birsp.owed := 0;
      w_birsp.snoop := ORIGINAL_RELEASE ? birsp_snoop : NONE;
    end;

    -- Credit to the top
    if credit_grant then rwd_credits := rwd_credits + 1; end;

    -- A request and an RwD header of one link cycle are taken as request first
    -- when the header stays in the ingress.
    undefine req_ir;
    req_ir_valid := new_req != NO_LINE;
    if new_req != NO_LINE then
      requests := requests + 1;
      req_ir.line := new_req;
      req_ir.older := req_older;
      req_ir.behind := snoop_open[new_req] ? snoop_id[new_req] : 0;
      if rwd_bypass & !req_older & new_rwd = new_req then
        req_ir.expect := written + 1;
      else
        req_ir.expect := last_value[new_req];
      end;
    end;

    -- Oldest RwD header to the slice on a credit
    undefine rwd_ir;
    rwd_ir_valid := rwd_move;
    if new_rwd != NO_LINE then
      written := written + 1;
      last_value[new_rwd] := written;
    end;
    if rwd_move & !rwd_bypass then
      rwd_ir := rwd_top[0];
      for i := 0 to RWD_INGRESS-1 do
        if i < RWD_INGRESS-1 then rwd_top[i] := rwd_top[i+1]; end;
      end;
      undefine rwd_top[RWD_INGRESS-1];
      rwd_top_count := rwd_top_count - 1;
    end;
    if new_rwd != NO_LINE then
      if rwd_bypass then
        rwd_ir.line := new_rwd;
        rwd_ir.value := written;
      else
        rwd_top[rwd_top_count].line := new_rwd;
        rwd_top[rwd_top_count].value := written;
        rwd_top_count := rwd_top_count + 1;
      end;
    end;
    if rwd_move then
      rwd_credits := rwd_credits - 1;
      pending_writes[rwd_ir.line] := pending_writes[rwd_ir.line] + 1;
      rwd_ir.behind := snoop_open[rwd_ir.line] ? snoop_id[rwd_ir.line] : 0;
      undefine rwd_ir.entry;
      undefine rwd_ir.wait;
    end;

    -- BIRsp to the slice on a queue credit, with the count of older RwD
    -- headers still in the ingress
    undefine birsp_ir;
    birsp_ir_valid := false;
    if birsp_top_valid then
      if rwd_move & !rwd_bypass & birsp_top.owed > 0 then
        birsp_top.owed := birsp_top.owed - 1;
      end;
      if birsp_credit & (!ORIGINAL_BIRSP_BEHIND_RWD | birsp_top.owed = 0) then
        birsp_ir := birsp_top;
        birsp_ir_valid := true;
        snoop_open[birsp_top.line] := false;
        birsp_top_valid := false;
        undefine birsp_top;
      end;
    end;
    if new_birsp != NO_LINE then
      undefine response;
      response.line := new_birsp;
      response.owed := rwd_top_count;
      response.expect := last_value[new_birsp];
      cover "BIRsp behind an RwD header in ingress" rwd_top_count > 0;
      if !birsp_ir_valid & birsp_credit & (!ORIGINAL_BIRSP_BEHIND_RWD | rwd_top_count = 0) then
        birsp_ir := response;
        birsp_ir_valid := true;
        snoop_open[new_birsp] := false;
      else
        birsp_top := response;
        birsp_top_valid := true;
      end;
    end;

    if snoop_accept then
      snoop_ir_valid := false;
      undefine snoop_ir;
    end;
    if new_snoop != NO_LINE then
      snoops := snoops + 1;
      snoop_ir_valid := true;
      snoop_ir := new_snoop;
    end;

    undefine wdone_ir;
    wdone_ir_valid := next_wdone != NONE;
    if next_wdone != NONE then wdone_ir := next_wdone; end;

    -- Read of a snooped line held at the request port
    if req_port = PORT_HOLD then req_held := true; end;
    if req_held & !snooped(req_q[0].line) then req_held := false; end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credit: granted RwD credits exceed free entries"
  rwd_credits + (rwd_ir_valid ? 1 : 0) <= free_count();

liveness "deadlock: pipeline never drains"
  !req_ir_valid & !rwd_ir_valid & !birsp_ir_valid & !wdone_ir_valid & !snoop_ir_valid
  & !w_req_valid & !w_rwd_valid & !w_snoop_valid & !w_birsp_valid
  & rwd_top_count = 0 & !birsp_top_valid & !late_valid
  & req_count = 0 & rwd_count = 0 & birsp_count = 0 & mc_count = 0
  & forall l : Line do !snoop_open[l] end
  & forall e : Index do !table[e].valid end;
