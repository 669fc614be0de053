#!/usr/bin/env bash
# Verdict latency mutants

set -u -o pipefail

source_root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=${MUTANT_DIR:-$source_root/build/mutants}
parallel=${JOBS:-2}
chosen=${MUTANTS:-}
survivors=${SURVIVORS:-}
eco=$(cd "$(dirname "$0")" && pwd)
unit_lanes=${MUTANT_UNIT_LANES:-16}

if ! command -v verilator > /dev/null; then
  echo "verilator not found"
  exit 1
fi
for file in rtl/aru_sequencer.sv rtl/aru_up_input.sv rtl/kelvin_aru.sv tb/kelvin_aru_tb.sv design.json; do
  if [[ ! -f $source_root/$file ]]; then
    echo "missing $source_root/$file"
    exit 1
  fi
done
if ! grep -q 'replay_hold' "$source_root/rtl/aru_sequencer.sv"; then
  echo "$source_root holds no verdict latency patch"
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
up_input=rtl/aru_up_input.sv

up_idle="  assign up_last_ok_if_idle = up_context_open ? (4'(credit_count) > up_ahead) : (4'(credit_count) > 4'(LOCAL_LEAD + 1));"
up_fire="                                            : (4'(credit_count) > 4'(up_ahead + 4'd1));"
up_fire_single="  assign up_last_ok_if_fire = up_final_beat ? (4'(credit_count) > 4'(LOCAL_LEAD + 1))"
up_ahead="  assign up_ahead           = 4'(up_partner - local_admitted);"
last_idle="  assign last_if_idle = context_valid ? final_beat : (offer_final_beat == 7'd0);"
last_fire="  assign last_if_fire = final_beat ? (offer_final_beat == 7'd0) : (7'(beat + 7'd1) == context_final_beat);"
ready_idle="                           & (~last_if_idle | last_ok_if_idle);"
ready_fire="                           & (~last_if_fire | last_ok_if_fire);"
dma_idle="  assign dma_last_if_idle = dma_active_next ? (next_beat_final & dma_tag_origin) : ((chunk_size == 8'd1) & next_open_origin);"
dma_fire_two="      dma_last_if_fire = (chunk_size == 8'd1) | ((chunk_size == 8'd2) & next_open_origin);"
dma_fire_plain="      dma_last_if_fire = final_if_staged & dma_tag_origin;"
dma_fire_staged="      dma_last_if_fire = (7'(dma_beat + 7'd2) == dma_final_beat) & dma_tag_origin;"
next_origin="  assign next_open_origin = open_now ? (following_step >= ring_size) : open_origin;"
queued="  assign local_queued        = 3'(local_received - local_admitted) + 3'(dma_stage_valid);"
entries="  assign entries_free        = credit_count + CREDIT_WIDTH'(left_valid) + CREDIT_WIDTH'(out_pop);"
ok_idle="  assign dma_last_ok_if_idle = up_chunks_taken & ~up_queue_push & (CREDIT_WIDTH'(local_queued) < entries_free)"
ok_fire="  assign dma_last_ok_if_fire = up_chunks_taken & ~up_queue_push & (CREDIT_WIDTH'(local_queued) + 1'b1 < entries_free)"
ok_fire_single="                             & (~HALF_BEATS | (local_queued <= 3'd1)) & (dma_active_next | (chunk_size != 8'd1));"
permit="                             & (~dma_ready_now | ~dma_last_if_fire | dma_last_ok_if_fire);"
taken="  assign up_chunks_taken  = ~up_context_open & (up_queue_count == 2'd0);"
head_taken="  assign head_chunk_taken = local_head_origin ? ~dma_active : up_chunks_taken;"
hold="  assign replay_hold      = local_head_valid & head_chunk_taken;"
allowed="  assign normal_allowed = ~replay_busy & ~second_half & (midchunk | ~replay_waiting | replay_hold);"
start_hold="                      & ~staging_write_pending & ~up_ready_now & ~replay_hold;"

# upstream entry count
add_mutant up_idle_unchecked $sequencer "$up_idle" "  assign up_last_ok_if_idle = 1'b1;"
add_mutant up_idle_one_short $sequencer "$up_idle" \
  "  assign up_last_ok_if_idle = up_context_open ? (4'(credit_count) >= up_ahead) : (4'(credit_count) > 4'(LOCAL_LEAD + 1));"
