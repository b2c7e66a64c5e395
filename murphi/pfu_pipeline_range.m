-- sizes
const
  PAGES: 2;
  WAYS: 2;
  CLIENTS: 2;
  GROUPS: 1;
  SLOTS: 2;
  STEPS: PAGES * WAYS;
  FAULT_DEPTH: 2;
  WAITER_DEPTH: 2;
  RELEASE_RECORDS: GROUPS;
  STARVED_EDGES: 4;

  -- planted faults, all false in the real model
  WHOLE_PAGE_OFFER: false;
  NO_RANGE_MATCH_CLEAR: false;
  NO_PAGE_IN_PROGRESS: false;
  STEPS_STARTED_MASK: false;

  -- true drops the rule that a release never starts while a lookup of its own page writes
  NO_OWN_PAGE_RULE: false;

  -- true keeps client 0 on the first page and every other client on the second, which
  -- with three clients is the smallest search that holds back a step's write
  FIXED_PAGES: false;

type
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  client_t: 0..CLIENTS-1;
  slot_t: 0..SLOTS-1;
  step_t: 0..STEPS;
  clients_t: array [client_t] of boolean;
  slots_t: array [slot_t] of boolean;
  word_t: array [page_t] of boolean;
  tickets_t: array [page_t] of 0..1;

  entry_state_t: enum { Invalid, Pending, Parked };
  client_state_t: enum { Idle, AtPort, Waiting };
  phase_t: enum { Free, Shooting, Queued, Releasing };
  replay_kind_t: enum { Released, Resident, Retry };
  outcome_t: enum { ParkMerge, ParkAllocate, ParkRelease, AnswerResident, Merge, Allocate, AnswerRetry };

  -- an entry of set k holds page k or nothing
  entry_t: record
    state: entry_state_t;
    sharers: clients_t;
  end;

  lookup_t: record
    valid: boolean;
    client: client_t;
    page: page_t;
    match: slots_t;
  end;

  decision_t: record
    valid: boolean;
    client: client_t;
    page: page_t;
    outcome: outcome_t;
    way: way_t;
    slot: slot_t;
    sharers: clients_t;
  end;

  snapshot_t: record
    entries: array [way_t] of entry_t;
    resident: boolean;
  end;

  slot_record_t: record
    phase: phase_t;
    is_range: boolean;
    page: page_t;
    unmap: boolean;
    entry_valid: boolean;
    way: way_t;
    steps: step_t;
    holds: boolean;
    sharers: clients_t;
    word: word_t;
    released: clients_t;
    tickets: tickets_t;
  end;

  resolution_t: record
    valid: boolean;
    is_range: boolean;
    page: page_t;
    unmap: boolean;
    entry_valid: boolean;
    way: way_t;
    tickets: tickets_t;
  end;

  record_t: record
    kind: replay_kind_t;
    page: page_t;
    clients: clients_t;
  end;

  fault_t: record
    page: page_t;
    way: way_t;
    live: boolean;
  end;

  -- writes of the last odd edge, which the next decision takes in place of its read
  table_write_t: record
    valid: boolean;
    page: page_t;
    way: way_t;
    entry: entry_t;
  end;

var
  odd: boolean;

  -- clients
  client_state: array [client_t] of client_state_t;
  client_page: array [client_t] of page_t;
  round_robin: client_t;

  -- lookup pipeline: arbitration, macro read, read capture, decision
  arbitrated: lookup_t;
  reading: lookup_t;
  capturing: lookup_t;
  snapshot: snapshot_t;
  decided: decision_t;
  lookup_write: table_write_t;
  release_write: table_write_t;
  residency_written: boolean;

  -- tables, one set for each page and one residency word
  entries: array [page_t] of array [way_t] of entry_t;
  resident: word_t;
  allocation_start: way_t;

  -- tracker and release scheduler
  slots: array [slot_t] of slot_record_t;
  held: resolution_t;
  release_queue: array [0..SLOTS-1] of slot_t;
  release_count: 0..SLOTS;
  starved: 0..STARVED_EDGES;
  skip_slot: boolean;

  -- queues
  faults: array [0..FAULT_DEPTH-1] of fault_t;
  fault_count: 0..FAULT_DEPTH;
  waiters: array [0..WAITER_DEPTH-1] of record_t;
  waiter_count: 0..WAITER_DEPTH;

  -- driver
  unanswered: array [page_t] of boolean;
  unanswered_way: array [page_t] of way_t;
  sent_ticket: tickets_t;
  released_ticket: tickets_t;
  mapped: word_t;

