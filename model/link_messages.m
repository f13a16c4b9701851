-- Risle-LL link protocol between two link ends, message level

const
  -- 0 is the protocol as specified, other values select a known-bad rule for the self-test
  VARIANT : 0;

  SEQ_MOD : 4;
  WINDOW : (VARIANT = 4) ? SEQ_MOD : SEQ_MOD - 1;
  VCS : 2;
  SLOTS : 2;
  CREDIT_MOD : 2 * SLOTS;
  MESSAGES_A : 2;
  MESSAGES_B : 0;
  WIRE_DEPTH : 1;
  FAULTS : 1;
  RESETS : 1;
  OVERRUNS : 1;

type
  EndId : 0..1;
  Vc : scalarset(VCS);
  Seq : 0..SEQ_MOD - 1;
  Count : 0..CREDIT_MOD - 1;
  Payload : 0..MESSAGES_A - 1;
  Kind : enum { IDLE_MP, INIT_MP, ERROR_MP, DATA_MP };
  LinkState : enum { LINK_INIT, LINK_RUN };

  -- vc, tseq and payload are defined for DATA only, rseq and credit for all but INIT
  Micropacket : record
    kind : Kind;
    vc : Vc;
    tseq : Seq;
    payload : Payload;
    rseq : Seq;
    credit_vc : Vc;
    credit_count : Count;
    seen : boolean;
  end;

  Wire : record
    items : array [0..WIRE_DEPTH - 1] of Micropacket;
    count : 0..WIRE_DEPTH;
  end;

  RetransmitEntry : record
    vc : Vc;
    payload : Payload;
  end;

  LinkEnd : record
    state : LinkState;
    seen : boolean;

    -- transmitter
    next_seq : Seq;
    unacked : 0..SEQ_MOD;
    retransmit : array [Seq] of RetransmitEntry;
    replaying : boolean;
    replay_seq : Seq;
    error_request : boolean;
    credit_turn : Vc;
    sent : array [Vc] of Count;
    limit : array [Vc] of Count;
    host_next : array [Vc] of 0..MESSAGES_A;

    -- receiver
    expected : Seq;
    error_block : boolean;
    occupancy : array [Vc] of 0..SLOTS;
    granted : array [Vc] of Count;
    accepted : array [Vc] of Count;
  end;

var
  ends : array [EndId] of LinkEnd;
  wires : array [EndId] of Wire;

  -- checker state, not hardware
  delivered : array [EndId] of array [Vc] of 0..MESSAGES_A;
  bad_lcrc : array [EndId] of 0..FAULTS;
  errors_sent : array [EndId] of 0..FAULTS + 1;
  faults_used : 0..FAULTS;
  resets_used : 0..RESETS;
  overruns_used : 0..OVERRUNS;

  -- Discard time after a reset. wires[e] begins with discards[e]
  -- micropackets that its receiver ignores and before_reset[e] micropackets
  -- sent before end e was reset. While unheard[e] is set, end e has not yet
  -- received an INIT sent after its peer's reset, so all it sends is ignored.
  -- An end's own reset clears its unheard flag, because the discard time is
  -- a fixed time and must also end when both ends are reset together.
  discards : array [EndId] of 0..WIRE_DEPTH;
  before_reset : array [EndId] of 0..WIRE_DEPTH;
  unheard : array [EndId] of boolean;

function Peer(e : EndId) : EndId;
begin
  return 1 - e;
end;

function Messages(e : EndId) : 0..MESSAGES_A;
begin
  return (e = 0) ? MESSAGES_A : MESSAGES_B;
end;

function Oldest(e : EndId) : Seq;
begin
  return (ends[e].next_seq + SEQ_MOD - ends[e].unacked) % SEQ_MOD;
end;

-- An end that has sent beyond its credit has more than SLOTS outstanding,
-- so the credit is taken from the outstanding count and never goes negative.
function Outstanding(e : EndId; v : Vc) : Count;
begin
  return (ends[e].sent[v] + SLOTS + CREDIT_MOD - ends[e].limit[v]) % CREDIT_MOD;
end;

