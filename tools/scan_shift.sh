#!/usr/bin/env bash
# Scan shift of a stitched netlist in poppy, with the kit's cell models.
# Usage: tools/scan_shift.sh NETLIST.v CHAIN_REPORT WORK_DIR
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 NETLIST.v CHAIN_REPORT WORK_DIR" >&2
  exit 2
fi
netlist=$1
report=$2
work=$3
cpus=${SIM_CPUS:-8-11}
threads=${SIM_THREADS:-4}
cell_models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in "$netlist" "$report" "$cell_models/sky130_fd_sc_hd.v" "$cell_models/primitives.v"; do
  if [[ ! -f $file ]]; then
    echo "FAIL: $file not found" >&2
    exit 2
  fi
done
mkdir -p "$work"
rm -f "$work/chains.f"

# Chain lengths
set +e
python3 scripts/scan_chains.py --netlist "$netlist" --report "$report" --plusargs "$work/chains.f" \
  > "$work/chains.log" 2>&1
trace_status=$?
set -e
cat "$work/chains.log"
if [[ ! -s $work/chains.f ]]; then
  echo "FAIL: no chain lengths for $netlist" >&2
  exit 2
fi

# Flops get a unit clock-to-output delay and every other cell none, so a clock
# tree's buffers never let a flop capture its neighbour's new value.
set +e
taskset -c "$cpus" poppy sim --threads "$threads" --build-threads "$threads" \
  --timescale 1ns/1ps -nospecify -DFUNCTIONAL '-DUNIT_DELAY=#1' \
  -v "$cell_models/primitives.v" -v "$cell_models/sky130_fd_sc_hd.v" \
  -v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "$netlist" tests/scan_shift_tb.sv --top scan_shift_tb -f "$work/chains.f" \
  > "$work/sim.log" 2>&1
sim_status=$?
set -e

grep -E "^(PASS|FAIL) chain|^chain [0-9]+:|^chains:" "$work/sim.log" || true
if ! grep -qE "^chains: [0-9]+ passed, 0 failed$" "$work/sim.log"; then
  echo "FAIL: scan shift (simulator exit $sim_status, log $work/sim.log)" >&2
  tail -5 "$work/sim.log" >&2
  exit 1
fi
if [[ $sim_status -ne 0 || $trace_status -ne 0 ]]; then
  echo "FAIL: simulator exit $sim_status, chain trace exit $trace_status" >&2
  exit 1
fi
