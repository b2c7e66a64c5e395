-- sizes
const
  PAGES: 2;
  WAYS: 2;
  CLIENTS: 2;
  GROUPS: 1;
  SLOTS: 2;
  FAULT_DEPTH: 2;
  WAITER_DEPTH: 2;
  RELEASE_RECORDS: GROUPS;
  STARVED_EDGES: 4;

  -- planted faults, all false in the real model
  NO_SET_BYPASS: false;
  NO_RESIDENCY_BYPASS: false;

  -- true keeps admission as first written, with a decided record that has not
  -- entered its queue, or a release in progress, counted as free room
  DECIDED_AS_WRITTEN: false;
  RELEASE_AS_WRITTEN: false;

type
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  client_t: 0..CLIENTS-1;
  slot_t: 0..SLOTS-1;
  clients_t: array [client_t] of boolean;
  slots_t: array [slot_t] of boolean;

  entry_state_t: enum { Invalid, Pending, Parked };
  client_state_t: enum { Idle, AtPort, Waiting };
  phase_t: enum { Free, Shooting, Queued, Releasing };
  replay_kind_t: enum { Released, Resident, Retry };
  outcome_t: enum { ParkMerge, ParkAllocate, ParkRelease, AnswerResident, Merge, Allocate, AnswerRetry };

  entry_t: record
    state: entry_state_t;
    page: page_t;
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
    page: page_t;
    unmap: boolean;
    entry_valid: boolean;
    way: way_t;
    holds: boolean;
    word: array [page_t] of boolean;
    released: clients_t;
    sequence: 0..1;
  end;

  resolution_t: record
    valid: boolean;
    page: page_t;
    unmap: boolean;
    entry_valid: boolean;
    way: way_t;
    sequence: 0..1;
  end;

  record_t: record
    kind: replay_kind_t;
    page: page_t;
    clients: clients_t;
  end;

  fault_t: record
    page: page_t;
    way: way_t;
  end;

  -- writes of the last odd edge, which the next decision takes in place of its read
  table_write_t: record
    valid: boolean;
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

  -- tables
  entries: array [way_t] of entry_t;
  resident: array [page_t] of boolean;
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
  sent_sequence: array [page_t] of 0..1;
  released_sequence: array [page_t] of 0..1;
  mapped: array [page_t] of boolean;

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
  undefine write.way;
  undefine write.entry;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].phase := Free;
  undefine slots[s].page;
  undefine slots[s].unmap;
  undefine slots[s].entry_valid;
  undefine slots[s].way;
  undefine slots[s].holds;
  undefine slots[s].word;
  undefine slots[s].released;
  undefine slots[s].sequence;
end;

procedure clear_entry(w: way_t);
begin
  entries[w].state := Invalid;
  undefine entries[w].page;
  undefine entries[w].sharers;
end;

function only(c: client_t): clients_t;
var mask: clients_t;
begin
  for other: client_t do
    mask[other] := (other = c);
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

function tracking(page: page_t): boolean;
begin
  for s: slot_t do
    if slots[s].phase != Free & slots[s].page = page then return true; endif;
  endfor;
  return false;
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
  if DECIDED_AS_WRITTEN | !decided.valid then return 0; endif;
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
  if !RELEASE_AS_WRITTEN then
    for s: slot_t do
      if slots[s].phase = Releasing then count := count + RELEASE_RECORDS; endif;
    endfor;
  endif;
  return count;
end;

-- an entry as the decision sees it: the read, with the last odd edge's writes in its place
function seen_entry(w: way_t): entry_t;
begin
  if !NO_SET_BYPASS then
    if lookup_write.valid & lookup_write.way = w then return lookup_write.entry; endif;
    if release_write.valid & release_write.way = w then return release_write.entry; endif;
  endif;
  return snapshot.entries[w];
end;

function seen_resident(page: page_t): boolean;
begin
  if residency_written & !NO_RESIDENCY_BYPASS then return resident[page]; endif;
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
  for w: way_t do
    clear_entry(w);
  endfor;
  for p: page_t do
    resident[p] := false;
    unanswered[p] := false;
    undefine unanswered_way[p];
    sent_sequence[p] := 0;
    released_sequence[p] := 0;
    mapped[p] := false;
  endfor;
  allocation_start := 0;
  for s: slot_t do
    clear_slot(s);
  endfor;
  held.valid := false;
  undefine held.page;
  undefine held.unmap;
  undefine held.entry_valid;
  undefine held.way;
  undefine held.sequence;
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
    client_state[c] = Idle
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
  assert !unanswered[head.page] "second fault record for one page";
  unanswered[head.page] := true;
  unanswered_way[head.page] := head.way;