function Credit(e : EndId; v : Vc) : 0..SLOTS;
begin
  return (Outstanding(e, v) < SLOTS) ? SLOTS - Outstanding(e, v) : 0;
end;

-- Every slot granted since initialization has been taken
function Full(e : EndId; v : Vc) : boolean;
begin
  return ends[e].accepted[v] = ends[e].granted[v];
end;

function Room(e : EndId) : boolean;
begin
  return wires[e].count < WIRE_DEPTH;
end;

-- Wire

procedure Push(e : EndId; m : Micropacket);
begin
  wires[e].items[wires[e].count] := m;
  wires[e].count := wires[e].count + 1;
  if unheard[e] then
    discards[e] := discards[e] + 1;
  end;
end;

procedure Pop(e : EndId);
begin
  for i : 0..WIRE_DEPTH - 1 do
    if i + 1 < wires[e].count then
      wires[e].items[i] := wires[e].items[i + 1];
    end;
  end;
  wires[e].count := wires[e].count - 1;
  undefine wires[e].items[wires[e].count];
  if discards[e] > 0 then
    discards[e] := discards[e] - 1;
  end;
  if before_reset[e] > 0 then
    before_reset[e] := before_reset[e] - 1;
  end;
end;

-- Control field, with the credit field rotating between the two channels
procedure ControlFields(e : EndId; var m : Micropacket);
var turn : Vc;
begin
  turn := ends[e].credit_turn;
  m.rseq := (ends[e].expected + SEQ_MOD - 1) % SEQ_MOD;
  m.credit_vc := turn;
  m.credit_count := ends[e].granted[turn];
  for v : Vc do
    if v != turn then
      ends[e].credit_turn := v;
    end;
  end;
end;

-- Initialization

procedure ClearLinkState(e : EndId);
begin
  alias n : ends[e] do
    n.next_seq := 0;
    n.unacked := 0;
    undefine n.retransmit;
    n.replaying := false;
    undefine n.replay_seq;
    n.error_request := false;
    n.error_block := false;
    n.expected := 0;
    for v : Vc do
      n.sent[v] := 0;
      n.limit[v] := 0;
      n.accepted[v] := 0;
      -- slots that still hold micropackets are granted only as they drain
      if VARIANT = 5 then
        n.granted[v] := SLOTS;
      else
        n.granted[v] := SLOTS - n.occupancy[v];
      end;
    end;
  end;
end;

procedure OwnReset(e : EndId; host_domain : boolean);
begin
  if host_domain then
    for v : Vc do
      ends[e].occupancy[v] := 0;
    end;
  end;
  ClearLinkState(e);
  ends[e].state := LINK_INIT;
  ends[e].seen := false;

  before_reset[e] := wires[e].count;
  unheard[e] := false;
  if VARIANT != 6 then
    discards[Peer(e)] := wires[Peer(e)].count;
    unheard[Peer(e)] := true;
  end;
end;

procedure Recover(e : EndId);
begin
  ClearLinkState(e);
  ends[e].state := LINK_INIT;
  ends[e].seen := true;
end;

-- Acknowledgment, credit and replay

procedure TakeAck(e : EndId; rseq : Seq);
var
  oldest : Seq;
  acked : 0..SEQ_MOD - 1;
  replay_offset : 0..SEQ_MOD - 1;
begin
  alias n : ends[e] do
    oldest := Oldest(e);
    acked := (rseq + 1 + SEQ_MOD - oldest) % SEQ_MOD;
    if acked > n.unacked then
      error "acknowledgment outside the unacknowledged window";
    end;
    replay_offset := 0;
    if n.replaying then
      replay_offset := (n.replay_seq + SEQ_MOD - oldest) % SEQ_MOD;
    end;

    for i : 0..SEQ_MOD - 1 do
      if i < acked then
        undefine n.retransmit[(oldest + i) % SEQ_MOD];
      end;
    end;
    n.unacked := n.unacked - acked;

    if n.replaying & replay_offset < acked & n.unacked > 0 then
      cover "acknowledgment passes the replay pointer" true;
      if VARIANT != 3 then
        n.replay_seq := Oldest(e);
      end;
    end;
    if n.replaying & n.unacked = 0 then
      n.replaying := false;
      undefine n.replay_seq;
    end;
  end;
