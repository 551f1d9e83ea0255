const
  SEQ_MOD: 4;
  WINDOW: 2;
  VLS: 2;
  BUFFER: 1;
  CREDIT_MOD: 2;
  PAYLOAD_MOD: 3;
  FAULT_LIMIT: 2;
  BLOCK: 0;

  -- design review variants, both false in the design
  STALE_REPLAY_HEADER: false;
  NAK_SENT_AT_BUILD: false;

type
  Side: 0..1;
  Seq: 0..SEQ_MOD-1;
  Vl: scalarset(VLS);
  Units: 0..CREDIT_MOD-1;
  Payload: 0..PAYLOAD_MOD-1;
  Kind: enum { CTRL, DATA };
  Fate: enum { GOOD, CORRUPTED, LOST };

  -- ghost ages: how far the source counter has moved past the carried value
  AckAge: 0..WINDOW+1;
  CreditAge: 0..BUFFER+1;

  Header: record
    nak: boolean;
    ack: Seq;
    ack_age: AckAge;
    credit_vl: Vl;
    credit_units: Units;
    credit_age: CreditAge;
  end;

  Flit: record
    kind: Kind;
    seq: Seq;
    vl: Vl;
    payload: Payload;
    header: Header;
  end;

  Entry: record
    vl: Vl;
    payload: Payload;
    header: Header;
  end;

  Node: record
    next_seq: Seq;
    acked: Seq;
    acked_age: AckAge;
    replaying: boolean;
    replay_seq: Seq;
    replay: array [Seq] of Entry;
    stage_full: boolean;
    stage: Flit;
    credit: array [Vl] of 0..BUFFER;
    peer_units: array [Vl] of Units;
    peer_units_age: array [Vl] of CreditAge;
    next_payload: Payload;
    credit_vl: Vl;

    expected: Seq;
    nak_req: boolean;
    nak_gap: boolean;
    rx_count: array [Vl] of 0..BUFFER;
    units: array [Vl] of Units;

    -- ghost
    delivered: Payload;
    discarded: boolean;
    nak_open: boolean;
    nak_written: boolean;
  end;

var
  node: array [Side] of Node;
  faults: 0..FAULT_LIMIT;

function Peer(e: Side): Side;
begin
  return 1 - e;
end;

function Forward(base: Seq; target: Seq): Seq;
begin
  return (target + SEQ_MOD - base) % SEQ_MOD;
end;

function Unacked(e: Side): Seq;
begin
  return Forward(node[e].acked, (node[e].next_seq + SEQ_MOD - 1) % SEQ_MOD);
end;

function RxAck(e: Side): Seq;
begin
  return (node[e].expected + SEQ_MOD - 1) % SEQ_MOD;
end;

function Stale(e: Side): boolean;
begin
  return STALE_REPLAY_HEADER & e = BLOCK;
end;

-- replay buffer

procedure Tidy(e: Side);
var first: Seq;
begin
  -- a replay keeps reading entries that an ack has passed, as the sram still holds them
  first := (node[e].acked + 1) % SEQ_MOD;
  if node[e].replaying then
    if Forward(node[e].replay_seq, node[e].next_seq) > Forward(first, node[e].next_seq) then
      first := node[e].replay_seq;
    end;
  end;
  for s: Seq do
    if Forward(s, node[e].next_seq) = 0 | Forward(s, node[e].next_seq) > Forward(first, node[e].next_seq) then
      undefine node[e].replay[s];
    end;
  end;
end;

procedure StartReplay(e: Side; first: Seq);
begin
  node[e].stage_full := false;
  undefine node[e].stage;
  node[e].replaying := first != node[e].next_seq;
  if node[e].replaying then
    node[e].replay_seq := first;
  else
    undefine node[e].replay_seq;
  end;
  Tidy(e);
end;

-- ghost ages of the headers e has built and not yet delivered

procedure AgeHeader(var h: Header; ack: boolean; vl: Vl);
begin
  if !isundefined(h.ack) then
    if ack then
      if h.ack_age < WINDOW+1 then h.ack_age := h.ack_age + 1; end;
    elsif h.credit_vl = vl then
      if h.credit_age < BUFFER+1 then h.credit_age := h.credit_age + 1; end;
    end;
  end;
end;

procedure AgeHeaders(e: Side; ack: boolean; vl: Vl);
begin
  if node[e].stage_full then
    AgeHeader(node[e].stage.header, ack, vl);
  end;
  if Stale(e) then
    for s: Seq do
      AgeHeader(node[e].replay[s].header, ack, vl);
    end;
  end;