end;

ruleset p: page_t do

  rule "driver answers a fault record"
    unanswered[p] & !held.valid
  ==>
  begin
    held.valid := true;
    held.page := p;
    held.unmap := false;
    held.entry_valid := true;
    held.way := unanswered_way[p];
    held.sequence := sent_sequence[p];
    sent_sequence[p] := 1 - sent_sequence[p];
    mapped[p] := true;
    unanswered[p] := false;
    undefine unanswered_way[p];
  end;

  rule "driver maps or unmaps a page"
    !held.valid
  ==>
  begin
    held.valid := true;
    held.page := p;
    held.unmap := mapped[p];
    held.entry_valid := false;
    undefine held.way;
    held.sequence := sent_sequence[p];
    sent_sequence[p] := 1 - sent_sequence[p];
    mapped[p] := !mapped[p];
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
  oldest: slot_t;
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
      switch decided.outcome
      case Allocate, ParkAllocate:
        assert entries[decided.way].state = Invalid "allocation evicts an entry";
        entries[decided.way].state := (decided.outcome = Allocate ? Pending : Parked);
        entries[decided.way].page := decided.page;
        entries[decided.way].sharers := decided.sharers;
        lookup_touches := true;
        lookup_allocates := true;
      case Merge, ParkMerge:
        entries[decided.way].sharers := decided.sharers;
        lookup_touches := true;
      else
      endswitch;
      if lookup_touches then
        lookup_way := decided.way;
        lookup_write.valid := true;
        lookup_write.way := decided.way;
        lookup_write.entry := entries[decided.way];
      endif;
      if decided.outcome = Allocate then
        assert fault_count < FAULT_DEPTH "fault queue overflow";
        faults[fault_count].page := decided.page;
        faults[fault_count].way := decided.way;
        fault_count := fault_count + 1;
      endif;
      if decided.outcome = AnswerResident then
        push_waiter(Resident, decided.page, only(decided.client));
      endif;
      if decided.outcome = AnswerRetry then
        push_waiter(Retry, decided.page, only(decided.client));
      endif;
    endif;

    -- release write, at least one odd edge after its read
    for s: slot_t do
      if slots[s].phase = Releasing &
         !(lookup_allocates & slots[s].holds & slots[s].way = lookup_way) then
        assert !release_write.valid & !residency_written "two release writes on one edge";
        if slots[s].holds then
          assert entries[slots[s].way].page = slots[s].page "release frees another page";
          clear_entry(slots[s].way);
          release_write.valid := true;
          release_write.way := slots[s].way;
          release_write.entry := entries[slots[s].way];
        endif;
        resident := slots[s].word;
        resident[slots[s].page] := !slots[s].unmap;
        residency_written := true;
        assert slots[s].sequence = released_sequence[slots[s].page] "resolutions of one page released out of order";
        released_sequence[slots[s].page] := 1 - released_sequence[slots[s].page];
        for g: 0..GROUPS-1 do
          if !empty(group(slots[s].released, g)) then
            push_waiter(Released, slots[s].page, group(slots[s].released, g));
          endif;
        endfor;
        if arbitrated.valid then arbitrated.match[s] := false; endif;
        if reading.valid then reading.match[s] := false; endif;
        if capturing.valid then capturing.match[s] := false; endif;
        clear_slot(s);
      endif;
    endfor;

    -- release start: oldest queued release that fits beside the lookup write
    started := false;
    if release_count > 0 then
      oldest := release_queue[0];
      if !(lookup_touches & slots[oldest].entry_valid & slots[oldest].way = lookup_way) &
         !(decided.valid & decided.page = slots[oldest].page) &
         waiter_reserved + RELEASE_RECORDS <= WAITER_DEPTH then
        started := true;
        slots[oldest].phase := Releasing;
        slots[oldest].holds := false;
        for c: client_t do
          slots[oldest].released[c] := false;
        endfor;
        slots[oldest].word := resident;
        if slots[oldest].entry_valid then
          entry := entries[slots[oldest].way];
          if entry.state != Invalid & entry.page = slots[oldest].page then
            slots[oldest].holds := true;
            slots[oldest].released := entry.sharers;
          endif;
        endif;
        for i: 0..SLOTS-2 do
          if i + 1 < release_count then
            release_queue[i] := release_queue[i+1];
          else
            undefine release_queue[i];
          endif;
        endfor;
        undefine release_queue[SLOTS-1];
        release_count := release_count - 1;
        starved := 0;
      elsif starved < STARVED_EDGES then
        starved := starved + 1;
      endif;
    endif;
    if starved = STARVED_EDGES & !skip_slot then
      skip_slot := true;
      starved := 0;
    endif;
    clear_decision();

    -- a release started on this edge takes its records ahead of a new lookup
    if started & !RELEASE_AS_WRITTEN then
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
          next.match[s] := slots[s].phase != Free & slots[s].page = next.page;
        endfor;
      endif;
    endif;
    arbitrated := next;

  else

    -- decision
    clear_decision();
    if capturing.valid then
      decided.valid := true;
      decided.client := capturing.client;
      decided.page := capturing.page;
      found := false;
      free := false;
      for w: way_t do
        entry := seen_entry(w);
        if entry.state != Invalid & entry.page = capturing.page then
          found := true;
          way := w;
          decided.sharers := entry.sharers;
        endif;
      endfor;
      for i: 0..WAYS-1 do
        entry := seen_entry((allocation_start + i) % WAYS);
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
        if slots[decided.slot].phase = Releasing then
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
          slots[decided.slot].entry_valid := true;
          slots[decided.slot].way := way;
          allocation_start := (allocation_start + 1) % WAYS;
        else
          decided.outcome := AnswerRetry;
        endif;
      else
        assert seen_resident(capturing.page) = resident[capturing.page] "decision misses a residency write";
        if seen_resident(capturing.page) then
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
      snapshot.entries := entries;
      snapshot.resident := resident[reading.page];
    endif;

  endif;

  -- install a held resolution into a free slot
  if held.valid & !tracking(held.page) then
    found := false;
    for s: slot_t do
      if !found & slots[s].phase = Free then
        found := true;
        slots[s].phase := Shooting;
        slots[s].page := held.page;
        slots[s].unmap := held.unmap;
        slots[s].entry_valid := held.entry_valid;
        if held.entry_valid then slots[s].way := held.way; endif;
        slots[s].sequence := held.sequence;
        if arbitrated.valid & arbitrated.page = held.page then arbitrated.match[s] := true; endif;
        if reading.valid & reading.page = held.page then reading.match[s] := true; endif;
        if capturing.valid & capturing.page = held.page then capturing.match[s] := true; endif;
      endif;
    endfor;
    if found then
      held.valid := false;
      undefine held.page;
      undefine held.unmap;
      undefine held.entry_valid;
      undefine held.way;
      undefine held.sequence;
    endif;
  endif;

  odd := !odd;
