-- Wigtown-LSU pipeline, cycle by cycle

const
  LINES: 2;
  SLOTS: 2;
  SECTORS: 2;
  BYTES: 1;
  LANES: 2;
  SETS: 2;
  TAGS: 2;
  HANDLES: SETS * TAGS;
  JOBS: 2;
  CREDITS: 2;
  SEQUENCE: 3;
  DESCRIPTOR_MISSES: false;
  MERGE_TRAFFIC: true;

  -- rule switches
  LEAVING_LINE_WAITS: true;
  CAUSE_FIVE: 2;  -- 0 none, 1 a held store line request, 2 any held request
  SAME_CYCLE_MERGE_HOLDS: true;
  REPLAY_AVOIDS_FILL: true;
  READY_LOW_UNTIL_REPLAYED: true;

  -- false breaks the block
  UNWRITTEN_RULE: true;

type
  Line: scalarset(LINES);
  Slot: scalarset(SLOTS);
  Sector: 0..SECTORS-1;
  Byte: 0..BYTES-1;
  Lane: 0..LANES-1;
  Handle: 0..HANDLES-1;
  Set: 0..SETS-1;
  Tag: 0..TAGS-1;
  Age: 0..SLOTS-1;
  Sequence: 0..SEQUENCE-1;
  Stale: 0..1;
  Kind: enum {Load, Store};

  ByteMask: array[Byte] of boolean;
  SectorStale: array[Byte] of Stale;
  LineSnapshot: array[Sector] of SectorStale;

  SlotEntry: record
    valid: boolean;
    line: Line;
    written: array[Sector] of boolean;
    full: array[Sector] of boolean;
    mask: array[Sector] of ByteMask;
    stale: array[Sector] of SectorStale;
    age: Age;
    accepted: boolean;
    unwritten: 0..JOBS*SECTORS;
    drain: boolean;
  end;

  Job: record
    slot: Slot;
    touched: array[Sector] of boolean;
    mask: array[Sector] of ByteMask;
    stale: array[Sector] of SectorStale;
  end;

  LaneTag: record
    active: boolean;
    line: Line;
    sector: Sector;
    byte: Byte;
  end;

  Beat: record
    valid: boolean;
    handle: Handle;
    sequence: Sequence;
  end;

  LookupStage: record
    valid: boolean;
    beat: Beat;
    replay: boolean;
    read_valid: boolean;
    read_tag: Tag;
  end;

  CoalescerStage: record
    valid: boolean;
    addressed: boolean;
    sequence: Sequence;
    kind: Kind;
    last: boolean;
    lane: array[Lane] of LaneTag;
    pending: array[Lane] of boolean;
    empty_sent: boolean;
  end;

  RequestRegister: record
    valid: boolean;
    kind: Kind;
    empty: boolean;
    line: Line;
    slot: Slot;
    expect: LineSnapshot;
  end;

  SectorRegister: record
    valid: boolean;
    line: Line;
    sector: Sector;
    last: boolean;
    mask: ByteMask;
    stale: SectorStale;
  end;

  CacheSet: record
    valid: boolean;
    tag: Tag;
  end;

var
  -- operand collector
  offer: Beat;
  stopped: boolean;

  -- descriptor cache
  op_ready: boolean;
  next_sequence: Sequence;
  lookup: LookupStage;
  waiting: array[0..CREDITS-1] of Beat;
  cache: array[Set] of CacheSet;
  miss_outstanding: boolean;
  miss_due: boolean;
  miss_handle: Handle;
  miss: Beat;
  fill_write: Beat;

  -- partitions, reduced to the tag queue
  tag_queue: array[0..CREDITS-1] of Beat;
  expected_sequence: Sequence;

  -- coalescer, crossbar, merge buffer
  coalescer: CoalescerStage;
  jobs: array[0..JOBS-1] of Job;
  job_count: 0..JOBS;
  buffer: array[Slot] of SlotEntry;
  leaving: boolean;
  leaving_slot: Slot;
  leaving_sector: Sector;

  -- output registers
  request: RequestRegister;
  store_data: SectorRegister;

  -- L1
  holding_l1: boolean;
  holding: boolean;
  open: array[Line] of boolean;
  writeback_active: boolean;
  writeback_line: Line;
  writeback_next: Sector;
  memory: array[Line] of LineSnapshot;
  owes_fill: boolean;
  owed_handle: Handle;

