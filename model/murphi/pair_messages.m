-- Quail-LSC pair and crossing messages

const
  -- rules that can be switched off to show their failure
  FABRIC_QUIET_PERIOD : true;
  CORE_WAITS_FOR_REQUEST_LOW : true;
  CROSSING_DATA_KEPT : true;
  CORE_ACKNOWLEDGE_KEPT : true;

  -- With true, every ERROR must leave state unchanged. A code write that is
  -- performed just before a core reset breaks this, so the rule that is checked
  -- allows it only for an access in flight at a core reset.
  ERROR_NEVER_PERFORMED : false;

  -- The pairs and the crossing meet only at the data bank, where a core-side
  -- access is one bank read or write. Together they exceed the run time
  -- limit, so each run checks one of them against an unrestricted stand-in
  -- for the other (a data requester, or a reservation that comes and goes).
  WITH_PAIRS : true;
  WITH_CROSSING : false;

  -- environment budgets
  TRANSFER_LIMIT : 3;
  FABRIC_RESET_LIMIT : 1;
  CORE_RESET_LIMIT : 1;

type
  pair_t : 0..1;
  value_t : 0..3;
  pc_t : 0..2;
  transfer_id_t : 0..TRANSFER_LIMIT;
  step_t : enum { LEADING, TRAILING };
  entry_state_t : enum { ENTRY_EMPTY, ENTRY_PENDING, ENTRY_COMMITTED };
  target_t : enum { TARGET_CODE, TARGET_DATA };
  core_state_t : enum { CORE_IN_RESET, CORE_CLEARING, CORE_READY };
  bridge_state_t : enum { BRIDGE_IDLE, BRIDGE_ACCESS, BRIDGE_ACK };
  fabric_state_t : enum { FABRIC_RESET, FABRIC_QUIET, FABRIC_IDLE, FABRIC_WAIT_ACK, FABRIC_ABANDONED };
  status_t : enum { TRANSFER_NONE, TRANSFER_PENDING, TRANSFER_OKAY, TRANSFER_ERROR, TRANSFER_ABORTED };

  slip_entry_t : record
    state : entry_state_t;
    pc : pc_t;
    value : value_t;
    mark : boolean;
  end;

  pair_state_t : record
    pc : pc_t;
    step : step_t;
    lead_value : value_t;
    trail_value : value_t;
    lead_lost : boolean;
    trail_lost : boolean;
    load_open : boolean;
    stale : boolean;
    written : boolean;
    entry : slip_entry_t;
    lead_context : value_t;
    trail_context : value_t;
    just_committed : boolean;
  end;

  reservation_t : record
    valid : boolean;
    holder : pair_t;
  end;

  request_wires_t : record
    target : target_t;
    write : boolean;
    value : value_t;
    tag : boolean;
    id : transfer_id_t;
  end;

  acknowledge_wires_t : record
    tag : boolean;
    value : value_t;
    id : transfer_id_t;
  end;

  transfer_t : record
    status : status_t;
    target : target_t;
    write : boolean;
    raised : boolean;
    performed : 0..2;
    crossed_core_reset : boolean;
  end;

var
  -- pairs and data bank
  pairs : array [pair_t] of pair_state_t;
  data_word : value_t;
  code_word : value_t;
  reservation : reservation_t;

  -- core side of the crossing
  core_state : core_state_t;
  bridge : bridge_state_t;
  bridge_latched : request_wires_t;
  acknowledge : boolean;
  acknowledge_wires : acknowledge_wires_t;
  core_request_1 : boolean;
  core_request_2 : boolean;
  bridge_armed : boolean;

  -- fabric side of the crossing
  fabric : fabric_state_t;
  fabric_active : boolean;
  fabric_id : transfer_id_t;
  fabric_tag : boolean;
  request : boolean;
  request_wires : request_wires_t;
  fabric_acknowledge_1 : boolean;
  fabric_acknowledge_2 : boolean;
  fabric_ready_1 : boolean;
  fabric_ready_2 : boolean;

  -- ghost state for the checks
  transfers : array [0..TRANSFER_LIMIT-1] of transfer_t;
  next_transfer : transfer_id_t;
  fabric_saw_not_ready : boolean;
  fabric_resets_left : 0..FABRIC_RESET_LIMIT;
  core_resets_left : 0..CORE_RESET_LIMIT;


