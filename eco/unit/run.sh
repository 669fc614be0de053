#!/usr/bin/env bash
# Admission unit testbench of the latency fix
set -u

source_root=$(cd "${1:?usage: run.sh SOURCE_ROOT [BUILD_DIR]}" && pwd)
bench=$(cd "$(dirname "$0")" && pwd)
build_root=${2:-$source_root/build/eco_unit}
lanes_list=${UNIT_LANES:-16}
misses=${UNIT_MISSES:-}
mkdir -p "$build_root"

rtl=$source_root/rtl
sources=("$rtl/aru_up_input.sv" "$rtl/aru_dma_input.sv" "$rtl/aru_sequencer.sv" "$rtl/aru_clock_gate.sv"
         "$rtl/models/ICGx1_ASAP7_75t_L.sv" "$bench/admission_tb.sv")
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if ! grep -q replay_hold "$rtl/aru_sequencer.sv"; then
  echo "$source_root holds no verdict latency patch"
  echo "0 passed, 1 failed"
  exit 1
fi

total_passed=0
total_failed=0
for lanes in $lanes_list; do
  folder=$build_root/admission_$lanes
  echo "== admission LANES=$lanes: building"
  rm -rf "$folder"
  if ! MAKEFLAGS="OPT_FAST=-O1" verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style \
      -GLANES="$lanes" --top-module admission_tb -Mdir "$folder" -o admission "${sources[@]}" \
      > "$folder.build.log" 2>&1; then
    echo "== admission LANES=$lanes: build failed (see $folder.build.log)"
    total_failed=$((total_failed + 1))
    continue
  fi
  echo "== admission LANES=$lanes: running"
  timeout 600 "$folder/admission" > "$folder.run.log" 2>&1
  sed "s/^\(PASS\|FAIL\) /\1 LANES=$lanes /" "$folder.run.log" | grep -v -e '^- ' -e ' passed, '
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder.run.log" | tail -n 1)
  if [[ -z $closing ]]; then
    echo "FAIL LANES=$lanes stopped ($(grep -m 1 -e '%Error' -e 'Assertion' "$folder.run.log" | cut -c1-120))"
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + $(echo "$closing" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$closing" | cut -d' ' -f3)))

  # Hold the listed misses: each must fail, and no other test may
  if [[ -n $misses ]]; then
    expected=$(awk -F'\t' -v l="LANES=$lanes" '$1 == l {print $2}' "$misses" | sort)
    failing=$(grep -E '^(PASS|FAIL) ' "$folder.run.log" | awk '$1 == "FAIL" {print $2}' | sort -u)
    if [[ "$failing" == "$expected" ]]; then
      echo "== admission LANES=$lanes: the failures are the listed misses ($(echo $expected))"
      total_failed=$((total_failed - $(echo "$expected" | grep -c .)))
    else
      echo "== admission LANES=$lanes: failures ($(echo $failing)) differ from the listed misses ($(echo $expected))"
    fi
  fi
done

echo "$total_passed passed, $total_failed failed"
[[ $total_failed -eq 0 ]]
