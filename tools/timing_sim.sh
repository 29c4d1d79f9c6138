#!/usr/bin/env bash
set -uo pipefail

run_dir=$1
netlist=$2
sdf=$3
top=$4
verdict=$5
shift 5

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x32_c2_bm_bist
time_limit=1800

fail() {
    echo "timing_sim: FAIL $top on $netlist: $*" >&2
    exit 1
}

mkdir -p "$run_dir" || fail "cannot make $run_dir"
rm -f "$run_dir/sim.log" "$run_dir/violations.txt"
[ -s "$netlist" ] || fail "no netlist"
[ -s "$sdf" ] || fail "no SDF $sdf"

# SOURCES
# The cells keep their specify blocks, which the SDF fills in.
{
    echo "+define+FUNCTIONAL"
    echo "$netlist"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_sram/verilog/$sram.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$run_dir/files.f" || exit 1

# RUN
# The SDF is applied to the bench's instance dut with the larger value of
# each triple. Negative hold limits act, and a failed check makes its flop
# unknown through the notifier. The cell models
# round to 10 ps, which would hide a sweep in steps of a few picoseconds, so
# every module runs at 1 ps.
start=$(date +%s)
timeout $time_limit poppy sim -f "$run_dir/files.f" --top "$top" --seed 1 --threads 4 --build-threads 4 \
    --timescale-override 1ns/1ps -sdf "max:$top.dut=$sdf" -sdf_mtm max +neg_tchk -tchk_xgen \
    -tchk_report "$run_dir/violations.txt" "$@" > "$run_dir/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# ANNOTATION
# The simulator's summary must show every cell of the SDF matched and
# annotated, and the failed checks making flops unknown. Only the SRAM
# macros' conditional checks stay unapplied, which their model does not
# declare.
summary=$(grep -m1 "^\[sdf\]" "$run_dir/sim.log")
[ -n "$summary" ] || fail "no SDF annotation summary in $run_dir/sim.log"
echo "$summary" | grep -q -E "cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)" || fail "SDF cells unmatched: $summary"
echo "$summary" | grep -q "parse errors 0;" || fail "SDF parse errors: $summary"
echo "$summary" | grep -q ", 0 not, 0 path rows at default" || fail "instances left unannotated: $summary"
grep -q "^\[tchk\].*notifier x-injection ON" "$run_dir/sim.log" || fail "timing checks do not make flops unknown"
echo "timing_sim: $(echo "$summary" | grep -o -E "cells [0-9]+/[0-9]+ matched|IOPATH [0-9]+ \([0-9]+ applied\)|TIMINGCHECK [0-9]+ \([0-9]+ applied\)" | paste -sd ' ')"

# VIOLATIONS
# Each row of the report after its header is one failed check. The flops
# that fail most are listed so that a run can be seen to have its checks
# active.
[ -f "$run_dir/violations.txt" ] || fail "no violation report, see $run_dir/sim.log"
violations=$(tail -n +2 "$run_dir/violations.txt" | grep -c .)
echo "timing_sim: $violations timing check violations in $run_dir/violations.txt, most on:"
tail -n +2 "$run_dir/violations.txt" | cut -f2 | sort | uniq -c | sort -rn | head -5

# VERDICT
grep -E "FAIL|^(ERROR|Error|error)" "$run_dir/sim.log" | head -30
[ $status -eq 124 ] && fail "stopped after $time_limit s"
[ $status -eq 0 ] || fail "exit $status, see $run_dir/sim.log"
grep -q -E "FAIL|^(ERROR|Error|error)" "$run_dir/sim.log" && fail "the bench reports a failure"
line=$(grep -E "^$verdict" "$run_dir/sim.log" | tail -1)
[ -n "$line" ] || fail "no '$verdict' line in $run_dir/sim.log"
echo "timing_sim: $top on $netlist in $seconds s: $line"
