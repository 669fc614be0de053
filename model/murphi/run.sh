#!/usr/bin/env bash
# Ring and sequencer model checks
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"
passed=0
failed=0

# Run one configuration: name, model, expected outcome (pass or the error word), sed edits
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  sed "$@" "$here/$model.m" > "$out/$name.m"
  echo "model: $name ($model, expect $expect)"
  if ! rumur --threads "$threads" --deadlock-detection stuck --counterexample-trace diff \
         -o "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "  FAIL: the verifier did not build (see $out/$name.gen.log)"
    failed=$((failed + 1))
    return
  fi
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E "states, .* rules fired" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "  FAIL: time-out after 300 s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "  pass: $summary"
    passed=$((passed + 1))
  elif [ "$expect" != pass ] && [ "$status" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
    echo "  pass: counterexample found as expected ($expect), $summary"
    passed=$((passed + 1))
  else
    echo "  FAIL: exit $status, see $out/$name.log"
    grep -E "failed|violated|deadlock|read of" "$out/$name.log" | head -3 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Rules as specified
check ring_limit2 ring pass -e 's/XX//'
check ring_limit0 ring pass -e 's/RETRY_LIMIT: 2;/RETRY_LIMIT: 0;/'
check ring_limit3 ring pass -e 's/RETRY_LIMIT: 2;/RETRY_LIMIT: 3;/' -e 's/FAULTS: 2;/FAULTS: 3;/'
check ring_three_rounds ring pass -e 's/ROUNDS: 2;/ROUNDS: 3;/'
check ring_three_units ring pass -e 's/UNITS: 2;/UNITS: 3;/' -e 's/ROUNDS: 2;/ROUNDS: 1;/'
check sequencer_limit2 sequencer pass -e 's/XX//'
check sequencer_limit0 sequencer pass -e 's/RETRY_LIMIT: 2;/RETRY_LIMIT: 0;/'

# Each rule taken away gives its counterexample
check ring_without_hold ring deadlock -e 's/HOLD_AFTER_RETRY: true;/HOLD_AFTER_RETRY: false;/'
check ring_without_replay_first ring deadlock -e 's/REPLAY_FIRST: true;/REPLAY_FIRST: false;/'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