-- program: 0 sw r,X  1 lw r,X  2 addi r,r,p+1

function is_store(pc : pc_t) : boolean;
begin
  return pc = 0;
end;

function is_load(pc : pc_t) : boolean;
begin
  return pc = 1;
end;

function has_destination(pc : pc_t) : boolean;
begin
  return pc != 0;
end;

function next_pc(pc : pc_t) : pc_t;
begin
  return (pc + 1) % 3;
end;

function add_value(p : pair_t; x : value_t) : value_t;
begin
  return (x + p + 1) % 4;
end;


-- idle fields

procedure clear_instruction(p : pair_t);
begin
  undefine pairs[p].lead_value;
  undefine pairs[p].trail_value;
  pairs[p].lead_lost := false;
  pairs[p].trail_lost := false;
  pairs[p].load_open := false;
  pairs[p].stale := false;
  pairs[p].written := false;
end;

procedure clear_entry(p : pair_t);
begin
  undefine pairs[p].entry;
  pairs[p].entry.state := ENTRY_EMPTY;
end;

procedure reset_pairs();
begin
  for p : pair_t do
    pairs[p].pc := 0;
    pairs[p].step := LEADING;
    clear_instruction(p);
    clear_entry(p);
    pairs[p].lead_context := 0;
    pairs[p].trail_context := 0;
    pairs[p].just_committed := false;
  endfor;
  data_word := 0;
  undefine reservation;
  reservation.valid := false;
end;


-- bank: stale marks and reservations

procedure mark_stale_loads(writer_is_pair : boolean; writer : pair_t);
begin
  for q : pair_t do
    if pairs[q].load_open & !(writer_is_pair & q = writer) then
      pairs[q].stale := true;
    endif;
  endfor;
end;

function holds_reservation(p : pair_t) : boolean;
begin
  return reservation.valid & reservation.holder = p;
end;

function wants_bank(p : pair_t) : boolean;
begin
  return WITH_PAIRS
       & ((pairs[p].step = LEADING & is_load(pairs[p].pc))
          | (pairs[p].step = TRAILING & (is_load(pairs[p].pc) | is_store(pairs[p].pc))));
end;

-- A request can lose its bank only to a request in the same cycle.
function can_lose(p : pair_t) : boolean;
begin
  return !holds_reservation(p)
       & (wants_bank(1 - p)
          | !WITH_CROSSING
          | (bridge = BRIDGE_ACCESS & bridge_latched.target = TARGET_DATA & core_state = CORE_READY));
end;

procedure claim_reservation(p : pair_t);
begin
  if !reservation.valid then
    reservation.valid := true;
    reservation.holder := p;
  endif;
end;

procedure release_reservation(p : pair_t);
begin
  if holds_reservation(p) then
    undefine reservation;
    reservation.valid := false;
  endif;
end;


-- slip entry messages

procedure receive_leading_result(p : pair_t);
begin
  switch pairs[p].entry.state
  case ENTRY_EMPTY:
  case ENTRY_COMMITTED:
    if has_destination(pairs[p].entry.pc) then
      pairs[p].lead_context := pairs[p].entry.value;
    endif;
  case ENTRY_PENDING:
    error "leading result while the slip entry is still pending";
  endswitch;

  pairs[p].entry.state := ENTRY_PENDING;
  pairs[p].entry.pc := pairs[p].pc;
  pairs[p].entry.value := pairs[p].lead_value;
  pairs[p].entry.mark := pairs[p].lead_lost;
end;

-- returns true when the trailing store may write its bank
function receive_store_compare(p : pair_t) : boolean;
begin
  if pairs[p].entry.state != ENTRY_PENDING | !is_store(pairs[p].entry.pc) then
    error "store compare without a pending leading store";
  endif;

  return pairs[p].entry.pc = pairs[p].pc
       & pairs[p].entry.value = pairs[p].trail_value
       & !pairs[p].entry.mark
       & !pairs[p].stale;
end;

