#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

levels=${*:?usage: four_state.sh LEVEL...}
seeds=${FOUR_STATE_SEEDS:-1 2 3}
case_name=${FOUR_STATE_CASE:-}
simulate=${FOUR_STATE_SIM:?FOUR_STATE_SIM is not set}
runs=0
failed=0

# List the design's files. A case is a folder under tests/cases whose files replace the RTL
# files of the same name.
write_list() {
    python3 - "$case_name" <<'PYTHON'
import json, os, sys
case = sys.argv[1]
replaced = {}
if case:
    folder = os.path.join("tests/cases", case)
    if not os.path.isdir(folder):
        sys.exit(f"four-state: no case folder {folder}")
    replaced = {name: os.path.join(folder, name) for name in os.listdir(folder)
                if name.endswith((".sv", ".v"))}
used = set()
for path in json.load(open("designs/xbar.json"))["files"]:
    name = os.path.basename(path)
    if name in replaced:
        used.add(name)
        path = replaced[name]
    print(path)
for name in set(replaced) - used:
    sys.exit(f"four-state: case file {name} replaces no design file")
PYTHON
    ls rtl/models/*.sv
}

for level in $levels; do
    top=${level}_reset_tb
    bench=tests/reset_xstate/$top.sv
    work=build/four_state/$level${case_name:+-$case_name}
    mkdir -p "$work"
    if [[ ! -f $bench ]]; then
        echo "four-state: no bench $bench for level $level" >&2
        exit 1
    fi

    list=$work/files.f
    { write_list; echo "$bench"; } > "$list"
    if [[ -n $case_name ]]; then
        echo "four-state: $level with case $case_name"
        grep "^tests/cases/" "$list" | sed 's/^/  replaced by /'
    fi

    # Run each seed, showing the bench's progress and keeping its log. The simulator's
    # command reads $list, $top and $seed.
    for seed in $seeds; do
        log=$work/seed$seed.log
        runs=$((runs + 1))
        echo "four-state: $level, seed $seed"
        start=$SECONDS
        set +o pipefail
        eval "$simulate" 2>&1 | tee "$log" \
            | grep --line-buffered -v -E "warning|^ *Time:" \
            | sed -u 's/^/  /'
        status=${PIPESTATUS[0]}
        set -o pipefail
        if [[ $status -ne 0 ]] || ! grep -q "^$level: [0-9]* passed, 0 failed" "$log"; then
            echo "four-state: $level, seed $seed FAILED (exit $status, log $log)"
            failed=$((failed + 1))
        else
            echo "four-state: $level, seed $seed passed in $((SECONDS - start)) s"
        fi
    done
done

echo "four-state: $((runs - failed)) passed, $failed failed"
[[ $failed -eq 0 ]]
