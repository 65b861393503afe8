-- sizes
const
  MEMBERS: 2;
  FLITS: 2;
  SLOTS: 2;
  REPLAY: 2;
  LINK_DEPTH: 1;
  CORE_RESETS: 1;
  MAX_COUNT: 7;

-- rule variants, switched by make model-bad
const
  REJOIN_OWN_LINK: true;
  QUEUED_COPIES: 1;
  RESET_BARRIER: true;
  CLEAR_ONCE: false;
  FLAG_RESET: true;
  TRAIN_ANY_DOWN: true;
  ONCE_AFTER_RESET: true;
  BARRIER_ALL_DOWN: true;
  REPORT_EVERY_LINK: true;
  AGING: false;
  CHECK_LIVENESS: true;

type
  member: scalarset(MEMBERS);
  order_index: 0..MEMBERS-1;
  flit: 0..FLITS-1;
  count: 0..MAX_COUNT;
  credits: 0..2*SLOTS;
  replay_index: 0..REPLAY-1;
  replay_fill: 0..REPLAY;
  link_index: 0..LINK_DEPTH-1;
  link_fill: 0..LINK_DEPTH;
  order_fill: 0..MEMBERS;
  age: 0..3;

  flit_status: enum { WAITING, ACCEPTED, DROPPED };
  report_kind: enum { ACK, CREDIT };

  entry: record
    id: flit;
    copy: boolean;
  end;

  report: record
    kind: report_kind;
    value: count;
  end;

  member_state: record
    link: boolean;
    live: boolean;
    done: boolean;
    seen_down: boolean;
    link_reset: boolean;
    port_reset: boolean;
    trained: boolean;

    replay: array[replay_index] of entry;
    used: replay_fill;
    sent: replay_fill;

    outstanding: boolean;
    peer: boolean;
    got: boolean;
    age: age;

    down: array[link_index] of flit;
    down_fill: link_fill;
    up: array[link_index] of report;
    up_fill: link_fill;
  end;

var
  mem: array[member] of member_state;

  next: 0..FLITS;
  pool: array[member] of credits;
  free: credits;
  last: count;
  granted: 0..SLOTS;
  resets: 0..CORE_RESETS;
  in_reset: boolean;
  told: boolean;
  carried: boolean;
  armed: boolean;
  order: array[order_index] of member;
  order_used: order_fill;
  respray_pointer: replay_fill;
  respray_queued: boolean;
  respray_queue: flit;
  respray_owner: member;
  respray_current: boolean;

  kept: array[flit] of boolean;
  held: 0..FLITS;
  freed: count;

  status: array[flit] of flit_status;
  copies: array[flit] of 0..2;

-- helpers
function any_live(): boolean;
begin
  return exists m: member do mem[m].live endexists;
end;

function settled(): boolean;
begin
  return forall m: member do !mem[m].port_reset endforall;
end;

function hub_credits(): 0..(MEMBERS+1)*2*SLOTS;
var total: 0..(MEMBERS+1)*2*SLOTS;
begin
  total := free;
  for m: member do
    total := total + pool[m];
  endfor;
  return total;
end;

function in_flight(): 0..FLITS;
var total: 0..FLITS;
begin
  total := 0;
  for f: flit do
    if status[f] = ACCEPTED & copies[f] = 0 then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function in_order(m: member): boolean;
begin
  return exists i: order_index do i < order_used & order[i] = m endexists;
end;

function credit_in_link(m: member): boolean;
begin
  return exists i: link_index do i < mem[m].up_fill & mem[m].up[i].kind = CREDIT endexists;
end;

procedure clear_replay(m: member);
begin
  undefine mem[m].replay;
  mem[m].used := 0;
  mem[m].sent := 0;
end;

procedure append(m: member; f: flit; copy: boolean);
begin
  assert mem[m].used < REPLAY "replay write without space";
  mem[m].replay[mem[m].used].id := f;
  mem[m].replay[mem[m].used].copy := AGING & copy;
  mem[m].used := mem[m].used + 1;
end;

procedure pop_up(m: member);
begin
  for i: link_index do
    if i + 1 < mem[m].up_fill then
      mem[m].up[i] := mem[m].up[i + 1];
    endif;
  endfor;
  mem[m].up_fill := mem[m].up_fill - 1;
  undefine mem[m].up[mem[m].up_fill];
end;

procedure push_up(m: member; kind: report_kind; value: count);
begin
  mem[m].up[mem[m].up_fill].kind := kind;
  mem[m].up[mem[m].up_fill].value := value;
  mem[m].up_fill := mem[m].up_fill + 1;
end;

