-- Torusknot-CCM REQ credits, retry and reservation between a remote link end
-- and the block. Port RESET_PORT has a link with flits in flight, bring-up and
-- resets; the other port only competes for the tracker.

const
  PORTS: 2;
  TAGS: 2;
  REQ_CREDITS: 2;
  ENTRIES: 2;
  TRACKER_FLOOR: 1;
  LINK_DEPTH: 2;
  ANSWER_DEPTH: 4;
  WAIT_DEPTH: 4;
  LINK_RESETS: 1;
  RESET_PORT: 0;
  OTHER_PORT_TAGS: 1;
  CHECK_LIVENESS: true;

  -- Rule switches. The values below are the corrected rules; false gives
  -- the rule as first written and the counterexample named beside it.
  CONTROL_ONLY_IN_ACTIVE: true;   -- mc_stale_control_in_down
  DOWN_WAITS_ROUND_TRIP: true;    -- mc_bring_up_on_stale_flits

type
  port_t: 0..PORTS-1;
  tag_t: 0..TAGS-1;
  entry_t: 0..ENTRIES-1;
  credit_t: 0..REQ_CREDITS;
  count_t: 0..ENTRIES;
  link_depth_t: 0..LINK_DEPTH;
  answer_depth_t: 0..ANSWER_DEPTH;
  wait_depth_t: 0..WAIT_DEPTH;
  reset_budget_t: 0..LINK_RESETS;

  link_state_t: enum {DOWN, ARMED, ACTIVE};
  answer_kind_t: enum {ACCEPT, RETRY, GRANT};
  entry_state_t: enum {FREE, WRITING, FORWARDED};
  top_tag_state_t: enum {TOP_NONE, TOP_RETRIED, TOP_GRANTED};
  remote_tag_state_t: enum {IDLE, SENT, RETRIED, GRANTED, RESENT};

  -- block to remote: link state, REQ credits and one answer
  down_flit_t: record
    active: boolean;
    locked: boolean;
    credits: credit_t;
    has_answer: boolean;
    answer_kind: answer_kind_t;
    answer_tag: tag_t;
    stale: boolean;
    old: boolean;
  end;

  -- remote to block: link state and at most one request
  up_flit_t: record
    active: boolean;
    locked: boolean;
    has_request: boolean;
    request_tag: tag_t;
    resend: boolean;
    stale: boolean;
    old: boolean;
  end;

  answer_t: record
    kind: answer_kind_t;
    tag: tag_t;
  end;

  request_t: record
    tag: tag_t;
    resend: boolean;
  end;

  requester_t: record
    port: port_t;
    tag: tag_t;
  end;

  entry_record_t: record
    state: entry_state_t;
    port: port_t;
    orphan: boolean;
  end;

  block_port_t: record
    link: link_state_t;
    shown: boolean;
    partner_unaware: boolean;
    rx_locked: boolean;
    held: credit_t;
    occupied: credit_t;
    request_queue: array [0..REQ_CREDITS-1] of request_t;
    request_count: credit_t;
    answer_queue: array [0..ANSWER_DEPTH-1] of answer_t;
    answer_count: answer_depth_t;
  end;

  remote_t: record
    link: link_state_t;
    shown: boolean;
    partner_unaware: boolean;
    rx_locked: boolean;
    credits: credit_t;
    tag_state: array [tag_t] of remote_tag_state_t;
  end;

  down_link_t: record
    flit: array [0..LINK_DEPTH-1] of down_flit_t;
    count: link_depth_t;
  end;

  up_link_t: record
    flit: array [0..LINK_DEPTH-1] of up_flit_t;
    count: link_depth_t;
  end;

var
  block: array [port_t] of block_port_t;
  remote: array [port_t] of remote_t;
  to_remote: array [port_t] of down_link_t;
  to_block: array [port_t] of up_link_t;
  entry: array [entry_t] of entry_record_t;
  top_tag: array [port_t] of array [tag_t] of top_tag_state_t;
  waiting: array [0..WAIT_DEPTH-1] of requester_t;
  waiting_count: wait_depth_t;
  resets_left: reset_budget_t;

-- Link state after a received flit's active and locked fields

