#!/bin/sh
out=${1:?usage: check.sh OUTDIR [THREADS]}
threads=${2:-4}
limit=300
here=$(dirname "$0")
cases=$here/../../tests/cases

for tool in rumur gcc timeout; do
  command -v $tool > /dev/null || { echo "FAIL model: $tool is not installed"; exit 1; }
done
mkdir -p "$out" || exit 1

# RUNS
# name, model, then the constants that differ from the model's own
RUNS="messages_1lane messages LANES=1 STREAMS=1 FIRSTS=3 SHOWN=2
messages_2lane messages LANES=2 STREAMS=2 FIRSTS=2 SHOWN=2
pipeline_1lane pipeline LANES=1 BATCHES=2 SHOWN=2
pipeline_2lane pipeline LANES=2 BATCHES=2 SHOWN=2"

# $1 name, $2 model file, $3 file of constant lines, rest NAME=VALUE
build() {
  name=$1; model=$2; extra=$3; shift 3
  cp "$model" "$out/$name.m" || return 1
  for pair in "$@"; do
    grep -qE "^\s*${pair%%=*}\s*:" "$out/$name.m" || { echo "FAIL model: ${pair%%=*} is not a constant of $model"; return 1; }
    sed -i -E "s/^(\s*${pair%%=*}\s*:\s*)[^;]*;/\1${pair#*=};/" "$out/$name.m"
  done
  if [ -n "$extra" ]; then
    while read -r key rest; do
      [ -n "$key" ] || continue
      value=$(echo "$rest" | sed -E 's/^:\s*//; s/;.*$//')
      grep -qE "^\s*$key\s*:" "$out/$name.m" || { echo "FAIL model: $key is not a constant of $model"; return 1; }
      sed -i -E "s/^(\s*$key\s*:\s*)[^;]*;/\1$value;/" "$out/$name.m"
    done < "$extra"
  fi
  rumur --threads "$threads" --deadlock-detection stuttering --pack-state off -s 2000000000 \
    --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 \
    || { cat "$out/$name.rumur.log"; echo "FAIL model: rumur could not read $name"; return 1; }
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1 \
    || { tail -5 "$out/$name.gcc.log"; echo "FAIL model: $name does not compile"; return 1; }
}

# $1 name; sets status: 0 no error, 1 error found, 2 time-out or crash
check() {
  start=$(date +%s)
  timeout $limit "$out/$1" > "$out/$1.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' "$out/$1.log")
  if [ $code -eq 124 ]; then
    status=2; verdict="timed out after $limit s"
  elif [ $code -eq 0 ] && grep -q 'No error found' "$out/$1.log"; then
    status=0; verdict="no error"
  elif grep -q 'error(s) found' "$out/$1.log"; then
    status=1; verdict="error: $(grep -A2 'error trace for the error' "$out/$1.log" | sed -n '3p' | sed 's/^\s*//')"
  else
    status=2; verdict="stopped (exit $code)"
  fi
  echo "$1: ${states:-?} states, $seconds s, $verdict"
}

passed=0
failed=0

echo "$RUNS" > "$out/runs.txt"

while read -r name model settings; do
  if build "$name" "$here/$model.m" "" $settings; then
    check "$name"
    [ $status -eq 0 ] && passed=$((passed + 1)) || failed=$((failed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"

# BROKEN CASES
# tests/cases/protocol_MODEL_NAME.const switches a rule off in the first run
# of MODEL. The run must find an error with a line of the .expect file.
for case in "$cases"/protocol_*.const; do
  [ -e "$case" ] || continue
  base=$(basename "$case" .const)
  model=$(echo "$base" | sed -E 's/^protocol_([a-z]+)_.*/\1/')
  settings=$(grep "^${model}_1lane " "$out/runs.txt" | cut -d' ' -f3-)
  if ! build "$base" "$here/$model.m" "$case" $settings; then
    failed=$((failed + 1)); continue
  fi
  check "$base"
  if [ $status -ne 1 ]; then
    echo "$case: expected a counterexample"; failed=$((failed + 1))
  elif grep -qF -f "${case%.const}.expect" "$out/$base.log"; then
    echo "$case fails as expected"; passed=$((passed + 1))
  else
    echo "$case failed for another reason, see $out/$base.log"; failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
test $failed -eq 0
