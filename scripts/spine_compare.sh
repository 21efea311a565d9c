#!/usr/bin/env bash
# Spine comparison with release 1.1

set -uo pipefail

base=${SPINE_COMPARE_BASE:-6a35021}
build=${SPINE_COMPARE_BUILD:?SPINE_COMPARE_BUILD is not set}
run=${SPINE_COMPARE_RUN:?SPINE_COMPARE_RUN is not set}
fault=${SPINE_COMPARE_FAULT:-}
work=build/spine_compare${fault:+_fault}
failed=0

say() {
    echo "spine compare: $*"
}

rm -rf "$work"
mkdir -p "$work/old"

# Copy the release's spine, link units and top under names of their own
for name in xbar link_unit link_read spine spine_lane; do
    git show "$base:rtl/$name.sv" > "$work/old/$name.sv" || { say "FAIL: no rtl/$name.sv at $base"; exit 1; }
    perl -pi -e 's/^module (xbar|link_unit|link_read|spine|spine_lane)\b/module old_$1/;
        s/^(\s*)(xbar|link_unit|link_read|spine|spine_lane)(\s+(u_\w+|#))/$1old_$2$3/' "$work/old/$name.sv"
done
say "release $base copied: $(grep -ho '^module old_\w*' "$work"/old/*.sv | tr '\n' ' ')"

# List the design, the release's copy, the comparison and the testbench
list=$work/files.f
python3 - > "$list" <<'PYTHON'
import json
design = json.load(open("designs/xbar.json"))
print("\n".join(design["files"]))
print("\n".join(design["bench"]["files"]))
PYTHON
{
    ls rtl/models/*.sv
    ls "$work"/old/*.sv
    echo tests/spine_compare/spine_compare.sv
    echo tests/spine_compare/spine_compare_bind.sv
} >> "$list"

# Break the design on purpose, to see the comparison fail: the east bank's gate leaves out
# the lane's first eastern destination bit (port 8)
if [[ -n $fault ]]; then
    mkdir -p "$work/fault"
    sed "s/(in_dest != '0)/(in_dest[PORTS\/2-1:1] != '0)/" rtl/spine_lane.sv > "$work/fault/spine_lane.sv"
    if cmp -s rtl/spine_lane.sv "$work/fault/spine_lane.sv"; then
        say "FAIL: the fault could not be put into rtl/spine_lane.sv"
        exit 1
    fi
    sed -i "s#^rtl/spine_lane.sv\$#$work/fault/spine_lane.sv#" "$list"
    say "design broken on purpose: $(grep -c "/fault/spine_lane.sv" "$list") file replaced, the east bank ignores beats for port 8"
fi

# Build once. The simulator's commands read $list and $work.
say "building $(wc -l < "$list") files"
if ! eval "$build" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    say "FAIL: the build failed, see $work/build.log"
    exit 1
fi

# Run every bench run of the design's description
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/xbar.json"))["bench"]["plusargs"]))')
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    log=$work/$name.log
    eval "$run $plusargs" > "$log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$log" || ! grep -q "^spine compare: PASS" "$log"; then
        failed=$((failed + 1))
        say "$plusargs: FAIL (exit $status), see $log"
    else
        say "$plusargs: pass"
    fi
    grep -E "^spine compare: ([0-9]+ (core|output)|[0-9]+ partition lanes held|data toggles|.*differ)" "$log" |
        head -8 | sed 's/^/  /'
done

if [[ $failed -ne 0 ]]; then
    say "FAIL: $failed of ${#runs[@]} runs"
    exit 1
fi
say "PASS: ${#runs[@]} runs agree with release $base"