-- queries

function set_of(h: Handle): Set;
begin
  return h % SETS;
end;

function tag_of(h: Handle): Tag;
begin
  return h / SETS;
end;

function slot_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if buffer[s].valid then n := n + 1; end;
  end;
  return n;
end;

function waiting_count(): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  for i: 0..CREDITS-1 do
    if waiting[i].valid then n := n + 1; end;
  end;
  return n;
end;

function queue_count(): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  for i: 0..CREDITS-1 do
    if tag_queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

function is_leaving(s: Slot): boolean;
begin
  return leaving & leaving_slot = s;
end;

function next_written(s: Slot; from: 0..SECTORS): 0..SECTORS;
var c: 0..SECTORS;
begin
  c := from;
  while c < SECTORS do
    if buffer[s].written[c] then return c; end;
    c := c + 1;
  end;
  return SECTORS;
end;

function in_store_data(l: Line): boolean;
begin
  return store_data.valid & store_data.line = l;
end;

-- Current coalescer group: the pending lanes that share the lowest pending lane's line.

function group_active(): boolean;
begin
  if !(coalescer.valid & coalescer.addressed) then return false; end;
  return exists i: Lane do coalescer.pending[i] end;
end;

function group_leader(): Lane;
var leader: Lane;
begin
  leader := LANES - 1;
  for i: Lane do
    if coalescer.pending[LANES - 1 - i] then leader := LANES - 1 - i; end;
  end;
  return leader;
end;

function group_line(): Line;
begin
  return coalescer.lane[group_leader()].line;
end;

function in_group(i: Lane): boolean;
begin
  return coalescer.pending[i] & coalescer.lane[i].line = group_line();
end;

function hit_slot_exists(l: Line): boolean;
begin
  return exists s: Slot do
    buffer[s].valid & buffer[s].line = l & !(LEAVING_LINE_WAITS & is_leaving(s))
  end;
end;

function line_present(l: Line): boolean;
begin
  return exists s: Slot do buffer[s].valid & buffer[s].line = l end;
end;

function store_needs_slot(): boolean;
begin
  if !group_active() | coalescer.kind != Store then return false; end;
  if hit_slot_exists(group_line()) then return false; end;
  return slot_count() = SLOTS;
end;

function request_waits(ready: boolean): boolean;
begin
  if !request.valid | ready then return false; end;
  if CAUSE_FIVE = 2 then return true; end;
  if CAUSE_FIVE = 1 then return request.kind = Store; end;
  return false;
end;

function has_cause(s: Slot; ready: boolean): boolean;
begin
  -- full line
  if forall c: Sector do buffer[s].full[c] end then return true; end;

  -- slot needed, oldest first
  if store_needs_slot() & buffer[s].age = 0 then return true; end;

  -- last beat of a store operation merged
  if buffer[s].drain then return true; end;

  -- load to the line
  if group_active() & coalescer.kind = Load & group_line() = buffer[s].line then
    return true;
  end;

  -- request held by l1req_ready, oldest accepted line first
  if request_waits(ready)
     & forall u: Slot do
         (u != s & buffer[u].valid & buffer[u].accepted) -> buffer[u].age > buffer[s].age
       end
  then
    return true;
  end;

  return false;
end;

function may_leave(s: Slot; ready: boolean): boolean;
begin
  if !buffer[s].valid | !buffer[s].accepted then return false; end;
  if UNWRITTEN_RULE & buffer[s].unwritten > 0 then return false; end;
  return has_cause(s, ready);
end;

function assigned_sectors(s: Slot): 0..JOBS*SECTORS;
var n: 0..JOBS*SECTORS;
begin
  n := 0;
  for j: 0..JOBS-1 do
    if j < job_count then
      if jobs[j].slot = s then
        for c: Sector do
          if jobs[j].touched[c] then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

