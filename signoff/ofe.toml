# Sign-off configuration of the flat block, as implemented
include = "signoff/ofe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ofe.v"
def = "build/flow/final/ofe.def"
gds = "build/flow/final/ofe.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_shift.sdc"]

# The kit's SRAM, with a quiet behavioural model of the same timing
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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
