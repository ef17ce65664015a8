-- Link protocol of Haridwar-D2D: two endpoints, INIT, DATA and CTRL flits, go-back-N
--
-- Endpoint 0 sends NMSG0 and endpoint 1 NMSG1 data messages per link session, one per
-- DATA flit, under cumulative credits of one data channel with a reserved and a shared
-- kind (NMSG is the larger of the two). The channel in each direction is a FIFO of CHAN
-- flits that may corrupt a flit (the receiver sees a bad CRC) or drop it. Both endpoints
-- start down and begin INIT in any order; then either may reset at any time, RESETS times
-- in all, which takes the link down on that side only.
--
-- Left out, and why:
--   Time. The replay timeout, the 64-cycle idle CTRL and the INIT pace are nondeterministic
--   rules, so the NAK-to-replay budget and the credit round trip are not checked here.
--   One message per DATA flit and one data channel per direction. The state space grows
--   fast with messages in both directions, so make model checks three sizes: two messages
--   one way with one reset, one message each way with no reset, and one message one way
--   with three resets.
--   The idle CTRL goes out only when the endpoint's outgoing channel is empty, because
--   64 idle cycles are longer than the flight time of a flit. AW, AR and B credits work
--   like the reserved kind without a shared pool, and a second data channel would only
--   compete for the shared pool that the one channel here already exercises.
--   Sequence numbers are SEQ_MOD = 4 wide with a window of 2 (the design has 256 and 32),
--   so a session of NMSG messages exercises the wrap only when NMSG > SEQ_MOD.
--   The flush handshake and the fabric drain are the DOWN state. With TIMED_FLUSH the DOWN
--   state after a reset lasts until every flit that was in flight toward the endpoint at
--   the reset has arrived, which the design meets by holding DOWN longer than the far TX
--   port to local link_ctrl latency. TIMED_FLUSH = false shows why that is needed.
--   An endpoint already DOWN does not reset again (it would only stay DOWN).
--   The flit that brings a side up from INIT (a CRC-good DATA or CTRL while heard = 1) is
--   not used, as rx_checker gates control fields and slots with link_up. Its messages come
--   back by NAK or timeout replay.
--   The ACK, NAK and credit values are sampled at beat 0 and the CRC is abstract.
--
-- Properties: messages of one sender session are accepted in order, at most once, by one
-- receiver session only, and the receiver never holds more messages of a kind than its
-- credits allow. From every reachable state the link can still reach a state where both
-- sides are up with every message sent and acknowledged (liveness "session completes").
-- Any flit field that a receiving state does not expect is an error.

const
  SEQ_MOD: 4;
  WINDOW: 2;
  NMSG: 2;
  NMSG0: 2;
  NMSG1: 1;
  CHAN: 2;
  NAK_MOD: 4;
  CRED_MOD: 4;
  RES_SIZE: 1;
  SHR_SIZE: 1;
  BUF_SIZE: 2;
  RESETS: 1;
  MAX_EPOCH: 4;

  -- design switches; the design is TIMED_FLUSH, IDLE_CTRL and CTRL_ON_NAK all true
  TIMED_FLUSH: true;
  IDLE_CTRL: true;
  CTRL_ON_NAK: true;
  DROP_FLITS: true;

type
  side_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  pos_t: 0..NMSG;
  idx_t: 0..NMSG-1;
  nak_t: 0..NAK_MOD-1;
  cred_t: 0..CRED_MOD-1;
  epoch_t: 0..MAX_EPOCH;
  kind_t: enum { RESERVED, SHARED };
  ftype_t: enum { F_INIT, F_DATA, F_CTRL };
  link_t: enum { DOWN, INIT_SEND, UP };

  flit_t: record
    ftype: ftype_t;
    heard: boolean;
    seq: seq_t;
    ack: seq_t;
    nak: nak_t;
    cres: cred_t;
    cshr: cred_t;
    kind: kind_t;
    -- ghost fields
    epoch: epoch_t;
    idx: idx_t;
    old: boolean;
  end;

  chan_t: record
    n: 0..CHAN;
    f: array [0..CHAN-1] of flit_t;
  end;

  node_t: record
    link: link_t;
    heard: boolean;
    epoch: epoch_t;

    -- transmit side
    wr: pos_t;
    oldest: pos_t;
    next: pos_t;
    stored: array [idx_t] of kind_t;
    sres: cred_t;
    sshr: cred_t;
    cres: cred_t;
    cshr: cred_t;
    farnak: nak_t;
    pending: boolean;

    -- receive side
    rxcnt: pos_t;
    dropping: boolean;
    nak: nak_t;
    bufn: 0..BUF_SIZE;
    buf: array [0..BUF_SIZE-1] of kind_t;
    fres: cred_t;
    fshr: cred_t;
    peer_epoch: epoch_t;
  end;