-- Mark every copy of the stored bytes one store older, so a copy is current when its parity is even.
procedure age_copies(l: Line; c: Sector; mask: ByteMask);
begin
  for b: Byte do
    if mask[b] then
      memory[l][c][b] := 1 - memory[l][c][b];
      for s: Slot do
        if buffer[s].valid & buffer[s].line = l & buffer[s].written[c] then
          if buffer[s].mask[c][b] then
            buffer[s].stale[c][b] := 1 - buffer[s].stale[c][b];
          end;
        end;
      end;
      for j: 0..JOBS-1 do
        if j < job_count then
          if buffer[jobs[j].slot].valid & buffer[jobs[j].slot].line = l
             & jobs[j].touched[c] then
            if jobs[j].mask[c][b] then
              jobs[j].stale[c][b] := 1 - jobs[j].stale[c][b];
            end;
          end;
        end;
      end;
      if store_data.valid & store_data.line = l & store_data.sector = c then
        if store_data.mask[b] then
          store_data.stale[b] := 1 - store_data.stale[b];
        end;
      end;
      if request.valid & request.kind = Load & !request.empty & request.line = l then
        request.expect[c][b] := 1 - request.expect[c][b];
      end;
    end;
  end;
end;

procedure free_slot(s: Slot);
var freed: Age;
begin
  freed := buffer[s].age;
  for u: Slot do
    if buffer[u].valid & buffer[u].age > freed then
      buffer[u].age := buffer[u].age - 1;
    end;
  end;
  undefine buffer[s];
  buffer[s].valid := false;
end;

procedure pop_job();
begin
  for j: 0..JOBS-1 do
    if j + 1 < job_count then jobs[j] := jobs[j + 1]; end;
  end;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

procedure push_tag_queue(b: Beat);
var placed: boolean;
begin
  placed := false;
  for i: 0..CREDITS-1 do
    if !placed & !tag_queue[i].valid then
      tag_queue[i] := b;
      placed := true;
    end;
  end;
  assert placed "tag queue overflows";
end;

procedure push_waiting(b: Beat);
var placed: boolean;
begin
  placed := false;
  for i: 0..CREDITS-1 do
    if !placed & !waiting[i].valid then
      waiting[i] := b;
      placed := true;
    end;
  end;
  assert placed "waiting beats overflow";
end;

-- Put a beat that missed again back at the head, ahead of the beats that waited behind it.
procedure push_waiting_front(b: Beat);
begin
  assert !waiting[CREDITS-1].valid "waiting beats overflow";
  for i: 0..CREDITS-2 do
    waiting[CREDITS-1-i] := waiting[CREDITS-2-i];
  end;
  waiting[0] := b;
end;

procedure pop_waiting();
begin
  for i: 0..CREDITS-2 do
    waiting[i] := waiting[i + 1];
  end;
  undefine waiting[CREDITS-1];
  waiting[CREDITS-1].valid := false;
end;

procedure pop_tag_queue();
begin
  for i: 0..CREDITS-2 do
    tag_queue[i] := tag_queue[i + 1];
  end;
  undefine tag_queue[CREDITS-1];
  tag_queue[CREDITS-1].valid := false;
end;

-- L1 side of one edge

procedure l1_takes_request();
begin
  if request.kind = Store then
    if open[request.line] then
      error "store line request for a line whose write-back is still open";
    end;
    open[request.line] := true;
    buffer[request.slot].accepted := true;
    if holding_l1 then holding := true; end;
  elsif !request.empty then
    if open[request.line] then
      error "load request before the last sector of an earlier store";
    end;
    for c: Sector do
      for b: Byte do
        if memory[request.line][c][b] != request.expect[c][b] then
          error "load finds stale bytes in L1 memory";
        end;
      end;
    end;
  end;
  undefine request;
  request.valid := false;
end;

