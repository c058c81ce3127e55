-- Coho-SCH partition pipeline, one rule firing per clock edge

const
  CACHE_ENTRIES : 1;
  TAG_STAGES : 3;
  BUFFER_DEPTH : 2;
  ROUND_TRIP : 2;
  READY_MARK : 1;
  BACKLOG_MAX : 3;
  VERSIONS : 3;
  SLOT_PERIOD : 3;

  -- Bypasses of the design. Each is true in the design, and the make target
  -- turns each one off in turn to show the failure it prevents.
  FORWARD_SAME_EDGE : true;
  ADD_BEFORE_EMPTIED_TEST : true;

type
  -- Both buckets sit on one flow-state bank and one backlog macro, in rows
  -- 0 and 1, so every read and write of the model meets on one macro.
  Bucket : 0..1;
  Bytes : 0..BACKLOG_MAX;
  Version : 0..VERSIONS-1;
  Stage : 1..TAG_STAGES;
  Entry : 0..CACHE_ENTRIES-1;
  Position : 0..BUFFER_DEPTH-1;
  Count : 0..BUFFER_DEPTH;
  Delay : 1..ROUND_TRIP;
  ReadKind : enum { ACTIVATION, PREFETCH };

  -- A record held by a unit. The flow-state word is reduced to a version
  -- that every write-back advances, so a stale read shows.
  Copy : record
    valid : boolean;
    bucket : Bucket;
    backlog : Bytes;
    version : Version;
  end;

  -- Macro output register, unknown after a read and a write of one row on
  -- one edge.
  FlowOutput : record
    unknown : boolean;
    version : Version;
  end;

  BacklogOutput : record
    unknown : boolean;
    backlog : Bytes;
  end;

  ReadSlot : record
    valid : boolean;
    kind : ReadKind;
    bucket : Bucket;
    added : Bytes;
    flow : FlowOutput;
    backlog : BacklogOutput;
  end;

  UpdateSlot : record
    valid : boolean;
    bucket : Bucket;
    added : Bytes;
    backlog : BacklogOutput;
  end;

  FlowWrite : record
    valid : boolean;
    row : Bucket;
    version : Version;
  end;

  BacklogWrite : record
    valid : boolean;
    row : Bucket;
    backlog : Bytes;
  end;

  FlowBuffer : record
    count : Count;
    entries : array [Position] of FlowWrite;
  end;

  BacklogBuffer : record
    count : Count;
    entries : array [Position] of BacklogWrite;
  end;

var
  -- macros and pending-write buffers
  flow_memory : array [Bucket] of Version;
  backlog_memory : array [Bucket] of Bytes;
  flow_buffer : FlowBuffer;
  backlog_buffer : BacklogBuffer;
  flow_last_write : FlowWrite;
  backlog_last_write : BacklogWrite;

  -- bitmaps
  active : array [Bucket] of boolean;
  owned : array [Bucket] of boolean;

  -- pipeline
  read_slot : ReadSlot;
  update_slot : UpdateSlot;
  tag_update : array [Stage] of Copy;
  cache : array [Entry] of Copy;

  -- enq_ready as the partition drives it, then as it reaches the event source
  ready_line : array [Delay] of boolean;

  -- cycles until the register bus may take the macros' write ports again
  slot_wait : 0..SLOT_PERIOD-1;

  -- reference
  traffic_stopped : boolean;
  expected : array [Bucket] of Bytes;
  flow_version : array [Bucket] of Version;


-- functions

function next_version(v : Version) : Version;
begin
  return (v + 1) % VERSIONS;
end;

function free_entries(count : Count) : Count;
begin
  return BUFFER_DEPTH - count;
end;

function buffers_below_mark() : boolean;
begin
  return free_entries(flow_buffer.count) < READY_MARK
         | free_entries(backlog_buffer.count) < READY_MARK;
end;

