-- ============================================================================
-- dmx_messages.m
-- Message-level model of one slice and its agents
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Earlier rules
-- ----------------------------------------------------------------------------

-- Set to true to check an earlier rule in place of its repair. Each one alone
-- fails, as the Counterexamples of the Protocol Models describe.
const
  ORIGINAL_CONFLICT         : false;
  ORIGINAL_RELEASE          : false;
  ORIGINAL_RESERVE          : false;
  ORIGINAL_BIRSP_BEHIND_RWD : false;
  ORIGINAL_BIRSP_FIFO       : false;
  ORIGINAL_REQUEST_WAITERS  : false;

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES            : 2;
  CT_ENTRIES       : 3;
  SNOOP_RESERVE    : 1;
  REQ_INGRESS      : 1;
  REQ_QUEUE        : 1;
  RWD_INGRESS      : 1;
  RWD_QUEUE        : 3;
  BIRSP_INGRESS    : 1;
  BIRSP_QUEUE      : 1;
  CONFLICT_INGRESS : 1;
  MC_QUEUE         : 1;
  S2M_DEPTH        : 2;

  HOST_READS       : 3;
  HOST_STORES      : 2;
  DEVICE_SNOOPS    : 2;
  DEVICE_WRITES    : 1;
  MAX_VALUE        : HOST_STORES + DEVICE_WRITES;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line      : 0..LINES-1;
  Index     : 0..CT_ENTRIES-1;
  Pointer   : 0..CT_ENTRIES;
  Value     : 0..MAX_VALUE;

  HostState : enum {HOST_I, HOST_E, HOST_M};
  HostSnoop : enum {SNP_NONE, SNP_WRITEBACK, SNP_RESPONSE, SNP_CONFLICT, SNP_ACK};
  Engine    : enum {CE_IDLE, CE_ISSUE, CE_SNOOPED, CE_OWNED};
  EntryKind : enum {ENTRY_FREE, ENTRY_WRITE, ENTRY_SNOOP, ENTRY_ANSWERED};
  SlotKind  : enum {SLOT_REQ, SLOT_CONFLICT};
  S2mKind   : enum {S2M_DATA, S2M_ACK};

  -- write is kept only for a released write entry that is still named
  Entry : record
    kind      : EntryKind;
    line      : Line;
    youngest  : boolean;
    lastwrite : Pointer;
    owed      : 0..RWD_INGRESS;
    write     : boolean;
  end;

  ReqSlot : record
    kind  : SlotKind;
    line  : Line;
    older : 0..RWD_INGRESS;
  end;

  Header : record
    line  : Line;
    value : Value;
    entry : Index;
    wait  : Pointer;
  end;

  Birsp : record
    line  : Line;
    older : 0..RWD_INGRESS;
    wait  : Pointer;
    snoop : Pointer;
  end;

  S2m : record
    kind  : S2mKind;
    line  : Line;
    value : Value;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- host
  host_state    : array [Line] of HostState;
  host_data     : array [Line] of Value;
  host_read     : array [Line] of boolean;
  host_snoop    : array [Line] of HostSnoop;
  host_reads    : 0..HOST_READS;
  host_stores   : 0..HOST_STORES;
  bisnp         : array [Line] of boolean;
  s2m           : array [0..S2M_DEPTH-1] of S2m;
  s2m_count     : 0..S2M_DEPTH;

  -- top ingress
  req_in        : array [0..REQ_INGRESS-1] of ReqSlot;
  req_in_count  : 0..REQ_INGRESS;
  rwd_in        : array [0..RWD_INGRESS-1] of Header;
  rwd_in_count  : 0..RWD_INGRESS;
  birsp_in      : array [0..BIRSP_INGRESS-1] of Birsp;
  birsp_in_count: 0..BIRSP_INGRESS;
  conf_in       : array [0..CONFLICT_INGRESS-1] of Line;
  conf_in_count : 0..CONFLICT_INGRESS;
  rwd_credits   : 0..CT_ENTRIES;

  -- slice
  table         : array [Index] of Entry;
  req_q         : array [0..REQ_QUEUE-1] of Header;
  req_q_count   : 0..REQ_QUEUE;
  rwd_q         : array [0..RWD_QUEUE-1] of Header;
  rwd_q_count   : 0..RWD_QUEUE;
  birsp_q       : array [0..BIRSP_QUEUE-1] of Birsp;
  birsp_q_count : 0..BIRSP_QUEUE;

  -- memory controller
  mc_hold       : array [Line] of boolean;
  mc_req        : array [0..MC_QUEUE-1] of Line;
  mc_req_count  : 0..MC_QUEUE;
  mc_rwd        : array [0..MC_QUEUE-1] of Header;
  mc_rwd_count  : 0..MC_QUEUE;
  memory        : array [Line] of Value;

  -- coherence engine and device
  engine        : array [Line] of Engine;
  snoops        : 0..DEVICE_SNOOPS;
  device_writes : 0..DEVICE_WRITES;

  -- last value written to each line, in protocol order
  written       : 0..MAX_VALUE;
  latest        : array [Line] of Value;

