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
  WITH_PAIRS=false WITH_CROSSING=true FABRIC_QUIET_FIX=false
run pair_messages_no_request_low pair_messages.m "request raised before a core reset was performed after it" \
  WITH_PAIRS=false WITH_CROSSING=true CORE_REQUEST_LOW_FIX=false
run pair_messages_crossing_data_reset pair_messages.m "core side performed an access that the master never made" \
  WITH_PAIRS=false WITH_CROSSING=true CROSSING_DATA_KEPT=false
run pair_messages_error_never_performed pair_messages.m "ERROR response after the access took effect" \
  WITH_PAIRS=false WITH_CROSSING=true ERROR_NEVER_PERFORMED=true

if [ $failures != 0 ]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: every run gave its expected result"
