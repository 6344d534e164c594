-- Wigtown-LSU L1 channel messages

const
  LINES: 2;
  SLOTS: 2;
  SECTORS: 2;
  BYTES: 1;
  SETS: 1;
  TAGS: 2;
  DESCRIPTOR_MISSES: true;

  -- rule switches
  LEAVING_LINE_WAITS: true;
  CAUSE_FIVE: 2;  -- 0 none, 1 a held store line request, 2 any held request
  MISS_READY_HELD: true;

  -- false breaks the block
  LEAVES_AFTER_ACCEPT: true;

type
  Line: scalarset(LINES);
  Slot: scalarset(SLOTS);
  Set: scalarset(SETS);
  Sector: 0..SECTORS-1;
  Byte: 0..BYTES-1;
  Tag: 0..TAGS-1;
  Age: 0..SLOTS-1;

  -- Data is held as the parity of the stores to a byte made since the copy was written.
  Stale: 0..1;

  Kind: enum {Load, Store};
  SlotState: enum {Free, Requested, Accepted, Leaving};

  Handle: record
    set: Set;
    tag: Tag;
  end;

  SectorData: record
    mask: array[Byte] of boolean;
    stale: array[Byte] of Stale;
  end;

  LineSnapshot: array[Sector] of array[Byte] of Stale;

  SlotEntry: record
    state: SlotState;
    line: Line;
    written: array[Sector] of boolean;
    full: array[Sector] of boolean;
    data: array[Sector] of SectorData;
    age: Age;
    drain: boolean;
    next: Sector;
  end;

  Beat: record
    valid: boolean;
    kind: Kind;
    line: Line;
    sector: Sector;
    mask: array[Byte] of boolean;
    last: boolean;
    handle: Handle;
    hit: boolean;
  end;

  RequestMessage: record
    valid: boolean;
    kind: Kind;
    line: Line;
    expect: LineSnapshot;
  end;

  SectorMessage: record
    valid: boolean;
    line: Line;
    sector: Sector;
    last: boolean;
    data: SectorData;
  end;

  HandleMessage: record
    valid: boolean;
    handle: Handle;
  end;

  CacheEntry: record
    valid: boolean;
    tag: Tag;
  end;

var
  -- block
  head: Beat;
  buffer: array[Slot] of SlotEntry;
  cache: array[Set] of CacheEntry;
  miss_outstanding: boolean;
  miss_handle: Handle;
  stopped: boolean;

  -- channels
  request: RequestMessage;
  store_data: SectorMessage;
  miss: HandleMessage;
  fill: HandleMessage;

  -- L1
  holding_l1: boolean;
  holding: boolean;
  held_line: Line;
  open: array[Line] of boolean;
  writeback_active: boolean;
  writeback_line: Line;
  writeback_next: Sector;
  memory: array[Line] of LineSnapshot;
  owes_fill: boolean;
  owed_handle: Handle;

-- buffer queries

function slot_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if buffer[s].state != Free then n := n + 1; end;
  end;
  return n;
end;

function matches(s: Slot; l: Line): boolean;
begin
  if buffer[s].state = Free then return false; end;
  if buffer[s].line != l then return false; end;
  if buffer[s].state = Leaving then return !LEAVING_LINE_WAITS; end;
  return true;
end;

function line_held(l: Line): boolean;
begin
  return exists s: Slot do buffer[s].state != Free & buffer[s].line = l end;
end;

function line_closing(l: Line): boolean;
begin
  if store_data.valid & store_data.line = l then return true; end;
  return exists s: Slot do buffer[s].state = Leaving & buffer[s].line = l end;
end;

function head_store_needs_slot(): boolean;
begin
  if !(head.valid & head.hit & head.kind = Store) then return false; end;
  if exists s: Slot do matches(s, head.line) end then return false; end;
  return slot_count() = SLOTS;
end;

function request_waits(): boolean;
begin
  if !request.valid then return false; end;
  if CAUSE_FIVE = 2 then return true; end;
  if CAUSE_FIVE = 1 then return request.kind = Store; end;
  return false;
end;

function oldest_accepted(s: Slot): boolean;
begin
  return forall u: Slot do
    (u != s & buffer[u].state = Accepted) -> buffer[u].age > buffer[s].age
  end;
end;

function may_leave(s: Slot): boolean;
begin
  if !(buffer[s].state = Accepted | !LEAVES_AFTER_ACCEPT & buffer[s].state = Requested) then
    return false;
  end;

  -- full line
  if forall c: Sector do buffer[s].full[c] end then return true; end;

  -- slot needed, oldest first
  if head_store_needs_slot() & buffer[s].age = 0 then return true; end;

  -- last beat of a store operation merged
  if buffer[s].drain then return true; end;

  -- load to the line
  if head.valid & head.hit & head.kind = Load & head.line = buffer[s].line then
    return true;
  end;

  -- request held by l1req_ready
  if request_waits() & oldest_accepted(s) then return true; end;

  return false;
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

-- buffer updates

