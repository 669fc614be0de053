#!/usr/bin/env bash
# Halt cause mutants

set -u -o pipefail

source_root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=${MUTANT_DIR:-$source_root/build/mutants}
seeds=${SEEDS:-1}
parallel=${JOBS:-2}
every_bench=${ALL_BENCHES:-0}
chosen=${MUTANTS:-}
top_tests=("+test=halt_cause +seed=5 +then=special +then_seed=4" "+test=inject")

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  exit 1
fi
for file in rtl/aru_sequencer.sv rtl/aru_regfile.sv rtl/aru_verdict.sv rtl/aru_pkg.sv rtl/kelvin_aru.sv \
    tests/unit/run_infra.sh tests/unit/tb_halt_cause.sv tests/unit/tb_apb_crossing.sv tb/kelvin_aru_tb.sv design.json; do
  if [[ ! -f $source_root/$file ]]; then
    echo "missing $source_root/$file"
    exit 1
  fi
done
if ! grep -q 'halt_failed_next' "$source_root/rtl/aru_sequencer.sv"; then
  echo "$source_root holds no halt cause patch"
  exit 1
fi

# Mutants: a name, then one or more edits of a file, an original text and its replacement (\n is a line break)
names=()
edits=()
add_mutant() {
  local name=$1
  shift
  names+=("$name")
  while (( $# >= 3 )); do
    edits+=("$name"$'\x1f'"$1"$'\x1f'"$2"$'\x1f'"$3")
    shift 3
  done
}

sequencer=rtl/aru_sequencer.sv
regfile=rtl/aru_regfile.sv
verdict=rtl/aru_verdict.sv
package=rtl/aru_pkg.sv
top=rtl/kelvin_aru.sv

failed_next="  assign halt_failed_next = restart ? 1'b0 : halted ? halt_failed : halt_failed_request;"
parity_next="  assign halt_parity_next = restart ? 1'b0 : halted ? halt_parity : halt_parity_request;"
cause_reset="    if (rst) begin\n      halt_failed <= 1'b0;\n      halt_parity <= 1'b0;"
failed_status="  assign status_halt_failed    = halt_failed;"
parity_status="  assign status_halt_parity    = halt_parity;"
failed_read="        register_value[STATUS_HALT_FAILED] = status_halt_failed;"
parity_read="        register_value[STATUS_HALT_PARITY] = status_halt_parity;"
failed_term="  assign halt_failed_request = result_valid & result_flagged & result_at_limit;"
parity_term="  assign halt_parity_request = parity_event & parity_at_limit;"
halt_term="  assign halt_request        = halt_failed_request | halt_parity_request;"

# hold term
add_mutant hold_failed_stuck_0 $sequencer "$failed_next" \
  "  assign halt_failed_next = restart ? 1'b0 : halted ? 1'b0 : halt_failed_request;"
add_mutant hold_parity_stuck_0 $sequencer "$parity_next" \
  "  assign halt_parity_next = restart ? 1'b0 : halted ? 1'b0 : halt_parity_request;"
add_mutant hold_failed_stuck_1 $sequencer "$failed_next" \
  "  assign halt_failed_next = restart ? 1'b0 : halted ? 1'b1 : halt_failed_request;"
add_mutant hold_parity_stuck_1 $sequencer "$parity_next" \
  "  assign halt_parity_next = restart ? 1'b0 : halted ? 1'b1 : halt_parity_request;"
add_mutant hold_failed_takes_request $sequencer "$failed_next" \
  "  assign halt_failed_next = restart ? 1'b0 : halted ? halt_failed | halt_failed_request : halt_failed_request;"
add_mutant hold_parity_takes_request $sequencer "$parity_next" \
  "  assign halt_parity_next = restart ? 1'b0 : halted ? halt_parity | halt_parity_request : halt_parity_request;"
add_mutant no_hold_failed $sequencer "$failed_next" \
  "  assign halt_failed_next = restart ? 1'b0 : halt_failed_request;"
add_mutant no_hold_parity $sequencer "$parity_next" \
  "  assign halt_parity_next = restart ? 1'b0 : halt_parity_request;"

# restart
add_mutant restart_ignored_failed $sequencer "$failed_next" \
  "  assign halt_failed_next = halted ? halt_failed : halt_failed_request;"
add_mutant restart_ignored_parity $sequencer "$parity_next" \
  "  assign halt_parity_next = halted ? halt_parity : halt_parity_request;"
add_mutant request_wins_restart_failed $sequencer "$failed_next" \
  "  assign halt_failed_next = halted ? (restart ? 1'b0 : halt_failed) : halt_failed_request;"
add_mutant request_wins_restart_parity $sequencer "$parity_next" \
  "  assign halt_parity_next = halted ? (restart ? 1'b0 : halt_parity) : halt_parity_request;"

# set term and its gating
add_mutant causes_swapped \
  $sequencer "$failed_next" "  assign halt_failed_next = restart ? 1'b0 : halted ? halt_failed : halt_parity_request;" \
  $sequencer "$parity_next" "  assign halt_parity_next = restart ? 1'b0 : halted ? halt_parity : halt_failed_request;"
add_mutant failed_set_while_halted $sequencer "$failed_next" \
  "  assign halt_failed_next = restart ? 1'b0 : halt_failed | halt_failed_request;"
add_mutant parity_set_while_halted $sequencer "$parity_next" \
  "  assign halt_parity_next = restart ? 1'b0 : halt_parity | halt_parity_request;"
add_mutant failed_gated_by_halted_next $sequencer "$failed_next" \
  "  assign halt_failed_next = restart ? 1'b0 : halted_next ? halt_failed : halt_failed_request;"
add_mutant parity_gated_by_halted_next $sequencer "$parity_next" \
  "  assign halt_parity_next = restart ? 1'b0 : halted_next ? halt_parity : halt_parity_request;"
add_mutant failed_set_by_any_halt $sequencer "$failed_next" \
  "  assign halt_failed_next = restart ? 1'b0 : halted ? halt_failed : halt_request;"
add_mutant parity_set_by_any_halt $sequencer "$parity_next" \
  "  assign halt_parity_next = restart ? 1'b0 : halted ? halt_parity : halt_request;"

# resets
add_mutant cause_reset_ignored $sequencer "$cause_reset" \
  "    if (1'b0) begin\n      halt_failed <= 1'b0;\n      halt_parity <= 1'b0;"
add_mutant failed_reset_ignored $sequencer "$cause_reset" \
  "    if (rst) begin\n      halt_failed <= halt_failed;\n      halt_parity <= 1'b0;"
add_mutant parity_kept_in_reset $sequencer "$cause_reset" \
  "    if (rst) begin\n      halt_failed <= 1'b0;\n      halt_parity <= halt_parity_next;"
add_mutant clear_on_apb_reset \
  $sequencer "  input  logic            restart," \
  "  input  logic            restart,\n  input  logic            apb_reset," \
  $sequencer "$cause_reset" "    if (rst || apb_reset) begin\n      halt_failed <= 1'b0;\n      halt_parity <= 1'b0;" \
  $top "    .restart               (restart_pulse)," \
  "    .restart               (restart_pulse),\n    .apb_reset             (bridge_rst),"

# status outputs and the read
add_mutant status_failed_from_parity $sequencer "$failed_status" "  assign status_halt_failed    = halt_parity;"
add_mutant status_parity_stuck_1 $sequencer "$parity_status" "  assign status_halt_parity    = 1'b1;"
add_mutant read_bits_swapped \
  $regfile "$failed_read" "        register_value[STATUS_HALT_FAILED] = status_halt_parity;" \
  $regfile "$parity_read" "        register_value[STATUS_HALT_PARITY] = status_halt_failed;"
add_mutant read_failed_stuck_0 $regfile "$failed_read" "        register_value[STATUS_HALT_FAILED] = 1'b0;"
add_mutant read_failed_stuck_1 $regfile "$failed_read" "        register_value[STATUS_HALT_FAILED] = 1'b1;"
add_mutant read_parity_stuck_0 $regfile "$parity_read" "        register_value[STATUS_HALT_PARITY] = 1'b0;"
add_mutant read_parity_stuck_1 $regfile "$parity_read" "        register_value[STATUS_HALT_PARITY] = 1'b1;"
add_mutant read_failed_from_halted $regfile "$failed_read" "        register_value[STATUS_HALT_FAILED] = status_halted;"
add_mutant field_bits_swapped \
  $package "  localparam int STATUS_HALT_FAILED = 5;" "  localparam int STATUS_HALT_FAILED = 6;" \
  $package "  localparam int STATUS_HALT_PARITY = 6;" "  localparam int STATUS_HALT_PARITY = 5;"
add_mutant failed_field_at_bit_7 $package "  localparam int STATUS_HALT_FAILED = 5;" "  localparam int STATUS_HALT_FAILED = 7;"

# verdict terms
add_mutant terms_swapped \
  $verdict "$failed_term" "  assign halt_failed_request = parity_event & parity_at_limit;" \
  $verdict "$parity_term" "  assign halt_parity_request = result_valid & result_flagged & result_at_limit;"
add_mutant failed_term_without_limit $verdict "$failed_term" \
  "  assign halt_failed_request = result_valid & result_flagged;"
add_mutant parity_term_without_limit $verdict "$parity_term" "  assign halt_parity_request = parity_event;"
add_mutant halt_from_failed_term_only $verdict "$halt_term" "  assign halt_request        = halt_failed_request;"
add_mutant failed_term_stuck_0 $verdict "$failed_term" "  assign halt_failed_request = 1'b0;"

# Keep the mutants named in MUTANTS, if it is set
if [[ -n $chosen ]]; then
  kept=()
  for name in "${names[@]}"; do
    [[ " $chosen " == *" $name "* ]] && kept+=("$name")
  done
  if (( ${#kept[@]} == 0 )); then
    echo "no mutant named in MUTANTS"
    exit 1
  fi
  names=("${kept[@]}")
fi

# Copy the tree and apply one mutant's edits (the tree "none" stays unchanged)
make_tree() {
  local name=$1
  local tree=$work/$name
  local entry
  local fields
  rm -rf "$tree"
  mkdir -p "$tree/tests" "$tree/build"
  cp -r "$source_root/rtl" "$source_root/tb" "$source_root/design.json" "$tree/"
  cp -r "$source_root/tests/unit" "$source_root/tests/bench" "$tree/tests/"
  [[ $name == none ]] && return 0
  for entry in "${edits[@]}"; do
    IFS=$'\x1f' read -r -d '' -a fields < <(printf '%s\0' "$entry")
    [[ ${fields[0]} == "$name" ]] || continue
    python3 - "$tree/${fields[1]}" "${fields[2]}" "${fields[3]}" << 'EOF' || return 1
import sys

target, original, replacement = sys.argv[1:]
original = original.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
text = open(target).read()
found = text.count(original)
if found != 1:
    print(f"mutant text found {found} times in {target}")
    sys.exit(1)
open(target, "w").write(text.replace(original, replacement))
EOF
  done
}

# Run the unit benches of the halt cause and the register read
# The C++ is compiled at -O0: the benches run for seconds, so compiling dominates.
run_unit() {
  local name=$1
  local tree=$work/$name
  local log=$work/$name.unit.log
  local failing
  MAKEFLAGS="OPT_FAST=-O0 OPT_GLOBAL=-O0" BENCHES="halt_cause apb_crossing" SEEDS=$seeds \
    bash "$tree/tests/unit/run_infra.sh" > "$log" 2>&1
  if grep -q '^FAIL build' "$log"; then
    echo "build failed, see $log" > "$work/$name.unit"
    return
  fi
  failing=$(grep -E '^FAIL ' "$log" | grep -v -e '^FAIL lint' -e '^FAIL build' |
    sed -E 's/^FAIL (tb_)?([a-z_]+).*/\2/' | sort -u | paste -sd ' ')
  if [[ -n $failing ]]; then
    echo "killed by $failing" > "$work/$name.unit"
    return
  fi
  if ! grep -q '^[1-9][0-9]* passed, 0 failed$' "$log" || grep -q '^FAIL lint' "$log"; then
    echo "unit benches unclear, see $log" > "$work/$name.unit"
    return
  fi
  echo "passed unit benches" > "$work/$name.unit"
}

# Build the top-level bench and run its halt cause and injection tests, at -O0 as above
run_top() {
  local name=$1
  local tree=$work/$name
  local log
  local sources
  local killers=()
  (
    cd "$tree" || exit 1
    mkdir -p build/bench
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    MAKEFLAGS="OPT_FAST=-O0 OPT_GLOBAL=-O0" verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
      -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module kelvin_aru_tb -Mdir build/bench/obj -o kelvin_aru_tb \
      "${sources[@]}" rtl/models/*.sv tb/aru_ref_pkg.sv tb/kelvin_aru_tb.sv > build/top.build.log 2>&1
  ) || {
    echo "top-level build failed, see $tree/build/top.build.log" > "$work/$name.top"
    return
  }
  for args in "${top_tests[@]}"; do
    log=$work/$name.top.$(echo "$args" | sed 's/^+//; s/ +/,/g; s/=/-/g').log
    # shellcheck disable=SC2086
    timeout 120 "$tree/build/bench/obj/kelvin_aru_tb" $args +period_ns=1 > "$log" 2>&1
    if ! [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      killers+=("${args%% *}")
    fi
  done
  if (( ${#killers[@]} > 0 )); then
    echo "killed by ${killers[*]}" > "$work/$name.top"
  else
    echo "passed ${top_tests[*]}" > "$work/$name.top"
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
if ! make_tree none; then
  echo "cannot copy the source tree"
  exit 1
fi
for name in "${names[@]}"; do
  if ! make_tree "$name"; then
    echo "cannot apply mutant $name"
    exit 1
  fi
done

# Run the unit benches on all trees
run_all run_unit none "${names[@]}"

# Run the top-level tests on the unmutated copy and on the mutants that the unit benches missed
# (on every mutant with ALL_BENCHES=1)
top_trees=(none)
for name in "${names[@]}"; do
  if [[ $every_bench == 1 || $(cat "$work/$name.unit" 2>/dev/null) == "passed unit benches" ]]; then
    top_trees+=("$name")
  fi
done
run_all run_top "${top_trees[@]}"

# Report one line per mutant
status=0
unit_none=$(cat "$work/none.unit" 2>/dev/null || echo "no result")
top_none=$(cat "$work/none.top" 2>/dev/null || echo "no result")
echo "unmutated copy: $unit_none; $top_none"
if [[ $unit_none != passed* || $top_none != passed* ]]; then
  echo "the unmutated copy does not pass"
  status=1
fi
killed=0
for name in "${names[@]}"; do
  unit=$(cat "$work/$name.unit" 2>/dev/null || echo "no result")
  top_result=$(cat "$work/$name.top" 2>/dev/null || echo "not run")
  if [[ $unit == killed* || $top_result == killed* ]]; then
    killed=$((killed + 1))
    printf '%-30s %-40s %s\n' "$name" "${unit#killed by }" "${top_result#killed by }"
  elif [[ $unit == passed* && $top_result == passed* ]]; then
    printf '%-30s SURVIVED\n' "$name"
    status=1
  else
    printf '%-30s ERROR (%s; %s)\n' "$name" "$unit" "$top_result"
    status=1
  fi
done
echo "$killed of ${#names[@]} mutants killed"
exit $status
