const
  WAYS: 2;
  HAZARDS: 2;
  QUEUE: 2;
  RECORDS: 3;
  AHEAD: 1;
  FIFO: 6;
  FIFO_ROOM: 5;
  WAIT_LIMIT: 2;
  RELEASE_STALL: 2;
  RELEASE_HOLD: 7;
  ITEMS: 14;
  DRAIN_LIMIT: 8;
  RELEASE_BOUND: 7;

type
  conn_t: scalarset(2);
  engine_t: scalarset(2);
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  hazard_t: 0..HAZARDS-1;
  hazard_or_none_t: 0..HAZARDS;
  kind_t: enum { ACK, FIN };
  entry_state_t: enum { FREE, OPEN, CLOSING };
  action_t: enum { FORWARD, DROP };
  command_t: enum { NO_COMMAND, MAP_SWAP };

  entry_t: record
    state: entry_state_t;
    tag: conn_t;
    engine: engine_t;
  end;

  word_t: array [way_t] of entry_t;

  lookup_t: record
    valid: boolean;
    conn: conn_t;
    kind: kind_t;
    engine: engine_t;
    word: word_t;
    match: array [hazard_t] of boolean;
  end;

  decision_t: record
    valid: boolean;
    conn: conn_t;
    action: action_t;
    engine: engine_t;
  end;

  park_record_t: record
    conn: conn_t;
    engine: engine_t;
    entry: hazard_t;
  end;

  hazard_entry_t: record
    valid: boolean;
    owner: conn_t;
    written: boolean;
    parked: 0..RECORDS;
  end;

  queue_entry_t: record
    valid: boolean;
    written: boolean;
    word: word_t;
  end;

  newest_t: record
    valid: boolean;
    word: word_t;
  end;

  map_t: array [conn_t] of engine_t;
  queue_t: array [0..QUEUE-1] of queue_entry_t;
  hazard_set_t: array [hazard_t] of hazard_entry_t;
  ring_t: array [0..RECORDS-1] of park_record_t;
  fifo_t: array [0..FIFO-1] of decision_t;

  snapshot_t: record
    shared_tag: boolean;
    map: map_t;
    bank: word_t;
    queue: queue_t;
    queue_count: 0..QUEUE;
    queue_wait: 0..WAIT_LIMIT;
    newest: newest_t;
    hazard: hazard_set_t;
    newest_entry: hazard_or_none_t;
    ring: ring_t;
    ring_count: 0..RECORDS;
    ahead: 0..AHEAD;
    release_wait: 0..RELEASE_HOLD;
    stage3: lookup_t;
    stage4: lookup_t;
    stage5: lookup_t;
    stage6: decision_t;
    fifo: fifo_t;
    fifo_count: 0..FIFO;
    output: decision_t;
    table: word_t;
    outstanding: 0..ITEMS;
    release_age: 0..RELEASE_BOUND;
  end;

var
  shared_tag: boolean;
  map: map_t;

  -- bank word of the bucket and the write queue
  bank: word_t;
  queue: queue_t;
  queue_count: 0..QUEUE;
  queue_wait: 0..WAIT_LIMIT;
  newest: newest_t;

  -- hazard set and park ring
  hazard: hazard_set_t;
  newest_entry: hazard_or_none_t;
  ring: ring_t;
  ring_count: 0..RECORDS;
  ahead: 0..AHEAD;
  release_wait: 0..RELEASE_HOLD;

  -- pipeline registers
  stage3: lookup_t;
  stage4: lookup_t;
  stage5: lookup_t;
  stage6: decision_t;
  fifo: fifo_t;
  fifo_count: 0..FIFO;
  output: decision_t;

  -- reference state of the checks
  table: word_t;
  outstanding: 0..ITEMS;
  release_age: 0..RELEASE_BOUND;

function same_tag(a: conn_t; b: conn_t): boolean;
begin
  return shared_tag | a = b;
end;

function other(c: conn_t): conn_t;
begin
  for o: conn_t do
    if o != c then return o; end;
  end;
  error "two connections";
end;

function find_way(w: word_t; c: conn_t): way_or_none_t;
begin
  for i: way_t do
    if w[i].state != FREE & w[i].tag = c then return i; end;
  end;
  return WAYS;
