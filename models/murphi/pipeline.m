-- Cycle model of one bank pipeline against a stand-in for the top

const
  REQUESTS : 3;
  WAYS : 2;
  PAGES : 3;
  LINES : 3;
  BYTES : 2;
  MERGE_SLOTS : 2;
  OTHER_REFILLS : 1;

  FILL_LEAD : 3;
  PROT_LATENCY : 2;
  MISS_ACK_LATENCY : 2;

  -- Broadcast stages: 0 fill_hold at the pins, 1 registered, PROT_LATENCY the
  -- top's way choice, FILL_LEAD fill_valid at the pins, WRITE_STAGE written.
  WRITE_STAGE : FILL_LEAD + 1;
  HOLD_STAGES : FILL_LEAD + 2;

  -- Miss stages: 0 miss_valid at the pins, 1 the top's answer,
  -- MISS_ACK_LATENCY the ack at the pins, ACK_STAGE registered in the bank.
  ACK_STAGE : MISS_ACK_LATENCY + 1;
  MISS_STAGES : MISS_ACK_LATENCY + 2;

  -- The entry stops merges CLOSE_LEAD cycles before fill_hold, and takes a
  -- new miss once its broadcast has reached REUSE_STAGE.
  CLOSE_LEAD : MISS_ACK_LATENCY + 1;
  REUSE_STAGE : PROT_LATENCY;

  -- Rules of the pipeline. A case under tests/cases/murphi turns one off.
  BLOCK_HELD_SET : true;
  RESERVE_FILL_SLOT : true;
  LOAD_WAITS_FOR_STORE : true;
  FORWARD_MERGE : true;
  PROTECT_LOOKUP : true;
  REPLAY_REFUSED : true;
  CLOSE_BEFORE_HOLD : true;

type
  ReqId : 0..REQUESTS-1;
  ReqCount : 0..REQUESTS;
  WayId : 0..WAYS-1;
  PageId : 0..PAGES-1;
  LineId : 0..LINES-1;
  ByteId : 0..BYTES-1;
  MergeId : 0..MERGE_SLOTS-1;
  MergeCount : 0..MERGE_SLOTS;
  HoldStage : 0..HOLD_STAGES-1;
  MissStage : 0..MISS_STAGES-1;
  Age : 0..CLOSE_LEAD;
  OtherCount : 0..OTHER_REFILLS;

  -- r+1 is the byte that store r writes, and REQUESTS+1+l the reset contents of line l
  Value : 1..REQUESTS+LINES;
  Slice : array [ByteId] of Value;

  Status : enum { ST_OK, ST_PAGE_FAULT };

  Request : record
    store : boolean;
    page : PageId;
    mask : array [ByteId] of boolean;
    command : ReqId;
  end;

  QueueState : enum { Q_IDLE, Q_NEW, Q_REPLAY, Q_LOOKUP, Q_SENT, Q_WAIT, Q_READY, Q_GONE };

  QueueEntry : record
    state : QueueState;
    hit : boolean;
    way : WayId;
    line : LineId;
    generation : boolean;
    status : Status;
    data : Slice;
  end;

  TagStage : record
    valid : boolean;
    req : ReqId;
  end;

  DataStage : record
    valid : boolean;
    req : ReqId;
    way : WayId;
  end;

  MergeStage : record
    valid : boolean;
    req : ReqId;
    way : WayId;
    data : Slice;
  end;

  MergeEntry : record
    req : ReqId;
    hit : boolean;
    way : WayId;
    line : LineId;
    issued : boolean;
    merged : boolean;
  end;

  MissSlot : record
    valid : boolean;
    req : ReqId;
    taken : boolean;
    generation : boolean;
  end;

  Kind : enum { K_REFILL, K_RETAG, K_RESOLVE, K_FAULT };

  Broadcast : record
    valid : boolean;
    mine : boolean;
    generation : boolean;
    kind : Kind;
    page : PageId;
    line : LineId;
    hit : boolean;
    way : WayId;
    install : boolean;
    closed : boolean;
    data : Slice;
  end;

  EntryState : enum { E_FREE, E_OPEN, E_CLOSED, E_HELD };

  MissEntry : record
    state : EntryState;
    generation : boolean;
    store : boolean;
    page : PageId;
    line : LineId;
    age : Age;
    kind : Kind;
    hit : boolean;
    way : WayId;
    closed : boolean;
    data : Slice;
  end;