procedure replay(p : pair_t);
begin
  assert !pairs[p].written "a store that wrote its bank was replayed";

  if pairs[p].entry.state = ENTRY_PENDING then
    clear_entry(p);
  endif;

  clear_instruction(p);
  pairs[p].step := LEADING;
end;

procedure commit(p : pair_t);
begin
  if has_destination(pairs[p].pc) then
    pairs[p].trail_context := pairs[p].trail_value;
  endif;

  pairs[p].entry.state := ENTRY_COMMITTED;
  release_reservation(p);
  clear_instruction(p);
  pairs[p].pc := next_pc(pairs[p].pc);
  pairs[p].step := LEADING;
  pairs[p].just_committed := true;
end;

procedure receive_trailing_result(p : pair_t);
var
  marked : boolean;
begin
  if pairs[p].entry.state != ENTRY_PENDING | pairs[p].entry.pc != pairs[p].pc then
    error "trailing result without its leading result";
  endif;

  marked := pairs[p].entry.mark | pairs[p].stale | pairs[p].trail_lost;

  if marked then
    claim_reservation(p);
    replay(p);
  elsif pairs[p].entry.value != pairs[p].trail_value then
    error "mismatch without an injected fault";
  else
    commit(p);
  endif;
end;


-- crossing ghost checks

procedure check_performed(id : transfer_id_t);
begin
  if id = TRANSFER_LIMIT then
    error "core side performed an access that the master never made";
  endif;

  if transfers[id].status != TRANSFER_PENDING & transfers[id].status != TRANSFER_ABORTED then
    error "access performed after its transfer ended";
  endif;

  if transfers[id].crossed_core_reset then
    error "request raised before a core reset was performed after it";
  endif;

  if transfers[id].performed != 0 then
    error "access performed twice";
  endif;

  transfers[id].performed := 1;
end;

-- The fabric side has seen the core not ready once no 1 is left in its
-- ready synchronizer.
procedure note_fabric_ready_view();
begin
  if !fabric_ready_1 & !fabric_ready_2 & core_state != CORE_READY then
    fabric_saw_not_ready := true;
  endif;
end;

procedure end_with_error();
begin
  if transfers[fabric_id].performed != 0 then
    if ERROR_NEVER_PERFORMED then
      error "ERROR response after the access took effect";
    endif;
    assert transfers[fabric_id].crossed_core_reset "ERROR response after the access took effect";
  endif;

  transfers[fabric_id].status := TRANSFER_ERROR;
  fabric_active := false;
  undefine fabric_id;
end;

procedure end_with_okay();
begin
  if acknowledge_wires.id != fabric_id then
    error "acknowledge taken for another transfer";
  endif;

  assert transfers[fabric_id].performed = 1 "OKAY response for an access not performed";

  transfers[fabric_id].status := TRANSFER_OKAY;
  fabric_active := false;
  undefine fabric_id;
end;


-- crossing events

-- With the fix a request is taken only if it rises after the core side,
-- ready again, has seen it low. Without it any rise after the reset is taken.
procedure bridge_request_rises();
begin
  switch bridge
  case BRIDGE_IDLE:
    if CORE_WAITS_FOR_REQUEST_LOW ? bridge_armed : true then
      bridge_latched := request_wires;
      bridge := BRIDGE_ACCESS;
    endif;
  else
    error "request raised while the core side is busy";
  endswitch;
end;

procedure fabric_acknowledge_rises();
begin
  switch fabric
  case FABRIC_RESET, FABRIC_QUIET, FABRIC_ABANDONED:
  case FABRIC_WAIT_ACK:
    if acknowledge_wires.tag != fabric_tag then
      error "acknowledge with the tag of another transfer";
    endif;
    end_with_okay();
    request := false;
    fabric := FABRIC_IDLE;
  case FABRIC_IDLE:
    error "acknowledge while the fabric side is idle";
  endswitch;
end;

procedure fabric_acknowledge_falls();
begin
  switch fabric
  case FABRIC_WAIT_ACK:
    error "acknowledge fell while the fabric side waits for it";
  else
  endswitch;
end;


