const
  NETWORK: 3;
  REPLIES: 2;
  SENDS: 3;
  LAST_SLOT: 3;
  LAST_SECRET: 3;

type
  engine_t: 0..1;
  slot_t: 0..LAST_SLOT;
  secret_t: 0..LAST_SECRET;
  send_t: 0..SENDS;
  kind_t: enum { SYN, ACK, DATA, FIN, RST };
  client_state_t: enum { CLOSED, SYN_SENT, ESTABLISHED, FIN_SENT, DONE };
  entry_state_t: enum { ABSENT, OPEN, CLOSING };
  engine_state_t: enum { IDLE, HELD, CLOSING_HELD, RESET };
  others_t: enum { EMPTY, SHARED, FULL };

  cookie_t: record
    slot: slot_t;
    secret: secret_t;
  end;

  message_t: record
    valid: boolean;
    kind: kind_t;
    cookie: cookie_t;
  end;

var
  -- client
  client: client_state_t;
  cookie: cookie_t;
  syns: 0..2;
  sends: send_t;
  network: array [0..NETWORK-1] of message_t;
  replies: array [0..REPLIES-1] of message_t;

  -- block
  entry: entry_state_t;
  entry_engine: engine_t;
  others: others_t;
  overflow: boolean;
  slot: slot_t;
  key: array [0..1] of secret_t;
  staged: secret_t;
  armed: boolean;
  next_secret: 0..LAST_SECRET+1;
  active_map: engine_t;
  shadow_map: engine_t;

  -- engines
  engine: array [engine_t] of engine_state_t;
  steered_to: array [engine_t] of boolean;

function network_free(): boolean;
begin
  return exists i: 0..NETWORK-1 do !network[i].valid end;
end;

procedure send(k: kind_t);
var done: boolean;
begin
  done := false;
  for i: 0..NETWORK-1 do
    if !done & !network[i].valid then
      network[i].valid := true;
      network[i].kind := k;
      if k = ACK | k = DATA then network[i].cookie := cookie; end;
      done := true;
    end;
  end;
  assert done "network full";
  if k != SYN then sends := sends + 1; end;
end;

function cookie_valid(c: cookie_t): boolean;
begin
  if c.slot != slot & c.slot + 1 != slot then return false; end;
  return key[c.slot % 2] = c.secret;
end;

procedure reply_syn_ack();
var done: boolean;
begin
  done := false;
  for i: 0..REPLIES-1 do
    if !done & !replies[i].valid then
      replies[i].valid := true;
      replies[i].cookie.slot := slot;
      replies[i].cookie.secret := key[slot % 2];
      done := true;
    end;
  end;
  assert done "SYN-ACK has no room";
end;

-- an engine takes a forwarded packet of the connection
procedure forward(e: engine_t; k: kind_t; installed: boolean);
begin
  if installed then
    assert engine[e] != HELD "install at an engine that holds the connection";
    assert forall o: engine_t do engine[o] != HELD end "connection installed at a second engine";
    cover "install after an RST of the same connection" engine[e] = RESET;
    cover "install after a FIN at another engine"
      exists o: engine_t do o != e & engine[o] = CLOSING_HELD end;
    cover "install at another engine than an earlier steer" exists o: engine_t do o != e & steered_to[o] end;
    engine[e] := HELD;
  else
    assert engine[e] = HELD | engine[e] = CLOSING_HELD "packet at an engine that does not hold the connection";
  end;
  if k = FIN then engine[e] := CLOSING_HELD; end;
  if k = RST then engine[e] := RESET; end;
end;

procedure steer(e: engine_t);
begin
  steered_to[e] := true;
end;

-- decision rules for a TCP descriptor of the connection
procedure decide(m: message_t);
var valid: boolean;
begin
  if entry != ABSENT then
    forward(entry_engine, m.kind, false);
    if m.kind = RST then
      entry := ABSENT;
      undefine entry_engine;
    elsif m.kind = FIN & entry = OPEN then
      entry := CLOSING;
    end;
  elsif m.kind = SYN then
    reply_syn_ack();
  elsif m.kind = ACK | m.kind = DATA then
    valid := cookie_valid(m.cookie);
    assert valid = (m.cookie.slot + 1 >= slot) "cookie check disagrees with its slot";
    if !valid then
      if overflow then steer(active_map); end;
    elsif others != FULL then
      if others = EMPTY then overflow := false; end;
      entry := OPEN;
      entry_engine := active_map;
      forward(active_map, m.kind, true);
      cover "connection installed by a data packet" m.kind = DATA;
    else
      overflow := true;
      steer(active_map);
    end;
  elsif overflow then
    steer(active_map);
  end;
