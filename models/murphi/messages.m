-- Message model of the line buffer protocol between the banks, the miss queue,
-- the alias checker, the write path and the fabric. Two banks share one set of
-- two ways, and two virtual pages map to one or two physical lines. Every step
-- of a bank or of the top is one rule, and every message waits in its own
-- channel, so any order of arrival that the channels allow is explored.

const
  BANKS : 2;
  WAYS : 2;
  PAGES : 3;
  LINES : 3;
  ENTRIES : 2;
  DEPTH : 3;
  REQUESTS : 3;
  HELD_MAX : 3;
  READS_MAX : 2;
  WRITES_MAX : 2;

  -- Rules of the protocol. A case under tests/cases/murphi turns one off.
  LOAD_WAITS_FOR_STORE : true;
  PROTECT_STORE_HITS : true;
  SERVE_WITHOUT_WAY : true;
  VICTIM_SKIPS_ALIAS : true;
  ACKS_BEFORE_HOLD : true;
  ONE_READ_ID : true;
  PENDING_WRITE_CHECK : true;
  CLOSE_ON_STORE_MISS : true;
  CLOSE_ON_DRAIN : true;
  ALIAS_LIVE_ENTRIES : true;
  RESOLVE_RESIDENT_AS_HIT : true;
  ALLOW_BUS_ERROR : true;

type
  BankId : 0..BANKS-1;
  WayId : 0..WAYS-1;
  PageId : 0..PAGES-1;
  LineId : 0..LINES-1;
  EntryId : 0..ENTRIES-1;
  SlotId : 0..DEPTH-1;
  SlotCount : 0..DEPTH;
  ReqId : 0..REQUESTS-1;
  ReqCount : 0..REQUESTS;
  HeldId : 0..HELD_MAX-1;
  HeldCount : 0..HELD_MAX;
  ReadId : 0..READS_MAX-1;
  ReadCount : 0..READS_MAX;
  WriteId : 0..WRITES_MAX-1;
  WriteCount : 0..WRITES_MAX;

  -- r+1 is the byte that store r writes, and REQUESTS+1+l the reset contents of line l
  Value : 1..REQUESTS+LINES;

  Status : enum { ST_OK, ST_PAGE_FAULT, ST_BUS_ERROR };

  Request : record
    store : boolean;
    page : PageId;
    bank : BankId;
    command : ReqId;
  end;

  SlotState : enum { Q_LOOKUP, Q_MISS_SENT, Q_WAIT, Q_DONE };

  Slot : record
    req : ReqId;
    state : SlotState;
    entry : EntryId;
    hit : boolean;
    way : WayId;
    line : LineId;
    status : Status;
    data : Value;
  end;

  Miss : record
    req : ReqId;
    store : boolean;
    page : PageId;
  end;

  Ack : record
    req : ReqId;
    taken : boolean;
    entry : EntryId;
  end;

  MergeEntry : record
    full : boolean;
    req : ReqId;
    hit : boolean;
    way : WayId;
    line : LineId;
    value : Value;
  end;

  BankState : record
    count : SlotCount;
    queue : array [SlotId] of Slot;
    valid : array [WayId] of boolean;
    vtag : array [WayId] of PageId;
    data : array [WayId] of Value;
    merge : MergeEntry;
    miss_count : SlotCount;
    misses : array [SlotId] of Miss;
    ack_count : SlotCount;
    acks : array [SlotId] of Ack;
  end;

  EntryState : enum { M_FREE, M_XLATE, M_FOLLOW, M_READ, M_DATA, M_READY, M_HELD };
  Kind : enum { K_REFILL, K_RETAG, K_RESOLVE, K_FAULT, K_UPDATE };

  MissEntry : record
    state : EntryState;
    store : boolean;
    page : PageId;
    line : LineId;
    closed : boolean;
    leader : EntryId;
    kind : Kind;
    way : WayId;
    hit : boolean;
  end;

  Broadcast : record
    kind : Kind;
    entry : EntryId;
    way : WayId;
    install : boolean;
    hit : boolean;
    page : PageId;
    bank : BankId;
    value : Value;
    status : Status;
  end;

  Update : record
    wanted : boolean;
    way : WayId;
    value : Value;
  end;

  Read : record
    entry : EntryId;
    line : LineId;
    beat : BankId;
  end;

  Write : record
    line : LineId;
    bank : BankId;
    value : Value;
    landed : boolean;
  end;

  LineRegister : record
    busy : boolean;
    complete : boolean;
    entry : EntryId;
    failed : boolean;
    data : array [BankId] of Value;
  end;