-- ----------------------------------------------------------------------------
-- Table functions
-- ----------------------------------------------------------------------------

function valid(e : Index) : boolean;
begin
  return table[e].kind != ENTRY_FREE;
end;

-- Lookups see writes and snoops without a BIRsp
function visible(e : Index) : boolean;
begin
  return table[e].kind = ENTRY_WRITE | table[e].kind = ENTRY_SNOOP;
end;

-- An entry stays out of reuse while a queued header or a snoop pointer names it
function referenced(e : Index) : boolean;
begin
  if ORIGINAL_REQUEST_WAITERS then
    for i := 0 to REQ_QUEUE-1 do
      if i < req_q_count & req_q[i].wait = e then return true; end;
    end;
  end;
  for i := 0 to RWD_QUEUE-1 do
    if i < rwd_q_count & rwd_q[i].wait = e then return true; end;
  end;
  for i := 0 to BIRSP_QUEUE-1 do
    if i < birsp_q_count & birsp_q[i].wait = e then return true; end;
  end;
  for i : Index do
    if (table[i].kind = ENTRY_SNOOP | table[i].kind = ENTRY_ANSWERED)
       & table[i].lastwrite = e then
      return true;
    end;
  end;
  return false;
end;

function free_entries() : 0..CT_ENTRIES;
var n : 0..CT_ENTRIES;
begin
  n := 0;
  for e : Index do
    if !valid(e) & !referenced(e) then n := n + 1; end;
  end;
  return n;
end;

-- Busy write entries: valid, or released and still named
function write_entries() : 0..CT_ENTRIES;
var n : 0..CT_ENTRIES;
begin
  n := 0;
  for e : Index do
    if table[e].kind = ENTRY_WRITE | !isundefined(table[e].write) then n := n + 1; end;
  end;
  return n;
end;

function youngest(l : Line) : Pointer;
begin
  for e : Index do
    if visible(e) & table[e].line = l & table[e].youngest then return e; end;
  end;
  return CT_ENTRIES;
end;

function line_busy(l : Line) : boolean;
begin
  for e : Index do
    if visible(e) & table[e].line = l then return true; end;
  end;
  return false;
end;

function snoop_entry(l : Line) : Pointer;
begin
  for e : Index do
    if table[e].kind = ENTRY_SNOOP & table[e].line = l then return e; end;
  end;
  return CT_ENTRIES;
end;

function released(p : Pointer) : boolean;
begin
  return p = CT_ENTRIES | !visible(p);
end;

procedure allocate(e : Index; k : EntryKind; l : Line);
begin
  for i : Index do
    if valid(i) & table[i].line = l then table[i].youngest := false; end;
  end;
  table[e].kind := k;
  table[e].line := l;
  table[e].youngest := true;
  table[e].lastwrite := CT_ENTRIES;
  table[e].owed := 0;
end;

-- Lookups match only the youngest entry of a line, so it must go last
procedure release(e : Index);
var l    : Line;
    held : boolean;