end;

-- properties

invariant "one entry for each page"
  forall w: way_t do forall v: way_t do
    (w != v & entries[w].state != Invalid & entries[v].state != Invalid) -> entries[w].page != entries[v].page
  endforall endforall;

invariant "a parked entry belongs to a slot"
  forall w: way_t do
    entries[w].state = Parked ->
      exists s: slot_t do slots[s].phase != Free & slots[s].page = entries[w].page &
                          slots[s].entry_valid & slots[s].way = w endexists
  endforall;

invariant "sharers are waiting clients"
  forall w: way_t do forall c: client_t do
    (entries[w].state != Invalid & entries[w].sharers[c]) ->
      (client_state[c] = Waiting & client_page[c] = entries[w].page)
  endforall endforall;

invariant "a waiting client is held by exactly one structure"
  forall c: client_t do
    client_state[c] = Waiting ->
      (  (exists w: way_t do entries[w].state != Invalid & entries[w].page = client_page[c] & entries[w].sharers[c] &
            !(exists s: slot_t do slots[s].phase = Releasing & slots[s].holds & slots[s].way = w endexists) endexists ? 1 : 0)
       + (exists s: slot_t do slots[s].phase = Releasing & slots[s].released[c] endexists ? 1 : 0)
       + (exists i: 0..WAITER_DEPTH-1 do i < waiter_count & waiters[i].clients[c] endexists ? 1 : 0)
       + ((arbitrated.valid & arbitrated.client = c) | (reading.valid & reading.client = c) |
          (capturing.valid & capturing.client = c) |
          (decided.valid & decided.client = c & decided.outcome != ParkRelease) ? 1 : 0)) = 1
  endforall;

invariant "residency follows the last release"
  forall p: page_t do
    !tracking(p) & !(held.valid & held.page = p) -> resident[p] = mapped[p]
  endforall;

liveness "every client is answered and every slot frees"
  (forall c: client_t do client_state[c] != Waiting endforall) &
  (forall s: slot_t do slots[s].phase = Free endforall);
