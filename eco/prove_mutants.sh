#!/usr/bin/env bash
# Equivalence proofs of latency mutants

set -u -o pipefail

source_root=$(cd "${1:?usage: prove_mutants.sh SOURCE_ROOT MUTANT_ROOT NAME...}" && pwd)
mutant_root=$(cd "${2:?usage: prove_mutants.sh SOURCE_ROOT MUTANT_ROOT NAME...}" && pwd)
shift 2
names=("$@")
eco=$(cd "$(dirname "$0")" && pwd)
work=${PROOF_DIR:-$mutant_root/proofs}
lanes_list=${PROOF_LANES:-16 8}
limit=${PROOF_TIMEOUT:-1200}
expect=${EXPECT:-equivalent}

for program in yosys sby yosys-abc python3; do
  if ! command -v "$program" > /dev/null; then
    echo "$program not found"
    exit 1
  fi
done
if (( ${#names[@]} == 0 )); then
  echo "no mutant named"
  exit 1
fi

# Read one copy of the pair, flattened, as a module of its own name
read_copy() {
  local rtl=$1
  local name=$2
  local lanes=$3
  cat << SCRIPT
read_slang --top admission_pair -G LANES=$lanes $rtl/aru_sequencer.sv $rtl/aru_up_input.sv $eco/unit/formal_clock_gate.sv $eco/unit/admission_pair.sv
hierarchy -top admission_pair
proc
flatten
chformal -remove
opt_clean
rename admission_pair $name
design -stash $name
SCRIPT
}

# Prove one mutant at one lane count
prove() {
  local name=$1
  local lanes=$2
  local folder=$work/${name}_$lanes
  local gate=$mutant_root/$name/rtl
  rm -rf "$folder"
  mkdir -p "$folder"
  if [[ ! -f $gate/aru_sequencer.sv ]]; then
    echo "ERROR (no mutant tree $gate)" > "$folder/result"
    return
  fi
  {
    read_copy "$source_root/rtl" gold "$lanes"
    read_copy "$gate" gate "$lanes"
    cat << SCRIPT
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
write_rtlil $folder/miter.il
SCRIPT
  } > "$folder/miter.ys"
  if ! yosys -q -l "$folder/miter.log" "$folder/miter.ys" > /dev/null 2>&1; then
    echo "ERROR (miter build failed, see $folder/miter.log)" > "$folder/result"
    return
  fi
  if ! python3 "$eco/unit/pair_init.py" "$folder/miter.il" "$folder/pair.il" > "$folder/pair_init.log" 2>&1; then
    echo "ERROR (see $folder/pair_init.log)" > "$folder/result"
    return
  fi
  cat > "$folder/pair.sby" << SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil pair.il
prep -top miter

[files]
$folder/pair.il
SBY
  (cd "$folder" && timeout "$limit" sby -f pair.sby > sby.log 2>&1)
  if grep -q 'DONE (PASS' "$folder/sby.log"; then
    echo "equivalent" > "$folder/result"
  elif grep -q 'DONE (ERROR' "$folder/sby.log"; then
    echo "ERROR (see $folder/sby.log)" > "$folder/result"
  elif grep -q 'DONE (FAIL' "$folder/sby.log"; then
    echo "different ($(grep -o 'at  *step [0-9]*' "$folder/sby.log" | head -n 1 | tr -s ' '))" > "$folder/result"
  else
    echo "undecided (no result within ${limit} s, see $folder/sby.log)" > "$folder/result"
  fi
}

mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "proving ${names[*]} against $source_root at LANES $lanes_list, expecting $expect"
for name in "${names[@]}"; do
  for lanes in $lanes_list; do
    while (( $(jobs -rp | wc -l) >= 4 )); do
      wait -n
    done
    prove "$name" "$lanes" &
  done
done
wait

status=0
for name in "${names[@]}"; do
  for lanes in $lanes_list; do
    result=$(cat "$work/${name}_$lanes/result" 2>/dev/null || echo "ERROR (no result)")
    printf '%-28s LANES=%-3s %s\n' "$name" "$lanes" "$result"
    [[ $result == "$expect"* ]] || status=1
  done
done
exit $status
