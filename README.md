# Sweetfern-OFE: occupancy-flow engine

The occupancy-flow engine estimates motion between two evidential occupancy
grids for the radar fusion SoC. It takes 256 x 256 grid cells a frame from the
grid-update block, matches every 4 x 4 block of the current frame against the
previous frame over a +/-4 cell window with 41 matching lanes, picks the best
displacement with a penalty for distance from last frame's vector, smooths
the vector field with a confidence-weighted 3 x 3 average and sends one 16-bit
flow word per block to the tracker. It is a flat block (`ofe`) in sky130
(sky130_fd_sc_hd and ten 512 x 32 SRAMs) for 80 MHz at ss, 1.60 V, 100 C under
the AEC-Q100 Grade 1 derates, with an APB3 register port on its own 40 MHz
clock. The lanes, its hottest logic, wrap the south-west corner of the
north-east keep-out that the SoC's thermal sensor goes into.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

<img src="doc/images/eco_rev2.png" alt="Revision 2 at the APB registers: rerouted nets in red" width="320">

## Status

Release 1.2 is revision 2 of the block: release 1.1 with a change in the
metal and via layers alone that adds IRQ_STATUS.OVERRUN and
IRQ_ENABLE.OVERRUN and reads ID as 0x4F46_4532 (`doc/interface.rst`,
*Registers*). Its release commit is b4af420, which holds the change script
(`eco/metal_eco.tcl`), the RTL and testbench patches (`eco/*.patch`), the
sign-off configuration of revision 2 (`signoff/ofe_eco.toml`) and the
recorded figures of both configurations in `runs/signoff.csv`. The commits
after it add only documents, run records and the make rule of the picture of
the change.

Release 1.1 stays the base that 1.2 builds on. Its RTL, testbench and layout
scripts are frozen, make rebuilds its layout byte for byte (its final DEF is
checked against `eco/base.sha256`), and `signoff/ofe.toml` still signs it
off. Release 1.1 was the layout of commit 7995c04 and release 1.0 the layout
of 0bdcd39; their figures stay in runs/release_1_1.rst and
runs/release_1_0.rst.

**SIGNOFF PASS** for revision 2 from `make eco-signoff-run
SIGNOFF_FLAGS=--record` (30 passed, runs/release_1_2.rst): no cell added,
removed, moved or resized, 46 nets rerouted against the plan's 46, met5,
via4 and every base layer unchanged. Its own checks pass: scan shift through
all eight chains of its netlist (chain 7 at 102 flops), the four-state run,
the floorplan check with the spares taken from the change's list, the trunk
check and the check of all five timing views, whose abstract equals release
1.1's pin for pin. The release run, `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout, gave SIGNOFF PASS for both configurations (release
1.1: 30 passed; revision 2: 31 passed, record within 2%) and made revision 2
byte for byte as recorded (runs/release_1_2.rst). The figures below come from
the revision 2 sign-off unless the row says otherwise.

| Target | Specification | Measured (revision 2) | Run |
|---|---|---|---|
| Core clock, setup at ss with OCV and derates | 12.5 ns, 0.35 ns uncertainty | +1.68 ns slack (func), +10.38 ns (shift, 40 ns) | sign-off of revision 2 |
| Hold at ff | 50 ps uncertainty | +0.076 ns slack (func and shift); pclk registers +0.157 ns | sign-off; reports |
| APB clock | 25 ns, asynchronous | pclk registers +12.67 ns setup at ss, crossings bounded to 12.5 ns | reports; sign-off |
| Port budgets | grid 5.0 ns, flow 6.3 ns, APB 11 ns | met | sign-off of revision 2 |
| Max transition | 1.0 ns data, 0.5 ns clock | met (register clock pins 135 ps at tt) | sign-off of revision 2 |
| Metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 46 nets rerouted, 2.37 mm of wire added; 18 spare cells used of 1,920 | sign-off frozen check, `make eco-reports` |
| Masks changed (picture above, right: the APB corner, 220 um square, rerouted nets in red) | metal and via only | li1, mcon, met1 to met4 and via to via3; met5, via4 and base layers as 1.1 | GDS comparison, frozen check |
| Clock trunks | met3 and met4, twice minimum width and spacing | 110 of 110 trunk nets at 0.6 um | trunk check of revision 2 |
| clk insertion delay and skew at ss | budget 4.3 ns and 0.3 ns (plan) | 4.09 ns mean, 0.72 ns skew (skew over budget) | sign-off of revision 2 |
| Modes | func, and scan shift at 25 MHz | both timed, views of both; 8 chains shift in simulation (chain 7: 102 flops) | sign-off, views check, scan shift |
| Throughput | 200,000 cycles a frame | 132,236 cycles | testbench workload |
| Outline | 3:2, 45% starting utilization | 3431.60 x 2287.52 um, 44.9% | floorplan at RTL freeze |
| Keep-out | north-east, one fifth of the width, sensor beside the hottest logic | 686.32 um square, blocked on every layer; lanes' centroid 34 um from its south-west corner | floorplan check |
| Edges | grid west, flow east, APB, clock, interrupt south | as specified, every pin from the pin table | floorplan check |
| Layers | signals met1 to met4, power met4 and met5 | as specified | sign-off routing check |
| Static IR drop | 3% per rail (48 mV), 10 mW per SRAM | 0.09% (1.45 mV) inside the block, fed over its met5 pins | sign-off of revision 2 |
| Size | about 36,000 cells | 32,956 synthesized (patched RTL), 42,498 placed and routed (spares included, decap and fill not) | sign-off of revision 2 |
| DRC and LVS | clean | clean | sign-off of revision 2 |

