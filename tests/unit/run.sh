#!/usr/bin/env bash
# Datapath unit testbenches
set -u
cd "$(dirname "$0")/../.."

build_root=build/unit/datapath
mkdir -p "$build_root"
cases=tests/cases
bf16=tests/unit/bf16_reference_pkg.sv
checksum=tests/unit/checksum_reference_pkg.sv
adders="rtl/aru_ext_add.sv rtl/aru_tolerance_add.sv"
checker="$adders rtl/aru_accumulator.sv rtl/aru_tolerance.sv rtl/aru_checksum_tree.sv rtl/aru_checker.sv"

total_passed=0
total_failed=0

# Build one bench; the unroll limit keeps the inlined reference functions small
build() {
  local name=$1
  local top=$2
  shift 2
  echo "== $name: building"
  rm -rf "$build_root/$name"
  if ! verilator --binary --timing --assert -j 2 --unroll-count 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
      --top-module "$top" -Mdir "$build_root/$name" -o "$top" "$@" > "$build_root/$name.build.log" 2>&1; then
    echo "== $name: build failed (see $build_root/$name.build.log)"
    return 1
  fi
}

# Run one built bench and add its closing counts
run() {
  local name=$1
  local build_name=$2
  local top=$3
  shift 3
  echo "== $name: running"
  "$build_root/$build_name/$top" "$@" | tee "$build_root/$name.run.log"
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build_root/$name.run.log" | tail -n 1)
  if [ -z "$closing" ]; then
    echo "== $name: no closing count"
    total_failed=$((total_failed + 1))
    return
  fi
  local failed
  failed=$(echo "$closing" | cut -d' ' -f3)
  if [ "$failed" -ne 0 ]; then
    echo "== $name: $failed failed"
    total_failed=$((total_failed + 1))
  else
    total_passed=$((total_passed + 1))
  fi
}

# Count a bench that did not build as failed
missing() {
  total_failed=$((total_failed + 1))
}

benches=${*:-bf16_add lane_array ext_add checksum_tree accumulator tolerance checker}
for bench in $benches; do
  case $bench in
    bf16_add)
      build bf16_add bf16_add_tb $bf16 rtl/aru_bf16_add.sv tests/unit/bf16_add_tb.sv &&
        run bf16_add bf16_add bf16_add_tb +vectors=$cases/bf16_add.hex || missing ;;
    lane_array)
      build lane_array lane_array_tb $bf16 rtl/aru_bf16_add.sv rtl/aru_lane_array.sv tests/unit/lane_array_tb.sv &&
        run lane_array lane_array lane_array_tb || missing
      build lane_array_half lane_array_tb -GLANES=8 $bf16 rtl/aru_bf16_add.sv rtl/aru_lane_array.sv tests/unit/lane_array_tb.sv &&
        run lane_array_half lane_array_half lane_array_tb || missing ;;
    ext_add)
      build ext_add ext_add_tb $checksum $adders tests/unit/ext_add_tb.sv &&
        run ext_add ext_add ext_add_tb +ext_vectors=$cases/ext_add.hex +tol_vectors=$cases/tol_add.hex || missing ;;
    checksum_tree)
      build checksum_tree checksum_tree_tb $bf16 $checksum rtl/aru_checksum_tree.sv tests/unit/checksum_tree_tb.sv &&
        run checksum_tree checksum_tree checksum_tree_tb +vectors=$cases/beat_checksum.hex || missing ;;
    accumulator)
      build accumulator accumulator_tb $checksum $adders rtl/aru_accumulator.sv tests/unit/accumulator_tb.sv &&
        run accumulator accumulator accumulator_tb || missing ;;
    tolerance)
      build tolerance tolerance_tb $checksum $adders rtl/aru_accumulator.sv rtl/aru_tolerance.sv tests/unit/tolerance_tb.sv &&
        run tolerance tolerance tolerance_tb +vectors=$cases/tol_beat.hex || missing ;;
    checker)
      if build checker checker_tb $bf16 $checksum $checker tests/unit/checker_tb.sv; then
        run checker checker checker_tb +beats=$cases/chunk_beats.hex +results=$cases/chunk_results.hex
        run checker_half checker checker_tb +beats=$cases/chunk_beats.hex +results=$cases/chunk_results.hex +lane_latency=4
      else
        missing
        missing
      fi ;;
    *)
      echo "== $bench: unknown bench"
      missing ;;
  esac
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
