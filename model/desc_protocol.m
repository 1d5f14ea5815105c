-- Partition-to-table messages of the descriptor table

const
  PARTS: 2;
  TILES: 2;
  VALUES: 2;
  -- Slices hold four credits. Four did not finish within five minutes.
  CREDITS: 2;

type
  part_t: 0..PARTS-1;
  tile_t: 0..TILES-1;
  value_t: 1..VALUES;
  image_t: 0..VALUES;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;

  table_state_t: enum { SWEEP, RUN, FLUSH_WAIT, FLUSH_SWEEP, FLUSH_DRAIN };
  response_kind_t: enum { RESPONSE, GRANT };

  request_t: record
    tile: tile_t;
    value: value_t;
    slot: slot_t;
  end;

  response_t: record
    kind: response_kind_t;
    slot: slot_t;
  end;

  descriptor_t: record
    valid: boolean;
    tile: tile_t;
    value: value_t;
  end;

  entry_t: record
    valid: boolean;
    dirty: boolean;
    tile: tile_t;
    value: value_t;
  end;

  partition_t: record
    credits: credit_t;
    open: boolean;
    tile: tile_t;
    outstanding: credit_t;
    oldest: slot_t;
  end;

  request_queue_t: record
    count: 0..CREDITS;
    item: array[slot_t] of request_t;
  end;

  -- a grant and every response fit, so the channel never fills
  response_queue_t: record
    count: 0..2*CREDITS;
    item: array[0..2*CREDITS-1] of response_t;
  end;

var
  state: table_state_t;
  flush: boolean;
  grants: array[part_t] of credit_t;
  partition: array[part_t] of partition_t;
  request: array[part_t] of request_queue_t;
  response: array[part_t] of response_queue_t;
  entry: entry_t;
  wcb: descriptor_t;
  fab: descriptor_t;
  memory: array[tile_t] of image_t;
  golden: array[tile_t] of image_t;

procedure clear_descriptor(var d: descriptor_t);
begin
  undefine d;
  d.valid := false;
end;

procedure push_response(p: part_t; kind: response_kind_t; slot: slot_t);
begin
  assert response[p].count < 2*CREDITS "response channel overflow";
  response[p].item[response[p].count].kind := kind;
  if kind = RESPONSE then
    response[p].item[response[p].count].slot := slot;
  end;
  response[p].count := response[p].count + 1;
end;

-- A victim for another line pushes the open line to the fabric register.
-- The table serves a request only while that register is free, so a
-- victim never has to wait.
procedure write_back(tile: tile_t; value: value_t);
begin
  if wcb.valid & wcb.tile != tile then
    assert !fab.valid "victim lost";
    fab := wcb;
  end;
  wcb.valid := true;
  wcb.tile := tile;
  wcb.value := value;
end;

function partition_idle(p: part_t): boolean;
begin
  return !partition[p].open & partition[p].outstanding = 0;
end;

-- one marked value at a time is enough, because values are only copied
function marked_present(): boolean;
begin
  for p: part_t do
    for i: slot_t do
      if i < request[p].count & request[p].item[i].value = 2 then
        return true;
      end;
    end;
  end;
  for t: tile_t do
    if memory[t] = 2 | golden[t] = 2 then
      return true;
    end;
  end;
  if entry.valid & entry.value = 2 then return true; end;
  if wcb.valid & wcb.value = 2 then return true; end;
  if fab.valid & fab.value = 2 then return true; end;
  return false;
end;

function grant_messages(p: part_t): 0..2*CREDITS;
var n: 0..2*CREDITS;
begin
  n := 0;
  for i: 0..2*CREDITS-1 do
    if i < response[p].count then
      if response[p].item[i].kind = GRANT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

startstate "core reset"
begin
  state := SWEEP;
  flush := false;
  for p: part_t do
    grants[p] := 0;
    undefine partition[p];
    partition[p].credits := 0;
    partition[p].open := false;
    partition[p].outstanding := 0;
    partition[p].oldest := 0;
    undefine request[p];
    request[p].count := 0;
    undefine response[p];
    response[p].count := 0;
  end;
  undefine entry;
  entry.valid := false;
  entry.dirty := false;
  clear_descriptor(wcb);
  clear_descriptor(fab);
  for t: tile_t do
    memory[t] := 0;
    golden[t] := 0;
  end;
end;

-- table: sweep, credits, updates
rule "sweep ends"
  state = SWEEP
==>
begin
  state := RUN;
  for p: part_t do
    grants[p] := CREDITS;
  end;
end;

