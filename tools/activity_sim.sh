#!/usr/bin/env bash
set -uo pipefail

run_dir=$1
netlist=$2
top=$3
from_ns=$4
shift 4

activity=$run_dir/activity.saif

fail() {
    echo "activity_sim: FAIL $top on $netlist: $*" >&2
    exit 1
}

[ -s "$netlist" ] || fail "no netlist"
mkdir -p "$run_dir" || fail "cannot make $run_dir"
rm -f "$activity"

# RUN
# Every register, memory word and cell table starts at 0, so no net is
# unknown in the window and a bank word read before its first write reads
# 0. Ticks are picoseconds under the override, and the window opens at
# from_ns, once the bench has released the resets.
from_ticks=$(python3 -c "import sys; print(round(float(sys.argv[1]) * 1000))" "$from_ns") \
    || fail "bad start time $from_ns"
tools/simulate.sh "$run_dir" "$netlist" "$top" "BENCH PASS" "$@" \
    --timescale-override 1ns/1ps --x-initial 0 -initreg 0 \
    --activity "$activity" --activity-scope "$top.dut" --activity-from "$from_ticks" \
    || fail "the bench did not pass"

# ACTIVITY
# The dump must hold the scope of the design, and no net may be unknown in
# the window.
[ -s "$activity" ] || fail "no activity written"
grep -q "^(TIMESCALE 1 ps)" "$activity" || fail "the activity is not in picoseconds"
grep -q "^(INSTANCE dut" "$activity" || fail "no dut scope in the activity"
unknown=$(grep -c "(TX [1-9]" "$activity")
[ "$unknown" -eq 0 ] || fail "$unknown nets are unknown for part of the window"
nets=$(grep -c "(TC " "$activity")
echo "activity_sim: $nets nets of $top.dut from $from_ns ns in $activity"
