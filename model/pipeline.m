-- ==============================================================================
-- pipeline.m: accept pipeline and pending table, cycle by cycle
-- ==============================================================================

const
  ENTRIES  : 3;
  LINES    : 2;
  REQUESTS : 4;
  TXNS     : 2;
  STAGES   : 6;

  -- proposed fixes, false as the specification stands
  FIX_READY          : true;
  FIX_OWES_AT_LOOKUP : true;
  FIX_FREE_BYPASS    : true;
  FIX_FREE_ORDER     : true;

type
  entry_t  : 0..ENTRIES-1;
  line_t   : 0..LINES-1;
  seq_t    : 0..REQUESTS-1;
  txn_t    : 0..TXNS-1;
  stage_t  : 0..STAGES-1;
  status_t : enum { IDLE, ACCEPTED, PROBED, RELEASED };

  -- stage k holds the request accepted k edges ago, stage 5 is d5
  stage_rec : record
    valid : boolean;
    seq   : seq_t;
    line  : line_t;
    entry : entry_t;
    spec  : boolean;
  end;

  entry_rec : record
    valid       : boolean;
    line        : line_t;
    txn         : txn_t;
    in_pipe     : boolean;
    nospec      : boolean;
    probe_done  : boolean;
    spec        : boolean;
    owes_demand : boolean;
    in_flight   : boolean;
    has_pred    : boolean;
    pred        : entry_t;
    tail        : boolean;
  end;

  flit_rec : record
    valid : boolean;
    entry : entry_t;
    line  : line_t;
    txn   : txn_t;
    body  : seq_t;
    spec  : boolean;
  end;

  probe_rec : record
    valid : boolean;
    txn   : txn_t;
    hit   : boolean;
  end;

  lookup_rec : record
    valid : boolean;
    entry : entry_t;
    hit   : boolean;
  end;

  release_rec : record
    valid  : boolean;
    txn    : txn_t;
    issued : boolean;
  end;

  engine_rec : record
    ready   : boolean;
    stage   : array [stage_t] of stage_rec;
    entry   : array [entry_t] of entry_rec;
    body    : array [entry_t] of seq_t;
    probe   : probe_rec;
    lookup  : lookup_rec;
    release : release_rec;
    spec_q  : flit_rec;
    demand_q: flit_rec;
  end;

  request_rec : record
    status : status_t;
    line   : line_t;
    hit    : boolean;
    issued : boolean;
    flits  : 0..1;
  end;

var
  engine    : engine_rec;
  request   : array [seq_t] of request_rec;
  next_seq  : 0..REQUESTS;
  last_flit : array [line_t] of -1..REQUESTS-1;

-- ==============================================================================
-- Helpers
-- ==============================================================================

