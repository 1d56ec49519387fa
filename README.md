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

Release 1.1 is the layout of commit 7995c04, which holds every layout
script of the release and the figures of its whole sign-off in
`runs/signoff.csv`. The commits after it add only documents and run records
(the README, the integration notes and the run records of 1.1). Release 1.0
was the layout of commit 0bdcd39 with the documents of commit 3f404ff, and
its figures stay in runs/fourth_signoff.rst and runs/release_1_0.rst.

**SIGNOFF PASS** from `make signoff SIGNOFF_FLAGS=--record` on the layout of
the release 1.1 scripts (29 passed, runs/release_1_1.rst), with the
project's own checks passing (scan shift through all eight chains, the
four-state run, the floorplan check on the placed and routed DEF, the trunk
check, the check of all five timing views) and `signoff/pending` empty. The
release run, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
7995c04, rebuilt the same layout byte for byte and gave SIGNOFF PASS with the release bars (30 passed, record within 2%) and all own checks passing. The figures below come from the whole sign-off with
the record unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss with OCV and derates | 12.5 ns, 0.35 ns uncertainty | +1.68 ns slack (func), +10.39 ns (shift, 40 ns) | sign-off, 7995c04 |
| Hold at ff | 50 ps uncertainty | +0.076 ns slack (func and shift) | sign-off, 7995c04 |
| APB clock | 25 ns, asynchronous | met, crossings bounded to 12.5 ns | sign-off, 7995c04 |
| Port budgets | grid 5.0 ns, flow 6.3 ns, APB 11 ns | met | sign-off, 7995c04 |
| Max transition | 1.0 ns data, 0.5 ns clock | met (register clock pins 135 ps at tt) | sign-off, 7995c04 |
| Clock trunks | met3 and met4, twice minimum width and spacing | 110 of 110 trunk nets at 0.6 um on met3 and met4 | trunk check, 7995c04 |
| clk insertion delay and skew at ss | budget 4.3 ns and 0.3 ns (plan) | 4.09 ns mean, 0.72 ns skew (skew over budget) | sign-off, 7995c04 |
| Modes | func, and scan shift at 25 MHz | both timed, timing views of both; 8 chains shift in simulation | sign-off, views check and scan shift |
| Throughput | 200,000 cycles a frame | 132,236 cycles | testbench workload |
| Outline | 3:2, 45% starting utilization | 3431.60 x 2287.52 um, 44.9% | floorplan at RTL freeze |
| Keep-out | north-east, one fifth of the width, sensor beside the hottest logic | 686.32 um square, blocked on every layer; lanes' centroid 34 um from its south-west corner, 88.8% of their area within 300 um | floorplan check, 7995c04 |
| Edges | grid west, flow east, APB, clock, interrupt south | as specified, every pin from the pin table | floorplan check |
| Layers | signals met1 to met4, power met4 and met5 | as specified | sign-off routing check |
| Static IR drop | 3% per rail (48 mV), 10 mW per SRAM | 0.09% (1.45 mV) inside the block, fed over its met5 pins | sign-off, 7995c04 |
| Size | about 36,000 cells | 32,973 synthesized, 42,498 placed and routed (spares included, decap and fill not) | sign-off, 7995c04 |
| DRC and LVS | clean | clean, with 269,109 decap cells | sign-off, 7995c04 |

SRAM timing and power rest on the macro's typical-only view, so those figures
are estimates. The SRAM address and mask pins are held to 1.0 ns, because no
cell meets the view's 0.04 ns limit at ss with real wire.

Changed since release 1.0:
- 128 groups of spare cells (1,920 cells: gates, buffers, scan flops with
  reset, ties) placed where the logic is, every register within 250 um of a
  group (worst 202 um), inputs tied, outputs open, held against repair, and
  checked by the floorplan check (plan, *Spare cells*; integration notes,
  *Spare cells and metal-only changes*);
- 10.5 nF of decap in 269,109 cells nearest the lanes, the clock tree and
  the SRAM edges, derived from the charge per cycle and a 70 mV droop, with
  its report in `make reports`;
- planned trees for `rst_n` and `presetn` from their synchronizers (settle
  6.15 and 2.51 ns at ss, recovery +6.33 and +22.74 ns, removal +0.96 and
  +0.28 ns), reported in `make reports`;
- SRAM read registers held over their own pins, now within 69.6 um of them
  (463 um in release 1.0), and held there by the floorplan check;
- the routed clock tree balanced on extracted wires, and the keep-out's
  corner left to the clock trunks; hold buffers 374 (914 in release 1.0);
- shift-mode timing views at ss and ff, and `make views-check` over all five
  views.

Open:
- the clk skew (0.72 ns at ss in sign-off) is over the plan's budget of
  0.3 ns. The routed balance reached 0.365 ns on the layout of release 1.0,
  but on the final layout its only round made the skew worse and was undone;
  the tree builder balances on estimates while the routed east half carries
  up to 1.6 times the estimated trunk load (runs/clock_skew.rst). Timing, the
  port-register bound (0.31 ns) and the latency budget are met;
- the supply droop inside the lanes' region is not analysed: the decap that
  fits there covers only part of the region's own charge, and no dynamic
  analysis of the grid is made (plan, *Decoupling capacitance*);
- one surviving control mutant (`u_apb.irq` never reset), equivalent under
  the stated reset behaviour (`doc/verification.rst`).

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
one line, `N passed, N failed`, and took about 9 minutes on a clean checkout.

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