end;

function one_entry(w: word_t): boolean;
var n: 0..WAYS;
begin
  for c: conn_t do
    n := 0;
    for i: way_t do
      if w[i].state != FREE & w[i].tag = c then n := n + 1; end;
    end;
    if n > 1 then return false; end;
  end;
  return true;
end;

function lookups_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage3.valid then n := n + 1; end;
  if stage4.valid then n := n + 1; end;
  if stage5.valid then n := n + 1; end;
  return n;
end;

function acks_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage3.valid & stage3.kind = ACK then n := n + 1; end;
  if stage4.valid & stage4.kind = ACK then n := n + 1; end;
  if stage5.valid & stage5.kind = ACK then n := n + 1; end;
  return n;
end;

function free_entries(): 0..HAZARDS;
var n: 0..HAZARDS;
begin
  n := 0;
  for h: hazard_t do
    if !hazard[h].valid then n := n + 1; end;
  end;
  return n;
end;

function items(): 0..ITEMS;
var n: 0..ITEMS;
begin
  n := lookups_in_flight() + fifo_count + ring_count;
  if stage6.valid then n := n + 1; end;
  if output.valid then n := n + 1; end;
  return n;
end;

function records_on(h: hazard_t): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for i: 0..RECORDS-1 do
    if i < ring_count & ring[i].entry = h then n := n + 1; end;
  end;
  return n;
end;

function parked_of(c: conn_t): boolean;
begin
  return exists i: 0..RECORDS-1 do i < ring_count & ring[i].conn = c end;
end;

-- room for the decisions of S3 to S6 and the offered descriptor, bubbles included
function fifo_room(): boolean;
begin
  return fifo_count <= FIFO - FIFO_ROOM;
end;

-- ingress credit rule: hazard entries, park records and queue words by the
-- claims in flight, the FIFO by stage slots like the design's threshold
function ready_for(k: kind_t): boolean;
var acks: 0..4;
begin
  if queue_wait = WAIT_LIMIT then return false; end;
  if release_wait = RELEASE_STALL | release_wait = RELEASE_HOLD then return false; end;
  acks := acks_in_flight();
  if k = ACK then acks := acks + 1; end;
  if free_entries() < acks then return false; end;
  if RECORDS - ring_count < lookups_in_flight() + 1 then return false; end;
  if !fifo_room() then return false; end;
  if QUEUE - queue_count < 1 then return false; end;
  return true;
end;

procedure push_fifo(d: decision_t);
begin
  assert fifo_count < FIFO "decision FIFO overflow";
  fifo[fifo_count] := d;
  fifo_count := fifo_count + 1;
end;

procedure pop_fifo();
begin
  for i: 0..FIFO-2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO-1];
  fifo_count := fifo_count - 1;
end;

procedure pop_ring();
begin
  for i: 0..RECORDS-2 do
    ring[i] := ring[i + 1];
  end;
  undefine ring[RECORDS-1];
  ring_count := ring_count - 1;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_decision(var d: decision_t);
begin
  undefine d;
  d.valid := false;
end;

procedure initial_map();
var n: 0..2; i: 0..2;
begin
  n := 0;
  for c: conn_t do
    i := 0;
    for e: engine_t do
      if i = n then map[c] := e; end;
      i := i + 1;
    end;
    n := n + 1;
  end;
end;

procedure cycle(accept: boolean; c: conn_t; k: kind_t; ready: boolean; command: command_t);
var
  merged: word_t;
  built: word_t;
  way: way_or_none_t;
  usable: way_or_none_t;
  write: boolean;
  install: boolean;
  decided: decision_t;
  park: boolean;
  park_entry: hazard_or_none_t;
  allocate: hazard_or_none_t;
  freeing: array [hazard_t] of boolean;
  kept_before: boolean;
  pending_before: boolean;
  bank_written: boolean;
  taken: boolean;
  output_free: boolean;
  releasable: boolean;
  released: boolean;
  released_entry: hazard_t;
  incoming: decision_t;
  next3: lookup_t;
  next5: lookup_t;
  old_map: map_t;
