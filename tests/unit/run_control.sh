#!/usr/bin/env bash
# Top-level smoke testbench at both lane counts
set -u
cd "$(dirname "$0")/../.."

build_root=build/unit/control
mkdir -p "$build_root"

sources=(tests/unit/bf16_reference_pkg.sv rtl/aru_pkg.sv)
for file in rtl/*.sv rtl/models/*.sv; do
  [ "$file" = rtl/aru_pkg.sv ] || sources+=("$file")
done
sources+=(tests/unit/top_smoke_tb.sv)

total_passed=0
total_failed=0

# Build and run the bench at one lane count, then add its closing counts
run_smoke() {
  local lanes=$1
  local folder=$build_root/smoke_$lanes
  echo "== smoke LANES=$lanes: building"
  rm -rf "$folder"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES="$lanes" \
      --top-module top_smoke_tb -Mdir "$folder" -o smoke "${sources[@]}" > "$folder.build.log" 2>&1; then
    echo "== smoke LANES=$lanes: build failed (see $folder.build.log)"
    total_failed=$((total_failed + 1))
    return
  fi
  echo "== smoke LANES=$lanes: running"
  timeout 300 "$folder/smoke" | tee "$folder.run.log" | grep -v '^event '
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder.run.log" | tail -n 1)
  if [ -z "$closing" ]; then
    echo "== smoke LANES=$lanes: no closing count"
    total_failed=$((total_failed + 1))
    return
  fi
  local passed failed
  passed=$(echo "$closing" | cut -d' ' -f1)
  failed=$(echo "$closing" | cut -d' ' -f3)
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
}

run_smoke 16
run_smoke 8

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