var
  program : array [ReqId] of Request;
  map : array [PageId] of LineId;
  faulty : array [PageId] of boolean;

  -- Bank
  queue : array [ReqId] of QueueEntry;
  valid : array [WayId] of boolean;
  vtag : array [WayId] of PageId;
  data : array [WayId] of Slice;
  tag_stage : TagStage;
  data_stage : DataStage;
  merge_read : MergeStage;
  merge_write : MergeStage;
  merge_count : MergeCount;
  merge : array [MergeId] of MergeEntry;
  out_valid : boolean;
  prot_ways : array [WayId] of boolean;
  prot_miss : boolean;

  -- Top
  next_issue : ReqCount;
  answered : ReqCount;
  faulted : array [ReqId] of boolean;
  committed : array [ReqId] of boolean;
  misses : array [MissStage] of MissSlot;
  fills : array [HoldStage] of Broadcast;
  entry : MissEntry;
  pvalid : array [WayId] of boolean;
  ptag : array [WayId] of LineId;
  pvtag : array [WayId] of PageId;
  memory : array [LineId] of Slice;
  other_used : OtherCount;
  ended : boolean;

-- Reference values

function initial_value(l : LineId) : Value;
begin
  return REQUESTS + 1 + l;
end;

function expected_byte(r : ReqId; b : ByteId) : Value;
var result : Value;
begin
  result := initial_value(map[program[r].page]);
  for s : ReqId do
    if s < r & program[s].store & committed[s] & program[s].mask[b]
       & map[program[s].page] = map[program[r].page] then
      result := s + 1;
    end;
  end;
  return result;
end;

function final_byte(l : LineId; b : ByteId) : Value;
var result : Value;
begin
  result := initial_value(l);
  for s : ReqId do
    if program[s].store & committed[s] & program[s].mask[b] & map[program[s].page] = l then
      result := s + 1;
    end;
  end;
  return result;
end;

function full_mask(r : ReqId) : boolean;
begin
  return forall b : ByteId do program[r].mask[b] end;
end;

function merged_slice(base : Slice; r : ReqId) : Slice;
var result : Slice;
begin
  result := base;
  for b : ByteId do
    if program[r].mask[b] then
      result[b] := r + 1;
    end;
  end;
  return result;
end;

-- Bank helpers

function merge_index(r : ReqId) : MergeCount;
var result : MergeCount;
begin
  result := MERGE_SLOTS;
  for k : MergeId do
    if k < merge_count & merge[k].req = r then
      result := k;
    end;
  end;
  return result;
end;

-- An older store that a load must wait for: not yet answered, a hit whose
-- merge has not started, or a miss that has not drained.
function older_store_open(r : ReqId) : boolean;
begin
  for s : ReqId do
    if s < r & program[s].store & queue[s].state != Q_GONE then
      return true;
    end;
  end;
  for k : MergeId do
    if k < merge_count & (!merge[k].hit | !merge[k].issued) then
      return true;
    end;
  end;
  return false;
end;

function lookup_candidate() : ReqCount;
var result : ReqCount;
begin
  result := REQUESTS;
  for r : ReqId do
    if result = REQUESTS & (queue[r].state = Q_NEW | queue[r].state = Q_REPLAY) then
      result := r;
    end;
  end;
  return result;
end;

function held_set() : boolean;
begin
  return exists k : HoldStage do k >= 1 & fills[k].valid end;
