-- Quail-LSC pipeline, cycle by cycle

const
  -- replay timing: 0 every replay in the compare cycle, 1 a leading copy's
  -- lost bank replays at once in MA, 2 a lost bank of either copy does
  REPLAY_TIMING : 0;

  -- rules that can be switched off to show their failure
  KEEP_COMMITTED_ENTRY : true;
  STALE_FROM_LEADING_READ : true;
  RESERVATIONS : true;
  MERGE_IN_BOTH_COPIES : true;
  CLEAR_DATA_AFTER_RESET : true;
  GATE_STORE_BY_ALL_CAUSES : true;
  CORRECT_IN_EACH_COPY : true;
  AHB_SUBWORD_LOCK : true;
  UNCORRECTABLE_AT_COMPARE : true;

  -- The trailing copy of a byte store takes the old word in its EX from the
  -- leading copy's WB stage register, because the slip entry is written only
  -- at the end of that cycle.
  OLD_WORD_FROM_WB_STAGE : true;

  -- An AHB byte write starts its read only while no pair holds the word's
  -- reservation, and its write is then never refused by one. Without this
  -- the reservation and the byte write's lock refuse each other's writes.
  AHB_BYTE_WRITE_YIELDS : true;

  -- A trailing store requests its bank before its word compare ends, and
  -- the compare gates only the write. A leading read opens the stale window
  -- whether or not it is granted.
  REQUEST_BEFORE_COMPARE : true;

  -- No reservation becomes active while the AHB side has waited its limit
  -- for the bank, so that a chain of reservations cannot hold it off.
  AHB_STOPS_CLAIMS : false;

  -- Claim rule. Release 1.1's rule, the default, lets a claim take a free
  -- bank at once and ignores a claim on a held bank. The rotating order puts
  -- claims on a waiting list and hands the bank, after each release, to the
  -- first waiting pair after its last holder.
  ROTATING_ORDER : false;

  -- A pair chosen from the list is only designated, and its reservation
  -- becomes active at its next claim. Handed over at once, it would be
  -- active part-way through an attempt and hold the bank longer.
  DESIGNATE_FROM_LIST : true;

  -- A pair that leaves the list in a cycle is not chosen in that cycle.
  -- Otherwise a pair that has just committed can be designated.
  SKIP_LEAVING_PAIRS : true;

  -- Claims from both pipelines in one cycle are both taken. Release 1.1
  -- took pipeline 0's alone.
  CLAIMS_FROM_BOTH_PIPELINES : true;

  -- Replays of a pair between two commits. Every attempt takes one turn of
  -- 16 cycles, so a pair commits within 8 + 16 * REPLAY_BOUND cycles.
  REPLAY_BOUND : 5;

  -- core cycles from the start of an AHB data access to its bank write
  AHB_ACCESS_BOUND : 51;

  -- AHB side waits at most this many cycles for a bank
  AHB_WAIT_LIMIT : 8;

  -- placements checked. With two pairs, pair 1 is at 0 to 2 in pipeline 0
  -- slot 1 to 3, or at 3 to 10 in pipeline 1 with its leading copy at barrel
  -- phase 0 to 7. With three pairs, 0 to 50 number the ways to put pairs 1
  -- and 2 at two of these places without sharing a slot.
  PAIRS : 2;
  FIRST_PLACEMENT : 0;
  LAST_PLACEMENT : 10;

  -- AHB data accesses in a run
  ANY_NUMBER : 255;
  AHB_ACCESSES : ANY_NUMBER;

  -- check that every pair can still commit from every state
  CHECK_PROGRESS : false;

  UNWRITTEN : 4;
  BAD_PC : 3;

type
  pair_t : 0..PAIRS - 1;
  place_t : 0..7;
  stage_t : 0..9;
  phase_t : 0..7;
  pc_t : 0..BAD_PC;
  value_t : 0..3;
  data_t : 0..UNWRITTEN;
  lane_t : 0..1;
  bit_t : 0..1;
  count_t : 0..REPLAY_BOUND;

  flip_t : enum { NO_FLIP, FLIP_LEAD_RESULT, FLIP_TRAIL_RESULT, FLIP_LEAD_NEXT_PC,
                  FLIP_TRAIL_NEXT_PC, FLIP_LEAD_OLD_WORD, FLIP_TRAIL_STORE_WORD };
  ahb_state_t : enum { AHB_IDLE, AHB_READ, AHB_DATA, AHB_WRITE, AHB_DONE };
  ahb_kind_t : enum { AHB_WORD_READ, AHB_WORD_WRITE, AHB_BYTE_WRITE };
  request_kind_t : enum { NO_REQUEST, LEADING_READ, TRAILING_READ, TRAILING_WRITE,
                          MERGE_READ, MERGE_WRITE };

  -- one instruction of one copy in one stage
  instruction_t : record
    valid : boolean;
    pc : pc_t;
    operand : value_t;
    result : value_t;
    next_pc : pc_t;
    old_word : data_t;
    store_word : data_t;
    lost : boolean;
    bad_code : boolean;
    store_mismatch : boolean;
    merge_read : boolean;
    written : boolean;
  end;

  slip_entry_t : record
    valid : boolean;
    committed : boolean;
    pc : pc_t;
    next_pc : pc_t;
    value : value_t;
    old_word : data_t;
    store_word : data_t;
    mark : boolean;
    bad_code : boolean;
  end;

  pair_state_t : record
    running : boolean;
    trailing_started : boolean;
    pipe : 0..1;
    slot : phase_t;
    place : place_t;
    lead : array [stage_t] of instruction_t;
    trail : array [stage_t] of instruction_t;
    lead_fetch : pc_t;
    trail_fetch : pc_t;
    entry : slip_entry_t;
    lead_context : value_t;
    trail_context : value_t;
    committed_pc : pc_t;
    load_open : boolean;
    stale : boolean;
    failures : 0..3;
    replays : count_t;
  end;

  -- A held reservation is active, or designated until its holder's next
  -- claim. The held instruction's PC is kept for the ownership check.
  reservation_t : record
    valid : boolean;
    active : boolean;
    holder : pair_t;
    pc : pc_t;
  end;

  waiting_t : record
    valid : boolean;
    pc : pc_t;
    overtaken : array [pair_t] of boolean;
  end;

  ahb_t : record
    state : ahb_state_t;
    kind : ahb_kind_t;
    lane : lane_t;
    value : value_t;
    old_word : data_t;
    written : data_t;
    wait : 0..AHB_WAIT_LIMIT;
    cycles : 0..AHB_ACCESS_BOUND;
    delay : 0..4;
    lock : boolean;
  end;


