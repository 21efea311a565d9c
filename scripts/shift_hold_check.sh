#!/usr/bin/env bash
# Shift-mode hold of the top's register pins

set -uo pipefail

if [[ $# -eq 0 ]]; then
    echo "usage: shift_hold_check.sh TABLE..." >&2
    exit 2
fi
failed=0

# Judge each corner's table of endpoints under its bound. Output ports are counted and left to
# sign-off, whose timer holds them against the early arrival at their reference register.
for table in "$@"; do
    if [[ ! -s $table ]]; then
        echo "FAIL: shift hold table $table is missing or empty"
        failed=1
        continue
    fi
    awk -F '\t' -v table="$table" '
        NR == 1 {
            if (!match($0, /at [A-Z]+ under -?[0-9.]+ ps/)) {
                print "FAIL: " table " names no corner and bound in its first line"
                bad = 1
                exit 1
            }
            split(substr($0, RSTART, RLENGTH), words, " ")
            corner = words[2]
            bound = words[4] + 0
            worst = bound
            next
        }
        /^#/ || /^endpoint\t/ || /^$/ { next }
        NF != 3 || $3 !~ /^-?[0-9]+(\.[0-9]+)?$/ {
            print "FAIL: unparsed line in " table ": " substr($0, 1, 80)
            bad = 1
            exit 1
        }
        $1 !~ /\// { ports++; next }
        { pins++ }
        $3 + 0 < worst { worst = $3 + 0; end = $1 }
        END {
            if (bad) exit 1
            verdict = worst >= 0 ? "pass" : "FAIL"
            where = end == "" ? "none under " bound " ps" : sprintf("worst %.2f ps at %s", worst, end)
            printf "%s: shift hold %s at register pins, %s (%d under %s ps); %d output ports left to sign-off\n",
                verdict, corner, where, pins, bound, ports
            exit worst >= 0 ? 0 : 1
        }' "$table" || failed=1
done
exit $failed