end;

procedure TakeCredit(e : EndId; cv : Vc; count : Count);
begin
  ends[e].limit[cv] := count;
end;

procedure StartReplay(e : EndId);
begin
  if ends[e].unacked > 0 then
    cover "replay restarted" ends[e].replaying;
    ends[e].replaying := true;
    ends[e].replay_seq := Oldest(e);
  end;
end;

procedure RaiseError(e : EndId);
begin
  if !ends[e].error_block then
    ends[e].error_request := true;
    ends[e].error_block := true;
  end;
end;

-- Receiver

procedure Accept(e : EndId; m : Micropacket);
begin
  alias n : ends[e] do
    if n.occupancy[m.vc] >= SLOTS then
      error "receive queue written beyond its slots";
    end;
    if resets_used = 0 then
      assert m.payload = delivered[e][m.vc] "payload lost, duplicated or out of order";
    else
      assert m.payload >= delivered[e][m.vc] "payload duplicated or out of order";
    end;
    delivered[e][m.vc] := m.payload + 1;
    n.occupancy[m.vc] := n.occupancy[m.vc] + 1;
    n.accepted[m.vc] := (n.accepted[m.vc] + 1) % CREDIT_MOD;
    n.expected := (n.expected + 1) % SEQ_MOD;
    n.error_block := false;
  end;
end;

procedure ReceiveRunning(e : EndId; m : Micropacket);
begin
  switch m.kind
  case INIT_MP:
    -- INIT with seen set is the tail of a handshake this end has finished
    cover "running end receives a new INIT" !m.seen;
    if !m.seen & VARIANT != 2 then
      Recover(e);
    end;
  case IDLE_MP, ERROR_MP, DATA_MP:
    TakeAck(e, m.rseq);
    TakeCredit(e, m.credit_vc, m.credit_count);
    if m.kind = ERROR_MP then
      StartReplay(e);
    end;
    if m.kind = DATA_MP then
      if m.tseq = ends[e].expected & Full(e, m.vc) & VARIANT != 8 then
        -- refused like a word that the receive FIFO cannot take
        cover "overrunning word refused" true;
        if overruns_used = 0 then
          error "word refused that was sent within its credit";
        end;
      elsif m.tseq = ends[e].expected then
        Accept(e, m);
      else
        cover "duplicate or gap dropped" true;
        if VARIANT = 1 then
          RaiseError(e);
        end;
      end;
    end;
  end;
end;

procedure Receive(e : EndId; m : Micropacket);
begin
  alias n : ends[e] do
    if n.state = LINK_RUN then
      ReceiveRunning(e, m);
    elsif m.kind = INIT_MP then
      n.seen := true;
      if m.seen then
        n.state := LINK_RUN;
      end;
    elsif n.seen then
      -- traffic from a running far end confirms that it has seen our INIT
      cover "running traffic reaches an initializing end" true;
      if VARIANT != 7 then
        n.state := LINK_RUN;
        ReceiveRunning(e, m);
      end;
    end;
  end;
end;

procedure ReceiveBad(e : EndId);
begin
  if ends[e].state = LINK_RUN then
    bad_lcrc[e] := bad_lcrc[e] + 1;
    RaiseError(e);
  end;
end;

-- Start states

procedure Start(first : Seq; running : boolean; turn : Vc);
begin
  for e : EndId do
    for v : Vc do
      ends[e].occupancy[v] := 0;
      ends[e].host_next[v] := 0;
      delivered[e][v] := 0;
    end;
    ClearLinkState(e);
    ends[e].credit_turn := turn;
    ends[e].seen := running;
    if running then
      ends[e].state := LINK_RUN;
      ends[e].next_seq := first;
      ends[e].expected := first;
      for v : Vc do
        ends[e].limit[v] := SLOTS;
      end;
    else
      ends[e].state := LINK_INIT;
    end;
    wires[e].count := 0;
    undefine wires[e].items;
    bad_lcrc[e] := 0;
    errors_sent[e] := 0;
    discards[e] := 0;
    before_reset[e] := 0;
    unheard[e] := false;
  end;
  faults_used := 0;
  resets_used := 0;
  overruns_used := OVERRUNS;