var
  program : array [ReqId] of Request;
  map : array [PageId] of LineId;
  faulty : array [PageId] of boolean;

  banks : array [BankId] of BankState;

  entries : array [EntryId] of MissEntry;
  pvalid : array [WayId] of boolean;
  ptag : array [WayId] of LineId;
  pvtag : array [WayId] of PageId;
  held_count : HeldCount;
  held : array [HeldId] of Broadcast;
  updates : array [BankId] of Update;
  line_register : LineRegister;

  read_count : ReadCount;
  reads : array [ReadId] of Read;
  write_count : WriteCount;
  writes : array [WriteId] of Write;
  memory : array [LineId] of array [BankId] of Value;

  next_issue : ReqCount;
  next_response : ReqCount;
  faulted : array [ReqId] of boolean;
  committed : array [ReqId] of boolean;

-- Reference values

function initial_value(l : LineId) : Value;
begin
  return REQUESTS + 1 + l;
end;

function expected_value(r : ReqId) : Value;
var result : Value;
begin
  result := initial_value(map[program[r].page]);
  for s : ReqId do
    if s < r & program[s].store & committed[s]
       & program[s].bank = program[r].bank
       & map[program[s].page] = map[program[r].page] then
      result := s + 1;
    end;
  end;
  return result;
end;

function final_value(l : LineId; b : BankId) : Value;
var result : Value;
begin
  result := initial_value(l);
  for s : ReqId do
    if program[s].store & committed[s] & program[s].bank = b & map[program[s].page] = l then
      result := s + 1;
    end;
  end;
  return result;
end;

-- Bank helpers

function slot_of(b : BankId; r : ReqId) : SlotCount;
var result : SlotCount;
begin
  result := DEPTH;
  for i : SlotId do
    if i < banks[b].count & banks[b].queue[i].req = r then
      result := i;
    end;
  end;
  return result;
end;

function lookup_slot(b : BankId) : SlotCount;
var result : SlotCount;
begin
  result := DEPTH;
  for i : SlotId do
    if result = DEPTH & i < banks[b].count & banks[b].queue[i].state = Q_LOOKUP then
      result := i;
    end;
  end;
  return result;
end;

function older_store_open(b : BankId; i : SlotId) : boolean;
begin
  if banks[b].merge.full & !banks[b].merge.hit then
    return true;
  end;
  for j : SlotId do
    if j < i & program[banks[b].queue[j].req].store then
      return true;
    end;
  end;
  return false;
end;

function protected(b : BankId; w : WayId) : boolean;
begin
  if !PROTECT_STORE_HITS then
    return false;
  end;
  if banks[b].merge.full & banks[b].merge.hit & banks[b].merge.way = w then
    return true;
  end;
  for i : SlotId do
    if i < banks[b].count then
      if banks[b].queue[i].state = Q_DONE & program[banks[b].queue[i].req].store
         & banks[b].queue[i].status = ST_OK & banks[b].queue[i].hit
         & banks[b].queue[i].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function resident_way(l : LineId) : WayId;
var result : WayId;
begin
  for w : WayId do
    if pvalid[w] & ptag[w] = l then
      result := w;
    end;
  end;
  return result;
end;

function resident(l : LineId) : boolean;
begin
  return exists w : WayId do pvalid[w] & ptag[w] = l end;
end;

function ack_in_flight(e : EntryId) : boolean;
begin
  for b : BankId do
    for i : SlotId do
      if i < banks[b].ack_count then
        if banks[b].acks[i].taken & banks[b].acks[i].entry = e then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A way that a scheduled retag or update still has to reach may not be
-- chosen as a victim.
function way_held(w : WayId) : boolean;
begin
  for b : BankId do
    if updates[b].wanted & updates[b].way = w then
      return true;
    end;
  end;
  for i : HeldId do
    if i < held_count & (held[i].kind = K_UPDATE | held[i].kind = K_RETAG) & held[i].way = w then
      return true;
    end;
    if i < held_count & held[i].kind = K_RESOLVE & held[i].hit & held[i].way = w then
      return true;
    end;
  end;
  for e : EntryId do
    if entries[e].state = M_READY & entries[e].kind = K_RESOLVE & entries[e].hit
       & entries[e].way = w then
      return true;
    end;
  end;
  if VICTIM_SKIPS_ALIAS then
    for e : EntryId do
      if entries[e].state = M_READY & entries[e].kind = K_RETAG & entries[e].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A bank holds a store miss that has not drained
