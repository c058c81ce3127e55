-- Coho-SCH record ownership at the level of messages between units

const
  BUCKETS : 3;
  CACHE_ENTRIES : 2;
  TAG_DEPTH : 2;
  QUANTUM : 1;
  LENGTH_MAX : 1;
  BACKLOG_MAX : 3;
  WEIGHT_MAX : 2;

  -- Lookups and guards of the design. Each is true in the design, and the
  -- make target turns each one off in turn to show the failure it prevents.
  PICK_UNOWNED_ONLY : true;
  LOOKUP_GRANT_STAGE : true;
  REGISTER_LOOKUP : true;
  PREFETCH_AFTER_UPDATE : true;

type
  Bucket : scalarset(BUCKETS);
  Entry : scalarset(CACHE_ENTRIES);
  Slot : 0..TAG_DEPTH-1;
  Bytes : 0..BACKLOG_MAX;
  Length : 1..LENGTH_MAX;
  Grant : 0..QUANTUM;
  Weight : 1..WEIGHT_MAX;

  NextState : enum { NEXT_WANTED, NEXT_BUSY, NEXT_SETTLED };
  ReadKind : enum { ACTIVATION, PREFETCH };
  TagKind : enum { TAG_RECORD, TAG_NEXT };

  BucketRecord : record
    bucket : Bucket;
    backlog : Bytes;
    grant : Grant;
    weight : Weight;
    next : Grant;
    next_state : NextState;
  end;

  FlowWord : record
    grant : Grant;
    weight : Weight;
  end;

  ReadMessage : record
    valid : boolean;
    kind : ReadKind;
    data : BucketRecord;
  end;

  TagMessage : record
    kind : TagKind;
    cancelled : boolean;
    data : BucketRecord;
  end;

  CacheEntry : record
    valid : boolean;
    data : BucketRecord;
  end;

var
  -- prefetch bitmaps
  active : array [Bucket] of boolean;
  owned : array [Bucket] of boolean;

  -- tables, as seen through the pending-write buffers
  flow_table : array [Bucket] of FlowWord;
  backlog_table : array [Bucket] of Bytes;

  -- enqueue path
  update_valid : array [Bucket] of boolean;
  update_length : array [Bucket] of Bytes;

  -- units holding records
  reads : array [Bucket] of ReadMessage;
  tag_count : 0..TAG_DEPTH;
  tag_queue : array [Slot] of TagMessage;
  cache : array [Entry] of CacheEntry;
  stage_valid : boolean;
  stage : BucketRecord;

  -- reference
  traffic_stopped : boolean;
  expected : array [Bucket] of Bytes;
  weight_written : array [Bucket] of Weight;


-- functions

function smaller(a : Bytes; b : Bytes) : Bytes;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function in_cache(b : Bucket) : boolean;
begin
  return exists e : Entry do cache[e].valid & cache[e].data.bucket = b end;
end;

function in_stage(b : Bucket) : boolean;
begin
  return stage_valid & stage.bucket = b;
end;

function owner_count(b : Bucket) : 0..8;
var count : 0..8;
begin
  count := 0;
  if in_stage(b) then
    count := count + 1;
  end;
  if reads[b].valid then
    count := count + 1;
  end;
  for e : Entry do
    if cache[e].valid & cache[e].data.bucket = b then
      count := count + 1;
    end;
  end;
  for s : Slot do
    if s < tag_count then
      if tag_queue[s].kind = TAG_RECORD & tag_queue[s].data.bucket = b then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Backlog of the owner's copy, found as the ownership lookup finds it.
function owner_backlog(b : Bucket) : Bytes;
begin
  if in_stage(b) then
    return stage.backlog;
  end;
  if reads[b].valid then
    return reads[b].data.backlog;
  end;
  for e : Entry do
    if cache[e].valid & cache[e].data.bucket = b then
      return cache[e].data.backlog;
    end;
  end;
  for s : Slot do
    if s < tag_count then
      if tag_queue[s].kind = TAG_RECORD & tag_queue[s].data.bucket = b then
        return tag_queue[s].data.backlog;
      end;
    end;
  end;
  error "no owner found";
end;

-- Ownership, bytes and weight of one bucket, from one pass over the units.
-- Every rule ends with this check, which costs less than separate invariants.
procedure check_bucket(b : Bucket);
var count : 0..8;
    backlog : Bytes;
    weight : Weight;
