#!/usr/bin/env bash
set -uo pipefail

run_dir=$1
netlist=$2
chain_report=$3

fail() {
    echo "scan-sim: FAIL $*" >&2
    exit 1
}

# CHAIN LENGTHS
# The stitching stage logs one line for each chain, such as
# "scan_stitch: chain 5 on clk, 506 flops".
[ -s "$chain_report" ] || fail "no chain report $chain_report"
lengths=$(sed -n -E 's/^scan_stitch: chain ([0-9]+) on [a-z_]+, ([0-9]+) flops$/+chain_length\1=\2/p' "$chain_report" | sort -u)
[ "$(echo "$lengths" | grep -c .)" -eq 8 ] || fail "$chain_report does not list 8 chains"
echo "scan-sim: lengths from $chain_report:" $lengths

tools/simulate.sh "$run_dir" "$netlist" ibfb_scan_tb "SCAN PASS" tb/ibfb_scan_tb.sv $lengths
