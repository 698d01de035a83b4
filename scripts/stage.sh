#!/bin/sh
# Run one flow stage when the content of its inputs has changed
set -u
name=$1 stamp=$2 log=$3 inputs=$4 outputs=$5
shift 5

# Hash the command and the content of every input, folders included
digest=$( {
  printf '%s\n' "$*"
  for input in $inputs; do
    if [ -d "$input" ]; then
      find "$input" -type f | LC_ALL=C sort | xargs sha256sum
    elif [ -f "$input" ]; then
      sha256sum "$input"
    else
      echo "missing $input"
    fi
  done
} | sha256sum | cut -d' ' -f1 )

# Skip the stage when the stamp matches and every output is there
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=no
for output in $outputs; do
  [ -e "$output" ] || current=no
done
if [ $current = yes ]; then
  echo "== $name: up to date"
  exit 0
fi

# Run it, keeping the log, and stamp only a clean finish
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "== $name: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 30 "$log"
  echo "== $name: FAILED (exit $status) after ${elapsed}s"
  exit $status
fi
for output in $outputs; do
  if [ ! -e "$output" ]; then
    echo "== $name: FAILED, $output was not written"
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "== $name: done in ${elapsed}s"