begin
  count := 0;
  if in_stage(b) then
    count := count + 1;
    backlog := stage.backlog;
    weight := stage.weight;
  end;
  if reads[b].valid then
    count := count + 1;
    backlog := reads[b].data.backlog;
    weight := reads[b].data.weight;
  end;
  for e : Entry do
    if cache[e].valid & cache[e].data.bucket = b then
      count := count + 1;
      backlog := cache[e].data.backlog;
      weight := cache[e].data.weight;
    end;
  end;
  for s : Slot do
    if s < tag_count then
      if tag_queue[s].kind = TAG_RECORD & tag_queue[s].data.bucket = b then
        count := count + 1;
        backlog := tag_queue[s].data.backlog;
        weight := tag_queue[s].data.weight;
      end;
    end;
  end;

  -- owners
  if !active[b] then
    if count != 0 | owned[b] then
      error "an idle bucket has an owner";
    end;
    if expected[b] != 0 | update_valid[b] then
      error "an idle bucket holds bytes";
    end;
    if flow_table[b].weight != weight_written[b] then
      error "the record's weight is not the last one written";
    end;
    return;
  end;
  if count > 1 | owned[b] != (count = 1) then
    error "an active record needs exactly one owner, and the owned bit must agree";
  end;

  -- table copy of an unowned bucket
  if !owned[b] then
    backlog := backlog_table[b];
    weight := flow_table[b].weight;
  end;

  -- bytes and weight
  if update_valid[b] then
    if expected[b] != backlog + update_length[b] then
      error "bytes enqueued differ from bytes granted plus backlog";
    end;
  elsif expected[b] != backlog then
    error "bytes enqueued differ from bytes granted plus backlog";
  end;
  if weight != weight_written[b] then
    error "the record's weight is not the last one written";
  end;
end;

procedure check_all();
begin
  for b : Bucket do
    check_bucket(b);
  end;

  for e : Entry do
    if cache[e].valid then
      if cache[e].data.grant > cache[e].data.backlog then
        error "a cached grant exceeds its backlog";
      end;
      if cache[e].data.next_state = NEXT_SETTLED then
        if cache[e].data.grant = 0
           | cache[e].data.grant + cache[e].data.next > cache[e].data.backlog then
          error "a settled entry has no grant, or grants beyond its backlog";
        end;
      end;
    end;
  end;
end;

function records_in_flight() : 0..8;
var count : 0..8;
begin
  count := tag_count;
  for b : Bucket do
    if reads[b].valid then
      count := count + 1;
    end;
  end;
  for e : Entry do
    if cache[e].valid then
      count := count + 1;
    end;
  end;
  if stage_valid then
    count := count + 1;
  end;
  return count;
end;

function cache_full() : boolean;
begin
  return forall e : Entry do cache[e].valid end;
end;

procedure check_weight(data : BucketRecord);
begin
  if data.weight != weight_written[data.bucket] then
    error "tag computation started with an old weight";
  end;
end;

procedure push_tag(kind : TagKind; data : BucketRecord);
begin
  assert tag_count < TAG_DEPTH "tag_update overflow";
  tag_queue[tag_count].kind := kind;
  tag_queue[tag_count].cancelled := false;
  tag_queue[tag_count].data := data;
  tag_count := tag_count + 1;
end;

procedure pop_tag();
begin
  for s : Slot do
    if s + 1 < tag_count then
      tag_queue[s] := tag_queue[s + 1];
    end;
  end;
  tag_count := tag_count - 1;
  undefine tag_queue[tag_count];
end;

-- A record goes back to the tables as an active bucket that nothing owns.
procedure write_back(data : BucketRecord);
var b : Bucket;
begin
  b := data.bucket;
  flow_table[b].grant := data.grant;
  flow_table[b].weight := data.weight;
  backlog_table[b] := data.backlog;
  owned[b] := false;
end;

