const
  VLS: 2;
  HEAD_SETS: 4;
  SEQ_MOD: 4;
  WINDOW: 2;
  HOST_CREDIT: 1;
  FIFO_DEPTH: 8;
  SYNC_DELAY: 2;
  NAK_LIMIT: 10;

  -- rules as first written, each one set true reproduces its counterexample
  LITERAL_NAK_FLAG: false;
  LITERAL_REPLAY_FLUSH: false;
  LITERAL_WINDOW: false;
  LITERAL_TIMER: false;
  LITERAL_ROOM: false;

type
  Vl: 0..VLS-1;
  Seq: 0..SEQ_MOD-1;
  Span: 0..WINDOW;
  Heads: 0..HEAD_SETS-1;
  Kind: enum { NONE, NEW, REPLAY, CTRL };
  HostEvent: enum { QUIET, NAK, TIMEOUT };

  Slot: record
    kind: Kind;
    vl: Vl;
    seq: Seq;
    nak: boolean;
  end;

  Pipe: record
    grant: Slot;
    read: Slot;
    build: Slot;
    header: Slot;
    crc: Slot;
    write: Slot;
  end;

var
  -- rsp_sched
  credit: array [Vl] of 0..HOST_CREDIT;
  last_vl: Vl;

  -- link_tx
  pipe: Pipe;
  next_seq: Seq;
  acked: Seq;
  replaying: boolean;
  replay_seq: Seq;
  nak_req: boolean;
  nak_gap: boolean;

  -- tx_fifo
  fifo_count: 0..FIFO_DEPTH;
  unseen_pops: array [1..SYNC_DELAY] of boolean;

  -- ghost
  fifo_next: Seq;
  host_seen: Span;
  nak_owed: boolean;
  nak_waiting: boolean;
  nak_first: Seq;
  nak_clock: 0..NAK_LIMIT;

function Forward(base: Seq; target: Seq): Seq;
begin
  return (target + SEQ_MOD - base) % SEQ_MOD;
end;

function Unacked(): Seq;
begin
  return Forward(acked, (next_seq + SEQ_MOD - 1) % SEQ_MOD);
end;

function Busy(s: Slot): 0..1;
begin
  if s.kind = NONE then return 0; else return 1; end;
end;

function InFlight(): 0..6;
begin
  return Busy(pipe.grant) + Busy(pipe.read) + Busy(pipe.build)
       + Busy(pipe.header) + Busy(pipe.crc) + Busy(pipe.write);
end;

function Unseen(lag: array [1..SYNC_DELAY] of boolean): 0..SYNC_DELAY;
var n: 0..SYNC_DELAY;
begin
  n := 0;
  for i: 1..SYNC_DELAY do
    if lag[i] then n := n + 1; end;
  end;
  return n;
end;

-- free entries as the writer sees them, pops reach it through the synchronizer
function WriteFree(): 0..FIFO_DEPTH;
begin
  return FIFO_DEPTH - fifo_count - Unseen(unseen_pops);
end;

procedure Empty(var s: Slot);
begin
  undefine s;
  s.kind := NONE;
end;

function NakInFlight(): boolean;
begin
  return (pipe.crc.kind != NONE & pipe.crc.nak) | (pipe.write.kind != NONE & pipe.write.nak);
end;

-- the timer restarts on every replay start and accepted nak, and replay_timeout is
-- at least 16 cycles, so it never expires while a replay is still on its way
function TimerMayExpire(): boolean;
begin
  return LITERAL_TIMER
         | (!replaying & !nak_waiting & pipe.read.kind != REPLAY & pipe.build.kind != REPLAY
            & pipe.header.kind != REPLAY & pipe.crc.kind != REPLAY & pipe.write.kind != REPLAY);
end;

function HeadReady(heads: Heads; v: Vl): boolean;
var bits: Heads;
begin
  bits := heads;
  for i: Vl do
    if i < v then bits := bits / 2; end;
  end;
  return bits % 2 = 1;
end;

function Unnumbered(): 0..3;
begin
  return (pipe.grant.kind = NEW ? 1 : 0) + (pipe.read.kind = NEW ? 1 : 0) + (pipe.build.kind = NEW ? 1 : 0);
end;

