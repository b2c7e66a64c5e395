-- sizes
const
  CLIENTS: 2;
  SLOTS: 1;
  GENERATIONS: 4;
  SEQUENCES: 4;
  ACK_DEPTH: 4;
  REPLAY_DEPTH: 2;
  RESOLUTION_DEPTH: 2;
  INVALIDATE_DEPTH: 2;

  -- true lets a client repeat an acknowledgement at any later time
  REPEAT_AFTER_COMPLETION: false;

type
  client_t: 0..CLIENTS-1;
  slot_t: 0..SLOTS-1;
  generation_t: 0..GENERATIONS-1;
  sequence_t: 0..SEQUENCES-1;
  clients_t: array [client_t] of boolean;

  entry_state_t: enum { Invalid, Pending, Parked };
  client_state_t: enum { NoTranslation, Translation, Outstanding };
  replay_kind_t: enum { Released, Resident, Retry };

  replay_t: record
    kind: replay_kind_t;
    sharers: clients_t;
  end;

  resolution_t: record
    unmap: boolean;
    entry_valid: boolean;
    sequence: sequence_t;
  end;

  invalidation_t: record
    slot: slot_t;
    generation: generation_t;
  end;

  ack_t: record
    slot: slot_t;
    generation: generation_t;
    client: client_t;
  end;

  slot_record_t: record
    busy: boolean;
    unmap: boolean;
    entry_valid: boolean;
    acks: clients_t;
    sequence: sequence_t;
    generation: generation_t;
  end;

var
  -- clients
  client_state: array [client_t] of client_state_t;
  miss_at_port: array [client_t] of boolean;
  may_repeat: array [client_t] of boolean;
  stale: array [client_t] of boolean;
  stale_sequence: array [client_t] of sequence_t;
  repeat_ack: array [client_t] of invalidation_t;

  -- driver and hub
  mapped: boolean;
  unanswered: boolean;
  next_sequence: sequence_t;
  hub_acks: array [slot_t] of clients_t;

  -- pfu
  entry_state: entry_state_t;
  sharers: clients_t;
  set_full: boolean;
  resident: boolean;
  slots: array [slot_t] of slot_record_t;
  generation: array [slot_t] of generation_t;
  expected_sequence: sequence_t;

  -- channels
  fault_in_flight: boolean;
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

function tracked(): boolean;
begin
  for s: slot_t do
    if slots[s].busy then return true; endif;
  endfor;
  return false;
end;

