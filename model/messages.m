-- ==============================================================================
-- messages.m: pending entries, releases, flit queues and credits
-- ==============================================================================

const
  ENTRIES       : 3;
  LINES         : 2;
  REQUESTS      : 3;
  TXNS          : 2;
  ROWS          : 2;
  POOL          : 2;
  RESERVE_MAX   : 2;
  WAIT_LIMIT    : 2;
  LINK_RESETS   : 1;
  SWITCHES      : 1;
  BREACHES      : 0;
  INPUT_DEPTH   : 4;

  -- granted saturates here, which leaves min(R, granted - 1) unchanged
  GRANT_MAX     : RESERVE_MAX + 1;

  -- proposed fixes, false as the specification stands
  FIX_FREE_ORDER     : true;
  FIX_RESERVE_CLAMP  : true;
  FIX_RATE_FLAG      : true;

type
  entry_t   : scalarset(ENTRIES);
  seq_t     : 0..REQUESTS-1;
  line_t    : scalarset(LINES);
  txn_t     : 0..TXNS-1;
  row_t     : 0..ROWS-1;
  ptr_t     : 0..2*ROWS-1;
  credit_t  : 0..POOL;
  reserve_t : 0..RESERVE_MAX;
  wait_t    : 0..WAIT_LIMIT;
  grant_t   : 0..GRANT_MAX;

  fifo_t    : enum { SPEC_Q, DEMAND_Q };
  status_t  : enum { IDLE, ACCEPTED, PROBED, RELEASED };
  control_t : enum { CTRL_RUN, CTRL_TRAIN, CTRL_WAIT };
  input_t   : enum { RETRAIN_RISE, RETRAIN_FALL, RATE_FLIP };
  depth_t   : 0..INPUT_DEPTH;

  entry_rec : record
    valid       : boolean;
    seq         : seq_t;
    line        : line_t;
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

  row_rec : record
    entry : entry_t;
    seq   : seq_t;
  end;

  fifo_rec : record
    rows        : array [row_t] of row_rec;
    write       : ptr_t;
    fetch       : ptr_t;
    commit      : ptr_t;
    commit_seen : ptr_t;
  end;

  request_rec : record
    status : status_t;
    line   : line_t;
    hit    : boolean;
    issued : boolean;
    flits  : 0..2;
  end;

var
  entry     : array [entry_t] of entry_rec;
  queue     : array [fifo_t] of fifo_rec;
  request   : array [seq_t] of request_rec;
  next_seq  : 0..REQUESTS;
  last_flit : array [line_t] of -1..REQUESTS-1;

  credits   : credit_t;
  granted   : grant_t;
  peak      : credit_t;
  owed      : credit_t;
  reserve   : reserve_t;
  spec_wait : wait_t;

  resets    : 0..LINK_RESETS;
  switches  : 0..SWITCHES;
  breaches  : 0..BREACHES;

  -- link controller: its pins and whether it withholds credits
  control     : control_t;
  pin_rate    : boolean;
  recovering  : boolean;

  -- input changes on their way through the synchronizers, oldest first
  inputs      : array [0..INPUT_DEPTH-1] of input_t;
  input_count : depth_t;

  -- engine: synchronized inputs, issue stop, rate select and STATUS[1]
  seen_retrain : boolean;
  seen_rate    : boolean;
  stopped      : boolean;
  switching    : boolean;
  selected     : boolean;
  applied      : boolean;
  ack          : boolean;
  broken       : boolean;

-- ==============================================================================
-- Helpers
-- ==============================================================================

function used(write : ptr_t; read : ptr_t) : 0..2*ROWS;
begin
  return (write + 2*ROWS - read) % (2*ROWS);
end;

function step(pointer : ptr_t) : ptr_t;
begin
  return (pointer + 1) % (2*ROWS);
end;

function free_count() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if !entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function effective_reserve() : 0..RESERVE_MAX;
var limit : grant_t;
begin
  if FIX_RESERVE_CLAMP then
    limit := peak;
  else
    limit := granted;
  end;
  if limit = 0 then
    return 0;
  elsif reserve < limit - 1 then
    return reserve;
  else
    return limit - 1;
  end;
end;

function head_ready(q : fifo_t) : boolean;
begin
  return queue[q].fetch != queue[q].commit;
end;

function all_done() : boolean;
begin
  return next_seq = REQUESTS
       & (forall s : seq_t do
            request[s].status = RELEASED
            & request[s].flits = (request[s].issued ? 1 : 0)
          end)
       & (forall e : entry_t do !entry[e].valid end)
       & control = CTRL_RUN & input_count = 0 & !stopped & !switching
       & applied = pin_rate & !broken;
end;

