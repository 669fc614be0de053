#!/usr/bin/env bash
# Counter clear mutants

set -u -o pipefail

source_root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=${MUTANT_DIR:-$source_root/build/mutants}
seeds=${SEEDS:-1}
parallel=${JOBS:-2}
regfile=rtl/aru_regfile.sv

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  exit 1
fi
for file in "$regfile" tests/unit/run_infra.sh tests/unit/tb_apb_crossing.sv tests/bench/run.sh design.json; do
  if [[ ! -f $source_root/$file ]]; then
    echo "missing $source_root/$file"
    exit 1
  fi
done

# Mutants of the clear branch: name, original text, replacement (\n is a line break)
names=()
originals=()
replacements=()
add_mutant() {
  names+=("$1")
  originals+=("$2")
  replacements+=("$3")
}

reset_line="      if (reset) begin\n        counter[i] <= '0;"
clear_line="      end else if (counter_clear[i]) begin"
load_line="        counter[i] <= 32'(counter_increment[i]);"

add_mutant reset_stuck_0 "$reset_line" "      if (1'b0) begin\n        counter[i] <= '0;"
add_mutant reset_stuck_1 "$reset_line" "      if (1'b1) begin\n        counter[i] <= '0;"
add_mutant reset_inverted "$reset_line" "      if (!reset) begin\n        counter[i] <= '0;"
add_mutant clear_stuck_0 "$clear_line" "      end else if (1'b0) begin"
add_mutant clear_stuck_1 "$clear_line" "      end else if (1'b1) begin"
add_mutant clear_inverted "$clear_line" "      end else if (!counter_clear[i]) begin"
add_mutant load_stuck_0 "$load_line" "        counter[i] <= 32'(1'b0);"
add_mutant load_stuck_1 "$load_line" "        counter[i] <= 32'(1'b1);"
add_mutant load_inverted "$load_line" "        counter[i] <= 32'(!counter_increment[i]);"
add_mutant load_old_plus_one "$load_line" "        counter[i] <= counter[i] + 32'd1;"
add_mutant load_next_counter "$load_line" "        counter[i] <= 32'(counter_increment[(i + 1) % COUNTERS]);"
add_mutant clear_before_reset \
  "$reset_line\n$clear_line\n$load_line" \
  "      if (counter_clear[i]) begin\n$load_line\n      end else if (reset) begin\n        counter[i] <= '0;"
add_mutant reset_loads_increment \
  "$reset_line\n$clear_line" \
  "      if (1'b0) begin\n        counter[i] <= '0;\n      end else if (reset || counter_clear[i]) begin"

# Copy the tree and apply one mutant (the tree "none" stays unchanged)
make_tree() {
  local name=$1
  local original=$2
  local replacement=$3
  local tree=$work/$name
  rm -rf "$tree"
  mkdir -p "$tree/tests" "$tree/build"
  cp -r "$source_root/rtl" "$source_root/tb" "$source_root/design.json" "$tree/"
  cp -r "$source_root/tests/unit" "$source_root/tests/bench" "$tree/tests/"
  [[ $name == none ]] && return 0
  python3 - "$source_root/$regfile" "$tree/$regfile" "$original" "$replacement" << 'EOF'
import sys

source, target, original, replacement = sys.argv[1:]
original = original.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
text = open(source).read()
found = text.count(original)
if found != 1:
    print(f"mutant text found {found} times in {source}")
    sys.exit(1)
open(target, "w").write(text.replace(original, replacement))
EOF
}

# Run the unit bench
# The C++ is compiled at -O0: the bench runs for seconds, so compiling dominates.
run_unit() {
  local name=$1
  local tree=$work/$name
  local result=$work/$name.result
  local log=$work/$name.unit.log
  local failing
  MAKEFLAGS="OPT_FAST=-O0 OPT_GLOBAL=-O0" BENCHES=apb_crossing SEEDS=$seeds \
    bash "$tree/tests/unit/run_infra.sh" > "$log" 2>&1
  if grep -q '^FAIL build' "$log"; then
    echo "build failed, see $log" > "$result"
    return
  fi
  failing=$(grep -E '^FAIL ' "$log" | grep -v -e '^FAIL lint' -e '^FAIL build' | sed -E 's/^FAIL (tb_)?([a-z_]+).*/\2/' |
    sort -u | paste -sd ' ')
  if [[ -n $failing ]]; then
    echo "killed by unit bench: $failing" > "$result"
    return
  fi
  if ! grep -q '^[1-9][0-9]* passed, 0 failed$' "$log" || grep -q '^FAIL lint' "$log"; then
    echo "unit bench unclear, see $log" > "$result"
    return
  fi
  echo "passed unit bench" > "$result"
}

# Build the top-level bench and run +test=apb
run_top() {
  local name=$1
  local tree=$work/$name
  local result=$work/$name.result
  local log=$work/$name.top.log
  local sources
  (
    cd "$tree" || exit 1
    mkdir -p build/bench
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module kelvin_aru_tb -Mdir build/bench/obj -o kelvin_aru_tb \
      "${sources[@]}" rtl/models/*.sv tb/aru_ref_pkg.sv tb/kelvin_aru_tb.sv > build/top.build.log 2>&1
  ) || {
    echo "top-level build failed, see $tree/build/top.build.log" > "$result"
    return
  }
  timeout 120 "$tree/build/bench/obj/kelvin_aru_tb" +test=apb +period_ns=1 > "$log" 2>&1
  if [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "passed unit bench and +test=apb" > "$result"
  else
    echo "killed by +test=apb" > "$result"
  fi
}

# Run one step for every tree, a few at a time
run_all() {
  local step=$1
  shift
  for name in "$@"; do
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n
    done
    echo "== $name: $step"
    "$step" "$name" &
  done
  wait
}

# Copy the trees
rm -rf "$work"
mkdir -p "$work"
echo "source tree $source_root, ${#names[@]} mutants, scratch $work"
if ! make_tree none "" ""; then
  echo "cannot copy the source tree"
  exit 1
fi
for index in "${!names[@]}"; do
  if ! make_tree "${names[$index]}" "${originals[$index]}" "${replacements[$index]}"; then
    echo "cannot apply mutant ${names[$index]}"
    exit 1
  fi
done

# Run the unit bench on all trees
run_all run_unit none "${names[@]}"

# Run +test=apb on the mutants that the unit bench missed, and on the unmutated copy
survivors=()
for name in "${names[@]}"; do
  if [[ $(cat "$work/$name.result" 2>/dev/null) == "passed unit bench" ]]; then
    survivors+=("$name")
  fi
done
if (( ${#survivors[@]} > 0 )) && [[ $(cat "$work/none.result" 2>/dev/null) == "passed unit bench" ]]; then
  run_all run_top none "${survivors[@]}"
fi

# Report one line per mutant
status=0
unmutated=$(cat "$work/none.result" 2>/dev/null || echo "no result")
echo "unmutated copy: $unmutated"
if [[ $unmutated != passed* ]]; then
  echo "the unmutated copy does not pass"
  status=1
fi
for name in "${names[@]}"; do
  result=$(cat "$work/$name.result" 2>/dev/null || echo "no result")
  case $result in
    killed*) printf '%-24s killed by %s\n' "$name" "${result#killed by }" ;;
    passed*) printf '%-24s SURVIVED (%s)\n' "$name" "$result"; status=1 ;;
    *) printf '%-24s ERROR (%s)\n' "$name" "$result"; status=1 ;;
  esac
done
killed=$(grep -l '^killed' "$work"/*.result 2>/dev/null | wc -l)
echo "$killed of ${#names[@]} mutants killed"
exit $status
