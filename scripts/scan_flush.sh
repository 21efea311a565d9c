#!/usr/bin/env bash
# Scan shift check of one level

set -euo pipefail

level=${1:?usage: scan_flush.sh LEVEL}
kit=${PLATFORM_DIR:?PLATFORM_DIR is not set}
netlist_tool=${SCAN_NETLIST:?SCAN_NETLIST is not set}
simulate=${SCAN_SIM:?SCAN_SIM is not set}
cut=${SCAN_CUT:-}

# Level settings: the flow's last netlist, else its placed layout, the macros and their models,
# and the partitions that a chain may pass through
case $level in
    vault_pair)
        sources="build/vault_pair/6_final.v build/vault_pair/3_place.def"
        macros=fakeregfile_64x64
        lefs=""
        models="rtl/models/fakeregfile_64x64.sv"
        partitions=""
        ;;
    xbar)
        sources="build/xbar/6_final.v build/xbar/placed.def"
        macros=fakeregfile_128x64
        lefs="build/vault_pair/vault_pair.lef"
        models="rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv
            build/scan_flush/vault_pair/netlist_sim.v"
        partitions="vault_pair build/scan_flush/vault_pair/chains.txt"
        ;;
    *)
        echo "scan-flush: unknown level $level" >&2
        exit 1
        ;;
esac
source=${SCAN_SOURCE:-}
for file in $sources; do
    if [[ -z $source && -f $file ]]; then
        source=$file
    fi
done
if [[ -z $source ]]; then
    echo "scan-flush: none of $sources exists; build the level's layout first" >&2
    exit 1
fi
work=build/scan_flush/$level${cut:+-cut}
mkdir -p "$work"
for file in $lefs $models ${partitions#* }; do
    if [[ ! -f $file ]]; then
        echo "scan-flush: $file is missing" >&2
        exit 1
    fi
done

# Trace the chains, writing the netlist first if the source is a layout
echo "scan-flush: $level chains of $source"
status=0
SCAN_SOURCE=$source SCAN_TOP=$level SCAN_OUT=$work SCAN_MACROS=$macros SCAN_LEFS=$lefs \
    SCAN_PARTITIONS=$partitions $netlist_tool scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1 \
    || status=$?
grep -E "^(scan|Error|\[ERROR)" "$work/netlist.log" | sed 's/^/  /' || true
if [[ $status -ne 0 || ! -s $work/chains.txt ]]; then
    echo "scan-flush: $level chain trace FAILED (log $work/netlist.log)"
    exit 1
fi
netlist=$source
if [[ $source == *.def ]]; then
    netlist=$work/netlist.v
fi

# Map every threshold flavour to the kit's one set of cell models, and give the bench the chains
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$netlist" > "$work/netlist_sim.v"
awk '!/^#/ { length_list = length_list sep $2; invert_list = invert_list sep $4; sep = ", "; count++ }
    END {
        printf "localparam int CHAINS = %d;\n", count
        printf "localparam int CHAIN_LENGTH [CHAINS] = '\''{%s};\n", length_list
        printf "localparam bit CHAIN_INVERT [CHAINS] = '\''{%s};\n", invert_list
    }' "$work/chains.txt" > "$work/chains.svh"

# Open one scan connection in a copy, to see the check fail
if [[ -n $cut ]]; then
    tclsh scripts/scan_cut.tcl "$work/netlist_sim.v" "$work/chain$cut.list" "$work/netlist_cut.v"
    mv "$work/netlist_cut.v" "$work/netlist_sim.v"
fi

# Shift the patterns through every chain. The simulator's command reads $list, $top and $include.
list=$work/files.f
top=${level}_scan_tb
include=$work
{
    ls "$kit"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v
    echo "$kit/verilog/stdcell/empty.v"
    printf '%s\n' $models "$work/netlist_sim.v" tests/scan_flush/scan_shifter.sv \
        "tests/scan_flush/$top.sv"
} > "$list"
log=$work/shift.log
echo "scan-flush: $level shift simulation"
start=$SECONDS
set +o pipefail
eval "$simulate" 2>&1 | tee "$log" | grep --line-buffered -E "scan|ERROR|FATAL|error" \
    | grep --line-buffered -v "^ *Time:" | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
set -o pipefail
if [[ $status -ne 0 ]] || ! grep -q "^$level scan: [0-9]* passed, 0 failed" "$log"; then
    echo "scan-flush: $level FAILED (exit $status, log $log)"
    exit 1
fi
echo "scan-flush: $level passed in $((SECONDS - start)) s"