startstate
begin
  reset_pairs();
  code_word := 0;

  core_state := CORE_READY;
  bridge := BRIDGE_IDLE;
  undefine bridge_latched;
  acknowledge := false;
  acknowledge_wires.tag := false;
  acknowledge_wires.value := 0;
  acknowledge_wires.id := TRANSFER_LIMIT;
  core_request_1 := false;
  core_request_2 := false;
  bridge_armed := true;

  fabric := FABRIC_IDLE;
  fabric_active := false;
  undefine fabric_id;
  fabric_tag := false;
  request := false;
  request_wires.target := TARGET_CODE;
  request_wires.write := false;
  request_wires.value := 0;
  request_wires.tag := false;
  request_wires.id := TRANSFER_LIMIT;
  fabric_acknowledge_1 := false;
  fabric_acknowledge_2 := false;
  fabric_ready_1 := true;
  fabric_ready_2 := true;

  for t : 0..TRANSFER_LIMIT-1 do
    undefine transfers[t];
    transfers[t].status := TRANSFER_NONE;
  endfor;
  next_transfer := 0;
  fabric_saw_not_ready := false;
  fabric_resets_left := FABRIC_RESET_LIMIT;
  core_resets_left := CORE_RESET_LIMIT;
end;


-- leading copy: MA bank read or operand, then WB result to the slip entry

ruleset p : pair_t; lose : boolean do
  rule "leading copy"
    WITH_PAIRS & core_state = CORE_READY & pairs[p].step = LEADING
    & (!lose | (is_load(pairs[p].pc) & can_lose(p)))
  ==>
  var
    operand : value_t;
  begin
    pairs[p].just_committed := false;

    if pairs[p].entry.state != ENTRY_EMPTY & has_destination(pairs[p].entry.pc) then
      operand := pairs[p].entry.value;
    else
      operand := pairs[p].lead_context;
    endif;

    if is_load(pairs[p].pc) then
      if lose then
        pairs[p].lead_lost := true;
        pairs[p].lead_value := 0;
      else
        pairs[p].lead_value := data_word;
        pairs[p].load_open := true;
      endif;
    elsif is_store(pairs[p].pc) then
      pairs[p].lead_value := operand;
    else
      pairs[p].lead_value := add_value(p, operand);
    endif;

    receive_leading_result(p);
    pairs[p].step := TRAILING;
  end;
end;


-- trailing copy: MA bank read or store compare and write, then WB compare

ruleset p : pair_t; lose : boolean do
  rule "trailing copy"
    WITH_PAIRS & core_state = CORE_READY & pairs[p].step = TRAILING
    & (!lose | ((is_load(pairs[p].pc) | is_store(pairs[p].pc)) & can_lose(p)))
  ==>
  begin
    if is_load(pairs[p].pc) then
      pairs[p].load_open := false;
      if lose then
        pairs[p].trail_lost := true;
        pairs[p].trail_value := 0;
      else
        pairs[p].trail_value := data_word;
      endif;

    elsif is_store(pairs[p].pc) then
      pairs[p].trail_value := pairs[p].trail_context;
      if receive_store_compare(p) then
        if lose | (reservation.valid & reservation.holder != p) then
          pairs[p].trail_lost := true;
        else
          data_word := pairs[p].trail_value;
          pairs[p].written := true;
          mark_stale_loads(true, p);
        endif;
      endif;

    else
      pairs[p].trail_value := add_value(p, pairs[p].trail_context);
    endif;

    receive_trailing_result(p);
  end;
end;


-- stand-ins for the half that a run leaves out

ruleset value : value_t do
  rule "data requester writes"
    !WITH_CROSSING & !reservation.valid
  ==>
  begin
    data_word := value;
    mark_stale_loads(false, 0);
  end;
end;

ruleset p : pair_t do
  rule "pair claims a reservation"
    !WITH_PAIRS & !reservation.valid
  ==>
  begin
    claim_reservation(p);
  end;

  rule "pair releases its reservation"
    !WITH_PAIRS & holds_reservation(p)
  ==>
  begin
    release_reservation(p);
  end;
end;


-- AHB master

ruleset target : target_t; write : boolean do
  rule "master starts a transfer"
    WITH_CROSSING & next_transfer < TRANSFER_LIMIT & !fabric_active & fabric != FABRIC_RESET
  ==>
  begin
    transfers[next_transfer].status := TRANSFER_PENDING;
    transfers[next_transfer].target := target;
    transfers[next_transfer].write := write;
    transfers[next_transfer].raised := false;
    transfers[next_transfer].performed := 0;
    transfers[next_transfer].crossed_core_reset := false;
    fabric_active := true;
    fabric_id := next_transfer;
    next_transfer := next_transfer + 1;
  end;
