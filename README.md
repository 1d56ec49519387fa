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
clock.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

## Status

**SIGNOFF PASS** from the whole sign-off run on the layout of commit
ea2753d: the RTL frozen at 7c7ff07, routed, then closed by the ECO stage on
the routed database. Every check of the sign-off command passed, at every
corner in both modes, DRC and LVS included, and the run's figures are
recorded in `runs/signoff.csv`. The project's own checks (scan shift through
all eight chains of the final netlist, the four-state run, the trunk check,
the floorplan check) pass on the same layout. One item of the plan stays open
in `signoff/pending` (the lanes' place, below). The figures come from that run
unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss with OCV and derates | 12.5 ns, 0.35 ns uncertainty | +0.95 ns slack (func), +10.35 ns (shift, 40 ns) | sign-off, ea2753d |
| Hold at ff | 50 ps uncertainty | +0.090 ns slack | sign-off, ea2753d |
| APB clock | 25 ns, asynchronous | met, crossings bounded to 12.5 ns | sign-off, ea2753d |
| Port budgets | grid 5.0 ns, flow 6.3 ns, APB 11 ns | met (sdc and slack checks) | sign-off, ea2753d |
| Max transition | 1.0 ns data, 0.5 ns clock | met (clock pins 133 ps at tt) | sign-off, ea2753d |
| Clock trunks | met3 and met4, twice minimum width and spacing | 195 of 195 trunk nets at 0.6 um on met3 and met4 | trunk check, ea2753d |
| Modes | func, and scan shift at 25 MHz | both timed; 8 chains shift in simulation | sign-off and scan shift |
| Throughput | 200,000 cycles a frame | 132,236 cycles | testbench workload |
| Outline | 3:2, 45% starting utilization | 3431.60 x 2287.52 um, 44.9% | floorplan at RTL freeze |
| Keep-out | north-east, one fifth of the width | 686.32 um square, blocked on every layer | floorplan check |
| Edges | grid west, flow east, APB, clock, interrupt south | as specified | floorplan check |
| Layers | signals met1 to met4, power met4 and met5 | as specified | sign-off routing check |
| Static IR drop | 3% per rail (48 mV), 10 mW per SRAM | 0.09% (1.45 mV), fed over the met5 pins | sign-off, ea2753d |
| Size | about 36,000 cells | 32,973 synthesized, 45,919 placed and routed | sign-off, ea2753d |
| DRC and LVS | clean | clean | sign-off, ea2753d |

SRAM timing and power rest on the macro's typical-only view, so those figures
are estimates. The SRAM address and mask pins are held to 1.0 ns, because no
cell meets the view's 0.04 ns limit at ss with real wire.

Closed: the specification and plan with their review, the reference model,
the RTL at full size, the testbench (twelve runs, coverage 99.9% of lines and
98.5% of branches, mutant bars met), constraints by mode with the Grade 1
tightening script, the flow from synthesis to GDS with an ECO stage on the
routed database, the clock trunk rule, DRC,
LVS, timing, the equivalence and RTL checks, gate-level simulation, the scan
shift and four-state checks, and CI.

Open:
- the matching lanes sit west of the die centre instead of against the
  keep-out's south-west corner, where the plan puts the hottest logic beside
  the thermal sensor (pending row `lanes_beside_keepout`);
- two surviving mutants that no port-level test reaches (see
  `doc/verification.rst`);
- the hand-off views that the Makefile does not build yet: abstract LEF,
  Liberty for each corner and SPEF (GDS, DEF, netlist and SDC exist).

## Documents

- `doc/plan.rst`: the plan, with derived sizes and margins, floorplan,
  clocking, power and the RTL freeze.
- `doc/interface.rst`: everything seen at the ports and registers, enough to
  verify from.
- `doc/units.rst`: the contract between the RTL units.
- `doc/integration.rst`: clocks, resets, boundary budgets, pin order and
  power for the SoC team.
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
one line, `N passed, N failed`, and took about 10 minutes on a clean checkout.

`make signoff` rebuilds the layout to GDS from the committed files and runs
the whole sign-off, then the project's own checks of what sign-off does not
measure (scan shift through every chain of the final netlist, the four-state
run of control outputs after reset, the floorplan check; the trunk check runs
inside the routing stage). The flow can also be run stage by stage: `make
synth floorplan place cts route gds final eco`. A stage runs again when the
content of its inputs changes. `build/` holds every result and is never
committed.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict
alone signs the block off, the kit sky130A in `$PDK_ROOT`, and
OpenROAD-flow-scripts' sky130hd platform in `$FLOW_HOME`. Synthesis, place and
route, simulation and the equivalence check run on the tools listed, with
their versions and the step each runs, in `tools/README.rst`. OpenROAD draws
the layout pictures, KLayout merges the GDS, Verilator builds the testbench,
and `.ci/run` installs the few Debian packages that the checks use if they
are missing.