-- Add the bytes of an enqueue to the copy that owns the backlog.
procedure add_bytes(b : Bucket; length : Length);
var done : boolean;
begin
  done := false;

  -- grant stage
  if LOOKUP_GRANT_STAGE & in_stage(b) then
    cover "enqueue meets the head in its pop cycle" true;
    stage.backlog := stage.backlog + length;
    done := true;
  end;

  -- cache CAM
  if !done then
    for e : Entry do
      if cache[e].valid & cache[e].data.bucket = b then
        cache[e].data.backlog := cache[e].data.backlog + length;
        if cache[e].data.next_state = NEXT_SETTLED & cache[e].data.next = 0 then
          cover "empty next grant of a cached bucket recomputed" true;
          cache[e].data.next_state := NEXT_WANTED;
          undefine cache[e].data.next;
        end;
        done := true;
      end;
    end;
  end;

  -- tag_update
  if !done then
    for s : Slot do
      if s < tag_count then
        if tag_queue[s].kind = TAG_RECORD & tag_queue[s].data.bucket = b then
          tag_queue[s].data.backlog := tag_queue[s].data.backlog + length;
          if tag_queue[s].data.next_state = NEXT_SETTLED & tag_queue[s].data.next = 0 then
            tag_queue[s].data.next_state := NEXT_WANTED;
            undefine tag_queue[s].data.next;
          end;
          done := true;
        end;
      end;
    end;
  end;

  -- reads in flight
  if !done & reads[b].valid then
    reads[b].data.backlog := reads[b].data.backlog + length;
    done := true;
  end;

  -- table resident
  if !done & active[b] then
    cover "enqueue to a table-resident bucket" true;
    if update_valid[b] then
      update_length[b] := update_length[b] + length;
    else
      update_valid[b] := true;
      update_length[b] := length;
    end;
    done := true;
  end;

  -- activation
  if !done then
    active[b] := true;
    owned[b] := true;
    reads[b].valid := true;
    reads[b].kind := ACTIVATION;
    reads[b].data.bucket := b;
    reads[b].data.backlog := length;
    reads[b].data.weight := flow_table[b].weight;
    undefine reads[b].data.grant;
    undefine reads[b].data.next;
    undefine reads[b].data.next_state;
    undefine flow_table[b];
  end;
end;


-- enqueue path

ruleset b : Bucket; length : Length do
  rule "enqueue"
    !traffic_stopped & expected[b] + length <= BACKLOG_MAX
  ==>
  begin
    expected[b] := expected[b] + length;
    add_bytes(b, length);
    check_all();
  end;
end;

-- The backlog read, add and write of a table-resident bucket.
ruleset b : Bucket do
  rule "backlog update"
    !stage_valid & update_valid[b]
  ==>
  begin
    if !active[b] | owned[b] then
      error "backlog update reached a row whose bucket the table does not hold";
    end;
    backlog_table[b] := backlog_table[b] + update_length[b];
    update_valid[b] := false;
    undefine update_length[b];
    check_all();
  end;
end;


-- prefetch

ruleset b : Bucket do
  rule "prefetch read"
    !stage_valid
    & active[b]
    & !reads[b].valid
    & (PICK_UNOWNED_ONLY ? !owned[b] : !in_cache(b))
    & (!PREFETCH_AFTER_UPDATE | !update_valid[b])
    & records_in_flight() < CACHE_ENTRIES
  ==>
  begin
    if isundefined(flow_table[b].weight) | isundefined(backlog_table[b]) then
      error "prefetch read a row whose record is owned elsewhere";
    end;
    owned[b] := true;
    reads[b].valid := true;
    cover "prefetch reads a record" true;
    reads[b].kind := PREFETCH;
    reads[b].data.bucket := b;
    reads[b].data.backlog := backlog_table[b];
    reads[b].data.grant := flow_table[b].grant;
    reads[b].data.weight := flow_table[b].weight;
    undefine reads[b].data.next;
    undefine reads[b].data.next_state;
    undefine flow_table[b];
    undefine backlog_table[b];
    check_all();
  end;
end;

-- A record read from the tables starts its tag computation.
ruleset b : Bucket do
  rule "read into tag_update"
    !stage_valid & reads[b].valid & tag_count < TAG_DEPTH
  ==>
  var data : BucketRecord;
  begin
    data := reads[b].data;
    check_weight(data);
    if reads[b].kind = ACTIVATION | data.grant = 0 then
      data.grant := smaller(data.backlog, QUANTUM);
    end;
    data.next := smaller(data.backlog - data.grant, QUANTUM);
    data.next_state := NEXT_SETTLED;
    push_tag(TAG_RECORD, data);
    reads[b].valid := false;
    undefine reads[b].kind;
    undefine reads[b].data;
    check_all();
  end;
end;


-- tag_update output

