#!/usr/bin/env bash
# Equivalence of the top's RTL with an earlier commit's
#
# tools/equivalence.mk sets the EQ_* variables. The earlier commit's RTL is the reference and
# this RTL, synthesized with stages, the candidate. Files in EQ_PROOF_FILES replace the design
# files of the same name in both, for a proof that needs a view of a box (a partition that
# masks its lanes, a buffer that returns only valid lengths).

set -uo pipefail

name=${1:?usage: equivalence_base.sh NAME}
work=$(realpath -m "build/equivalence/$name")
started=$SECONDS

say() {
    echo "equivalence $name: $*"
}

fail() {
    say "FAIL: $*"
    exit 1
}

step() {
    local step_name=$1
    shift
    local begin=$SECONDS
    "$@" || fail "$step_name failed, see $work/$step_name.log"
    say "$step_name done in $((SECONDS - begin)) s"
}

rm -rf "$work"
mkdir -p "$work/in/base" "$work/in/design"

# Take both sets of sources, each with the proof's replacements
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/xbar.json"))["files"]))')
base_list=()
design_list=()
for file in "${files[@]}"; do
    leaf=$(basename "$file")
    git show "$EQ_BASE:$file" > "$work/in/base/$leaf" 2> /dev/null || fail "no $file at $EQ_BASE"
    cp "$file" "$work/in/design/$leaf"
    base_list+=("in/base/$leaf")
    design_list+=("$work/in/design/$leaf")
done
for proof in $EQ_PROOF_FILES; do
    leaf=$(basename "$proof")
    [[ -f $work/in/design/$leaf ]] || fail "$proof replaces no design file"
    cp "$proof" "$work/in/base/$leaf"
    cp "$proof" "$work/in/design/$leaf"
    say "$leaf replaced by $proof in both"
done
say "reference: commit $EQ_BASE ($(git rev-parse --short "$EQ_BASE")); candidate: the working tree"

# Read the slow corner's libraries, as synthesis does
libraries=$(echo "source flow/lib/kit.tcl; puts [kit_liberty SS {LVT RVT SLVT} {$EQ_MACROS}]" |
    PLATFORM_DIR="$PLATFORM_DIR" tclsh) || fail "no library list"
library_options=()
library_list=()
for library in $libraries; do
    library_options+=(--lib "$(realpath "$library")")
    library_list+=("'$(realpath "$library")'")
done

# Write the earlier commit's reference
reference() {
    (cd "$work" && gatesyn ref --top xbar "${library_options[@]}" --blackbox "$EQ_BLACKBOX" \
        --findings reference_findings.txt -o in/reference.v "${base_list[@]}") > "$work/reference.log" 2>&1
}
step reference reference

# Synthesize this RTL with the flow's script and the stages that guide the checker
synthesize() {
    env PLATFORM_DIR="$PLATFORM_DIR" FLOW_OUT="$work/synth" FLOW_THREADS="$EQ_THREADS" \
        FLOW_STAGES="$work/in/stages" FLOW_DESIGN=xbar FLOW_VTS="LVT RVT SLVT" \
        FLOW_MACROS="$EQ_MACROS" FLOW_RTL="${design_list[*]}" FLOW_SDC="$EQ_SDC" \
        FLOW_BLACKBOX="$EQ_BLACKBOX" TMPDIR=/tmp gatesyn tools/eqcheck_synth.tcl > "$work/synth.log" 2>&1
}
step synth synthesize
cp "$work/synth/synth.v" "$work/in/candidate.v"

# Break the candidate on purpose, to see the check fail
if [[ -n ${EQ_FAULT:-} ]]; then
    sed -i 's/\bINVx1_ASAP7_75t_R\b/BUFx2_ASAP7_75t_R/' "$work/in/candidate.v"
    say "candidate broken on purpose: INVx1 (R) cells made buffers"
fi

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/reference_findings.txt"; then
    golden_x=dont_care
fi

# Write the job. Mode reset compares both designs from the end of a reset of every domain, for
# registers that the change added or removed; mode replace pairs them as synthesis does.
clocks=$(printf "'%s', " $EQ_CLOCKS)
resets=$(printf "%s: 0, " ${EQ_RESETS:-})
libraries_joined=$(IFS=,; echo "${library_list[*]}")
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/candidate.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: 'xbar'"
    echo "verilog_design2_top: 'xbar'"
    echo "liberty_files: [$libraries_joined]"
    echo "mode: $EQ_MODE"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [${clocks%, }]"
    if [[ $EQ_MODE == reset ]]; then
        echo "reset: {${resets%, }}"
        echo "reset_cycles: $EQ_RESET_CYCLES"
    fi
    echo "control_rule: off"
    if [[ -n ${EQ_CLOCK_GATES:-} ]]; then
        echo "clock_gates: $EQ_CLOCK_GATES"
    fi
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $EQ_THREADS"
    echo "budget_wall_s: $EQ_BUDGET"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass, and 2 (no answer) fails like a difference
begin=$SECONDS
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
say "check done in $((SECONDS - begin)) s, exit $status"
grep -E 'Verdict|Found difference|diagnosis: suspect' "$work/eqcheck.out" | head -4 | cut -c 1-400
say "total $((SECONDS - started)) s"
if [[ $status -ne 0 ]]; then
    fail "not proven (exit $status), see $work/eqcheck.out and $work/report.json"
fi
say "pass"