begin
  l := table[e].line;
  for i : Index do
    if i != e & visible(e) & visible(i) & table[i].line = l & table[e].youngest then
      error "youngest entry released ahead of an older entry of its line";
    end;
    if valid(i) & table[i].lastwrite = e then table[i].lastwrite := CT_ENTRIES; end;
  end;

  cover "entry released under a read held at the request port"
    req_q_count > 0 & req_q[0].wait = e & mc_hold[req_q[0].line];

  -- A request's wait ends at the release, so a reused entry never holds it
  if !ORIGINAL_REQUEST_WAITERS then
    for i := 0 to REQ_QUEUE-1 do
      if i < req_q_count & req_q[i].wait = e then req_q[i].wait := CT_ENTRIES; end;
    end;
  end;

  held := table[e].kind = ENTRY_WRITE & referenced(e);
  undefine table[e];
  table[e].kind := ENTRY_FREE;
  if held then table[e].write := true; end;
end;

procedure settle();
begin
  for e : Index do
    if table[e].kind = ENTRY_FREE & !referenced(e) then undefine table[e].write; end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Queue procedures
-- ----------------------------------------------------------------------------

procedure send_s2m(k : S2mKind; l : Line; v : Value);
begin
  s2m[s2m_count].kind := k;
  s2m[s2m_count].line := l;
  if k = S2M_DATA then s2m[s2m_count].value := v; end;
  s2m_count := s2m_count + 1;
end;

procedure pop_s2m();
begin
  for i := 0 to S2M_DEPTH-1 do if i < S2M_DEPTH-1 then s2m[i] := s2m[i+1]; end; end;
  undefine s2m[S2M_DEPTH-1];
  s2m_count := s2m_count - 1;
end;

procedure pop_req_in(n : 0..REQ_INGRESS-1);
begin
  for i := 0 to REQ_INGRESS-1 do
    if i >= n & i < REQ_INGRESS-1 then req_in[i] := req_in[i+1]; end;
  end;
  undefine req_in[REQ_INGRESS-1];
  req_in_count := req_in_count - 1;
end;

procedure pop_rwd_in();
begin
  for i := 0 to RWD_INGRESS-1 do if i < RWD_INGRESS-1 then rwd_in[i] := rwd_in[i+1]; end; end;
  undefine rwd_in[RWD_INGRESS-1];
  rwd_in_count := rwd_in_count - 1;
end;

procedure pop_birsp_in();
begin
  for i := 0 to BIRSP_INGRESS-1 do if i < BIRSP_INGRESS-1 then birsp_in[i] := birsp_in[i+1]; end; end;
  undefine birsp_in[BIRSP_INGRESS-1];
  birsp_in_count := birsp_in_count - 1;
end;

procedure pop_conf_in();
begin
  for i := 0 to CONFLICT_INGRESS-1 do if i < CONFLICT_INGRESS-1 then conf_in[i] := conf_in[i+1]; end; end;
  undefine conf_in[CONFLICT_INGRESS-1];
  conf_in_count := conf_in_count - 1;
end;

procedure pop_req_q();
begin
  for i := 0 to REQ_QUEUE-1 do if i < REQ_QUEUE-1 then req_q[i] := req_q[i+1]; end; end;
  undefine req_q[REQ_QUEUE-1];
  req_q_count := req_q_count - 1;
end;

procedure pop_rwd_q();
begin
  for i := 0 to RWD_QUEUE-1 do if i < RWD_QUEUE-1 then rwd_q[i] := rwd_q[i+1]; end; end;
  undefine rwd_q[RWD_QUEUE-1];
  rwd_q_count := rwd_q_count - 1;
end;

procedure pop_birsp_q();
begin
  for i := 0 to BIRSP_QUEUE-1 do if i < BIRSP_QUEUE-1 then birsp_q[i] := birsp_q[i+1]; end; end;
  undefine birsp_q[BIRSP_QUEUE-1];
  birsp_q_count := birsp_q_count - 1;
end;

procedure pop_mc_req();
begin
  for i := 0 to MC_QUEUE-1 do if i < MC_QUEUE-1 then mc_req[i] := mc_req[i+1]; end; end;
  undefine mc_req[MC_QUEUE-1];
  mc_req_count := mc_req_count - 1;
end;

procedure pop_mc_rwd();
begin
  for i := 0 to MC_QUEUE-1 do if i < MC_QUEUE-1 then mc_rwd[i] := mc_rwd[i+1]; end; end;
  undefine mc_rwd[MC_QUEUE-1];
  mc_rwd_count := mc_rwd_count - 1;
end;

