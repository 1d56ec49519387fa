# Sweetfern-OFE: occupancy-flow engine

The occupancy-flow engine estimates motion between two evidential occupancy
grids for the radar fusion SoC. It takes 256 x 256 grid cells a frame from
the grid-update block, matches every 4 x 4 block of the current frame
against the previous frame over a +/-4 cell window with 41 matching lanes,
picks the best displacement with a penalty for distance from last frame's
vector, smooths the vector field and sends one 16-bit flow word per block to
the tracker. It is a flat block (`ofe`) in sky130 (sky130_fd_sc_hd and ten
512 x 32 SRAMs) for 80 MHz at ss, 1.60 V, 100 C under the AEC-Q100 Grade 1
derates, with an APB3 register port on its own 40 MHz clock.

<img src="doc/images/routed_rev5.png" width="400">

## Status

Release 2.1 is revision 5, a scripted ECO on revision 4's routed database:
delay cells at 78 scan shift endpoints, second cuts at the drivers of 22
clock nets, and new feeds of the south row's SRAM rings (plan, *Revision 5*;
record `runs/release_2_1.rst`). `signoff run signoff/ofe_rev5.toml --record`
on commit 7e8d019, with the specification's size limit of 36,000 planned
cells, gave **SIGNOFF PASS** (30 passed, DRC and LVS included; record
`runs/release_2_1_checks.rst`); the sign-off figures below come from that
run. The other figures come from runs on commit 74d4fb3, whose files build
revision 5's layout byte for byte from a clean checkout, as 7e8d019's do.
Release 2.1 is released at commit 077a4ee: its release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout and then `make
signoff-earlier SIGNOFF_FLAGS=--release` on the same build, gave SIGNOFF
PASS with the release bars for all five configurations, rebuilt every
layout byte for byte, and failed only in listed misses (`runs/release_2_1.rst`,
*Release run*). Later commits change documents and records only.

| Target | Specification or plan | Revision 4 (release 2.0) | Revision 5 | Run |
|---|---|---|---|---|
| Cells after synthesis | about 36,000 planned, at most 54,000 | 32,956 | 32,956 | sign-off at 7e8d019 |
| Setup at ss | 12.5 ns, 0.35 ns uncertainty | +1.412 ns | +1.407 ns | sign-off at 7e8d019 |
| Hold at ff | 50 ps uncertainty | +0.106 ns | +0.106 ns | sign-off at 7e8d019 |
| Max transition | 1.0 ns data, 0.5 ns clock | 0.972, 0.480 ns | 0.972, 0.480 ns | `make rev5-reports` |
| DRC, LVS, equivalence, bench, coverage, mutants | clean, pass | pass | pass (one surviving control mutant) | sign-off at 7e8d019 |
| ECO (frozen table, plan's bounds) | 79 cells, 226 nets | | 78 cells added, 210 nets, none moved | sign-off at 7e8d019 |
| Droop, bound case, against its own allowance | ss 52.1, ff 105.8 mV (derived) | 42.3 mV, **96.1 mV** (74.3) | 42.2 mV, 96.1 mV | `make rev5-droops` |
| Droop in scan shift | ss 86.7, ff 108.0 mV (derived) | **84.9 mV** (80.1), **159.9 mV** (76.5) | 84.8 mV, **160.4 mV** | `make rev5-droops` |
| Timing with each cell's drop | no negative slack | shift hold at ff **-0.010 ns** | functional +0.658 / +0.086 ns, shift hold +0.040 ns (ff), +0.223 ns (ss) | `make droop-timing-rev5`, `droop-timing-shift-rev5` |
| Grid EM at Tj 125 C | within the mission's limit | **-0.163** at 3 ring columns | pass, worst +0.001 | `make em-grid-rev5` |
| Clock and signal EM | no clock net at its limit below 150 C | **22 nets** from 134.4 C | none (worst 150.4 C) | `make em-signal-rev5` |
| clk insertion delay, skew at ss | 4.3 ns, 0.3 ns (plan) | **4.81**, 0.26 ns | **4.81**, 0.26 ns | `make rev5-reports` |
| Views, floorplan, scan shift, four-state | pass | pass | pass | `make rev5-views-check` and the other `rev5-` checks |
| Power at ss | | 197.8 mW | 197.8 mW (SRAMs an estimate) | sign-off at 7e8d019 |

The droop and EM rows are the project's own analyses, and SRAM figures rest
on the macro's typical-only view. Each droop allowance is derived on the
layout from the check that the drop endangers in that case; none is a
figure of the specification. Bold figures miss their target.

Closed in revision 5: hold in shift at the drop, the bound droop at ff,
the droop in shift at ss, grid EM of the south row's ring columns, the 22
clock nets, `reset_min` at the interface's 8-cycle minimum (a bench patch
of its own), stamp races in `make signoff`, the pending list, CI time,
CI on the delivered sources, and the size limit at the specification's
36,000 planned cells.

