-- Flush handshake of Haridwar-D2D, link_ctrl against the fabric side of in_crossing
--
-- The link side raises link_req, the fabric side drains its ports and raises fab_ack,
-- the link side clears its pointers for one cycle (FLUSH_CLEAR), drops link_req and waits
-- for fab_ack to fall and the quiet time to end (FLUSH_RELEASE), and then runs INIT. The
-- fabric side opens its ports when it sees link_up. Both state machines follow the RTL
-- register by register, and each level crosses through its two-flop synchronizer.
-- rst_link_n, rst_fab_n and the far die's restart come at any time, RESETS of them in
-- all, and a reset lasts as long as it likes beyond its minimum.
--
-- Abstractions, and why:
--   Time runs in ticks of 1/6 ns, so the link clock (1.5 GHz) has an edge every
--   LINK_PERIOD = 4 ticks, or of 1/4.8 ns (208.3 ps) for the 1.6 GHz grade, 3 ticks a link
--   period. The fabric clock has one every FAB_PERIOD ticks (5 or 4 for 1.2 GHz, 20 or 16
--   for 300 MHz, 30 or 24 for 200 MHz, 40 or 32 for 150 MHz, 48 for 125 MHz at 1.5 GHz
--   only, 60 or 48 for 100 MHz), and the edges repeat every HYPER ticks. Any event may wait
--   a whole number of link periods, so PHASES start phases of the fabric clock, the greatest
--   common divisor of the two periods, cover every phase.
--   The clocks are asynchronous, so a synchronizer flop that samples within one tick of a
--   change of its input may take either value, and with SKEW the bits of one synchronizer
--   resolve on their own.
--   Nothing changes between two edges, so the model steps from one edge of either clock
--   to the next, and events between them fire in any order before the next edge.
--   Each reset is its synchronized form, asserted at any tick and held for at least
--   RESET_EDGES edges of its clock (4 cycles at the port give 2 after the synchronizer).
--   The quiet-time counter counts exactly up to ACK_SETTLE_CYCLES (16). The 128-cycle
--   quiet time (down_done) ends at a free point after that, and the INIT exchange with
--   the far die (INIT_UNHEARD and INIT_HEARD, one state here) takes
--   INIT_CYCLES link cycles or more. Both are far longer in the design, and the model
--   allows every longer wait.
--   The drain of the ports takes any time, and a fabric reset leaves them idle. A good
--   flit can hold off the restart seen while up by any number of cycles.
--
-- Properties: a request raised after the settle wait finds no acknowledge of an earlier
-- request set or in flight, and the fabric side no longer sees the withdrawn request
-- (the assumption that ACK_SETTLE_CYCLES rests on; without SETTLE_ON_RESTART, FLUSH_IDLE
-- entered on a fabric restart has no settle wait). link_ctrl enters FLUSH_CLEAR and
-- FLUSH_RELEASE only for a request that the fabric side has drained for: a ghost number
-- follows each link_req pulse through the synchronizer, the fabric side records the one
-- it drained on, and a low pulse that the synchronizer missed joins two requests into
-- one. SETTLE_CHECK and CLEAR_CHECK switch these two checks off, so that a run can go on
-- to the hang that a broken rule leads to.
-- Time always goes on, so a deadlock of the handshake shows as a failure of the
-- liveness property: from every state, once the resets have ended, the link is UP and
-- the fabric side is in FLUSH_UP. A run that never withdraws a request that the fabric
-- side has seen fails its cover property, so a cut that loses that case is noticed.