function store_miss_open() : boolean;
begin
  for b : BankId do
    if banks[b].merge.full & !banks[b].merge.hit then
      return true;
    end;
    for i : SlotId do
      if i < banks[b].count then
        if program[banks[b].queue[i].req].store
           & (banks[b].queue[i].state = Q_MISS_SENT | banks[b].queue[i].state = Q_WAIT
              | (banks[b].queue[i].state = Q_DONE & banks[b].queue[i].status = ST_OK
                 & !banks[b].queue[i].hit)) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function victim_allowed(w : WayId) : boolean;
begin
  if exists v : WayId do !pvalid[v] end then
    return !pvalid[w];
  end;
  return !way_held(w) & forall b : BankId do !protected(b, w) end;
end;

procedure pop_slot(b : BankId);
begin
  for i : SlotId do
    if i < DEPTH - 1 then
      banks[b].queue[i] := banks[b].queue[i + 1];
    end;
  end;
  undefine banks[b].queue[DEPTH - 1];
  banks[b].count := banks[b].count - 1;
end;

procedure free_entry(e : EntryId);
begin
  undefine entries[e];
  entries[e].state := M_FREE;
end;

procedure close_entries(l : LineId);
begin
  for e : EntryId do
    if entries[e].state != M_FREE & entries[e].state != M_XLATE & entries[e].state != M_HELD
       & !entries[e].store & entries[e].line = l then
      entries[e].closed := true;
    end;
  end;
end;

function line_register_users() : boolean;
begin
  if exists e : EntryId do entries[e].state = M_READY & entries[e].kind = K_REFILL end then
    return true;
  end;
  return exists k : HeldId do k < held_count & held[k].kind = K_REFILL end;
end;

procedure push_held(k : Kind; e : EntryId; w : WayId; install : boolean; p : PageId);
begin
  held[held_count].kind := k;
  held[held_count].entry := e;
  held[held_count].way := w;
  held[held_count].install := install;
  held[held_count].page := p;
  held_count := held_count + 1;
end;

-- Start states

ruleset o0 : boolean; p0 : PageId; b0 : BankId;
        o1 : boolean; p1 : PageId; b1 : BankId;
        o2 : boolean; p2 : PageId; b2 : BankId;
        synonym : boolean; fault : boolean; preload : 0..WAYS do
startstate "program"
var command : ReqId;
begin
  undefine program;
  program[0].store := o0;
  program[0].page := p0;
  program[0].bank := b0;
  program[1].store := o1;
  program[1].page := p1;
  program[1].bank := b1;
  program[2].store := o2;
  program[2].page := p2;
  program[2].bank := b2;
  command := 0;
  for r : ReqId do
    if r > 0 & program[r].store != program[r - 1].store then
      command := command + 1;
    end;
    program[r].command := command;
  end;

  -- Page 1 is a synonym of page 0 or its own line, and may fault
  for p : PageId do
    map[p] := p;
    faulty[p] := false;
  end;
  if synonym then
    map[1] := 0;
  else
    faulty[1] := fault;
  end;

  undefine banks;
  for b : BankId do
    banks[b].count := 0;
    banks[b].miss_count := 0;
    banks[b].ack_count := 0;
    banks[b].merge.full := false;
    for w : WayId do
      banks[b].valid[w] := false;
    end;
  end;

  undefine entries;
  for e : EntryId do
    entries[e].state := M_FREE;
  end;
  undefine ptag;
  undefine pvtag;
  for w : WayId do
    pvalid[w] := false;
  end;
  held_count := 0;
  undefine held;
  undefine updates;
  for b : BankId do
    updates[b].wanted := false;
  end;
  undefine line_register;
  line_register.busy := false;
  line_register.complete := false;

  read_count := 0;
  undefine reads;
  write_count := 0;
  undefine writes;
  for l : LineId do
    for b : BankId do
      memory[l][b] := initial_value(l);
    end;
  end;

  -- Way 0 may start with page 0 and way 1 with the last page
  for w : WayId do
    if w < preload then
      pvalid[w] := true;
      ptag[w] := map[w = 0 ? 0 : PAGES - 1];
      pvtag[w] := w = 0 ? 0 : PAGES - 1;
      for b : BankId do
        banks[b].valid[w] := true;
        banks[b].vtag[w] := pvtag[w];
        banks[b].data[w] := initial_value(ptag[w]);
      end;
    end;
  end;

  next_issue := 0;
  next_response := 0;
  for r : ReqId do
    faulted[r] := false;
    committed[r] := false;
  end;
