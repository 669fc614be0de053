#!/usr/bin/env bash
# Infrastructure unit testbenches

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/infra
rtl=$root/rtl
seeds=${SEEDS:-"1 2 3"}
benches=${BENCHES:-"wrappers reset_sync sig_store apb_crossing"}
passed=0
failed=0

mkdir -p "$build"

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# Lint the modules
lint_sources=(
  "$rtl/aru_pkg.sv"
  "$rtl/aru_sync.sv"
  "$rtl/aru_reset_sync.sv"
  "$rtl/aru_clock_gate.sv"
  "$rtl/aru_sram_128x64.sv"
  "$rtl/aru_sram_256x64.sv"
  "$rtl/aru_apb_slave.sv"
  "$rtl/aru_apb_bridge.sv"
  "$rtl/aru_regfile.sv"
  "$rtl/aru_sig_store.sv"
  "$rtl/models/fakeram7_128x64.sv"
  "$rtl/models/fakeram_256x64.sv"
  "$rtl/models/ICGx1_ASAP7_75t_L.sv"
)
lint_tops="aru_reset_sync aru_clock_gate aru_sram_256x64 aru_apb_slave aru_apb_bridge aru_regfile aru_sig_store"
for top in $lint_tops; do
  echo "== lint $top"
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "${lint_sources[@]}" \
      > "$build/lint_$top.log" 2>&1; then
    passed=$((passed + 1))
  else
    echo "FAIL lint $top, see $build/lint_$top.log"
    failed=$((failed + 1))
  fi
done

# Build one bench and run it for every seed
run_bench() {
  local name=$1
  shift
  if [[ " $benches " != *" $name "* ]]; then
    return
  fi
  local binary=$build/$name/Vtb_$name
  echo "== build tb_$name"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique -Mdir "$build/$name" --top-module "tb_$name" \
      "$@" "$root/tests/unit/tb_$name.sv" > "$build/$name.build.log" 2>&1; then
    echo "FAIL build tb_$name, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  for seed in $seeds; do
    local log=$build/${name}_seed$seed.log
    echo "== run tb_$name, seed $seed"
    timeout 120 "$binary" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$log" | grep -E '^(PASS|FAIL|  )'
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    if [[ -z $summary ]]; then
      echo "FAIL tb_$name seed $seed ended without a summary"
      failed=$((failed + 1))
    elif [[ $summary =~ ^([0-9]+)\ passed,\ 0\ failed$ && ${BASH_REMATCH[1]} -gt 0 ]]; then
      echo "$summary"
      passed=$((passed + 1))
    else
      echo "$summary"
      failed=$((failed + 1))
    fi
  done
}

run_bench wrappers \
  "$rtl/aru_sram_128x64.sv" "$rtl/aru_sram_256x64.sv" "$rtl/aru_clock_gate.sv" \
  "$rtl/models/fakeram7_128x64.sv" "$rtl/models/fakeram_256x64.sv" "$rtl/models/ICGx1_ASAP7_75t_L.sv"

run_bench reset_sync \
  "$rtl/aru_reset_sync.sv"

run_bench sig_store \
  "$rtl/aru_sram_128x64.sv" "$rtl/models/fakeram7_128x64.sv" "$rtl/aru_sig_store.sv"

run_bench apb_crossing \
  "$rtl/aru_pkg.sv" "$rtl/aru_sync.sv" "$rtl/aru_reset_sync.sv" "$rtl/aru_apb_slave.sv" \
  "$rtl/aru_apb_bridge.sv" "$rtl/aru_regfile.sv" "$rtl/aru_sig_store.sv" "$rtl/aru_sram_128x64.sv" \
  "$rtl/models/fakeram7_128x64.sv"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