-- helpers

procedure clear_lookup(var lookup: lookup_t);
begin
  lookup.valid := false;
  undefine lookup.client;
  undefine lookup.page;
  undefine lookup.match;
end;

procedure clear_decision();
begin
  decided.valid := false;
  undefine decided.client;
  undefine decided.page;
  undefine decided.outcome;
  undefine decided.way;
  undefine decided.slot;
  undefine decided.sharers;
end;

procedure clear_write(var write: table_write_t);
begin
  write.valid := false;
  undefine write.page;
  undefine write.way;
  undefine write.entry;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].phase := Free;
  undefine slots[s].is_range;
  undefine slots[s].page;
  undefine slots[s].unmap;
  undefine slots[s].entry_valid;
  undefine slots[s].way;
  undefine slots[s].steps;
  undefine slots[s].holds;
  undefine slots[s].sharers;
  undefine slots[s].word;
  undefine slots[s].released;
  undefine slots[s].tickets;
end;

procedure clear_held();
begin
  held.valid := false;
  undefine held.is_range;
  undefine held.page;
  undefine held.unmap;
  undefine held.entry_valid;
  undefine held.way;
  undefine held.tickets;
end;

procedure clear_entry(p: page_t; w: way_t);
begin
  entries[p][w].state := Invalid;
  undefine entries[p][w].sharers;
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

function group(mask: clients_t; g: 0..GROUPS-1): clients_t;
var members: clients_t;
begin
  for c: client_t do
    members[c] := mask[c] & c % GROUPS = g;
  endfor;
  return members;
end;

function empty(mask: clients_t): boolean;
begin
  for c: client_t do
    if mask[c] then return false; endif;
  endfor;
  return true;
end;

procedure push_waiter(kind: replay_kind_t; page: page_t; mask: clients_t);
begin
  assert waiter_count < WAITER_DEPTH "waiter queue overflow";
  waiters[waiter_count].kind := kind;
  waiters[waiter_count].page := page;
  waiters[waiter_count].clients := mask;
  waiter_count := waiter_count + 1;
end;

-- the page and way of a slot's next release or step
function release_page(s: slot_t): page_t;
begin
  if slots[s].is_range then return slots[s].steps / WAYS; endif;
  return slots[s].page;
end;

function release_way(s: slot_t): way_t;
begin
  if slots[s].is_range then return slots[s].steps % WAYS; endif;
  return slots[s].way;
end;

function has_way(s: slot_t): boolean;
begin
  return slots[s].is_range | slots[s].entry_valid;
end;

-- a range matches a page until that page's steps have all written
function matches(s: slot_t; p: page_t): boolean;
var done: step_t;
begin
  if slots[s].phase = Free then return false; endif;
  if !slots[s].is_range then return slots[s].page = p; endif;
  done := slots[s].steps;
  if STEPS_STARTED_MASK & slots[s].phase = Releasing then done := done + 1; endif;
  return p >= done / WAYS;
end;

function in_progress(s: slot_t; p: page_t): boolean;
begin
  return !NO_PAGE_IN_PROGRESS & slots[s].phase != Free & slots[s].is_range &
         slots[s].steps / WAYS = p & (slots[s].steps % WAYS != 0 | slots[s].phase = Releasing);
end;

function covers(s: slot_t; p: page_t): boolean;
begin
  return slots[s].phase != Free & (slots[s].is_range | slots[s].page = p);
end;

function blocks_offer(s: slot_t): boolean;
begin
  if slots[s].phase = Free then return false; endif;
  if (held.is_range | slots[s].is_range) & !WHOLE_PAGE_OFFER then return true; endif;
  return held.is_range = slots[s].is_range & (held.is_range | held.page = slots[s].page);
end;