const
  LINK_PERIOD: 4;
  FAB_PERIOD: 5;
  HYPER: 20;
  PHASES: 1;
  RESET_EDGES: 2;
  ACK_SETTLE_CYCLES: 16;
  INIT_CYCLES: 4;
  RESETS: 2;
  MAX_REQUEST: 7;

  -- design switches; the design has all four true
  SETTLE_WAIT: true;
  RESTART_IN_FLUSH: true;

  -- the echo wait, not in the design: the fabric side returns its synchronized request
  -- (fab_req_seen) through a third bit of the link side's synchronizer, and FLUSH_IDLE
  -- requests only when that echo and the acknowledge read low, with ECHO_TWO_CYCLES on this
  -- and the previous link cycle
  ECHO_WAIT: false;
  ECHO_TWO_CYCLES: true;

  -- check the settle wait's assumption on every new request, and that every clear is for
  -- a drained request
  SETTLE_CHECK: true;
  CLEAR_CHECK: true;

  -- stop at the first state of a hang of the fabric side in FLUSH_DRAIN, so that the
  -- trace shows the whole sequence and not only the way into a state without a way out
  HANG_CHECK: false;

  -- the bits of one synchronizer may resolve differently on one edge
  SKEW: true;

  -- a fabric restart seen during INIT starts the flush again (in the heard state only on
  -- an edge without a good flit), and a fabric restart that sends link_ctrl back to
  -- FLUSH_IDLE restarts the quiet-time counter, so that the new request waits out the
  -- settle time; both false give the rules of link_ctrl before they were added
  RESTART_IN_INIT: true;
  SETTLE_ON_RESTART: true;

type
  tick_t: 0..HYPER-1;
  phase_t: 0..PHASES-1;
  request_t: 0..MAX_REQUEST;
  link_state_t: enum { L_IDLE, L_REQUEST, L_CLEAR, L_RELEASE, L_INIT, L_UP };
  fab_state_t: enum { F_RESET, F_DRAIN, F_ACKED, F_WAIT_UP, F_UP };

var
  tick: tick_t;
  phase: phase_t;
  resets_left: 0..RESETS;

  -- link domain
  rst_link: boolean;
  link_reset_edges: 0..RESET_EDGES;
  lstate: link_state_t;
  down_count: 0..ACK_SETTLE_CYCLES;
  down_done: boolean;
  init_edges: 0..INIT_CYCLES;
  init_heard: boolean;
  far_restart: boolean;
  -- ghost: FLUSH_IDLE entered on a fabric restart, so without the settle wait
  restart_idle: boolean;
  link_req: boolean;
  link_up: boolean;
  req_moved: boolean;
  up_moved: boolean;
  ack_stage1: boolean;
  ack_sync: boolean;
  restart_stage1: boolean;
  restart_sync: boolean;
  seen_stage1: boolean;
  seen_sync: boolean;
  idle_seen: boolean;

  -- fabric domain
  rst_fab: boolean;
  fab_reset_edges: 0..RESET_EDGES;
  fstate: fab_state_t;
  fab_ack: boolean;
  fab_restart: boolean;
  ack_moved: boolean;
  restart_moved: boolean;
  busy: boolean;
  req_stage1: boolean;
  req_sync: boolean;
  seen_moved: boolean;
  up_stage1: boolean;
  up_sync: boolean;

  -- ghosts: request numbers of link_req and of its synchronizer flops
  request: request_t;
  req_number: request_t;
  req_number_before: request_t;
  req_stage1_number: request_t;
  req_sync_number: request_t;
  drained: request_t;

function link_edge(): boolean;
begin
  return tick % LINK_PERIOD = 0;
end;

function fab_edge(): boolean;
begin
  return tick % FAB_PERIOD = phase % FAB_PERIOD;
end;

function edge_at(time: tick_t): boolean;
begin
  return time % LINK_PERIOD = 0 | time % FAB_PERIOD = phase % FAB_PERIOD;
end;

-- link_ctrl next state; flit is a good flit checked on this edge
function link_next(flit: boolean): link_state_t;
begin
  switch lstate
  case L_IDLE:
    if !ack_sync & (down_count >= ACK_SETTLE_CYCLES | !SETTLE_WAIT)
       & (!ECHO_WAIT | (!seen_sync & (idle_seen | !ECHO_TWO_CYCLES))) then
      return L_REQUEST;
    end;
  case L_REQUEST:
    if ack_sync then
      return L_CLEAR;
    end;
  case L_CLEAR:
    if RESTART_IN_FLUSH & restart_sync then
      return L_IDLE;
    end;
    return L_RELEASE;
  case L_RELEASE:
    if RESTART_IN_FLUSH & restart_sync then
      return L_IDLE;
    elsif !ack_sync & down_done then
      return L_INIT;
    end;
  case L_INIT:
    if RESTART_IN_INIT & restart_sync & !(init_heard & flit) then
      return L_IDLE;
    elsif init_heard then
      return L_UP;
    end;
  case L_UP:
    if far_restart | (restart_sync & !flit) then
      return L_IDLE;
    end;
  end;
  return lstate;