procedure free_slot(s: Slot);
var freed: Age;
begin
  freed := buffer[s].age;
  for u: Slot do
    if buffer[u].state != Free & buffer[u].age > freed then
      buffer[u].age := buffer[u].age - 1;
    end;
  end;
  undefine buffer[s];
  buffer[s].state := Free;
end;

-- Mark every copy of the stored bytes one store older, so a copy is current when its parity is even.
procedure age_copies(l: Line; c: Sector; mask: array[Byte] of boolean);
begin
  for b: Byte do
    if mask[b] then
      memory[l][c][b] := 1 - memory[l][c][b];
      for s: Slot do
        if buffer[s].state != Free & buffer[s].line = l & buffer[s].written[c] & buffer[s].data[c].mask[b] then
          buffer[s].data[c].stale[b] := 1 - buffer[s].data[c].stale[b];
        end;
      end;
      if store_data.valid & store_data.line = l & store_data.sector = c & store_data.data.mask[b] then
        store_data.data.stale[b] := 1 - store_data.data.stale[b];
      end;
      if request.valid & request.kind = Load & request.line = l then
        request.expect[c][b] := 1 - request.expect[c][b];
      end;
    end;
  end;
end;

procedure merge(s: Slot);
var c: Sector; all: boolean;
begin
  c := head.sector;
  age_copies(head.line, c, head.mask);
  all := true;
  for b: Byte do
    if head.mask[b] then
      buffer[s].data[c].mask[b] := true;
      buffer[s].data[c].stale[b] := 0;
    elsif !buffer[s].written[c] then
      buffer[s].data[c].mask[b] := false;
    end;
    all := all & head.mask[b];
  end;
  buffer[s].written[c] := true;
  buffer[s].full[c] := buffer[s].full[c] | all;
end;

procedure finish_head();
begin
  if head.kind = Store & head.last then
    for s: Slot do
      if buffer[s].state = Requested | buffer[s].state = Accepted then
        buffer[s].drain := true;
      end;
    end;
  end;
  undefine head;
  head.valid := false;
end;

ruleset hold: boolean do
  startstate "reset"
  begin
    undefine head;
    head.valid := false;
    for s: Slot do
      undefine buffer[s];
      buffer[s].state := Free;
    end;
    for t: Set do
      undefine cache[t];
      cache[t].valid := false;
    end;
    miss_outstanding := false;
    undefine miss_handle;
    stopped := false;

    undefine request;
    request.valid := false;
    undefine store_data;
    store_data.valid := false;
    undefine miss;
    miss.valid := false;
    undefine fill;
    fill.valid := false;

    holding_l1 := hold;
    holding := false;
    undefine held_line;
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

ruleset l: Line; last: boolean; t: Set; g: Tag do
  rule "offer load beat"
    !stopped & !head.valid
  ==>
  begin
    head.valid := true;
    head.kind := Load;
    head.line := l;
    head.last := last;
    head.hit := !DESCRIPTOR_MISSES;
    if DESCRIPTOR_MISSES then
      head.handle.set := t;
      head.handle.tag := g;
    end;
  end;
end;

ruleset l: Line; c: Sector; m: 1..2*BYTES-1; last: boolean; t: Set; g: Tag do
  rule "offer store beat"
    !stopped & !head.valid
  ==>
  var bits: 0..2*BYTES-1;
  begin
    head.valid := true;
    head.kind := Store;
    head.line := l;
    head.sector := c;
    bits := m;
    for b: Byte do
      head.mask[b] := bits % 2 = 1;
      bits := bits / 2;
    end;
    head.last := last;
    head.hit := !DESCRIPTOR_MISSES;
    if DESCRIPTOR_MISSES then
      head.handle.set := t;
      head.handle.tag := g;
    end;
  end;
end;

-- Stopping in mid-operation is allowed, because the collector may wait for load data before it sends more.
rule "collector stops"
  !stopped
==>
begin
  stopped := true;
end;

-- descriptor lookup and miss

rule "look up descriptor"
  head.valid & !head.hit & !miss_outstanding
  & (cache[head.handle.set].valid & cache[head.handle.set].tag = head.handle.tag | !miss.valid)
==>
begin
  if cache[head.handle.set].valid & cache[head.handle.set].tag = head.handle.tag then
    head.hit := true;
  else
    miss.valid := true;
    miss.handle := head.handle;
    miss_outstanding := true;
    miss_handle := head.handle;
  end;
end;

rule "take fill"
  fill.valid
==>
begin
  cache[fill.handle.set].valid := true;
  cache[fill.handle.set].tag := fill.handle.tag;
  if miss_outstanding & miss_handle = fill.handle then
    miss_outstanding := false;
    undefine miss_handle;
  end;
  undefine fill;
  fill.valid := false;
end;

-- coalescer and merge buffer

ruleset s: Slot do
  rule "merge store into its line"
    head.valid & head.hit & head.kind = Store & matches(s, head.line)
  ==>
  begin
    merge(s);
    finish_head();
  end;
end;