function GrantAllow(): boolean;
begin
  if LITERAL_WINDOW then
    return !replaying & WriteFree() > InFlight() & Unacked() < WINDOW;
  end;
  return !replaying & WriteFree() > InFlight() & Unacked() + Unnumbered() < WINDOW;
end;

-- seq values only matter relative to acked

procedure ShiftSlot(var s: Slot; shift: Seq);
begin
  if !isundefined(s.seq) then
    s.seq := (s.seq + shift) % SEQ_MOD;
  end;
end;

procedure Normalize();
var shift: Seq;
begin
  shift := (SEQ_MOD - (acked + 1) % SEQ_MOD) % SEQ_MOD;
  if shift != 0 then
    acked := (acked + shift) % SEQ_MOD;
    next_seq := (next_seq + shift) % SEQ_MOD;
    fifo_next := (fifo_next + shift) % SEQ_MOD;
    if replaying then replay_seq := (replay_seq + shift) % SEQ_MOD; end;
    if nak_waiting then nak_first := (nak_first + shift) % SEQ_MOD; end;
    ShiftSlot(pipe.read, shift);
    ShiftSlot(pipe.build, shift);
    ShiftSlot(pipe.header, shift);
    ShiftSlot(pipe.crc, shift);
    ShiftSlot(pipe.write, shift);
  end;
end;

procedure StartReplay(first: Seq);
begin
  replaying := first != next_seq;
  if replaying then
    replay_seq := first;
  else
    undefine replay_seq;
  end;
  fifo_next := first;
end;

-- fifo write and the checks on what reaches it

procedure WriteFifo(s: Slot);
var distance: Seq;
begin
  assert "transmit fifo overflow" fifo_count < FIFO_DEPTH;
  fifo_count := fifo_count + 1;

  if s.kind = NEW | s.kind = REPLAY then
    assert "fifo data out of order" s.seq = fifo_next;
    fifo_next := (fifo_next + 1) % SEQ_MOD;
    distance := Forward(acked, s.seq);
    if distance >= 1 & distance <= WINDOW & distance > host_seen then
      host_seen := distance;
    end;
    if nak_waiting & s.kind = REPLAY & s.seq = nak_first then
      nak_waiting := false;
      undefine nak_first;
      undefine nak_clock;
    end;
  end;

  if s.nak then
    assert "nak flag on more than one flit" nak_req;
    nak_req := false;
    nak_gap := true;
    nak_owed := false;
  end;
end;

startstate
begin
  for v: Vl do
    credit[v] := HOST_CREDIT;
  end;
  last_vl := 0;
  Empty(pipe.grant);
  Empty(pipe.read);
  Empty(pipe.build);
  Empty(pipe.header);
  Empty(pipe.crc);
  Empty(pipe.write);
  next_seq := 0;
  acked := SEQ_MOD - 1;
  replaying := false;
  undefine replay_seq;
  nak_req := false;
  nak_gap := false;
  fifo_count := 0;
  for i: 1..SYNC_DELAY do
    unseen_pops[i] := false;
  end;
  fifo_next := 0;
  host_seen := 0;
  nak_owed := false;
  nak_waiting := false;
  undefine nak_first;
  undefine nak_clock;
end;