rule "next grant into cache"
  !stage_valid & tag_count > 0 & tag_queue[0].kind = TAG_NEXT
==>
var found : boolean;
begin
  found := false;
  if !tag_queue[0].cancelled then
    for e : Entry do
      if cache[e].valid
         & cache[e].data.bucket = tag_queue[0].data.bucket
         & cache[e].data.next_state = NEXT_BUSY then
        if cache[e].data.grant = 0 then
          cache[e].data.grant := cache[e].data.next;
          cache[e].data.next_state := NEXT_WANTED;
          undefine cache[e].data.next;
        else
          cache[e].data.next_state := NEXT_SETTLED;
        end;
        found := true;
      end;
    end;
    if !found then
      error "next grant result found no cache entry waiting for it";
    end;
  end;
  pop_tag();
  check_all();
end;

rule "record into free entry"
  !stage_valid & tag_count > 0 & tag_queue[0].kind = TAG_RECORD & !cache_full()
==>
var placed : boolean;
begin
  if in_cache(tag_queue[0].data.bucket) then
    error "cache took a second copy of a bucket";
  end;
  placed := false;
  for e : Entry do
    if !placed & !cache[e].valid then
      cache[e].valid := true;
      cache[e].data := tag_queue[0].data;
      placed := true;
    end;
  end;
  pop_tag();
  check_all();
end;

-- The model does not hold tags, so a full cache may either turn the new
-- record away or displace any entry as its tail.
rule "record not admitted"
  !stage_valid & tag_count > 0 & tag_queue[0].kind = TAG_RECORD & cache_full()
==>
begin
  if in_cache(tag_queue[0].data.bucket) then
    error "cache met a second copy of a bucket";
  end;
  cover "record not admitted" true;
  write_back(tag_queue[0].data);
  pop_tag();
  check_all();
end;

ruleset tail : Entry do
  rule "record displaces tail"
    !stage_valid & tag_count > 0 & tag_queue[0].kind = TAG_RECORD & cache_full()
  ==>
  var victim : Bucket;
  begin
    if in_cache(tag_queue[0].data.bucket) then
      error "cache met a second copy of a bucket";
    end;
    victim := cache[tail].data.bucket;

    -- A next grant still in tag_update for the victim is cancelled, so that
    -- its result is never applied to a later copy of the bucket.
    for s : Slot do
      if s < tag_count then
        if tag_queue[s].kind = TAG_NEXT & tag_queue[s].data.bucket = victim then
          cover "displacement cancels a next grant" true;
          tag_queue[s].cancelled := true;
        end;
      end;
    end;

    write_back(cache[tail].data);
    cache[tail].data := tag_queue[0].data;
    pop_tag();
    check_all();
  end;
end;


-- cache next-grant requests

ruleset e : Entry do
  rule "cache settles empty next"
    !stage_valid & cache[e].valid & cache[e].data.next_state = NEXT_WANTED
    & cache[e].data.grant > 0 & cache[e].data.backlog = cache[e].data.grant
  ==>
  begin
    cache[e].data.next := 0;
    cache[e].data.next_state := NEXT_SETTLED;
    check_all();
  end;

  rule "cache requests next"
    !stage_valid & cache[e].valid & cache[e].data.next_state = NEXT_WANTED
    & (cache[e].data.grant = 0 | cache[e].data.backlog > cache[e].data.grant)
    & tag_count < TAG_DEPTH
  ==>
  begin
    check_weight(cache[e].data);
    cache[e].data.next := smaller(cache[e].data.backlog - cache[e].data.grant, QUANTUM);
    cache[e].data.next_state := NEXT_BUSY;
    push_tag(TAG_NEXT, cache[e].data);
    check_all();
  end;
end;


-- grant stage

-- The pop and the emptied test share one cycle. They are split here so
-- that the lookups of that same cycle fall between them.
ruleset e : Entry do
  rule "pop head"
    !stage_valid & cache[e].valid & cache[e].data.next_state = NEXT_SETTLED
  ==>
  var b : Bucket;
  begin
    b := cache[e].data.bucket;
    if cache[e].data.grant = 0 then
      error "grant of zero bytes";
    end;
    if cache[e].data.grant > expected[b] then
      error "grant larger than the bytes queued";
    end;
    expected[b] := expected[b] - cache[e].data.grant;
    stage := cache[e].data;
    stage.backlog := stage.backlog - stage.grant;
    stage_valid := true;
    cache[e].valid := false;
    undefine cache[e].data;
    check_all();
  end;
