-- sizes
const
  CLIENTS: 2;
  PAGES: 2;
  WAYS: 2;
  SLOTS: 1;
  STEPS: PAGES * WAYS;
  GENERATIONS: 4;
  TICKETS: 2;
  ACK_DEPTH: 2;
  REPLAY_DEPTH: 1;
  RESOLUTION_DEPTH: 1;
  INVALIDATE_DEPTH: 1;

  -- planted fault, false in the real model
  NO_PAGE_IN_PROGRESS: false;

type
  client_t: scalarset(CLIENTS);
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  step_t: 0..STEPS;
  generation_t: 0..GENERATIONS-1;
  ticket_t: 0..TICKETS-1;
  clients_t: array [client_t] of boolean;
  tickets_t: array [page_t] of ticket_t;

  entry_state_t: enum { Invalid, Pending, Parked, Foreign };
  client_state_t: enum { NoTranslation, Translation, Outstanding };
  replay_kind_t: enum { Released, Resident, Retry };

  entry_t: record
    state: entry_state_t;
    sharers: clients_t;
  end;

  replay_t: record
    kind: replay_kind_t;
    page: page_t;
    sharers: clients_t;
  end;

  resolution_t: record
    is_range: boolean;
    page: page_t;
    unmap: boolean;
    entry_valid: boolean;
    way: way_t;
    tickets: tickets_t;
  end;

  invalidation_t: record
    slot: slot_t;
    generation: generation_t;
    is_range: boolean;
    page: page_t;
  end;

  ack_t: record
    slot: slot_t;
    generation: generation_t;
    client: client_t;
  end;

  slot_record_t: record
    busy: boolean;
    is_range: boolean;
    page: page_t;
    unmap: boolean;
    entry_valid: boolean;
    way: way_t;
    acks: clients_t;
    steps: step_t;
    released: clients_t;
    tickets: tickets_t;
    generation: generation_t;
  end;

var
  -- clients
  client_state: array [client_t] of client_state_t;
  client_page: array [client_t] of page_t;
  miss_at_port: array [client_t] of boolean;
  stale: array [client_t] of boolean;
  stale_ticket: array [client_t] of ticket_t;

  -- driver and hub
  mapped: array [page_t] of boolean;
  unanswered: array [page_t] of boolean;
  unanswered_way: array [page_t] of way_t;
  next_ticket: tickets_t;

  -- pfu
  entries: array [page_t] of array [way_t] of entry_t;
  allocation_start: way_t;
  resident: array [page_t] of boolean;
  slots: array [slot_t] of slot_record_t;
  generation: array [slot_t] of generation_t;
  expected_ticket: tickets_t;

  -- channels
  fault_in_flight: boolean;
  fault_page: page_t;
  fault_way: way_t;
  fault_live: boolean;
  resolutions: array [0..RESOLUTION_DEPTH-1] of resolution_t;
  resolution_count: 0..RESOLUTION_DEPTH;
  replays: array [0..REPLAY_DEPTH-1] of replay_t;
  replay_count: 0..REPLAY_DEPTH;
  invalidations: array [client_t] of array [0..INVALIDATE_DEPTH-1] of invalidation_t;
  invalidation_count: array [client_t] of 0..INVALIDATE_DEPTH;
  acks: array [0..ACK_DEPTH-1] of ack_t;
  ack_count: 0..ACK_DEPTH;

-- helpers

function none(mask: clients_t): boolean;
begin
  for c: client_t do
    if mask[c] then return false; endif;
  endfor;
  return true;
end;

function all(mask: clients_t): boolean;
begin
  for c: client_t do
    if !mask[c] then return false; endif;
  endfor;
  return true;
end;

function only(c: client_t): clients_t;
var mask: clients_t;
begin
  for other: client_t do
    mask[other] := (other = c);
  endfor;
  return mask;
end;

function nobody(): clients_t;
var mask: clients_t;
begin
  for c: client_t do
    mask[c] := false;
  endfor;
  return mask;
end;

function ours(e: entry_t): boolean;
begin
  return e.state = Pending | e.state = Parked;
end;