var
  phase : phase_t;
  pairs : array [pair_t] of pair_state_t;
  data_word : data_t;
  reference_word : data_t;
  reservation : reservation_t;
  waiting : array [pair_t] of waiting_t;
  rotation_start : place_t;
  claims : array [pair_t] of boolean;
  leaving : array [pair_t] of boolean;
  last_pipe_winner : 0..1;
  ahb : ahb_t;
  flip_used : boolean;
  mismatches : 0..1;
  ahb_started : 0..AHB_ACCESSES;


-- programs
-- pair 0: 0 sb r,X[0]  1 lw r,X  2 addi r,r,1
-- pair 1: 0 sw r,X     1 lw r,X  2 addi r,r,2

function is_store(pc : pc_t) : boolean;
begin
  return pc = 0;
end;

function is_byte_store(p : pair_t; pc : pc_t) : boolean;
begin
  return p = 0 & pc = 0;
end;

function is_load(pc : pc_t) : boolean;
begin
  return pc = 1;
end;

function is_add(pc : pc_t) : boolean;
begin
  return pc = 2;
end;

function has_destination(pc : pc_t) : boolean;
begin
  return pc = 1 | pc = 2;
end;

function program_next(pc : pc_t) : pc_t;
begin
  if pc = BAD_PC then
    return BAD_PC;
  endif;
  return (pc + 1) % 3;
end;

function add_value(p : pair_t; x : value_t) : value_t;
begin
  return (x + p + 1) % 4;
end;

function flip_bit(x : value_t) : value_t;
begin
  if x % 2 = 0 then
    return x + 1;
  endif;
  return x - 1;
end;

function flip_lane_1(x : value_t) : value_t;
begin
  return (x + 2) % 4;
end;

-- byte n of a word is its bit n
function merge(word : data_t; lane : lane_t; byte : bit_t) : data_t;
begin
  if lane = 0 then
    return (word / 2) * 2 + byte;
  endif;
  return word % 2 + 2 * byte;
end;

function low_bit(x : value_t) : bit_t;
begin
  return x % 2;
end;


-- barrel timing

function leading_turn(p : pair_t) : boolean;
begin
  return phase = pairs[p].slot;
end;

function trailing_turn(p : pair_t) : boolean;
begin
  return phase = (pairs[p].slot + 4) % 8;
end;

function leading_writeback_turn(p : pair_t) : boolean;
begin
  return phase = (pairs[p].slot + 1) % 8;
end;


-- idle fields

procedure clear_instruction(var i : instruction_t);
begin
  undefine i;
  i.valid := false;
end;

