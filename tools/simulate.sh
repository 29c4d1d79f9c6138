#!/usr/bin/env bash
set -uo pipefail

run_dir=$1
design=$2
top=$3
verdict=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x32_c2_bm_bist
time_limit=1800

fail() {
    echo "simulate: FAIL $top on $design: $*" >&2
    exit 1
}

mkdir -p "$run_dir" || fail "cannot make $run_dir"
rm -f "$run_dir/sim.log"

# SOURCES
# The design is the RTL, a folder that holds a copy of it, or a netlist. The
# cell models are read in place. The SRAM model needs FUNCTIONAL, and a
# netlist runs without the cells' specify blocks from an unknown start.
{
    echo "+define+FUNCTIONAL"
    if [ "$design" = rtl ] || [ -d "$design" ]; then
        root=.
        [ "$design" = rtl ] || root=$design
        for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
            [ -s "$root/$file" ] || fail "no $root/$file"
            echo "$root/$file"
        done
    else
        [ -s "$design" ] || fail "no netlist"
        echo "-nospecify"
        echo "$design"
    fi
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_sram/verilog/$sram.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$run_dir/files.f" || exit 1

# RUN
start=$(date +%s)
timeout $time_limit poppy sim -f "$run_dir/files.f" --top "$top" --seed 1 --threads 4 --build-threads 4 "$@" \
    > "$run_dir/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# VERDICT
# Only the bench's own pass line passes. A run that ends early, prints a
# failure or is stopped by the time limit fails.
grep -E "FAIL|^(ERROR|Error|error)" "$run_dir/sim.log" | head -10
[ $status -eq 124 ] && fail "stopped after $time_limit s"
[ $status -eq 0 ] || fail "exit $status, see $run_dir/sim.log"
grep -q -E "FAIL|^(ERROR|Error|error)" "$run_dir/sim.log" && fail "the bench reports a failure"
line=$(grep -E "^$verdict" "$run_dir/sim.log" | tail -1)
[ -n "$line" ] || fail "no '$verdict' line in $run_dir/sim.log"
echo "simulate: $top on $design in $seconds s: $line"
