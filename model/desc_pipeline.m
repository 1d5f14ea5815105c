-- Descriptor table update pipeline, one rule per core clock cycle

const
  PARTS: 2;
  TILES: 2;
  ROWS: 1;
  VALUES: 2;
  -- Slices hold four credits. Two per partition already keep edges 2 to 5
  -- full, and four did not finish within five minutes.
  CREDITS: 2;
  -- the victim queue's head register and its four entries
  VICTIMS: 5;
  WAIT_LIMIT: 4;

type
  part_t: 0..PARTS-1;
  tile_t: 0..TILES-1;
  row_t: 0..ROWS-1;
  value_t: 1..VALUES;
  image_t: 0..VALUES;
  send_t: 0..TILES*VALUES;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;
  victim_count_t: 0..VICTIMS;
  victim_slot_t: 0..VICTIMS-1;
  wait_t: 0..WAIT_LIMIT;

  request_t: record
    tile: tile_t;
    value: value_t;
  end;

  -- valid entries are always dirty here, because the model has no flush
  entry_t: record
    valid: boolean;
    tile: tile_t;
    value: value_t;
  end;

  descriptor_t: record
    valid: boolean;
    tile: tile_t;
    value: value_t;
  end;

  queue_t: record
    count: credit_t;
    item: array[slot_t] of request_t;
    wait: wait_t;
  end;

  stage_t: record
    valid: boolean;
    part: part_t;
    request: request_t;
    forward: entry_t;
    read: entry_t;
    old: entry_t;
    victim: descriptor_t;
  end;

var
  credits: array[part_t] of credit_t;
  queue: array[part_t] of queue_t;
  rr: part_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  table: array[row_t] of entry_t;
  victims: record
    count: victim_count_t;
    item: array[victim_slot_t] of descriptor_t;
  end;
  wcb: descriptor_t;
  fab: descriptor_t;
  memory: array[tile_t] of image_t;
  golden_entry: array[row_t] of entry_t;
  golden_value: array[tile_t] of image_t;

function row_of(t: tile_t): row_t;
begin
  return t % ROWS;
end;

-- all rows of the model sit in one bank
function bank_of(t: tile_t): 0..0;
begin
  return 0;
end;