begin
  -- S6: merge of the newest write, decision, table write, park, allocation
  write := false;
  install := false;
  park := false;
  park_entry := HAZARDS;
  allocate := HAZARDS;
  clear_decision(decided);
  undefine built;
  if stage5.valid then
    merged := stage5.word;
    if newest.valid then merged := newest.word; end;
    assert merged = table "lookup does not see the table as earlier descriptors left it";
    built := merged;
    way := find_way(merged, stage5.conn);
    decided.valid := true;
    decided.conn := stage5.conn;
    if way < WAYS then
      decided.action := FORWARD;
      decided.engine := merged[way].engine;
      if stage5.kind = FIN then built[way].state := CLOSING; end;
      write := true;
    elsif stage5.kind = ACK then
      usable := WAYS;
      for i: way_t do
        if usable = WAYS & merged[i].state != OPEN then usable := i; end;
      end;
      assert usable < WAYS "validated connection finds a full bucket";
      built[usable].state := OPEN;
      built[usable].tag := stage5.conn;
      built[usable].engine := stage5.engine;
      write := true;
      install := true;
      decided.action := FORWARD;
      decided.engine := stage5.engine;
      cover "install finds the other connection only through the S6 merge"
        find_way(stage5.word, other(stage5.conn)) = WAYS & find_way(merged, other(stage5.conn)) < WAYS;
    else
      decided.action := DROP;
      cover "drop leaves ahead of a parked decision of its own connection" parked_of(stage5.conn);
    end;

    if decided.action = FORWARD then
      assert decided.engine = built[find_way(built, stage5.conn)].engine
        "forward leaves for an engine other than its connection's entry";
      for h: hazard_t do
        if park_entry = HAZARDS & hazard[h].valid
           & (stage5.match[h] | (newest_entry = h & same_tag(hazard[h].owner, stage5.conn))) then
          park_entry := h;
        end;
      end;
      park := park_entry < HAZARDS;
      cover "S5 match dropped in S6 because its entry was freed"
        !park & exists h: hazard_t do stage5.match[h] & !hazard[h].valid end;
    end;

    if install then
      for h: hazard_t do
        if allocate = HAZARDS & !hazard[h].valid then allocate := h; end;
      end;
      assert allocate < HAZARDS "hazard set overflow";
    end;

    if write then
      cover "FIN write built while a lookup holds the bank and a word is pending"
        stage5.kind = FIN & accept & exists i: 0..QUEUE-1 do i < queue_count & !queue[i].written end;
      cover "writes of both connections in consecutive cycles"
        newest.valid & find_way(stage5.word, other(stage5.conn)) != find_way(merged, other(stage5.conn));
    end;
  end;

  if park then
    cover "park on a written entry that no record holds"
      hazard[park_entry].written & hazard[park_entry].parked = 0;
    cover "alias parks on the other connection's entry"
      hazard[park_entry].owner != stage5.conn;
    cover "park on the entry allocated in the previous cycle"
      newest_entry = park_entry & !stage5.match[park_entry];
  end;

  -- hazard entries freed at the end of this cycle
  for h: hazard_t do
    freeing[h] := hazard[h].valid & hazard[h].written & hazard[h].parked = 0
                  & !(park & park_entry = h);
  end;

  -- S7: output register, decision FIFO, release
  taken := output.valid & ready;
  if taken then
    assert outstanding > 0 "decision delivered twice";
    outstanding := outstanding - 1;
  end;
  output_free := !output.valid | taken;
  released := false;
  releasable := ring_count > 0;
  if releasable then
    assert hazard[ring[0].entry].valid "park record waits on a freed hazard entry";
    releasable := hazard[ring[0].entry].written;
  end;
  -- a release takes a cycle in which S6 has no decision, behind what the FIFO holds
  incoming := stage6;
  if !stage6.valid & fifo_room() & releasable & ahead > 0 then
    released_entry := ring[0].entry;
    incoming.valid := true;
    incoming.conn := ring[0].conn;
    incoming.action := FORWARD;
    incoming.engine := ring[0].engine;
    pop_ring();
    ahead := ahead - 1;
    released := true;
    cover "release and park in one cycle" park;
    cover "release behind a FIFO backlog" fifo_count > 0;
  end;
  if fifo_count > 0 then
    if output_free then
      output := fifo[0];
      pop_fifo();
    end;
    if incoming.valid then push_fifo(incoming); end;
  elsif incoming.valid then
    if output_free then
      output := incoming;
    else
      push_fifo(incoming);
    end;
  elsif output_free then
    clear_decision(output);
  end;

  -- one stall cycle at RELEASE_STALL, then held from RELEASE_HOLD until the release
  if releasable & !released then
    if release_wait < RELEASE_HOLD then release_wait := release_wait + 1; end;
  else
    release_wait := 0;
  end;

  -- bounded progress: cycles with the output ready while the oldest record waits
  if releasable & !released then
    if ready then
      assert release_age + 1 < RELEASE_BOUND "release starved";
      release_age := release_age + 1;
    end;
  else
    release_age := 0;
  end;
  cover "release stall" release_wait = RELEASE_STALL;
  cover "release hold" release_wait = RELEASE_HOLD;

  -- an unparked forward must not pass a parked decision of its connection
  if decided.valid & decided.action = FORWARD & !park then
    assert !parked_of(decided.conn) "decision overtakes a parked decision of its connection";
  end;

  -- table write in a cycle in which no lookup reads the bank
  bank_written := false;
  kept_before := queue_count > 0 & queue[0].written;
  pending_before := queue_count > 0 & !queue[0].written;
  if !accept & pending_before then
    bank := queue[0].word;
    queue[0].written := true;
    bank_written := true;
  end;

  -- S5: forwarding of the queued or kept word, hazard compare
  next5 := stage4;
  if stage4.valid then
    if queue_count > 0 then next5.word := queue[0].word; end;
    for h: hazard_t do
      next5.match[h] := hazard[h].valid & same_tag(hazard[h].owner, stage4.conn);
    end;
  end;

  -- S3: bank and map read
  clear_lookup(next3);
  if accept then
    next3.valid := true;
    next3.conn := c;
    next3.kind := k;
    if k = ACK then next3.engine := map[c]; end;
    next3.word := bank;
  end;

  -- write queue: the new word replaces the word of its bucket, a kept word is freed
  if write then
    queue[0].valid := true;
    queue[0].word := built;
    queue[0].written := false;
    queue_count := 1;
  elsif kept_before then
    undefine queue[0];
    queue[0].valid := false;
    queue_count := 0;
  end;
  if pending_before & !bank_written then
    if queue_wait < WAIT_LIMIT then queue_wait := queue_wait + 1; end;
  else
    queue_wait := 0;
  end;
  cover "write starvation stall" queue_wait = WAIT_LIMIT;

  -- hazard set
  for h: hazard_t do
    if bank_written & hazard[h].valid then hazard[h].written := true; end;
    if released & released_entry = h then hazard[h].parked := hazard[h].parked - 1; end;
    if park & park_entry = h then hazard[h].parked := hazard[h].parked + 1; end;
    if freeing[h] then
      undefine hazard[h];
      hazard[h].valid := false;
    end;
  end;
  if allocate < HAZARDS then
    hazard[allocate].valid := true;
    hazard[allocate].owner := stage5.conn;
    hazard[allocate].written := false;
    hazard[allocate].parked := 0;
  end;
  newest_entry := allocate;

  -- park ring: a park takes the store's port, a read fills the read-ahead otherwise
  if park then
    assert ring_count < RECORDS "park ring overflow";
    ring[ring_count].conn := stage5.conn;
    ring[ring_count].engine := decided.engine;
    ring[ring_count].entry := park_entry;
    ring_count := ring_count + 1;
    clear_decision(decided);
  elsif ahead < ring_count & ahead < AHEAD then
    ahead := ahead + 1;
  end;

  -- pipeline advance
  stage6 := decided;
  stage5 := next5;
  stage4 := stage3;
  stage3 := next3;
  if accept then outstanding := outstanding + 1; end;
  if write then
    newest.valid := true;
    newest.word := built;
    table := built;
  else
    undefine newest;
    newest.valid := false;
  end;

  -- commands take effect at the end of the cycle
  old_map := map;
  if command = MAP_SWAP then
    for i: conn_t do
      for e: engine_t do
        if e != old_map[i] then map[i] := e; end;
      end;
    end;
  end;