procedure send_rwd(l : Line);
begin
  rwd_in[rwd_in_count].line := l;
  rwd_in[rwd_in_count].value := host_data[l];
  rwd_in_count := rwd_in_count + 1;
  undefine host_data[l];
  host_state[l] := HOST_I;
end;

function conflict_credit() : boolean;
begin
  if ORIGINAL_CONFLICT then
    return req_in_count < REQ_INGRESS;
  else
    return conf_in_count < CONFLICT_INGRESS;
  end;
end;

function credit_allowed() : boolean;
begin
  if ORIGINAL_RESERVE then
    return rwd_q_count + rwd_credits < RWD_QUEUE & free_entries() > rwd_credits;
  else
    return rwd_q_count + rwd_credits < RWD_QUEUE
           & write_entries() + rwd_credits + 1 <= CT_ENTRIES - SNOOP_RESERVE
           & free_entries() > rwd_credits;
  end;
end;

-- A snoop goes ahead of a new credit unless the top holds no credit
function snoop_allowed() : boolean;
begin
  if rwd_credits > 0 then
    return free_entries() > rwd_credits;
  else
    return free_entries() > rwd_credits & !credit_allowed();
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine host_data;
  undefine s2m;
  undefine req_in;
  undefine rwd_in;
  undefine birsp_in;
  undefine conf_in;
  undefine table;
  undefine req_q;
  undefine rwd_q;
  undefine birsp_q;
  undefine mc_req;
  undefine mc_rwd;
  for l : Line do
    host_state[l] := HOST_I;
    host_read[l] := false;
    host_snoop[l] := SNP_NONE;
    bisnp[l] := false;
    memory[l] := 0;
    latest[l] := 0;
    engine[l] := CE_IDLE;
    mc_hold[l] := false;
  end;
  for e : Index do table[e].kind := ENTRY_FREE; end;
  host_reads := 0;
  host_stores := 0;
  s2m_count := 0;
  req_in_count := 0;
  rwd_in_count := 0;
  birsp_in_count := 0;
  conf_in_count := 0;
  rwd_credits := 0;
  req_q_count := 0;
  rwd_q_count := 0;
  birsp_q_count := 0;
  mc_req_count := 0;
  mc_rwd_count := 0;
  snoops := 0;
  device_writes := 0;
  written := 0;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset l : Line do

  rule "host read"
    host_state[l] = HOST_I & !host_read[l] & host_reads < HOST_READS
    & req_in_count < REQ_INGRESS
  ==>
  begin
    req_in[req_in_count].kind := SLOT_REQ;
    req_in[req_in_count].line := l;
    req_in[req_in_count].older := rwd_in_count;
    req_in_count := req_in_count + 1;
    host_read[l] := true;
    host_reads := host_reads + 1;
  end;

  rule "host store"
    host_state[l] != HOST_I & host_stores < HOST_STORES
    & (host_snoop[l] = SNP_NONE | host_snoop[l] = SNP_ACK)
  ==>
  begin
    written := written + 1;
    latest[l] := written;
    host_data[l] := written;
    host_state[l] := HOST_M;
    host_stores := host_stores + 1;
  end;

  rule "host evicts a clean line"
    host_state[l] = HOST_E & host_snoop[l] = SNP_NONE
  ==>
  begin
    host_state[l] := HOST_I;
    undefine host_data[l];
  end;

  rule "host writes back"
    host_state[l] = HOST_M & host_snoop[l] = SNP_NONE
    & rwd_in_count < RWD_INGRESS
  ==>
  begin
    send_rwd(l);
  end;

  rule "host takes BISnp"
    bisnp[l] & host_snoop[l] = SNP_NONE
  ==>
  begin
    bisnp[l] := false;
    switch host_state[l]
      case HOST_M:
        host_snoop[l] := SNP_WRITEBACK;
      case HOST_E:
        host_state[l] := HOST_I;
        undefine host_data[l];
        host_snoop[l] := SNP_RESPONSE;
      case HOST_I:
        if host_read[l] then
          host_snoop[l] := SNP_CONFLICT;
        else
          host_snoop[l] := SNP_RESPONSE;
        end;
    end;
  end;

  rule "BISnp to a busy host"
    bisnp[l] & host_snoop[l] != SNP_NONE
  ==>
  begin
    error "BISnp while the previous snoop of the line is open";
  end;

  -- The write-back goes ahead of its BIRsp and does not wait for completion
  rule "host sends snoop write-back"
    host_snoop[l] = SNP_WRITEBACK & rwd_in_count < RWD_INGRESS
  ==>
  begin
    send_rwd(l);
    host_snoop[l] := SNP_RESPONSE;
    cover "snoop write-back" true;
  end;

  rule "host sends BIRsp"
    host_snoop[l] = SNP_RESPONSE & birsp_in_count < BIRSP_INGRESS
  ==>
  begin
    birsp_in[birsp_in_count].line := l;
    birsp_in[birsp_in_count].older := rwd_in_count;
    birsp_in_count := birsp_in_count + 1;
    host_snoop[l] := SNP_NONE;
    cover "BIRsp behind an RwD header in ingress" rwd_in_count > 0;
  end;

  rule "host sends BIConflict"
    host_snoop[l] = SNP_CONFLICT & conflict_credit()
  ==>
  begin
    if ORIGINAL_CONFLICT then
      req_in[req_in_count].kind := SLOT_CONFLICT;
      req_in[req_in_count].line := l;
      req_in[req_in_count].older := 0;
      req_in_count := req_in_count + 1;
    else
      conf_in[conf_in_count] := l;
      conf_in_count := conf_in_count + 1;
    end;
    host_snoop[l] := SNP_ACK;
  end;