end;

-- header stage

procedure BuildHeader(e: Side; var h: Header);
begin
  h.nak := node[e].nak_req;
  h.ack := RxAck(e);
  h.ack_age := 0;
  h.credit_vl := node[e].credit_vl;
  h.credit_units := node[e].units[node[e].credit_vl];
  h.credit_age := 0;
  for v: Vl do
    if v != h.credit_vl then
      node[e].credit_vl := v;
    end;
  end;

  if NAK_SENT_AT_BUILD & h.nak then
    node[e].nak_req := false;
    node[e].nak_gap := true;
  end;
end;

procedure RequestNak(e: Side);
begin
  node[e].discarded := true;
  if !node[e].nak_gap then
    if !node[e].nak_req then
      node[e].nak_open := true;
    end;
    node[e].nak_req := true;
  end;
end;

-- receive side

procedure AcceptHeader(e: Side; h: Header);
var
  span: Seq;
  moved: 0..SEQ_MOD+CREDIT_MOD;
  accept: boolean;
begin
  span := Unacked(e);
  moved := Forward(node[e].acked, h.ack);
  if h.nak then
    accept := moved <= span;
    assert "nak window disagrees with true order" accept = (h.ack_age <= node[e].acked_age);
    if accept then
      node[e].acked := h.ack;
      node[e].acked_age := h.ack_age;
      StartReplay(e, (h.ack + 1) % SEQ_MOD);
    end;
  else
    accept := moved >= 1 & moved <= span;
    assert "ack window disagrees with true order" accept = (h.ack_age < node[e].acked_age);
    if accept then
      node[e].acked := h.ack;
      node[e].acked_age := h.ack_age;
      Tidy(e);
    end;
  end;

  moved := (h.credit_units + CREDIT_MOD - node[e].peer_units[h.credit_vl]) % CREDIT_MOD;
  accept := moved >= 1 & moved <= BUFFER;
  assert "credit window disagrees with true order" accept = (h.credit_age < node[e].peer_units_age[h.credit_vl]);
  if accept then
    assert "credit above buffer size" node[e].credit[h.credit_vl] + moved <= BUFFER;
    node[e].credit[h.credit_vl] := node[e].credit[h.credit_vl] + moved;
    node[e].peer_units[h.credit_vl] := h.credit_units;
    node[e].peer_units_age[h.credit_vl] := h.credit_age;
  end;
end;

procedure AcceptData(e: Side; f: Flit);
var distance: Seq;
begin
  distance := Forward(node[e].expected, f.seq);
  if distance = 0 then
    assert "credit overrun" node[e].rx_count[f.vl] < BUFFER;
    assert "delivery out of order or repeated" f.payload = node[e].delivered;
    node[e].rx_count[f.vl] := node[e].rx_count[f.vl] + 1;
    node[e].expected := (node[e].expected + 1) % SEQ_MOD;
    node[e].delivered := (node[e].delivered + 1) % PAYLOAD_MOD;
    node[e].nak_gap := false;
    node[e].discarded := false;
    node[e].nak_written := false;

    AgeHeaders(e, true, f.vl);
    assert "ack lag above window" node[Peer(e)].acked_age < WINDOW+1;
    node[Peer(e)].acked_age := node[Peer(e)].acked_age + 1;
  elsif distance <= WINDOW - 1 then
    RequestNak(e);
  else
    assert "sequence number outside both windows" distance >= SEQ_MOD - WINDOW;
  end;
end;

procedure Arrive(e: Side; f: Flit; fate: Fate);
begin
  if fate = GOOD then
    AcceptHeader(e, f.header);
    if f.kind = DATA then
      AcceptData(e, f);
    end;
  else
    faults := faults + 1;
    if fate = CORRUPTED then
      RequestNak(e);
    end;
  end;
end;

-- the transmit fifo write, where a nak counts as sent

procedure WriteFlit(e: Side; fate: Fate);
var f: Flit;
begin
  if node[e].stage.header.nak then
    assert "nak flag without a pending nak" node[e].nak_open;
    node[e].nak_open := false;
    node[e].nak_written := true;
    if !NAK_SENT_AT_BUILD then
      node[e].nak_req := false;
      node[e].nak_gap := true;
    end;
  end;
  f := node[e].stage;
  node[e].stage_full := false;
  undefine node[e].stage;
  Arrive(Peer(e), f, fate);
