#!/usr/bin/env bash
# Sign-off run of the levels and the project's own checks
#
# Usage: scripts/signoff.sh [--level LEVEL]... CHECK...

set -uo pipefail
cd "$(dirname "$0")/.."

levels=()
while [[ ${1:-} == --level ]]; do
    levels+=("${2:?usage: signoff.sh [--level LEVEL]... CHECK...}")
    shift 2
done
checks=("$@")
if [[ ${#levels[@]} -eq 0 && ${#checks[@]} -eq 0 ]]; then
    echo "usage: signoff.sh [--level LEVEL]... CHECK..." >&2
    exit 2
fi

logs=${SIGNOFF_LOGS:-build/signoff_run}
limit=${SIGNOFF_STEP_LIMIT:-14400}
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"
rm -rf "$logs"
mkdir -p "$logs"
names=()
verdicts=()
times=()
notes=()
started=$SECONDS

# Run one step with its log under a time limit, and record its verdict and time. A failed step
# never stops the run, so that one run shows all that is broken.
step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local begin=$SECONDS
    echo
    echo "=== signoff: $name: $*"
    timeout "$limit" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    local verdict=pass
    local note="log $log"
    if [[ $status -eq 124 ]]; then
        verdict=FAIL
        note="timed out after $limit s, $note"
    elif [[ $status -ne 0 ]]; then
        verdict=FAIL
        note="exit $status, $note"
    fi
    names+=("$name")
    verdicts+=("$verdict")
    times+=($((SECONDS - begin)))
    notes+=("$note")
    echo "=== signoff: $name: $verdict in $((SECONDS - begin)) s ($note)"
}

# Require the sign-off command's last verdict to be SIGNOFF PASS, since OPEN and PARTIAL exit 0
require_pass() {
    local last=$((${#names[@]} - 1))
    local found
    found=$(grep -E -o "^SIGNOFF [A-Z]+" "$logs/${names[$last]}.log" | tail -n 1)
    notes[$last]="${found:-no verdict}, ${notes[$last]}"
    if [[ $found != "SIGNOFF PASS" ]]; then
        verdicts[$last]=FAIL
    fi
}

# Build each level to GDS, then run its whole sign-off
for level in "${levels[@]}"; do
    step "layout-$level" make --no-print-directory "$level-layout"
    step "signoff-$level" signoff run "signoff/$level.toml" "${flags[@]}"
    require_pass
done

# Run the project's own checks on the layouts
for check in "${checks[@]}"; do
    step "$check" make --no-print-directory "$check"
done

# Summary
passed=0
failed=0
for index in "${!names[@]}"; do
    printf "%-22s %-5s %6d s  %s\n" "${names[$index]}" "${verdicts[$index]}" "${times[$index]}" \
        "${notes[$index]}"
    if [[ ${verdicts[$index]} == pass ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done > "$logs/summary.txt"
echo "$passed passed, $failed failed" >> "$logs/summary.txt"
echo
echo "=== signoff: summary, $((SECONDS - started)) s in all"
cat "$logs/summary.txt"
[[ $failed -eq 0 ]]