add_mutant up_fire_unchecked $sequencer "$up_fire" "                                            : 1'b1;"
add_mutant up_fire_one_short $sequencer "$up_fire" "                                            : (4'(credit_count) > up_ahead);"
add_mutant up_single_one_short $sequencer "$up_fire_single" "  assign up_last_ok_if_fire = up_final_beat ? (4'(credit_count) > 4'(LOCAL_LEAD))"
add_mutant up_ahead_from_received $sequencer "$up_ahead" "  assign up_ahead           = 4'(up_partner - local_received);"

# upstream last beat
add_mutant last_idle_never $up_input "$last_idle" "  assign last_if_idle = 1'b0;"
add_mutant last_idle_no_single $up_input "$last_idle" "  assign last_if_idle = context_valid ? final_beat : 1'b0;"
add_mutant last_fire_never $up_input "$last_fire" "  assign last_if_fire = 1'b0;"
add_mutant last_fire_same_beat $up_input "$last_fire" \
  "  assign last_if_fire = final_beat ? (offer_final_beat == 7'd0) : (beat == context_final_beat);"
add_mutant ready_idle_ungated $up_input "$ready_idle" "                           ;"
add_mutant ready_fire_ungated $up_input "$ready_fire" "                           ;"

# step-0 last beat
add_mutant dma_idle_never $sequencer "$dma_idle" "  assign dma_last_if_idle = 1'b0;"
add_mutant dma_idle_any_origin $sequencer "$dma_idle" \
  "  assign dma_last_if_idle = dma_active_next ? next_beat_final : ((chunk_size == 8'd1) & next_open_origin);"
add_mutant dma_fire_two_never $sequencer "$dma_fire_two" "      dma_last_if_fire = (chunk_size == 8'd1);"
add_mutant dma_fire_plain_never $sequencer "$dma_fire_plain" "      dma_last_if_fire = 1'b0;"
add_mutant dma_fire_staged_one_late $sequencer "$dma_fire_staged" \
  "      dma_last_if_fire = (7'(dma_beat + 7'd1) == dma_final_beat) & dma_tag_origin;"
add_mutant next_origin_stale $sequencer "$next_origin" "  assign next_open_origin = open_origin;"
add_mutant queued_without_stage $sequencer "$queued" "  assign local_queued        = 3'(local_received - local_admitted);"
add_mutant entries_without_return $sequencer "$entries" "  assign entries_free        = credit_count + CREDIT_WIDTH'(out_pop);"
add_mutant entries_without_transfer $sequencer "$entries" "  assign entries_free        = credit_count + CREDIT_WIDTH'(left_valid);"
add_mutant ok_idle_one_short $sequencer "$ok_idle" \
  "  assign dma_last_ok_if_idle = up_chunks_taken & ~up_queue_push & (CREDIT_WIDTH'(local_queued) <= entries_free)"
add_mutant ok_idle_other_port $sequencer "$ok_idle" \
  "  assign dma_last_ok_if_idle = ~up_queue_push & (CREDIT_WIDTH'(local_queued) < entries_free)"
add_mutant ok_idle_opening $sequencer "$ok_idle" \
  "  assign dma_last_ok_if_idle = up_chunks_taken & (CREDIT_WIDTH'(local_queued) < entries_free)"
add_mutant ok_fire_one_short $sequencer "$ok_fire" \
  "  assign dma_last_ok_if_fire = up_chunks_taken & ~up_queue_push & (CREDIT_WIDTH'(local_queued) < entries_free)"
add_mutant ok_fire_single_open $sequencer "$ok_fire_single" \
  "                             & (~HALF_BEATS | (local_queued <= 3'd1));"
add_mutant permit_fire_ignored $sequencer "$permit" "                             ;"

# replay order
add_mutant taken_open_context $sequencer "$taken" "  assign up_chunks_taken  = (up_queue_count == 2'd0);"
add_mutant taken_queued_chunk $sequencer "$taken" "  assign up_chunks_taken  = ~up_context_open;"
add_mutant head_taken_origin_inverted $sequencer "$head_taken" \
  "  assign head_chunk_taken = local_head_origin ? dma_active : up_chunks_taken;"
add_mutant hold_never $sequencer "$hold" "  assign replay_hold      = 1'b0;"
add_mutant hold_without_head $sequencer "$hold" "  assign replay_hold      = head_chunk_taken;"
add_mutant admit_without_hold $sequencer "$allowed" \
  "  assign normal_allowed = ~replay_busy & ~second_half & (midchunk | ~replay_waiting);"
add_mutant replay_without_hold $sequencer "$start_hold" "                      & ~staging_write_pending & ~up_ready_now;"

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

