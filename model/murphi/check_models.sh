#!/bin/bash
# Murphi model runs

set -u

out=${1:?usage: check_models.sh OUTPUT_DIRECTORY}
here=$(cd "$(dirname "$0")" && pwd)
threads=4
limit=300
failures=0

mkdir -p "$out"

# run NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass", or the error message that the run must stop with.
run() {
  local name=$1 model=$2 expected=$3
  shift 3
  local source="$out/$name.m"
  local log="$out/$name.log"

  # set the run's constants
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if [ "$(grep -c "^  $key : " "$source")" != 1 ]; then
      echo "model $name: FAIL, constant $key not found once in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^\(  $key : \).*;/\1$value;/" "$source"
  done

  # A run that must fail uses one thread, so that the first error found is
  # always the same one.
  local run_threads=$threads
  if [ "$expected" != pass ]; then
    run_threads=1
  fi

  # generate and compile the verifier
  echo "model $name: generating and compiling ($model $*)"
  if ! rumur --threads $run_threads "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "model $name: FAIL, rumur could not generate the verifier (see $out/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "model $name: FAIL, the verifier did not compile (see $out/$name.cc.log)"
    failures=$((failures + 1))
    return
  fi

  # check, within the time limit
  echo "model $name: checking, limit $limit s, expecting $expected"
  local start=$SECONDS
  timeout $limit "$out/$name" --colour off > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)

  if [ $status = 124 ]; then
    echo "model $name: FAIL, run time limit of $limit s exceeded"
    failures=$((failures + 1))
    return
  fi

  # read the outcome from the verifier's own summary
  local found
  found=$(grep -A2 -e 'error trace for the error' -e 'liveness property' "$log" | grep -v -e 'error trace for' -e '^--$' | sed -n 's/^[[:space:]]*//; /./{p;q}')

  if [ "$expected" = pass ]; then
    if [ $status = 0 ] && grep -q 'No error found' "$log"; then
      echo "model $name: PASS, $states in $seconds s"
    else
      echo "model $name: FAIL, status $status: ${found:-no summary} (see $log)"
      failures=$((failures + 1))
    fi
  else
    if [ $status != 0 ] && [ "$found" = "$expected" ]; then
      echo "model $name: PASS, failed as expected with \"$found\" after $states in $seconds s"
    else
      echo "model $name: FAIL, expected \"$expected\", got status $status: ${found:-no summary} (see $log)"
      failures=$((failures + 1))
    fi
  fi
}

command -v rumur > /dev/null || { echo "model: FAIL, rumur is not installed"; exit 1; }

# pair messages, pair half and crossing half
run pair_messages_pairs pair_messages.m pass WITH_PAIRS=true WITH_CROSSING=false
run pair_messages_crossing pair_messages.m pass WITH_PAIRS=false WITH_CROSSING=true

# pair messages without each fix
run pair_messages_no_quiet_period pair_messages.m "acknowledge while the fabric side is idle" \
  WITH_PAIRS=false WITH_CROSSING=true FABRIC_QUIET_PERIOD=false
run pair_messages_no_request_low pair_messages.m "request raised before a core reset was performed after it" \
  WITH_PAIRS=false WITH_CROSSING=true CORE_WAITS_FOR_REQUEST_LOW=false
run pair_messages_crossing_data_reset pair_messages.m "core side performed an access that the master never made" \
  WITH_PAIRS=false WITH_CROSSING=true CROSSING_DATA_KEPT=false
run pair_messages_error_never_performed pair_messages.m "ERROR response after the access took effect" \
  WITH_PAIRS=false WITH_CROSSING=true ERROR_NEVER_PERFORMED=true
run pair_messages_acknowledge_reset pair_messages.m "acknowledge with the tag of another transfer" \
  WITH_PAIRS=false WITH_CROSSING=true CORE_ACKNOWLEDGE_KEPT=false

# pipeline, with every fix
run pipeline pipeline.m pass

# pipeline with a leading copy's lost bank replaying at once, where a
# replay can meet a committed entry (R1); an attempt can then be 8 cycles
run pipeline_early_leading_replay pipeline.m pass REPLAY_TIMING=1 REPLAY_BOUND=8
run pipeline_r1_committed_entry_lost pipeline.m \
  'invariant "leading context with its committed entry equals the trailing context" failed' \
  REPLAY_TIMING=1 REPLAY_BOUND=8 KEEP_COMMITTED_ENTRY=false

# pipeline without each fix
run pipeline_r2_replay_in_ma pipeline.m "trailing result without its leading result" \
  REPLAY_TIMING=2