end;

-- fabric side next state
function fab_next(): fab_state_t;
begin
  switch fstate
  case F_RESET:
    if req_sync then
      return F_DRAIN;
    end;
  case F_DRAIN:
    if req_sync & !busy then
      return F_ACKED;
    end;
  case F_ACKED:
    if !req_sync then
      return F_WAIT_UP;
    end;
  case F_WAIT_UP:
    if req_sync then
      return F_DRAIN;
    elsif up_sync then
      return F_UP;
    end;
  case F_UP:
    if !up_sync | req_sync then
      return F_DRAIN;
    end;
  end;
  return fstate;
end;

-- registered outputs after this tick
function next_link_req(flit: boolean): boolean;
var next: link_state_t;
begin
  if !link_edge() then
    return link_req;
  elsif rst_link then
    return false;
  end;
  next := link_next(flit);
  return next = L_REQUEST | next = L_CLEAR;
end;

function next_link_up(flit: boolean): boolean;
begin
  if !link_edge() then
    return link_up;
  elsif rst_link then
    return false;
  end;
  return link_next(flit) = L_UP;
end;

function next_fab_ack(): boolean;
begin
  if !fab_edge() then
    return fab_ack;
  elsif rst_fab then
    return false;
  end;
  return fstate = F_ACKED & fab_next() = F_ACKED;
end;

function next_fab_restart(): boolean;
begin
  if !fab_edge() then
    return fab_restart;
  elsif rst_fab then
    return true;
  end;
  return fab_next() = F_RESET;
end;

-- A synchronizer flop that samples within a tick of a change of its input may take the
-- other value. other is the value after a change on this tick, or the one before a
-- change on the last tick.
function sample(now: boolean; after: boolean; flip: boolean): boolean;
begin
  if !flip then
    return now;
  elsif after != now then
    return after;
  end;
  return !now;
end;

function ack_near(): boolean;
begin
  return link_edge() & (ack_moved | next_fab_ack() != fab_ack);
end;

function restart_near(): boolean;
begin
  return link_edge() & (restart_moved | next_fab_restart() != fab_restart);
end;

-- fab_req_seen is the last flop of the fabric side's request synchronizer
function next_req_seen(): boolean;
begin
  if fab_edge() then
    return req_stage1;
  end;
  return req_sync;
end;

function seen_near(): boolean;
begin
  return ECHO_WAIT & link_edge() & (seen_moved | next_req_seen() != req_sync);
end;

function req_near(flit: boolean): boolean;
begin
  return fab_edge() & (req_moved | next_link_req(flit) != link_req);
end;

function up_near(flit: boolean): boolean;
begin
  return fab_edge() & (up_moved | next_link_up(flit) != link_up);
end;

function ack_in_flight(): boolean;
begin
  return fab_ack | ack_stage1;
end;

