#!/usr/bin/env bash
# Top-level unit testbenches of the APB reset and the verdict bound
set -u

usage="usage: run_top.sh SOURCE_ROOT BUILD_DIR [MISSES]"
source_root=$(cd "${1:?$usage}" && pwd) || { echo "0 passed, 1 failed"; exit 1; }
build_root=${2:?$usage}
misses=${3:-}
bench=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build_root"
build_root=$(cd "$build_root" && pwd)

benches=(apb_reset verdict_bound)
declare -A tests=(
  [apb_reset]="read refused_write"
  [verdict_bound]="held_link backpressure"
)

passed=0
failed=0
missed=0

# Read the listed misses
declare -A listed=()
if [[ -n $misses ]]; then
  if [[ ! -f $misses ]]; then
    echo "FAIL misses list $misses not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  while IFS=$'\t' read -r name reason; do
    [[ -z $name || $name == \#* ]] && continue
    known=0
    for b in "${benches[@]}"; do
      for t in ${tests[$b]}; do
        [[ $name == "$b:$t" ]] && known=1
      done
    done
    if [[ $known -eq 0 ]]; then
      echo "FAIL $name is listed in $misses but names no test"
      failed=$((failed + 1))
      continue
    fi
    listed[$name]=${reason:-no reason given}
  done < "$misses"
fi

# Collect the copy's RTL
mapfile -t rtl < <(cd "$source_root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
if [[ ${#rtl[@]} -eq 0 ]]; then
  echo "FAIL no RTL files read from $source_root/design.json"
  echo "0 passed, $((failed + 4)) failed"
  exit 1
fi
sources=()
for file in "${rtl[@]}"; do
  sources+=("$source_root/$file")
done
models=("$source_root"/rtl/models/*.sv)
sources+=("${models[@]}")
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL missing $file"
    echo "0 passed, $((failed + 4)) failed"
    exit 1
  fi
done

for name in "${benches[@]}"; do
  folder=$build_root/$name
  top=${name}_tb

  # Build the bench against the copy
  echo "== $name: building against $source_root"
  rm -rf "$folder"
  mkdir -p "$folder"
  if [[ ! -f $bench/$top.sv ]] || ! verilator --binary --timing --assert -j 4 \
      --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" -Mdir "$folder/obj" -o "$top" "${sources[@]}" "$bench/$top.sv" \
      > "$folder/build.log" 2>&1; then
    for test in ${tests[$name]}; do
      echo "FAIL $name:$test, build failed (see $folder/build.log)"
      failed=$((failed + 1))
    done
    continue
  fi

  # Run each test
  for test in ${tests[$name]}; do
    log=$folder/$test.log
    echo "== $name:$test: running"
    timeout 120 "$folder/obj/$top" +test="$test" > "$log" 2>&1
    status=$?
    closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    figure=$(grep -m 1 '^FIGURE ' "$log" | cut -d' ' -f2-)
    if [[ -z $closing ]] || grep -q -e '%Error' -e 'Assertion failed' "$log"; then
      outcome=broken
    elif [[ $status -eq 0 ]] && grep -qx 'BENCH PASS' "$log" && [[ $closing == *" 0 failed" ]]; then
      outcome=pass
    elif grep -qx 'BENCH FAIL' "$log"; then
      outcome=fail
    else
      outcome=broken
    fi

    key="$name:$test"
    if [[ $outcome == broken ]]; then
      echo "FAIL $key stopped with status $status and no closing result, see $log"
      grep -m 3 -e '%Error' -e 'Assertion' "$log" | cut -c1-160 | sed 's/^/     /'
      failed=$((failed + 1))
    elif [[ $outcome == pass && -n ${listed[$key]+x} ]]; then
      echo "FAIL $key passes ($figure) and is listed as a miss: ${listed[$key]}"
      failed=$((failed + 1))
    elif [[ $outcome == pass ]]; then
      echo "PASS $key: $figure"
      passed=$((passed + 1))
    elif [[ -n ${listed[$key]+x} ]]; then
      echo "MISS $key: $figure ($closing), listed: ${listed[$key]}"
      grep -m 3 '^ERROR' "$log" | cut -c1-200 | sed 's/^/     /'
      missed=$((missed + 1))
    else
      echo "FAIL $key: $figure ($closing), see $log"
      grep -m 3 '^ERROR' "$log" | cut -c1-200 | sed 's/^/     /'
      failed=$((failed + 1))
    fi
  done
done

echo "$missed listed misses"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