-- a busy slot covers a page until its release, or the page's own steps, have written
function matches(s: slot_t; p: page_t): boolean;
begin
  if !slots[s].busy then return false; endif;
  if slots[s].is_range then return p >= slots[s].steps / WAYS; endif;
  return slots[s].page = p;
end;

function in_progress(s: slot_t; p: page_t): boolean;
begin
  return !NO_PAGE_IN_PROGRESS & slots[s].busy & slots[s].is_range &
         slots[s].steps % WAYS != 0 & slots[s].steps / WAYS = p;
end;

function blocks_offer(s: slot_t; head: resolution_t): boolean;
begin
  if !slots[s].busy then return false; endif;
  if head.is_range | slots[s].is_range then return true; endif;
  return head.is_range = slots[s].is_range & head.page = slots[s].page;
end;

function covers(head: resolution_t; p: page_t): boolean;
begin
  return head.is_range | head.page = p;
end;

procedure push_replay(kind: replay_kind_t; p: page_t; mask: clients_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replays[replay_count].kind := kind;
  replays[replay_count].page := p;
  replays[replay_count].sharers := mask;
  replay_count := replay_count + 1;
end;

procedure push_ack(s: slot_t; g: generation_t; c: client_t);
begin
  acks[ack_count].slot := s;
  acks[ack_count].generation := g;
  acks[ack_count].client := c;
  ack_count := ack_count + 1;
end;

procedure drop_translation(c: client_t);
begin
  client_state[c] := NoTranslation;
  undefine client_page[c];
  stale[c] := false;
  undefine stale_ticket[c];
end;

procedure walk(c: client_t);
begin
  if mapped[client_page[c]] then
    client_state[c] := Translation;
    stale[c] := false;
  else
    client_state[c] := Outstanding;
    miss_at_port[c] := true;
  endif;
end;

procedure clear_entry(p: page_t; w: way_t);
begin
  entries[p][w].state := Invalid;
  undefine entries[p][w].sharers;
end;

-- a freed pending entry no longer stands behind the driver's fault record
procedure forget_fault(p: page_t; w: way_t);
begin
  if fault_in_flight & fault_page = p & fault_way = w then
    fault_live := false;
  endif;
  if unanswered[p] & unanswered_way[p] = w then
    unanswered[p] := false;
    undefine unanswered_way[p];
  endif;
end;

procedure send_resolution(is_range: boolean; p: page_t; unmap: boolean; entry_valid: boolean; w: way_t);
begin
  resolutions[resolution_count].is_range := is_range;
  if is_range then
    undefine resolutions[resolution_count].page;
  else
    resolutions[resolution_count].page := p;
  endif;
  resolutions[resolution_count].unmap := unmap;
  resolutions[resolution_count].entry_valid := entry_valid;
  if entry_valid then
    resolutions[resolution_count].way := w;
  else
    undefine resolutions[resolution_count].way;
  endif;
  undefine resolutions[resolution_count].tickets;
  for q: page_t do
    if is_range | q = p then
      resolutions[resolution_count].tickets[q] := next_ticket[q];
      next_ticket[q] := (next_ticket[q] + 1) % TICKETS;
      if unmap then
        for c: client_t do
          if client_state[c] = Translation & client_page[c] = q & !stale[c] then
            stale[c] := true;
            stale_ticket[c] := resolutions[resolution_count].tickets[q];
          endif;
        endfor;
      endif;
      mapped[q] := !unmap;
    endif;
  endfor;
  resolution_count := resolution_count + 1;
end;

procedure complete_page(s: slot_t; p: page_t);
begin
  assert slots[s].tickets[p] = expected_ticket[p] "resolutions of one page completed out of order";
  expected_ticket[p] := (expected_ticket[p] + 1) % TICKETS;
end;

procedure write_residency(s: slot_t; p: page_t);
begin
  resident[p] := !slots[s].unmap;
  for c: client_t do
    assert !(stale[c] & client_page[c] = p & stale_ticket[c] = slots[s].tickets[p])
      "unmap released while a client holds the old translation";
  endfor;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].busy := false;
  undefine slots[s].is_range;
  undefine slots[s].page;
  undefine slots[s].unmap;
  undefine slots[s].entry_valid;
  undefine slots[s].way;
  undefine slots[s].acks;
  undefine slots[s].steps;
  undefine slots[s].released;
  undefine slots[s].tickets;
  undefine slots[s].generation;
