#!/usr/bin/env bash
# Bench test seed sweep with listed misses

set -u -o pipefail

usage() {
  echo "usage: bash tests/bench/seed_sweep.sh TEST SEEDS [MISSES_FILE]" >&2
  echo "  SEEDS is a count N (1 to N), a range A-B or a list A,B,C" >&2
  exit 2
}
[ $# -ge 2 ] && [ $# -le 3 ] || usage
test_name=$1
seed_spec=$2
misses=${3:-}

# Name the misses file from the caller's folder
if [ -n "$misses" ]; then
  [ -r "$misses" ] || { echo "no misses file $misses" >&2; exit 2; }
  misses=$(realpath "$misses")
fi
cd "$(dirname "$0")/../.."

binary=build/bench/obj/kelvin_aru_tb
logs=${SWEEP_LOGS:-build/seeds/$test_name}
jobs=${JOBS:-4}
[ "$jobs" -gt 4 ] && jobs=4

case "$test_name" in
  ''|*[!a-z_]*) echo "bad test name '$test_name'" >&2; exit 2 ;;
esac

# Expand the seeds
seeds=()
if [[ "$seed_spec" =~ ^[0-9]+$ ]]; then
  mapfile -t seeds < <(seq 1 "$seed_spec")
elif [[ "$seed_spec" =~ ^([0-9]+)-([0-9]+)$ ]]; then
  mapfile -t seeds < <(seq "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}")
elif [[ "$seed_spec" =~ ^[0-9]+(,[0-9]+)*$ ]]; then
  mapfile -t seeds < <(echo "$seed_spec" | tr ',' '\n')
else
  echo "bad seed list '$seed_spec'" >&2
  usage
fi
[ "${#seeds[@]}" -gt 0 ] || { echo "no seeds in '$seed_spec'" >&2; exit 2; }

# Read the listed misses of this test
# A line holds a seed, a test and a reason, separated by tabs. Lines that start with # are comments.
declare -A listed
if [ -n "$misses" ]; then
  line_no=0
  while IFS= read -r line || [ -n "$line" ]; do
    line_no=$((line_no + 1))
    [[ -z "$line" || "$line" == \#* ]] && continue
    IFS=$'\t' read -r m_seed m_test m_reason <<< "$line"
    if ! [[ "$m_seed" =~ ^[0-9]+$ ]] || [ -z "${m_test:-}" ] || [ -z "${m_reason:-}" ]; then
      echo "$misses line $line_no: expected a seed, a test and a reason separated by tabs" >&2
      exit 2
    fi
    if [ "$m_test" = "$test_name" ]; then
      if [ -n "${listed[$m_seed]:-}" ]; then
        echo "$misses line $line_no: seed $m_seed of $test_name listed twice" >&2
        exit 2
      fi
      listed[$m_seed]=$m_reason
    fi
  done < "$misses"
fi

# Build the bench through run.sh, whose compiler rebuilds only what changed
mkdir -p "$logs"
rm -f "$logs"/seed_*.log "$logs"/seed_*.status
echo "building the bench with tests/bench/run.sh"
bash tests/bench/run.sh > "$logs/run.log" 2>&1
echo "  run.sh: $(tail -n 1 "$logs/run.log")"
if [ ! -x "$binary" ] || grep -q '^build failed' "$logs/run.log"; then
  echo "the bench did not build, see $logs/run.log"
  exit 2
fi

# Judge one run as tests/bench/run.sh does
run_seed() {
  local seed=$1 log="$logs/seed_$1.log" status last
  timeout 120 "$binary" +test="$test_name" +seed="$seed" +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    echo pass > "$logs/seed_$seed.status"
  else
    echo "fail $status" > "$logs/seed_$seed.status"
  fi
}
export -f run_seed
export binary logs test_name

# Run the seeds in groups of 50
echo "$test_name: ${#seeds[@]} seeds, $jobs at a time"
start=$(date +%s)
for ((first = 0; first < ${#seeds[@]}; first += 50)); do
  printf '%s\n' "${seeds[@]:first:50}" | xargs -P "$jobs" -I{} bash -c 'run_seed {}'
  done_count=$((first + 50 < ${#seeds[@]} ? first + 50 : ${#seeds[@]}))
  echo "  $done_count of ${#seeds[@]} seeds run, $(grep -l '^fail' "$logs"/seed_*.status 2> /dev/null | wc -l) failed"
done

# Report in seed order
failed=0
missed=0
unlisted=0
passed_listed=0
for seed in "${seeds[@]}"; do
  status=$(cat "$logs/seed_$seed.status" 2> /dev/null || echo "fail norun")
  log="$logs/seed_$seed.log"
  if [ "$status" = pass ]; then
    if [ -n "${listed[$seed]:-}" ]; then
      passed_listed=$((passed_listed + 1))
      echo "PASS seed $seed is listed as a miss: ${listed[$seed]}"
    fi
    continue
  fi
  failed=$((failed + 1))
  first_error=$(grep -m 1 -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" | sed 's/^ERROR \[[a-z_]*\] //')
  [ -n "$first_error" ] || first_error="exit ${status#fail }, last line: $(grep -v '^- ' "$log" | tail -n 1)"
  if [ -n "${listed[$seed]:-}" ]; then
    missed=$((missed + 1))
    echo "MISS seed $seed (listed): $first_error"
  else
    unlisted=$((unlisted + 1))
    echo "FAIL seed $seed: $first_error"
  fi
done

# Note listed seeds outside the sweep
for seed in "${!listed[@]}"; do
  if ! printf '%s\n' "${seeds[@]}" | grep -qx "$seed"; then
    echo "NOTE seed $seed is listed as a miss but was not run"
  fi
done

echo "$test_name: ${#seeds[@]} seeds in $(( $(date +%s) - start )) s, $((${#seeds[@]} - failed)) passed," \
     "$failed failed ($missed listed, $unlisted not listed), $passed_listed listed seeds passed; logs in $logs"
[ "$unlisted" -eq 0 ] && [ "$passed_listed" -eq 0 ]