procedure l1_takes_sector();
begin
  if !open[store_data.line] then
    error "sector for a line without an accepted store line request";
  end;
  if writeback_active & writeback_line != store_data.line then
    error "sectors of two lines interleave";
  end;
  if writeback_active & store_data.sector < writeback_next then
    error "sectors out of ascending order";
  end;
  for b: Byte do
    if store_data.mask[b] then
      if store_data.stale[b] != 0 then
        error "sector lacks the bytes of an earlier store to its line";
      end;
      memory[store_data.line][store_data.sector][b] := store_data.stale[b];
    end;
  end;
  if store_data.last then
    open[store_data.line] := false;
    writeback_active := false;
    undefine writeback_line;
    undefine writeback_next;
    holding := false;
  else
    if store_data.sector = SECTORS - 1 then
      error "final sector of a line without the last flag";
    end;
    writeback_active := true;
    writeback_line := store_data.line;
    writeback_next := store_data.sector + 1;
  end;
  undefine store_data;
  store_data.valid := false;
end;

-- startup

ruleset hold: boolean do
  startstate "reset"
  begin
    undefine offer;
    offer.valid := false;
    stopped := false;

    op_ready := true;
    next_sequence := 0;
    expected_sequence := 0;
    undefine lookup;
    lookup.valid := false;
    for i: 0..CREDITS-1 do
      undefine waiting[i];
      waiting[i].valid := false;
      undefine tag_queue[i];
      tag_queue[i].valid := false;
    end;
    for t: Set do
      undefine cache[t];
      cache[t].valid := false;
    end;
    miss_outstanding := false;
    miss_due := false;
    undefine miss_handle;
    undefine miss;
    miss.valid := false;
    undefine fill_write;
    fill_write.valid := false;

    undefine coalescer;
    coalescer.valid := false;
    undefine jobs;
    job_count := 0;
    for s: Slot do
      undefine buffer[s];
      buffer[s].valid := false;
    end;
    leaving := false;
    undefine leaving_slot;
    undefine leaving_sector;

    undefine request;
    request.valid := false;
    undefine store_data;
    store_data.valid := false;

    holding_l1 := hold;
    holding := false;
    for l: Line do
      open[l] := false;
      for c: Sector do
        for b: Byte do
          memory[l][c][b] := 0;
        end;
      end;
    end;
    writeback_active := false;
    undefine writeback_line;
    undefine writeback_next;
    owes_fill := false;
    undefine owed_handle;
  end;
end;

-- operand collector

ruleset h: Handle do
  rule "offer beat"
    DESCRIPTOR_MISSES & !stopped & !offer.valid
  ==>
  begin
    offer.valid := true;
    offer.handle := h;
  end;
end;

rule "collector stops"
  DESCRIPTOR_MISSES & !stopped
==>
begin
  stopped := true;
end;

-- Addresses are chosen when the beat reaches the coalescer, which is the same as choosing them at
-- the operand port because nothing before the coalescer depends on them. Without descriptor misses
-- the front of the pipeline only delays beats, so the collector then feeds the coalescer directly.

function coalescer_takes_beat(): boolean;
begin
  if DESCRIPTOR_MISSES then return coalescer.valid & !coalescer.addressed; end;
  return !coalescer.valid;
end;

ruleset a0: boolean; l0: Line; a1: boolean; l1: Line; last: boolean do
  rule "address load beat"
    MERGE_TRAFFIC & coalescer_takes_beat()
  ==>
  begin
    coalescer.valid := true;
    coalescer.addressed := true;
    coalescer.kind := Load;
    coalescer.last := last;
    coalescer.empty_sent := false;
    coalescer.lane[0].active := a0;
    if a0 then coalescer.lane[0].line := l0; end;
    coalescer.lane[1].active := a1;
    if a1 then coalescer.lane[1].line := l1; end;
    for i: Lane do
      coalescer.pending[i] := coalescer.lane[i].active;
    end;
  end;
end;