procedure remove_from_order(m: member);
var j: order_fill;
begin
  j := 0;
  for i: order_index do
    if i < order_used & order[i] != m then
      order[j] := order[i];
      j := j + 1;
    endif;
  endfor;
  for i: order_index do
    if i >= j then
      undefine order[i];
    endif;
  endfor;
  order_used := j;
end;

procedure clear_timer(m: member);
begin
  mem[m].outstanding := false;
  mem[m].peer := false;
  mem[m].got := false;
  mem[m].age := 0;
end;

procedure fail(m: member);
begin
  assert !in_order(m) "member fails twice before its re-spray ends";
  mem[m].live := false;
  mem[m].done := false;
  mem[m].seen_down := !mem[m].link;
  mem[m].link_reset := mem[m].link;
  clear_timer(m);

  free := free + pool[m];
  pool[m] := 0;
  order[order_used] := m;
  order_used := order_used + 1;
end;

procedure far_end_port_reset();
begin
  if !CLEAR_ONCE | armed then
    for f: flit do
      kept[f] := false;
    endfor;
    held := 0;
    freed := 0;
    armed := false;
  endif;
end;

procedure keep_or_discard(f: flit);
begin
  if !kept[f] then
    kept[f] := true;
    held := held + 1;
    if status[f] = ACCEPTED then
      copies[f] := copies[f] + 1;
    endif;
    assert status[f] != DROPPED | !settled() "flit from before the core reset kept after the port reset";
  endif;
end;

startstate
begin
  for m: member do
    mem[m].link := false;
    mem[m].live := false;
    mem[m].done := true;
    mem[m].seen_down := true;
    mem[m].link_reset := false;
    mem[m].port_reset := false;
    mem[m].trained := false;
    clear_replay(m);
    clear_timer(m);
    undefine mem[m].down;
    mem[m].down_fill := 0;
    undefine mem[m].up;
    mem[m].up_fill := 0;
    pool[m] := 0;
  endfor;

  next := 0;
  free := 0;
  last := 0;
  granted := 0;
  resets := 0;
  in_reset := false;
  told := false;
  carried := false;
  armed := true;
  undefine order;
  order_used := 0;
  respray_pointer := 0;
  respray_queued := false;
  undefine respray_queue;
  undefine respray_owner;
  respray_current := false;

  held := 0;
  freed := 0;
  for f: flit do
    kept[f] := false;
    status[f] := WAITING;
    copies[f] := 0;
  endfor;
end;

-- ring and core reset
rule "ring grant"
  granted < SLOTS & !in_reset
==>
begin
  granted := granted + 1;
  free := free + 1;
end;

ruleset m: member do
  rule "ring disable"
    mem[m].live
  ==>
  begin
    fail(m);
  end;
end;

-- without its reset the hub's port-reset flag keeps what power-up or a scan load left in it
ruleset left: boolean do
  rule "core reset"
    resets < CORE_RESETS & (!FLAG_RESET | !left)
  ==>
  begin
    resets := resets + 1;
    in_reset := true;
    told := false;
    carried := left;

    for m: member do
      pool[m] := 0;
      mem[m].live := false;
      mem[m].done := true;
      mem[m].seen_down := false;
      mem[m].trained := !TRAIN_ANY_DOWN & mem[m].link;
      if RESET_BARRIER then
        mem[m].link_reset := true;
        mem[m].port_reset := true;
      else
        mem[m].link_reset := mem[m].link;
        mem[m].port_reset := mem[m].link;
      endif;
      clear_replay(m);
      clear_timer(m);
    endfor;

    -- a link that is down sees mac_port_reset during the reset itself
    if CLEAR_ONCE & exists m: member do !mem[m].link endexists then
      far_end_port_reset();
    endif;
    if settled() then
      armed := true;
    endif;

    free := 0;
    last := 0;
    granted := 0;
    undefine order;
    order_used := 0;
    respray_pointer := 0;
    respray_queued := false;
    undefine respray_queue;
    undefine respray_owner;
    respray_current := false;

    for f: flit do
      if status[f] = ACCEPTED then
        status[f] := DROPPED;
      endif;
    endfor;
  end;
end;

-- the link levels seen in the first cycle after the reset count as seen down, and a
-- training inside the reset does not use up the one that the far end may make after it
rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
  for m: member do
    mem[m].seen_down := !mem[m].link;
    if TRAIN_ANY_DOWN & ONCE_AFTER_RESET then
      mem[m].trained := false;
    endif;
  endfor;
end;