-- one tick; each flip takes the other value at a synchronizer flop that samples near a change
ruleset flip_ack: boolean; flip_restart: boolean; flip_seen: boolean; flip_req: boolean;
        flip_up: boolean; flit: boolean do
  rule "tick"
    (!flip_ack | ack_near()) & (!flip_restart | restart_near()) & (!flip_seen | seen_near())
    & (!flip_req | req_near(flit)) & (!flip_up | up_near(flit))
    & (SKEW | !(ack_near() & restart_near()) | flip_ack = flip_restart)
    & (SKEW | !(ack_near() & seen_near()) | flip_ack = flip_seen)
    & (SKEW | !(restart_near() & seen_near()) | flip_restart = flip_seen)
    & (SKEW | !(req_near(flit) & up_near(flit)) | flip_req = flip_up)
    & (!flit | (link_edge() & !rst_link & lstate = L_UP & restart_sync))
  ==>
  var new_req, new_up, new_ack, new_restart, old_seen, new_seen: boolean;
  var link_to: link_state_t;
  var fab_to: fab_state_t;
  var old_request_seen: boolean;
  var drained_before: request_t;
  var gap: 1..HYPER;
  begin
    drained_before := drained;

    -- the fabric side still sees a withdrawn request, or its acknowledge is on the way
    old_request_seen := ack_in_flight() | req_stage1 | req_sync;
    new_req := next_link_req(flit);
    new_up := next_link_up(flit);
    new_ack := next_fab_ack();
    new_restart := next_fab_restart();
    old_seen := req_sync;
    new_seen := next_req_seen();

    -- fabric domain edge
    if fab_edge() then
      fab_to := fab_next();
      if !rst_fab & fstate = F_DRAIN & fab_to = F_ACKED then
        drained := req_sync_number;
      end;
      -- a low pulse that the synchronizer missed joins two requests into one
      if req_sync & req_stage1 & drained = req_sync_number then
        drained := req_stage1_number;
      end;
      req_sync := req_stage1;
      req_sync_number := req_stage1_number;
      up_sync := up_stage1;
      req_stage1 := sample(link_req, new_req, flip_req);
      if !flip_req then
        req_stage1_number := req_number;
      elsif new_req != link_req then
        req_stage1_number := new_req ? request + 1 : 0;
      else
        req_stage1_number := req_number_before;
      end;
      up_stage1 := sample(link_up, new_up, flip_up);
      if rst_fab then
        fstate := F_RESET;
        busy := false;
        if fab_reset_edges < RESET_EDGES then
          fab_reset_edges := fab_reset_edges + 1;
        end;
      else
        fstate := fab_to;
      end;
    end;

    -- link domain edge
    if link_edge() then
      link_to := link_next(flit);
      if rst_link then
        lstate := L_IDLE;
        down_count := 0;
        down_done := false;
        init_edges := 0;
        init_heard := false;
        far_restart := false;
        restart_idle := false;
        if link_reset_edges < RESET_EDGES then
          link_reset_edges := link_reset_edges + 1;
        end;
      else
        if link_to != lstate & (link_to = L_CLEAR | link_to = L_RELEASE) then
          if CLEAR_CHECK & drained_before != request then
            error "link side clears for a request that the fabric side has not drained for";
          end;
        end;
        if link_to = L_REQUEST & lstate = L_IDLE then
          if SETTLE_CHECK & SETTLE_WAIT & (!restart_idle | SETTLE_ON_RESTART) & old_request_seen then
            error "request after the settle wait with an acknowledge of an earlier request possible";
          end;
          assert request < MAX_REQUEST "more flush requests than MAX_REQUEST";
          request := request + 1;
        end;

        -- the quiet-time counter, held at zero while up
        if lstate = L_UP
           | (SETTLE_ON_RESTART & link_to = L_IDLE & lstate != L_IDLE) then
          down_count := 0;
          down_done := false;
        elsif down_count < ACK_SETTLE_CYCLES then
          down_count := down_count + 1;
        end;

        if link_to = L_INIT & lstate = L_INIT then
          if init_edges < INIT_CYCLES then
            init_edges := init_edges + 1;
          end;
        else
          init_edges := 0;
          init_heard := false;
        end;
        if link_to = L_IDLE & lstate != L_IDLE & lstate != L_UP then
          restart_idle := true;
        elsif link_to != L_IDLE then
          restart_idle := false;
        end;
        far_restart := false;
        lstate := link_to;
      end;
      if ECHO_WAIT then
        idle_seen := !ack_sync & !seen_sync;
        seen_sync := seen_stage1;
        seen_stage1 := sample(old_seen, new_seen, flip_seen);
      end;
      ack_sync := ack_stage1;
      restart_sync := restart_stage1;
      ack_stage1 := sample(fab_ack, new_ack, flip_ack);
      restart_stage1 := sample(fab_restart, new_restart, flip_restart);
    end;

    -- Nothing changes between edges, so time jumps to the next edge of either clock. A
    -- change is near a flop only when that edge is the very next tick.
    gap := 1;
    while !edge_at((tick + gap) % HYPER) do
      gap := gap + 1;
    end;

    -- output registers
    req_moved := gap = 1 & new_req != link_req;
    up_moved := gap = 1 & new_up != link_up;
    ack_moved := gap = 1 & new_ack != fab_ack;
    restart_moved := gap = 1 & new_restart != fab_restart;
    seen_moved := ECHO_WAIT & gap = 1 & new_seen != old_seen;
    if new_req != link_req then
      req_number_before := req_number;
    end;
    link_req := new_req;
    link_up := new_up;
    req_number := new_req ? request : 0;
    fab_ack := new_ack;
    fab_restart := new_restart;

    tick := (tick + gap) % HYPER;
  end;