var
  node: array [side_t] of node_t;
  ch: array [side_t] of chan_t;
  -- ghost: messages of (sender, sender epoch) accepted so far, and the receiver epoch
  -- that accepted them (0 = none yet)
  dlv: array [side_t] of array [epoch_t] of pos_t;
  pair: array [side_t] of array [epoch_t] of epoch_t;
  resets_left: 0..RESETS;

-- credit and window helpers

function avail(c: cred_t; s: cred_t): cred_t;
begin
  return (c + CRED_MOD - s) % CRED_MOD;
end;

function nmsg(s: side_t): pos_t;
begin
  return (s = 0) ? NMSG0 : NMSG1;
end;

function can_send_new(s: side_t): boolean;
begin
  return node[s].wr < nmsg(s)
       & node[s].wr - node[s].oldest < WINDOW
       & (avail(node[s].cres, node[s].sres) > 0 | avail(node[s].cshr, node[s].sshr) > 0);
end;

function seq_of(p: pos_t): seq_t;
begin
  return p % SEQ_MOD;
end;

function ack_value(s: side_t): seq_t;
begin
  return (node[s].rxcnt + SEQ_MOD - 1) % SEQ_MOD;
end;

-- session state

procedure clear_session(s: side_t);
begin
  undefine node[s].heard;
  undefine node[s].wr;
  undefine node[s].oldest;
  undefine node[s].next;
  undefine node[s].stored;
  undefine node[s].sres;
  undefine node[s].sshr;
  undefine node[s].cres;
  undefine node[s].cshr;
  undefine node[s].farnak;
  undefine node[s].pending;
  undefine node[s].rxcnt;
  undefine node[s].dropping;
  undefine node[s].nak;
  undefine node[s].bufn;
  undefine node[s].buf;
  undefine node[s].fres;
  undefine node[s].fshr;
  undefine node[s].peer_epoch;
end;

procedure begin_session(s: side_t);
begin
  node[s].heard := false;
  node[s].wr := 0;
  node[s].oldest := 0;
  node[s].next := 0;
  undefine node[s].stored;
  node[s].sres := 0;
  node[s].sshr := 0;
  undefine node[s].cres;
  undefine node[s].cshr;
  node[s].farnak := 0;
  node[s].pending := false;
  node[s].rxcnt := 0;
  node[s].dropping := false;
  node[s].nak := 0;
  node[s].bufn := 0;
  undefine node[s].buf;
  node[s].fres := 0;
  node[s].fshr := 0;
  undefine node[s].peer_epoch;
end;

procedure take_down(s: side_t);
begin
  node[s].link := DOWN;
  clear_session(s);
end;

-- channel

procedure push(s: side_t; f: flit_t);
begin
  assert ch[s].n < CHAN "push into a full channel";
  ch[s].f[ch[s].n] := f;
  ch[s].n := ch[s].n + 1;
end;

procedure pop(s: side_t);
begin
  for i: 0..CHAN-2 do
    if i + 1 < ch[s].n then
      ch[s].f[i] := ch[s].f[i + 1];
    end;
  end;
  ch[s].n := ch[s].n - 1;
  undefine ch[s].f[ch[s].n];
end;

function has_old(s: side_t): boolean;
begin
  for i: 0..CHAN-1 do
    if i < ch[s].n then
      if ch[s].f[i].old then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure mark_old(s: side_t);
begin
  for i: 0..CHAN-1 do
    if i < ch[s].n then
      ch[s].f[i].old := true;
    end;
  end;
end;

-- flits leaving an endpoint

procedure fill_sampled(s: side_t; var f: flit_t);
begin
  f.ack := ack_value(s);
  f.nak := node[s].nak;
  f.cres := (RES_SIZE + node[s].fres) % CRED_MOD;
  f.cshr := (SHR_SIZE + node[s].fshr) % CRED_MOD;
  f.epoch := node[s].epoch;
  f.old := false;
  node[s].pending := false;
end;

procedure send_data(s: side_t; p: pos_t);
var f: flit_t;
begin
  undefine f;
  f.ftype := F_DATA;
  f.seq := seq_of(p);
  f.kind := node[s].stored[p];
  f.idx := p;
  fill_sampled(s, f);
  push(s, f);
