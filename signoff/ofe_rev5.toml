# Sign-off configuration of revision 5: an ECO on revision 4's routed database
include = "signoff/ofe.limits.toml"
design = "rev5/design.json"

[vars]
rev4 = "build/rev4/flow"
rev5 = "build/rev5"

# Revision 4's synthesized RTL, which revision 5 does not change, and the changed layout
[files]
synth = "$rev4/synth/ofe.v"
def = "$rev5/final/ofe.def"
gds = "$rev5/final/ofe.gds"

# Revision 4's layout, held but for the cells and nets of the ECO
[frozen]
start = "$rev4/final/ofe.def"
keep = ["logic", "placement", "ports", "pins", "pin_order", "outline"]
reason = "revision 5 adds delay cells at scan shift endpoints in the sites of decap and fill cells, second cuts at clock drivers and supply vias at the SRAM rings, on revision 4's routed database; every other cell stays where it is"

# The plan's bounds: a delay cell and two nets for each of the 79 endpoints, the 22 clock nets with at
# most two signal nets in the way of each, and the two supply nets. The frozen check counts no decap or
# fill cell, so the ones whose sites the delay cells took are neither removed cells nor exceptions.
[[goal]]
figure = "cells_added"
max = 79

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 226

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_shift.sdc"]

# The kit's SRAM, with a quiet behavioural model of the same timing
# The flow's copy of its LEF gives every input pin a gate area, which the
# kit's lacks, so that the antenna check sees the nets into the SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$rev4/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# SRAM address and mask pins
# The view limits their slew to 0.04 ns, the edge of its table. At ss no cell
# reaches that with real wire: placed drivers gave 0.45 to 0.7 ns and an inv_16
# gives 0.034 ns only from a 10 ps input slew. They are held to the design's
# 1.0 ns, and SRAM timing is an estimate on the typical-only view.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the 0.04 ns slew limit of the SRAM view is the edge of its table and no sky130hd cell meets it at ss with real wire"

# Crossings
# Levels between the core and register domains, each through two flops
[[crossing]]
scheme = "synchroniser"
from = ["u_frame_ctrl.snapshot_request", "u_frame_ctrl.busy", "u_frame_ctrl.core_active", "u_apb.snapshot_answer"]
reason = "four-phase snapshot request and answer, core busy and core-active levels"

# Snapshot and frame-done flag, held while the handshake that qualifies them is open
[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_enable", "u_apb.snapshot_continuous", "u_apb.snapshot_start", "u_apb.snapshot_prior_clear", "u_apb.snapshot_lambda", "u_frame_ctrl.snapshot_frame_done"]
reason = "held registers that do not change while the request is high; read after the answer or the request has passed its synchronizer"

# Reset inputs, through the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized for assertion and release"

[[crossing]]
scheme = "static"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "held at their inactive level by case analysis during scan shift"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned, so the byte offset is ignored, and no writable field lies above bit 3"