ruleset a0: boolean; l0: Line; c0: Sector; b0: Byte;
        a1: boolean; l1: Line; c1: Sector; b1: Byte; last: boolean do
  rule "address store beat"
    MERGE_TRAFFIC & coalescer_takes_beat()
  ==>
  begin
    coalescer.valid := true;
    coalescer.addressed := true;
    coalescer.kind := Store;
    coalescer.last := last;
    coalescer.empty_sent := false;
    coalescer.lane[0].active := a0;
    if a0 then
      coalescer.lane[0].line := l0;
      coalescer.lane[0].sector := c0;
      coalescer.lane[0].byte := b0;
    end;
    coalescer.lane[1].active := a1;
    if a1 then
      coalescer.lane[1].line := l1;
      coalescer.lane[1].sector := c1;
      coalescer.lane[1].byte := b1;
    end;
    for i: Lane do
      coalescer.pending[i] := coalescer.lane[i].active;
    end;
  end;
end;

rule "drop beat at coalescer"
  coalescer.valid & !coalescer.addressed & !MERGE_TRAFFIC
==>
begin
  coalescer.addressed := true;
  coalescer.kind := Load;
  coalescer.last := true;
  coalescer.empty_sent := true;
  for i: Lane do
    coalescer.lane[i].active := false;
    coalescer.pending[i] := false;
  end;
end;

-- one clock edge