function freeable(e : entry_t) : boolean;
begin
  return entry[e].valid & entry[e].probe_done & !entry[e].in_pipe
       & !entry[e].owes_demand & !entry[e].in_flight
       & (!FIX_FREE_ORDER | !entry[e].has_pred);
end;

-- Entries are freed as soon as they may be, to keep the state count down.
procedure free_entries();
var again : boolean;
begin
  again := true;
  while again do
    again := false;
    for e : entry_t do
      if freeable(e) then
        for f : entry_t do
          if entry[f].valid & entry[f].has_pred & entry[f].pred = e then
            entry[f].has_pred := false;
            undefine entry[f].pred;
          end;
        end;
        undefine entry[e];
        entry[e].valid := false;
        again := true;
      end;
    end;
  end;
end;

procedure send_input(change : input_t);
begin
  if input_count = INPUT_DEPTH then
    error "more input changes than the synchronizers hold";
  end;
  inputs[input_count] := change;
  input_count := input_count + 1;
end;

procedure clear_link_side();
begin
  for q : fifo_t do
    queue[q].fetch := queue[q].commit;
  end;
  spec_wait := 0;
  credits := 0;
  granted := 0;
  peak := 0;
end;

-- ==============================================================================
-- Home agent side of release and link controller side of flits
-- ==============================================================================

procedure home_release(txn : txn_t; seq : seq_t; issued : boolean);
var found : boolean;
begin
  found := false;
  for s : seq_t do
    if request[s].status = PROBED & s % TXNS = txn then
      if found then
        error "release matches two requests";
      end;
      found := true;
      if s != seq then
        error "release carries another request's entry";
      end;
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

procedure link_receive(seq : seq_t);
begin
  if request[seq].status = IDLE then
    error "flit for a request never accepted";
  end;
  if request[seq].flits = 1 then
    error "flit sent twice";
  end;
  if request[seq].status = RELEASED & !request[seq].issued then
    error "flit of a request released as not issued";
  end;
  if last_flit[request[seq].line] >= seq then
    error "reads of one line out of acceptance order";
  end;
  request[seq].flits := request[seq].flits + 1;
  last_flit[request[seq].line] := seq;
end;

-- ==============================================================================
-- Start
-- ==============================================================================

ruleset r : reserve_t do
  startstate "reset"
    undefine entry;
    undefine queue;
    undefine request;
    for e : entry_t do
      entry[e].valid := false;
    end;
    for q : fifo_t do
      queue[q].write := 0;
      queue[q].fetch := 0;
      queue[q].commit := 0;
      queue[q].commit_seen := 0;
    end;
    for s : seq_t do
      request[s].status := IDLE;
      request[s].flits := 0;
    end;
    for l : line_t do
      last_flit[l] := -1;
    end;
    next_seq := 0;
    credits := 0;
    granted := 0;
    peak := 0;
    owed := POOL;
    reserve := r;
    spec_wait := 0;
    resets := 0;
    switches := 0;
    breaches := 0;
    control := CTRL_RUN;
    pin_rate := false;
    recovering := false;
    undefine inputs;
    input_count := 0;
    seen_retrain := false;
    seen_rate := false;
    stopped := false;
    switching := false;
    selected := false;
    applied := false;
    ack := false;
    broken := false;
  end;
end;

-- ==============================================================================
-- Request and allocation
-- ==============================================================================

ruleset l : line_t do
  rule "request"
    next_seq < REQUESTS
    & free_count() >= 2
    & (next_seq < TXNS | request[next_seq - TXNS].status = RELEASED)
  ==>
  var new : entry_t;
      pred_found : boolean;
  begin
    for e : entry_t do
      if !entry[e].valid then
        new := e;
      end;
    end;

    -- line hazard link
    pred_found := false;
    for e : entry_t do
      if entry[e].valid & entry[e].line = l & entry[e].tail then
        entry[e].tail := false;
        entry[new].pred := e;
        pred_found := true;
      end;
    end;

    entry[new].valid := true;
    entry[new].seq := next_seq;
    entry[new].line := l;
    entry[new].in_pipe := true;
    entry[new].nospec := pred_found;
    entry[new].probe_done := false;
    entry[new].spec := false;
    entry[new].owes_demand := false;
    entry[new].in_flight := false;
    entry[new].has_pred := pred_found;
    entry[new].tail := true;

    request[next_seq].status := ACCEPTED;
    request[next_seq].line := l;
    next_seq := next_seq + 1;
  end;
end;

-- ==============================================================================
-- Decision at edge 5 and spec write at edge 6
-- ==============================================================================

