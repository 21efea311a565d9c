#!/usr/bin/env bash
# Spine east bank against release 1.1

set -uo pipefail

base=${SPINE_REVIEW_BASE:-6a35021}
simulate=${SPINE_REVIEW_SIM:?SPINE_REVIEW_SIM is not set}
random_start=${SPINE_REVIEW_RANDOM_START:?SPINE_REVIEW_RANDOM_START is not set}
fault=${SPINE_REVIEW_FAULT:-}
cycles=${SPINE_REVIEW_CYCLES:-100000}
work=build/spine_review${fault:+_fault}
failed=0
runs=0

say() {
    echo "spine review: $*"
}

rm -rf "$work"
mkdir -p "$work/old"

# Copy the release's read side and spine under names of their own
for name in link_read spine spine_lane; do
    git show "$base:rtl/$name.sv" > "$work/old/$name.sv" || { say "FAIL: no rtl/$name.sv at $base"; exit 1; }
    perl -pi -e 's/^module (link_read|spine|spine_lane)\b/module old_$1/;
        s/^(\s*)(link_read|spine|spine_lane)(\s+(u_\w+|#))/$1old_$2$3/' "$work/old/$name.sv"
done
say "release $base copied: $(grep -ho '^module old_\w*' "$work"/old/*.sv | tr '\n' ' ')"

list=$work/files.f
cat > "$list" <<EOF
rtl/xbar_pkg.sv
rtl/lib/gray_sync.sv
rtl/lib/clock_gate.sv
rtl/models/ICGx1_ASAP7_75t_R.sv
rtl/link_read.sv
rtl/spine_lane.sv
rtl/spine.sv
$work/old/link_read.sv
$work/old/spine_lane.sv
$work/old/spine.sv
tests/spine_review/spine_review_tb.sv
EOF

# Break the design on purpose, to see the bench fail: the east bank's gate leaves out the
# lane's first eastern destination bit (port 8)
if [[ -n $fault ]]; then
    mkdir -p "$work/fault"
    sed "s/(in_dest != '0)/(in_dest[PORTS\/2-1:1] != '0)/" rtl/spine_lane.sv > "$work/fault/spine_lane.sv"
    if cmp -s rtl/spine_lane.sv "$work/fault/spine_lane.sv"; then
        say "FAIL: the fault could not be put into rtl/spine_lane.sv"
        exit 1
    fi
    sed -i "s#^rtl/spine_lane.sv\$#$work/fault/spine_lane.sv#" "$list"
    say "design broken on purpose: the east bank ignores beats for port 8"
fi

# Run one case. The simulator's commands read $list, $seed and $start.
run_case() {
    local name=$1
    local seed=$2
    local start=$3
    shift 3
    local log=$work/$name.log
    runs=$((runs + 1))
    eval "$simulate $start +seed=$seed $*" > "$log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] || ! grep -q "^spine review: PASS" "$log"; then
        failed=$((failed + 1))
        say "$name: FAIL (exit $status), see $log"
        grep -m 5 "ERROR" "$log" | sed 's/^/  /'
    else
        say "$name: pass"
    fi
    grep -E "^spine review: [0-9]+ (launched|core|grants|eastern|test)|changing" "$log" | sed 's/^spine review: /  /'
}

# Random traffic from reset, from unknown buffer contents, and from a random start state
for seed in 1 2 3; do
    run_case "reset_seed$seed" "$seed" "" "+cycles=$cycles"
done
run_case "unknown_buffer_seed4" 4 "" "+cycles=$cycles" +xmemory
for seed in 5 6; do
    run_case "random_start_seed$seed" "$seed" "$random_start" "+cycles=$cycles"
done

# Directed stream on lane 0, with a grant held off, and again with a core or a link reset
# in the middle of a 5-beat packet
run_case directed 1 "" +cycles=60 +directed
run_case directed_core_reset 1 "" +cycles=100 +directed +directed_reset
run_case directed_link_reset 1 "" +cycles=100 +directed +directed_link_reset

if [[ $failed -ne 0 ]]; then
    say "FAIL: $failed of $runs runs"
    exit 1
fi
say "PASS: $runs runs agree with release $base"