end;

procedure save(var s: snapshot_t);
begin
  s.shared_tag := shared_tag;
  s.map := map;
  s.bank := bank;
  s.queue := queue;
  s.queue_count := queue_count;
  s.queue_wait := queue_wait;
  s.newest := newest;
  s.hazard := hazard;
  s.newest_entry := newest_entry;
  s.ring := ring;
  s.ring_count := ring_count;
  s.ahead := ahead;
  s.release_wait := release_wait;
  s.stage3 := stage3;
  s.stage4 := stage4;
  s.stage5 := stage5;
  s.stage6 := stage6;
  s.fifo := fifo;
  s.fifo_count := fifo_count;
  s.output := output;
  s.table := table;
  s.outstanding := outstanding;
  s.release_age := release_age;
end;

procedure restore(s: snapshot_t);
begin
  shared_tag := s.shared_tag;
  map := s.map;
  bank := s.bank;
  queue := s.queue;
  queue_count := s.queue_count;
  queue_wait := s.queue_wait;
  newest := s.newest;
  hazard := s.hazard;
  newest_entry := s.newest_entry;
  ring := s.ring;
  ring_count := s.ring_count;
  ahead := s.ahead;
  release_wait := s.release_wait;
  stage3 := s.stage3;
  stage4 := s.stage4;
  stage5 := s.stage5;
  stage6 := s.stage6;
  fifo := s.fifo;
  fifo_count := s.fifo_count;
  output := s.output;
  table := s.table;
  outstanding := s.outstanding;
  release_age := s.release_age;
