#!/usr/bin/env bash
# Continuous integration
#
# Every step runs even when an earlier one failed, so that one run shows all that is broken.
# A step whose input an earlier step failed to build fails in its turn.

set -uo pipefail
cd "$(dirname "$0")/.."

# Sign-off's checks of the sources: the bench passes, so mutants are in, and coverage from RTL freeze
BENCH_CHECKS=lock,design,bench,coverage,mutants
BENCH_CORES=8


logs=build/ci
mkdir -p "$logs"
names=()
verdicts=()
times=()
started=$SECONDS

# Run one step with its log, and record its verdict and time
step() {
    local name=$1
    shift
    local begin=$SECONDS
    echo
    echo "=== ci: $name: $*"
    "$@" 2>&1 | tee "$logs/$name.log"
    local status=${PIPESTATUS[0]}
    local verdict=pass
    [[ $status -eq 0 ]] || verdict=FAIL
    names+=("$name")
    verdicts+=("$verdict")
    times+=($((SECONDS - begin)))
    echo "=== ci: $name: $verdict (exit $status) in $((SECONDS - begin)) s"
}

# Sign-off's early checks on a level's placed layout, or on its netlist until it is placed
early() {
    local level=$1 layout=$2
    if [[ ! -f $layout || $layout -ot build/$level/synth.v ]]; then
        echo "ci: no placed layout $layout newer than the netlist: early checks of build/$level/synth.v"
        layout=build/$level/synth.v
    fi
    signoff run "signoff/$level.toml" --early "$layout" --out "build/signoff/ci_early_$level"
}

step bench signoff run signoff/xbar.toml -j "$BENCH_CORES" --only "$BENCH_CHECKS" --out build/signoff/ci_bench
step flow-vault_pair make --no-print-directory vault_pair
step flow-xbar make --no-print-directory xbar
step early-vault_pair early vault_pair build/vault_pair/3_place.def
step early-xbar early xbar build/xbar/placed.def
step gate-vault_pair scripts/flow_gate.sh vault_pair
step gate-xbar scripts/flow_gate.sh xbar
step gate-cases make --no-print-directory flow-gate-catch
step check-floorplan make --no-print-directory check-floorplan
step equivalence make --no-print-directory equivalence
step equivalence-catch make --no-print-directory equivalence-catch

# Summary
passed=0
failed=0
echo
echo "=== ci: summary"
for index in "${!names[@]}"; do
    printf "%-18s %-5s %5d s\n" "${names[$index]}" "${verdicts[$index]}" "${times[$index]}"
    if [[ ${verdicts[$index]} == pass ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "ci: $((SECONDS - started)) s in all"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