Open (each in `signoff/pending` where a check fails):
- droop in scan shift at ff, 160.4 mV over its 108.0 mV allowance; the
  timing with each cell's drop passes
- every SRAM connection reaches its EM limit between 125.0 and 129.4 C
- clk insertion delay 4.81 ns over the plan's 4.3 ns
- grid EM of release 1.1 and revisions 2, 3 (-0.007) and 4 (-0.163)
- the droop model leaves out the lanes' glitches and the SRAMs' own
  capacitance

The history of releases 1.0 to 2.1 is in [doc/releases.rst](doc/releases.rst).

## Building and testing

CI runs the test command on every landing through `.ci/run`:

    make ci

It simulates the delivered sources, revision 2's RTL (`rtl/` with
`eco/rtl.patch`) with revision 5's bench, through the sign-off command's
lock, design and bench checks with coverage and mutants (`make
rev5-function`, `make rev5-mutants`). Beside that it lints the RTL, takes
revision 4's flow through scan stitching with its checks and early
sign-off, proves that netlist equal to revision 2's RTL, and runs the
analyses' cases and the stamp race case. On a clean checkout of fe14397
it passed 8 of 8 in 699 s, `make ci` taking 11 minutes, on the default
CPUs (the flow line on eight, the simulations on four); on seven CPUs
(a2d9a69) it took 16 minutes.
Release 1.1's RTL and bench are simulated in its whole sign-off run in
`make signoff`.

`make signoff` rebuilds every layout from the committed files, holds the
earlier ones to their recorded checksums, signs off release 1.1 and revision
5, and runs revision 5's own checks and analyses in two lines of at most
two sign-off runs (85 minutes in release 2.1's release run).
`make signoff-earlier` signs off revisions 2, 3 and 4 on that build
(88 minutes). `SIGNOFF_FLAGS` adds
`--release` or `--record`. The flow also runs stage by stage (`make synth`
to `make final`, `make rev4-layout`, `make rev5-layout`). Results go to
`build/`, which is never committed.

## What the project needs

- the installed sign-off command `signoff`, whose verdict alone signs the
  block off
- sky130A in `$PDK_ROOT` and OpenROAD-flow-scripts' sky130hd platform in
  `$FLOW_HOME`
- the tools for synthesis, layout, simulation and equivalence, whose
  versions and steps are in [tools/README.rst](tools/README.rst)
- OpenROAD (pictures), KLayout (GDS merge), Verilator (testbench), flock
  and the Debian packages that `.ci/run` installs

## Documents

- [Plan](doc/plan.rst), the specification with floorplan and clocking
- [Interface](doc/interface.rst), ports and registers
- [Units](doc/units.rst), the contract between the RTL units
- [Integration notes](doc/integration.rst), for the SoC team
- [Verification](doc/verification.rst)
- [Design review](doc/design_review.rst)
- [Releases](doc/releases.rst), from 1.0 to 2.1
- [Runs](runs/index.rst), the table of runs and their records
