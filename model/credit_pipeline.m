-- sizes
const
  MEMBERS: 2;
  CHANNELS: 1;
  POOL_CAP: 2;
  FREE_CAP: 3;
  GRANT: 3;
  SPACE: 1;
  WAIT_CYCLES: 2;
  COUNT_MODULUS: 8;
  -- a report one count late reaches no state that a free falling after the
  -- edge does not also reach, so late reports are left off to shorten the run
  LATE: 0;
  REBALANCE_INTERVAL: 0;

-- rule variants, switched by make model-bad
const
  REBALANCE_MINIMUM: 2;
  REBALANCE_MARGIN: 2;
  MOVE_RECHECK: true;
  MOVE_ON_REPORT: false;
  PRIORITY_BIT: true;

-- report choices of one edge, for at most two channels
const
  REPORT_CHOICES: MEMBERS * (LATE + 1) + 1;
  REPORT_SETS: REPORT_CHOICES * REPORT_CHOICES;

type
  member: 0..MEMBERS-1;
  member_or_none: 0..MEMBERS;
  channel: 0..CHANNELS-1;
  slot: 0..1;
  pool_count: 0..POOL_CAP;
  free_count: 0..FREE_CAP;
  credit_count: 0..GRANT;
  running_count: 0..COUNT_MODULUS-1;
  lateness: 0..LATE;
  report_set: 0..REPORT_SETS-1;
  health: enum { LIVE, DRAINING, FAILED };
  source: enum { INGRESS0, INGRESS1, RESPRAY };

var
  pool: array[channel] of array[member] of pool_count;
  nonzero: array[channel] of array[member] of boolean;
  free: array[channel] of free_count;
  last: array[channel] of running_count;
  excess_held: array[channel] of credit_count;
  move_held: array[channel] of pool_count;

  interval_count: 0..REBALANCE_INTERVAL;
  snapshot_valid: array[channel] of boolean;
  snapshot_from_free: array[channel] of boolean;
  snapshot_source: array[channel] of member;
  snapshot_destination: array[channel] of member;
  plan_valid: array[channel] of boolean;
  plan_from_free: array[channel] of boolean;
  plan_source: array[channel] of member;
  plan_destination: array[channel] of member;

  state: array[member] of health;
  wait: array[member] of 0..WAIT_CYCLES;
  space: array[member] of 0..SPACE;
  depth: array[member] of 0..SPACE;
  picked_last: array[member] of boolean;
  picked_before: array[member] of boolean;
  precedence: array[member] of array[member] of boolean;

  head_valid: array[source] of boolean;
  head_channel: array[source] of channel;
  priority: slot;
  respray_turn: boolean;
  losses: array[slot] of 0..3;

  spent: array[channel] of 0..GRANT+2;
  freed: array[channel] of running_count;

-- helpers
function unreported(c: channel): credit_count;
begin
  return (freed[c] - last[c] + COUNT_MODULUS) % COUNT_MODULUS;
end;

function total(c: channel): 0..3*GRANT+2+MEMBERS*POOL_CAP+FREE_CAP+POOL_CAP;
var sum: 0..3*GRANT+2+MEMBERS*POOL_CAP+FREE_CAP+POOL_CAP;
begin
  sum := free[c] + excess_held[c] + move_held[c] + spent[c] + unreported(c);
  for m: member do
    sum := sum + pool[c][m];
  endfor;
  return sum;
end;

function eligible(m: member; s: source): boolean;
begin
  if state[m] != LIVE | space[m] = 0 | (picked_last[m] & picked_before[m]) then
    return false;
  endif;
  if s = RESPRAY then
    return true;
  endif;
  return nonzero[head_channel[s]][m];
end;

-- best-ranked eligible member other than the excluded one
function choose(s: source; excluded: member_or_none): member_or_none;
var best: member_or_none;
begin
  best := MEMBERS;
  for m: member do
    if m != excluded & eligible(m, s) then
      if best = MEMBERS then
        best := m;
      elsif precedence[m][best] then
        best := m;
      endif;
    endif;
  endfor;
  return best;
