#!/usr/bin/env bash
# Protocol model run

set -u

model=$1
run=$2
expect=$3
shift 3

source_dir=$(dirname "$0")
out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-3}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# Set the constants of this run
cp "$source_dir/$model.m" "$out/$run.m"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name : .*;" "$out/$run.m"; then
    echo "model $run: no constant $name in $model.m"
    exit 1
  fi
  sed -i "s|^  $name : .*;|  $name : $value;|" "$out/$run.m"
done

# Generate and compile the checker
echo "model $run: $model.m $* (expect $expect)"
if ! rumur --threads "$threads" --deadlock-detection stuck \
     --output "$out/$run.c" "$out/$run.m" > "$out/$run.gen.log" 2>&1; then
  cat "$out/$run.gen.log"
  echo "model $run: FAIL (rumur could not generate the checker)"
  exit 1
fi
if ! gcc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread > "$out/$run.cc.log" 2>&1; then
  cat "$out/$run.cc.log"
  echo "model $run: FAIL (checker did not compile)"
  exit 1
fi

# Run the checker
start=$(date +%s)
timeout "$limit" "$out/$run" > "$out/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$run.log" | tail -1)
trace=$(grep -A2 'error trace for the error' "$out/$run.log" | sed -n 3p | sed 's/^[[:space:]]*//')
missed=$(grep -o 'cover "[^"]*" not hit' "$out/$run.log" | head -1)

# Judge the result; a timeout or a crash never counts as a pass
if [ "$status" -eq 124 ]; then
  echo "model $run: FAIL (no result within $limit s)"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$run.log"; then
    echo "model $run: pass, $explored in $seconds s"
    exit 0
  fi
  echo "model $run: FAIL (${trace:-$missed}), see $out/$run.log"
  exit 1
fi
if [ "$status" -eq 1 ] && [ -n "$trace" ]; then
  echo "model $run: failed as expected ($trace) after $seconds s"
  exit 0
fi
echo "model $run: FAIL (the known-wrong variant was not caught, status $status)"
exit 1