-- every tile lies in a write-back line of its own
function line_of(t: tile_t): tile_t;
begin
  return t;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tile = b.tile & a.value = b.value;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_descriptor(var d: descriptor_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function entry_of(r: request_t): entry_t;
var e: entry_t;
begin
  e.valid := true;
  e.tile := r.tile;
  e.value := r.value;
  return e;
end;

function in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if s2.valid then n := n + 1; end;
  if s3.valid then n := n + 1; end;
  if s4.valid then n := n + 1; end;
  return n;
end;

-- where the newest copy of a tile's descriptor lies, youngest place first
function latest_value(t: tile_t): image_t;
var r: row_t;
begin
  r := row_of(t);
  if s4.valid & row_of(s4.request.tile) = r then
    if s4.request.tile = t then
      return s4.request.value;
    end;
    if s4.victim.valid & s4.victim.tile = t then
      return s4.victim.value;
    end;
  else
    if table[r].valid & table[r].tile = t then
      return table[r].value;
    end;
  end;
  for i := VICTIMS - 1 to 0 by -1 do
    if i < victims.count then
      if victims.item[i].tile = t then
        return victims.item[i].value;
      end;
    end;
  end;
  if wcb.valid & wcb.tile = t then
    return wcb.value;
  end;
  if fab.valid & fab.tile = t then
    return fab.value;
  end;
  return memory[t];
end;

-- Values are data independent, so one marked value at a time is enough to
-- catch a lost or stale update: a request may carry value 2 only while no
-- copy of an earlier one is left anywhere.
function marked_present(): boolean;
begin
  for p: part_t do
    for i: slot_t do
      if i < queue[p].count & queue[p].item[i].value = 2 then
        return true;
      end;
    end;
  end;
  if s2.valid & s2.request.value = 2 then return true; end;
  if s3.valid & s3.request.value = 2 then return true; end;
  if s4.valid & s4.request.value = 2 then return true; end;
  for t: tile_t do
    if latest_value(t) = 2 | memory[t] = 2 | golden_value[t] = 2 then
      return true;
    end;
  end;
  for i: victim_slot_t do
    if i < victims.count & victims.item[i].value = 2 then
      return true;
    end;
  end;
  if s4.valid & s4.victim.valid & s4.victim.value = 2 then return true; end;
  if wcb.valid & wcb.value = 2 then return true; end;
  if fab.valid & fab.value = 2 then return true; end;
  for r: row_t do
    if table[r].valid & table[r].value = 2 then return true; end;
  end;
  return false;
end;

startstate "after the sweep"
begin
  for p: part_t do
    credits[p] := CREDITS;
    undefine queue[p];
    queue[p].count := 0;
    queue[p].wait := 0;
  end;
  rr := 0;
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  for r: row_t do
    clear_entry(table[r]);
    clear_entry(golden_entry[r]);
  end;
  undefine victims;
  victims.count := 0;
  clear_descriptor(wcb);
  clear_descriptor(fab);
  for t: tile_t do
    memory[t] := 0;
    golden_value[t] := 0;
  end;
end;

ruleset send0: send_t; send1: send_t; fabric_ready: boolean do
rule "clock"
  (send0 = 0 | credits[0] > 0) & (send1 = 0 | credits[1] > 0)
  & ((send0 = 0 | (send0 - 1) % VALUES = 0) & (send1 = 0 | (send1 - 1) % VALUES = 0)
     | !marked_present() & (send0 = 0 | send1 = 0 | (send0 - 1) % VALUES = 0 | (send1 - 1) % VALUES = 0))
==>
var
  chosen: part_t;
  found: boolean;
  head: request_t;
  next2: stage_t;
  next3: stage_t;
  next4: stage_t;
  hit: boolean;
  send: send_t;
  writeback_wait: boolean;
  pop: boolean;
begin
  -- fabric takes the outgoing line
  if fabric_ready & fab.valid then
    memory[fab.tile] := fab.value;
    clear_descriptor(fab);
  end;

  -- write-combining buffer takes the oldest victim
  pop := false;
  if victims.count > 0 then
    if !wcb.valid | line_of(wcb.tile) = line_of(victims.item[0].tile) then
      wcb := victims.item[0];
      pop := true;
    elsif !fab.valid then
      fab := wcb;
      wcb := victims.item[0];
      pop := true;
    end;
  end;
  if pop then
    for i: victim_slot_t do
      if i + 1 < victims.count then
        victims.item[i] := victims.item[i + 1];
      end;
    end;
    victims.count := victims.count - 1;
    clear_descriptor(victims.item[victims.count]);
  end;

  -- edge 2: round-robin choice
  -- A request is skipped while its bank takes the edge 5 write, and no
  -- request is chosen unless the victim queue has room for every update
  -- in flight and this one, because a victim can never wait.
  writeback_wait := victims.count + in_flight() >= VICTIMS;
  found := false;
  clear_stage(next2);
  if !writeback_wait then
    for k: part_t do
      if !found then
        chosen := (rr + k) % PARTS;
        if queue[chosen].count > 0 then
          head := queue[chosen].item[0];
          if !(s4.valid & bank_of(s4.request.tile) = bank_of(head.tile)) then
            found := true;
          end;
        end;
      end;
    end;
  end;
  if found then
    next2.valid := true;
    next2.part := chosen;
    next2.request := head;
    clear_entry(next2.forward);
    if s4.valid & row_of(s4.request.tile) = row_of(head.tile) then
      next2.forward := entry_of(s4.request);
    end;
    if s3.valid & row_of(s3.request.tile) = row_of(head.tile) then
      next2.forward := entry_of(s3.request);
    end;
    if s2.valid & row_of(s2.request.tile) = row_of(head.tile) then
      next2.forward := entry_of(s2.request);
    end;
    if !next2.forward.valid then
      next2.read := table[row_of(head.tile)];
    end;
    rr := (chosen + 1) % PARTS;
  end;
  if found & s4.valid & bank_of(s4.request.tile) = bank_of(head.tile) then
    error "bank read and write in one edge";
  end;

  -- edge 3: read data or bypass registered
  clear_stage(next3);
  if s2.valid then
    next3.valid := true;
    next3.part := s2.part;
    next3.request := s2.request;
    if s2.forward.valid then
      next3.old := s2.forward;
    else
      next3.old := s2.read;
    end;
  end;

  -- edge 4: hit or miss, new entry, victim
  clear_stage(next4);
  if s3.valid then
    assert same_entry(s3.old, golden_entry[row_of(s3.request.tile)]) "update read a stale entry";
    next4.valid := true;
    next4.part := s3.part;
    next4.request := s3.request;
    hit := s3.old.valid & s3.old.tile = s3.request.tile;
    clear_descriptor(next4.victim);
    if s3.old.valid & !hit then
      assert golden_value[s3.old.tile] = s3.old.value "victim is not the latest value";
      next4.victim.valid := true;
      next4.victim.tile := s3.old.tile;
      next4.victim.value := s3.old.value;
    end;
    golden_entry[row_of(s3.request.tile)] := entry_of(s3.request);
    golden_value[s3.request.tile] := s3.request.value;
  end;

  -- edge 5: entry written, response and credit, victim queued
  if s4.valid then
    table[row_of(s4.request.tile)] := entry_of(s4.request);
    assert credits[s4.part] < CREDITS "credit overflow";
    credits[s4.part] := credits[s4.part] + 1;
    if s4.victim.valid then
      assert victims.count < VICTIMS "victim lost";
      victims.item[victims.count] := s4.victim;
      victims.count := victims.count + 1;
    end;
  end;

  s4 := next4;
  s3 := next3;
  s2 := next2;

  -- chosen request leaves its queue, the others age
  for p: part_t do
    if found & chosen = p then
      for i: slot_t do
        if i + 1 < queue[p].count then
          queue[p].item[i] := queue[p].item[i + 1];
        end;
      end;
      queue[p].count := queue[p].count - 1;
      undefine queue[p].item[queue[p].count];
      queue[p].wait := 0;
    elsif queue[p].count > 0 & !writeback_wait then
      assert queue[p].wait < WAIT_LIMIT "request waits too long";
      queue[p].wait := queue[p].wait + 1;
    else
      queue[p].wait := 0;
    end;
  end;

  -- edge 1: requests captured in the queues
  for p: part_t do
    if p = 0 then send := send0; else send := send1; end;
    if send != 0 then
      assert queue[p].count < CREDITS "request queue overflow";
      queue[p].item[queue[p].count].tile := (send - 1) / VALUES;
      queue[p].item[queue[p].count].value := (send - 1) % VALUES + 1;
      queue[p].count := queue[p].count + 1;
      credits[p] := credits[p] - 1;
    end;
  end;
end;
end;

invariant "credits and requests add up"
  forall p: part_t do
    credits[p] + queue[p].count
      + (s2.valid & s2.part = p ? 1 : 0)
      + (s3.valid & s3.part = p ? 1 : 0)
      + (s4.valid & s4.part = p ? 1 : 0) = CREDITS
  end;

invariant "newest descriptor of every tile is held somewhere"
  forall t: tile_t do
    latest_value(t) = golden_value[t]
  end;

liveness "partition 0 queue drains" queue[0].count = 0;
liveness "partition 1 queue drains" queue[1].count = 0;