ruleset request_ready: boolean; data_ready: boolean; miss_ready: boolean;
        fill_in: 0..HANDLES; crossbar_go: boolean do
  rule "clock edge"
    !(coalescer.valid & !coalescer.addressed)
    & !(holding_l1 & holding & request_ready)
    & !(owes_fill & miss_ready)
    & (fill_in = 0 | DESCRIPTOR_MISSES & (!stopped | owes_fill & fill_in = owed_handle + 1))
    & (DESCRIPTOR_MISSES | !miss_ready)
    & (MERGE_TRAFFIC | !request_ready & !data_ready & !crossbar_go)
  ==>
  var
    request_fire: boolean;
    data_fire: boolean;
    group: boolean;
    line: Line;
    group_mask: array[Lane] of boolean;
    job: Job;
    sectors_touched: 0..SECTORS;
    target: Slot;
    found: boolean;
    issue_load: boolean;
    issue_store_hit: boolean;
    issue_store_miss: boolean;
    issue_empty: boolean;
    start_leave: boolean;
    start_slot: Slot;
    best_age: 0..SLOTS;
    beat_done: boolean;
    read_port: boolean;
    write_port: boolean;
    hit: boolean;
    checked: Beat;
    accept: boolean;
    replay: boolean;
    request_free: boolean;
    data_free: boolean;
    sent: SectorRegister;
    c: 0..SECTORS;
    following: 0..SECTORS;
    in_flight: 0..2*CREDITS+2;
  begin
    request_fire := request.valid & request_ready;
    data_fire := store_data.valid & data_ready;
    request_free := !request.valid | request_fire;
    data_free := !store_data.valid | data_fire;

    -- decide the coalescer group from the state before the edge
    group := group_active();
    issue_load := false;
    issue_store_hit := false;
    issue_store_miss := false;
    issue_empty := false;
    undefine line;
    undefine target;
    undefine job;
    sectors_touched := 0;
    for i: Lane do group_mask[i] := false; end;
    if group then
      line := group_line();
      for i: Lane do group_mask[i] := in_group(i); end;
      if coalescer.kind = Load then
        issue_load := !line_present(line) & !in_store_data(line) & request_free;
      else
        for c2: Sector do
          job.touched[c2] := false;
          for b: Byte do
            job.mask[c2][b] := false;
            job.stale[c2][b] := 0;
          end;
        end;
        for i: Lane do
          if group_mask[i] then
            job.touched[coalescer.lane[i].sector] := true;
            job.mask[coalescer.lane[i].sector][coalescer.lane[i].byte] := true;
          end;
        end;
        for c2: Sector do
          if job.touched[c2] then
            sectors_touched := sectors_touched + 1;
          else
            undefine job.mask[c2];
            undefine job.stale[c2];
          end;
        end;
        found := false;
        for s: Slot do
          if !found & buffer[s].valid & buffer[s].line = line
             & !(LEAVING_LINE_WAITS & is_leaving(s)) then
            found := true;
            target := s;
          end;
        end;
        if found then
          issue_store_hit := job_count < JOBS;
        elsif !(LEAVING_LINE_WAITS & (line_present(line) | in_store_data(line))) then
          for s: Slot do
            if !found & !buffer[s].valid then
              found := true;
              target := s;
            end;
          end;
          issue_store_miss := found & request_free & job_count < JOBS;
        end;
      end;
    elsif coalescer.valid & coalescer.addressed & !coalescer.empty_sent then
      -- A load beat with no lane left still sends one request, so that the beat can close.
      if coalescer.kind = Load then
        issue_empty := request_free;
      else
        issue_empty := true;
      end;
    end;

    -- decide the next line to leave from the state before the edge
    start_leave := false;
    undefine start_slot;
    if !leaving then
      best_age := SLOTS;
      for s: Slot do
        if may_leave(s, request_ready) & buffer[s].age < best_age
           & !(SAME_CYCLE_MERGE_HOLDS & issue_store_hit & target = s) then
          start_leave := true;
          start_slot := s;
          best_age := buffer[s].age;
        end;
      end;
    end;

    -- read the leaving line's next sector before this edge's sector write lands
    undefine sent;
    sent.valid := false;
    following := SECTORS;
    if leaving & data_free then
      c := leaving_sector;
      following := next_written(leaving_slot, c + 1);
      sent.valid := true;
      sent.line := buffer[leaving_slot].line;
      sent.sector := c;
      sent.last := following = SECTORS;
      sent.mask := buffer[leaving_slot].mask[c];
      sent.stale := buffer[leaving_slot].stale[c];
    end;

    -- L1 takes request and sector
    if data_fire then l1_takes_sector(); end;
    if request_fire then l1_takes_request(); end;
    if miss.valid & miss_ready then
      owes_fill := true;
      owed_handle := miss.handle;
      undefine miss;
      miss.valid := false;
    end;

    -- crossbar writes one sector of its oldest job
    if crossbar_go & job_count > 0 then
      alias j: jobs[0]; s: buffer[jobs[0].slot] do
        if !s.valid then
          error "crossbar writes a slot that has no line";
        end;
        c := 0;
        while !j.touched[c] do c := c + 1; end;
        if s.written[c] then
          for b: Byte do
            if j.mask[c][b] then
              s.mask[c][b] := true;
              s.stale[c][b] := j.stale[c][b];
            end;
          end;
        else
          s.mask[c] := j.mask[c];
          s.stale[c] := j.stale[c];
        end;
        s.written[c] := true;
        s.full[c] := s.full[c] | forall b: Byte do j.mask[c][b] end;
        if s.unwritten = 0 then
          error "sector write to a line with no assigned sector";
        end;
        s.unwritten := s.unwritten - 1;
        j.touched[c] := false;
        undefine j.mask[c];
        undefine j.stale[c];
        if forall c2: Sector do !j.touched[c2] end then
          pop_job();
        end;
      end;
    end;

    -- leaving line sends its next written sector
    if sent.valid then
      store_data := sent;
      if sent.last then
        free_slot(leaving_slot);
        leaving := false;
        undefine leaving_slot;
        undefine leaving_sector;
      else
        leaving_sector := following;
      end;
    elsif start_leave then
      c := next_written(start_slot, 0);
      if c = SECTORS then
        error "a line leaves with no written sector";
      end;
      leaving := true;
      leaving_slot := start_slot;
      leaving_sector := c;
    end;

    -- coalescer issues its group
    beat_done := false;
    if issue_load then
      request.valid := true;
      request.kind := Load;
      request.empty := false;
      request.line := line;
      for c2: Sector do
        for b: Byte do
          request.expect[c2][b] := 0;
        end;
      end;
    end;
    if issue_store_miss then
      buffer[target].valid := true;
      buffer[target].line := line;
      for c2: Sector do
        buffer[target].written[c2] := false;
        buffer[target].full[c2] := false;
      end;
      buffer[target].age := slot_count() - 1;
      buffer[target].accepted := false;
      buffer[target].unwritten := 0;
      buffer[target].drain := false;
      request.valid := true;
      request.kind := Store;
      request.empty := false;
      request.line := line;
      request.slot := target;
    end;
    if issue_store_hit | issue_store_miss then
      if !buffer[target].valid then
        error "store merged into a line that has just left";
      end;
      for c2: Sector do
        if job.touched[c2] then
          age_copies(line, c2, job.mask[c2]);
        end;
      end;
      job.slot := target;
      jobs[job_count] := job;
      job_count := job_count + 1;
      buffer[target].unwritten := buffer[target].unwritten + sectors_touched;
    end;
    if issue_load | issue_store_hit | issue_store_miss then
      for i: Lane do
        if group_mask[i] then coalescer.pending[i] := false; end;
      end;
      beat_done := forall i: Lane do !coalescer.pending[i] end;
    end;
    if issue_empty then
      if coalescer.kind = Load then
        request.valid := true;
        request.kind := Load;
        request.empty := true;
      end;
      coalescer.empty_sent := true;
      beat_done := true;
    end;
    if beat_done & coalescer.kind = Store & coalescer.last then
      for s: Slot do
        if buffer[s].valid then buffer[s].drain := true; end;
      end;
    end;

    -- coalescer takes the next beat from the tag queue
    if beat_done | (coalescer.valid & coalescer.addressed & coalescer.empty_sent & !group) then
      undefine coalescer;
      coalescer.valid := false;
    end;
    if !coalescer.valid & tag_queue[0].valid then
      if DESCRIPTOR_MISSES & tag_queue[0].sequence != expected_sequence then
        error "beats reach the coalescer out of order";
      end;
      if DESCRIPTOR_MISSES then
        expected_sequence := (expected_sequence + 1) % SEQUENCE;
      end;
      coalescer.valid := true;
      coalescer.addressed := false;
      pop_tag_queue();
    end;

    -- descriptor memory port: fill write, new lookup or replay lookup
    write_port := fill_write.valid;
    accept := offer.valid & op_ready;
    replay := !lookup.valid & waiting[0].valid & !miss_outstanding
              & !(REPLAY_AVOIDS_FILL & write_port);
    read_port := accept | replay;
    if write_port & read_port then
      error "a lookup meets a fill on the descriptor memory port";
    end;
    if accept & replay then
      error "a new beat and a replay meet on the descriptor memory port";
    end;

    -- hit check of the beat looked up at the last edge
    undefine checked;
    checked.valid := false;
    hit := false;
    if lookup.valid then
      checked := lookup.beat;
      hit := lookup.read_valid & lookup.read_tag = tag_of(checked.handle);
      if lookup.replay & hit then
        push_tag_queue(checked);
      elsif lookup.replay then
        push_waiting_front(checked);
        miss_outstanding := true;
        miss_due := true;
        miss_handle := checked.handle;
      elsif waiting[0].valid | miss_outstanding then
        push_waiting(checked);
      elsif hit then
        push_tag_queue(checked);
      else
        push_waiting(checked);
        miss_outstanding := true;
        miss_due := true;
        miss_handle := checked.handle;
      end;
    end;

    -- fill written a cycle after it was taken
    if fill_write.valid then
      cache[set_of(fill_write.handle)].valid := true;
      cache[set_of(fill_write.handle)].tag := tag_of(fill_write.handle);
      if miss_outstanding & miss_handle = fill_write.handle then
        miss_outstanding := false;
        miss_due := false;
        undefine miss_handle;
      end;
      undefine fill_write;
      fill_write.valid := false;
    end;
    if fill_in > 0 then
      fill_write.valid := true;
      fill_write.handle := fill_in - 1;
      if owes_fill & owed_handle = fill_in - 1 then
        owes_fill := false;
        undefine owed_handle;
      end;
    end;

    -- miss request register
    if miss_due & !miss.valid then
      miss.valid := true;
      miss.handle := miss_handle;
      miss_due := false;
    end;

    -- lookup register
    undefine lookup;
    lookup.valid := false;
    if accept then
      lookup.valid := true;
      lookup.replay := false;
      lookup.beat.valid := true;
      lookup.beat.sequence := next_sequence;
      if DESCRIPTOR_MISSES then
        lookup.beat.handle := offer.handle;
        next_sequence := (next_sequence + 1) % SEQUENCE;
      else
        undefine lookup.beat.handle;
        lookup.beat.sequence := 0;
      end;
      undefine offer;
      offer.valid := false;
    end;
    if replay then
      lookup.valid := true;
      lookup.replay := true;
      lookup.beat := waiting[0];
      pop_waiting();
    end;
    if lookup.valid then
      if DESCRIPTOR_MISSES then
        lookup.read_valid := cache[set_of(lookup.beat.handle)].valid;
        if lookup.read_valid then
          lookup.read_tag := cache[set_of(lookup.beat.handle)].tag;
        end;
      else
        lookup.read_valid := true;
        lookup.read_tag := 0;
        lookup.beat.handle := 0;
      end;
    end;

    -- op_ready for the next cycle
    in_flight := waiting_count() + queue_count();
    if lookup.valid then in_flight := in_flight + 1; end;
    if coalescer.valid then in_flight := in_flight + 1; end;
    op_ready := !miss_outstanding & fill_in = 0 & in_flight < CREDITS
                & !(READY_LOW_UNTIL_REPLAYED & (waiting[0].valid | lookup.valid & lookup.replay));
  end;
