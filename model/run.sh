#!/usr/bin/env bash
# Protocol model run
#
# Usage: run.sh MODEL NAME pass|FAILURE-TEXT [CONSTANT=VALUE ...]

set -euo pipefail

model=$1
name=$2
expect=$3
shift 3

out=${MODEL_BUILD:-build/model}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# Set the constants of this run
edits=()
for setting in "$@"; do
  edits+=(-e "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/")
done
sed "${edits[@]}" "$model" > "$out/$name.m"
for setting in "$@"; do
  grep -q "^  ${setting%%=*}: ${setting#*=};" "$out/$name.m" \
    || { echo "model $name: no constant ${setting%%=*}"; exit 1; }
done

# Build the verifier
echo "model $name: generating ($*)"
rumur --threads 1 --deadlock-detection off --output "$out/$name.c" "$out/$name.m"
cc -O2 -mcx16 -std=gnu11 -o "$out/$name" "$out/$name.c" -lpthread

# Check, with a time limit
echo "model $name: checking, limit ${limit} s"
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
summary=$( (grep -a "rules fired in" "$out/$name.log" || true) | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL, no result within ${limit} s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -aq "No error found" "$out/$name.log"; then
    echo "model $name: PASS in ${seconds} s, $summary"
    exit 0
  fi
  grep -a -m1 -A2 "error trace for the error" "$out/$name.log" || true
  echo "model $name: FAIL, trace in $out/$name.log"
  exit 1
fi

# A known counterexample must still be found
if [ "$status" -ne 0 ] && grep -aqF "$expect" "$out/$name.log"; then
  echo "model $name: counterexample found as expected in ${seconds} s, $summary"
  exit 0
fi
echo "model $name: FAIL, expected \"$expect\", see $out/$name.log"
exit 1
