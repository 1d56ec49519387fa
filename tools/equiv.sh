#!/usr/bin/env bash
# Equivalence of a stage's netlist with the RTL, by eqcheck against a
# reference that gatesyn writes. Scan is held off, and the scan outputs,
# which the RTL ties low, are taken off both sides.
# Usage: tools/equiv.sh NETLIST.v WORK_DIR
set -euo pipefail
netlist=$1
work=$(mkdir -p "$2" && realpath "$2")
cells_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$(realpath build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib)
readarray -t rtl < rtl/files.f

mkdir -p "$work/in"
rm -f "$work/in/"*

# Reference from the RTL
gatesyn ref --top ofe --lib "$cells_lib" --lib "$sram_lib" \
  --blackbox sky130_sram_2kbyte_1rw1r_32x512_8 \
  --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# Candidate without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+ofe\s*\((.*?)\);", text, re.S)
ports = re.sub(r",?\s*scan_out\b", "", head[1]).lstrip(" ,\n")
text = text[:head.start(1)] + ports + text[head.end(1):]
text, count = re.subn(r"\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;", r"wire \1 scan_out;", text, count=1)
assert count == 1, "no scan_out port in the netlist"
open(sys.argv[2], "w").write(text)
PY

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ofe'
verilog_design2_top: 'ofe'
liberty_files: ['$cells_lib', '$sram_lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
JOB

cd "$work"
eqcheck --config job.yaml