end;

startstate
begin
  for c: client_t do
    client_state[c] := NoTranslation;
    undefine client_page[c];
    miss_at_port[c] := false;
    stale[c] := false;
    undefine stale_ticket[c];
    invalidation_count[c] := 0;
    undefine invalidations[c];
  endfor;
  for p: page_t do
    mapped[p] := false;
    unanswered[p] := false;
    undefine unanswered_way[p];
    next_ticket[p] := 0;
    expected_ticket[p] := 0;
    resident[p] := false;
    for w: way_t do
      clear_entry(p, w);
    endfor;
  endfor;
  allocation_start := 0;
  for s: slot_t do
    generation[s] := 0;
    free_slot(s);
  endfor;
  fault_in_flight := false;
  undefine fault_page;
  undefine fault_way;
  undefine fault_live;
  resolution_count := 0;
  undefine resolutions;
  replay_count := 0;
  undefine replays;
  ack_count := 0;
  undefine acks;
end;

-- clients

ruleset c: client_t; p: page_t do
  rule "client misses"
    client_state[c] = NoTranslation
  ==>
  begin
    client_state[c] := Outstanding;
    client_page[c] := p;
    miss_at_port[c] := true;
  end;
endruleset;

ruleset c: client_t do

  rule "client drops its translation"
    client_state[c] = Translation
  ==>
  begin
    drop_translation(c);
  end;

  rule "client takes an invalidation"
    invalidation_count[c] > 0 & ack_count < ACK_DEPTH
  ==>
  var head: invalidation_t;
  begin
    head := invalidations[c][0];
    for i: 0..INVALIDATE_DEPTH-1 do
      if i < INVALIDATE_DEPTH-1 then invalidations[c][i] := invalidations[c][i+1]; endif;
    endfor;
    undefine invalidations[c][INVALIDATE_DEPTH-1];
    invalidation_count[c] := invalidation_count[c] - 1;
    if client_state[c] = Translation & (head.is_range | head.page = client_page[c]) then
      drop_translation(c);
    endif;
    push_ack(head.slot, head.generation, c);
  end;

endruleset;

rule "clients take a replay"
  replay_count > 0
==>
var head: replay_t;
begin
  head := replays[0];
  for i: 0..REPLAY_DEPTH-1 do
    if i < REPLAY_DEPTH-1 then replays[i] := replays[i+1]; endif;
  endfor;
  undefine replays[REPLAY_DEPTH-1];
  replay_count := replay_count - 1;
  for c: client_t do
    if head.sharers[c] then
      assert client_state[c] = Outstanding & !miss_at_port[c] & client_page[c] = head.page
        "replay to a client with no miss outstanding on its page";
      walk(c);
    endif;
  endfor;
end;

-- driver

-- a record whose entry a range has already freed is dropped unanswered
rule "driver takes a fault record"
  fault_in_flight
==>
begin
  assert !unanswered[fault_page] "second fault record for one entry";
  if fault_live then
    unanswered[fault_page] := true;
    unanswered_way[fault_page] := fault_way;
  endif;
  fault_in_flight := false;
  undefine fault_live;
  undefine fault_page;
  undefine fault_way;
end;

ruleset p: page_t do

  rule "driver answers a fault record"
    unanswered[p] & resolution_count < RESOLUTION_DEPTH
  ==>
  begin
    send_resolution(false, p, false, true, unanswered_way[p]);
    unanswered[p] := false;
    undefine unanswered_way[p];
  end;

endruleset;

ruleset unmap: boolean do
  rule "driver maps or unmaps the range"
    resolution_count < RESOLUTION_DEPTH
  ==>
  begin
    send_resolution(true, 0, unmap, false, 0);
  end;
endruleset;

-- only the last page's set takes other pages, which is enough to fill a set
ruleset w: way_t do
  rule "another page fills or leaves a way"
    entries[PAGES-1][w].state = Invalid | entries[PAGES-1][w].state = Foreign
  ==>
  begin
    if entries[PAGES-1][w].state = Invalid then
      entries[PAGES-1][w].state := Foreign;
    else
      entries[PAGES-1][w].state := Invalid;
    endif;
  end;