end;

function compare_hit(r : ReqId) : boolean;
begin
  return exists w : WayId do valid[w] & vtag[w] = program[r].page end;
end;

function compare_way(r : ReqId) : WayId;
var result : WayId;
begin
  for w : WayId do
    if valid[w] & vtag[w] = program[r].page then
      result := w;
    end;
  end;
  return result;
end;

function store_hit_open(w : WayId) : boolean;
begin
  for r : ReqId do
    if queue[r].state = Q_READY & program[r].store & queue[r].hit & queue[r].way = w then
      return true;
    end;
  end;
  for k : MergeId do
    if k < merge_count & merge[k].hit & merge[k].way = w then
      return true;
    end;
  end;
  if PROTECT_LOOKUP & tag_stage.valid then
    if program[tag_stage.req].store & compare_hit(tag_stage.req)
       & compare_way(tag_stage.req) = w then
      return true;
    end;
  end;
  return false;
end;

function store_miss_open() : boolean;
begin
  for r : ReqId do
    if program[r].store
       & (queue[r].state = Q_SENT | queue[r].state = Q_WAIT | queue[r].state = Q_REPLAY
          | (queue[r].state = Q_READY & !queue[r].hit & queue[r].status = ST_OK)) then
      return true;
    end;
  end;
  for k : MergeId do
    if k < merge_count & !merge[k].hit then
      return true;
    end;
  end;
  if PROTECT_LOOKUP & tag_stage.valid then
    if program[tag_stage.req].store & !compare_hit(tag_stage.req) then
      return true;
    end;
  end;
  return false;
end;

function drainable() : boolean;
begin
  return merge_count > 0 & merge[0].merged;
end;

-- Top helpers

function resident(l : LineId) : boolean;
begin
  return exists w : WayId do pvalid[w] & ptag[w] = l end;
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

-- A way that a scheduled retag or store resolve still has to reach
function way_held(w : WayId) : boolean;
begin
  if entry.state = E_CLOSED then
    if (entry.kind = K_RETAG | (entry.kind = K_RESOLVE & entry.hit)) & entry.way = w then
      return true;
    end;
  end;
  for k : HoldStage do
    if fills[k].valid then
      if fills[k].mine & (fills[k].kind = K_RETAG | (fills[k].kind = K_RESOLVE & fills[k].hit))
         & fills[k].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function victim_allowed(w : WayId) : boolean;
begin
  return !prot_ways[w] & !way_held(w);
end;

function choosing_way() : boolean;
begin
  return fills[PROT_LATENCY].valid & fills[PROT_LATENCY].kind = K_REFILL
         & forall w : WayId do pvalid[w] end;
end;

function pick_allowed(pick : WayId) : boolean;
begin
  if !choosing_way() then
    return pick = 0;
  end;
  if exists w : WayId do victim_allowed(w) end then
    return victim_allowed(pick);
  end;
  return pick = 0;
end;

function our_hold_allowed() : boolean;
begin
  return entry.state = E_CLOSED & (!CLOSE_BEFORE_HOLD | entry.age >= CLOSE_LEAD);
end;

function other_hold_allowed() : boolean;
begin
  return other_used < OTHER_REFILLS & !resident(map[PAGES - 1])
         & !exists k : HoldStage do fills[k].valid & !fills[k].mine end;
end;

function ack_in_flight(g : boolean) : boolean;
begin
  return exists k : MissStage do
    misses[k].valid & k >= 2 & misses[k].taken & misses[k].generation = g
  end;
end;

-- Start states

ruleset c0 : 0..7; c1 : 0..7; c2 : 0..7; world : 0..2; preload : 0..2 do
startstate "program"
var choice : array [ReqId] of 0..7;
    command : ReqId;