-- links
ruleset m: member do
  rule "link down"
    mem[m].link
  ==>
  begin
    mem[m].link := false;
    undefine mem[m].down;
    mem[m].down_fill := 0;
    undefine mem[m].up;
    mem[m].up_fill := 0;

    -- drops during the core reset clear the far end but count for neither the hub nor the MAC
    if mem[m].port_reset then
      far_end_port_reset();
      if !in_reset | !TRAIN_ANY_DOWN then
        told := true;
      endif;
      if !in_reset | !FLAG_RESET then
        carried := true;
      endif;
    endif;

    if mem[m].live then
      fail(m);
    endif;
    if !in_reset then
      mem[m].seen_down := true;
    endif;

    if RESET_BARRIER then
      if !mem[m].port_reset then
        mem[m].link_reset := false;
      endif;
    else
      mem[m].link_reset := false;
      mem[m].port_reset := false;
    endif;
    if settled() then
      armed := true;
    endif;
  end;

  -- a link held in retrain by mac_link_reset stays down, except that during a port reset
  -- a link that is down may train once with mac_port_reset asserted until some link has
  -- gone down carrying it since the core reset ended
  rule "link up"
    !mem[m].link
    & (!mem[m].link_reset | (RESET_BARRIER & mem[m].port_reset & !told & !mem[m].trained))
  ==>
  begin
    mem[m].link := true;
    if mem[m].link_reset then
      mem[m].trained := true;
    endif;
  end;
end;

-- every link is down and some link dropped with mac_port_reset since the core reset ended,
-- so the far end has cleared after the last flit or report from before it
rule "port reset barrier"
  RESET_BARRIER & !in_reset & !settled() & carried
  & forall m: member do mem[m].seen_down & (!BARRIER_ALL_DOWN | !mem[m].link) endforall
==>
begin
  for m: member do
    mem[m].port_reset := false;
    mem[m].link_reset := false;
    mem[m].trained := false;
  endfor;
  told := false;
  carried := false;
end;

-- member rejoin
ruleset m: member do
  rule "rejoin"
    !mem[m].live & mem[m].done & mem[m].seen_down & mem[m].link & !mem[m].port_reset
  ==>
  begin
    mem[m].live := true;
    clear_replay(m);
    clear_timer(m);
  end;

  -- nothing else can be live, so the re-spray of this member could never end
  rule "rejoin on own link"
    REJOIN_OWN_LINK & !any_live() & !mem[m].live & !mem[m].done & in_order(m)
    & mem[m].seen_down & mem[m].link & !mem[m].port_reset
  ==>
  begin
    if order[0] = m then
      respray_pointer := 0;
    endif;
    -- 1 takes back the copies of the re-spray in progress, 2 every copy of this member
    if QUEUED_COPIES > 0 & respray_queued then
      if respray_owner = m & (QUEUED_COPIES = 2 | respray_current) then
        respray_queued := false;
        undefine respray_queue;
        undefine respray_owner;
      endif;
    endif;
    remove_from_order(m);
    mem[m].done := true;
    mem[m].live := true;
    mem[m].sent := 0;
    clear_timer(m);
  end;
end;

-- rebalancing, one credit per step
ruleset m: member do
  rule "rebalance from free pool"
    mem[m].live & free > 0
  ==>
  begin
    free := free - 1;
    pool[m] := pool[m] + 1;
  end;

end;

-- ingress pick
ruleset m: member do
  rule "pick"
    next < FLITS & mem[m].live & pool[m] > 0 & mem[m].used < REPLAY
  ==>
  begin
    pool[m] := pool[m] - 1;
    append(m, next, false);
    status[next] := ACCEPTED;
    next := next + 1;
  end;
end;

-- re-spray
rule "re-spray read"
  order_used > 0 & !respray_queued & respray_pointer < mem[order[0]].used & any_live()
==>
begin
  respray_queue := mem[order[0]].replay[respray_pointer].id;
  respray_queued := true;
  if QUEUED_COPIES > 0 then
    respray_owner := order[0];
    respray_current := true;
  endif;
  respray_pointer := respray_pointer + 1;
end;

rule "re-spray done"
  order_used > 0 & respray_pointer = mem[order[0]].used
==>
var h: member;
begin
  h := order[0];
  assert !mem[h].live & !mem[h].done "re-spray done for a member that is not waiting";
  mem[h].done := true;
  remove_from_order(h);
  respray_pointer := 0;
  respray_current := false;
end;

ruleset m: member do
  rule "re-spray write"
    respray_queued & mem[m].live & mem[m].used < REPLAY
  ==>
  begin
    append(m, respray_queue, true);
    respray_queued := false;
    undefine respray_queue;
    undefine respray_owner;
    respray_current := false;
  end;
end;

