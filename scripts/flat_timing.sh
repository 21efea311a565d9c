#!/usr/bin/env bash
# Flat timing of the crossbar in every mode and corner

set -uo pipefail

modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS TT FF}
jobs=${FLAT_JOBS:-2}
threads=${FLAT_THREADS:-2}
out=${FLAT_OUT_DIR:-build/flat}
limit=${FLAT_TIME_LIMIT:-900}
mkdir -p "$out/logs"

echo "flat timing: top from ${FLAT_TOP:-build/flat/xbar}, partition from ${FLAT_PAIR:-build/flat/vault_pair}"
for level in "${FLAT_TOP:-build/flat/xbar}" "${FLAT_PAIR:-build/flat/vault_pair}"; do
    [[ -f $level/source.txt ]] && echo "flat timing: $(cat "$level/source.txt")"
done

# Run one session of a mode and corner, with the mode's own constraints unless a case names others
session() {
    local mode=$1 corner=$2
    local override=FLAT_SDC_${mode^^}
    echo "flat timing: starting $mode $corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out/${mode}_$corner FLAT_SDC=${!override:-} \
        timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl \
        > "$out/logs/${mode}_$corner.log" 2>&1
    local status=$?
    grep -E "^(flat timing|FAIL)" "$out/logs/${mode}_$corner.log" | grep -v "starting"
    [[ $status -eq 0 ]] || echo "FAIL: $mode $corner session ended with status $status, see $out/logs/${mode}_$corner.log"
}

# Run the sessions, at most jobs at once
sessions=()
for mode in $modes; do
    for corner in $corners; do
        sessions+=("${mode}_$corner")
        rm -f "$out/${mode}_$corner/slack.tsv" "$out/${mode}_$corner/clocks.tsv"
        while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
            wait -n
        done
        session "$mode" "$corner" &
    done
done
wait

# Compare with each level's own slack and judge
python3 scripts/flat_report.py --out "$out" --sessions "${sessions[@]}" \
    --pair "${FLAT_PAIR:-build/flat/vault_pair}" --top "${FLAT_TOP:-build/flat/xbar}" \
    --pair-signoff "${FLAT_PAIR_SIGNOFF:-}" --top-signoff "${FLAT_TOP_SIGNOFF:-}" | tee "$out/summary.txt"
exit "${PIPESTATUS[0]}"