ruleset p: part_t do
rule "grant a credit"
  grants[p] > 0
==>
begin
  push_response(p, GRANT, 0);
  grants[p] := grants[p] - 1;
end;
end;

ruleset p: part_t do
rule "serve an update"
  request[p].count > 0 & state != SWEEP & !fab.valid
==>
var
  r: request_t;
begin
  if state = FLUSH_SWEEP | state = FLUSH_DRAIN then
    error "update after the flush sweep started";
  end;
  r := request[p].item[0];
  for i: slot_t do
    if i + 1 < request[p].count then
      request[p].item[i] := request[p].item[i + 1];
    end;
  end;
  request[p].count := request[p].count - 1;
  undefine request[p].item[request[p].count];

  if entry.valid & entry.tile != r.tile & entry.dirty then
    assert golden[entry.tile] = entry.value "victim is not the latest value";
    write_back(entry.tile, entry.value);
  end;
  entry.valid := true;
  entry.dirty := true;
  entry.tile := r.tile;
  entry.value := r.value;
  golden[r.tile] := r.value;
  push_response(p, RESPONSE, r.slot);
end;
end;

rule "fabric takes a line"
  fab.valid
==>
begin
  memory[fab.tile] := fab.value;
  clear_descriptor(fab);
end;

-- flush barrier
rule "flush requested"
  state = RUN
==>
begin
  state := FLUSH_WAIT;
  flush := true;
end;

rule "every partition idle"
  state = FLUSH_WAIT & forall p: part_t do partition_idle(p) end
==>
begin
  state := FLUSH_SWEEP;
end;

rule "flush sweep"
  state = FLUSH_SWEEP & !fab.valid
==>
begin
  if entry.valid & entry.dirty then
    write_back(entry.tile, entry.value);
    entry.dirty := false;
  end;
  state := FLUSH_DRAIN;
end;

rule "buffer drains"
  state = FLUSH_DRAIN & wcb.valid & !fab.valid
==>
begin
  fab := wcb;
  clear_descriptor(wcb);
end;

rule "flush done"
  state = FLUSH_DRAIN & !wcb.valid & !fab.valid
==>
begin
  for t: tile_t do
    assert memory[t] = golden[t] "descriptor missing from memory at flush done";
  end;
  state := RUN;
  flush := false;
end;

-- partitions
ruleset p: part_t; t: tile_t do
rule "open a tile"
  !flush & !partition[p].open
==>
begin
  partition[p].open := true;
  partition[p].tile := t;
end;
end;

ruleset p: part_t; v: value_t do
rule "close and send the update"
  partition[p].open & partition[p].credits > 0 & (v = 1 | !marked_present())
==>
var
  slot: slot_t;
begin
  if state = SWEEP then
    error "update sent during the sweep";
  end;
  assert request[p].count < CREDITS "request queue overflow";
  slot := (partition[p].oldest + partition[p].outstanding) % CREDITS;
  request[p].item[request[p].count].tile := partition[p].tile;
  request[p].item[request[p].count].value := v;
  request[p].item[request[p].count].slot := slot;
  request[p].count := request[p].count + 1;
  partition[p].credits := partition[p].credits - 1;
  partition[p].outstanding := partition[p].outstanding + 1;
  partition[p].open := false;
  undefine partition[p].tile;
end;
end;

ruleset p: part_t do
rule "receive a response"
  response[p].count > 0
==>
var
  m: response_t;
begin
  m := response[p].item[0];
  for i: 0..2*CREDITS-1 do
    if i + 1 < response[p].count then
      response[p].item[i] := response[p].item[i + 1];
    end;
  end;
  response[p].count := response[p].count - 1;
  undefine response[p].item[response[p].count];

  if m.kind = RESPONSE then
    if partition[p].outstanding = 0 then
      error "response with no update outstanding";
    end;
    if m.slot != partition[p].oldest then
      error "response out of order";
    end;
    partition[p].outstanding := partition[p].outstanding - 1;
    partition[p].oldest := (partition[p].oldest + 1) % CREDITS;
  end;
  assert partition[p].credits < CREDITS "credit overflow";
  partition[p].credits := partition[p].credits + 1;
end;
end;

invariant "credits add up"
  forall p: part_t do
    state = SWEEP
    | partition[p].credits + partition[p].outstanding + grants[p] + grant_messages(p) = CREDITS
  end;

liveness "flush finishes" !flush;
liveness "partition 0 gets its responses" partition[0].outstanding = 0;
liveness "partition 1 gets its responses" partition[1].outstanding = 0;