function next_link(state: link_state_t; active: boolean; locked: boolean;
                   waited: boolean): link_state_t;
begin
  switch state
  case DOWN:
    if locked & (!DOWN_WAITS_ROUND_TRIP | waited) then
      return ARMED;
    end;
  case ARMED:
    if active then
      return ACTIVE;
    end;
  case ACTIVE:
    if !active then
      return DOWN;
    end;
  end;
  return state;
end;

-- Tracker accounting

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function reservations_of(p: port_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if top_tag[p][t] = TOP_GRANTED then n := n + 1; end;
  end;
  return n;
end;

function reservations(): 0..PORTS*TAGS;
var n: 0..PORTS*TAGS;
begin
  n := 0;
  for p: port_t do
    n := n + reservations_of(p);
  end;
  return n;
end;

function used(p: port_t): 0..ENTRIES+TAGS;
var n: 0..ENTRIES+TAGS;
begin
  n := reservations_of(p);
  for e: entry_t do
    if entry[e].state != FREE & entry[e].port = p then n := n + 1; end;
  end;
  return n;
end;

function unclaimed(p: port_t): 0..TRACKER_FLOOR;
begin
  if used(p) >= TRACKER_FLOOR then
    return 0;
  end;
  return TRACKER_FLOOR - used(p);
end;

function unclaimed_sum(): 0..PORTS*TRACKER_FLOOR;
var n: 0..PORTS*TRACKER_FLOOR;
begin
  n := 0;
  for p: port_t do
    n := n + unclaimed(p);
  end;
  return n;
end;

function slack(): -ENTRIES-PORTS*TAGS..ENTRIES;
begin
  return free_entries() - unclaimed_sum() - reservations();
end;

function port_waiting(p: port_t): boolean;
begin
  return exists i: 0..WAIT_DEPTH-1 do i < waiting_count & waiting[i].port = p end;
end;

function places_held(p: port_t): 0..ENTRIES+3*TAGS+REQ_CREDITS;
var n: 0..ENTRIES+3*TAGS+REQ_CREDITS;
begin
  n := 0;
  for t: tag_t do
    if top_tag[p][t] != TOP_NONE then n := n + 1; end;
  end;
  for e: entry_t do
    if entry[e].state = WRITING & entry[e].port = p then n := n + 1; end;
  end;
  for i: 0..REQ_CREDITS-1 do
    if i < block[p].request_count then
      if !block[p].request_queue[i].resend then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Answer queue of a port

procedure push_answer(p: port_t; kind: answer_kind_t; tag: tag_t);
begin
  assert block[p].answer_count < ANSWER_DEPTH "answer queue overflow";
  block[p].answer_queue[block[p].answer_count].kind := kind;
  block[p].answer_queue[block[p].answer_count].tag := tag;
  block[p].answer_count := block[p].answer_count + 1;
end;

procedure pop_answer(p: port_t);
begin
  for i: 0..ANSWER_DEPTH-2 do
    if i + 1 < block[p].answer_count then
      block[p].answer_queue[i] := block[p].answer_queue[i + 1];
    end;
  end;
  block[p].answer_count := block[p].answer_count - 1;
  undefine block[p].answer_queue[block[p].answer_count];
end;

-- Retry list, oldest first over all ports

procedure remove_waiting(index: wait_depth_t);
begin
  for i: 0..WAIT_DEPTH-2 do
    if i >= index & i + 1 < waiting_count then
      waiting[i] := waiting[i + 1];
    end;
  end;
  waiting_count := waiting_count - 1;
  undefine waiting[waiting_count];
end;

procedure reserve(index: wait_depth_t);
var p: port_t;
    t: tag_t;
begin
  p := waiting[index].port;
  t := waiting[index].tag;
  assert top_tag[p][t] = TOP_RETRIED "reservation for a requester that is not waiting";
  remove_waiting(index);
  top_tag[p][t] := TOP_GRANTED;
  push_answer(p, GRANT, t);
end;

procedure reserve_oldest_of(p: port_t);
var found: boolean;
begin
  found := false;
  for i: 0..WAIT_DEPTH-1 do
    if !found & i < waiting_count & waiting[i].port = p then
      found := true;
      reserve(i);
    end;
  end;
  assert found "no waiting requester of the port";
end;

procedure entry_freed(q: port_t);
begin
  if used(q) < TRACKER_FLOOR & port_waiting(q) then
    reserve_oldest_of(q);
  elsif used(q) < TRACKER_FLOOR then
    -- kept for the port's next request
  elsif waiting_count > 0 then
    reserve(0);
  end;
end;

function first_free(): entry_t;
begin
  for e: entry_t do
    if entry[e].state = FREE then return e; end;
  end;
  error "no free tracker entry";
  return 0;
end;

procedure allocate(p: port_t);
var e: entry_t;
begin
  e := first_free();
  entry[e].state := WRITING;
  entry[e].port := p;
  entry[e].orphan := false;
end;

-- Link down at the block: port state and the top's flush

procedure block_link_down(p: port_t);
var kept: wait_depth_t;
begin
  -- ghost state for the wait in DOWN: flits already on their way here, and
  -- those the remote sends until it has seen a DOWN flit of this period,
  -- are stale; flits already on their way out are old
  block[p].partner_unaware := true;
  for i: 0..LINK_DEPTH-1 do
    if i < to_block[p].count then
      to_block[p].flit[i].stale := true;
    end;
    if i < to_remote[p].count then
      to_remote[p].flit[i].old := true;
    end;
  end;

  block[p].link := DOWN;
  block[p].shown := false;
  block[p].held := 0;

  -- queued headers: a new request frees its place here, a resend's place
  -- goes with its reservation below
  for i: 0..REQ_CREDITS-1 do
    if i < block[p].request_count then
      if !block[p].request_queue[i].resend then
        block[p].occupied := block[p].occupied - 1;
      end;
    end;
    undefine block[p].request_queue[i];
  end;
  block[p].request_count := 0;

  for i: 0..ANSWER_DEPTH-1 do
    undefine block[p].answer_queue[i];
  end;
  block[p].answer_count := 0;

  for e: entry_t do
    if entry[e].state != FREE & entry[e].port = p then
      entry[e].orphan := true;
    end;
  end;

  for t: tag_t do
    if top_tag[p][t] != TOP_NONE then
      block[p].occupied := block[p].occupied - 1;
      top_tag[p][t] := TOP_NONE;
    end;
  end;
  kept := 0;
  for i: 0..WAIT_DEPTH-1 do
    if i < waiting_count then
      if waiting[i].port != p then
        waiting[kept] := waiting[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..WAIT_DEPTH-1 do
    if i >= kept then
      undefine waiting[i];
    end;
  end;
  waiting_count := kept;
end;

procedure remote_link_down(p: port_t);
begin
  remote[p].partner_unaware := true;
  for i: 0..LINK_DEPTH-1 do
    if i < to_remote[p].count then
      to_remote[p].flit[i].stale := true;
    end;
    if i < to_block[p].count then
      to_block[p].flit[i].old := true;
    end;
  end;

  remote[p].link := DOWN;
  remote[p].shown := false;
  remote[p].credits := 0;
  -- requests still open are sent again as new requests later
  for t: tag_t do
    remote[p].tag_state[t] := IDLE;
  end;
end;

procedure clear_to_remote(p: port_t);
begin
  for i: 0..LINK_DEPTH-1 do
    undefine to_remote[p].flit[i];
  end;
  to_remote[p].count := 0;
end;

procedure clear_to_block(p: port_t);
begin
  for i: 0..LINK_DEPTH-1 do
    undefine to_block[p].flit[i];
  end;
  to_block[p].count := 0;
end;

-- Remote end: answers and credits

procedure remote_take_answer(p: port_t; kind: answer_kind_t; t: tag_t);
begin
  switch kind
  case ACCEPT:
    if remote[p].tag_state[t] = SENT | remote[p].tag_state[t] = RESENT then
      remote[p].tag_state[t] := IDLE;
    else
      error "accept for a tag with no open request";
    end;
  case RETRY:
    if remote[p].tag_state[t] = SENT then
      remote[p].tag_state[t] := RETRIED;
    else
      error "retry for a tag with no new request";
    end;
  case GRANT:
    if remote[p].tag_state[t] = RETRIED then
      remote[p].tag_state[t] := GRANTED;
    else
      error "grant for a tag that was not retried";
    end;
  end;
end;

startstate "reset"
begin
  for p: port_t do
    block[p].link := DOWN;
    block[p].shown := false;
    block[p].partner_unaware := false;
    block[p].rx_locked := false;
    block[p].held := 0;
    block[p].occupied := 0;
    block[p].request_count := 0;
    block[p].answer_count := 0;
    remote[p].link := DOWN;
    remote[p].shown := false;
    remote[p].partner_unaware := false;
    remote[p].rx_locked := false;
    remote[p].credits := 0;
    for t: tag_t do
      remote[p].tag_state[t] := IDLE;
      top_tag[p][t] := TOP_NONE;
    end;
    to_remote[p].count := 0;
    to_block[p].count := 0;
  end;
  -- only RESET_PORT goes through bring-up; the other link starts active
  -- and quiet, holding all its credits
  for p: port_t do
    if p != RESET_PORT then
      block[p].link := ACTIVE;
      block[p].shown := true;
      block[p].rx_locked := true;
      block[p].held := REQ_CREDITS;
      remote[p].link := ACTIVE;
      remote[p].shown := true;
      remote[p].rx_locked := true;
      remote[p].credits := REQ_CREDITS;
    end;
  end;
  for e: entry_t do
    entry[e].state := FREE;
  end;
  waiting_count := 0;
  resets_left := LINK_RESETS;
end;

-- Flits, built and taken by both kinds of port

procedure block_build_flit(p: port_t; var f: down_flit_t);
begin
  f.active := block[p].link != DOWN;
  f.locked := block[p].rx_locked;
  f.stale := remote[p].partner_unaware;
  f.old := false;
  f.credits := 0;
  f.has_answer := false;
  if block[p].link = ACTIVE then
    f.credits := REQ_CREDITS - block[p].occupied - block[p].held;
    block[p].held := block[p].held + f.credits;
    if block[p].answer_count > 0 then
      f.has_answer := true;
      f.answer_kind := block[p].answer_queue[0].kind;
      f.answer_tag := block[p].answer_queue[0].tag;
      pop_answer(p);
    end;
  end;
  block[p].shown := true;
end;

procedure block_take_flit(p: port_t; f: up_flit_t);
var next: link_state_t;
begin
  if !f.old & !f.active then
    remote[p].partner_unaware := false;
  end;

  -- the flit that locks the receiver only locks it, so the partner sees
  -- locked 1 in DOWN before this end moves on
  if !block[p].rx_locked then
    block[p].rx_locked := true;
    block[p].shown := false;
    return;
  end;
  next := next_link(block[p].link, f.active, f.locked, !f.stale & !block[p].partner_unaware);
  if block[p].link = ACTIVE & next = DOWN then
    block_link_down(p);
  elsif next != block[p].link then
    block[p].link := next;
    block[p].shown := false;
  elsif block[p].link = ACTIVE & f.has_request then
    if !f.resend then
      assert block[p].held > 0 "request without a credit";
      assert block[p].occupied < REQ_CREDITS "REQ places over REQ_CREDITS";
      block[p].held := block[p].held - 1;
      block[p].occupied := block[p].occupied + 1;
    end;
    assert block[p].request_count < REQ_CREDITS "REQ queue overflow";
    block[p].request_queue[block[p].request_count].tag := f.request_tag;
    block[p].request_queue[block[p].request_count].resend := f.resend;
    block[p].request_count := block[p].request_count + 1;
  end;
end;

-- kind: 0 NULL, 1 new request, 2 resend
procedure remote_build_flit(p: port_t; kind: 0..2; t: tag_t; var f: up_flit_t);
begin
  f.active := remote[p].link != DOWN;
  f.locked := remote[p].rx_locked;
  f.stale := block[p].partner_unaware;
  f.old := false;
  f.has_request := kind != 0;
  if kind = 1 then
    f.request_tag := t;
    f.resend := false;
    remote[p].credits := remote[p].credits - 1;
    remote[p].tag_state[t] := SENT;
  elsif kind = 2 then
    f.request_tag := t;
    f.resend := true;
    remote[p].tag_state[t] := RESENT;
  end;
  remote[p].shown := true;
end;

procedure remote_take_flit(p: port_t; f: down_flit_t);
var next: link_state_t;
begin
  if !f.old & !f.active then
    block[p].partner_unaware := false;
  end;

  -- the flit that locks the receiver only locks it, so the partner sees
  -- locked 1 in DOWN before this end moves on
  if !remote[p].rx_locked then
    remote[p].rx_locked := true;
    remote[p].shown := false;
    return;
  end;
  next := next_link(remote[p].link, f.active, f.locked, !f.stale & !remote[p].partner_unaware);
  if remote[p].link = ACTIVE & next = DOWN then
    remote_link_down(p);
  elsif next != remote[p].link then
    remote[p].link := next;
    remote[p].shown := false;
  end;

  -- control fields: from every good flit as written, or only once ACTIVE
  if !CONTROL_ONLY_IN_ACTIVE | remote[p].link = ACTIVE then
    assert remote[p].credits + f.credits <= REQ_CREDITS "remote holds more REQ credits than places";
    remote[p].credits := remote[p].credits + f.credits;
    if f.has_answer then
      remote_take_answer(p, f.answer_kind, f.answer_tag);
    end;
  end;
end;

function remote_may_send(p: port_t; kind: 0..2; t: tag_t): boolean;
begin
  switch kind
  case 0:
    return remote[p].link != ACTIVE | to_block[p].count = 0 | !remote[p].shown;
  case 1:
    return remote[p].link = ACTIVE & remote[p].credits > 0 & remote[p].tag_state[t] = IDLE;
  case 2:
    return remote[p].link = ACTIVE & remote[p].tag_state[t] = GRANTED;
  end;
  return false;
end;

ruleset p: port_t do

  -- Link of RESET_PORT: flits in flight both ways

  rule "block sends flit"
    p = RESET_PORT &
    to_remote[p].count < LINK_DEPTH &
    (block[p].link != ACTIVE | to_remote[p].count = 0 | !block[p].shown |
     block[p].answer_count > 0 |
     block[p].occupied + block[p].held < REQ_CREDITS)
  ==>
  var f: down_flit_t;
  begin
    block_build_flit(p, f);
    to_remote[p].flit[to_remote[p].count] := f;
    to_remote[p].count := to_remote[p].count + 1;
  end;

  rule "block receives flit"
    p = RESET_PORT &
    to_block[p].count > 0
  ==>
  var f: up_flit_t;
  begin
    f := to_block[p].flit[0];
    for i: 0..LINK_DEPTH-1 do
      if i + 1 < to_block[p].count then
        to_block[p].flit[i] := to_block[p].flit[i + 1];
      end;
    end;
    to_block[p].count := to_block[p].count - 1;
    undefine to_block[p].flit[to_block[p].count];
    block_take_flit(p, f);
  end;

  ruleset kind: 0..2; t: tag_t do
    rule "remote sends flit"
      p = RESET_PORT &
      to_block[p].count < LINK_DEPTH &
      (kind != 0 | t = 0) &
      remote_may_send(p, kind, t)
    ==>
    var f: up_flit_t;
    begin
      remote_build_flit(p, kind, t, f);
      to_block[p].flit[to_block[p].count] := f;
      to_block[p].count := to_block[p].count + 1;
    end;
  end;

  rule "remote receives flit"
    p = RESET_PORT &
    to_remote[p].count > 0
  ==>
  var f: down_flit_t;
  begin
    f := to_remote[p].flit[0];
    for i: 0..LINK_DEPTH-1 do
      if i + 1 < to_remote[p].count then
        to_remote[p].flit[i] := to_remote[p].flit[i + 1];
      end;
    end;
    to_remote[p].count := to_remote[p].count - 1;
    undefine to_remote[p].flit[to_remote[p].count];
    remote_take_flit(p, f);
  end;

  -- Other ports: a flit goes straight across, the link always active

  rule "block flit to remote, no link model"
    p != RESET_PORT &
    (block[p].answer_count > 0 | block[p].occupied + block[p].held < REQ_CREDITS)
  ==>
  var f: down_flit_t;
  begin
    block_build_flit(p, f);
    remote_take_flit(p, f);
  end;

  ruleset kind: 1..2; t: tag_t do
    rule "remote request to block, no link model"
      p != RESET_PORT &
      t < OTHER_PORT_TAGS &
      remote_may_send(p, kind, t)
    ==>
    var f: up_flit_t;
    begin
      remote_build_flit(p, kind, t, f);
      block_take_flit(p, f);
    end;
  end;

  -- Top takes the port's next request and decides it

  rule "top decides request"
    block[p].link = ACTIVE &
    block[p].request_count > 0
  ==>
  var r: request_t;
  begin
    r := block[p].request_queue[0];
    for i: 0..REQ_CREDITS-2 do
      if i + 1 < block[p].request_count then
        block[p].request_queue[i] := block[p].request_queue[i + 1];
      end;
    end;
    block[p].request_count := block[p].request_count - 1;
    undefine block[p].request_queue[block[p].request_count];

    if r.resend then
      assert top_tag[p][r.tag] = TOP_GRANTED "resend without a reservation";
      top_tag[p][r.tag] := TOP_NONE;
      allocate(p);
      push_answer(p, ACCEPT, r.tag);
    else
      assert top_tag[p][r.tag] = TOP_NONE "new request on a tag still retried";
      if used(p) < TRACKER_FLOOR | (slack() > 0 & waiting_count = 0) then
        allocate(p);
        push_answer(p, ACCEPT, r.tag);
      else
        assert waiting_count < WAIT_DEPTH "retry list overflow";
        waiting[waiting_count].port := p;
        waiting[waiting_count].tag := r.tag;
        waiting_count := waiting_count + 1;
        top_tag[p][r.tag] := TOP_RETRIED;
        push_answer(p, RETRY, r.tag);
      end;
    end;
  end;

  -- Link resets, limited in number

  rule "link reset of both ends"
    p = RESET_PORT & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    block_link_down(p);
    block[p].rx_locked := false;
    remote_link_down(p);
    remote[p].rx_locked := false;
    clear_to_remote(p);
    clear_to_block(p);
  end;

  rule "receive reset at the block"
    p = RESET_PORT & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    block_link_down(p);
    block[p].rx_locked := false;
    clear_to_block(p);
  end;

  rule "receive reset at the remote"
    p = RESET_PORT & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    remote_link_down(p);
    remote[p].rx_locked := false;
    clear_to_remote(p);
  end;

end;

-- Tracker write, forwarding and completion

ruleset e: entry_t do

  rule "entry write done"
    entry[e].state = WRITING
  ==>
  var p: port_t;
  begin
    p := entry[e].port;
    entry[e].state := FORWARDED;
    assert block[p].occupied > 0 "REQ place freed twice";
    block[p].occupied := block[p].occupied - 1;
  end;

  rule "completion frees entry"
    entry[e].state = FORWARDED
  ==>
  var q: port_t;
  begin
    q := entry[e].port;
    entry[e].state := FREE;
    undefine entry[e].port;
    undefine entry[e].orphan;
    entry_freed(q);
  end;

end;

rule "grant from shared slack"
  slack() > 0 & waiting_count > 0
==>
begin
  reserve(0);
end;

-- Invariants

invariant "reservation invariant"
  free_entries() >= unclaimed_sum() + reservations();

invariant "REQ places at the block match the top"
  forall p: port_t do
    block[p].occupied = places_held(p)
  end;

invariant "credits agree on a quiet active link"
  forall p: port_t do
    (block[p].link = ACTIVE & remote[p].link = ACTIVE &
     to_remote[p].count = 0 & to_block[p].count = 0)
    -> remote[p].credits = block[p].held
  end;

invariant "REQ places never over REQ_CREDITS"
  forall p: port_t do
    block[p].occupied + block[p].held <= REQ_CREDITS
  end;

-- With no more link resets, every retried requester is served and the
-- remote gets all its credits back.
liveness "retried requests are served"
  !CHECK_LIVENESS | resets_left > 0 |
  (waiting_count = 0 &
   forall p: port_t do
     remote[p].link = ACTIVE & block[p].link = ACTIVE &
     remote[p].credits = REQ_CREDITS &
     forall t: tag_t do remote[p].tag_state[t] = IDLE end
   end);