end;

-- only the block has header and crc stages between the build and the lanes
procedure Built(e: Side; fate: Fate);
begin
  node[e].stage_full := true;
  if e != BLOCK then
    WriteFlit(e, fate);
  end;
end;

function FateAllowed(e: Side; fate: Fate): boolean;
begin
  if e = BLOCK then
    return fate = GOOD;
  end;
  return fate = GOOD | faults < FAULT_LIMIT;
end;

-- counters are only ever compared with others of their own kind, so every state
-- is rotated to put acked, delivered and peer_units at a fixed origin

procedure ShiftAck(var h: Header; shift: Seq);
begin
  if !isundefined(h.ack) then
    h.ack := (h.ack + shift) % SEQ_MOD;
  end;
end;

procedure ShiftCredit(var h: Header; vl: Vl; shift: Units);
begin
  if !isundefined(h.ack) then
    if h.credit_vl = vl then
      h.credit_units := (h.credit_units + shift) % CREDIT_MOD;
    end;
  end;
end;

procedure ShiftSeq(x: Side; shift: Seq);
var
  moved: array [Seq] of Entry;
  y: Side;
begin
  y := Peer(x);
  node[x].next_seq := (node[x].next_seq + shift) % SEQ_MOD;
  node[x].acked := (node[x].acked + shift) % SEQ_MOD;
  if node[x].replaying then
    node[x].replay_seq := (node[x].replay_seq + shift) % SEQ_MOD;
  end;
  for s: Seq do
    moved[(s + shift) % SEQ_MOD] := node[x].replay[s];
  end;
  node[x].replay := moved;
  if node[x].stage_full & node[x].stage.kind = DATA then
    node[x].stage.seq := (node[x].stage.seq + shift) % SEQ_MOD;
  end;

  node[y].expected := (node[y].expected + shift) % SEQ_MOD;
  if node[y].stage_full then
    ShiftAck(node[y].stage.header, shift);
  end;
  if Stale(y) then
    for s: Seq do
      ShiftAck(node[y].replay[s].header, shift);
    end;
  end;
end;

procedure ShiftPayload(x: Side; shift: Payload);
var y: Side;
begin
  y := Peer(x);
  node[x].next_payload := (node[x].next_payload + shift) % PAYLOAD_MOD;
  for s: Seq do
    if !isundefined(node[x].replay[s].payload) then
      node[x].replay[s].payload := (node[x].replay[s].payload + shift) % PAYLOAD_MOD;
    end;
  end;
  if node[x].stage_full & node[x].stage.kind = DATA then
    node[x].stage.payload := (node[x].stage.payload + shift) % PAYLOAD_MOD;
  end;
  node[y].delivered := (node[y].delivered + shift) % PAYLOAD_MOD;
end;

procedure ShiftUnits(x: Side; vl: Vl; shift: Units);
var y: Side;
begin
  y := Peer(x);
  node[x].peer_units[vl] := (node[x].peer_units[vl] + shift) % CREDIT_MOD;
  node[y].units[vl] := (node[y].units[vl] + shift) % CREDIT_MOD;
  if node[y].stage_full then
    ShiftCredit(node[y].stage.header, vl, shift);
  end;
  if Stale(y) then
    for s: Seq do
      ShiftCredit(node[y].replay[s].header, vl, shift);
    end;
  end;
end;

procedure Normalize();
begin
  for x: Side do
    if node[x].acked != SEQ_MOD - 1 then
      ShiftSeq(x, (SEQ_MOD - (node[x].acked + 1) % SEQ_MOD) % SEQ_MOD);
    end;
    if node[Peer(x)].delivered != 0 then
      ShiftPayload(x, (PAYLOAD_MOD - node[Peer(x)].delivered) % PAYLOAD_MOD);
    end;
    for v: Vl do
      if node[x].peer_units[v] != 0 then
        ShiftUnits(x, v, (CREDIT_MOD - node[x].peer_units[v]) % CREDIT_MOD);
      end;
    end;
  end;
end;

