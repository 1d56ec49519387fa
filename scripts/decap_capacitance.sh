#!/usr/bin/env bash
# Capacitance of each decap cell at ss, 1.60 V and 100 C, by a 1 MHz AC analysis of the cell's
# transistor netlist with the kit's models. The figures go into decap_cells in flow/settings.tcl.
set -euo pipefail
kit=$PDK_ROOT/sky130A
work=${1:-build/decap_capacitance}
mkdir -p "$work"

for cell in decap_12 decap_8 decap_6 decap_4 decap_3; do
  cat > "$work/$cell.sp" <<DECK
* $cell between the rails, ss, 1.60 V, 100 C
.lib $kit/libs.tech/combined/sky130.lib.spice ss
.include $kit/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
.temp 100
Vsupply vpwr 0 DC 1.6 AC 1
Xcell 0 0 vpwr vpwr sky130_fd_sc_hd__$cell
.control
ac lin 1 1e6 1e6
let farads = imag(i(Vsupply)) / (2 * 3.14159265 * 1e6)
print -farads * 1e15
.endc
.end
DECK
  value=$(ngspice -b "$work/$cell.sp" 2>&1 | sed -n 's/^-farads \* 1e15 = *//p')
  [ -n "$value" ] || { echo "error: no result for $cell" >&2; exit 1; }
  printf "sky130_fd_sc_hd__%-9s %.1f fF\n" "$cell" "$value"
done
