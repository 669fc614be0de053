#!/usr/bin/env bash
# Back-pressure seed sweep

set -u -o pipefail
cd "$(dirname "$0")/../.."

seeds=${1:-300}
binary=build/bench/obj/kelvin_aru_tb

# Build the testbench with the design.json runs
if [ ! -x "$binary" ]; then
  bash tests/bench/run.sh > /dev/null || { echo "the testbench runs failed; see build/bench/logs"; exit 1; }
fi

# Run the back-pressure test at every seed and collect the largest verdict latency
failed=0
worst=0
for seed in $(seq 1 "$seeds"); do
  log=$("$binary" +test=backpressure +seed="$seed" +period_ns=1 2>&1)
  latency=$(echo "$log" | grep -o 'largest verdict latency: [0-9]*' | grep -o '[0-9]*$')
  if [ -z "$latency" ]; then
    echo "seed $seed: no latency figure"
    failed=$((failed + 1))
    continue
  fi
  [ "$latency" -gt "$worst" ] && worst=$latency
  if ! echo "$log" | grep -q '^BENCH PASS'; then
    echo "seed $seed: verdict latency $latency cycles, $(echo "$log" | grep -m 1 '^ERROR')"
    failed=$((failed + 1))
  fi
done
echo "$seeds seeds, $failed failed, largest verdict latency $worst cycles"
[ "$failed" -eq 0 ]