end;

-- Once the collector has stopped, a state in which every edge leaves the state unchanged must be this one.
rule "idle after stop"
  stopped & !offer.valid & !lookup.valid & !waiting[0].valid & !tag_queue[0].valid
  & !coalescer.valid & job_count = 0 & !leaving & !request.valid & !store_data.valid
  & !miss.valid & !miss_outstanding & !fill_write.valid & !owes_fill
  & forall s: Slot do !may_leave(s, true) end
==>
begin
  stopped := false;
end;

-- properties

invariant "one slot a line"
  forall s: Slot do forall u: Slot do
    (s != u & buffer[s].valid & buffer[u].valid) -> buffer[s].line != buffer[u].line
  end end;

invariant "ages distinct"
  forall s: Slot do forall u: Slot do
    (s != u & buffer[s].valid & buffer[u].valid) -> buffer[s].age != buffer[u].age
  end end;

invariant "accepted line is open at the L1"
  forall s: Slot do
    (buffer[s].valid & buffer[s].accepted) -> open[buffer[s].line]
  end;

invariant "unwritten count matches the crossbar jobs"
  forall s: Slot do buffer[s].valid -> buffer[s].unwritten = assigned_sectors(s) end;

-- Every situation below must be reached, or the run fails.

cover "load waits for its line to leave"
  !MERGE_TRAFFIC
  | group_active() & coalescer.kind = Load & line_present(group_line());