ruleset first: Vl do
  startstate
  begin
    undefine node;
    faults := 0;
    for e: Side do
      node[e].next_seq := 0;
      node[e].acked := SEQ_MOD - 1;
      node[e].acked_age := 0;
      node[e].replaying := false;
      node[e].stage_full := false;
      node[e].next_payload := 0;
      node[e].credit_vl := first;
      node[e].expected := 0;
      node[e].nak_req := false;
      node[e].nak_gap := false;
      for v: Vl do
        node[e].credit[v] := BUFFER;
        node[e].peer_units[v] := 0;
        node[e].peer_units_age[v] := 0;
        node[e].rx_count[v] := 0;
        node[e].units[v] := 0;
      end;
      node[e].delivered := 0;
      node[e].discarded := false;
      node[e].nak_open := false;
      node[e].nak_written := false;
    end;
  end;
end;

-- transmit

ruleset e: Side; v: Vl; fate: Fate do
  rule "build new data flit"
    FateAllowed(e, fate) & !node[e].stage_full & !node[e].replaying
    & node[e].credit[v] > 0 & Unacked(e) < WINDOW
  ==>
  var s: Seq;
  begin
    s := node[e].next_seq;
    node[e].stage.kind := DATA;
    node[e].stage.seq := s;
    node[e].stage.vl := v;
    node[e].stage.payload := node[e].next_payload;
    BuildHeader(e, node[e].stage.header);

    node[e].replay[s].vl := v;
    node[e].replay[s].payload := node[e].next_payload;
    if Stale(e) then
      node[e].replay[s].header := node[e].stage.header;
    end;
    node[e].next_seq := (s + 1) % SEQ_MOD;
    node[e].next_payload := (node[e].next_payload + 1) % PAYLOAD_MOD;
    node[e].credit[v] := node[e].credit[v] - 1;
    Built(e, fate);
    Normalize();
  end;
end;

ruleset e: Side; fate: Fate do
  rule "build replayed flit"
    FateAllowed(e, fate) & !node[e].stage_full & node[e].replaying
  ==>
  var s: Seq;
  begin
    s := node[e].replay_seq;
    node[e].stage.kind := DATA;
    node[e].stage.seq := s;
    node[e].stage.vl := node[e].replay[s].vl;
    node[e].stage.payload := node[e].replay[s].payload;
    if Stale(e) then
      node[e].stage.header := node[e].replay[s].header;
    else
      BuildHeader(e, node[e].stage.header);
    end;

    node[e].replay_seq := (s + 1) % SEQ_MOD;
    if node[e].replay_seq = node[e].next_seq then
      node[e].replaying := false;
      undefine node[e].replay_seq;
    end;
    Built(e, fate);
    Tidy(e);
    Normalize();
  end;

  rule "build ctrl flit"
    FateAllowed(e, fate) & !node[e].stage_full
  ==>
  begin
    node[e].stage.kind := CTRL;
    BuildHeader(e, node[e].stage.header);
    Built(e, fate);
    Normalize();
  end;

  rule "write flit to the lanes"
    node[e].stage_full & (fate = GOOD | faults < FAULT_LIMIT)
  ==>
  begin
    WriteFlit(e, fate);
    Normalize();
  end;
end;

-- replay_timeout is far above the time a flit spends in the header and crc stages
ruleset e: Side do
  rule "replay timer expires"
    Unacked(e) > 0 & !node[e].stage_full
  ==>
  begin
    StartReplay(e, (node[e].acked + 1) % SEQ_MOD);
    Normalize();
  end;
end;

-- receive buffer read, one credit unit per flit

ruleset e: Side; v: Vl do
  rule "receive buffer read"
    node[e].rx_count[v] > 0
  ==>
  begin
    node[e].rx_count[v] := node[e].rx_count[v] - 1;
    node[e].units[v] := (node[e].units[v] + 1) % CREDIT_MOD;
    AgeHeaders(e, false, v);
    assert "credit lag above buffer" node[Peer(e)].peer_units_age[v] < BUFFER+1;
    node[Peer(e)].peer_units_age[v] := node[Peer(e)].peer_units_age[v] + 1;
    Normalize();
  end;
end;

-- every discard since the last in-order delivery is covered by a nak
invariant "no lost nak"
  forall e: Side do
    node[e].discarded -> (node[e].nak_req | node[e].nak_written | (node[e].stage_full & node[e].stage.header.nak))
  end;

invariant "receive buffer within credit"
  forall e: Side do forall v: Vl do
    node[e].rx_count[v] + node[Peer(e)].credit[v] <= BUFFER
  end end;

liveness "link can drain"
  forall e: Side do
    Unacked(e) = 0 & !node[e].stage_full & forall v: Vl do node[e].credit[v] = BUFFER end
  end;