end;

rule "host takes S2M message"
  s2m_count > 0
==>
var l : Line;
begin
  l := s2m[0].line;
  if s2m[0].kind = S2M_DATA then
    if !host_read[l] then error "read data without a read"; end;
    assert s2m[0].value = latest[l] "order: read returns stale data";
    host_read[l] := false;
    host_state[l] := HOST_E;
    host_data[l] := s2m[0].value;
  else
    if host_snoop[l] != SNP_ACK then error "BIConflictAck without BIConflict"; end;
    cover "crossing read ordered after the snoop" host_read[l];
    cover "crossing read completed before the snoop" !host_read[l];
    switch host_state[l]
      case HOST_M:
        host_snoop[l] := SNP_WRITEBACK;
      case HOST_E:
        host_state[l] := HOST_I;
        undefine host_data[l];
        host_snoop[l] := SNP_RESPONSE;
      case HOST_I:
        host_snoop[l] := SNP_RESPONSE;
    end;
  end;
  pop_s2m();
end;

-- ----------------------------------------------------------------------------
-- Top ingress to slice
-- ----------------------------------------------------------------------------

-- Each destination takes its own oldest entry. A request never passes an
-- older RwD header waiting for the same slice.
ruleset n : 0..REQ_INGRESS-1 do
  rule "request enters slice"
    n < req_in_count & req_in[n].kind = SLOT_REQ & req_in[n].older = 0
    & req_q_count < REQ_QUEUE
    & forall i : 0..REQ_INGRESS-1 do i >= n | req_in[i].kind != SLOT_REQ end
  ==>
  var l : Line;
  begin
    l := req_in[n].line;
    req_q[req_q_count].line := l;
    req_q[req_q_count].wait := youngest(l);
    cover "request waits on an older write"
      youngest(l) != CT_ENTRIES & table[youngest(l)].kind = ENTRY_WRITE;
    req_q_count := req_q_count + 1;
    pop_req_in(n);
  end;

  rule "BIConflict leaves request ingress"
    ORIGINAL_CONFLICT & n < req_in_count & req_in[n].kind = SLOT_CONFLICT
    & s2m_count < S2M_DEPTH
    & forall i : 0..REQ_INGRESS-1 do i >= n | req_in[i].kind != SLOT_CONFLICT end
  ==>
  begin
    send_s2m(S2M_ACK, req_in[n].line, 0);
    pop_req_in(n);
  end;
end;

rule "BIConflict to CE"
  !ORIGINAL_CONFLICT & conf_in_count > 0 & s2m_count < S2M_DEPTH
==>
begin
  send_s2m(S2M_ACK, conf_in[0], 0);
  pop_conf_in();
end;

rule "slice grants RwD credit"
  credit_allowed()
==>
begin
  rwd_credits := rwd_credits + 1;
end;

rule "RwD enters slice"
  rwd_in_count > 0 & rwd_credits > 0
==>
var l : Line;
    e : Pointer;
    s : Pointer;