end;

function report_sets(): report_set;
var sets: 1..REPORT_SETS;
begin
  sets := 1;
  for c: channel do
    sets := sets * REPORT_CHOICES;
  endfor;
  return sets - 1;
end;

-- report choice of one channel, 0 for none, else member and lateness
function report_code(reports: report_set; c: channel): 0..REPORT_CHOICES-1;
var place: 1..REPORT_SETS;
begin
  place := 1;
  for k: channel do
    if k < c then
      place := place * REPORT_CHOICES;
    endif;
  endfor;
  return (reports / place) % REPORT_CHOICES;
end;

-- mover guard on the registered counts
function move_guard(c: channel; from_free: boolean; source_member: member; destination: member): boolean;
begin
  if state[destination] != LIVE | pool[c][destination] = POOL_CAP then
    return false;
  endif;
  if from_free then
    return free[c] >= 1;
  endif;
  return state[source_member] = LIVE & source_member != destination
         & pool[c][source_member] >= REBALANCE_MINIMUM
         & pool[c][source_member] >= pool[c][destination] + REBALANCE_MARGIN;
end;

-- check of a planned move against the registered counts
function plan_passes(c: channel): boolean;
begin
  if !MOVE_RECHECK then
    return state[plan_destination[c]] = LIVE & (plan_from_free[c] | state[plan_source[c]] = LIVE);
  endif;
  if plan_from_free[c] then
    return move_guard(c, true, plan_destination[c], plan_destination[c]);
  endif;
  return move_guard(c, false, plan_source[c], plan_destination[c]);
end;

startstate
begin
  assert CHANNELS <= 2 "report choices are sized for two channels";
  for c: channel do
    for m: member do
      pool[c][m] := 0;
      nonzero[c][m] := false;
    endfor;
    free[c] := GRANT;
    last[c] := 0;
    excess_held[c] := 0;
    move_held[c] := 0;
    spent[c] := 0;
    freed[c] := 0;
    snapshot_valid[c] := false;
    plan_valid[c] := false;
  endfor;
  interval_count := 0;
  undefine snapshot_from_free;
  undefine snapshot_source;
  undefine snapshot_destination;
  undefine plan_from_free;
  undefine plan_source;
  undefine plan_destination;

  for m: member do
    state[m] := LIVE;
    wait[m] := 0;
    space[m] := SPACE;
    depth[m] := 0;
    picked_last[m] := false;
    picked_before[m] := false;
    for n: member do
      precedence[m][n] := m < n;
    endfor;
  endfor;

  for s: source do
    head_valid[s] := false;
    undefine head_channel[s];
  endfor;
  priority := 0;
  respray_turn := false;
  for x: slot do
    losses[x] := 0;
  endfor;
end;

-- traffic between clock edges
ruleset s: source; c: channel do
  rule "head arrives"
    !head_valid[s] & (s != RESPRAY | c = 0)
  ==>
  begin
    head_valid[s] := true;
    if s != RESPRAY then
      head_channel[s] := c;
    endif;
  end;
end;

ruleset m: member do
  rule "drain"
    depth[m] > 0
  ==>
  begin
    depth[m] := depth[m] - 1;
  end;

  rule "acknowledgment"
    space[m] + depth[m] < SPACE
  ==>
  begin
    space[m] := space[m] + 1;
  end;
end;

ruleset c: channel do
  rule "far end frees a slot"
    spent[c] > 0
  ==>
  begin
    spent[c] := spent[c] - 1;
    freed[c] := (freed[c] + 1) % COUNT_MODULUS;
  end;
end;

