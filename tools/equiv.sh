#!/usr/bin/env bash
# Equivalence of the last flow netlist with the RTL
#
# usage: equiv.sh OUT_DIR ODB STAGES_DIR "LIBS" RTL...
set -euo pipefail

synth_exe=${SYNTH_EXE:-gatesyn}
pnr_exe=${PNR_EXE:-laypnr}
equiv_exe=${EQUIV_EXE:-eqcheck}
out=$1
odb=$2
stages=$3
libs=$4
shift 4
rtl=("$@")

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
mkdir -p "$out/in"
out=$(realpath "$out")
cd "$out"
rm -rf in/stages
cp -r "$stages" in/stages
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
parameter_args=()
for parameter in ${EQUIV_PARAMETERS:-}; do
    parameter_args+=(-G "$parameter")
done

echo "equiv: writing the reference from ${#rtl[@]} RTL files"
"$synth_exe" ref --top tpcc "${lib_args[@]}" "${parameter_args[@]}" --remove-port scan_out --findings in/ref.found \
    -o in/ref.v "${rtl[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

echo "equiv: writing the netlist of $odb"
cat > write_netlist.tcl <<TCL
read_db $odb
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} in/net_full.v
TCL
"$pnr_exe" -exit -no_init write_netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }

# Take the scan outputs off the netlist copy, as off the reference
python3 - <<'PY'
import re
from pathlib import Path
text = Path("in/net_full.v").read_text()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", body)
Path("in/net.v").write_text(head + ";" + body)
PY

# An x in the reference may take any value where the reference holds one
golden_x=free
if grep -q "^x " in/ref.found; then
    golden_x=dont_care
fi

libs_yaml=$(printf "'%s', " $libs)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tpcc'
verilog_design2_top: 'tpcc'
liberty_files: [${libs_yaml%, }]
mode: replace
golden_x: ${golden_x}
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 1800
threads: 8
YAML

echo "equiv: proving the netlist against the RTL"
set +e
"$equiv_exe" --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
tail -5 eqcheck.out
case $status in
    0) echo "equiv: PASS" ;;
    1) echo "equiv: FAIL, the netlist differs from the RTL" ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    *) echo "equiv: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