begin
  choice[0] := c0;
  choice[1] := c1;
  choice[2] := c2;

  -- 0 and 1 load page 0 or 1, 2 to 7 store to page 0 or 1 with byte mask 1 to 3
  undefine program;
  command := 0;
  for r : ReqId do
    program[r].store := choice[r] >= 2;
    if choice[r] < 2 then
      program[r].page := choice[r];
      for b : ByteId do
        program[r].mask[b] := true;
      end;
    else
      program[r].page := (choice[r] - 2) / 3;
      program[r].mask[0] := (choice[r] - 2) % 3 != 1;
      program[r].mask[1] := (choice[r] - 2) % 3 != 0;
    end;
    if r > 0 then
      if program[r].store != program[r - 1].store then
        command := command + 1;
      end;
    end;
    program[r].command := command;
  end;

  -- Page 1 is its own line, a synonym of page 0, or faulting. Page 2 is
  -- used only by the other bank's refills.
  for p : PageId do
    map[p] := p;
    faulty[p] := false;
  end;
  if world = 1 then
    map[1] := 0;
  end;
  if world = 2 then
    faulty[1] := true;
  end;

  for l : LineId do
    for b : ByteId do
      memory[l][b] := initial_value(l);
    end;
  end;

  -- Way 0 may start with page 0, and way 1 with page 2
  undefine vtag;
  undefine data;
  undefine ptag;
  undefine pvtag;
  for w : WayId do
    pvalid[w] := w < preload;
    valid[w] := w < preload;
    if w < preload then
      pvtag[w] := w = 0 ? 0 : PAGES - 1;
      ptag[w] := map[pvtag[w]];
      vtag[w] := pvtag[w];
      data[w] := memory[ptag[w]];
    end;
  end;

  undefine queue;
  for r : ReqId do
    queue[r].state := Q_IDLE;
    faulted[r] := false;
    committed[r] := false;
  end;
  undefine tag_stage;
  tag_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine merge_read;
  merge_read.valid := false;
  undefine merge_write;
  merge_write.valid := false;
  merge_count := 0;
  undefine merge;
  out_valid := false;
  for w : WayId do
    prot_ways[w] := false;
  end;
  prot_miss := false;

  next_issue := 0;
  answered := 0;
  undefine misses;
  for k : MissStage do
    misses[k].valid := false;
  end;
  undefine fills;
  for k : HoldStage do
    fills[k].valid := false;
  end;
  undefine entry;
  entry.state := E_FREE;
  entry.generation := false;
  other_used := 0;
  ended := false;
end;
end;

-- One clock cycle. The parameters are the top's choices in this cycle: issue
-- the next request, take the response, take the drain, close the miss entry,
-- send a fill_hold (1 for the miss entry, 2 for the other bank), and the way
-- of a refill when more than one is allowed.

ruleset issue : boolean; take : boolean; drain : boolean; close : boolean;
        hold : 0..2; pick : WayId do
rule "cycle"
  (!issue | next_issue < REQUESTS)
  & (!take | out_valid)
  & (!drain | drainable())
  & (!close | entry.state = E_OPEN)
  & (hold != 1 | our_hold_allowed())
  & (hold != 2 | other_hold_allowed())
  & pick_allowed(pick)
==>
var
  written : Broadcast;
  new_hold : Broadcast;
  new_miss : MissSlot;
  new_tag : TagStage;
  new_data : DataStage;
  new_read : MergeStage;
  new_write : MergeStage;
  new_prot_ways : array [WayId] of boolean;
  new_prot_miss : boolean;
  fill_data_write : boolean;
  fill_tag_write : boolean;
  tag_hit : boolean;
  tag_way : WayId;
  load_value : Slice;
  base : Slice;
  merge_issue : boolean;
  merge_req : ReqId;
  merge_reads : boolean;
  candidate : ReqCount;
  select : boolean;
  port_users : 0..4;
  next_out : boolean;
  commit : boolean;
  r : ReqId;
  k : MergeCount;
  l : LineId;
  w : WayId;
  taken : boolean;
  m : MissSlot;
  drained : MergeEntry;