-- a slot that will still read way w of set p and free what holds page p there
function will_free(s: slot_t; p: page_t; w: way_t): boolean;
begin
  if slots[s].phase = Free then return false; endif;
  if slots[s].is_range then
    return slots[s].steps < p * WAYS + w |
           (slots[s].steps = p * WAYS + w & !(slots[s].phase = Releasing & !slots[s].holds));
  endif;
  return slots[s].page = p & slots[s].entry_valid & slots[s].way = w &
         !(slots[s].phase = Releasing & !slots[s].holds);
end;

function releasing_entry(p: page_t; w: way_t): boolean;
begin
  return exists s: slot_t do slots[s].phase = Releasing & slots[s].holds &
                             release_page(s) = p & release_way(s) = w endexists;
end;

-- a freed pending entry no longer stands behind a fault record
procedure forget_fault(p: page_t; w: way_t);
begin
  for i: 0..FAULT_DEPTH-1 do
    if i < fault_count then
      if faults[i].page = p & faults[i].way = w then faults[i].live := false; endif;
    endif;
  endfor;
  if unanswered[p] & unanswered_way[p] = w then
    unanswered[p] := false;
    undefine unanswered_way[p];
  endif;
end;

procedure complete_page(s: slot_t; p: page_t);
begin
  assert slots[s].tickets[p] = released_ticket[p] "resolutions of one page completed out of order";
  released_ticket[p] := 1 - released_ticket[p];
end;

procedure offer(is_range: boolean; p: page_t; unmap: boolean; entry_valid: boolean; w: way_t);
begin
  held.valid := true;
  held.is_range := is_range;
  if !is_range then held.page := p; endif;
  held.unmap := unmap;
  held.entry_valid := entry_valid;
  if entry_valid then held.way := w; endif;
  for q: page_t do
    if is_range | q = p then
      held.tickets[q] := sent_ticket[q];
      sent_ticket[q] := 1 - sent_ticket[q];
      mapped[q] := !unmap;
    endif;
  endfor;
end;

function undecided(): 0..3;
var count: 0..3;
begin
  count := 0;
  if arbitrated.valid then count := count + 1; endif;
  if reading.valid then count := count + 1; endif;
  if capturing.valid then count := count + 1; endif;
  return count;
end;

function decided_records(fault: boolean): 0..1;
begin
  if !decided.valid then return 0; endif;
  if fault then
    if decided.outcome = Allocate then return 1; endif;
  else
    if decided.outcome = AnswerResident | decided.outcome = AnswerRetry then return 1; endif;
  endif;
  return 0;
end;

function releasing_records(): 0..SLOTS*RELEASE_RECORDS;
var count: 0..SLOTS*RELEASE_RECORDS;
begin
  count := 0;
  for s: slot_t do
    if slots[s].phase = Releasing then count := count + RELEASE_RECORDS; endif;
  endfor;
  return count;
end;

-- an entry as the decision sees it: the read, with the last odd edge's writes in its place
function seen_entry(p: page_t; w: way_t): entry_t;
begin
  if lookup_write.valid & lookup_write.page = p & lookup_write.way = w then return lookup_write.entry; endif;
  if release_write.valid & release_write.page = p & release_write.way = w then return release_write.entry; endif;
  return snapshot.entries[w];
end;

function seen_resident(p: page_t): boolean;
begin
  if residency_written then return resident[p]; endif;
  return snapshot.resident;
end;

startstate
begin
  odd := true;
  for c: client_t do
    client_state[c] := Idle;
    undefine client_page[c];
  endfor;
  round_robin := 0;
  clear_lookup(arbitrated);
  clear_lookup(reading);
  clear_lookup(capturing);
  undefine snapshot;
  clear_decision();
  clear_write(lookup_write);
  clear_write(release_write);
  residency_written := false;
  for p: page_t do
    for w: way_t do
      clear_entry(p, w);
    endfor;
    resident[p] := false;
    unanswered[p] := false;
    undefine unanswered_way[p];
    sent_ticket[p] := 0;
    released_ticket[p] := 0;
    mapped[p] := false;
  endfor;
  allocation_start := 0;
  for s: slot_t do
    clear_slot(s);
  endfor;
  clear_held();
  undefine release_queue;
  release_count := 0;
  starved := 0;
  skip_slot := false;
  undefine faults;
  fault_count := 0;
  undefine waiters;
  waiter_count := 0;