end;

procedure reset(tags_shared: boolean);
begin
  shared_tag := tags_shared;
  initial_map();
  for i: way_t do
    undefine bank[i];
    bank[i].state := FREE;
  end;
  table := bank;
  undefine queue;
  for i: 0..QUEUE-1 do queue[i].valid := false; end;
  queue_count := 0;
  queue_wait := 0;
  undefine newest;
  newest.valid := false;
  undefine hazard;
  for h: hazard_t do hazard[h].valid := false; end;
  newest_entry := HAZARDS;
  undefine ring;
  ring_count := 0;
  ahead := 0;
  release_wait := 0;
  clear_lookup(stage3);
  clear_lookup(stage4);
  clear_lookup(stage5);
  clear_decision(stage6);
  undefine fifo;
  fifo_count := 0;
  clear_decision(output);
  outstanding := 0;
  release_age := 0;
end;

startstate "distinct hazard tags"
begin
  reset(false);
end;

startstate "one hazard tag for both connections"
begin
  reset(true);
end;

ruleset c: conn_t; k: kind_t; ready: boolean; command: command_t do
  rule "descriptor"
    ready_for(k)
  ==>
  begin
    cycle(true, c, k, ready, command);
  end;
end;

ruleset ready: boolean; command: command_t do
  rule "no descriptor"
    true
  ==>
  var any: conn_t;
  begin
    for o: conn_t do any := o; end;
    cycle(false, any, ACK, ready, command);
  end;
end;

-- bounded progress: with no new descriptor and the output ready, everything leaves
rule "drain"
  outstanding > 0
==>
var
  saved: snapshot_t;
  any: conn_t;
  cycles: 0..DRAIN_LIMIT;
begin
  save(saved);
  for o: conn_t do any := o; end;
  cycles := 0;
  while outstanding > 0 & cycles < DRAIN_LIMIT do
    cycle(false, any, ACK, true, NO_COMMAND);
    cycles := cycles + 1;
  end;
  assert outstanding = 0 "decisions held after DRAIN_LIMIT idle cycles";
  restore(saved);
end;

invariant "one entry per connection"
  one_entry(bank) & one_entry(table) & (queue_count = 0 | one_entry(queue[0].word));

invariant "write queue holds one word a bucket"
  queue_count <= 1;

invariant "bank holds the table once the queue is empty"
  queue_count > 0 | bank = table;

invariant "park record waits on a held entry of its hazard tag"
  forall i: 0..RECORDS-1 do
    i >= ring_count
    | (hazard[ring[i].entry].valid & same_tag(hazard[ring[i].entry].owner, ring[i].conn))
  end;

invariant "park counts match the records"
  forall h: hazard_t do
    !hazard[h].valid | hazard[h].parked = records_on(h)
  end;

invariant "no lost or repeated decision"
  outstanding = items();
