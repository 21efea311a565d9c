#!/usr/bin/env bash
# Flow gate of the levels, or of its own test cases
#
# Usage: scripts/flow_gate.sh LEVEL...    judge build/LEVEL against signoff/pending
#        scripts/flow_gate.sh --cases     pass the complete case, fail the broken ones

set -uo pipefail

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cases=tests/cases/flow_gate

# Name the LEF of each level's macros, the partition's abstract or its outline at the top
lefs() {
    case $1 in
        vault_pair)
            echo "--lef $platform/lef/fakeregfile_64x64.lef" ;;
        xbar)
            local partition=build/vault_pair/vault_pair.lef
            [[ -f $partition ]] || partition=build/xbar/vault_pair_outline.lef
            echo "--lef $platform/lef/fakeregfile_128x64.lef --lef $partition" ;;
    esac
}

if [[ ${1:-} != --cases ]]; then
    status=0
    for level in "$@"; do
        python3 scripts/flow_gate.py "$level" $(lefs "$level") || status=1
    done
    exit $status
fi

# Lay a case over the complete one in a scratch folder
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
build_case() {
    rm -rf "$work/build"
    cp -r "$cases/vault_pair" "$work/build"
    [[ -z ${1:-} ]] || cp -r "$cases/$1/." "$work/build"
}
gate=(python3 scripts/flow_gate.py vault_pair --build "$work/build" --pending "$work/pending"
    $(lefs vault_pair))
status=0

# The complete case passes
echo "flow gate cases: complete reports"
build_case
: > "$work/pending"
"${gate[@]}" || { echo "flow gate cases: FAIL, the complete case does not pass"; status=1; }

# Negative setup slack fails, unless the pending list carries it at that figure
echo "flow gate cases: negative setup slack"
build_case negative_setup
scripts/expect_failure.sh "FAIL *flow_vault_pair_final_setup" "${gate[@]}" || status=1

echo "flow gate cases: negative setup slack listed as pending"
echo "flow_vault_pair_final_setup  -12.4 ps at SS after the eco, on the CRC state path" > "$work/pending"
"${gate[@]}" || { echo "flow gate cases: FAIL, the pending row is not taken"; status=1; }

echo "flow gate cases: negative setup slack worse than the pending figure"
echo "flow_vault_pair_final_setup  -5.0 ps at SS after the eco" > "$work/pending"
scripts/expect_failure.sh "worse than the pending figure" "${gate[@]}" || status=1

# A constraint that matches nothing fails
echo "flow gate cases: a constraint that matches nothing"
build_case unmatched_constraint
: > "$work/pending"
scripts/expect_failure.sh "FAIL *flow_vault_pair_sdc" "${gate[@]}" || status=1

[[ $status -eq 0 ]] && echo "flow gate cases: pass" || echo "flow gate cases: FAIL"
exit $status