begin
  l := rwd_in[0].line;
  e := CT_ENTRIES;
  for i : Index do
    if e = CT_ENTRIES & !valid(i) & !referenced(i) then e := i; end;
  end;
  if e = CT_ENTRIES then error "credited RwD finds no free entry"; end;
  cover "credited RwD takes the last free entry" free_entries() = 1;

  rwd_q[rwd_q_count].line := l;
  rwd_q[rwd_q_count].value := rwd_in[0].value;
  rwd_q[rwd_q_count].entry := e;
  rwd_q[rwd_q_count].wait := youngest(l);
  rwd_q_count := rwd_q_count + 1;

  s := snoop_entry(l);
  allocate(e, ENTRY_WRITE, l);
  if s != CT_ENTRIES then table[s].lastwrite := e; end;

  -- answered snoops still owed older headers
  for i : Index do
    if table[i].kind = ENTRY_ANSWERED & table[i].owed > 0 then
      if table[i].line = l then table[i].lastwrite := e; end;
      table[i].owed := table[i].owed - 1;
    end;
  end;

  rwd_credits := rwd_credits - 1;
  pop_rwd_in();
  for i := 0 to BIRSP_INGRESS-1 do
    if i < birsp_in_count & birsp_in[i].older > 0 then
      birsp_in[i].older := birsp_in[i].older - 1;
    end;
  end;
  for i := 0 to REQ_INGRESS-1 do
    if i < req_in_count & req_in[i].older > 0 then
      req_in[i].older := req_in[i].older - 1;
    end;
  end;
end;

-- A BIRsp carries the count of older RwD headers still in the RwD ingress.
-- Its snoop entry stays as an answered entry until those headers and every
-- write to its line that they or earlier headers brought are done.
rule "BIRsp enters slice"
  birsp_in_count > 0 & birsp_q_count < BIRSP_QUEUE
  & (!ORIGINAL_BIRSP_BEHIND_RWD | birsp_in[0].older = 0)
==>
var l : Line;
    s : Pointer;
begin
  l := birsp_in[0].line;
  s := snoop_entry(l);
  if s = CT_ENTRIES then error "BIRsp matches no snoop entry"; end;
  cover "early BIRsp with its write-back held in the slice"
    exists i : 0..RWD_QUEUE-1 do i < rwd_q_count & rwd_q[i].line = l end;

  if ORIGINAL_RELEASE then
    birsp_q[birsp_q_count].line := l;
    birsp_q[birsp_q_count].wait := CT_ENTRIES;
    birsp_q[birsp_q_count].snoop := s;
    birsp_q_count := birsp_q_count + 1;
  elsif birsp_in[0].older = 0 & table[s].lastwrite = CT_ENTRIES then
    release(s);
    birsp_q[birsp_q_count].line := l;
    birsp_q[birsp_q_count].wait := CT_ENTRIES;
    birsp_q[birsp_q_count].snoop := CT_ENTRIES;
    birsp_q_count := birsp_q_count + 1;
  else
    table[s].kind := ENTRY_ANSWERED;
    table[s].owed := birsp_in[0].older;
    if ORIGINAL_BIRSP_FIFO then
      birsp_q[birsp_q_count].line := l;
      birsp_q[birsp_q_count].wait := s;
      birsp_q[birsp_q_count].snoop := CT_ENTRIES;
      birsp_q_count := birsp_q_count + 1;
    end;
  end;
  pop_birsp_in();
end;

-- ----------------------------------------------------------------------------
-- Slice to memory controller and CE
-- ----------------------------------------------------------------------------

rule "request leaves slice"
  req_q_count > 0 & released(req_q[0].wait) & mc_req_count < MC_QUEUE
  & !mc_hold[req_q[0].line]
==>
begin
  mc_req[mc_req_count] := req_q[0].line;
  mc_req_count := mc_req_count + 1;
  pop_req_q();
  settle();
end;

rule "RwD leaves slice"
  rwd_q_count > 0 & released(rwd_q[0].wait) & mc_rwd_count < MC_QUEUE
==>
begin
  mc_rwd[mc_rwd_count] := rwd_q[0];
  mc_rwd[mc_rwd_count].wait := CT_ENTRIES;
  mc_rwd_count := mc_rwd_count + 1;
  pop_rwd_q();
  settle();
