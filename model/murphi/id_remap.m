-- id_remap pipeline of Haridwar-D2D, one rule firing per fabric clock cycle
--
-- Stage 1 compares the far ID of the request it holds against every valid entry and
-- against the stage-2 update of the same cycle, and decides hit, miss or wait. Stage 2
-- reuses the hit entry or allocates the lowest free one and presents the request to the
-- fabric. A response (B, or R with RLAST) releases its entry by local ID in any cycle.
-- The fabric returns responses of different local IDs in any order and of one local ID
-- in request order.
--
-- Left out, and why:
--   One table. The read and write tables are two instances with no shared state; the
--   exclusive pair across the tables meets only in the fabric's monitor, and the
--   uniqueness of exclusive local IDs is checked here per table.
--   Request and response payloads, bursts and W beats. A request is its far ID and lock.
--   REMAP_DEPTH is 2 and there are three far IDs: 0x005, 0x805 (differing in the top bit
--   only) and 0x006. The remap and fabric handshakes have no back-pressure of their own
--   beyond the stalls that the pipeline states.
--   The count limit is taken from the start of the cycle, so a release makes room one
--   cycle later.
--
-- Properties: each outstanding request is owned by exactly one entry (or, if exclusive,
-- one exclusive local ID) that holds its far ID; responses of one far ID come back in
-- request order and restore the right far ID; exclusive local IDs never collide between
-- far IDs; counts stay within 1..REMAP_DEPTH; every state can reach an empty table.

const
  DEPTH: 2;
  FARS: 3;
  MAX_OUT: DEPTH;

  -- design switches; the design is NEW_EXCL_ID, EXCL_BLOCKS, FORWARD and HIT_SETS_VALID true
  NEW_EXCL_ID: true;
  EXCL_BLOCKS: true;
  FORWARD: true;
  HIT_SETS_VALID: true;

type
  entry_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  far_t: 0..FARS-1;
  out_t: 0..MAX_OUT;

  local_t: record
    excl: boolean;
    value: 0..FARS-1;
  end;

  entry_rec: record
    valid: boolean;
    far: far_t;
    count: count_t;
    excl: boolean;
  end;

  req_t: record
    valid: boolean;
    far: far_t;
    excl: boolean;
    hit: boolean;
    index: entry_t;
  end;

  fabric_rec: record
    local: local_t;
    far: far_t;
  end;

var
  table: array [entry_t] of entry_rec;
  s1: req_t;
  s2: req_t;
  fabric_n: out_t;
  fabric: array [0..MAX_OUT-1] of fabric_rec;

-- far IDs 0x005, 0x805 and 0x006; the first two share their low 11 bits
function low11(f: far_t): 0..1;
begin
  return (f = 2) ? 1 : 0;
end;

function excl_local(f: far_t): local_t;
var l: local_t;
begin
  l.excl := true;
  if NEW_EXCL_ID then
    l.value := f;
  else
    l.value := low11(f);
  end;
  return l;
end;

function outstanding(): 0..DEPTH+1;
var total: 0..DEPTH+1;
begin
  total := 0;
  for e: entry_t do
    if table[e].valid then
      total := total + table[e].count;
    end;
  end;
  return total;
end;

-- stage 1 decision: 0 wait, 1 go
function stage1_go(): boolean;
var busy: boolean;
var exclusive_busy: boolean;
var total: 0..DEPTH+2;
begin
  total := outstanding() + (s2.valid ? 1 : 0);
  if total >= DEPTH then
    return false;
  end;
  busy := false;
  exclusive_busy := false;
  for e: entry_t do
    if table[e].valid & table[e].far = s1.far then
      busy := true;
      if table[e].excl then
        exclusive_busy := true;
      end;
    end;
  end;
  if s2.valid & s2.far = s1.far then
    busy := true;
    if s2.excl then
      exclusive_busy := true;
    end;
  end;
  if s1.excl then
    return !busy;
  end;
  if EXCL_BLOCKS & exclusive_busy then
    return false;
  end;
  return true;
end;

-- the fabric keeps the order of one local ID only
function may_return(k: out_t): boolean;
begin
  if k >= fabric_n then
    return false;
  end;
  for i: 0..MAX_OUT-1 do
    if i < k then
      if fabric[i].local = fabric[k].local then
        return false;
      end;
    end;
  end;
  return true;
end;