end;
end;

-- Address generation issues elements in order

rule "issue"
  next_issue < REQUESTS & banks[program[next_issue].bank].count < DEPTH
==>
var b : BankId;
begin
  b := program[next_issue].bank;
  banks[b].queue[banks[b].count].req := next_issue;
  banks[b].queue[banks[b].count].state := Q_LOOKUP;
  banks[b].count := banks[b].count + 1;
  next_issue := next_issue + 1;
end;

-- Bank lookup, oldest request first

ruleset b : BankId do
rule "lookup"
  held_count = 0 & lookup_slot(b) < DEPTH & banks[b].miss_count < DEPTH
  & !(LOAD_WAITS_FOR_STORE & !program[banks[b].queue[lookup_slot(b)].req].store
      & older_store_open(b, lookup_slot(b)))
==>
var i : SlotId;
    r : ReqId;
    hit : boolean;
    way : WayId;
begin
  i := lookup_slot(b);
  r := banks[b].queue[i].req;
  hit := false;
  for w : WayId do
    if banks[b].valid[w] & banks[b].vtag[w] = program[r].page then
      hit := true;
      way := w;
    end;
  end;

  if hit then
    banks[b].queue[i].state := Q_DONE;
    banks[b].queue[i].status := ST_OK;
    if program[r].store then
      banks[b].queue[i].hit := true;
      banks[b].queue[i].way := way;
    else
      banks[b].queue[i].data := banks[b].data[way];
    end;
  else
    banks[b].queue[i].state := Q_MISS_SENT;
    banks[b].misses[banks[b].miss_count].req := r;
    banks[b].misses[banks[b].miss_count].store := program[r].store;
    banks[b].misses[banks[b].miss_count].page := program[r].page;
    banks[b].miss_count := banks[b].miss_count + 1;
  end;
end;
end;

-- Miss queue answers a miss

ruleset b : BankId do
rule "miss arrives"
  banks[b].miss_count > 0 & banks[b].ack_count < DEPTH
==>
var m : Miss;
    found : boolean;
    e : EntryId;
begin
  m := banks[b].misses[0];
  for i : SlotId do
    if i < DEPTH - 1 then
      banks[b].misses[i] := banks[b].misses[i + 1];
    end;
  end;
  undefine banks[b].misses[DEPTH - 1];
  banks[b].miss_count := banks[b].miss_count - 1;

  found := false;
  if !m.store then
    for f : EntryId do
      if !found & entries[f].state != M_FREE & entries[f].state != M_HELD
         & !entries[f].store & entries[f].page = m.page & !entries[f].closed
         & !(entries[f].state = M_READY & ACKS_BEFORE_HOLD) then
        found := true;
        e := f;
      end;
    end;
  end;
  if !found then
    for f : EntryId do
      if !found & entries[f].state = M_FREE then
        found := true;
        e := f;
        entries[e].state := M_XLATE;
        entries[e].store := m.store;
        entries[e].page := m.page;
        entries[e].closed := false;
      end;
    end;
  end;

  banks[b].acks[banks[b].ack_count].req := m.req;
  banks[b].acks[banks[b].ack_count].taken := found;
  if found then
    banks[b].acks[banks[b].ack_count].entry := e;
  end;
  banks[b].ack_count := banks[b].ack_count + 1;
end;
end;

ruleset b : BankId do
rule "ack arrives"
  banks[b].ack_count > 0
==>
var a : Ack;
    i : SlotCount;
begin
  a := banks[b].acks[0];
  for k : SlotId do
    if k < DEPTH - 1 then
      banks[b].acks[k] := banks[b].acks[k + 1];
    end;
  end;
  undefine banks[b].acks[DEPTH - 1];
  banks[b].ack_count := banks[b].ack_count - 1;

  i := slot_of(b, a.req);
  assert i < DEPTH "ack for a request that is not queued";
  assert banks[b].queue[i].state = Q_MISS_SENT "ack for a request that sent no miss";
  if a.taken then
    assert entries[a.entry].state != M_FREE "ack names an entry that has already broadcast";
    banks[b].queue[i].state := Q_WAIT;
    banks[b].queue[i].entry := a.entry;
  else
    banks[b].queue[i].state := Q_LOOKUP;
  end;