endruleset;

-- pfu

ruleset c: client_t do

  rule "lookup decides"
    miss_at_port[c] & !fault_in_flight & replay_count < REPLAY_DEPTH
  ==>
  var
    p: page_t;
    found: boolean;
    free: boolean;
    way: way_t;
    matched: boolean;
    slot: slot_t;
  begin
    miss_at_port[c] := false;
    p := client_page[c];
    found := false;
    free := false;
    for w: way_t do
      if ours(entries[p][w]) then
        found := true;
        way := w;
      endif;
    endfor;
    if !found then
      for i: 0..WAYS-1 do
        if !free & entries[p][(allocation_start + i) % WAYS].state = Invalid then
          free := true;
          way := (allocation_start + i) % WAYS;
        endif;
      endfor;
    endif;
    matched := false;
    for s: slot_t do
      if matches(s, p) then
        assert !matched "two slots match one page";
        matched := true;
        slot := s;
      endif;
    endfor;
    if matched then
      if in_progress(slot, p) then
        slots[slot].released[c] := true;
      elsif found then
        entries[p][way].sharers[c] := true;
      elsif free then
        entries[p][way].state := Parked;
        entries[p][way].sharers := only(c);
        allocation_start := (allocation_start + 1) % WAYS;
        if !slots[slot].is_range then
          slots[slot].entry_valid := true;
          slots[slot].way := way;
        endif;
      else
        push_replay(Retry, p, only(c));
      endif;
    elsif resident[p] then
      push_replay(Resident, p, only(c));
    elsif found then
      entries[p][way].sharers[c] := true;
    elsif free then
      entries[p][way].state := Pending;
      entries[p][way].sharers := only(c);
      allocation_start := (allocation_start + 1) % WAYS;
      fault_in_flight := true;
      fault_page := p;
      fault_way := way;
      fault_live := true;
    else
      push_replay(Retry, p, only(c));
    endif;
  end;

endruleset;

ruleset s: slot_t do

  rule "tracker installs a resolution"
    resolution_count > 0 & !slots[s].busy &
    !(exists t: slot_t do blocks_offer(t, resolutions[0]) endexists) &
    forall c: client_t do invalidation_count[c] < INVALIDATE_DEPTH endforall
  ==>
  var head: resolution_t;
  begin
    head := resolutions[0];
    for i: 0..RESOLUTION_DEPTH-1 do
      if i < RESOLUTION_DEPTH-1 then resolutions[i] := resolutions[i+1]; endif;
    endfor;
    undefine resolutions[RESOLUTION_DEPTH-1];
    resolution_count := resolution_count - 1;
    generation[s] := (generation[s] + 1) % GENERATIONS;
    slots[s].busy := true;
    slots[s].is_range := head.is_range;
    slots[s].unmap := head.unmap;
    slots[s].tickets := head.tickets;
    slots[s].generation := generation[s];
    slots[s].acks := nobody();
    if head.is_range then
      slots[s].steps := 0;
      slots[s].released := nobody();
    else
      slots[s].page := head.page;
      slots[s].entry_valid := head.entry_valid;
      if head.entry_valid then slots[s].way := head.way; endif;
    endif;
    for c: client_t do
      invalidations[c][invalidation_count[c]].slot := s;
      invalidations[c][invalidation_count[c]].generation := generation[s];
      invalidations[c][invalidation_count[c]].is_range := head.is_range;
      if !head.is_range then
        invalidations[c][invalidation_count[c]].page := head.page;
      endif;
      invalidation_count[c] := invalidation_count[c] + 1;
    endfor;
  end;

  rule "page release"
    slots[s].busy & !slots[s].is_range & all(slots[s].acks) & replay_count < REPLAY_DEPTH
  ==>
  var
    p: page_t;
    released: clients_t;
  begin
    p := slots[s].page;
    released := nobody();
    if slots[s].entry_valid then
      if ours(entries[p][slots[s].way]) then
        released := entries[p][slots[s].way].sharers;
        forget_fault(p, slots[s].way);
        clear_entry(p, slots[s].way);
      endif;
    endif;
    write_residency(s, p);
    complete_page(s, p);
    if !none(released) then
      push_replay(Released, p, released);
    endif;
    free_slot(s);
  end;

  -- step 2k + w releases way w of page k, and step 0 writes the residency word
  rule "range step"
    slots[s].busy & slots[s].is_range & all(slots[s].acks) & replay_count < REPLAY_DEPTH
  ==>
  var
    p: page_t;
    w: way_t;
    released: clients_t;
  begin
    p := slots[s].steps / WAYS;
    w := slots[s].steps % WAYS;
    if slots[s].steps = 0 then
      for q: page_t do
        write_residency(s, q);
      endfor;
    endif;
    -- the page's sharers wait for its last step
    released := nobody();
    if ours(entries[p][w]) then
      for c: client_t do
        slots[s].released[c] := slots[s].released[c] | entries[p][w].sharers[c];
      endfor;
      forget_fault(p, w);
      clear_entry(p, w);
    endif;
    if w = WAYS - 1 then
      released := slots[s].released;
      slots[s].released := nobody();
      complete_page(s, p);
    endif;
    if !none(released) then
      push_replay(Released, p, released);
    endif;
    slots[s].steps := slots[s].steps + 1;
    if slots[s].steps = STEPS then
      free_slot(s);
    endif;
  end;