ruleset e : entry_t do
  rule "speculate"
    entry[e].valid & entry[e].in_pipe & !entry[e].nospec & !entry[e].probe_done
    & used(queue[SPEC_Q].write, queue[SPEC_Q].commit_seen) < ROWS
  ==>
  begin
    queue[SPEC_Q].rows[queue[SPEC_Q].write % ROWS].entry := e;
    queue[SPEC_Q].rows[queue[SPEC_Q].write % ROWS].seq := entry[e].seq;
    queue[SPEC_Q].write := step(queue[SPEC_Q].write);
    entry[e].spec := true;
    entry[e].in_flight := true;
    entry[e].in_pipe := false;
  end;

  rule "hold"
    entry[e].valid & entry[e].in_pipe
  ==>
  begin
    entry[e].in_pipe := false;
    free_entries();
  end;
end;

-- ==============================================================================
-- Probe result, lookup and release
-- ==============================================================================

ruleset s : seq_t; hit : boolean do
  rule "probe result"
    request[s].status = ACCEPTED
  ==>
  var match : entry_t;
      found : boolean;
      issued : boolean;
  begin
    request[s].status := PROBED;
    request[s].hit := hit;

    found := false;
    for e : entry_t do
      if entry[e].valid & !entry[e].probe_done & entry[e].seq % TXNS = s % TXNS then
        if found then
          error "probe result matches two entries";
        end;
        found := true;
        match := e;
      end;
    end;
    if !found then
      error "probe result that no entry expects";
    end;

    entry[match].probe_done := true;
    issued := entry[match].spec | !hit;
    if !hit & !entry[match].spec then
      entry[match].owes_demand := true;
    end;
    home_release(s % TXNS, entry[match].seq, issued);
    free_entries();
  end;
end;

-- ==============================================================================
-- Demand write, retirement and free
-- ==============================================================================

ruleset e : entry_t do
  rule "demand write"
    entry[e].valid & entry[e].owes_demand & !entry[e].has_pred
    & used(queue[DEMAND_Q].write, queue[DEMAND_Q].commit_seen) < ROWS
  ==>
  begin
    queue[DEMAND_Q].rows[queue[DEMAND_Q].write % ROWS].entry := e;
    queue[DEMAND_Q].rows[queue[DEMAND_Q].write % ROWS].seq := entry[e].seq;
    queue[DEMAND_Q].write := step(queue[DEMAND_Q].write);
    entry[e].owes_demand := false;
    entry[e].in_flight := true;
  end;

end;

ruleset q : fifo_t do
  rule "retire"
    queue[q].commit_seen != queue[q].commit
  ==>
  var row : row_t;
      owner : entry_t;
  begin
    row := queue[q].commit_seen % ROWS;
    owner := queue[q].rows[row].entry;
    if !entry[owner].valid | !entry[owner].in_flight
       | entry[owner].seq != queue[q].rows[row].seq then
      error "retired flit belongs to no waiting entry";
    end;
    entry[owner].in_flight := false;
    undefine queue[q].rows[row];
    queue[q].commit_seen := step(queue[q].commit_seen);
    free_entries();
  end;

  rule "fetch"
    queue[q].fetch = queue[q].commit & queue[q].fetch != queue[q].write
  ==>
  begin
    queue[q].fetch := step(queue[q].fetch);
  end;
end;

-- ==============================================================================
-- Link side flit choice
-- ==============================================================================

rule "link cycle"
  !stopped & !switching
  & (head_ready(SPEC_Q) & credits > effective_reserve()
     | head_ready(DEMAND_Q) & credits >= 1)
==>
var q : fifo_t;
    reserve_now : 0..RESERVE_MAX;
begin
  reserve_now := effective_reserve();
  if head_ready(SPEC_Q) & spec_wait = WAIT_LIMIT & credits > reserve_now then
    q := SPEC_Q;
  elsif head_ready(DEMAND_Q) & credits >= 1 then
    q := DEMAND_Q;
  else
    q := SPEC_Q;
  end;

  if q = SPEC_Q then
    spec_wait := 0;
  elsif head_ready(SPEC_Q) & credits > reserve_now then
    spec_wait := spec_wait + 1;
  end;

  link_receive(queue[q].rows[queue[q].commit % ROWS].seq);
  queue[q].commit := step(queue[q].commit);
  credits := credits - 1;
  owed := owed + 1;
end;

-- ==============================================================================
-- Credits, link reset and rate switch
-- ==============================================================================

ruleset count : 1..3 do
  rule "credit return"
    control = CTRL_RUN & !recovering & owed >= count
  ==>
  begin
    if credits + count > POOL then
      error "credit count above the pool";
    end;
    owed := owed - count;
    credits := credits + count;
    if granted + count > GRANT_MAX then
      granted := GRANT_MAX;
    else
      granted := granted + count;
    end;
    if credits > peak then
      peak := credits;
    end;
  end;