begin
  written := fills[WRITE_STAGE];
  fill_data_write := written.valid & written.kind = K_REFILL & written.install;
  fill_tag_write := written.valid
                    & ((written.kind = K_REFILL & written.install) | written.kind = K_RETAG);

  -- Tag compare of last cycle's select
  tag_hit := false;
  if tag_stage.valid then
    tag_hit := compare_hit(tag_stage.req);
    if tag_hit then
      tag_way := compare_way(tag_stage.req);
    end;
  end;

  -- Way protection for a fill_hold registered this cycle
  for v : WayId do
    new_prot_ways[v] := fills[1].valid & store_hit_open(v);
  end;
  new_prot_miss := fills[1].valid & store_miss_open();

  -- Merge stage, forwarding the write-back of this cycle
  undefine new_write;
  new_write.valid := false;
  if merge_read.valid then
    base := merge_read.data;
    if FORWARD_MERGE & merge_write.valid then
      if merge_write.way = merge_read.way then
        base := merge_write.data;
      end;
    end;
    new_write.valid := true;
    new_write.req := merge_read.req;
    new_write.way := merge_read.way;
    new_write.data := merged_slice(base, merge_read.req);
  end;

  -- Load data read, forwarding the merge that writes next cycle
  if data_stage.valid then
    load_value := data[data_stage.way];
    if FORWARD_MERGE & new_write.valid then
      if new_write.way = data_stage.way then
        load_value := new_write.data;
      end;
    end;
  end;

  -- Merge issue: oldest store hit not yet started. Its read takes the port
  -- now (skipped for a full mask) and its write-back the port two cycles on,
  -- where a registered fill_hold has reserved the broadcast write.
  merge_issue := false;
  for j : MergeId do
    if !merge_issue & j < merge_count then
      if merge[j].hit & !merge[j].issued then
        merge_issue := true;
        merge_req := merge[j].req;
      end;
    end;
  end;
  merge_reads := false;
  if merge_issue then
    merge_reads := !full_mask(merge_req);
    if merge_reads & (data_stage.valid | merge_write.valid | fill_data_write) then
      merge_issue := false;
    end;
    if RESERVE_FILL_SLOT & fills[PROT_LATENCY].valid then
      merge_issue := false;
    end;
  end;
  if !merge_issue then
    merge_reads := false;
  end;
  undefine new_read;
  new_read.valid := false;
  if merge_issue then
    k := merge_index(merge_req);
    new_read.valid := true;
    new_read.req := merge_req;
    new_read.way := merge[k].way;
    new_read.data := data[merge[k].way];
  end;

  -- Data port, one access a cycle
  port_users := 0;
  if data_stage.valid then port_users := port_users + 1; end;
  if merge_write.valid then port_users := port_users + 1; end;
  if merge_reads then port_users := port_users + 1; end;
  if fill_data_write then port_users := port_users + 1; end;
  assert port_users <= 1 "data port used twice in one cycle";

  -- Queue select
  candidate := lookup_candidate();
  select := candidate < REQUESTS & !fill_tag_write;
  if select & BLOCK_HELD_SET & held_set() then
    select := false;
  end;
  if select then
    if !program[candidate].store then
      if merge_issue | (RESERVE_FILL_SLOT & fills[PROT_LATENCY].valid) then
        select := false;
      end;
      if LOAD_WAITS_FOR_STORE & older_store_open(candidate) then
        select := false;
      end;
    end;
  end;

  -- Response register
  next_out := false;
  if !out_valid | take then
    k := merge_count;
    commit := take & program[answered].store & !faulted[program[answered].command]
              & queue[answered].status = ST_OK;
    if commit then
      k := k + 1;
    end;
    if take then
      if answered + 1 < REQUESTS then
        r := answered + 1;
        next_out := queue[r].state = Q_READY & (!program[r].store | k < MERGE_SLOTS);
      end;
    elsif answered < REQUESTS then
      r := answered;
      next_out := queue[r].state = Q_READY & (!program[r].store | k < MERGE_SLOTS);
    end;
  end;

  -- Broadcast write
  if written.valid then
    if written.kind = K_REFILL & written.install then
      valid[written.way] := true;
      vtag[written.way] := written.page;
      data[written.way] := written.data;
    end;
    if written.kind = K_RETAG then
      assert valid[written.way] "retag of an invalid way";
      vtag[written.way] := written.page;
    end;
    if written.mine then
      assert !ack_in_flight(written.generation) "broadcast written before an ack that names its entry";
      for q : ReqId do
        if queue[q].state = Q_WAIT then
          assert queue[q].generation = written.generation "a broadcast serves the request of a later miss";
          assert program[q].page = written.page "a broadcast serves another page";
          undefine queue[q].generation;
          switch written.kind
          case K_REFILL:
            assert !program[q].store "store waits on a refill";
            queue[q].state := Q_READY;
            queue[q].status := ST_OK;
            queue[q].data := written.data;
          case K_RETAG:
            queue[q].state := Q_REPLAY;
          case K_FAULT:
            queue[q].state := Q_READY;
            queue[q].status := ST_PAGE_FAULT;
            queue[q].hit := false;
          case K_RESOLVE:
            assert program[q].store "load waits on a store resolve";
            queue[q].state := Q_READY;
            queue[q].status := ST_OK;
            queue[q].hit := written.hit;
            if written.hit then
              queue[q].way := written.way;
            else
              queue[q].line := written.line;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Merge write-back
  if merge_write.valid then
    w := merge_write.way;
    assert valid[w] & map[vtag[w]] = map[program[merge_write.req].page] "store hit merges into another line";
    data[w] := merge_write.data;
    k := merge_index(merge_write.req);
    if k < MERGE_SLOTS then
      merge[k].merged := true;
    end;
  end;

  -- Load data into its queue entry
  if data_stage.valid then
    queue[data_stage.req].state := Q_READY;
    queue[data_stage.req].status := ST_OK;
    queue[data_stage.req].data := load_value;
  end;

  -- Way register and miss register
  undefine new_data;
  new_data.valid := false;
  undefine new_miss;
  new_miss.valid := false;
  if tag_stage.valid then
    r := tag_stage.req;
    if tag_hit & !program[r].store then
      new_data.valid := true;
      new_data.req := r;
      new_data.way := tag_way;
    elsif tag_hit then
      queue[r].state := Q_READY;
      queue[r].status := ST_OK;
      queue[r].hit := true;
      queue[r].way := tag_way;
    else
      queue[r].state := Q_SENT;
      new_miss.valid := true;
      new_miss.req := r;
    end;
  end;

  undefine new_tag;
  new_tag.valid := false;
  if select then
    queue[candidate].state := Q_LOOKUP;
    new_tag.valid := true;
    new_tag.req := candidate;
  end;

  if merge_issue then
    merge[merge_index(merge_req)].issued := true;
  end;

  -- The top takes the response in element order
  if take then
    r := answered;
    if faulted[program[r].command] then
      -- ld_drop: a load is not delivered, a store is cancelled
    elsif queue[r].status != ST_OK then
      faulted[program[r].command] := true;
    elsif program[r].store then
      committed[r] := true;
      merge[merge_count].req := r;
      merge[merge_count].hit := queue[r].hit;
      merge[merge_count].issued := !queue[r].hit;
      merge[merge_count].merged := !queue[r].hit;
      if queue[r].hit then
        merge[merge_count].way := queue[r].way;
      else
        merge[merge_count].line := queue[r].line;
      end;
      merge_count := merge_count + 1;
    else
      for b : ByteId do
        assert queue[r].data[b] = expected_byte(r, b) "load returns a stale byte";
      end;
    end;
    undefine queue[r];
    queue[r].state := Q_GONE;
    answered := answered + 1;
  end;
  out_valid := next_out;

  -- The top takes the drain
  if drain then
    drained := merge[0];
    for j : MergeId do
      if j < MERGE_SLOTS - 1 then
        merge[j] := merge[j + 1];
      end;
    end;
    undefine merge[MERGE_SLOTS - 1];
    merge_count := merge_count - 1;
    if drained.hit then
      assert pvalid[drained.way] & ptag[drained.way] = map[program[drained.req].page] "drain reads another line's tag";
      l := ptag[drained.way];
    else
      l := drained.line;
      assert !resident(l) "store miss finds its line resident at the drain";
      if entry.state = E_CLOSED & entry.kind = K_REFILL & entry.line = l then
        entry.closed := true;
      end;
      for j : HoldStage do
        if j <= PROT_LATENCY & fills[j].valid then
          if fills[j].mine & fills[j].kind = K_REFILL & fills[j].line = l then
            fills[j].closed := true;
          end;
        end;
      end;
    end;
    for b : ByteId do
      if program[drained.req].mask[b] then
        memory[l][b] := drained.req + 1;
      end;
    end;
  end;

  -- The top chooses the refill way from prot_ways and prot_miss
  if fills[PROT_LATENCY].valid & fills[PROT_LATENCY].kind = K_REFILL then
    assert !resident(fills[PROT_LATENCY].line) "refill of a resident line";
    if exists v : WayId do !pvalid[v] end then
      for v : WayId do
        if !pvalid[v] then
          w := v;
        end;
      end;
      fills[PROT_LATENCY].install := true;
    else
      w := pick;
      fills[PROT_LATENCY].install := victim_allowed(pick);
    end;
    fills[PROT_LATENCY].way := w;
    if prot_miss | fills[PROT_LATENCY].closed then
      fills[PROT_LATENCY].install := false;
    end;
    if fills[PROT_LATENCY].install then
      pvalid[w] := true;
      ptag[w] := fills[PROT_LATENCY].line;
      pvtag[w] := fills[PROT_LATENCY].page;
    end;
  end;

  -- The miss queue answers the miss registered last cycle
  if misses[1].valid then
    r := misses[1].req;
    taken := false;
    if entry.state = E_FREE then
      entry.generation := !entry.generation;
      entry.state := E_OPEN;
      entry.store := program[r].store;
      entry.page := program[r].page;
      entry.closed := false;
      taken := true;
    elsif !program[r].store & !entry.store & entry.page = program[r].page & !entry.closed then
      taken := entry.state = E_OPEN
               | (!CLOSE_BEFORE_HOLD & entry.state != E_FREE & entry.kind != K_RESOLVE);
    end;
    misses[1].taken := taken;
    if taken then
      misses[1].generation := entry.generation;
    end;
  end;

  -- Translation and alias check close the entry to merges
  if close then
    l := map[entry.page];
    entry.line := l;
    entry.state := E_CLOSED;
    entry.age := 0;
    if faulty[entry.page] then
      entry.kind := K_FAULT;
    elsif entry.store then
      entry.kind := K_RESOLVE;
      entry.hit := resident(l);
      if entry.hit then
        entry.way := resident_way(l);
      end;
    elsif resident(l) then
      entry.kind := K_RETAG;
      entry.way := resident_way(l);
      pvtag[entry.way] := entry.page;
    else
      entry.kind := K_REFILL;
      entry.data := memory[l];
    end;
  end;

  -- fill_hold for the next cycle
  undefine new_hold;
  new_hold.valid := false;
  if hold = 1 then
    new_hold.valid := true;
    new_hold.mine := true;
    new_hold.generation := entry.generation;
    new_hold.kind := entry.kind;
    new_hold.page := entry.page;
    new_hold.line := entry.line;
    new_hold.closed := entry.closed;
    new_hold.install := false;
    if entry.kind = K_RESOLVE then
      new_hold.hit := entry.hit;
    end;
    if entry.kind = K_RETAG | (entry.kind = K_RESOLVE & entry.hit) then
      new_hold.way := entry.way;
    end;
    if entry.kind = K_REFILL then
      new_hold.data := entry.data;
    end;
    entry.state := E_HELD;
    undefine entry.age;
  end;
  if hold = 2 then
    new_hold.valid := true;
    new_hold.mine := false;
    new_hold.kind := K_REFILL;
    new_hold.page := PAGES - 1;
    new_hold.line := map[PAGES - 1];
    new_hold.closed := false;
    new_hold.install := false;
    new_hold.data := memory[map[PAGES - 1]];
    other_used := other_used + 1;
  end;

  -- Ack registered in the bank
  m := misses[ACK_STAGE];
  if m.valid then
    assert queue[m.req].state = Q_SENT "ack for a request that sent no miss";
    if m.taken then
      queue[m.req].state := Q_WAIT;
      queue[m.req].generation := m.generation;
    elsif REPLAY_REFUSED then
      queue[m.req].state := Q_REPLAY;
    end;
  end;

  -- Address generation
  if issue then
    queue[next_issue].state := Q_NEW;
    next_issue := next_issue + 1;
  end;

  -- Clock edge
  for j : MissStage do
    if MISS_STAGES - 1 - j >= 1 then
      misses[MISS_STAGES - 1 - j] := misses[MISS_STAGES - 2 - j];
    end;
  end;
  misses[0] := new_miss;

  for j : HoldStage do
    if HOLD_STAGES - 1 - j >= 1 then
      fills[HOLD_STAGES - 1 - j] := fills[HOLD_STAGES - 2 - j];
    end;
  end;
  fills[0] := new_hold;

  if entry.state = E_HELD then
    if fills[REUSE_STAGE].valid & fills[REUSE_STAGE].mine
       & fills[REUSE_STAGE].generation = entry.generation then
      undefine entry;
      entry.state := E_FREE;
      entry.generation := fills[REUSE_STAGE].generation;
    end;
  end;
  if entry.state = E_CLOSED & entry.age < CLOSE_LEAD then
    entry.age := entry.age + 1;
  end;

  prot_ways := new_prot_ways;
  prot_miss := new_prot_miss;
  tag_stage := new_tag;
  data_stage := new_data;
  merge_write := new_write;
  merge_read := new_read;
