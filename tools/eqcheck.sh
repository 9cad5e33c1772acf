#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eqcheck.sh  Equivalence of a layout netlist with the RTL
# -----------------------------------------------------------------------------
#
# tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR FILE_LIST

set -euo pipefail
work_dir=$1
netlist=$2
stages=$3
file_list=$4

platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=(
    "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$srams/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level down.
mkdir -p "$work_dir/in"
root=$(pwd)
real=$(realpath "$work_dir")
rm -rf "$real/in/stages"
cp -r "$stages" "$real/in/stages"

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
mapfile -t sources < "$file_list"
gatesyn ref --top rsdec "${lib_args[@]}" --remove-port scan_out \
    --findings "$real/in/ref.findings" -o "$real/in/ref.v" "${sources[@]}"

# Netlist with the scan outputs made inner wires
python3 - "$netlist" "$real/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PYTHON

cat > "$real/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rsdec'
verilog_design2_top: 'rsdec'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$real"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
tail -5 run.txt
cd "$root"
if [ "$status" -ne 0 ]; then
    echo "eqcheck: exit $status, not proved equal (see $work_dir/run.txt)"
    exit 1
fi
echo "eqcheck: $netlist equals the RTL"