end;

ruleset turn : Vc do
  startstate "power up"
  begin
    Start(0, false, turn);
  end;
end;

-- A link that has already run for a while, so the sequence wraps early
ruleset turn : Vc do
  startstate "running link"
  begin
    Start(SEQ_MOD - 2, true, turn);
  end;
end;

-- The same, with one channel of B filled by earlier words that its host has
-- not yet drained, so A has no credit on that channel. Only this start may
-- break the credit rule. It has one message on the other channel and no
-- reset, which keeps the run within its time.
ruleset full : Vc do
  startstate "running link with a full channel"
  begin
    Start(SEQ_MOD - 2, true, full);
    ends[1].occupancy[full] := SLOTS;
    ends[1].accepted[full] := SLOTS;
    ends[0].sent[full] := SLOTS;
    for v : Vc do
      if v != full then
        ends[0].host_next[v] := MESSAGES_A - 1;
        delivered[1][v] := MESSAGES_A - 1;
      end;
    end;
    resets_used := RESETS;
    overruns_used := 0;
  end;
end;

-- Link end

procedure SendNew(e : EndId; v : Vc);
var m : Micropacket;
begin
  alias n : ends[e] do
    n.retransmit[n.next_seq].vc := v;
    n.retransmit[n.next_seq].payload := n.host_next[v];
    undefine m;
    m.kind := DATA_MP;
    m.vc := v;
    m.payload := n.host_next[v];
    m.tseq := n.next_seq;
    cover "tseq wraps to 0" m.tseq = 0 & exists w : Vc do n.host_next[w] > 0 end;
    ControlFields(e, m);
    Push(e, m);
    n.next_seq := (n.next_seq + 1) % SEQ_MOD;
    n.unacked := n.unacked + 1;
    n.sent[v] := (n.sent[v] + 1) % CREDIT_MOD;
    n.host_next[v] := n.host_next[v] + 1;
  end;
end;

ruleset e : EndId do

  rule "send INIT"
    ends[e].state = LINK_INIT & Room(e)
  ==>
  var m : Micropacket;
  begin
    undefine m;
    m.kind := INIT_MP;
    m.seen := ends[e].seen;
    Push(e, m);
  end;

  rule "send ERROR"
    ends[e].state = LINK_RUN & ends[e].error_request & Room(e)
  ==>
  var m : Micropacket;
  begin
    undefine m;
    m.kind := ERROR_MP;
    ControlFields(e, m);
    Push(e, m);
    ends[e].error_request := false;
    errors_sent[e] := errors_sent[e] + 1;
  end;

  rule "send replayed micropacket"
    ends[e].state = LINK_RUN & !ends[e].error_request & ends[e].replaying & Room(e)
  ==>
  var m : Micropacket;
  begin
    alias n : ends[e] do
      undefine m;
      m.kind := DATA_MP;
      m.vc := n.retransmit[n.replay_seq].vc;
      m.payload := n.retransmit[n.replay_seq].payload;
      m.tseq := n.replay_seq;
      ControlFields(e, m);
      Push(e, m);
      if VARIANT = 9 then
        n.sent[m.vc] := (n.sent[m.vc] + 1) % CREDIT_MOD;
      end;
      n.replay_seq := (n.replay_seq + 1) % SEQ_MOD;
      if n.replay_seq = n.next_seq then
        n.replaying := false;
        undefine n.replay_seq;
      end;
    end;
  end;

  rule "send IDLE"
    ends[e].state = LINK_RUN & !ends[e].error_request & !ends[e].replaying & Room(e)
  ==>
  var m : Micropacket;
  begin
    undefine m;
    m.kind := IDLE_MP;
    ControlFields(e, m);
    Push(e, m);
  end;

  ruleset v : Vc do
    rule "send new micropacket"
      ends[e].state = LINK_RUN & !ends[e].error_request & !ends[e].replaying & Room(e)
      & ends[e].host_next[v] < Messages(e) & Credit(e, v) > 0 & ends[e].unacked < WINDOW
    ==>
    begin
      SendNew(e, v);
    end;

    -- A far end that breaks the credit rule, by one word at most
    rule "send new micropacket beyond credit"
      ends[e].state = LINK_RUN & !ends[e].error_request & !ends[e].replaying & Room(e)
      & ends[e].host_next[v] < Messages(e) & Outstanding(e, v) = SLOTS & ends[e].unacked < WINDOW
      & overruns_used < OVERRUNS
    ==>
    begin
      overruns_used := overruns_used + 1;
      SendNew(e, v);
    end;

    rule "host drains a slot"
      ends[e].occupancy[v] > 0
    ==>
    begin
      ends[e].occupancy[v] := ends[e].occupancy[v] - 1;
      ends[e].granted[v] := (ends[e].granted[v] + 1) % CREDIT_MOD;
    end;
  end;

  -- The timer may expire whenever an entry is unacknowledged, which covers
  -- every timeout setting and every link delay.
  rule "replay timeout"
    ends[e].state = LINK_RUN & ends[e].unacked > 0
  ==>
  begin
    StartReplay(e);
  end;

  rule "reset link domain"
    resets_used < RESETS
  ==>
  begin
    resets_used := resets_used + 1;
    OwnReset(e, false);
  end;

  rule "reset host domain"
    resets_used < RESETS
  ==>
  begin
    resets_used := resets_used + 1;
    OwnReset(e, true);
  end;