end;
end;

-- The end of the program. Stuttering detection reports any other state in
-- which every step leaves the state unchanged, so this rule toggles a flag.

function finished() : boolean;
begin
  return answered = REQUESTS & merge_count = 0 & !merge_read.valid & !merge_write.valid;
end;

rule "end"
  finished()
==>
begin
  ended := !ended;
end;

-- Ownership

invariant "a line sits in at most one way"
  forall v : WayId do forall w : WayId do
    v = w | !pvalid[v] | !pvalid[w] | ptag[v] != ptag[w]
  end end;

invariant "virtual and physical tags agree"
  forall w : WayId do !pvalid[w] | map[pvtag[w]] = ptag[w] end;

invariant "bank tags match the top once broadcasts are written"
  (exists k : HoldStage do fills[k].valid end)
  | (entry.state = E_CLOSED & entry.kind = K_RETAG)
  | forall w : WayId do
      valid[w] = pvalid[w] & (!pvalid[w] | vtag[w] = pvtag[w])
    end;

-- Data at the end

invariant "line buffer matches memory once drained"
  !finished()
  | forall w : WayId do forall b : ByteId do
      !valid[w] | data[w][b] = memory[map[vtag[w]]][b]
    end end;

invariant "memory holds the last committed store"
  !(answered = REQUESTS & merge_count = 0)
  | forall l : LineId do forall b : ByteId do memory[l][b] = final_byte(l, b) end end;