end;

-- environment, between edges

ruleset c: client_t; p: page_t do
  rule "client misses"
    client_state[c] = Idle & (FIXED_PAGES -> (c = 0 ? p = 0 : p = PAGES-1))
  ==>
  begin
    client_state[c] := AtPort;
    client_page[c] := p;
  end;
endruleset;

rule "replay port takes a record"
  waiter_count > 0
==>
var head: record_t;
begin
  head := waiters[0];
  for i: 0..WAITER_DEPTH-1 do
    if i < WAITER_DEPTH-1 then waiters[i] := waiters[i+1]; endif;
  endfor;
  undefine waiters[WAITER_DEPTH-1];
  waiter_count := waiter_count - 1;
  for c: client_t do
    if head.clients[c] then
      assert client_state[c] = Waiting & client_page[c] = head.page "replay to a client that does not wait on the page";
      client_state[c] := Idle;
      undefine client_page[c];
    endif;
  endfor;
end;

-- a record whose entry a range has already freed is dropped unanswered
rule "driver takes a fault record"
  fault_count > 0
==>
var head: fault_t;
begin
  head := faults[0];
  for i: 0..FAULT_DEPTH-1 do
    if i < FAULT_DEPTH-1 then faults[i] := faults[i+1]; endif;
  endfor;
  undefine faults[FAULT_DEPTH-1];
  fault_count := fault_count - 1;
  assert !unanswered[head.page] "second fault record for one entry";
  if head.live then
    unanswered[head.page] := true;
    unanswered_way[head.page] := head.way;
  endif;
end;

ruleset p: page_t do
  rule "driver answers a fault record"
    unanswered[p] & !held.valid
  ==>
  begin
    offer(false, p, false, true, unanswered_way[p]);
    unanswered[p] := false;
    undefine unanswered_way[p];
  end;
endruleset;

ruleset unmap: boolean do
  rule "driver maps or unmaps the range"
    !held.valid
  ==>
  begin
    offer(true, 0, unmap, false, 0);
  end;
endruleset;

ruleset s: slot_t do
  rule "hub returns the last acknowledgement"
    slots[s].phase = Shooting
  ==>
  begin
    slots[s].phase := Queued;
    release_queue[release_count] := s;
    release_count := release_count + 1;
  end;
endruleset;

-- one clock edge

rule "edge"
  true
==>
var
  lookup_touches: boolean;
  lookup_way: way_t;
  lookup_allocates: boolean;
  started: boolean;
  candidate: slot_t;
  index: 0..SLOTS;
  p: page_t;
  w: way_t;
  handed: clients_t;
  done: boolean;
  entry: entry_t;
  free: boolean;
  found: boolean;
  way: way_t;
  choice: client_t;
  picked: boolean;
  room: boolean;
  next: lookup_t;
  waiter_reserved: 0..WAITER_DEPTH+SLOTS*RELEASE_RECORDS+4;
  fault_reserved: 0..FAULT_DEPTH+4;