end;

-- Wire from end s to its peer

ruleset s : EndId do

  rule "receive"
    wires[s].count > 0 & discards[s] = 0
  ==>
  var
    m : Micropacket;
    fresh : boolean;
  begin
    m := wires[s].items[0];
    fresh := before_reset[s] = 0;
    Pop(s);
    if m.kind = INIT_MP & fresh then
      unheard[Peer(s)] := false;
    end;
    Receive(Peer(s), m);
  end;

  rule "receive with bad LCRC"
    wires[s].count > 0 & discards[s] = 0 & faults_used < FAULTS
  ==>
  begin
    faults_used := faults_used + 1;
    Pop(s);
    ReceiveBad(Peer(s));
  end;

  rule "lose micropacket"
    wires[s].count > 0 & discards[s] = 0 & faults_used < FAULTS
  ==>
  begin
    faults_used := faults_used + 1;
    Pop(s);
  end;

  rule "ignore during discard time"
    discards[s] > 0
  ==>
  begin
    cover "stale micropacket ignored after reset" true;
    Pop(s);
  end;

end;

-- Properties

invariant "never more than the window unacknowledged"
  forall e : EndId do ends[e].unacked <= SEQ_MOD - 1 end;

invariant "ERROR only for a bad LCRC"
  forall e : EndId do errors_sent[e] <= bad_lcrc[e] end;

-- Slots that still hold words from before an initialization are granted
-- only as they drain
invariant "credit count beyond the receive slots"
  forall e : EndId do forall v : Vc do
    (ends[e].granted[v] + CREDIT_MOD - ends[e].accepted[v]) % CREDIT_MOD <= SLOTS - ends[e].occupancy[v]
  end end;

cover "window full holds a word"
  exists e : EndId do exists v : Vc do
    ends[e].state = LINK_RUN & ends[e].host_next[v] < Messages(e)
    & Credit(e, v) > 0 & ends[e].unacked = WINDOW
  end end;

cover "no credit holds a word"
  exists e : EndId do exists v : Vc do
    ends[e].state = LINK_RUN & ends[e].host_next[v] < Messages(e)
    & Credit(e, v) = 0 & ends[e].unacked < WINDOW
  end end;

liveness "credit returns once the queues drain"
  forall e : EndId do
    ends[e].state = LINK_RUN &
    forall v : Vc do
      ends[Peer(e)].occupancy[v] = 0 & Credit(e, v) = SLOTS
    end
  end;

liveness "every message is delivered"
  forall e : EndId do
    ends[e].state = LINK_RUN & ends[e].unacked = 0 &
    forall v : Vc do
      ends[e].host_next[v] = Messages(e) &
      (resets_used > 0 | delivered[Peer(e)][v] = Messages(e))
    end
  end;