-- Newest backlog in the tables for a row: the youngest pending write, else
-- the macro.
function backlog_view(row : Bucket) : Bytes;
var value : Bytes;
begin
  if !isundefined(backlog_memory[row]) then
    value := backlog_memory[row];
  end;
  for p : Position do
    if p < backlog_buffer.count then
      if backlog_buffer.entries[p].row = row then
        value := backlog_buffer.entries[p].backlog;
      end;
    end;
  end;
  return value;
end;

-- Forward for a read sampled on the last edge: pending writes first, then
-- the write that the macro took on that edge, then the macro output.
function forward_flow(row : Bucket; output : FlowOutput) : FlowOutput;
var result : FlowOutput;
begin
  result := output;
  if FORWARD_SAME_EDGE & flow_last_write.valid & flow_last_write.row = row then
    result.unknown := false;
    result.version := flow_last_write.version;
  end;
  for p : Position do
    if p < flow_buffer.count then
      if flow_buffer.entries[p].row = row then
        result.unknown := false;
        result.version := flow_buffer.entries[p].version;
      end;
    end;
  end;
  return result;
end;

function forward_backlog(row : Bucket; output : BacklogOutput) : BacklogOutput;
var result : BacklogOutput;
begin
  result := output;
  if FORWARD_SAME_EDGE & backlog_last_write.valid & backlog_last_write.row = row then
    result.unknown := false;
    result.backlog := backlog_last_write.backlog;
  end;
  for p : Position do
    if p < backlog_buffer.count then
      if backlog_buffer.entries[p].row = row then
        result.unknown := false;
        result.backlog := backlog_buffer.entries[p].backlog;
      end;
    end;
  end;
  return result;
end;

procedure push_flow(row : Bucket; version : Version);
begin
  if flow_buffer.count = BUFFER_DEPTH then
    error "flow-state pending-write buffer overflow";
  end;
  flow_buffer.entries[flow_buffer.count].valid := true;
  flow_buffer.entries[flow_buffer.count].row := row;
  flow_buffer.entries[flow_buffer.count].version := version;
  flow_buffer.count := flow_buffer.count + 1;
end;

procedure push_backlog(row : Bucket; backlog : Bytes);
begin
  if backlog_buffer.count = BUFFER_DEPTH then
    error "backlog pending-write buffer overflow";
  end;
  backlog_buffer.entries[backlog_buffer.count].valid := true;
  backlog_buffer.entries[backlog_buffer.count].row := row;
  backlog_buffer.entries[backlog_buffer.count].backlog := backlog;
  backlog_buffer.count := backlog_buffer.count + 1;
end;

-- A record returns to the tables. Its owned bit clears as the write-back
-- enters the pending-write buffers.
procedure write_back(copy : Copy; with_backlog : boolean);
var version : Version;
begin
  version := next_version(copy.version);
  push_flow(copy.bucket, version);
  flow_version[copy.bucket] := version;
  if with_backlog then
    push_backlog(copy.bucket, copy.backlog);
  end;
  owned[copy.bucket] := false;
end;