end;

procedure send_ctrl(s: side_t);
var f: flit_t;
begin
  undefine f;
  f.ftype := F_CTRL;
  fill_sampled(s, f);
  push(s, f);
end;

-- receive side of endpoint r, flit from its peer

procedure error_event(r: side_t);
begin
  if !node[r].dropping then
    node[r].nak := (node[r].nak + 1) % NAK_MOD;
    node[r].dropping := true;
    node[r].pending := true;
  end;
end;

procedure use_fields(r: side_t; f: flit_t);
var d: 0..SEQ_MOD-1;
begin
  -- ACK retires replay entries
  d := (f.ack + 1 + SEQ_MOD - seq_of(node[r].oldest)) % SEQ_MOD;
  if d > node[r].wr - node[r].oldest then
    error "ACK beyond the flits sent";
  end;
  node[r].oldest := node[r].oldest + d;
  if node[r].next < node[r].oldest then
    node[r].next := node[r].oldest;
  end;

  -- new far NAK count rewinds
  if f.nak != node[r].farnak then
    node[r].farnak := f.nak;
    node[r].next := node[r].oldest;
    if CTRL_ON_NAK then
      node[r].pending := true;
    end;
  end;

  -- cumulative credits
  if avail(f.cres, node[r].sres) > RES_SIZE then
    error "reserved credit count beyond the far region";
  end;
  if avail(f.cshr, node[r].sshr) > SHR_SIZE then
    error "shared credit count beyond the far region";
  end;
  node[r].cres := f.cres;
  node[r].cshr := f.cshr;
end;

procedure accept_data(r: side_t; f: flit_t);
var s: side_t;
var held: 0..BUF_SIZE;
begin
  s := 1 - r;

  -- ownership and order of messages
  if node[r].rxcnt >= nmsg(1 - r) then
    error "DATA accepted beyond the messages of the session";
  end;
  if f.idx != node[r].rxcnt then
    error "sequence number aliased a message of another position";
  end;
  if isundefined(node[r].peer_epoch) then
    node[r].peer_epoch := f.epoch;
  elsif f.epoch != node[r].peer_epoch then
    error "message of another far session";
  end;
  if pair[s][f.epoch] = 0 then
    pair[s][f.epoch] := node[r].epoch;
  elsif pair[s][f.epoch] != node[r].epoch then
    error "far session paired with two receiver sessions";
  end;
  if dlv[s][f.epoch] != f.idx then
    error "message accepted twice or out of order";
  end;
  dlv[s][f.epoch] := dlv[s][f.epoch] + 1;

  -- inbound region never overflows
  held := 0;
  for i: 0..BUF_SIZE-1 do
    if i < node[r].bufn then
      if node[r].buf[i] = f.kind then
        held := held + 1;
      end;
    end;
  end;
  if f.kind = RESERVED & held >= RES_SIZE then
    error "reserved region overflow";
  end;
  if f.kind = SHARED & held >= SHR_SIZE then
    error "shared region overflow";
  end;
  node[r].buf[node[r].bufn] := f.kind;
  node[r].bufn := node[r].bufn + 1;

  node[r].rxcnt := node[r].rxcnt + 1;
  node[r].dropping := false;
  node[r].pending := true;
end;

procedure receive_good(r: side_t; f: flit_t);
var diff: 0..SEQ_MOD-1;
begin
  switch node[r].link
  case DOWN:
    -- ignored

  case INIT_SEND:
    if f.ftype = F_INIT then
      node[r].heard := true;
      node[r].cres := RES_SIZE;
      node[r].cshr := SHR_SIZE;
      if f.heard then
        node[r].link := UP;
      end;
    elsif node[r].heard then
      node[r].link := UP;
    end;

  case UP:
    if f.ftype = F_INIT then
      if !f.heard then
        take_down(r);
      end;
    else
      use_fields(r, f);
      if f.ftype = F_DATA then
        diff := (f.seq + SEQ_MOD - seq_of(node[r].rxcnt)) % SEQ_MOD;
        if diff = 0 then
          accept_data(r, f);
        elsif diff >= SEQ_MOD - WINDOW then
          -- duplicate after a replay
          node[r].pending := true;
        elsif diff <= WINDOW - 1 then
          error_event(r);
        else
          error "DATA sequence number outside the window";
        end;
      end;
    end;
  end;
end;

procedure receive_bad(r: side_t);
begin
  if node[r].link = UP then
    error_event(r);
  end;
end;

-- rules