run pipeline_r3_stale_window pipeline.m "stored word differs from the reference" \
  STALE_FROM_LEADING_READ=false
# one placement, pair 1 in slot 1 of pipeline 0, keeps this run short
run pipeline_r3_no_reservations pipeline.m "pair did not commit within the bound" \
  RESERVATIONS=false FIRST_PLACEMENT=0 LAST_PLACEMENT=0
run pipeline_r5_trailing_merge_no_clear pipeline.m "read of a data word never written" \
  MERGE_IN_BOTH_COPIES=false CLEAR_DATA_AFTER_RESET=false
run pipeline_store_written_then_replayed pipeline.m "a store that wrote its bank was replayed" \
  GATE_STORE_BY_ALL_CAUSES=false
run pipeline_shared_old_word_correction pipeline.m "stored word differs from the reference" \
  CORRECT_IN_EACH_COPY=false
run pipeline_ahb_byte_write_unlocked pipeline.m "AHB byte write erased another write" \
  AHB_SUBWORD_LOCK=false
run pipeline_uncorrectable_halts_in_decode pipeline.m "pair halted with a fault" \
  UNCORRECTABLE_AT_COMPARE=false
run pipeline_old_word_from_entry pipeline.m "mismatch without an injected fault" \
  OLD_WORD_FROM_WB_STAGE=false
run pipeline_byte_lock_against_reservation pipeline.m "AHB access did not finish within the bound" \
  AHB_BYTE_WRITE_YIELDS=false

# pipeline with claims stopped while the AHB side waits: other bounds
run pipeline_claims_stopped_for_ahb pipeline.m pass \
  AHB_STOPS_CLAIMS=true REPLAY_BOUND=8 AHB_ACCESS_BOUND=42

# pipeline with the rotating order of claims: three pairs in every placement
# without AHB traffic, three pairs with one AHB access in the placement that
# reaches both bounds, and two pairs with any AHB traffic
run pipeline_claim_order pipeline.m pass \
  ROTATING_ORDER=true AHB_STOPS_CLAIMS=true PAIRS=3 LAST_PLACEMENT=50 AHB_ACCESSES=0
run pipeline_claim_order_ahb_access pipeline.m pass \
  ROTATING_ORDER=true AHB_STOPS_CLAIMS=true PAIRS=3 FIRST_PLACEMENT=19 LAST_PLACEMENT=19 \
  AHB_ACCESSES=1 REPLAY_BOUND=6 AHB_ACCESS_BOUND=36
run pipeline_claim_order_two_pairs pipeline.m pass \
  ROTATING_ORDER=true AHB_STOPS_CLAIMS=true FIRST_PLACEMENT=10 LAST_PLACEMENT=10 \
  REPLAY_BOUND=4 AHB_ACCESS_BOUND=42 CHECK_PROGRESS=true

# rotating order without each of its parts
run pipeline_claim_order_active_at_once pipeline.m "AHB access did not finish within the bound" \
  ROTATING_ORDER=true AHB_STOPS_CLAIMS=true PAIRS=3 FIRST_PLACEMENT=19 LAST_PLACEMENT=19 \
  AHB_ACCESSES=1 REPLAY_BOUND=6 AHB_ACCESS_BOUND=36 DESIGNATE_FROM_LIST=false
run pipeline_claim_order_leaving_pair_chosen pipeline.m \
  'invariant "reservation held by a pair that has committed its instruction" failed' \
  ROTATING_ORDER=true AHB_STOPS_CLAIMS=true PAIRS=3 LAST_PLACEMENT=50 AHB_ACCESSES=0 \
  SKIP_LEAVING_PAIRS=false
# one placement, with pair 2 in pipeline 1 in pair 0's slot, keeps this run short
run pipeline_claim_order_one_claim_per_cycle pipeline.m "pair did not commit within the bound" \
  ROTATING_ORDER=true AHB_STOPS_CLAIMS=true PAIRS=3 FIRST_PLACEMENT=2 LAST_PLACEMENT=2 AHB_ACCESSES=0 \
  CLAIMS_FROM_BOTH_PIPELINES=false
run pipeline_claim_order_no_ahb_stop pipeline.m "AHB access did not finish within the bound" \
  ROTATING_ORDER=true AHB_STOPS_CLAIMS=false FIRST_PLACEMENT=10 LAST_PLACEMENT=10 \
  REPLAY_BOUND=4 AHB_ACCESS_BOUND=42 CHECK_PROGRESS=true

if [ $failures != 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: every run gave its expected result"