begin
  if odd then

    -- reservations seen by the scheduler and the arbiter before this edge
    waiter_reserved := waiter_count + undecided() + decided_records(false) + releasing_records();
    fault_reserved := fault_count + undecided() + decided_records(true);

    -- lookup write
    lookup_touches := false;
    lookup_allocates := false;
    if decided.valid then
      p := decided.page;
      switch decided.outcome
      case Allocate, ParkAllocate:
        assert entries[p][decided.way].state = Invalid "allocation evicts an entry";
        entries[p][decided.way].state := (decided.outcome = Allocate ? Pending : Parked);
        entries[p][decided.way].sharers := decided.sharers;
        lookup_touches := true;
        lookup_allocates := true;
      case Merge, ParkMerge:
        assert entries[p][decided.way].state != Invalid "merge into a freed entry";
        entries[p][decided.way].sharers := decided.sharers;
        lookup_touches := true;
      else
      endswitch;
      if lookup_touches then
        lookup_way := decided.way;
        lookup_write.valid := true;
        lookup_write.page := p;
        lookup_write.way := decided.way;
        lookup_write.entry := entries[p][decided.way];
      endif;
      if decided.outcome = Allocate then
        assert fault_count < FAULT_DEPTH "fault queue overflow";
        faults[fault_count].page := p;
        faults[fault_count].way := decided.way;
        faults[fault_count].live := true;
        fault_count := fault_count + 1;
      endif;
      if decided.outcome = AnswerResident then
        push_waiter(Resident, p, only(decided.client));
      endif;
      if decided.outcome = AnswerRetry then
        push_waiter(Retry, p, only(decided.client));
      endif;
    endif;

    -- release writes, at least one odd edge after their reads
    for s: slot_t do
      if slots[s].phase = Releasing &
         !(lookup_allocates & slots[s].holds & release_way(s) = lookup_way) then
        p := release_page(s);
        w := release_way(s);
        handed := nobody();
        done := true;
        if slots[s].holds then
          assert !release_write.valid "two release writes of the table on one edge";
          if slots[s].is_range then
            for c: client_t do
              slots[s].released[c] := slots[s].released[c] | slots[s].sharers[c];
            endfor;
          endif;
          if entries[p][w].state = Pending then forget_fault(p, w); endif;
          clear_entry(p, w);
          release_write.valid := true;
          release_write.page := p;
          release_write.way := w;
          release_write.entry := entries[p][w];
        endif;
        if slots[s].is_range then
          if slots[s].steps = 0 then
            assert !residency_written "two residency writes on one edge";
            for q: page_t do
              resident[q] := !slots[s].unmap;
            endfor;
            residency_written := true;
          endif;
          for c: client_t do
            handed[c] := handed[c] | (w = WAYS-1 & slots[s].released[c]);
          endfor;
          if w = WAYS-1 then
            slots[s].released := nobody();
            complete_page(s, p);
            if !NO_RANGE_MATCH_CLEAR then
              if arbitrated.valid & arbitrated.page = p then arbitrated.match[s] := false; endif;
              if reading.valid & reading.page = p then reading.match[s] := false; endif;
              if capturing.valid & capturing.page = p then capturing.match[s] := false; endif;
            endif;
          endif;
          slots[s].steps := slots[s].steps + 1;
          done := slots[s].steps = STEPS;
          slots[s].phase := Queued;
          slots[s].holds := false;
          undefine slots[s].sharers;
        else
          assert !residency_written "two residency writes on one edge";
          resident := slots[s].word;
          resident[p] := !slots[s].unmap;
          residency_written := true;
          handed := slots[s].released;
          complete_page(s, p);
          if arbitrated.valid then arbitrated.match[s] := false; endif;
          if reading.valid then reading.match[s] := false; endif;
          if capturing.valid then capturing.match[s] := false; endif;
        endif;
        for g: 0..GROUPS-1 do
          if !empty(group(handed, g)) then
            push_waiter(Released, p, group(handed, g));
          endif;
        endfor;
        if done then
          index := 0;
          for i: 0..SLOTS-1 do
            if i < release_count & release_queue[i] = s then index := i; endif;
          endfor;
          for i: 0..SLOTS-1 do
            if i >= index & i + 1 < release_count then
              release_queue[i] := release_queue[i+1];
            endif;
          endfor;
          undefine release_queue[release_count-1];
          release_count := release_count - 1;
          clear_slot(s);
        endif;
      endif;
    endfor;

    -- release start: the oldest queued release or step that fits beside the lookup write
    started := false;
    for i: 0..SLOTS-1 do
      if !started & i < release_count then
        candidate := release_queue[i];
        if slots[candidate].phase = Queued &
           !(lookup_touches & has_way(candidate) & release_way(candidate) = lookup_way) &
           !(!NO_OWN_PAGE_RULE & decided.valid & decided.page = release_page(candidate)) &
           waiter_reserved + RELEASE_RECORDS <= WAITER_DEPTH then
          started := true;
          slots[candidate].phase := Releasing;
          slots[candidate].holds := false;
          p := release_page(candidate);
          if slots[candidate].is_range then
            w := release_way(candidate);
            if entries[p][w].state != Invalid then
              slots[candidate].holds := true;
              slots[candidate].sharers := entries[p][w].sharers;
            endif;
          else
            slots[candidate].released := nobody();
            slots[candidate].word := resident;
            if slots[candidate].entry_valid then
              entry := entries[p][slots[candidate].way];
              if entry.state != Invalid then
                slots[candidate].holds := true;
                slots[candidate].released := entry.sharers;
              endif;
            endif;
          endif;
        endif;
      endif;
    endfor;
    if started then
      starved := 0;
    elsif (exists i: 0..SLOTS-1 do i < release_count & slots[release_queue[i]].phase = Queued endexists) &
          starved < STARVED_EDGES then
      starved := starved + 1;
    endif;
    if starved = STARVED_EDGES & !skip_slot then
      skip_slot := true;
      starved := 0;
    endif;
    clear_decision();

    -- a release started on this edge takes its records ahead of a new lookup
    if started then
      waiter_reserved := waiter_reserved + RELEASE_RECORDS;
    endif;

    -- pipeline advance and arbitration
    capturing := reading;
    clear_lookup(reading);
    clear_lookup(next);
    if skip_slot then
      skip_slot := false;
    else
      picked := false;
      for i: 0..CLIENTS-1 do
        choice := (round_robin + i) % CLIENTS;
        if !picked & client_state[choice] = AtPort then
          picked := true;
          round_robin := (choice + 1) % CLIENTS;
        endif;
      endfor;
      if picked then
        room := fault_reserved + 1 <= FAULT_DEPTH & waiter_reserved + 1 <= WAITER_DEPTH;
      endif;
      if picked & room then
        client_state[choice] := Waiting;
        next.valid := true;
        next.client := choice;
        next.page := client_page[choice];
        for s: slot_t do
          next.match[s] := matches(s, next.page);
        endfor;
      endif;
    endif;
    arbitrated := next;

  else

    -- decision
    clear_decision();
    if capturing.valid then
      p := capturing.page;
      decided.valid := true;
      decided.client := capturing.client;
      decided.page := p;
      found := false;
      free := false;
      for v: way_t do
        entry := seen_entry(p, v);
        if entry.state != Invalid then
          found := true;
          way := v;
          decided.sharers := entry.sharers;
        endif;
      endfor;
      for i: 0..WAYS-1 do
        entry := seen_entry(p, (allocation_start + i) % WAYS);
        if !free & entry.state = Invalid then
          free := true;
          if !found then way := (allocation_start + i) % WAYS; endif;
        endif;
      endfor;
      picked := false;
      for s: slot_t do
        if capturing.match[s] then
          assert !picked "two slots match one lookup";
          picked := true;
          decided.slot := s;
        endif;
      endfor;
      if picked then
        if (!slots[decided.slot].is_range & slots[decided.slot].phase = Releasing) |
           in_progress(decided.slot, p) then
          decided.outcome := ParkRelease;
          slots[decided.slot].released[capturing.client] := true;
        elsif found then
          decided.outcome := ParkMerge;
          decided.way := way;
          decided.sharers[capturing.client] := true;
        elsif free then
          decided.outcome := ParkAllocate;
          decided.way := way;
          decided.sharers := only(capturing.client);
          if !slots[decided.slot].is_range then
            slots[decided.slot].entry_valid := true;
            slots[decided.slot].way := way;
          endif;
          allocation_start := (allocation_start + 1) % WAYS;
        else
          decided.outcome := AnswerRetry;
        endif;
      else
        assert seen_resident(p) = resident[p] "decision misses a residency write";
        if seen_resident(p) then
          decided.outcome := AnswerResident;
        elsif found then
          decided.outcome := Merge;
          decided.way := way;
          decided.sharers[capturing.client] := true;
        elsif free then
          decided.outcome := Allocate;
          decided.way := way;
          decided.sharers := only(capturing.client);
          allocation_start := (allocation_start + 1) % WAYS;
        else
          decided.outcome := AnswerRetry;
        endif;
      endif;
      if decided.outcome = AnswerRetry | decided.outcome = AnswerResident | decided.outcome = ParkRelease then
        undefine decided.sharers;
      endif;
      if !picked then
        undefine decided.slot;
      endif;
    endif;
    clear_lookup(capturing);
    clear_write(lookup_write);
    clear_write(release_write);
    residency_written := false;

    -- macro read
    undefine snapshot;
    reading := arbitrated;
    clear_lookup(arbitrated);
    if reading.valid then
      snapshot.entries := entries[reading.page];
      snapshot.resident := resident[reading.page];
    endif;

  endif;

  -- install a held resolution into a free slot, setting the bits of the lookups in flight
  if held.valid & !(exists s: slot_t do blocks_offer(s) endexists) then
    found := false;
    for s: slot_t do
      if !found & slots[s].phase = Free then
        found := true;
        slots[s].phase := Shooting;
        slots[s].is_range := held.is_range;
        slots[s].unmap := held.unmap;
        slots[s].tickets := held.tickets;
        slots[s].holds := false;
        slots[s].released := nobody();
        if held.is_range then
          slots[s].steps := 0;
        else
          slots[s].page := held.page;
          slots[s].entry_valid := held.entry_valid;
          if held.entry_valid then slots[s].way := held.way; endif;
        endif;
        if arbitrated.valid & matches(s, arbitrated.page) then arbitrated.match[s] := true; endif;
        if reading.valid & matches(s, reading.page) then reading.match[s] := true; endif;
        if capturing.valid & matches(s, capturing.page) then capturing.match[s] := true; endif;
      endif;
    endfor;
    if found then
      clear_held();
    endif;
  endif;

  odd := !odd;