end;

procedure send_birsp(l : Line);
begin
  if engine[l] != CE_SNOOPED then error "BIRsp without a snoop at the CE"; end;
  assert memory[l] = latest[l] "data: device reads stale line after BIRsp";
  engine[l] := CE_OWNED;
  mc_hold[l] := false;
end;

rule "BIRsp leaves slice"
  birsp_q_count > 0
  & (birsp_q[0].wait = CT_ENTRIES | !valid(birsp_q[0].wait))
==>
begin
  if ORIGINAL_RELEASE then release(birsp_q[0].snoop); end;
  send_birsp(birsp_q[0].line);
  pop_birsp_q();
  settle();
end;

-- The held BIRsp leaves as its entry is freed, in any order with the queue
ruleset e : Index do
  rule "answered snoop entry freed"
    table[e].kind = ENTRY_ANSWERED & table[e].owed = 0
    & table[e].lastwrite = CT_ENTRIES
  ==>
  begin
    if !ORIGINAL_BIRSP_FIFO then send_birsp(table[e].line); end;
    release(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory controller
-- ----------------------------------------------------------------------------

-- The device holds a host read of a line from the snoop's acceptance until its
-- own access ends. A read that reached the controller earlier is ahead of the
-- snoop and its data goes out ahead of any BIConflictAck.
rule "memory read"
  mc_req_count > 0 & s2m_count < S2M_DEPTH
  & engine[mc_req[0]] != CE_SNOOPED & engine[mc_req[0]] != CE_OWNED
==>
begin
  send_s2m(S2M_DATA, mc_req[0], memory[mc_req[0]]);
  pop_mc_req();
end;

rule "memory write and write-done"
  mc_rwd_count > 0
==>
var e : Index;
begin
  memory[mc_rwd[0].line] := mc_rwd[0].value;
  e := mc_rwd[0].entry;
  if table[e].kind != ENTRY_WRITE then error "write-done matches no write entry"; end;
  release(e);
  pop_mc_rwd();
end;

-- ----------------------------------------------------------------------------
-- Coherence engine and device
-- ----------------------------------------------------------------------------

ruleset l : Line do

  rule "device wants line"
    engine[l] = CE_IDLE & snoops < DEVICE_SNOOPS
  ==>
  begin
    engine[l] := CE_ISSUE;
    snoops := snoops + 1;
  end;

  -- The memory controller may also hold a read of the line at its request
  -- port, with ready low, until the BIRsp reaches the CE.
  ruleset hold : boolean do
    rule "snoop accepted"
      engine[l] = CE_ISSUE & !line_busy(l) & snoop_allowed()
    ==>
    var e : Pointer;
    begin
      e := CT_ENTRIES;
      for i : Index do
        if e = CT_ENTRIES & !valid(i) & !referenced(i) then e := i; end;
      end;
      cover "snoop takes the last entry outside the credits"
        free_entries() = rwd_credits + 1 & rwd_credits > 0;
      allocate(e, ENTRY_SNOOP, l);
      engine[l] := CE_SNOOPED;
      mc_hold[l] := hold;
      bisnp[l] := true;
    end;
  end;

  rule "device writes line"
    engine[l] = CE_OWNED & device_writes < DEVICE_WRITES
  ==>
  begin
    written := written + 1;
    latest[l] := written;
    memory[l] := written;
    device_writes := device_writes + 1;
  end;

  rule "device releases line"
    engine[l] = CE_OWNED
  ==>
  begin
    engine[l] := CE_IDLE;
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: host and device both own a line"
  forall l : Line do engine[l] = CE_OWNED -> host_state[l] = HOST_I end;

invariant "credit: granted RwD credits exceed free entries"
  rwd_credits <= free_entries();

liveness "deadlock: messages never drain"
  s2m_count = 0 & req_in_count = 0 & rwd_in_count = 0 & birsp_in_count = 0
  & conf_in_count = 0 & req_q_count = 0 & rwd_q_count = 0 & birsp_q_count = 0
  & mc_req_count = 0 & mc_rwd_count = 0
  & forall l : Line do
      engine[l] = CE_IDLE & host_snoop[l] = SNP_NONE & !host_read[l] & !bisnp[l]
    end;
