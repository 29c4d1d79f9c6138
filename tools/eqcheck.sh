#!/usr/bin/env bash
set -uo pipefail

run_dir=$1
netlist=$2
stages=$3

platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_256x32_c2_bm_bist
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
budget=1800

fail() {
    echo "eqcheck: FAIL $*" >&2
    exit 1
}

# INPUTS
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -n "$(ls -A "$stages" 2>/dev/null)" ] || fail "no synthesis stages in $stages"
# RTL_ROOT names a folder that holds a patched copy of the RTL.
rtl_root=${RTL_ROOT:-.}
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$rtl_root") \
    || fail "no RTL list in design.json"
for file in $rtl; do
    [ -s "$file" ] || fail "no RTL file $file"
done

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with every input one level below.
mkdir -p "$run_dir" || fail "cannot make $run_dir"
run_dir=$(cd -P "$run_dir" && pwd)
rm -rf "$run_dir/in" "$run_dir/eqcheck.log" "$run_dir/report.json"
mkdir "$run_dir/in"
cp -r "$stages" "$run_dir/in/stages"

# REFERENCE
# The RTL ties the scan outputs low and the netlist drives them from the
# chains, so both lose them. scan_en and scan_mode are held at 0 below.
gatesyn ref --top ibfb --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.findings" $rtl \
    > "$run_dir/ref.log" 2>&1 || { tail -5 "$run_dir/ref.log"; fail "no reference from the RTL"; }
tclsh tools/drop_port.tcl "$netlist" "$run_dir/in/net.v" scan_out || fail "scan_out not removed from $netlist"

# JOB
cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ibfb'
verilog_design2_top: 'ibfb'
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# PROOF
# Only exit 0 is a proof. Exit 2 is no answer and can hide a real fault.
cd "$run_dir"
start=$(date +%s)
timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
verdict=$(grep -o "Verdict: .*" eqcheck.out | tail -1)
echo "eqcheck: $(basename "$netlist") in $(( $(date +%s) - start )) s, exit $status: ${verdict:-no verdict}"
[ $status -eq 0 ] || fail "exit $status, see $run_dir/eqcheck.out"
case $verdict in
    "Verdict: EQUIVALENT"*) echo "eqcheck: PASS" ;;
    *) fail "exit 0 without an EQUIVALENT verdict, see $run_dir/eqcheck.out" ;;
esac