function free_count(e : engine_rec) : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for i : entry_t do
    if !e.entry[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function freeable(e : engine_rec; i : entry_t) : boolean;
begin
  return e.entry[i].valid & e.entry[i].probe_done & !e.entry[i].in_pipe
       & !e.entry[i].owes_demand & !e.entry[i].in_flight
       & (!FIX_FREE_ORDER | !e.entry[i].has_pred);
end;

procedure clear_flit(var flit : flit_rec);
begin
  undefine flit;
  flit.valid := false;
end;

function all_done() : boolean;
begin
  return next_seq = REQUESTS
       & (forall s : seq_t do
            request[s].status = RELEASED
            & request[s].flits = (request[s].issued ? 1 : 0)
          end)
       & (forall i : entry_t do !engine.entry[i].valid end)
       & (forall k : stage_t do !engine.stage[k].valid end);
end;

-- ==============================================================================
-- Home agent and link controller checks
-- ==============================================================================

procedure home_release(txn : txn_t; issued : boolean);
var found : boolean;
begin
  found := false;
  for s : seq_t do
    if request[s].status = PROBED & s % TXNS = txn then
      if found then
        error "release matches two requests";
      end;
      found := true;
      if !request[s].hit & !issued then
        error "probe miss released without issue";
      end;
      if request[s].flits > 0 & !issued then
        error "release says not issued after a flit left";
      end;
      request[s].status := RELEASED;
      request[s].issued := issued;
    end;
  end;
  if !found then
    error "release that no request expects";
  end;
end;

procedure link_receive(flit : flit_rec);
var seq : seq_t;
begin
  seq := flit.body;
  if request[seq].status = IDLE then
    error "flit for a request never accepted";
  end;
  if flit.line != request[seq].line | flit.txn != seq % TXNS then
    error "flit fields from two requests";
  end;
  if request[seq].flits = 1 then
    error "flit sent twice";
  end;
  if request[seq].status = RELEASED & !request[seq].issued then
    error "flit of a request released as not issued";
  end;
  if last_flit[flit.line] >= seq then
    error "reads of one line out of acceptance order";
  end;
  request[seq].flits := 1;
  last_flit[flit.line] := seq;
end;

-- ==============================================================================
-- Start
-- ==============================================================================

procedure reset_all();
begin
  undefine engine;
  undefine request;
  engine.ready := true;
  for k : stage_t do
    engine.stage[k].valid := false;
  end;
  for i : entry_t do
    engine.entry[i].valid := false;
  end;
  engine.probe.valid := false;
  engine.lookup.valid := false;
  engine.release.valid := false;
  engine.spec_q.valid := false;
  engine.demand_q.valid := false;
  for s : seq_t do
    request[s].status := IDLE;
    request[s].flits := 0;
  end;
  for l : line_t do
    last_flit[l] := -1;
  end;
  next_seq := 0;
end;

startstate "reset"
  reset_all();
end;

-- ==============================================================================
-- One fab_clk edge
-- ==============================================================================

-- line = LINES and probe = REQUESTS stand for no request and no probe result
ruleset line : 0..LINES; probe : 0..REQUESTS; hit : boolean;
        speculate : boolean; spec_leaves : boolean; demand_leaves : boolean do
  rule "edge"
    (line = LINES
     | engine.ready & next_seq < REQUESTS
       & (next_seq < TXNS | request[next_seq - TXNS].status = RELEASED))
    & (probe = REQUESTS | request[probe].status = ACCEPTED)
    & (probe < REQUESTS | !hit)
    & (!speculate | engine.stage[4].valid & !engine.entry[engine.stage[4].entry].nospec)
    & (!spec_leaves | engine.spec_q.valid)
    & (!demand_leaves | engine.demand_q.valid)
  ==>
  var was : engine_rec;
      freed : array [entry_t] of boolean;
      new : entry_t;
      found : boolean;
      m : entry_t;
      spec_write : boolean;
      issued : boolean;
  begin
    was := engine;

    -- flits that leave on the link retire their entries
    if spec_leaves then
      link_receive(was.spec_q);
      m := was.spec_q.entry;
      if !was.entry[m].valid | !was.entry[m].in_flight then
        error "retired flit belongs to no waiting entry";
      end;
      engine.entry[m].in_flight := false;
      clear_flit(engine.spec_q);
    end;
    if demand_leaves then
      link_receive(was.demand_q);
      m := was.demand_q.entry;
      if !was.entry[m].valid | !was.entry[m].in_flight then
        error "retired flit belongs to no waiting entry";
      end;
      engine.entry[m].in_flight := false;
      clear_flit(engine.demand_q);
    end;

    -- free
    for i : entry_t do
      freed[i] := freeable(was, i);
    end;
    for i : entry_t do
      if freed[i] then
        for j : entry_t do
          if was.entry[j].valid & was.entry[j].has_pred & was.entry[j].pred = i then
            engine.entry[j].has_pred := false;
            undefine engine.entry[j].pred;
          end;
        end;
        undefine engine.entry[i];
        engine.entry[i].valid := false;
      end;
    end;

    -- allocation at edge 1 of the request in stage 0
    if was.stage[0].valid then
      found := false;
      for i : entry_t do
        if !found & !was.entry[i].valid then
          new := i;
          found := true;
        end;
      end;
      if !found then
        error "accepted request finds no free entry";
      end;

      engine.entry[new].valid := true;
      engine.entry[new].line := was.stage[0].line;
      engine.entry[new].txn := was.stage[0].seq % TXNS;
      engine.entry[new].in_pipe := true;
      engine.entry[new].probe_done := false;
      engine.entry[new].spec := false;
      engine.entry[new].owes_demand := false;
      engine.entry[new].in_flight := false;
      engine.entry[new].has_pred := false;
      engine.entry[new].nospec := false;
      engine.entry[new].tail := true;
      engine.body[new] := was.stage[0].seq;

      for i : entry_t do
        if was.entry[i].valid & was.entry[i].tail
           & was.entry[i].line = was.stage[0].line
           & !(FIX_FREE_BYPASS & freed[i]) then
          if !freed[i] then
            engine.entry[i].tail := false;
          end;
          engine.entry[new].has_pred := true;
          engine.entry[new].pred := i;
          engine.entry[new].nospec := true;
        end;
      end;
    end;

    -- pipeline shift, decision into d5
    for k : stage_t do
      if k > 0 then
        engine.stage[k] := was.stage[k - 1];
      end;
    end;
    if was.stage[0].valid then
      engine.stage[1].entry := new;
    end;
    if was.stage[4].valid then
      engine.stage[5].spec := speculate;
    end;

    -- spec write at edge 6, cancelled by a lookup registered by edge 5
    spec_write := false;
    if was.stage[5].valid then
      m := was.stage[5].entry;
      if was.stage[5].spec & !was.entry[m].probe_done & !was.spec_q.valid then
        spec_write := true;
        engine.spec_q.valid := true;
        engine.spec_q.entry := m;
        engine.spec_q.line := was.stage[5].line;
        engine.spec_q.txn := was.stage[5].seq % TXNS;
        engine.spec_q.body := was.stage[5].seq;
        engine.spec_q.spec := true;
        engine.entry[m].spec := true;
        engine.entry[m].in_flight := true;
      end;
      engine.entry[m].in_pipe := false;
    end;

    -- probe lookup at P+1
    undefine engine.lookup;
    engine.lookup.valid := false;
    if was.probe.valid then
      found := false;
      for i : entry_t do
        if was.entry[i].valid & !was.entry[i].probe_done & was.entry[i].txn = was.probe.txn then
          if found then
            error "probe result matches two entries";
          end;
          found := true;
          m := i;
        end;
      end;
      if !found then
        error "probe result that no entry expects";
      end;
      engine.entry[m].probe_done := true;
      engine.lookup.valid := true;
      engine.lookup.entry := m;
      engine.lookup.hit := was.probe.hit;
      if FIX_OWES_AT_LOOKUP then
        if !was.probe.hit & !(was.entry[m].spec | spec_write & was.stage[5].entry = m) then
          engine.entry[m].owes_demand := true;
        end;
      end;
    end;

    -- release at P+2
    undefine engine.release;
    engine.release.valid := false;
    if was.lookup.valid then
      m := was.lookup.entry;
      if !was.entry[m].valid then
        error "release computed for a free entry";
      end;
      issued := was.entry[m].spec | !was.lookup.hit;
      engine.release.valid := true;
      engine.release.txn := was.entry[m].txn;
      engine.release.issued := issued;
      if !FIX_OWES_AT_LOOKUP & !was.lookup.hit & !was.entry[m].spec then
        engine.entry[m].owes_demand := true;
      end;
    end;

    -- demand flit, lowest eligible entry
    if !was.demand_q.valid | demand_leaves then
      found := false;
      for i : entry_t do
        if !found & was.entry[i].valid & was.entry[i].owes_demand & !was.entry[i].has_pred then
          found := true;
          m := i;
        end;
      end;
      if found then
        engine.demand_q.valid := true;
        engine.demand_q.entry := m;
        engine.demand_q.line := was.entry[m].line;
        engine.demand_q.txn := was.entry[m].txn;
        engine.demand_q.body := was.body[m];
        engine.demand_q.spec := false;
        engine.entry[m].owes_demand := false;
        engine.entry[m].in_flight := true;
      end;
    end;

    -- home agent samples the release
    if was.release.valid then
      home_release(was.release.txn, was.release.issued);
    end;

    -- probe result at the port
    undefine engine.probe;
    engine.probe.valid := false;
    if probe < REQUESTS then
      request[probe].status := PROBED;
      request[probe].hit := hit;
      engine.probe.valid := true;
      engine.probe.txn := probe % TXNS;
      engine.probe.hit := hit;
    end;

    -- acceptance at edge 0
    undefine engine.stage[0];
    engine.stage[0].valid := false;
    if line < LINES then
      engine.stage[0].valid := true;
      engine.stage[0].seq := next_seq;
      engine.stage[0].line := line;
      request[next_seq].status := ACCEPTED;
      request[next_seq].line := line;
      next_seq := next_seq + 1;
    end;

    -- req_ready from two free entries
    if FIX_READY then
      engine.ready := free_count(engine) >= 2;
    else
      engine.ready := free_count(was) >= 2;
    end;
  end;
end;

-- A finished run starts again, so only a stuck run stutters.
rule "quiet"
  all_done()
==>
begin
  reset_all();
end;

-- ==============================================================================
-- Properties
-- ==============================================================================

invariant "an entry that owes a demand flit is live"
  forall i : entry_t do
    !engine.entry[i].valid -> isundefined(engine.entry[i].owes_demand)
  end;

invariant "every live entry is owned by one request"
  forall i : entry_t do
    forall j : entry_t do
      i != j & engine.entry[i].valid & engine.entry[j].valid
      -> engine.body[i] != engine.body[j]
    end
  end;

invariant "pipeline stage owns its entry"
  forall k : stage_t do
    k > 0 & engine.stage[k].valid
    -> engine.entry[engine.stage[k].entry].valid
       & engine.entry[engine.stage[k].entry].in_pipe
       & engine.body[engine.stage[k].entry] = engine.stage[k].seq
  end;

invariant "pending chain points at a live older entry of the line"
  forall i : entry_t do
    engine.entry[i].valid & engine.entry[i].has_pred
    -> engine.entry[engine.entry[i].pred].valid
       & engine.entry[engine.entry[i].pred].line = engine.entry[i].line
       & engine.body[engine.entry[i].pred] < engine.body[i]
  end;

invariant "younger request of a live line is not speculated"
  forall i : entry_t do
    forall j : entry_t do
      engine.entry[i].valid & engine.entry[j].valid
      & engine.entry[i].line = engine.entry[j].line
      & engine.body[i] < engine.body[j] -> !engine.entry[j].spec
    end
  end;