end;

rule "emptied test"
  stage_valid
==>
var b : Bucket;
    remaining : Bytes;
    placed : boolean;
begin
  b := stage.bucket;

  if stage.backlog = 0 then
    if expected[b] != 0 then
      error "grant marked empty while bytes are queued";
    end;
    flow_table[b].weight := stage.weight;
    undefine flow_table[b].grant;
    undefine backlog_table[b];
    active[b] := false;
    owned[b] := false;
  else
    -- returning head, with the next grant that it carried
    stage.grant := stage.next;
    remaining := stage.backlog - stage.grant;
    if stage.grant = 0 then
      cover "head with an empty next grant kept active" true;
      stage.next_state := NEXT_WANTED;
      undefine stage.next;
    elsif remaining >= QUANTUM then
      cover "cache computes the next grant in the pop cycle" true;
      check_weight(stage);
      stage.next := QUANTUM;
      stage.next_state := NEXT_SETTLED;
    elsif remaining = 0 then
      stage.next := 0;
      stage.next_state := NEXT_SETTLED;
    else
      stage.next_state := NEXT_WANTED;
      undefine stage.next;
    end;
    placed := false;
    for e : Entry do
      if !placed & !cache[e].valid then
        cache[e].valid := true;
        cache[e].data := stage;
        placed := true;
      end;
    end;
    assert placed "returning head found no free entry";
  end;

  stage_valid := false;
  undefine stage;
  check_all();
end;


-- register bus

ruleset b : Bucket; weight : Weight do
  rule "WEIGHT write"
    !traffic_stopped
  ==>
  var done : boolean;
  begin
    done := false;
    if REGISTER_LOOKUP & owned[b] then
      if in_stage(b) then
        cover "WEIGHT write to the grant stage" true;
        stage.weight := weight;
        done := true;
      end;
      if !done & reads[b].valid then
        cover "WEIGHT write to a read in flight" true;
        reads[b].data.weight := weight;
        done := true;
      end;
      for e : Entry do
        if !done & cache[e].valid & cache[e].data.bucket = b then
          cover "WEIGHT write to the cache" true;
          cache[e].data.weight := weight;
          done := true;
        end;
      end;
      for s : Slot do
        if !done & s < tag_count then
          if tag_queue[s].kind = TAG_RECORD & tag_queue[s].data.bucket = b then
            cover "WEIGHT write to tag_update" true;
            tag_queue[s].data.weight := weight;
            done := true;
          end;
        end;
      end;
    end;
    if !done then
      flow_table[b].weight := weight;
    end;
    weight_written[b] := weight;
    check_all();
  end;
end;

ruleset b : Bucket do
  rule "BACKLOG read"
    !traffic_stopped & !update_valid[b]
  ==>
  var value : Bytes;
  begin
    if !active[b] then
      value := 0;
    elsif REGISTER_LOOKUP & owned[b] & owner_count(b) = 1 then
      value := owner_backlog(b);
    elsif isundefined(backlog_table[b]) then
      error "BACKLOG read a row whose record is owned elsewhere";
    else
      value := backlog_table[b];
    end;
    if value != expected[b] then
      error "BACKLOG read differs from bytes enqueued less bytes granted";
    end;
  end;
end;


-- Deadlock check. Traffic may stop in any state, and from there every
-- backlog must drain by the units' own steps.
rule "traffic stops"
  !traffic_stopped
==>
begin
  traffic_stopped := true;
end;


startstate "reset"
begin
  traffic_stopped := false;
  for b : Bucket do
    active[b] := false;
    owned[b] := false;
    flow_table[b].weight := 1;
    undefine flow_table[b].grant;
    undefine backlog_table[b];
    update_valid[b] := false;
    undefine update_length[b];
    reads[b].valid := false;
    undefine reads[b].kind;
    undefine reads[b].data;
    expected[b] := 0;
    weight_written[b] := 1;
  end;
  tag_count := 0;
  undefine tag_queue;
  for e : Entry do
    cache[e].valid := false;
    undefine cache[e].data;
  end;
  stage_valid := false;
  undefine stage;
end;


-- properties

liveness "every backlog drains once traffic stops"
  traffic_stopped & forall b : Bucket do !active[b] end & tag_count = 0 & !stage_valid;