-- one fabric clock cycle; req: 0 no request, 1..2*FARS a new request;
-- resp: 0 no response, i+1 the fabric returns outstanding request i
ruleset req: 0..2*FARS; resp: 0..MAX_OUT do
  rule "cycle"
    (resp = 0 | may_return(resp - 1)) & (req = 0 | !s1.valid | stage1_go())
  ==>
  var next_s2: req_t;
  var s1_moves: boolean;
  var taken: entry_t;
  var found: boolean;
  var local: local_t;
  var r: fabric_rec;
  var released: boolean;
  var release_index: entry_t;
  begin
    -- stage 1 compare, with the stage-2 update of this cycle forwarded
    undefine next_s2;
    next_s2.valid := false;
    s1_moves := false;
    if s1.valid then
      if stage1_go() then
        s1_moves := true;
        next_s2 := s1;
        next_s2.hit := false;
        if !s1.excl then
          for e: entry_t do
            if table[e].valid & !table[e].excl & table[e].far = s1.far then
              next_s2.hit := true;
              next_s2.index := e;
            end;
          end;
          if FORWARD & s2.valid & !s2.excl & s2.far = s1.far then
            next_s2.hit := true;
            if s2.hit then
              next_s2.index := s2.index;
            else
              -- lowest free entry, the one stage 2 takes this cycle
              found := false;
              for e: entry_t do
                if !found & !table[e].valid then
                  found := true;
                  next_s2.index := e;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- response from the fabric, released by local ID
    released := false;
    if resp > 0 then
      r := fabric[resp - 1];
      for i: 0..MAX_OUT-1 do
        if i < resp - 1 then
          if fabric[i].far = r.far then
            error "responses of one far ID returned out of request order";
          end;
        end;
      end;
      if r.local.excl then
        found := false;
        for e: entry_t do
          if !found & table[e].valid & table[e].excl & excl_local(table[e].far) = r.local then
            found := true;
            release_index := e;
          end;
        end;
        if !found then
          error "exclusive response with no entry";
        end;
      else
        release_index := r.local.value;
      end;
      if !table[release_index].valid | table[release_index].count = 0 then
        error "response released a free entry";
      end;
      if table[release_index].far != r.far then
        error "response restored the wrong far ID";
      end;
      for i: 0..MAX_OUT-2 do
        if i >= resp - 1 & i + 1 < fabric_n then
          fabric[i] := fabric[i + 1];
        end;
      end;
      fabric_n := fabric_n - 1;
      undefine fabric[fabric_n];
      released := true;
    end;

    -- stage 2 hit or allocate, against the table as it was at the start of the cycle
    if s2.valid then
      if s2.hit then
        taken := s2.index;
        if table[taken].valid then
          if table[taken].far != s2.far | table[taken].excl then
            error "hit on an entry of another far ID";
          end;
        end;
      else
        found := false;
        for e: entry_t do
          if !found & !table[e].valid then
            found := true;
            taken := e;
          end;
        end;
        if !found then
          error "no free entry for a miss";
        end;
      end;
      if s2.excl then
        local := excl_local(s2.far);
        for i: 0..MAX_OUT-1 do
          if i < fabric_n then
            if fabric[i].local = local & fabric[i].far != s2.far then
              error "two far IDs share one exclusive local ID";
            end;
          end;
        end;
      else
        local.excl := false;
        local.value := taken;
      end;
      if fabric_n >= MAX_OUT then
        error "more requests outstanding than REMAP_DEPTH";
      end;
      fabric[fabric_n].local := local;
      fabric[fabric_n].far := s2.far;
      fabric_n := fabric_n + 1;
    end;

    -- entry updates; a release and a stage-2 hit may meet on one entry
    if released then
      table[release_index].count := table[release_index].count - 1;
      if table[release_index].count = 0 then
        table[release_index].valid := false;
      end;
    end;
    if s2.valid then
      if s2.hit then
        -- the entry may have been released since the compare; the hit writes it back
        table[taken].count := table[taken].count + 1;
        if HIT_SETS_VALID then
          table[taken].valid := true;
          table[taken].far := s2.far;
          table[taken].excl := false;
        end;
      else
        table[taken].valid := true;
        table[taken].far := s2.far;
        table[taken].count := 1;
        table[taken].excl := s2.excl;
      end;
    end;

    -- advance
    s2 := next_s2;
    if s1_moves then
      s1.valid := false;
    end;
    if req > 0 & !s1.valid then
      s1.valid := true;
      s1.far := (req - 1) % FARS;
      s1.excl := req > FARS;
    end;
    if !s1.valid then
      undefine s1;
      s1.valid := false;
    end;
    if !s2.valid then
      undefine s2;
      s2.valid := false;
    end;
    for e: entry_t do
      if !table[e].valid then
        undefine table[e];
        table[e].valid := false;
        table[e].count := 0;
      end;
    end;
  end;
end;

startstate
begin
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
    table[e].count := 0;
  end;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  fabric_n := 0;
  undefine fabric;
end;

-- ownership: entry counts equal the requests the fabric holds under the entry
function held(e: entry_t): out_t;
var n: out_t;
begin
  n := 0;
  for i: 0..MAX_OUT-1 do
    if i < fabric_n then
      if table[e].excl then
        if fabric[i].local = excl_local(table[e].far) & fabric[i].far = table[e].far then
          n := n + 1;
        end;
      elsif !fabric[i].local.excl & fabric[i].local.value = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "entry counts match the requests outstanding"
  forall e: entry_t do
    table[e].valid -> (table[e].count >= 1 & table[e].count = held(e))
  end;

invariant "every outstanding request owned by one entry with its far ID"
  forall i: 0..MAX_OUT-1 do
    i < fabric_n ->
      (fabric[i].local.excl
       | (table[fabric[i].local.value].valid
          & !table[fabric[i].local.value].excl
          & table[fabric[i].local.value].far = fabric[i].far))
  end;

invariant "one normal entry per far ID"
  forall e: entry_t do forall f: entry_t do
    (e != f & table[e].valid & table[f].valid & !table[e].excl & !table[f].excl)
      -> table[e].far != table[f].far
  end end;

invariant "outstanding within REMAP_DEPTH"
  outstanding() <= DEPTH;

liveness "table drains"
  fabric_n = 0 & !s1.valid & !s2.valid;