end;

rule "link reset"
  resets < LINK_RESETS & control = CTRL_RUN & input_count = 0 & !stopped & !switching
==>
begin
  resets := resets + 1;
  clear_link_side();
  owed := POOL;
end;

-- link controller
rule "retrain"
  switches < SWITCHES & control = CTRL_RUN & !recovering
==>
begin
  switches := switches + 1;
  control := CTRL_TRAIN;
  send_input(RETRAIN_RISE);
end;

rule "rate changed"
  control = CTRL_TRAIN
==>
begin
  pin_rate := !pin_rate;
  control := CTRL_WAIT;
  send_input(RATE_FLIP);
end;

-- A recovery retrain holds until the engine has stopped issue and finished
-- any switch, which the link controller knows only by waiting for the longest
-- switch time, because lnk_rate_ack may already equal lnk_rate_half.
rule "retrain ends"
  control = CTRL_TRAIN
  | control = CTRL_WAIT & ack = pin_rate & !recovering
  | control = CTRL_WAIT & ack = pin_rate & recovering
    & stopped & !switching & selected = seen_rate & applied = ack
==>
begin
  control := CTRL_RUN;
  recovering := false;
  send_input(RETRAIN_FALL);
end;

-- breaches of the rate rule, each seen by the engine
rule "change taken back"
  breaches < BREACHES & control = CTRL_WAIT & ack != pin_rate & !recovering
==>
begin
  breaches := breaches + 1;
  pin_rate := !pin_rate;
  send_input(RATE_FLIP);
end;

rule "retrain ends early"
  breaches < BREACHES & control = CTRL_WAIT & ack != pin_rate & !recovering
==>
begin
  breaches := breaches + 1;
  control := CTRL_RUN;
  send_input(RETRAIN_FALL);
end;

-- The link controller withholds its credits, reads STATUS, clears it, and
-- retrains without a change.
rule "recovery"
  control = CTRL_RUN & broken & input_count = 0
==>
begin
  broken := false;
  recovering := true;
  control := CTRL_WAIT;
  send_input(RETRAIN_RISE);
end;

-- The synchronizers keep the order of the changes (section 5.6).
rule "input synchronized"
  input_count > 0
==>
begin
  switch inputs[0]
  case RETRAIN_RISE:
    seen_retrain := true;
  case RETRAIN_FALL:
    seen_retrain := false;
    if FIX_RATE_FLAG & applied != seen_rate then
      broken := true;
    end;
  case RATE_FLIP:
    seen_rate := !seen_rate;
    if FIX_RATE_FLAG & switching & seen_rate != selected then
      broken := true;
    end;
  end;
  for i : 0..INPUT_DEPTH-2 do
    if i + 1 < input_count then
      inputs[i] := inputs[i + 1];
    else
      undefine inputs[i];
    end;
  end;
  undefine inputs[INPUT_DEPTH - 1];
  input_count := input_count - 1;
end;

-- engine
rule "issue stopped"
  seen_retrain & !stopped
==>
begin
  stopped := true;
end;

rule "switch starts"
  seen_retrain & stopped & !switching & seen_rate != selected
==>
begin
  selected := seen_rate;
  switching := true;
end;

-- the link side keeps its credits and queued flits across the switch
rule "clock switched"
  switching
==>
begin
  applied := selected;
  switching := false;
end;

rule "ack follows"
  ack != applied
==>
begin
  ack := applied;
end;

rule "issue resumes"
  !seen_retrain & stopped & !switching
==>
begin
  stopped := false;
end;

rule "quiet"
  all_done()
==>
begin
end;

-- ==============================================================================
-- Properties
-- ==============================================================================

invariant "credits conserved"
  credits + owed = POOL;

invariant "lclk runs on the rate of lnk_rate_half unless STATUS[1] is set"
  control = CTRL_RUN & input_count = 0 & !switching
  -> applied = pin_rate | broken;

invariant "hit without speculation sends nothing"
  forall s : seq_t do
    request[s].status = RELEASED & !request[s].issued -> request[s].flits = 0
  end;

invariant "pending entry chain points at a live older entry"
  forall e : entry_t do
    entry[e].valid & entry[e].has_pred
    -> entry[entry[e].pred].valid
       & entry[entry[e].pred].line = entry[e].line
       & entry[entry[e].pred].seq < entry[e].seq
  end;

invariant "younger request of a live line is not speculated"
  forall e : entry_t do
    forall f : entry_t do
      entry[e].valid & entry[f].valid & entry[e].line = entry[f].line
      & entry[e].seq < entry[f].seq -> !entry[f].spec
    end
  end;

liveness "every request released and every committed read sent"
  all_done();