SRAM timing and power rest on the macro's typical-only view, so those figures
are estimates. The SRAM address and mask pins are held to 1.0 ns, because no
cell meets the view's 0.04 ns limit at ss with real wire.

Changed in release 1.2:
- IRQ_STATUS.OVERRUN, IRQ_ENABLE.OVERRUN and the new ID, in 18 spare cells of
  groups 091, 004 and 057 next to the APB registers (plan, *Revision 2*;
  integration notes, *Revision 2*);
- two spare flops moved from a `clk` leaf to a `pclk` leaf and the `presetn`
  tree, and cut into chain 7 at positions 18 and 19 (102 flops, order in
  `doc/scan_chain7_rev2.rst`);
- only the 46 nets that gain or lose a pin routed again, every other net held
  as it was; decap and fill unchanged;
- the testbench of revision 2 adds an overrun test aimed at the exact
  `pclk` edge of a frame end, and keeps every release 1.1 test;
- the design review of the change (R12-1 to R12-6 in
  `doc/design_review.rst`).

Open:
- the clk skew (0.72 ns at ss in sign-off) is over the plan's budget of
  0.3 ns, as in release 1.1, whose base layers revision 2 keeps. The routed
  balance reached 0.365 ns on the layout of release 1.0 (runs/clock_skew.rst).
  Timing, the port-register bound (0.31 ns) and the latency budget are met;
- the supply droop inside the lanes' region is not analysed (plan,
  *Decoupling capacitance*);
- one surviving control mutant (`u_apb.irq` never reset), equivalent under
  the stated reset behaviour, in both revisions (`doc/verification.rst`);
- the frozen testbench's `reset_min` run holds `presetn` for 4 cycles, half
  the interface's minimum of 8; the overrun test of revision 2 holds the full
  8 (`doc/verification.rst`);
- the groups next to the APB registers have no NAND2 or MUX2 left, so a
  further change there needs longer wires to other groups.

## Documents

- `doc/plan.rst`: the plan, with derived sizes and margins, floorplan,
  clocking, power and the RTL freeze.
- `doc/interface.rst`: everything seen at the ports and registers, enough to
  verify from.
- `doc/units.rst`: the contract between the RTL units.
- `doc/integration.rst`: clocks, resets, boundary budgets, pins and
  abutment, keep-out, power, scan and the hand-off views for the SoC team.
- `doc/design_review.rst`: review findings, their fixes and the tests that
  cover them.
- `doc/verification.rst`: testbench runs, coverage, mutants and the project's
  own checks, with what they leave out.
- `runs/index.rst`: the table of flow and sign-off runs, with a record of each
  run that decided something.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It lints the RTL, runs the sign-off command's lock, design and bench checks
with coverage and mutants, takes the flow through global placement and scan
stitching (failing on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), proves the stitched
netlist equal to the RTL, runs the early sign-off on the stitched placement
and holds the placed design to the floorplan and scan targets, and runs the
lock, design and bench checks of revision 2 on its patched copy. It ends with
one line, `N passed, N failed`, and took 12 minutes on a clean checkout
(7 passed) while a whole sign-off ran beside it.

`make signoff` rebuilds the layout of release 1.1 to GDS from the committed
files, ECO included, checks it against release 1.1's checksum, and runs the
whole sign-off, then the project's own checks of what
sign-off does not measure (scan shift through every chain of the final
netlist, the four-state run of control outputs after reset, the floorplan
check on the placed and the routed DEF, the check of the hand-off views) and
the reports. It then applies the metal-only change of revision 2 to that
database (`make eco-layout`), runs the sign-off of `signoff/ofe_eco.toml` on
it, and the same own checks and reports under `build/eco`.
`SIGNOFF_FLAGS=--release` applies the release bars to both, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves
the recorded figures. The trunk check runs inside the routing and ECO stages.
The flow can also be run stage by stage: `make synth floorplan place cts
route gds final eco`, and `make views` and `make reports` write the hand-off
views and reports under `build/`. A stage runs again when the content of its
inputs changes. `build/` holds every result and is never committed.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
alone signs the block off, the kit sky130A in `$PDK_ROOT`, and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`. Synthesis, place and
route, simulation and the equivalence check run on the tools listed, with
their versions and the step each runs, in `tools/README.rst`. OpenROAD draws
the layout pictures, KLayout merges the GDS, Verilator builds the testbench,
and `.ci/run` installs the few Debian packages that the checks use if they
are missing.