# Build the top-level bench and run every run of the copy's design.json
# The C++ is compiled at -O0: the runs take seconds, so compiling dominates.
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
  mapfile -t top_tests < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$tree/design.json")
  for args in "${top_tests[@]}"; do
    log=$work/$name.top.$(echo "$args" | sed 's/^+//; s/ +/,/g; s/=/-/g').log
    # shellcheck disable=SC2086
    timeout 120 "$tree/build/bench/obj/kelvin_aru_tb" $args +period_ns=1 > "$log" 2>&1
    if ! [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      killers+=("$(echo "$args" | sed 's/^+//; s/ +/,/g')")
    fi
  done
  if (( ${#killers[@]} > 0 )); then
    echo "killed by ${killers[*]}" > "$work/$name.top"
  else
    echo "passed ${#top_tests[@]} runs" > "$work/$name.top"
  fi
}

# Run the admission unit bench of the sequencer and its input ports
run_unit() {
  local name=$1
  local tree=$work/$name
  local log=$work/$name.unit.log
  local failing
  UNIT_LANES=$unit_lanes bash "$eco/unit/run.sh" "$tree" "$tree/build/unit" > "$log" 2>&1
  failing=$(grep -E '^FAIL ' "$log" | cut -d' ' -f2,3 | tr ' ' ':' | tr '\n' ' ')
  if [[ -n $failing ]]; then
    echo "killed by unit ${failing% }" > "$work/$name.unit"
  elif grep -qE '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "passed $(grep -cE '^PASS ' "$log") unit tests" > "$work/$name.unit"
  else
    echo "unit bench did not run, see $log" > "$work/$name.unit"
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

# Run the top-level tests and the unit bench on the unmutated copy and every mutant
run_all run_top none "${names[@]}"
run_all run_unit none "${names[@]}"

# Report one line per mutant
status=0
top_none=$(cat "$work/none.top" 2>/dev/null || echo "no result")
unit_none=$(cat "$work/none.unit" 2>/dev/null || echo "no result")
echo "unmutated copy: $top_none; $unit_none"
if [[ $top_none != passed* || $unit_none != passed* ]]; then
  echo "the unmutated copy does not pass"
  status=1
fi
# A survivor named in SURVIVORS (a name, a tab, the reason) is a known one: it is printed with its
# reason, and the run fails if it is killed, so that the list stays true. A reason that starts with
# "proved" names an equivalence proof, which is run again here and must hold.
killed=0
listed=0
proved=()
for name in "${names[@]}"; do
  top_result=$(cat "$work/$name.top" 2>/dev/null || echo "not run")
  unit_result=$(cat "$work/$name.unit" 2>/dev/null || echo "not run")
  reason=$( [[ -n $survivors ]] && awk -F'\t' -v n="$name" '$1 == n {print $2}' "$survivors" )
  killers=()
  [[ $top_result == killed* ]] && killers+=("${top_result#killed by }")
  [[ $unit_result == killed* ]] && killers+=("${unit_result#killed by }")
  if (( ${#killers[@]} > 0 )) && [[ -n $reason ]]; then
    printf '%-34s killed (%s), but listed as a survivor in %s\n' "$name" "${killers[*]}" "$survivors"
    status=1
  elif (( ${#killers[@]} > 0 )); then
    killed=$((killed + 1))
    printf '%-34s %s\n' "$name" "${killers[*]}"
  elif [[ $top_result == passed* && $unit_result == passed* && $reason == proved* ]]; then
    listed=$((listed + 1))
    proved+=("$name")
    printf '%-34s SURVIVED, listed: %s\n' "$name" "$reason"
  elif [[ $top_result == passed* && $unit_result == passed* && -n $reason ]]; then
    listed=$((listed + 1))
    printf '%-34s SURVIVED, listed: %s\n' "$name" "$reason"
  elif [[ $top_result == passed* && $unit_result == passed* ]]; then
    printf '%-34s SURVIVED\n' "$name"
    status=1
  else
    printf '%-34s ERROR (%s; %s)\n' "$name" "$top_result" "$unit_result"
    status=1
  fi
done
echo "$killed of ${#names[@]} mutants killed, $listed listed survivors"

# Prove the survivors listed as equivalent again
if (( ${#proved[@]} > 0 )); then
  if PROOF_DIR=$work/proofs bash "$eco/prove_mutants.sh" "$source_root" "$work" "${proved[@]}"; then
    echo "${#proved[@]} listed survivors proved equivalent"
  else
    echo "a survivor listed as proved is not proved equivalent"
    status=1
  fi
fi
exit $status