end;

-- events between ticks

rule "quiet time ends"
  !rst_link & lstate != L_UP & down_count = ACK_SETTLE_CYCLES & !down_done
==>
begin
  down_done := true;
end;

rule "far die hears the INIT"
  !rst_link & lstate = L_INIT & init_edges = INIT_CYCLES & !init_heard
==>
begin
  init_heard := true;
end;

rule "far die restarts"
  !rst_link & lstate = L_UP & !far_restart & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  far_restart := true;
end;

rule "rst_link_n asserted"
  !rst_link & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  rst_link := true;
  link_reset_edges := 0;
end;

rule "rst_link_n released"
  rst_link & link_reset_edges = RESET_EDGES
==>
begin
  rst_link := false;
end;

rule "rst_fab_n asserted"
  !rst_fab & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  rst_fab := true;
  fab_reset_edges := 0;
end;

rule "rst_fab_n released"
  rst_fab & fab_reset_edges = RESET_EDGES
==>
begin
  rst_fab := false;
end;

rule "fabric traffic"
  !rst_fab & fstate = F_UP & !busy
==>
begin
  busy := true;
end;

rule "fabric ports go idle"
  busy & fstate != F_UP
==>
begin
  busy := false;
end;

rule "resets end"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- power-up: both domains in reset for their minimum length, at any phase of the clocks
ruleset start_phase: phase_t do
  startstate
  begin
    tick := 0;
    phase := start_phase;
    resets_left := RESETS;

    rst_link := true;
    link_reset_edges := RESET_EDGES;
    lstate := L_IDLE;
    down_count := 0;
    down_done := false;
    init_edges := 0;
    init_heard := false;
    far_restart := false;
    restart_idle := false;
    link_req := false;
    link_up := false;
    req_moved := false;
    up_moved := false;
    ack_stage1 := false;
    ack_sync := false;
    restart_stage1 := true;
    restart_sync := true;
    seen_stage1 := false;
    seen_sync := false;
    idle_seen := false;

    rst_fab := true;
    fab_reset_edges := RESET_EDGES;
    fstate := F_RESET;
    fab_ack := false;
    fab_restart := true;
    ack_moved := false;
    restart_moved := false;
    busy := false;
    req_stage1 := false;
    req_sync := false;
    seen_moved := false;
    up_stage1 := false;
    up_sync := false;

    request := 0;
    req_number := 0;
    req_number_before := 0;
    req_stage1_number := 0;
    req_sync_number := 0;
    drained := 0;
  end;
end;

liveness "both sides come up"
  !rst_link & !rst_fab & lstate = L_UP & fstate = F_UP;

-- With no reset left, nothing can take the link down or raise a new request here.
invariant "fabric side waits in FLUSH_DRAIN with the link up"
  !HANG_CHECK
  | !(resets_left = 0 & !rst_link & !rst_fab & lstate = L_UP & !far_restart
      & !fab_restart & !restart_stage1 & !restart_sync
      & fstate = F_DRAIN & !link_req & !req_stage1 & !req_sync);

-- every run must reach the case that the settle wait and the echo wait are for
cover "request withdrawn after the fabric side saw it"
  rst_link & req_sync & (fstate = F_DRAIN | fstate = F_ACKED);