end;


-- fabric side

rule "fabric answers ERROR while the core is not ready"
  (fabric = FABRIC_IDLE | fabric = FABRIC_ABANDONED) & fabric_active & !fabric_ready_2
==>
begin
  end_with_error();
end;

rule "fabric raises the request"
  fabric = FABRIC_IDLE & fabric_active & fabric_ready_2 & !fabric_acknowledge_2
==>
begin
  fabric_tag := !fabric_tag;
  request_wires.target := transfers[fabric_id].target;
  request_wires.write := transfers[fabric_id].write;
  request_wires.value := (fabric_id + 1) % 4;
  request_wires.tag := fabric_tag;
  request_wires.id := fabric_id;
  transfers[fabric_id].raised := true;
  request := true;
  fabric := FABRIC_WAIT_ACK;
end;

rule "fabric sees the core ready again"
  fabric = FABRIC_ABANDONED & fabric_ready_2
==>
begin
  fabric := FABRIC_IDLE;
end;

-- The quiet period is 64 fabric cycles, longer than any core-side access plus
-- both synchronizers, so it ends only after the core side is idle and its
-- request synchronizer and the acknowledge line are settled low.
rule "fabric ends the quiet period"
  fabric = FABRIC_QUIET
  & bridge = BRIDGE_IDLE & !core_request_1 & !core_request_2
  & !acknowledge & !fabric_acknowledge_1
==>
begin
  fabric := FABRIC_IDLE;
end;

rule "fabric reset asserts"
  WITH_CROSSING & fabric_resets_left > 0 & fabric != FABRIC_RESET
==>
begin
  fabric_resets_left := fabric_resets_left - 1;

  if fabric_active then
    transfers[fabric_id].status := TRANSFER_ABORTED;
    fabric_active := false;
    undefine fabric_id;
  endif;

  -- The tag on the wires is the fabric side's tag register, so it is cleared
  -- with it.
  fabric := FABRIC_RESET;
  request := false;
  fabric_tag := false;
  request_wires.tag := false;
  fabric_acknowledge_1 := false;
  fabric_acknowledge_2 := false;
  fabric_ready_1 := false;
  fabric_ready_2 := false;
  note_fabric_ready_view();

  if !CROSSING_DATA_KEPT then
    request_wires.target := TARGET_CODE;
    request_wires.write := false;
    request_wires.value := 0;
    request_wires.id := TRANSFER_LIMIT;
  endif;
end;

rule "fabric reset releases"
  fabric = FABRIC_RESET
==>
begin
  if FABRIC_QUIET_PERIOD then
    fabric := FABRIC_QUIET;
  else
    fabric := FABRIC_IDLE;
  endif;
end;


-- fabric synchronizers

rule "fabric acknowledge stage 1"
  fabric != FABRIC_RESET & fabric_acknowledge_1 != acknowledge
==>
begin
  fabric_acknowledge_1 := acknowledge;
end;

rule "fabric acknowledge stage 2"
  fabric != FABRIC_RESET & fabric_acknowledge_2 != fabric_acknowledge_1
==>
begin
  fabric_acknowledge_2 := fabric_acknowledge_1;
  if fabric_acknowledge_2 then
    fabric_acknowledge_rises();
  else
    fabric_acknowledge_falls();
  endif;
end;

rule "fabric ready stage 1"
  fabric != FABRIC_RESET & fabric_ready_1 != (core_state = CORE_READY)
==>
begin
  fabric_ready_1 := core_state = CORE_READY;
  note_fabric_ready_view();
end;

rule "fabric ready stage 2"
  fabric != FABRIC_RESET & fabric_ready_2 != fabric_ready_1
==>
begin
  fabric_ready_2 := fabric_ready_1;
  note_fabric_ready_view();

  if !fabric_ready_2 & fabric = FABRIC_WAIT_ACK then
    end_with_error();
    request := false;
    fabric := FABRIC_ABANDONED;
  endif;