procedure push_replay(kind: replay_kind_t; mask: clients_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replays[replay_count].kind := kind;
  replays[replay_count].sharers := mask;
  replay_count := replay_count + 1;
end;

procedure replay_one(kind: replay_kind_t; c: client_t);
var mask: clients_t;
begin
  for other: client_t do
    mask[other] := (other = c);
  endfor;
  push_replay(kind, mask);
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
  stale[c] := false;
  undefine stale_sequence[c];
end;

procedure walk(c: client_t);
begin
  if mapped then
    client_state[c] := Translation;
    stale[c] := false;
  else
    client_state[c] := Outstanding;
    miss_at_port[c] := true;
  endif;
end;

procedure send_resolution(unmap: boolean; entry_valid: boolean);
begin
  resolutions[resolution_count].unmap := unmap;
  resolutions[resolution_count].entry_valid := entry_valid;
  resolutions[resolution_count].sequence := next_sequence;
  resolution_count := resolution_count + 1;
  next_sequence := (next_sequence + 1) % SEQUENCES;
end;

startstate
begin
  for c: client_t do
    client_state[c] := NoTranslation;
    miss_at_port[c] := false;
    may_repeat[c] := false;
    undefine repeat_ack[c];
    stale[c] := false;
    undefine stale_sequence[c];
    invalidation_count[c] := 0;
    undefine invalidations[c];
  endfor;
  mapped := false;
  unanswered := false;
  next_sequence := 0;
  entry_state := Invalid;
  undefine sharers;
  set_full := false;
  resident := false;
  for s: slot_t do
    slots[s].busy := false;
    undefine slots[s].unmap;
    undefine slots[s].entry_valid;
    undefine slots[s].acks;
    undefine slots[s].sequence;
    undefine slots[s].generation;
    generation[s] := 0;
    undefine hub_acks[s];
  endfor;
  expected_sequence := 0;
  fault_in_flight := false;
  resolution_count := 0;
  undefine resolutions;
  replay_count := 0;
  undefine replays;
  ack_count := 0;
  undefine acks;
end;

-- clients

ruleset c: client_t do

  rule "client misses"
    client_state[c] = NoTranslation
  ==>
  begin
    client_state[c] := Outstanding;
    miss_at_port[c] := true;
  end;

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
    for i: 0..INVALIDATE_DEPTH-2 do
      invalidations[c][i] := invalidations[c][i+1];
    endfor;
    undefine invalidations[c][INVALIDATE_DEPTH-1];
    invalidation_count[c] := invalidation_count[c] - 1;
    if client_state[c] = Translation then
      drop_translation(c);
    endif;
    push_ack(head.slot, head.generation, c);
    hub_acks[head.slot][c] := true;
    may_repeat[c] := true;
    repeat_ack[c] := head;
  end;

  -- a repeated beat is allowed only while the hub still waits for a client of that invalidation
  rule "client repeats its acknowledgement"
    may_repeat[c] & ack_count < ACK_DEPTH &
    (REPEAT_AFTER_COMPLETION |
     (slots[repeat_ack[c].slot].busy &
      generation[repeat_ack[c].slot] = repeat_ack[c].generation &
      !all(hub_acks[repeat_ack[c].slot])))
  ==>
  begin
    push_ack(repeat_ack[c].slot, repeat_ack[c].generation, c);
    may_repeat[c] := false;
    undefine repeat_ack[c];
  end;

endruleset;

rule "clients take a replay"
  replay_count > 0
==>
var head: replay_t;
begin
  head := replays[0];
  for i: 0..REPLAY_DEPTH-2 do
    replays[i] := replays[i+1];
  endfor;
  undefine replays[REPLAY_DEPTH-1];
  replay_count := replay_count - 1;
  for c: client_t do
    if head.sharers[c] then
      assert client_state[c] = Outstanding & !miss_at_port[c] "replay to a client with no miss outstanding";
      walk(c);
    endif;
  endfor;
end;

-- driver

rule "driver takes a fault record"
  fault_in_flight
==>
begin
  assert !unanswered "second fault record for one page";
  fault_in_flight := false;
  unanswered := true;
end;

rule "driver answers the fault record"
  unanswered & resolution_count < RESOLUTION_DEPTH
==>
begin
  unanswered := false;
  mapped := true;
  send_resolution(false, true);
end;

rule "driver maps the page"
  !mapped & resolution_count < RESOLUTION_DEPTH
==>
begin
  mapped := true;
  send_resolution(false, false);
end;

-- every translation walked before an unmap is stale until that unmap's shootdown takes it
rule "driver unmaps the page"
  mapped & resolution_count < RESOLUTION_DEPTH
==>
begin
  mapped := false;
  for c: client_t do
    if client_state[c] = Translation & !stale[c] then
      stale[c] := true;
      stale_sequence[c] := next_sequence;
    endif;
  endfor;
  send_resolution(true, false);
end;

rule "other pages fill or leave the set"
  entry_state = Invalid
==>
begin
  set_full := !set_full;
end;

-- pfu

ruleset c: client_t do

  rule "lookup decides"
    miss_at_port[c] & !fault_in_flight & replay_count < REPLAY_DEPTH
  ==>
  begin
    miss_at_port[c] := false;
    if tracked() then
      if entry_state != Invalid then
        sharers[c] := true;
      elsif set_full then
        replay_one(Retry, c);
      else
        entry_state := Parked;
        for other: client_t do
          sharers[other] := (other = c);
        endfor;
        for s: slot_t do
          if slots[s].busy then
            slots[s].entry_valid := true;
          endif;
        endfor;
      endif;
    elsif resident then
      replay_one(Resident, c);
    elsif entry_state != Invalid then
      sharers[c] := true;
    elsif set_full then
      replay_one(Retry, c);
    else
      entry_state := Pending;
      for other: client_t do
        sharers[other] := (other = c);
      endfor;
      fault_in_flight := true;
    endif;
  end;

endruleset;

ruleset s: slot_t do

  rule "tracker installs a resolution"
    resolution_count > 0 & !tracked() & !slots[s].busy &
    invalidation_count[0] < INVALIDATE_DEPTH & invalidation_count[1] < INVALIDATE_DEPTH
  ==>
  var head: resolution_t;
  begin
    head := resolutions[0];
    for i: 0..RESOLUTION_DEPTH-2 do
      resolutions[i] := resolutions[i+1];
    endfor;
    undefine resolutions[RESOLUTION_DEPTH-1];
    resolution_count := resolution_count - 1;
    generation[s] := (generation[s] + 1) % GENERATIONS;
    slots[s].busy := true;
    slots[s].unmap := head.unmap;
    slots[s].entry_valid := head.entry_valid;
    slots[s].sequence := head.sequence;
    slots[s].generation := generation[s];
    for c: client_t do
      slots[s].acks[c] := false;
      hub_acks[s][c] := false;
      invalidations[c][invalidation_count[c]].slot := s;
      invalidations[c][invalidation_count[c]].generation := generation[s];
      invalidation_count[c] := invalidation_count[c] + 1;
    endfor;
  end;

  rule "release"
    slots[s].busy & all(slots[s].acks) & replay_count < REPLAY_DEPTH
  ==>
  var released: clients_t;
  begin
    assert slots[s].sequence = expected_sequence "resolutions of one page released out of order";
    expected_sequence := (expected_sequence + 1) % SEQUENCES;
    for c: client_t do
      released[c] := false;
    endfor;
    if slots[s].entry_valid & entry_state != Invalid then
      released := sharers;
      entry_state := Invalid;
      undefine sharers;
    endif;
    resident := !slots[s].unmap;
    for c: client_t do
      assert !(stale[c] & stale_sequence[c] = slots[s].sequence) "unmap released while a client holds the old translation";
    endfor;
    if !none(released) then
      push_replay(Released, released);
    endif;
    slots[s].busy := false;
    undefine slots[s].unmap;
    undefine slots[s].entry_valid;
    undefine slots[s].acks;
    undefine slots[s].sequence;
    undefine slots[s].generation;
    undefine hub_acks[s];
  end;

endruleset;

rule "tracker takes an acknowledgement"
  ack_count > 0
==>
var head: ack_t;
begin
  head := acks[0];
  for i: 0..ACK_DEPTH-2 do
    acks[i] := acks[i+1];
  endfor;
  undefine acks[ACK_DEPTH-1];
  ack_count := ack_count - 1;
  if slots[head.slot].busy & !all(slots[head.slot].acks) then
    assert head.generation = slots[head.slot].generation "acknowledgement of an earlier invalidation counted";
    slots[head.slot].acks[head.client] := true;
  endif;
end;

-- properties

invariant "parked entry only under a slot"
  entry_state = Parked -> tracked();

invariant "one fault record for a pending entry"
  (fault_in_flight | unanswered) -> entry_state = Pending;

invariant "residency follows the last released resolution"
  (!tracked() & resolution_count = 0) -> resident = mapped;

liveness "every client is answered"
  forall c: client_t do client_state[c] != Outstanding endforall;

liveness "every slot frees"
  !tracked();
