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
  LATE: 1;

-- rule variants, switched by make model-bad
const
  REBALANCE_MINIMUM: 2;
  REBALANCE_MARGIN: 2;
  PRIORITY_BIT: true;
  CAP_ON_SUM: true;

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
  health: enum { LIVE, DRAINING, FAILED };
  source: enum { INGRESS0, INGRESS1, RESPRAY };

var
  pool: array[channel] of array[member] of pool_count;
  nonzero: array[channel] of array[member] of boolean;
  free: array[channel] of free_count;
  last: array[channel] of running_count;
  rebalance_channel: channel;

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

  spent: array[channel] of credit_count;
  freed: array[channel] of running_count;

-- helpers
function unreported(c: channel): credit_count;
begin
  return (freed[c] - last[c] + COUNT_MODULUS) % COUNT_MODULUS;
end;

function total(c: channel): 0..2*GRANT+MEMBERS*POOL_CAP+FREE_CAP;
var sum: 0..2*GRANT+MEMBERS*POOL_CAP+FREE_CAP;
begin
  sum := free[c] + spent[c] + unreported(c);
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

startstate
begin
  for c: channel do
    for m: member do
      pool[c][m] := 0;
      nonzero[c][m] := false;
    endfor;
    free[c] := GRANT;
    last[c] := 0;
    spent[c] := 0;
    freed[c] := 0;
  endfor;
  rebalance_channel := 0;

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
ruleset reporter: member_or_none; late: lateness; rebalance: boolean; change: member_or_none do
  rule "cycle"
    (reporter < MEMBERS | late = 0)
    & (change = MEMBERS | state[change] != DRAINING)
  ==>
  var slot_source: array[slot] of source;
  var slot_valid: array[slot] of boolean;
  var slot_pick: array[slot] of member_or_none;
  var first: slot;
  var other: slot;
  var could: array[slot] of boolean;
  var b_both: boolean;
  var delta: array[channel] of array[member] of -4..8;
  var free_delta: array[channel] of -4..16;
  var count: running_count;
  var difference: running_count;
  var add: 0..COUNT_MODULUS;
  var excess: 0..COUNT_MODULUS;
  var c: channel;
  var largest: member_or_none;
  var smallest: member_or_none;
  var next: -4..16;
  var ranking: array[member] of array[member] of boolean;
  begin
    for m: member do
      for n: member do
        ranking[m][n] := depth[m] < depth[n] | (depth[m] = depth[n] & m < n);
      endfor;
    endfor;

    for ch: channel do
      free_delta[ch] := 0;
      for m: member do
        delta[ch][m] := 0;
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
          delta[head_channel[slot_source[x]]][slot_pick[x]] := delta[head_channel[slot_source[x]]][slot_pick[x]] - 1;
          spent[head_channel[slot_source[x]]] := spent[head_channel[slot_source[x]]] + 1;
        endif;
        space[slot_pick[x]] := space[slot_pick[x]] - 1;
        depth[slot_pick[x]] := depth[slot_pick[x]] + 1;
      endif;
    endfor;

    -- credit report at the hub return register
    if reporter < MEMBERS then
      c := 0;
      count := (freed[c] - late + COUNT_MODULUS) % COUNT_MODULUS;
      difference := (count - last[c] + COUNT_MODULUS) % COUNT_MODULUS;
      if difference > 0 & difference < COUNT_MODULUS / 2 then
        last[c] := count;
        if state[reporter] = LIVE then
          add := difference;
          excess := 0;
          if !CAP_ON_SUM & pool[c][reporter] + add > POOL_CAP then
            excess := pool[c][reporter] + add - POOL_CAP;
          endif;
          delta[c][reporter] := delta[c][reporter] + add - excess;
          free_delta[c] := free_delta[c] + excess;
        else
          free_delta[c] := free_delta[c] + difference;
        endif;
      endif;
    endif;

    -- rebalancing step on the registered counts
    if rebalance then
      c := rebalance_channel;
      smallest := MEMBERS;
      largest := MEMBERS;
      for m: member do
        if state[m] = LIVE & pool[c][m] < POOL_CAP then
          if smallest = MEMBERS then
            smallest := m;
          elsif pool[c][m] < pool[c][smallest] then
            smallest := m;
          endif;
        endif;
        if state[m] = LIVE then
          if largest = MEMBERS then
            largest := m;
          elsif pool[c][m] > pool[c][largest] then
            largest := m;
          endif;
        endif;
      endfor;
      if smallest < MEMBERS then
        if free[c] >= 1 then
          free_delta[c] := free_delta[c] - 1;
          delta[c][smallest] := delta[c][smallest] + 1;
        elsif largest != smallest & pool[c][largest] >= REBALANCE_MINIMUM
              & pool[c][largest] >= pool[c][smallest] + REBALANCE_MARGIN then
          delta[c][largest] := delta[c][largest] - 1;
          delta[c][smallest] := delta[c][smallest] + 1;
        endif;
      endif;
      rebalance_channel := (rebalance_channel + 1) % CHANNELS;
    endif;

    -- failure moves pools to the free pool once the write pipeline is empty
    for m: member do
      if state[m] = DRAINING then
        if wait[m] = 0 then
          for ch: channel do
            free_delta[ch] := free_delta[ch] + pool[ch][m] + delta[ch][m];
            delta[ch][m] := - pool[ch][m];
          endfor;
          state[m] := FAILED;
        else
          wait[m] := wait[m] - 1;
        endif;
      endif;
    endfor;

    -- new pool and free values
    for ch: channel do
      for m: member do
        next := pool[ch][m] + delta[ch][m];
        assert next >= 0 "pool taken below zero";
        if next > POOL_CAP then
          if CAP_ON_SUM then
            free_delta[ch] := free_delta[ch] + next - POOL_CAP;
            next := POOL_CAP;
          else
            next := next - (POOL_CAP + 1);
          endif;
        endif;
        assert next <= POOL_CAP "pool above its cap";
        pool[ch][m] := next;
        nonzero[ch][m] := next > 0;
      endfor;
      next := free[ch] + free_delta[ch];
      assert next >= 0 "free pool taken below zero";
      assert next <= FREE_CAP "free pool above its cap";
      free[ch] := next;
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
  end;
end;

-- properties
invariant "no credit lost or created"
  forall c: channel do total(c) = GRANT endforall;

invariant "nonzero flags match the pools"
  forall c: channel do forall m: member do nonzero[c][m] = (pool[c][m] > 0) endforall endforall;

invariant "a waiting slot is served"
  forall x: slot do losses[x] <= 1 endforall;
