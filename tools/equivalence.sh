#!/usr/bin/env bash
# Equivalence of one level's last netlist with its RTL
#
# tools/equivalence.mk sets the EQ_* variables. The checker refuses paths through a symbolic
# link and inputs in its working folder, so it runs in the real build folder with its inputs
# in in/ below it.

set -uo pipefail

level=${1:?usage: equivalence.sh LEVEL}
work=$(realpath -m "build/equivalence/$level${EQ_FAULT:+_fault_$EQ_FAULT}")
started=$SECONDS

say() {
    echo "equivalence $level: $*"
}

fail() {
    say "FAIL: $*"
    exit 1
}

# Time one step and stop on its failure
step() {
    local name=$1
    shift
    local begin=$SECONDS
    "$@" || fail "$name failed, see $work/$name.log"
    say "$name done in $((SECONDS - begin)) s"
}

rm -rf "$work"
mkdir -p "$work/in"

# Synthesize again with stages, and require the flow's netlist byte for byte
[[ -f $EQ_FLOW_NETLIST ]] || fail "no synthesized netlist $EQ_FLOW_NETLIST"
synthesize() {
    env PLATFORM_DIR="$PLATFORM_DIR" FLOW_OUT="$work/synth" FLOW_THREADS="$EQ_THREADS" \
        FLOW_STAGES="$work/in/stages" FLOW_DESIGN="$EQ_TOP" FLOW_VTS="LVT RVT SLVT" \
        FLOW_MACROS="$EQ_MACROS" FLOW_RTL="$EQ_RTL" FLOW_SDC="$EQ_SDC" \
        ${EQ_BLACKBOX:+FLOW_BLACKBOX="$EQ_BLACKBOX"} \
        TMPDIR=/tmp gatesyn tools/eqcheck_synth.tcl > "$work/synth.log" 2>&1
}
step synth synthesize
cmp -s "$work/synth/synth.v" "$EQ_FLOW_NETLIST" ||
    fail "the flow's $EQ_FLOW_NETLIST is not what these sources synthesize to; rerun the flow"

# Read the slow corner's libraries, as synthesis does
libraries=$(echo "source flow/lib/kit.tcl; puts [kit_liberty SS {LVT RVT SLVT} {$EQ_MACROS}]" |
    PLATFORM_DIR="$PLATFORM_DIR" tclsh) || fail "no library list"
library_options=()
library_list=()
for library in $libraries; do
    library_options+=(--lib "$(realpath "$library")")
    library_list+=("'$(realpath "$library")'")
done

# Write the reference without the scan outputs, which the RTL ties low
reference() {
    gatesyn ref --top "$EQ_TOP" "${library_options[@]}" ${EQ_BLACKBOX:+--blackbox $EQ_BLACKBOX} \
        --remove-port scan_out --findings "$work/reference_findings.txt" \
        -o "$work/in/reference.v" $EQ_RTL > "$work/reference.log" 2>&1
}
step reference reference

# Take the layout when it is newer than the synthesized netlist, else that netlist
layout=$EQ_LAYOUT
if [[ -z $layout || ! -f $layout || $layout -ot $EQ_FLOW_NETLIST ]]; then
    say "no layout newer than $EQ_FLOW_NETLIST: proving the synthesized netlist"
    layout=$EQ_FLOW_NETLIST
fi
say "candidate $layout"

# Faults on purpose, to see the check fail: EQ_FAULT=inverters makes the candidate's INVx1 (R)
# cells buffers, EQ_FAULT=swap swaps the nets of the two pins in EQ_SWAP_PINS
swap_pins=
case ${EQ_FAULT:-} in
    '' | inverters) ;;
    swap) swap_pins=${EQ_SWAP_PINS:?EQ_FAULT=swap needs EQ_SWAP_PINS} ;;
    *) fail "unknown fault $EQ_FAULT" ;;
esac
netlist() {
    env PLATFORM_DIR="$PLATFORM_DIR" EQ_TOP="$EQ_TOP" EQ_MACROS="$EQ_MACROS" \
        EQ_BLOCK_LEFS="$EQ_BLOCK_LEFS" EQ_LAYOUT="$layout" EQ_NETLIST="$work/netlist.v" \
        EQ_CANDIDATE="$work/in/candidate.v" EQ_REMOVE_PORTS='scan_out*' EQ_TIE_BOX_PINS="$EQ_TIE_BOX_PINS" \
        EQ_SWAP_PINS="$swap_pins" \
        laypnr -no_splash -exit tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1
}
step netlist netlist
grep '^equivalence:' "$work/netlist.log"

if [[ ${EQ_FAULT:-} == inverters ]]; then
    faults=$(grep -cw 'INVx1_ASAP7_75t_R' "$work/in/candidate.v")
    [[ $faults -gt 0 ]] || fail "no INVx1 (R) cell in the candidate to break"
    sed -i 's/\bINVx1_ASAP7_75t_R\b/BUFx2_ASAP7_75t_R/' "$work/in/candidate.v"
    say "candidate broken on purpose: $faults INVx1 (R) cells made buffers"
fi

# An x in the reference may take any value that serves, as synthesis took it
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/reference_findings.txt"; then
    golden_x=dont_care
fi

# Write the job: every clock, the scan and test controls held off, and a time limit
clocks=$(printf "'%s', " $EQ_CLOCKS)
libraries_joined=$(IFS=,; echo "${library_list[*]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$libraries_joined]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove; only exit 0 is a pass, and 2 (no answer) fails like a difference
begin=$SECONDS
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
say "check done in $((SECONDS - begin)) s, exit $status"
grep -E 'Verdict|diagnosis: suspect' "$work/eqcheck.out" | head -4 | cut -c 1-400
say "total $((SECONDS - started)) s"
if [[ $status -ne 0 ]]; then
    fail "not proven (exit $status), see $work/eqcheck.out and $work/report.json"
fi
say "pass"