ruleset s: side_t do

  rule "reset"
    node[s].link != DOWN & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    take_down(s);
    if TIMED_FLUSH then
      mark_old(0);
      mark_old(1);
    end;
  end;

  rule "start INIT"
    node[s].link = DOWN & !(TIMED_FLUSH & (has_old(0) | has_old(1)))
  ==>
  begin
    assert node[s].epoch < MAX_EPOCH "too many link restarts";
    node[s].epoch := node[s].epoch + 1;
    node[s].link := INIT_SEND;
    begin_session(s);
  end;

  rule "send INIT"
    node[s].link = INIT_SEND & ch[s].n < CHAN
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.ftype := F_INIT;
    f.heard := node[s].heard;
    f.epoch := node[s].epoch;
    f.old := false;
    push(s, f);
  end;

  rule "send replayed DATA"
    node[s].link = UP & node[s].next < node[s].wr & ch[s].n < CHAN
  ==>
  begin
    send_data(s, node[s].next);
    node[s].next := node[s].next + 1;
  end;

  rule "send new DATA"
    node[s].link = UP & node[s].next = node[s].wr & can_send_new(s) & ch[s].n < CHAN
  ==>
  begin
    if avail(node[s].cres, node[s].sres) > 0 then
      node[s].stored[node[s].wr] := RESERVED;
      node[s].sres := (node[s].sres + 1) % CRED_MOD;
    else
      node[s].stored[node[s].wr] := SHARED;
      node[s].sshr := (node[s].sshr + 1) % CRED_MOD;
    end;
    send_data(s, node[s].wr);
    node[s].wr := node[s].wr + 1;
    node[s].next := node[s].wr;
  end;

  rule "send scheduled CTRL"
    node[s].link = UP & node[s].next = node[s].wr & node[s].pending & ch[s].n < CHAN
  ==>
  begin
    send_ctrl(s);
  end;

  rule "send idle CTRL"
    IDLE_CTRL & node[s].link = UP & node[s].next = node[s].wr & !node[s].pending
    & !can_send_new(s) & ch[s].n = 0
  ==>
  begin
    send_ctrl(s);
  end;

  rule "replay timeout"
    node[s].link = UP & node[s].oldest < node[s].wr & node[s].next != node[s].oldest
  ==>
  begin
    node[s].next := node[s].oldest;
  end;

  rule "fabric frees an inbound entry"
    node[s].link = UP & node[s].bufn > 0
  ==>
  begin
    if node[s].buf[0] = RESERVED then
      node[s].fres := (node[s].fres + 1) % CRED_MOD;
    else
      node[s].fshr := (node[s].fshr + 1) % CRED_MOD;
    end;
    for i: 0..BUF_SIZE-2 do
      if i + 1 < node[s].bufn then
        node[s].buf[i] := node[s].buf[i + 1];
      end;
    end;
    node[s].bufn := node[s].bufn - 1;
    undefine node[s].buf[node[s].bufn];
    node[s].pending := true;
  end;

  rule "flit arrives"
    ch[s].n > 0
  ==>
  var f: flit_t;
  begin
    f := ch[s].f[0];
    pop(s);
    if f.old & node[1 - s].link != DOWN then
      mark_old(1 - s);
    end;
    receive_good(1 - s, f);
  end;

  rule "flit arrives with bad CRC"
    ch[s].n > 0
  ==>
  begin
    if ch[s].f[0].old & node[1 - s].link != DOWN then
      mark_old(1 - s);
    end;
    pop(s);
    receive_bad(1 - s);
  end;

  rule "flit lost"
    DROP_FLITS & ch[s].n > 0
  ==>
  begin
    pop(s);
  end;

end;

startstate
begin
  resets_left := RESETS;
  for s: side_t do
    node[s].link := DOWN;
    node[s].epoch := 0;
    clear_session(s);
    ch[s].n := 0;
    undefine ch[s].f;
    for e: epoch_t do
      dlv[s][e] := 0;
      pair[s][e] := 0;
    end;
  end;
end;

invariant "credits held within the far region"
  forall s: side_t do
    node[s].link = UP ->
      (avail(node[s].cres, node[s].sres) <= RES_SIZE
       & avail(node[s].cshr, node[s].sshr) <= SHR_SIZE)
  end;

invariant "replay window within its size"
  forall s: side_t do
    node[s].link = UP -> node[s].wr - node[s].oldest <= WINDOW
  end;

liveness "session completes"
  forall s: side_t do
    node[s].link = UP & node[s].wr = nmsg(s) & node[s].oldest = nmsg(s)
  end;