-- member drain
ruleset m: member do
  rule "drain"
    mem[m].live & mem[m].link & mem[m].sent < mem[m].used & mem[m].down_fill < LINK_DEPTH
  ==>
  begin
    mem[m].down[mem[m].down_fill] := mem[m].replay[mem[m].sent].id;
    mem[m].down_fill := mem[m].down_fill + 1;
    if AGING & !mem[m].replay[mem[m].sent].copy then
      mem[m].outstanding := true;
    endif;
    mem[m].sent := mem[m].sent + 1;
  end;
end;

-- far end
ruleset m: member do
  -- every flit is acknowledged, and an acknowledgment still queued on the link absorbs
  -- the next one, as a cumulative count does
  rule "far end receive"
    mem[m].link & mem[m].down_fill > 0
    & (mem[m].up_fill < LINK_DEPTH | mem[m].up[LINK_DEPTH - 1].kind = ACK)
  ==>
  var f: flit;
  begin
    f := mem[m].down[0];
    for i: link_index do
      if i + 1 < mem[m].down_fill then
        mem[m].down[i] := mem[m].down[i + 1];
      endif;
    endfor;
    mem[m].down_fill := mem[m].down_fill - 1;
    undefine mem[m].down[mem[m].down_fill];

    if mem[m].up_fill > 0 & mem[m].up[mem[m].up_fill - 1].kind = ACK then
      mem[m].up[mem[m].up_fill - 1].value := mem[m].up[mem[m].up_fill - 1].value + 1;
    else
      push_up(m, ACK, 1);
    endif;
    keep_or_discard(f);
  end;

  -- without aging, a report that the hub would already ignore is not sent
  rule "far end credit report"
    mem[m].link & !credit_in_link(m) & mem[m].up_fill < LINK_DEPTH & (AGING | freed > last)
  ==>
  begin
    push_up(m, CREDIT, freed);
  end;
end;

rule "far end frees a slot"
  held > 0
==>
begin
  held := held - 1;
  freed := freed + 1;
end;

-- member receive
ruleset m: member do
  rule "member receive"
    mem[m].link & mem[m].up_fill > 0
  ==>
  var value: count;
  var step: count;
  begin
    value := mem[m].up[0].value;
    if mem[m].live then
      if mem[m].up[0].kind = ACK then
        step := value;
        assert step <= mem[m].sent "acknowledgment beyond the flits sent";
        for i: replay_index do
          if i + step < mem[m].used then
            mem[m].replay[i] := mem[m].replay[i + step];
          endif;
        endfor;
        mem[m].used := mem[m].used - step;
        mem[m].sent := mem[m].sent - step;
        for i: replay_index do
          if i >= mem[m].used then
            undefine mem[m].replay[i];
          endif;
        endfor;
      else
        if AGING then
          mem[m].got := true;
          mem[m].outstanding := false;
          mem[m].age := 0;
          for p: member do
            if p != m & mem[p].live then
              mem[p].peer := true;
            endif;
          endfor;
        endif;
        if value > last then
          pool[m] := pool[m] + (value - last);
          last := value;
        endif;
        if pool[m] > SLOTS then
          free := free + (pool[m] - SLOTS);
          pool[m] := SLOTS;
        endif;
      endif;
    endif;
    pop_up(m);
  end;

  -- the hub drops a report that loses to another member in the same cycle
  rule "credit report lost"
    AGING & mem[m].link & mem[m].up_fill > 0 & mem[m].up[0].kind = CREDIT
  ==>
  begin
    pop_up(m);
  end;
end;

-- credit aging
rule "tick"
  AGING
  & ((REPORT_EVERY_LINK & forall m: member do !mem[m].live | mem[m].got endforall)
     | (!REPORT_EVERY_LINK & exists m: member do mem[m].live & mem[m].got endexists))
==>
begin
  for m: member do
    if mem[m].live & mem[m].outstanding & mem[m].peer then
      mem[m].age := mem[m].age + 1;
    endif;
    mem[m].peer := false;
    mem[m].got := false;
  endfor;
end;

-- properties
invariant "far-end buffer never overrun"
  held <= SLOTS;

invariant "hub never holds more credits than granted"
  hub_credits() <= granted;

invariant "healthy member never times out"
  forall m: member do mem[m].age < 3 endforall;

invariant "flit kept at most once"
  forall f: flit do copies[f] <= 1 endforall;

invariant "credits conserved"
  !settled()
  | (freed >= last & hub_credits() + (freed - last) + held + in_flight() = granted);

liveness "quiescent with every flit delivered"
  !CHECK_LIVENESS
  | next = FLITS & granted = SLOTS & hub_credits() = SLOTS
  & held = 0 & freed = last & order_used = 0 & !respray_queued
  & forall f: flit do status[f] != ACCEPTED | copies[f] = 1 endforall
  & forall m: member do mem[m].down_fill = 0 & mem[m].up_fill = 0 endforall;