ruleset s: Slot do
  rule "allocate line and send store line request"
    head.valid & head.hit & head.kind = Store
    & !(exists u: Slot do matches(u, head.line) end)
    & !(LEAVING_LINE_WAITS & line_closing(head.line))
    & buffer[s].state = Free & !request.valid
  ==>
  begin
    buffer[s].state := Requested;
    buffer[s].line := head.line;
    for c: Sector do
      buffer[s].written[c] := false;
      buffer[s].full[c] := false;
    end;
    buffer[s].age := slot_count() - 1;
    buffer[s].drain := false;
    request.valid := true;
    request.kind := Store;
    request.line := head.line;
    merge(s);
    finish_head();
  end;
end;

rule "send load request"
  head.valid & head.hit & head.kind = Load
  & !line_held(head.line) & !line_closing(head.line) & !request.valid
==>
begin
  request.valid := true;
  request.kind := Load;
  request.line := head.line;
  for c: Sector do
    for b: Byte do
      request.expect[c][b] := 0;
    end;
  end;
  finish_head();
end;

ruleset s: Slot do
  rule "line starts to leave"
    may_leave(s) & !(exists u: Slot do buffer[u].state = Leaving end)
  ==>
  begin
    buffer[s].state := Leaving;
    buffer[s].next := next_written(s, 0);
  end;
end;

ruleset s: Slot do
  rule "send sector"
    buffer[s].state = Leaving & !store_data.valid
  ==>
  var c: Sector; following: 0..SECTORS;
  begin
    c := buffer[s].next;
    following := next_written(s, c + 1);
    store_data.valid := true;
    store_data.line := buffer[s].line;
    store_data.sector := c;
    store_data.last := following = SECTORS;
    store_data.data := buffer[s].data[c];
    if following = SECTORS then
      free_slot(s);
    else
      buffer[s].next := following;
    end;
  end;
end;

-- L1

rule "L1 takes request"
  request.valid & !(holding_l1 & holding)
==>
begin
  if request.kind = Store then
    if open[request.line] then
      error "store line request for a line whose write-back is still open";
    end;
    open[request.line] := true;
    for s: Slot do
      if buffer[s].state = Requested then buffer[s].state := Accepted; end;
    end;
    if holding_l1 then
      holding := true;
      held_line := request.line;
    end;
  else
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

rule "L1 takes sector"
  store_data.valid
==>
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
    if store_data.data.mask[b] then
      if store_data.data.stale[b] != 0 then
        error "sector lacks the bytes of an earlier store to its line";
      end;
      memory[store_data.line][store_data.sector][b] := store_data.data.stale[b];
    end;
  end;
  if store_data.last then
    open[store_data.line] := false;
    writeback_active := false;
    undefine writeback_line;
    undefine writeback_next;
    if holding & held_line = store_data.line then
      holding := false;
      undefine held_line;
    end;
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

rule "L1 takes miss request"
  miss.valid & !(MISS_READY_HELD & owes_fill)
==>
begin
  if owes_fill then
    error "second miss request while a fill is owed";
  end;
  owes_fill := true;
  owed_handle := miss.handle;
  undefine miss;
  miss.valid := false;
end;

rule "L1 sends owed fill"
  owes_fill & !fill.valid
==>
begin
  fill.valid := true;
  fill.handle := owed_handle;
  owes_fill := false;
  undefine owed_handle;
end;

ruleset t: Set; g: Tag do
  rule "L1 sends fill unasked"
    DESCRIPTOR_MISSES & !stopped & !fill.valid
  ==>
  begin
    fill.valid := true;
    fill.handle.set := t;
    fill.handle.tag := g;
  end;
end;

-- properties

invariant "one slot a line"
  forall s: Slot do forall u: Slot do
    (s != u & buffer[s].state != Free & buffer[u].state != Free) -> buffer[s].line != buffer[u].line
  end end;

invariant "ages distinct"
  forall s: Slot do forall u: Slot do
    (s != u & buffer[s].state != Free & buffer[u].state != Free) -> buffer[s].age != buffer[u].age
  end end;

invariant "accepted or leaving line is open at the L1"
  forall s: Slot do
    (buffer[s].state = Accepted | buffer[s].state = Leaving) -> open[buffer[s].line]
  end;

-- Once the collector has stopped, every state without an enabled rule must be this one.
rule "idle after stop"
  stopped & !head.valid & !request.valid & !store_data.valid & !miss.valid & !fill.valid
  & !miss_outstanding & !owes_fill
  & forall s: Slot do buffer[s].state != Leaving & !may_leave(s) end
==>
begin
end;

-- Every situation below must be reached, or the run fails.

cover "store waits for a free slot"
  head_store_needs_slot();

cover "load waits for its line to leave"
  head.valid & head.hit & head.kind = Load & line_held(head.line);

cover "store waits for its closing line"
  head.valid & head.hit & head.kind = Store & line_closing(head.line)
  & !(exists s: Slot do matches(s, head.line) end);

cover "held request with an accepted line in the buffer"
  holding_l1 & holding & request.valid
  & exists s: Slot do buffer[s].state = Accepted end;

cover "miss served before its request was taken"
  !DESCRIPTOR_MISSES | miss.valid & !miss_outstanding;

cover "miss request waits for the owed fill"
  !DESCRIPTOR_MISSES | miss.valid & owes_fill;