end;

-- properties

invariant "one entry for each page"
  forall p: page_t do forall w: way_t do forall v: way_t do
    (w != v & entries[p][w].state != Invalid) -> entries[p][v].state = Invalid
  endforall endforall endforall;

invariant "a parked entry has a slot that will free it"
  forall p: page_t do forall w: way_t do
    entries[p][w].state = Parked -> exists s: slot_t do will_free(s, p, w) endexists
  endforall endforall;

invariant "a pending entry has a fault record or a resolution that will free it"
  forall p: page_t do forall w: way_t do
    entries[p][w].state = Pending ->
      (  (exists i: 0..FAULT_DEPTH-1 do i < fault_count & faults[i].live & faults[i].page = p & faults[i].way = w endexists)
       | (unanswered[p] & unanswered_way[p] = w)
       | (held.valid & (held.is_range | (held.page = p & held.entry_valid & held.way = w)))
       | (exists s: slot_t do will_free(s, p, w) endexists))
  endforall endforall;

invariant "sharers are waiting clients"
  forall p: page_t do forall w: way_t do forall c: client_t do
    (entries[p][w].state != Invalid & entries[p][w].sharers[c]) ->
      (client_state[c] = Waiting & client_page[c] = p)
  endforall endforall endforall;

invariant "a waiting client is held by exactly one structure"
  forall c: client_t do
    client_state[c] = Waiting ->
      (  (exists p: page_t do exists w: way_t do
            entries[p][w].state != Invalid & p = client_page[c] & entries[p][w].sharers[c] &
            !releasing_entry(p, w) endexists endexists ? 1 : 0)
       + (exists s: slot_t do slots[s].phase = Releasing & slots[s].is_range & slots[s].holds &
            slots[s].sharers[c] endexists ? 1 : 0)
       + (exists s: slot_t do slots[s].phase != Free & slots[s].released[c] endexists ? 1 : 0)
       + (exists i: 0..WAITER_DEPTH-1 do i < waiter_count & waiters[i].clients[c] endexists ? 1 : 0)
       + ((arbitrated.valid & arbitrated.client = c) | (reading.valid & reading.client = c) |
          (capturing.valid & capturing.client = c) |
          (decided.valid & decided.client = c & decided.outcome != ParkRelease) ? 1 : 0)) = 1
  endforall;

invariant "residency follows the last release"
  forall p: page_t do
    !(exists s: slot_t do covers(s, p) endexists) &
    !(held.valid & (held.is_range | held.page = p)) -> resident[p] = mapped[p]
  endforall;

liveness "every client is answered and every slot frees"
  (forall c: client_t do client_state[c] != Waiting endforall) &
  (forall s: slot_t do slots[s].phase = Free endforall);
