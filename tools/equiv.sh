#!/usr/bin/env bash
# Equivalence of a flow netlist with the RTL
#
# Usage: tools/equiv.sh NETLIST.v OUT_DIR
# eqcheck refuses paths through a symbolic link and inputs in its working folder,
# so the job runs in the real folder of OUT_DIR with its inputs one folder below.
# Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a refused job.

set -euo pipefail

netlist=$(realpath "$1")
mkdir -p "$2"
out=$(realpath "$2")
root=$(realpath "$(dirname "$0")/..")
design=$root/${DESIGN_JSON:-design.json}
stages=$(realpath -m "${SYNTH_DIR:-build/synth}/stages")
libs_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-4}

rm -rf "$out/in"
mkdir -p "$out/in"
cd "$out"

# Reference from the RTL, without the scan outputs that only the netlist drives
echo "equiv: writing the reference"
mapfile -t rtl < <(python3 -c "import json,sys; print('\n'.join('$root/'+f for f in json.load(open('$design'))['files']))")
defines=()
for define in ${RTL_DEFINES:-}; do
    defines+=(-D "$define")
done
gatesyn ref --top gien_prs "${defines[@]}" \
    --lib "$libs_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$libs_dir/fakeram_256x128.lib" \
    --lib "$libs_dir/fakeram_256x64.lib" \
    --remove-port scan_out \
    --findings in/ref.findings \
    -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# Copy the netlist with scan_out made an inner wire
echo "equiv: preparing the netlist"
python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.compile(r',\s*scan_out\);')
if not header.search(text):
    sys.exit('equiv: scan_out not found in the module header')
text = header.sub(');', text, count=1)
text, count = re.subn(r'\n\s*output \[15:0\] scan_out;', '\n wire [15:0] scan_out;', text, count=1)
if count != 1:
    sys.exit('equiv: scan_out declaration not found')
open(sys.argv[2], 'w').write(text)
EOF

# Job: every Vt of the slow corner, scan held off, the three clocks
libs=""
for vt in RVT LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs="$libs'$libs_dir/asap7sc7p5t_$group', "
    done
done
hints=""
if [ -d "$stages" ]; then
    hints="hints: ['$stages']"
fi
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gien_prs'
verilog_design2_top: 'gien_prs'
liberty_files: [${libs}'$libs_dir/fakeram_256x128.lib', '$libs_dir/fakeram_256x64.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk', 'tap_tck']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
$hints
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

echo "equiv: proving $1 equal to the RTL"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -1
case "$status" in
    0) ;;
    1) echo "equiv: FAIL, the netlist differs from the RTL, see $out/run.log"; exit 1 ;;
    2) echo "equiv: FAIL, no answer, see $out/run.log"; exit 2 ;;
    *) echo "equiv: FAIL, the job could not run (exit $status), see $out/run.log"; exit 3 ;;
esac
echo "equiv: PASS"