end;
end;

-- Translation, W check and alias check

ruleset e : EntryId do
rule "translate"
  entries[e].state = M_XLATE
==>
var l : LineId;
    found : boolean;
begin
  l := map[entries[e].page];
  entries[e].line := l;

  if faulty[entries[e].page] then
    entries[e].state := M_READY;
    entries[e].kind := K_FAULT;
  elsif entries[e].store then
    if CLOSE_ON_STORE_MISS then
      close_entries(l);
    end;
    entries[e].state := M_READY;
    entries[e].kind := K_RESOLVE;
    entries[e].hit := RESOLVE_RESIDENT_AS_HIT & resident(l);
    if entries[e].hit then
      entries[e].way := resident_way(l);
    end;
  elsif resident(l) then
    entries[e].state := M_READY;
    entries[e].kind := K_RETAG;
    entries[e].way := resident_way(l);
  else
    found := false;
    if ALIAS_LIVE_ENTRIES then
      for f : EntryId do
        if !found & f != e
           & (entries[f].state = M_READ | entries[f].state = M_DATA
              | (entries[f].state = M_READY & entries[f].kind = K_REFILL))
           & !entries[f].store & !entries[f].closed & entries[f].line = l then
          found := true;
          if entries[f].state = M_READY then
            entries[e].state := M_READY;
            entries[e].kind := K_REFILL;
            entries[e].closed := true;
          else
            entries[e].state := M_FOLLOW;
            entries[e].leader := f;
          end;
        end;
      end;
    end;
    if !found then
      entries[e].state := M_READ;
    end;
  end;
end;
end;

-- Fabric reads

ruleset e : EntryId do
rule "read address"
  entries[e].state = M_READ & read_count < READS_MAX
  & !(PENDING_WRITE_CHECK & exists k : WriteId do k < write_count & writes[k].line = entries[e].line end)
==>
begin
  reads[read_count].entry := e;
  reads[read_count].line := entries[e].line;
  reads[read_count].beat := 0;
  read_count := read_count + 1;
  entries[e].state := M_DATA;
end;
end;

ruleset k : ReadId; failed : boolean do
rule "read beat"
  k < read_count & (k = 0 | !ONE_READ_ID) & (!failed | ALLOW_BUS_ERROR)
  & !line_register.complete
  & (!line_register.busy | !ONE_READ_ID | line_register.entry = reads[k].entry)
==>
var e : EntryId;
begin
  e := reads[k].entry;
  if !line_register.busy then
    line_register.busy := true;
    line_register.failed := false;
  end;
  line_register.entry := e;
  line_register.data[reads[k].beat] := memory[reads[k].line][reads[k].beat];
  line_register.failed := line_register.failed | failed;

  if reads[k].beat = BANKS - 1 then
    line_register.complete := true;
    entries[e].state := M_READY;
    entries[e].kind := K_REFILL;
    for j : ReadId do
      if j >= k & j < READS_MAX - 1 then
        reads[j] := reads[j + 1];
      end;
    end;
    undefine reads[READS_MAX - 1];
    read_count := read_count - 1;
    for f : EntryId do
      if entries[f].state = M_FOLLOW & entries[f].leader = e then
        entries[f].state := M_READY;
        entries[f].kind := K_REFILL;
        -- A follower only serves its requests, because its leader installs the line
        entries[f].closed := true;
        undefine entries[f].leader;
      end;
    end;
  else
    reads[k].beat := reads[k].beat + 1;
  end;
end;
end;

-- Fabric writes land in order and answer in order

rule "write lands"
  write_count > 0 & exists k : WriteId do k < write_count & !writes[k].landed end
==>
var done : boolean;
begin
  done := false;
  for k : WriteId do
    if !done & k < write_count & !writes[k].landed then
      memory[writes[k].line][writes[k].bank] := writes[k].value;
      writes[k].landed := true;
      done := true;
    end;
  end;
end;

rule "write response"
  write_count > 0 & writes[0].landed
==>
begin
  for k : WriteId do
    if k < WRITES_MAX - 1 then
      writes[k] := writes[k + 1];
    end;
  end;
  undefine writes[WRITES_MAX - 1];
  write_count := write_count - 1;
end;

-- Broadcast hold: the top fixes the way and its own tag copy now