function records_in_flight() : 0..8;
var count : 0..8;
begin
  count := 0;
  if read_slot.valid then
    count := count + 1;
  end;
  for s : Stage do
    if tag_update[s].valid then
      count := count + 1;
    end;
  end;
  for e : Entry do
    if cache[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;


-- properties, checked after every edge

procedure check_bucket(b : Bucket);
var count : 0..8;
    held : Bytes;
begin
  count := 0;
  held := 0;
  if read_slot.valid & read_slot.bucket = b then
    count := count + 1;
    if read_slot.kind = ACTIVATION then
      held := read_slot.added;
    else
      held := backlog_view(b) + read_slot.added;
    end;
  end;
  for s : Stage do
    if tag_update[s].valid & tag_update[s].bucket = b then
      count := count + 1;
      held := tag_update[s].backlog;
    end;
  end;
  for e : Entry do
    if cache[e].valid & cache[e].bucket = b then
      count := count + 1;
      held := cache[e].backlog;
    end;
  end;

  if !active[b] then
    if count != 0 | owned[b] then
      error "an idle bucket has an owner";
    end;
    if expected[b] != 0 then
      error "an idle bucket holds bytes";
    end;
    return;
  end;
  if count > 1 | owned[b] != (count = 1) then
    error "an active record needs exactly one owner, and the owned bit must agree";
  end;
  if !owned[b] then
    held := backlog_view(b);
    if update_slot.valid & update_slot.bucket = b then
      held := held + update_slot.added;
    end;
  end;
  if held != expected[b] then
    error "bytes enqueued differ from bytes granted plus backlog";
  end;
end;

procedure check_all();
begin
  for b : Bucket do
    check_bucket(b);
  end;
end;


-- One clock edge. The inputs are this cycle's event at the partition's
-- lookup, whether the grant stage may pop (credit), whether a record that
-- meets a full cache displaces the tail (the model holds no tags), and the
-- bucket that the prefetch offers.
procedure clock(event_valid : boolean; event_bucket : Bucket;
                pop_allowed : boolean; displace : boolean;
                prefetch_valid : boolean; prefetch_bucket : Bucket;
                register_slot : boolean);
var
  event_read : boolean;
  new_read : ReadSlot;
  new_update : UpdateSlot;
  arriving : Copy;
  incoming : Copy;
  flow_result : FlowOutput;
  backlog_result : BacklogOutput;
  placed : boolean;
  head_add : Bytes;
  update_value : Bytes;
  remaining : Bytes;
  flow_drain : FlowWrite;
  backlog_drain : BacklogWrite;
  b : Bucket;
  done : boolean;
begin
  new_read.valid := false;
  new_update.valid := false;
  event_read := false;
  head_add := 0;

  -- enqueue lookup
  if event_valid then
    b := event_bucket;
    expected[b] := expected[b] + 1;
    done := false;
    for e : Entry do
      if cache[e].valid & cache[e].bucket = b then
        if e = 0 then
          head_add := 1;
        end;
        if ADD_BEFORE_EMPTIED_TEST | e != 0 | !pop_allowed then
          cache[e].backlog := cache[e].backlog + 1;
        end;
        done := true;
      end;
    end;
    for s : Stage do
      if !done & tag_update[s].valid & tag_update[s].bucket = b then
        tag_update[s].backlog := tag_update[s].backlog + 1;
        done := true;
      end;
    end;
    if !done & read_slot.valid & read_slot.bucket = b then
      read_slot.added := read_slot.added + 1;
      done := true;
    end;
    if !done & active[b] then
      new_update.valid := true;
      new_update.bucket := b;
      new_update.added := 1;
      event_read := true;
      done := true;
    end;
    if !done then
      new_read.valid := true;
      new_read.kind := ACTIVATION;
      new_read.bucket := b;
      new_read.added := 1;
      event_read := true;
    end;
  end;

  -- prefetch picker, which yields both macros to an enqueue read
  if prefetch_valid & !new_read.valid & !event_read
     & active[prefetch_bucket] & !owned[prefetch_bucket]
     & !(update_slot.valid & update_slot.bucket = prefetch_bucket)
     & records_in_flight() < CACHE_ENTRIES
     & !buffers_below_mark() then
    cover "prefetch read" true;
    new_read.valid := true;
    new_read.kind := PREFETCH;
    new_read.bucket := prefetch_bucket;
    new_read.added := 0;
  end;

  -- read data, bank mux and forward
  arriving.valid := false;
  if read_slot.valid then
    b := read_slot.bucket;
    flow_result := forward_flow(b, read_slot.flow);
    if flow_result.unknown then
      error "flow-state read returned unknown data";
    end;
    if flow_result.version != flow_version[b] then
      error "flow-state read returned an old record";
    end;
    arriving.valid := true;
    arriving.bucket := b;
    arriving.version := flow_result.version;
    if read_slot.kind = ACTIVATION then
      arriving.backlog := read_slot.added;
    else
      backlog_result := forward_backlog(b, read_slot.backlog);
      if backlog_result.unknown then
        error "backlog read returned unknown data";
      end;
      arriving.backlog := backlog_result.backlog + read_slot.added;
    end;
  end;

  -- backlog update: add
  if update_slot.valid then
    backlog_result := forward_backlog(update_slot.bucket, update_slot.backlog);
    if backlog_result.unknown then
      error "backlog read returned unknown data";
    end;
    update_value := backlog_result.backlog + update_slot.added;
  end;

  -- Each macro takes the oldest pending write on this edge. Writes that
  -- enter the buffers on this edge drain on a later one.
  flow_drain.valid := false;
  undefine flow_drain.row;
  undefine flow_drain.version;
  if flow_buffer.count > 0 & !register_slot then
    flow_drain := flow_buffer.entries[0];
    for p : Position do
      if p + 1 < flow_buffer.count then
        flow_buffer.entries[p] := flow_buffer.entries[p + 1];
      end;
    end;
    flow_buffer.count := flow_buffer.count - 1;
    undefine flow_buffer.entries[flow_buffer.count];
  end;
  backlog_drain.valid := false;
  undefine backlog_drain.row;
  undefine backlog_drain.backlog;
  if backlog_buffer.count > 0 & !register_slot then
    backlog_drain := backlog_buffer.entries[0];
    for p : Position do
      if p + 1 < backlog_buffer.count then
        backlog_buffer.entries[p] := backlog_buffer.entries[p + 1];
      end;
    end;
    backlog_buffer.count := backlog_buffer.count - 1;
    undefine backlog_buffer.entries[backlog_buffer.count];
  end;

  -- backlog update: write
  if update_slot.valid then
    push_backlog(update_slot.bucket, update_value);
  end;

  -- pop and emptied test
  if pop_allowed & cache[0].valid then
    b := cache[0].bucket;
    expected[b] := expected[b] - 1;
    remaining := cache[0].backlog - 1;
    if head_add > 0 then
      cover "enqueue meets the head in its pop cycle" true;
    end;
    if remaining = 0 then
      write_back(cache[0], false);
      active[b] := false;
      cache[0].valid := false;
      undefine cache[0].bucket;
      undefine cache[0].backlog;
      undefine cache[0].version;
    else
      cache[0].backlog := remaining;
    end;
  end;

  -- cache insert, displacement
  incoming := tag_update[TAG_STAGES];
  if incoming.valid then
    placed := false;
    for e : Entry do
      if !placed & !cache[e].valid then
        cache[e] := incoming;
        placed := true;
      end;
    end;
    if !placed then
      if displace then
        cover "record displaces the tail" true;
        write_back(cache[CACHE_ENTRIES - 1], true);
        cache[CACHE_ENTRIES - 1] := incoming;
      else
        cover "record not admitted" true;
        write_back(incoming, true);
      end;
    end;
  end;

  -- tag_update shift
  for s : Stage do
    if s > 1 then
      tag_update[TAG_STAGES - s + 2] := tag_update[TAG_STAGES - s + 1];
    end;
  end;
  tag_update[1] := arriving;
  if !arriving.valid then
    undefine tag_update[1].bucket;
    undefine tag_update[1].backlog;
    undefine tag_update[1].version;
  end;

  -- new reads sampled on this edge, unknown where the drain hits their row
  if new_read.valid then
    b := new_read.bucket;
    owned[b] := true;
    active[b] := true;
    if flow_drain.valid & flow_drain.row = b then
      cover "flow read sampled on the edge of a write to its row" true;
      new_read.flow.unknown := true;
      undefine new_read.flow.version;
    else
      new_read.flow.unknown := false;
      new_read.flow.version := flow_memory[b];
    end;
    if new_read.kind = PREFETCH then
      if backlog_drain.valid & backlog_drain.row = b then
        cover "prefetch backlog read sampled on the edge of a write to its row" true;
        new_read.backlog.unknown := true;
        undefine new_read.backlog.backlog;
      elsif isundefined(backlog_memory[b]) then
        new_read.backlog.unknown := true;
        undefine new_read.backlog.backlog;
      else
        new_read.backlog.unknown := false;
        new_read.backlog.backlog := backlog_memory[b];
      end;
    else
      undefine new_read.backlog;
    end;
  else
    undefine new_read;
    new_read.valid := false;
  end;
  read_slot := new_read;

  if new_update.valid then
    b := new_update.bucket;
    if backlog_drain.valid & backlog_drain.row = b then
      cover "update read sampled on the edge of a write to its row" true;
      new_update.backlog.unknown := true;
      undefine new_update.backlog.backlog;
    elsif isundefined(backlog_memory[b]) then
      new_update.backlog.unknown := true;
      undefine new_update.backlog.backlog;
    else
      new_update.backlog.unknown := false;
      new_update.backlog.backlog := backlog_memory[b];
    end;
  else
    undefine new_update;
    new_update.valid := false;
  end;
  update_slot := new_update;

  -- macro writes
  if flow_drain.valid then
    flow_memory[flow_drain.row] := flow_drain.version;
  end;
  flow_last_write := flow_drain;
  if backlog_drain.valid then
    backlog_memory[backlog_drain.row] := backlog_drain.backlog;
  end;
  backlog_last_write := backlog_drain;

  if free_entries(backlog_buffer.count) = 0 | free_entries(flow_buffer.count) = 0 then
    cover "a pending-write buffer fills" true;
  end;

  -- enq_ready round trip
  for d : Delay do
    if d > 1 then
      ready_line[ROUND_TRIP - d + 2] := ready_line[ROUND_TRIP - d + 1];
    end;
  end;
  ready_line[1] := !buffers_below_mark();

  if register_slot then
    slot_wait := SLOT_PERIOD - 1;
  elsif slot_wait > 0 then
    slot_wait := slot_wait - 1;
  end;

  check_all();
end;


ruleset event_valid : boolean; event_bucket : Bucket;
        pop_allowed : boolean; displace : boolean;
        prefetch_valid : boolean; prefetch_bucket : Bucket;
        register_slot : boolean do
  rule "clock"
    (!event_valid | (!traffic_stopped & ready_line[ROUND_TRIP]
                     & expected[event_bucket] < BACKLOG_MAX))
    & (event_valid | event_bucket = 0)
    & (prefetch_valid | prefetch_bucket = 0)
    & (tag_update[TAG_STAGES].valid | !displace)
    & (!register_slot | (slot_wait = 0 & !traffic_stopped))
  ==>
  begin
    clock(event_valid, event_bucket, pop_allowed, displace,
          prefetch_valid, prefetch_bucket, register_slot);
  end;
end;

-- Deadlock check. Traffic may stop in any state, and from there every
-- backlog must drain with the units' own steps.
rule "traffic stops"
  !traffic_stopped
==>
begin
  traffic_stopped := true;
end;


startstate "reset"
begin
  for b : Bucket do
    flow_memory[b] := 0;
    undefine backlog_memory[b];
    active[b] := false;
    owned[b] := false;
    expected[b] := 0;
    flow_version[b] := 0;
  end;
  flow_buffer.count := 0;
  undefine flow_buffer.entries;
  backlog_buffer.count := 0;
  undefine backlog_buffer.entries;
  undefine flow_last_write;
  flow_last_write.valid := false;
  undefine backlog_last_write;
  backlog_last_write.valid := false;
  undefine read_slot;
  read_slot.valid := false;
  undefine update_slot;
  update_slot.valid := false;
  for s : Stage do
    undefine tag_update[s];
    tag_update[s].valid := false;
  end;
  for e : Entry do
    undefine cache[e];
    cache[e].valid := false;
  end;
  for d : Delay do
    ready_line[d] := true;
  end;
  slot_wait := 0;
  traffic_stopped := false;
end;


liveness "every backlog drains once traffic stops"
  traffic_stopped
  & forall b : Bucket do !active[b] end
  & flow_buffer.count = 0 & backlog_buffer.count = 0;
