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

## Status

Release 1.0 is the commit tagged `v1.0`. It differs from commit 0bdcd39, on
which the release run was made from a clean checkout, only in documents and
run records.

**SIGNOFF PASS** from the fourth whole sign-off, on the layout rebuilt from
a clean checkout of commit 2c27e27 by `make signoff` (runs/fourth_signoff.rst):
every check of the sign-off command passed at every corner in both modes,
DRC and LVS included, and its figures are recorded in `runs/signoff.csv`.
The project's own checks (scan shift through all eight chains of the final
netlist, the four-state run, the floorplan check on the placed and routed
DEF, the trunk check, the check of the hand-off views) pass on the same
layout, and `signoff/pending` is empty. The release run, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of 0bdcd39, rebuilt the same layout byte for byte and gave SIGNOFF
PASS with the release bars (30 passed, runs/release_1_0.rst). The figures below
come from the fourth whole sign-off unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss with OCV and derates | 12.5 ns, 0.35 ns uncertainty | +1.47 ns slack (func), +10.36 ns (shift, 40 ns) | sign-off, 2c27e27 |
| Hold at ff | 50 ps uncertainty | +0.104 ns slack | sign-off, 2c27e27 |
| APB clock | 25 ns, asynchronous | met, crossings bounded to 12.5 ns | sign-off, 2c27e27 |
| Port budgets | grid 5.0 ns, flow 6.3 ns, APB 11 ns | met; least margin 1.41 ns at `flow_ready` (flow's report) | sign-off and `make reports`, 2c27e27 |
| Max transition | 1.0 ns data, 0.5 ns clock | met (register clock pins 136 ps at tt) | sign-off, 2c27e27 |
| Clock trunks | met3 and met4, twice minimum width and spacing | 157 of 157 trunk nets, all at 0.6 um on met3 and met4 | trunk check, 2c27e27 |
| clk insertion delay and skew at ss | budget 4.3 ns and 0.3 ns (plan) | 3.85 ns mean, 0.64 ns skew (skew over budget) | sign-off, 2c27e27 |
| Modes | func, and scan shift at 25 MHz | both timed; 8 chains shift in simulation | sign-off and scan shift |
| Throughput | 200,000 cycles a frame | 132,236 cycles | testbench workload |
| Outline | 3:2, 45% starting utilization | 3431.60 x 2287.52 um, 44.9% | floorplan at RTL freeze |
| Keep-out | north-east, one fifth of the width, sensor beside the hottest logic | 686.32 um square, blocked on every layer; lanes' centroid 27 um from its south-west corner, 88.9% of their area within 300 um | floorplan check, 2c27e27 |
| Edges | grid west, flow east, APB, clock, interrupt south | as specified, every pin from the pin table | floorplan check |
| Layers | signals met1 to met4, power met4 and met5 | as specified | sign-off routing check |
| Static IR drop | 3% per rail (48 mV), 10 mW per SRAM | 0.09% (1.45 mV) inside the block, fed over its met5 pins | sign-off, 2c27e27 |
| Size | about 36,000 cells | 32,973 synthesized, 41,772 placed and routed | sign-off, 2c27e27 |
| DRC and LVS | clean | clean | sign-off, 2c27e27 |

SRAM timing and power rest on the macro's typical-only view, so those figures
are estimates. The SRAM address and mask pins are held to 1.0 ns, because no
cell meets the view's 0.04 ns limit at ss with real wire.

Closed in release 1.0:
- the specification and plan with their reviews, the reference model, the
  RTL at full size (frozen at 7c7ff07), the testbench (twelve runs, coverage
  99.9% of lines and 98.5% of branches, mutant bars met, one documented
  survivor);
- constraints by mode with the Grade 1 tightening script, and the flow from
  synthesis to GDS with an ECO stage, driven by make;
- the lanes, the hottest logic, round the keep-out's south-west corner, held
  there by the floorplan check on the placed and routed DEF;
- a pin table that places every pin, checked against the DEF;
- the clock tree built to a latency budget, with scan chains reordered by
  clock leaf (914 hold buffers, against 5,845 before);
- planned scan_en and test_mode trees with their settle time;
- the flow's routed report and repair extracting as sign-off does;
- the hand-off views (`make views`: netlists, abstract LEF, Liberty and SPEF
  at ss, tt and ff, constraints), checked against the routed block by
  `make views-check`, and the reports (`make reports`).

Open:
- the clk skew (0.64 ns at ss) is over the plan's budget of 0.3 ns, because
  branches behind clock gates are balanced only coarsely; timing and the
  port-register bound are met (*Clock tree to its budget*);
- the core reset's distribution tree is still built by repair, not by plan;
- no check of our own holds the SRAM read registers beside their macros after
  placement (they are held there during global placement);
- one surviving control mutant (`u_apb.irq` never reset), equivalent under
  the stated reset behaviour (`doc/verification.rst`);
- the tt timing view is written but not checked by `make views-check`, and
  scan shift has no timing view (the block is timed in shift on its own).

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
and holds the placed design to the floorplan and scan targets. It ends with
one line, `N passed, N failed`, and took about 6 minutes on a clean checkout.

`make signoff` rebuilds the layout to GDS from the committed files, ECO
included, and runs the whole sign-off, then the project's own checks of what
sign-off does not measure (scan shift through every chain of the final
netlist, the four-state run of control outputs after reset, the floorplan
check on the placed and the routed DEF, the check of the hand-off views) and
the reports. `SIGNOFF_FLAGS=--release` applies the release bars, and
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