-- inputs of one cycle: host nak or replay timer, a pop on the tx_clk side, head_ready per vl
ruleset host: HostEvent; value: Span; pop: boolean; heads: Heads do
  rule "core cycle"
    (host = NAK -> value <= host_seen)
    & (host = TIMEOUT -> Unacked() > 0 & value = 0 & TimerMayExpire())
    & (host = QUIET -> value = 0)
    & (pop -> fifo_count > 0)
  ==>
  var
    next: Pipe;
    flush: boolean;
    wrote: boolean;
    popped: boolean;
    nak_pending: boolean;
    free: 0..FIFO_DEPTH;
    flight: 0..6;
    admitted: 0..3;
    waited: boolean;
    allow: boolean;
    chosen: 0..VLS;
  begin
    nak_pending := nak_req;
    allow := GrantAllow();
    free := WriteFree();
    flight := InFlight();
    admitted := 0;
    flush := host != QUIET;

    -- fifo write and read
    wrote := pipe.write.kind != NONE;
    popped := pop;
    if wrote then
      WriteFifo(pipe.write);
    end;
    if popped then
      fifo_count := fifo_count - 1;
    end;
    for i := SYNC_DELAY to 2 by -1 do
      unseen_pops[i] := unseen_pops[i-1];
    end;
    unseen_pops[1] := popped;

    -- crc stage 2 and header stage, dropped on a replay
    if flush then
      Empty(next.write);
      Empty(next.crc);
    else
      next.write := pipe.crc;
      next.crc := pipe.header;
      if next.crc.kind != NONE then
        next.crc.nak := nak_pending & (LITERAL_NAK_FLAG | !NakInFlight());
      end;
    end;

    -- build
    next.header := pipe.build;
    if pipe.build.kind = NEW then
      assert "replay buffer overwritten" Unacked() < WINDOW;
      next.header.seq := next_seq;
      next_seq := (next_seq + 1) % SEQ_MOD;
      if (replaying | flush) & !LITERAL_REPLAY_FLUSH then
        Empty(next.header);
      end;
    elsif pipe.build.kind = REPLAY & flush & !LITERAL_REPLAY_FLUSH then
      Empty(next.header);
    end;
    if next.header.kind = NONE & nak_pending & (LITERAL_ROOM | free > flight + admitted) then
      Empty(next.header);
      next.header.kind := CTRL;
      admitted := admitted + 1;
    end;
    next.build := pipe.read;
    if pipe.read.kind = REPLAY & flush & !LITERAL_REPLAY_FLUSH then
      Empty(next.build);
    end;

    -- host nak or replay timer
    if host = NAK then
      acked := (acked + value) % SEQ_MOD;
      host_seen := host_seen - value;
    end;
    if flush then
      StartReplay((acked + 1) % SEQ_MOD);
    end;
    if host = NAK then
      nak_waiting := replaying;
      if replaying then
        nak_first := replay_seq;
        nak_clock := 0;
      else
        undefine nak_first;
        undefine nak_clock;
      end;
    end;

    -- tag sram read, or replay buffer read when the build stage does not write it
    next.read := pipe.grant;
    waited := false;
    if replaying & next.read.kind = NONE & pipe.read.kind != NEW & !LITERAL_ROOM & free <= flight + admitted then
      waited := true;
    elsif replaying & next.read.kind = NONE & pipe.read.kind != NEW then
      admitted := admitted + 1;
      Empty(next.read);
      next.read.kind := REPLAY;
      next.read.seq := replay_seq;
      replay_seq := (replay_seq + 1) % SEQ_MOD;
      if replay_seq = next_seq then
        replaying := false;
        undefine replay_seq;
      end;
    end;

    -- grant
    Empty(next.grant);
    chosen := VLS;
    if allow & (LITERAL_ROOM | free > flight + admitted) then
      for v: Vl do
        if HeadReady(heads, v) & credit[v] > 0 & (chosen = VLS | v != last_vl) then
          chosen := v;
        end;
      end;
    end;
    if chosen < VLS then
      assert "host credit below zero" credit[chosen] > 0;
      credit[chosen] := credit[chosen] - 1;
      last_vl := chosen;
      next.grant.kind := NEW;
      next.grant.vl := chosen;
    end;

    -- cycles spent waiting for fifo room do not count
    if nak_waiting & !waited then
      assert "first replayed flit later than the nak limit" nak_clock < NAK_LIMIT;
      nak_clock := nak_clock + 1;
    end;

    pipe := next;
    Normalize();
  end;
end;

-- inputs that may arrive between any two cycles

ruleset value: Span do
  rule "host ack"
    value >= 1 & value <= host_seen
  ==>
  begin
    acked := (acked + value) % SEQ_MOD;
    host_seen := host_seen - value;
    Normalize();
  end;
end;

ruleset v: Vl do
  rule "host returns credit"
    credit[v] < HOST_CREDIT
  ==>
  begin
    credit[v] := credit[v] + 1;
  end;
end;

rule "link_rx finds a gap"
  !nak_gap & !nak_req
==>
begin
  nak_req := true;
  nak_owed := true;
end;

rule "link_rx accepts in sequence"
  nak_gap
==>
begin
  nak_gap := false;
end;

invariant "no lost nak"
  nak_owed -> (nak_req | NakInFlight());

liveness "pending nak is written"
  !nak_owed;

liveness "pipeline drains"
  InFlight() = 0 & !replaying & Unacked() = 0;