endruleset;

rule "tracker takes an acknowledgement"
  ack_count > 0
==>
var head: ack_t;
begin
  head := acks[0];
  for i: 0..ACK_DEPTH-1 do
    if i < ACK_DEPTH-1 then acks[i] := acks[i+1]; endif;
  endfor;
  undefine acks[ACK_DEPTH-1];
  ack_count := ack_count - 1;
  if slots[head.slot].busy & !all(slots[head.slot].acks) then
    assert head.generation = slots[head.slot].generation "acknowledgement of an earlier invalidation counted";
    slots[head.slot].acks[head.client] := true;
  endif;
end;

-- properties

invariant "one entry for each page"
  forall p: page_t do forall w: way_t do forall v: way_t do
    (w != v & ours(entries[p][w])) -> !ours(entries[p][v])
  endforall endforall endforall;

-- a page release frees only the way it names, and a range step reaches each way once
invariant "every entry has a release or a fault record that will free it"
  forall p: page_t do forall w: way_t do
    ours(entries[p][w]) ->
      (  (entries[p][w].state = Pending &
          ((fault_in_flight & fault_live & fault_page = p & fault_way = w) |
           (unanswered[p] & unanswered_way[p] = w)))
       | (exists i: 0..RESOLUTION_DEPTH-1 do
            i < resolution_count & !resolutions[i].is_range & resolutions[i].page = p &
            resolutions[i].entry_valid & resolutions[i].way = w endexists)
       | (exists i: 0..RESOLUTION_DEPTH-1 do
            i < resolution_count & resolutions[i].is_range endexists)
       | (exists s: slot_t do slots[s].busy &
            (slots[s].is_range -> slots[s].steps <= p * WAYS + w) &
            (!slots[s].is_range -> (slots[s].page = p & slots[s].entry_valid & slots[s].way = w)) endexists))
  endforall endforall;

invariant "a parked entry is covered by a slot"
  forall p: page_t do forall w: way_t do
    entries[p][w].state = Parked -> exists s: slot_t do matches(s, p) endexists
  endforall endforall;

invariant "sharers are clients waiting on the page"
  forall p: page_t do forall w: way_t do forall c: client_t do
    (ours(entries[p][w]) & entries[p][w].sharers[c]) ->
      (client_state[c] = Outstanding & client_page[c] = p & !miss_at_port[c])
  endforall endforall endforall;

invariant "residency follows the last completed resolution"
  forall p: page_t do
    (!(exists s: slot_t do slots[s].busy & (slots[s].is_range | slots[s].page = p) endexists) &
     !(exists i: 0..RESOLUTION_DEPTH-1 do i < resolution_count & covers(resolutions[i], p) endexists))
      -> resident[p] = mapped[p]
  endforall;

liveness "every client is answered"
  forall c: client_t do client_state[c] != Outstanding endforall;

liveness "every slot frees"
  forall s: slot_t do !slots[s].busy endforall;