-- one clock edge, with every writer of the pools
ruleset reports: report_set; change: member_or_none do
  rule "cycle"
    reports <= report_sets()
    & (change = MEMBERS | state[change] != DRAINING)
  ==>
  var slot_source: array[slot] of source;
  var slot_valid: array[slot] of boolean;
  var slot_pick: array[slot] of member_or_none;
  var first: slot;
  var other: slot;
  var could: array[slot] of boolean;
  var b_both: boolean;
  var take: array[channel] of array[member] of 0..2;
  var add: array[channel] of array[member] of credit_count;
  var move_in: array[channel] of array[member] of 0..1;
  var move_out: array[channel] of array[member] of 0..1;
  var free_out: array[channel] of 0..1;
  var present: array[channel] of boolean;
  var excess: array[channel] of credit_count;
  var moved: array[channel] of pool_count;
  var moving: array[member] of boolean;
  var code: 0..REPORT_CHOICES-1;
  var reporter: member;
  var late: lateness;
  var count: running_count;
  var difference: running_count;
  var room: pool_count;
  var allowed: boolean;
  var largest: member_or_none;
  var smallest: member_or_none;
  var base: 0..POOL_CAP+GRANT+1;
  var next: -2..POOL_CAP+GRANT+1;
  var sum: 0..FREE_CAP+GRANT+POOL_CAP;
  var ranking: array[member] of array[member] of boolean;
  var step: boolean;
  var step_valid: array[channel] of boolean;
  var step_from_free: array[channel] of boolean;
  var step_source: array[channel] of member;
  var step_destination: array[channel] of member;
  begin
    for m: member do
      for n: member do
        ranking[m][n] := depth[m] < depth[n] | (depth[m] = depth[n] & m < n);
      endfor;
    endfor;

    -- snapshot of the registered pools on a step, held as the source and destination it yields
    step := interval_count = REBALANCE_INTERVAL;
    if step then
      interval_count := 0;
    else
      interval_count := interval_count + 1;
    endif;
    for ch: channel do
      step_valid[ch] := false;
      undefine step_from_free[ch];
      undefine step_source[ch];
      undefine step_destination[ch];
      if step then
        largest := MEMBERS;
        smallest := MEMBERS;
        for m: member do
          if state[m] = LIVE then
            if largest = MEMBERS then
              largest := m;
            elsif pool[ch][m] > pool[ch][largest] then
              largest := m;
            endif;
            if pool[ch][m] != POOL_CAP then
              if smallest = MEMBERS then
                smallest := m;
              elsif pool[ch][m] < pool[ch][smallest] then
                smallest := m;
              endif;
            endif;
          endif;
        endfor;
        -- a plan whose source is its destination never passes the check, so it is not kept
        if smallest < MEMBERS & (free[ch] >= 1 | (largest < MEMBERS & largest != smallest)) then
          step_valid[ch] := true;
          step_from_free[ch] := free[ch] >= 1;
          step_destination[ch] := smallest;
          if !step_from_free[ch] then
            step_source[ch] := largest;
          endif;
        endif;
        if !MOVE_RECHECK & step_valid[ch] then
          if !move_guard(ch, step_from_free[ch], step_from_free[ch] ? smallest : largest, smallest) then
            step_valid[ch] := false;
            undefine step_from_free[ch];
            undefine step_source[ch];
            undefine step_destination[ch];
          endif;
        endif;
      endif;
    endfor;

    for ch: channel do
      present[ch] := false;
      excess[ch] := 0;
      moved[ch] := 0;
      free_out[ch] := 0;
      for m: member do
        take[ch][m] := 0;
        add[ch][m] := 0;
        move_in[ch][m] := 0;
        move_out[ch][m] := 0;
      endfor;
    endfor;

    -- slot sources
    slot_source[0] := INGRESS0;
    slot_valid[0] := head_valid[INGRESS0];
    b_both := head_valid[INGRESS1] & head_valid[RESPRAY];
    if head_valid[RESPRAY] & (respray_turn | !head_valid[INGRESS1]) then
      slot_source[1] := RESPRAY;
    else
      slot_source[1] := INGRESS1;
    endif;
    slot_valid[1] := head_valid[INGRESS1] | head_valid[RESPRAY];

    -- two-slot pick in registered priority order
    first := priority;
    other := 1 - priority;
    slot_pick[first] := MEMBERS;
    slot_pick[other] := MEMBERS;
    if slot_valid[first] then
      slot_pick[first] := choose(slot_source[first], MEMBERS);
    endif;
    if slot_valid[other] then
      slot_pick[other] := choose(slot_source[other], slot_pick[first]);
    endif;
    for x: slot do
      could[x] := false;
      if slot_valid[x] then
        could[x] := choose(slot_source[x], MEMBERS) < MEMBERS;
      endif;
    endfor;

    if slot_pick[0] < MEMBERS then
      assert slot_pick[0] != slot_pick[1] "both slots took one member";
    endif;

    for x: slot do
      if slot_pick[x] < MEMBERS then
        if slot_source[x] != RESPRAY then
          take[head_channel[slot_source[x]]][slot_pick[x]] := take[head_channel[slot_source[x]]][slot_pick[x]] + 1;
          spent[head_channel[slot_source[x]]] := spent[head_channel[slot_source[x]]] + 1;
        endif;
        space[slot_pick[x]] := space[slot_pick[x]] - 1;
        depth[slot_pick[x]] := depth[slot_pick[x]] + 1;
      endif;
    endfor;

    -- reports in the hub return register, one per channel
    for ch: channel do
      code := report_code(reports, ch);
      if code > 0 then
        present[ch] := true;
        reporter := (code - 1) % MEMBERS;
        late := (code - 1) / MEMBERS;
        count := (freed[ch] - late + COUNT_MODULUS) % COUNT_MODULUS;
        difference := (count - last[ch] + COUNT_MODULUS) % COUNT_MODULUS;
        if difference > 0 & difference < COUNT_MODULUS / 2 then
          last[ch] := count;
          if state[reporter] = LIVE then
            room := POOL_CAP - pool[ch][reporter];
            if difference > room then
              add[ch][reporter] := room;
            else
              add[ch][reporter] := difference;
            endif;
          endif;
          excess[ch] := difference - add[ch][reporter];
        endif;
      endif;
    endfor;

    -- planned moves, checked again on the registered counts
    for ch: channel do
      if plan_valid[ch] then
        allowed := plan_passes(ch);
        if present[ch] & !MOVE_ON_REPORT then
          allowed := false;
        endif;
        if allowed then
          move_in[ch][plan_destination[ch]] := 1;
          if plan_from_free[ch] then
            free_out[ch] := 1;
          else
            move_out[ch][plan_source[ch]] := 1;
          endif;
        endif;
      endif;
    endfor;

    -- a failed member's pools go to the free pool once its write pipeline is empty
    for m: member do
      moving[m] := false;
      if state[m] = DRAINING then
        if wait[m] = 0 then
          moving[m] := true;
          state[m] := FAILED;
        else
          wait[m] := wait[m] - 1;
        endif;
      endif;
    endfor;

    -- new pool values
    for ch: channel do
      for m: member do
        if moving[m] then
          assert take[ch][m] = 0 & add[ch][m] = 0 & move_in[ch][m] = 0 & move_out[ch][m] = 0
                 "pool written while its balance moves";
          moved[ch] := moved[ch] + pool[ch][m];
          pool[ch][m] := 0;
        else
          base := pool[ch][m] + add[ch][m] + move_in[ch][m];
          assert base <= POOL_CAP + move_out[ch][m] "pool above its cap";
          next := base - move_out[ch][m] - take[ch][m];
          assert next >= 0 "pool taken below zero";
          pool[ch][m] := next;
        endif;
        nonzero[ch][m] := pool[ch][m] > 0;
      endfor;
    endfor;

    -- free pools take the excess and moved balances one edge late
    for ch: channel do
      assert free_out[ch] = 0 | free[ch] >= 1 "free pool taken below zero";
      sum := free[ch] + excess_held[ch] + move_held[ch] - free_out[ch];
      assert sum <= FREE_CAP "free pool above its cap";
      free[ch] := sum;
      excess_held[ch] := excess[ch];
      move_held[ch] := moved[ch];
    endfor;

    -- plan from the snapshot, snapshot on a step
    for ch: channel do
      plan_valid[ch] := snapshot_valid[ch];
      undefine plan_from_free[ch];
      undefine plan_source[ch];
      undefine plan_destination[ch];
      if snapshot_valid[ch] then
        plan_from_free[ch] := snapshot_from_free[ch];
        plan_destination[ch] := snapshot_destination[ch];
        if !snapshot_from_free[ch] then
          plan_source[ch] := snapshot_source[ch];
        endif;
      endif;
      snapshot_valid[ch] := step_valid[ch];
      undefine snapshot_from_free[ch];
      undefine snapshot_source[ch];
      undefine snapshot_destination[ch];
      if step_valid[ch] then
        snapshot_from_free[ch] := step_from_free[ch];
        snapshot_destination[ch] := step_destination[ch];
        if !step_from_free[ch] then
          snapshot_source[ch] := step_source[ch];
        endif;
      endif;
    endfor;

    -- member health
    if change < MEMBERS then
      if state[change] = LIVE then
        state[change] := DRAINING;
        wait[change] := WAIT_CYCLES - 1;
      else
        for ch: channel do
          assert pool[ch][change] = 0 "member rejoins with credits in its pool";
        endfor;
        state[change] := LIVE;
        space[change] := SPACE;
        depth[change] := 0;
      endif;
    endif;

    -- slot order, stream alternation and starvation count
    for x: slot do
      if slot_pick[x] < MEMBERS then
        losses[x] := 0;
      elsif could[x] & slot_pick[1 - x] < MEMBERS then
        losses[x] := losses[x] + 1;
      endif;
    endfor;
    if PRIORITY_BIT then
      if slot_valid[0] & slot_pick[0] = MEMBERS & slot_pick[1] < MEMBERS then
        priority := 0;
      elsif slot_valid[1] & slot_pick[1] = MEMBERS & slot_pick[0] < MEMBERS then
        priority := 1;
      endif;
    else
      priority := 1 - priority;
    endif;
    if b_both & slot_pick[1] < MEMBERS then
      respray_turn := !respray_turn;
    endif;
    for x: slot do
      if slot_pick[x] < MEMBERS then
        head_valid[slot_source[x]] := false;
        if slot_source[x] != RESPRAY then
          undefine head_channel[slot_source[x]];
        endif;
      endif;
    endfor;

    -- only the distance between the running counts matters, so both are kept relative to last
    for ch: channel do
      freed[ch] := unreported(ch);
      last[ch] := 0;
    endfor;

    -- registered ranking and pick history
    for m: member do
      precedence[m] := ranking[m];
      picked_before[m] := picked_last[m];
      picked_last[m] := slot_pick[0] = m | slot_pick[1] = m;
    endfor;

    -- the counts that a plan is checked against are registered by now, so a plan that will fail is cleared
    for ch: channel do
      if plan_valid[ch] then
        if !plan_passes(ch) then
          plan_valid[ch] := false;
          undefine plan_from_free[ch];
          undefine plan_source[ch];
          undefine plan_destination[ch];
        endif;
      endif;
    endfor;
  end;
end;

-- properties
invariant "no credit lost or created"
  forall c: channel do total(c) = GRANT endforall;

invariant "far end holds no more than its buffer"
  forall c: channel do spent[c] <= GRANT endforall;

invariant "nonzero flags match the pools"
  forall c: channel do forall m: member do nonzero[c][m] = (pool[c][m] > 0) endforall endforall;

invariant "a waiting slot is served"
  forall x: slot do losses[x] <= 1 endforall;