cover "store waits for its leaving line"
  !MERGE_TRAFFIC
  | group_active() & coalescer.kind = Store & !hit_slot_exists(group_line())
    & (line_present(group_line()) | in_store_data(group_line()));

cover "store line request held with an accepted line in the buffer"
  !MERGE_TRAFFIC
  | request.valid & request.kind = Store
    & exists s: Slot do buffer[s].valid & buffer[s].accepted end;

cover "held load request with an accepted line in the buffer"
  !MERGE_TRAFFIC
  | holding_l1 & holding & request.valid & request.kind = Load;

cover "full line"
  !MERGE_TRAFFIC | exists s: Slot do buffer[s].valid & forall c: Sector do buffer[s].full[c] end end;

cover "accepted line with a sector still to be written"
  !MERGE_TRAFFIC | exists s: Slot do buffer[s].valid & buffer[s].accepted & buffer[s].unwritten > 0 end;

cover "two beats wait on one miss"
  !DESCRIPTOR_MISSES | waiting[CREDITS-1].valid;

cover "replayed beat misses again"
  !DESCRIPTOR_MISSES
  | lookup.valid & lookup.replay
    & !(lookup.read_valid & lookup.read_tag = tag_of(lookup.beat.handle));

cover "fill of another handle while a miss is outstanding"
  !DESCRIPTOR_MISSES
  | fill_write.valid & miss_outstanding & fill_write.handle != miss_handle;

cover "miss request held by desc_miss_ready"
  !DESCRIPTOR_MISSES | miss.valid & owes_fill;