end;


-- core side

rule "core request stage 1"
  core_state != CORE_IN_RESET & core_request_1 != request
==>
begin
  core_request_1 := request;
end;

rule "core request stage 2"
  core_state != CORE_IN_RESET & core_request_2 != core_request_1
==>
begin
  core_request_2 := core_request_1;
  if core_request_2 then
    bridge_request_rises();
  elsif CORE_WAITS_FOR_REQUEST_LOW & core_state = CORE_READY then
    bridge_armed := true;
  endif;
end;

-- Nothing is served until the clear ends. A data write waits while a pair
-- holds the word's reservation.
rule "core side performs the access"
  bridge = BRIDGE_ACCESS & core_state = CORE_READY
  & !(bridge_latched.target = TARGET_DATA & bridge_latched.write & reservation.valid)
==>
begin
  check_performed(bridge_latched.id);

  if bridge_latched.target = TARGET_CODE then
    if bridge_latched.write then
      code_word := bridge_latched.value;
    endif;
    acknowledge_wires.value := code_word;
  else
    if bridge_latched.write then
      data_word := bridge_latched.value;
      mark_stale_loads(false, 0);
    endif;
    acknowledge_wires.value := data_word;
  endif;

  acknowledge_wires.tag := bridge_latched.tag;
  acknowledge_wires.id := bridge_latched.id;
  acknowledge := true;
  undefine bridge_latched;
  bridge := BRIDGE_ACK;
end;

rule "core side drops the acknowledge"
  bridge = BRIDGE_ACK & !core_request_2
==>
begin
  acknowledge := false;
  bridge := BRIDGE_IDLE;
end;

rule "core reset asserts"
  WITH_CROSSING & core_resets_left > 0 & core_state != CORE_IN_RESET
==>
begin
  core_resets_left := core_resets_left - 1;

  for t : 0..TRANSFER_LIMIT-1 do
    if (transfers[t].status = TRANSFER_PENDING | transfers[t].status = TRANSFER_ABORTED)
       & transfers[t].raised then
      transfers[t].crossed_core_reset := true;
    endif;
  endfor;

  reset_pairs();
  core_state := CORE_IN_RESET;
  bridge := BRIDGE_IDLE;
  undefine bridge_latched;
  acknowledge := false;
  core_request_1 := false;
  core_request_2 := false;
  bridge_armed := false;

  -- The fabric side can still take an acknowledge that was high when the reset
  -- asserted, so its tag and data are kept.
  if !CORE_ACKNOWLEDGE_KEPT then
    acknowledge_wires.tag := false;
    acknowledge_wires.value := 0;
    acknowledge_wires.id := TRANSFER_LIMIT;
  endif;

  fabric_saw_not_ready := false;
  note_fabric_ready_view();
end;

rule "core reset releases"
  core_state = CORE_IN_RESET
==>
begin
  core_state := CORE_CLEARING;
end;

-- The clear takes 256 core cycles, so every synchronizer has settled and the
-- fabric side has seen the core not ready before it ends.
rule "core clear ends"
  core_state = CORE_CLEARING & fabric_saw_not_ready
  & core_request_1 = request & core_request_2 = request
  & fabric_acknowledge_1 = acknowledge & fabric_acknowledge_2 = acknowledge
==>
begin
  core_state := CORE_READY;
  if CORE_WAITS_FOR_REQUEST_LOW & !core_request_2 then
    bridge_armed := true;
  endif;
end;


-- ownership and data

invariant "leading context with its committed entry equals the trailing context"
  forall p : pair_t do
    (pairs[p].entry.state = ENTRY_COMMITTED & has_destination(pairs[p].entry.pc)
       ? pairs[p].entry.value
       : pairs[p].lead_context)
    = pairs[p].trail_context
  endforall;

invariant "request wires stable while the request is high"
  request -> (fabric = FABRIC_WAIT_ACK & request_wires.id = fabric_id & request_wires.tag = fabric_tag);


-- progress

liveness "pair 0 commits"
  !WITH_PAIRS | pairs[0].just_committed;

liveness "pair 1 commits"
  !WITH_PAIRS | pairs[1].just_committed;

liveness "every transfer ends"
  !fabric_active;