ruleset e : EntryId; w : WayId do
rule "hold entry"
  entries[e].state = M_READY & held_count < HELD_MAX
  & !(ACKS_BEFORE_HOLD & ack_in_flight(e))
  & (entries[e].kind != K_REFILL | victim_allowed(w)
     | (SERVE_WITHOUT_WAY & w = 0 & !exists v : WayId do victim_allowed(v) end))
  & (entries[e].kind != K_RETAG | w = entries[e].way)
  & (entries[e].kind != K_RESOLVE | (entries[e].hit & w = entries[e].way) | (!entries[e].hit & w = 0))
  & (entries[e].kind = K_REFILL | entries[e].kind = K_RETAG | entries[e].kind = K_RESOLVE | w = 0)
==>
var install : boolean;
begin
  switch entries[e].kind
  case K_REFILL:
    install := victim_allowed(w) & !entries[e].closed & !line_register.failed
               & !(RESOLVE_RESIDENT_AS_HIT & store_miss_open());
    if install then
      pvalid[w] := true;
      ptag[w] := entries[e].line;
      pvtag[w] := entries[e].page;
    end;
    push_held(K_REFILL, e, w, install, entries[e].page);
    held[held_count - 1].status := line_register.failed ? ST_BUS_ERROR : ST_OK;
  case K_RETAG:
    pvtag[w] := entries[e].page;
    push_held(K_RETAG, e, w, false, entries[e].page);
  case K_FAULT:
    push_held(K_FAULT, e, w, false, entries[e].page);
    held[held_count - 1].status := ST_PAGE_FAULT;
  case K_RESOLVE:
    push_held(K_RESOLVE, e, w, false, entries[e].page);
    held[held_count - 1].hit := entries[e].hit;
  end;
  entries[e].state := M_HELD;
end;
end;

ruleset b : BankId do
rule "hold update"
  updates[b].wanted & held_count < HELD_MAX
==>
begin
  push_held(K_UPDATE, 0, updates[b].way, false, pvtag[updates[b].way]);
  held[held_count - 1].bank := b;
  held[held_count - 1].value := updates[b].value;
  undefine updates[b];
  updates[b].wanted := false;
end;
end;

-- Broadcast write, the same cycle in every bank

rule "broadcast"
  held_count > 0
==>
var h : Broadcast;
    r : ReqId;
begin
  h := held[0];
  for k : HeldId do
    if k < HELD_MAX - 1 then
      held[k] := held[k + 1];
    end;
  end;
  undefine held[HELD_MAX - 1];
  held_count := held_count - 1;

  if h.kind = K_UPDATE then
    banks[h.bank].data[h.way] := h.value;
  else
    assert entries[h.entry].state = M_HELD "broadcast for an entry that is not held";
    for b : BankId do
      if h.kind = K_REFILL & h.install then
        banks[b].valid[h.way] := true;
        banks[b].vtag[h.way] := h.page;
        banks[b].data[h.way] := line_register.data[b];
      end;
      if h.kind = K_RETAG then
        assert banks[b].valid[h.way] "retag of an invalid way";
        banks[b].vtag[h.way] := h.page;
      end;
      for i : SlotId do
        if i < banks[b].count then
          if banks[b].queue[i].state = Q_WAIT & banks[b].queue[i].entry = h.entry then
            r := banks[b].queue[i].req;
            undefine banks[b].queue[i].entry;
            switch h.kind
            case K_REFILL:
              assert !program[r].store "store waits on a refill";
              banks[b].queue[i].state := Q_DONE;
              banks[b].queue[i].status := h.status;
              if h.status = ST_OK then
                banks[b].queue[i].data := line_register.data[b];
              end;
            case K_RETAG:
              banks[b].queue[i].state := Q_LOOKUP;
            case K_FAULT:
              banks[b].queue[i].state := Q_DONE;
              banks[b].queue[i].status := ST_PAGE_FAULT;
            case K_RESOLVE:
              assert program[r].store "load waits on a store resolve";
              banks[b].queue[i].state := Q_DONE;
              banks[b].queue[i].status := ST_OK;
              banks[b].queue[i].hit := h.hit;
              if h.hit then
                banks[b].queue[i].way := h.way;
              else
                banks[b].queue[i].line := entries[h.entry].line;
              end;
            end;
          end;
        end;
      end;
    end;
    free_entry(h.entry);
    if h.kind = K_REFILL & !line_register_users() then
      undefine line_register;
      line_register.busy := false;
      line_register.complete := false;
    end;
  end;
