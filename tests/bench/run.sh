#!/usr/bin/env bash
# Top-level testbench runs

set -u -o pipefail
cd "$(dirname "$0")/../.."

build=build/bench
binary=$build/obj/kelvin_aru_tb
runs=(
  "+test=workload"
  "+test=backpressure +seed=1"
  "+test=ring"
  "+test=inject"
  "+test=special"
  "+test=apb"
  "+test=reset_core"
  "+test=reset_apb"
  "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
  "+test=backpressure +seed=2"
  "+test=inject +seed=3"
  "+test=special +seed=4"
)

# Collect the RTL in the order of design.json, the macro models and the bench
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "no RTL files listed in design.json"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
sources=("${rtl[@]}" rtl/models/*.sv tb/aru_ref_pkg.sv tb/kelvin_aru_tb.sv)

mkdir -p "$build/logs"
echo "building the testbench with Verilator (${#sources[@]} files)"
start=$(date +%s)
if ! verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
     -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module kelvin_aru_tb -Mdir "$build/obj" -o kelvin_aru_tb \
     "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$(echo "$name" | tr ',=+' '_-_').log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$binary" $args +period_ns=1 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-55s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-55s %6.1f s  exit %s, %s\n' "$name" "$seconds" "$status" "$log"
    grep -m 5 -e '^ERROR' -e '%Error' "$log" | sed 's/^/     /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/     /'
done
echo "runs took $(echo "$(date +%s.%N) - $total_start" | bc) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