procedure clear_entry(var e : slip_entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_ahb();
begin
  undefine ahb;
  ahb.state := AHB_IDLE;
  ahb.lock := false;
end;

procedure new_instruction(var i : instruction_t; pc : pc_t);
begin
  undefine i;
  i.valid := true;
  i.pc := pc;
  i.lost := false;
  i.bad_code := false;
  i.store_mismatch := false;
  i.merge_read := false;
  i.written := false;
end;


-- reservations

function holds_reservation(p : pair_t) : boolean;
begin
  return reservation.valid & reservation.active & reservation.holder = p;
end;

function claims_stopped() : boolean;
begin
  return AHB_STOPS_CLAIMS & (ahb.state = AHB_READ | ahb.state = AHB_WRITE) & ahb.wait = AHB_WAIT_LIMIT;
end;

procedure take_reservation(p : pair_t; active : boolean; pc : pc_t);
begin
  reservation.valid := true;
  reservation.active := active;
  reservation.holder := p;
  reservation.pc := pc;
end;

procedure free_reservation();
begin
  undefine reservation;
  reservation.valid := false;
end;

-- release 1.1: a claim takes a free bank at once, a release frees it at once
procedure claim_reservation(p : pair_t);
begin
  if RESERVATIONS & !reservation.valid & !claims_stopped() then
    take_reservation(p, true, pairs[p].committed_pc);
  endif;
end;

procedure release_reservation(p : pair_t);
begin
  if reservation.valid & reservation.holder = p then
    free_reservation();
  endif;
end;


-- rotating order

function place(p : pair_t) : place_t;
begin
  return pairs[p].place;
end;

procedure leave_list(p : pair_t);
begin
  undefine waiting[p];
  waiting[p].valid := false;
end;

procedure join_list(p : pair_t);
begin
  if !waiting[p].valid then
    waiting[p].valid := true;
    waiting[p].pc := pairs[p].committed_pc;
    for q : pair_t do
      waiting[p].overtaken[q] := false;
    endfor;
  endif;
end;

-- The claims and departures of a cycle take effect at its end. A bank
-- released in a cycle is free in the next, and a holder is chosen only in a
-- cycle that starts with the bank free.
procedure settle_claims();
var
  stopped : boolean;
  found : boolean;
  chosen : pair_t;
  chosen_pc : pc_t;
  nearest : 0..8;
begin
  stopped := claims_stopped();
  found := false;

  if !CLAIMS_FROM_BOTH_PIPELINES then
    for p : pair_t do
      for q : pair_t do
        if claims[p] & claims[q] & pairs[p].pipe = 0 & pairs[q].pipe = 1 then
          claims[q] := false;
        endif;
      endfor;
    endfor;
  endif;

  if reservation.valid then
    -- activate a designated holder at its own claim
    alias h : reservation.holder do
      if claims[h] then
        if !reservation.active & !stopped then
          reservation.active := true;
        endif;
        claims[h] := false;
      endif;
      if leaving[h] then
        free_reservation();
      endif;
    end;
  else
    -- first candidate after the last holder
    nearest := 8;
    for p : pair_t do
      if (claims[p] | (waiting[p].valid & !(leaving[p] & SKIP_LEAVING_PAIRS)))
         & (place(p) + 8 - rotation_start) % 8 < nearest then
        nearest := (place(p) + 8 - rotation_start) % 8;
        chosen := p;
        found := true;
      endif;
    endfor;

    -- A claim that would take the free bank joins the list instead while
    -- the AHB side is stopped.
    if found then
      if claims[chosen] then
        chosen_pc := pairs[chosen].committed_pc;
        found := !stopped;
      else
        chosen_pc := waiting[chosen].pc;
      endif;
    endif;
  endif;

  -- update the list
  for p : pair_t do
    if leaving[p] then
      leave_list(p);
    endif;
    if claims[p] & !(found & chosen = p) then
      join_list(p);
    endif;
  endfor;

  -- hand over, every waiting pair overtaken by the new holder
  if found then
    take_reservation(chosen, claims[chosen] | (!DESIGNATE_FROM_LIST & !stopped), chosen_pc);
    rotation_start := (place(chosen) + 1) % 8;
    leave_list(chosen);
    for q : pair_t do
      if waiting[q].valid then
        if waiting[q].overtaken[chosen] then
          error "pair overtaken twice by the same pair while it waits";
        endif;
        waiting[q].overtaken[chosen] := true;
      endif;
    endfor;
  endif;

  for p : pair_t do
    claims[p] := false;
    leaving[p] := false;
  endfor;
end;


-- replay: kill every instruction of the pair in flight, restart at pc; a
-- replay for a conflict or a stale load claims the reservation

procedure replay(p : pair_t; pc : pc_t; counted : boolean);
begin
  for s : stage_t do
    if pairs[p].trail[s].valid & pairs[p].trail[s].written then
      error "a store that wrote its bank was replayed";
    endif;
    clear_instruction(pairs[p].lead[s]);
    clear_instruction(pairs[p].trail[s]);
  endfor;

  if pairs[p].entry.valid & (!pairs[p].entry.committed | !KEEP_COMMITTED_ENTRY) then
    clear_entry(pairs[p].entry);
  endif;

  pairs[p].lead_fetch := pc;
  pairs[p].trail_fetch := pc;
  pairs[p].load_open := false;
  pairs[p].stale := false;

  if counted then
    if !flip_used then
      error "mismatch without an injected fault";
    endif;
    if mismatches = 1 then
      error "one transient fault gave a second mismatch";
    endif;
    mismatches := 1;
    pairs[p].failures := pairs[p].failures + 1;
    if pairs[p].failures = 3 then
      error "pair halted with a fault";
    endif;
  endif;

  if !counted then
    if ROTATING_ORDER & RESERVATIONS then
      claims[p] := true;
    else
      claim_reservation(p);
    endif;
  endif;

  if pairs[p].replays = REPLAY_BOUND then
    error "pair did not commit within the bound";
  endif;
  pairs[p].replays := pairs[p].replays + 1;
end;


-- reference: sequential execution against the committed data word

procedure commit(p : pair_t; var i : instruction_t);
var
  expected : data_t;
begin
  if i.pc != pairs[p].committed_pc then
    error "commit out of program order";
  endif;
  if i.next_pc != program_next(i.pc) then
    error "committed next PC differs from the reference";
  endif;

  if is_store(i.pc) then
    if is_byte_store(p, i.pc) then
      expected := merge(reference_word, 0, low_bit(pairs[p].trail_context));
    else
      expected := pairs[p].trail_context;
    endif;
    if !i.written then
      error "store committed without writing its bank";
    endif;
    if i.store_word != expected then
      error "stored word differs from the reference";
    endif;
    reference_word := expected;
  elsif is_load(i.pc) then
    if i.result != reference_word then
      error "loaded value differs from the reference";
    endif;
  elsif is_add(i.pc) then
    if i.result != add_value(p, pairs[p].trail_context) then
      error "result differs from the reference";
    endif;
  endif;

  if has_destination(i.pc) then
    pairs[p].trail_context := i.result;
  endif;

  pairs[p].entry.committed := true;
  pairs[p].committed_pc := i.next_pc;
  pairs[p].failures := 0;
  pairs[p].replays := 0;
  if ROTATING_ORDER then
    leaving[p] := true;
  else
    release_reservation(p);
  endif;
end;


-- trailing WB: compare with the slip entry, commit or replay

procedure trailing_writeback(p : pair_t);
var
  marked : boolean;
  mismatch : boolean;
begin
  alias i : pairs[p].trail[9]; e : pairs[p].entry do
    if !i.valid then
      return;
    endif;

    if !e.valid | e.committed | e.pc != i.pc then
      error "trailing result without its leading result";
    endif;

    marked := e.mark | pairs[p].stale | i.lost;

    mismatch := e.pc != i.pc | e.next_pc != i.next_pc | i.store_mismatch;
    if has_destination(i.pc) then
      mismatch := mismatch | e.value != i.result;
    endif;

    -- an uncorrectable fetch on the path both copies agree on halts the pair
    if (e.bad_code | i.bad_code) & !mismatch then
      error "pair halted with a fault";
    endif;

    if marked then
      replay(p, i.pc, false);
    elsif mismatch then
      replay(p, i.pc, true);
    else
      commit(p, i);
      clear_instruction(i);
    endif;
  end;
end;


-- leading WB: deferred write of a committed entry, then the new entry

procedure leading_writeback(p : pair_t);
begin
  alias i : pairs[p].lead[9]; e : pairs[p].entry do
    if !leading_writeback_turn(p) then
      return;
    endif;

    if e.valid & e.committed & has_destination(e.pc) then
      pairs[p].lead_context := e.value;
    endif;

    if i.valid then
      if e.valid & !e.committed then
        error "leading result while the slip entry is still pending";
      endif;

      undefine e;
      e.valid := true;
      e.committed := false;
      e.pc := i.pc;
      e.next_pc := i.next_pc;
      e.mark := i.lost;
      e.bad_code := i.bad_code;
      if has_destination(i.pc) then
        e.value := i.result;
      endif;
      if is_store(i.pc) then
        e.store_word := i.store_word;
        if is_byte_store(p, i.pc) & MERGE_IN_BOTH_COPIES then
          e.old_word := i.old_word;
        endif;
      endif;

      -- the original stale window opened only when the entry existed
      if !STALE_FROM_LEADING_READ & is_load(i.pc) & !i.lost then
        pairs[p].load_open := true;
      endif;
    endif;
  end;
end;


-- ID, RR, OP, EX and LA of one copy

procedure decode(p : pair_t; var i : instruction_t);
begin
  if i.valid & i.pc = BAD_PC then
    if UNCORRECTABLE_AT_COMPARE then
      i.bad_code := true;
    else
      error "pair halted with a fault";
    endif;
  endif;
end;

procedure read_registers(var i : instruction_t; context : value_t);
begin
  if i.valid then
    i.operand := context;
  endif;
end;

procedure forward(p : pair_t; var i : instruction_t);
begin
  if i.valid & pairs[p].entry.valid & has_destination(pairs[p].entry.pc) then
    i.operand := pairs[p].entry.value;
  endif;
end;

procedure execute(p : pair_t; var i : instruction_t; trailing : boolean; f : flip_t);
var
  old : data_t;
begin
  if !i.valid then
    return;
  endif;

  i.next_pc := program_next(i.pc);
  if p = 0 & ((f = FLIP_LEAD_NEXT_PC & !trailing) | (f = FLIP_TRAIL_NEXT_PC & trailing)) then
    i.next_pc := BAD_PC;
  endif;

  if is_add(i.pc) then
    i.result := add_value(p, i.operand);
  elsif is_store(i.pc) & !is_byte_store(p, i.pc) then
    i.store_word := i.operand;
  elsif is_byte_store(p, i.pc) & trailing & MERGE_IN_BOTH_COPIES then
    -- trailing copy merges in EX
    if OLD_WORD_FROM_WB_STAGE then
      alias w : pairs[p].lead[9] do
        if !w.valid | w.pc != i.pc then
          error "trailing copy out of step with its leading copy";
        endif;
        old := w.old_word;
      end;
    else
      if pairs[p].entry.valid & pairs[p].entry.pc = i.pc & !isundefined(pairs[p].entry.old_word) then
        old := pairs[p].entry.old_word;
      else
        old := 0;
      endif;
    endif;
    i.store_word := merge(old, 0, low_bit(i.operand));
  elsif is_byte_store(p, i.pc) then
    i.store_word := low_bit(i.operand);
  endif;

  if trailing then
    pairs[p].trail_fetch := i.next_pc;
  else
    pairs[p].lead_fetch := i.next_pc;
  endif;
end;

procedure load_align(p : pair_t; var i : instruction_t; f : flip_t);
var
  corrected : data_t;
begin
  if !i.valid | !is_byte_store(p, i.pc) | !MERGE_IN_BOTH_COPIES then
    return;
  endif;

  corrected := i.old_word;
  -- lane 0 is overwritten by the merge, so the flip hits lane 1
  if p = 0 & f = FLIP_LEAD_OLD_WORD then
    corrected := flip_lane_1(corrected);
  endif;

  i.store_word := merge(corrected, 0, low_bit(i.operand));

  -- without the fix the entry keeps the corrected word for both copies
  if !CORRECT_IN_EACH_COPY then
    i.old_word := corrected;
  endif;
end;


-- MA: the compare of a trailing store, and the bank request of each pair

-- The trailing store compares PC, address, word and mask with the entry, and
-- with the fix every other replay cause known by then, before it writes.
function store_gate(p : pair_t) : boolean;
var
  gate : boolean;
begin
  alias i : pairs[p].trail[6]; e : pairs[p].entry do
    gate := e.valid & !e.committed & e.pc = i.pc & e.store_word = i.store_word;
    if GATE_STORE_BY_ALL_CAUSES then
      gate := gate & e.next_pc = i.next_pc & !e.mark & !pairs[p].stale & !i.lost;
    endif;
    return gate;
  end;
end;

-- The part of the gate that is known a stage ahead: the word, the next PC
-- and the stale mark are not.
function store_requests(p : pair_t) : boolean;
var
  ready : boolean;
begin
  alias i : pairs[p].trail[6]; e : pairs[p].entry do
    ready := e.valid & !e.committed & e.pc = i.pc;
    if GATE_STORE_BY_ALL_CAUSES then
      ready := ready & !e.mark & !i.lost;
    endif;
    return ready;
  end;
end;

-- A pair makes one bank request per cycle at most: leading MA, trailing MA
-- and the second cycle of an original byte store fall in different phases.
function request_of(p : pair_t) : request_kind_t;
begin
  alias l : pairs[p].lead[6]; t : pairs[p].trail[6]; m : pairs[p].trail[7] do
    if l.valid & (is_load(l.pc) | (is_byte_store(p, l.pc) & MERGE_IN_BOTH_COPIES)) then
      return LEADING_READ;
    endif;
    if t.valid & is_load(t.pc) then
      return TRAILING_READ;
    endif;
    if t.valid & is_store(t.pc) & !t.store_mismatch then
      if is_byte_store(p, t.pc) & !MERGE_IN_BOTH_COPIES then
        return MERGE_READ;
      endif;
      return TRAILING_WRITE;
    endif;
    if t.valid & is_store(t.pc) & REQUEST_BEFORE_COMPARE & MERGE_IN_BOTH_COPIES & store_requests(p) then
      return TRAILING_WRITE;
    endif;
    if m.valid & m.merge_read then
      return MERGE_WRITE;
    endif;
    return NO_REQUEST;
  end;
end;

function is_write(k : request_kind_t) : boolean;
begin
  return k = TRAILING_WRITE | k = MERGE_WRITE;
end;

-- A write to a reserved word by anyone but the holder is refused, and so is
-- every write but the AHB side's own while its byte write holds the word.
function refused(p : pair_t; k : request_kind_t) : boolean;
begin
  return is_write(k) & ((reservation.valid & reservation.active & reservation.holder != p) | ahb.lock);
end;

function ahb_requests() : boolean;
begin
  return ahb.state = AHB_READ | ahb.state = AHB_WRITE;
end;

function ahb_refused() : boolean;
begin
  if AHB_BYTE_WRITE_YIELDS then
    return reservation.valid & reservation.active
         & ((ahb.state = AHB_WRITE & !ahb.lock)
            | (ahb.state = AHB_READ & ahb.kind = AHB_BYTE_WRITE));
  endif;
  return ahb.state = AHB_WRITE & reservation.valid & reservation.active;
end;

procedure mark_stale();
begin
  for q : pair_t do
    if pairs[q].load_open then
      pairs[q].stale := true;
    endif;
  endfor;
end;

procedure check_written();
begin
  if data_word = UNWRITTEN then
    error "read of a data word never written";
  endif;
end;

-- grant: perform the pair's access
procedure perform(p : pair_t; k : request_kind_t);
begin
  switch k
  case LEADING_READ:
    check_written();
    if is_load(pairs[p].lead[6].pc) then
      pairs[p].lead[6].result := data_word;
    else
      pairs[p].lead[6].old_word := data_word;
    endif;
    if STALE_FROM_LEADING_READ then
      pairs[p].load_open := true;
    endif;
  case TRAILING_READ:
    check_written();
    pairs[p].trail[6].result := data_word;
  case TRAILING_WRITE:
    -- a store whose compare failed takes the bank cycle and writes nothing
    if !pairs[p].trail[6].store_mismatch then
      -- the writer's own window ends with this write
      pairs[p].load_open := false;
      data_word := pairs[p].trail[6].store_word;
      pairs[p].trail[6].written := true;
      mark_stale();
    endif;
  case MERGE_READ:
    check_written();
    pairs[p].trail[6].store_word := merge(data_word, 0, pairs[p].trail[6].store_word);
    pairs[p].trail[6].merge_read := true;
  case MERGE_WRITE:
    data_word := pairs[p].trail[7].store_word;
    pairs[p].trail[7].written := true;
    mark_stale();
  else
  endswitch;
end;

-- refusal or lost arbitration: mark the instruction, replay it later
procedure lose(p : pair_t; k : request_kind_t; var early_replay : array [pair_t] of boolean);
begin
  switch k
  case LEADING_READ:
    pairs[p].lead[6].lost := true;
    pairs[p].lead[6].result := 0;
    pairs[p].lead[6].old_word := 0;
    if STALE_FROM_LEADING_READ & REQUEST_BEFORE_COMPARE then
      pairs[p].load_open := true;
    endif;
    if REPLAY_TIMING >= 1 then
      early_replay[p] := true;
    endif;
  case TRAILING_READ, TRAILING_WRITE, MERGE_READ:
    -- a store that would not have written keeps its mismatch, unmarked
    if !(k = TRAILING_WRITE & pairs[p].trail[6].store_mismatch) then
      pairs[p].trail[6].lost := true;
    endif;
    if k = TRAILING_READ then
      pairs[p].trail[6].result := 0;
    endif;
    if REPLAY_TIMING = 2 then
      early_replay[p] := true;
    endif;
  case MERGE_WRITE:
    pairs[p].trail[7].lost := true;
  else
  endswitch;
end;

-- crossbar: one access per cycle on the data bank. Priority: the second
-- cycle of an original byte store, the reservation holder, the AHB side
-- after its wait, the pipelines alternately, the AHB side.
procedure crossbar(var early_replay : array [pair_t] of boolean);
var
  kinds : array [pair_t] of request_kind_t;
  eligible : array [pair_t] of boolean;
  ahb_eligible : boolean;
  pair_wins : array [pair_t] of boolean;
  ahb_wins : boolean;
  granted : boolean;
  contending : array [0..1] of boolean;
  contender : array [0..1] of pair_t;
  winner : 0..1;
begin
  contending[0] := false;
  contending[1] := false;

  for p : pair_t do
    kinds[p] := request_of(p);
    eligible[p] := kinds[p] != NO_REQUEST & !refused(p, kinds[p]);
    pair_wins[p] := false;
  endfor;
  ahb_eligible := ahb_requests() & !ahb_refused();
  ahb_wins := false;
  granted := false;

  for p : pair_t do
    if !granted & eligible[p] & kinds[p] = MERGE_WRITE then
      pair_wins[p] := true;
      granted := true;
    endif;
  endfor;
  for p : pair_t do
    if !granted & eligible[p] & holds_reservation(p) then
      pair_wins[p] := true;
      granted := true;
    endif;
  endfor;
  if !granted & ahb_eligible & ahb.wait = AHB_WAIT_LIMIT then
    ahb_wins := true;
    granted := true;
  endif;
  for p : pair_t do
    if !granted & eligible[p] then
      assert !contending[pairs[p].pipe] "two MA requests from one pipeline";
      contending[pairs[p].pipe] := true;
      contender[pairs[p].pipe] := p;
    endif;
  endfor;
  if !granted & contending[0] & contending[1] then
    winner := 1 - last_pipe_winner;
    pair_wins[contender[winner]] := true;
    last_pipe_winner := winner;
    granted := true;
  endif;
  for p : pair_t do
    if !granted & eligible[p] then
      pair_wins[p] := true;
      granted := true;
    endif;
  endfor;
  if !granted & ahb_eligible then
    ahb_wins := true;
  endif;

  -- pairs
  for p : pair_t do
    if pair_wins[p] then
      perform(p, kinds[p]);
    elsif kinds[p] != NO_REQUEST then
      lose(p, kinds[p], early_replay);
    endif;
  endfor;

  -- AHB side
  if ahb_wins then
    ahb.wait := 0;
    if ahb.state = AHB_READ & ahb.kind = AHB_BYTE_WRITE & data_word = UNWRITTEN then
      -- uncorrectable: the transfer ends with ERROR
      clear_ahb();
    elsif ahb.state = AHB_READ & ahb.kind = AHB_BYTE_WRITE then
      ahb.old_word := data_word;
      ahb.lock := AHB_SUBWORD_LOCK;
      ahb.delay := 3;
      ahb.state := AHB_DATA;
    elsif ahb.state = AHB_READ then
      clear_ahb();
    else
      if ahb.kind = AHB_BYTE_WRITE then
        ahb.written := merge(ahb.old_word, ahb.lane, ahb.value);
      else
        ahb.written := ahb.value;
      endif;
      data_word := ahb.written;
      mark_stale();
      ahb.lock := false;
      ahb.delay := 4;
      ahb.state := AHB_DONE;
    endif;
  elsif ahb_requests() & ahb.wait < AHB_WAIT_LIMIT then
    ahb.wait := ahb.wait + 1;
  endif;

  if ahb.state = AHB_READ | ahb.state = AHB_DATA | ahb.state = AHB_WRITE then
    if ahb.cycles = AHB_ACCESS_BOUND then
      error "AHB access did not finish within the bound";
    endif;
    ahb.cycles := ahb.cycles + 1;
  endif;

  -- the load window closes at the trailing copy's MA
  for p : pair_t do
    alias t : pairs[p].trail[6] do
      if t.valid & (is_load(t.pc) | is_store(t.pc)) then
        pairs[p].load_open := false;
      endif;
    end;
  endfor;
end;


-- AHB write reaches the reference three cycles after the bank, as a pair's
-- store does at its commit

procedure ahb_advance();
begin
  switch ahb.state
  case AHB_DATA:
    ahb.delay := ahb.delay - 1;
    if ahb.delay = 0 then
      ahb.state := AHB_WRITE;
      ahb.wait := 0;
      undefine ahb.delay;
    endif;
  case AHB_DONE:
    ahb.delay := ahb.delay - 1;
    if ahb.delay = 0 then
      if ahb.kind = AHB_BYTE_WRITE then
        if merge(reference_word, ahb.lane, ahb.value) != ahb.written then
          error "AHB byte write erased another write";
        endif;
      endif;
      reference_word := ahb.written;
      clear_ahb();
    endif;
  else
  endswitch;
end;


-- one core cycle

function flip_possible(f : flip_t) : boolean;
begin
  if f = NO_FLIP then
    return true;
  endif;
  if flip_used then
    return false;
  endif;
  alias l : pairs[0].lead; t : pairs[0].trail do
    switch f
    case FLIP_LEAD_RESULT:
      return leading_writeback_turn(0) & l[9].valid & has_destination(l[9].pc);
    case FLIP_TRAIL_RESULT:
      return t[9].valid & has_destination(t[9].pc);
    case FLIP_LEAD_NEXT_PC:
      return l[5].valid;
    case FLIP_TRAIL_NEXT_PC:
      return t[5].valid;
    case FLIP_LEAD_OLD_WORD:
      return l[8].valid & is_byte_store(0, l[8].pc) & MERGE_IN_BOTH_COPIES & !l[8].lost;
    case FLIP_TRAIL_STORE_WORD:
      return t[6].valid & is_store(t[6].pc);
    else
      return false;
    endswitch;
  end;
end;

procedure cycle(f : flip_t);
var
  early_replay : array [pair_t] of boolean;
begin
  if f != NO_FLIP then
    flip_used := true;
  endif;

  -- transient faults on values already computed
  if f = FLIP_TRAIL_STORE_WORD then
    pairs[0].trail[6].store_word := flip_bit(pairs[0].trail[6].store_word);
  endif;
  if f = FLIP_LEAD_RESULT then
    pairs[0].lead[9].result := flip_bit(pairs[0].lead[9].result);
  endif;
  if f = FLIP_TRAIL_RESULT then
    pairs[0].trail[9].result := flip_bit(pairs[0].trail[9].result);
  endif;

  -- store compare in MA, then the bank
  for p : pair_t do
    early_replay[p] := false;
    alias i : pairs[p].trail[6] do
      if i.valid & is_store(i.pc) & !store_gate(p) then
        i.store_mismatch := true;
      endif;
    end;
  endfor;
  crossbar(early_replay);

  for p : pair_t do
    -- stages that read state before this cycle's writes
    trailing_writeback(p);
    execute(p, pairs[p].trail[5], true, f);
    leading_writeback(p);

    load_align(p, pairs[p].lead[8], f);
    execute(p, pairs[p].lead[5], false, f);
    forward(p, pairs[p].lead[4]);
    read_registers(pairs[p].lead[3], pairs[p].lead_context);
    read_registers(pairs[p].trail[3], pairs[p].trail_context);
    decode(p, pairs[p].lead[2]);
    decode(p, pairs[p].trail[2]);

    -- early replay of the original plan: the instruction in MA restarts now
    if early_replay[p] then
      if pairs[p].lead[6].valid then
        replay(p, pairs[p].lead[6].pc, false);
      else
        replay(p, pairs[p].trail[6].pc, false);
      endif;
    endif;
  endfor;

  if ROTATING_ORDER then
    settle_claims();
  endif;

  ahb_advance();

  -- advance the barrel
  phase := (phase + 1) % 8;
  for p : pair_t do
    for s := 9 to 1 by -1 do
      pairs[p].lead[s] := pairs[p].lead[s - 1];
      pairs[p].trail[s] := pairs[p].trail[s - 1];
    endfor;
    clear_instruction(pairs[p].lead[0]);
    clear_instruction(pairs[p].trail[0]);

    if pairs[p].running then
      if leading_turn(p) then
        new_instruction(pairs[p].lead[0], pairs[p].lead_fetch);
        pairs[p].trailing_started := true;
      endif;
      if trailing_turn(p) & pairs[p].trailing_started then
        new_instruction(pairs[p].trail[0], pairs[p].trail_fetch);
      endif;
    endif;
  endfor;
end;


-- start: pair 0 in pipeline 0 slot 0, the others at a placement

procedure put_pair(p : pair_t; n : 0..10);
begin
  if n < 3 then
    pairs[p].pipe := 0;
    pairs[p].slot := n + 1;
    pairs[p].place := n + 1;
  else
    pairs[p].pipe := 1;
    pairs[p].slot := n - 3;
    pairs[p].place := 4;
  endif;
end;

-- Two pairs of pipeline 1 take their order in the rotation from the four
-- leading slots that hold both.
procedure put_pairs(placement : 0..50);
var
  count : 0..51;
begin
  if PAIRS = 2 then
    put_pair(1, placement);
    return;
  endif;

  count := 0;
  for m := 0 to 10 do
    for n := 0 to 10 do
      if m < n & !(m >= 3 & n - m = 4) then
        if count = placement then
          put_pair(1, m);
          put_pair(PAIRS - 1, n);
          if m >= 3 & n - m < 4 then
            pairs[PAIRS - 1].place := 4 + n - m;
          elsif m >= 3 then
            pairs[1].place := 12 + m - n;
          endif;
        endif;
        count := count + 1;
      endif;
    endfor;
  endfor;
end;

ruleset placement : FIRST_PLACEMENT..LAST_PLACEMENT do
  startstate
  begin
    phase := 0;
    for p : pair_t do
      pairs[p].running := false;
      pairs[p].trailing_started := false;
      for s : stage_t do
        clear_instruction(pairs[p].lead[s]);
        clear_instruction(pairs[p].trail[s]);
      endfor;
      pairs[p].lead_fetch := 0;
      pairs[p].trail_fetch := 0;
      clear_entry(pairs[p].entry);
      pairs[p].lead_context := 0;
      pairs[p].trail_context := 0;
      pairs[p].committed_pc := 0;
      pairs[p].load_open := false;
      pairs[p].stale := false;
      pairs[p].failures := 0;
      pairs[p].replays := 0;
    endfor;

    pairs[0].pipe := 0;
    pairs[0].slot := 0;
    pairs[0].place := 0;
    pairs[0].running := true;
    put_pairs(placement);

    data_word := CLEAR_DATA_AFTER_RESET ? 0 : UNWRITTEN;
    reference_word := data_word;
    free_reservation();
    for p : pair_t do
      leave_list(p);
      claims[p] := false;
      leaving[p] := false;
    endfor;
    rotation_start := 0;
    last_pipe_winner := 0;
    clear_ahb();
    flip_used := false;
    mismatches := 0;
    ahb_started := 0;
  end;
end;


-- rules

ruleset f : flip_t do
  rule "clock"
    flip_possible(f)
  ==>
  begin
    cycle(f);
  end;
end;

ruleset p : pair_t do
  rule "start a pair"
    !pairs[p].running
  ==>
  begin
    pairs[p].running := true;
  end;
end;

-- A byte write goes to lane 1, which no pair writes alone, so that it can
-- erase a pair's store in lane 0.
ruleset kind : ahb_kind_t do
  rule "AHB side starts an access"
    ahb.state = AHB_IDLE & (AHB_ACCESSES = ANY_NUMBER | ahb_started < AHB_ACCESSES)
  ==>
  begin
    if AHB_ACCESSES != ANY_NUMBER then
      ahb_started := ahb_started + 1;
    endif;
    ahb.kind := kind;
    ahb.lane := 1;
    ahb.value := kind = AHB_WORD_WRITE ? 2 : 1;
    ahb.wait := 0;
    ahb.cycles := 0;
    ahb.lock := false;
    if kind = AHB_WORD_WRITE then
      ahb.state := AHB_WRITE;
    else
      ahb.state := AHB_READ;
    endif;
  end;
end;


-- ownership, data and order

invariant "leading context with its committed entry equals the trailing context"
  forall p : pair_t do
    (pairs[p].entry.valid & pairs[p].entry.committed & has_destination(pairs[p].entry.pc)
       ? pairs[p].entry.value
       : pairs[p].lead_context)
    = pairs[p].trail_context
  endforall;

invariant "reservation held by a pair that has committed its instruction"
  reservation.valid
  -> pairs[reservation.holder].running & pairs[reservation.holder].committed_pc = reservation.pc;

invariant "reservation holder on the waiting list"
  reservation.valid -> !waiting[reservation.holder].valid;

invariant "waiting pair that has committed its instruction"
  forall p : pair_t do
    waiting[p].valid -> pairs[p].committed_pc = waiting[p].pc
  endforall;


-- progress

-- An entry stays committed only until the pair's next leading result, so a
-- pair that replays for ever never shows one again.
ruleset p : pair_t do
  liveness "a commit can always still be reached"
    !CHECK_PROGRESS | !pairs[p].running | (pairs[p].entry.valid & pairs[p].entry.committed);
end;