end;

-- The top takes responses in element order

rule "response"
  next_response < REQUESTS
  & banks[program[next_response].bank].count > 0
  & banks[program[next_response].bank].queue[0].req = next_response
  & banks[program[next_response].bank].queue[0].state = Q_DONE
  & !(program[next_response].store & !faulted[program[next_response].command]
      & banks[program[next_response].bank].queue[0].status = ST_OK
      & banks[program[next_response].bank].merge.full)
==>
var r : ReqId;
    b : BankId;
    s : Slot;
begin
  r := next_response;
  b := program[r].bank;
  s := banks[b].queue[0];

  if faulted[program[r].command] then
    -- dropped: a load is not delivered, a store is cancelled
  elsif s.status != ST_OK then
    faulted[program[r].command] := true;
  elsif program[r].store then
    committed[r] := true;
    if s.hit then
      assert pvalid[s.way] & ptag[s.way] = map[program[r].page] "store hit merges into another line";
      banks[b].data[s.way] := r + 1;
    end;
    banks[b].merge.full := true;
    banks[b].merge.req := r;
    banks[b].merge.hit := s.hit;
    banks[b].merge.value := r + 1;
    if s.hit then
      banks[b].merge.way := s.way;
    else
      banks[b].merge.line := s.line;
    end;
  else
    assert s.data = expected_value(r) "load returns a stale byte";
  end;

  pop_slot(b);
  next_response := next_response + 1;
end;

-- Merge buffer drain and the top's check of a store miss

ruleset b : BankId do
rule "drain"
  banks[b].merge.full & write_count < WRITES_MAX & !updates[b].wanted
==>
var m : MergeEntry;
    l : LineId;
begin
  m := banks[b].merge;
  undefine banks[b].merge;
  banks[b].merge.full := false;

  if m.hit then
    assert pvalid[m.way] & ptag[m.way] = map[program[m.req].page] "drain reads another line's tag";
    l := ptag[m.way];
  else
    l := m.line;
    if RESOLVE_RESIDENT_AS_HIT then
      assert !resident(l) "store miss finds its line resident at the drain";
    elsif resident(l) then
      updates[b].wanted := true;
      updates[b].way := resident_way(l);
      updates[b].value := m.value;
    end;
    if CLOSE_ON_DRAIN then
      close_entries(l);
    end;
  end;

  writes[write_count].line := l;
  writes[write_count].bank := b;
  writes[write_count].value := m.value;
  writes[write_count].landed := false;
  write_count := write_count + 1;
end;
end;

-- Quiet end state

rule "idle"
  next_response = REQUESTS & held_count = 0 & write_count = 0 & read_count = 0
  & forall b : BankId do !banks[b].merge.full & banks[b].count = 0 & !updates[b].wanted end
==>
begin
end;

-- Ownership

invariant "a line sits in at most one way"
  forall v : WayId do forall w : WayId do
    v = w | !pvalid[v] | !pvalid[w] | ptag[v] != ptag[w]
  end end;

invariant "virtual and physical tags agree"
  forall w : WayId do !pvalid[w] | map[pvtag[w]] = ptag[w] end;

invariant "bank tags match the top once broadcasts are written"
  held_count > 0 |
  forall b : BankId do forall w : WayId do
    banks[b].valid[w] = pvalid[w] & (!pvalid[w] | banks[b].vtag[w] = pvtag[w])
  end end;

invariant "a waiting request names a live entry"
  forall b : BankId do forall i : SlotId do
    i >= banks[b].count | banks[b].queue[i].state != Q_WAIT
    | (entries[banks[b].queue[i].entry].state != M_FREE
       & entries[banks[b].queue[i].entry].page = program[banks[b].queue[i].req].page)
  end end;

-- Data at the end

invariant "line buffer matches memory once drained"
  !(next_response = REQUESTS & held_count = 0 & write_count = 0
    & forall b : BankId do !banks[b].merge.full & !updates[b].wanted end)
  | forall b : BankId do forall w : WayId do
      !banks[b].valid[w] | banks[b].data[w] = memory[map[banks[b].vtag[w]]][b]
    end end;

invariant "memory holds the last committed store"
  !(next_response = REQUESTS & write_count = 0
    & forall b : BankId do !banks[b].merge.full end)
  | forall l : LineId do forall b : BankId do memory[l][b] = final_value(l, b) end end;