end;

startstate
begin
  client := CLOSED;
  undefine cookie;
  syns := 0;
  sends := 0;
  undefine network;
  for i: 0..NETWORK-1 do network[i].valid := false; end;
  undefine replies;
  for i: 0..REPLIES-1 do replies[i].valid := false; end;
  entry := ABSENT;
  undefine entry_engine;
  others := EMPTY;
  overflow := false;
  slot := 0;
  key[0] := 0;
  key[1] := 1;
  undefine staged;
  armed := false;
  next_secret := 2;
  active_map := 0;
  shadow_map := 1;
  for e: engine_t do
    engine[e] := IDLE;
    steered_to[e] := false;
  end;
end;

-- client
rule "client sends SYN"
  client = CLOSED & network_free()
==>
begin
  send(SYN);
  syns := 1;
  client := SYN_SENT;
end;

rule "client repeats SYN"
  client = SYN_SENT & syns = 1 & network_free()
==>
begin
  send(SYN);
  syns := 2;
end;

ruleset i: 0..REPLIES-1 do
  rule "client takes SYN-ACK"
    replies[i].valid
  ==>
  begin
    assert client != CLOSED "SYN-ACK without a SYN";
    if client = SYN_SENT then
      cookie := replies[i].cookie;
      client := ESTABLISHED;
    end;
    undefine replies[i];
    replies[i].valid := false;
  end;
end;

rule "client sends cookie ACK"
  client = ESTABLISHED & sends = 0 & network_free()
==>
begin
  send(ACK);
end;

rule "client sends data"
  client = ESTABLISHED & sends > 0 & sends < SENDS & network_free()
==>
begin
  send(DATA);
end;

rule "client sends FIN"
  client = ESTABLISHED & sends > 0 & sends < SENDS & network_free()
==>
begin
  send(FIN);
  client := FIN_SENT;
end;

rule "client sends RST"
  (client = ESTABLISHED | client = FIN_SENT) & sends > 0 & sends < SENDS & network_free()
==>
begin
  send(RST);
  client := DONE;
end;

-- block, in any arrival order
ruleset i: 0..NETWORK-1 do
  rule "block decides a descriptor"
    network[i].valid
  ==>
  begin
    decide(network[i]);
    undefine network[i];
    network[i].valid := false;
  end;
end;

-- control port
ruleset e: engine_t do
  rule "MAP_WRITE"
    shadow_map != e
  ==>
  begin
    shadow_map := e;
  end;
end;

rule "MAP_SWAP"
  active_map != shadow_map
==>
var old: engine_t;
begin
  old := active_map;
  active_map := shadow_map;
  shadow_map := old;
end;

rule "KEY_STAGE"
  next_secret <= LAST_SECRET
==>
begin
  staged := next_secret;
  next_secret := next_secret + 1;
  armed := true;
end;

rule "SLOT_ADVANCE"
  slot < LAST_SLOT
==>
begin
  slot := slot + 1;
  if armed then
    key[slot % 2] := staged;
    armed := false;
    undefine staged;
  end;
end;

-- other connections of the bucket
ruleset o: others_t do
  rule "other connections change the bucket"
    others != o
  ==>
  begin
    others := o;
  end;
end;

-- another connection installs over the closing entry
rule "closing way taken by another connection"
  entry = CLOSING
==>
begin
  entry := ABSENT;
  undefine entry_engine;
end;

invariant "one engine holds the connection"
  forall a: engine_t do forall b: engine_t do
    a = b | engine[a] != HELD | engine[b] != HELD
  end end;

invariant "the table names the engine that holds the connection"
  entry = ABSENT | engine[entry_engine] = HELD | engine[entry_engine] = CLOSING_HELD;

liveness "every message is decided"
  forall i: 0..NETWORK-1 do !network[i].valid end
  & forall i: 0..REPLIES-1 do !replies[i].valid end;
