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

<img src="doc/images/droop_rev3.png" alt="Supply droop of revision 3 on release 1.3's droop model, lanes and window at full activity, ss" width="480">

## Status

Release 2.0 is revision 4 of the block: revision 2's RTL laid out again
from synthesis to GDS with a supply that holds the lanes' droop, met4 supply
pins on the north and south edges, met5 straps of 8.0 um, decap in every
free site, the SoC's feed at the keep-out's edge, the routed hold margin of
0.2 ns at the core's registers and columns of cuts at the SRAM rings' short
via arrays (plan, *Revision 4: supply for the lanes*; integration notes,
*Revision 4*). The release commit is e8b31f1: `make signoff
SIGNOFF_FLAGS=--release` ran once from a clean checkout of it and took
268 minutes (`runs/release_2_0.rst`, *Release run*). The commits
after it change documents only. The figures below come from that run; it
rebuilt all four layouts byte for byte as recorded (revision 4's DEF
cfef716f...), and revision 4's sign-off and analyses gave the figures of
the runs recorded before it, to the last digit.

<img src="doc/images/routed_rev4.png" alt="Routed layout of revision 4" width="480">

<img src="doc/images/droop_rev4.png" alt="Supply droop of revision 4, lanes and window at full activity, ss" width="480">

**SIGNOFF PASS** with the release bars for all four configurations in the
release run: revision 4 (`signoff/ofe_rev4.toml`, 30 passed, DRC and LVS
included, record within its bars), and the earlier releases rebuilt beside
it, release 1.1 (30 passed), revision 2 (31 passed) and revision 3
(31 passed). The recorded figures are in `runs/signoff.csv`; the
record is `runs/release_2_0.rst`.

| Target | Specification or plan | Measured (revision 4) | Run |
|---|---|---|---|
| Core clock, setup at ss | 12.5 ns, 0.35 ns uncertainty | +1.412 ns (func, `flow_ready` port path) | sign-off of revision 4 |
| Hold at ff | 50 ps uncertainty | +0.106 ns | sign-off of revision 4 |
| Max transition | 1.0 ns data, 0.5 ns clock | pass; 0.972 ns data at `scan_en_tree_2_25/A`, 0.480 ns clock | sign-off of revision 4, `make rev4-reports` |
| DRC, LVS, equivalence, bench, coverage, mutants | clean, pass | pass (one surviving control mutant, as before) | sign-off of revision 4 |
| Supply droop, bound case (own analysis) | revision 4's own allowance 52.1 mV (plan's derivation) | pass at ss: 42.3 mV on 6.4 mV static; **fails** at ff: 96.1 mV on 7.6 mV (revision 3 on the same model: 133.0 and 212.8 mV on 63.7 and 73.5 mV) | `make droop-rev4`, `make droop-allowance-rev4` |
| Timing at the droop (own analysis) | no negative slack | pass: setup +0.657 ns at ss, hold +0.086 ns at ff (revision 3: -2.022 and -0.089 ns) | `make droop-timing-rev4` |
| Scan shift at the droop (own analysis) | 70 mV; no negative slack | **fails**: 84.9 mV at ss, 159.9 mV at ff; hold in shift -0.010 ns at ff on two paths (first layout -0.047 ns) | `make droop-shift-rev4`, `make droop-timing-shift-rev4` |
| EM of the power grid at Tj 125 C (own analysis) | every piece within the mission's limit | **fails** at three SRAM ring columns (-0.16, limit at 119.5 C); every other class passes, the keep-out's corner strap at +0.99 | `make em-grid-rev4` |
| EM of clock and signal nets (own analysis) | every piece within the limit; no clock net at its limit below 150 C | pass at 125 C on every net; **22 clock nets** reach their limit from 134.4 C (revision 3: 54) | `make em-signal-rev4` |
| clk insertion delay and skew at ss | 4.3 ns and 0.3 ns (plan) | 4.81 ns mean (over budget), 0.26 ns skew | `make rev4-reports` |
| Views, floorplan, scan shift, four-state | pass | views 87 passed; floorplan of the routed DEF, spares and 8 chains pass | `make rev4-views-check`, `rev4-floorplan`, `rev4-scan-shift`, `rev4-four-state` |
| Power at ss | | 197.8 mW (SRAMs an estimate) | sign-off of revision 4 |
| Size | about 36,000 cells | 32,956 synthesized | sign-off of revision 4 |

Open for release 2.0:
- the bound droop at ff (96.1 mV) stays over the allowance after three
  attempts (met4 pins and wider met5, decap in every free site, the feed
  at the keep-out's edge); the hold check at ff at that drop passes;
- the droop in scan shift (84.9 mV at ss, 159.9 mV at ff) stays over the
  70 mV after the same three attempts, and hold in shift at ff fails at
  the drop by 0.010 ns on `u_argmin.level_1[1][29]/D` (a check the timer
  makes in shift) and by 0.008 ns on the scan input of
  `u_smoother.line[0][9]`;
- three five-cut ring columns at the south ends of the south row's VDD
  ring bars fail grid EM at 125 C (-0.16, -0.13, -0.12). They carry the
  ring corner's current, the other net's strap leaves room for no more
  cuts, and the check takes them as fed at the end that their strap
  covers. The single-cut ring arrays (-0.56 judged a cut) now pass;
- 22 clock nets reach their EM limit below 150 C, where second cuts were
  refused for spacing;
- clk insertion delay (4.81 ns) over the plan's 4.3 ns;
- the ring columns' landings close the SoC's met5 gap at 16 places over
  the SRAMs (integration notes);
- the frozen testbench's `reset_min` run holds `presetn` for 4 cycles, half
  the interface's 8; the testbench is locked;
- the glitches of the lanes are not in the droop model's bound case, and the
  SRAMs' own capacitance is left out (it did not solve in 20 minutes);
- in the release run, the step `eco-layout` failed in 2 seconds: it began
  at the same moment as release 1.1's own checks, and the two make runs
  raced on the content stamp of release 1.1's stage `4_global` (a missing
  `4_global.sha.new`). The next step, `rev3-layout`, built revision 2's
  layout through its prerequisites, byte for byte as recorded, and every
  later step ran on it. The four lines of `make signoff` share those stamps,
  and nothing in it keeps two make runs off one stamp at once;
- revision 3 (release 1.3) now fails the grid EM check by -0.007 at one
  seven-cut ring column (`u_cost.g_sram[3]`, VDD, 3.442 mA against 3.417
  mA, limit reached at 124.8 C). It passed at release 1.3. The check has
  since learned to judge a ring by its array with the most current a cut
  and to feed a ring array at the cut nearest its strap's centre. The
  release run's `rev3-vias` step still finds the committed via list to be
  the fixed point of the selection. Revision 4 replaces revision 3 for new
  parts;
- the droop analyses of release 1.1 and revisions 2 and 3 are no longer
  part of `make signoff` (about 40 minutes each); revision 3's figures on
  the completed model come from `make droop-rev3` and `droop-timing-rev3`
  in an earlier session.

### Release 1.3

Release 1.3 is revision 3 of the block: revision 2 (release 1.2) with 433
via4 arrays of its supply made into columns of five or seven cuts, in metal
alone, so that the power grid meets the electromigration (EM) limits of the
Grade 1 mission. It also brings the project's own EM and supply droop
analyses, which `make signoff` ran on every signed-off layout in that release (from release 2.0 the droop analyses run on revision 4 alone there). These are
the project's analyses, not sign-off's: the sign-off command checks neither.
The methods, limits and assumptions are in the plan (*Electromigration*,
*Supply droop*, *Revision 3: via arrays of the supply*) and the results in
`runs/release_1_3.rst`. The release commit is 3eb196e: the release run was
made on 4106f88, and 3eb196e changes one make rule of the analyses (the
busiest-cycle table's sign-off run), with which the two steps it had stopped
were run again in that build. The commits after 3eb196e add documents only.
The figures below come from the release run.

Function, ports, registers (ID 0x4F46_4532), pins, timing and the netlist are
revision 2's: revision 3's netlist is revision 2's byte for byte. Revision 2
(`signoff/ofe_eco.toml`) and release 1.1 (`signoff/ofe.toml`) stay the
frozen bases that revision 3 builds on, and make rebuilds both byte for byte.

**SIGNOFF PASS** for revision 3 from `signoff run signoff/ofe_rev3.toml
--record` (30 passed): no cell added, removed, moved or resized, every layer
from li1 to via3, every base layer, the pins and the outline held to revision
2's, only the two supply nets changed. Its own checks pass: floorplan,
trunks, views (82 passed, the abstract adding met5 obstructions over the 433
landings) and the netlist identity with revision 2. The release run, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout, gave SIGNOFF PASS for
all three configurations (release 1.1: 30 passed; revisions 2 and 3: 31
passed, record within 2%), rebuilt each layout byte for byte, and passed 33
of its 41 own steps. The 8 that failed are the grid EM of release 1.1 and
revision 2 and the droop and droop timing of all three, listed under Open.

| Target | Specification | Measured (revision 3) | Run |
|---|---|---|---|
| Core clock, setup at ss with OCV and derates | 12.5 ns, 0.35 ns uncertainty | +1.68 ns slack (func), +10.38 ns (shift, 40 ns) | sign-off of revision 3 |
| Hold at ff | 50 ps uncertainty | +0.076 ns slack (func and shift); pclk registers +0.157 ns | sign-off; reports of revision 2 |
| APB clock | 25 ns, asynchronous | pclk registers +12.67 ns setup at ss, crossings bounded to 12.5 ns | reports of revision 2; sign-off |
| Port budgets | grid 5.0 ns, flow 6.3 ns, APB 11 ns | met | sign-off of revision 3 |
| Max transition | 1.0 ns data, 0.5 ns clock | met (register clock pins 135 ps at tt) | sign-off of revision 3 |
| Metal-only change (revision 3) | no cell added, removed, moved or resized | 0, 0, 0, 0; no signal net changed; 433 via4 arrays, 2,248 cuts added | sign-off frozen check, `eco/rev3_vias.tsv` |
| Masks changed by revision 3 | metal and via only | via4, met5, and met4 on existing metal; li1 to via3 and base layers as revision 2 | frozen check, GDS comparison |
| EM of the power grid, 15 years at Tj 125 C (own analysis) | every piece within the mission's limit | pass at release 1.3 (release 2.0's check, with its ring feed rule, gives -0.007 at one ring column: see *Status*); thinnest +0.05 (met4 strap at the keep-out's corner), SRAM ring arrays +0.11, limits reached from 126.6 C; revision 2 failed on 61 single-cut via4 arrays | `make em-grid-rev3`, runs/release_1_3.rst |
| EM of clock and signal nets (own analysis) | every wire and via within the mission's limit | pass; +0.13 at the clock trees' single via1 cuts (limit at 129.1 C), +0.53 on wires | `make em-signal-rev3` |
| Supply droop (own analysis) | 70 mV on top of the static drop (plan) | **fails**: 149.7 mV at ss, 243.9 mV at ff with the lanes and window at full activity (workload: 93.6 mV at ss), on 66.8 mV of static drop | `make droop-rev3` |
| Timing at the droop (own analysis) | no negative slack | **fails**: setup -2.39 ns at ss, hold -0.11 ns at ff, both on lane paths | `make droop-timing-rev3` |
| Static IR drop | 3% per rail (48 mV) | 1.45 mV in sign-off (straps held at the supply along their length); 24.8 mV a rail at ss on the workload fed at the strap ends (own analysis) | sign-off of revision 3; `make droop-rev3` |
| Clock trunks | met3 and met4, twice minimum width and spacing | 110 of 110 trunk nets at 0.6 um | trunk check of revision 3 |
| clk insertion delay and skew at ss | budget 4.3 ns and 0.3 ns (plan) | 4.09 ns mean, 0.72 ns skew (skew over budget) | sign-off of revision 2 |
| Modes | func, and scan shift at 25 MHz | both timed, views of both; 8 chains shift in simulation (chain 7: 102 flops) | sign-off, views check, scan shift of revision 2 |
| Throughput | 200,000 cycles a frame | 132,236 cycles | testbench workload |
| Outline | 3:2, 45% starting utilization | 3431.60 x 2287.52 um, 44.9% | floorplan at RTL freeze |
| Keep-out | north-east, one fifth of the width, sensor beside the hottest logic | 686.32 um square, blocked on every layer; lanes' centroid 34 um from its south-west corner | floorplan check |
| Edges | grid west, flow east, APB, clock, interrupt south | as specified, every pin from the pin table | floorplan check |
| Layers | signals met1 to met4, power met4 and met5 | as specified | sign-off routing check |
| Size | about 36,000 cells | 32,956 synthesized, 42,498 placed and routed (spares included, decap and fill not) | sign-off |
| DRC and LVS | clean | clean | sign-off of revision 3 |

SRAM timing and power rest on the macro's typical-only view, so those figures
are estimates, and so are the SRAMs' currents in the EM and droop analyses.
The SRAM address and mask pins are held to 1.0 ns, because no cell meets the
view's 0.04 ns limit at ss with real wire.

Changed in release 1.3:
- the EM analyses of the grid and of every routed net, with the limits of the
  kit's technology LEF scaled to 15 years at a junction of 125 C (Black's
  equation, Ea 0.9 eV, n 2, assumptions in the plan), margins from 100 to
  150 C and under other constants, hand-worked checks and bad inputs;
- the droop analysis of both supply nets of the whole block over the busiest
  cycle, with the SoC's connection at the strap ends, and the timing of every
  path with each cell's drop;
- revision 3, its sign-off configuration `signoff/ofe_rev3.toml`, its list
  `eco/rev3_vias.tsv` and its checks (`eco/rev3.mk`);
- the integration notes now state what the SoC must give at the supply pins:
  both strap ends fed through at most 0.1 ohm, the straps beside the keep-out
  from the west only, at the corner's supply with the SoC's noise included;
- design review R13-1 to R13-23 (`doc/design_review.rst`).

Open:
- the supply droop fails the plan's 70 mV everywhere but the APB corner, and
  the timing at that drop fails by 2.39 ns (setup) and 0.11 ns (hold). The
  cycle's charge at full activity (1,100 pC at ss) would take the 10.5 nF of
  decap 105 mV down on its own, so the cure needs the base layers: about
  16 nF of decap near the loads, more than the free sites hold, or a supply
  fed over the block's area. The model leaves out the cells' own and the
  SRAMs' internal supply capacitance, which overstates the droop by an
  amount not known;
- EM margins are thin above the design point: the met4 strap at the
  keep-out's corner reaches its limit at 126.6 C, the SRAM ring arrays at
  128.2 C and 54 clock nets' driver vias from 129.1 C; under n = 1 both grid
  and clock vias would fail at 125 C. The SoC's mission profile should
  replace the assumed 15 years at 125 C;
- the analyses of release 1.1 and revision 2 fail the grid EM check, which
  revision 3 cures, and every layout fails the droop checks, so `make
  signoff` ends with those steps failed;
- the clk skew (0.72 ns at ss) is over the plan's budget of 0.3 ns, as in
  release 1.1, whose base layers the revisions keep;
- one surviving control mutant (`u_apb.irq` never reset), equivalent under
  the stated reset behaviour (`doc/verification.rst`);
- the frozen testbench's `reset_min` run holds `presetn` for 4 cycles, half
  the interface's minimum of 8; revision 2's overrun test holds the full 8;
- the groups next to the APB registers have no NAND2 or MUX2 left.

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
lock, design and bench checks of revision 2 on its patched copy, and the
hand-worked cases and bad inputs of the EM, droop and revision 3 scripts
that need no layout (`make analysis-cases`), the supply pin cases, and
revision 4's ring-column cases and its flow through stitching with its
stage and floorplan checks and its early sign-off (`make rev4-ci`). It ends
with one line, `N passed, N failed`, and took 27 minutes on a clean
checkout of e8b31f1, the release commit (10 passed), on eight CPUs
(`FLOW_CPUS=7-14`), beside the end of the release run.

`make signoff` rebuilds every layout from the committed files and signs each
off: release 1.1 to GDS, ECO included, checked against release 1.1's
checksum; revision 2, the metal-only change on that database (`make
eco-layout`); revision 3, revision 2's layout with its via columns (`make
rev3-layout`), whose list it checks against revision 2's grid solve; and
revision 4 from synthesis, ending with the ring columns of stage `11_rings`
(`make rev4-layout`). After each sign-off run it runs the project's own
checks of what sign-off does not measure (scan shift through every chain of
the final netlist, the four-state run of control outputs after reset, the
floorplan check of the placed and the routed DEF, the check of the hand-off
views), the reports and the grid and signal EM analyses. On revision 4 it
also runs the droop, the timing at the droop, both in scan shift, and the
allowance's derivation, after release 1.1's sign-off run, whose activity
makes the busiest-cycle table. The droop analyses of the earlier layouts
(`make droop-base`, `droop-eco`, `droop-rev3` and their timing, about 40
minutes each) are not part of it. The parts run in four lines side by side
(`scripts/signoff_chain.sh`, logs in `build/ci/chains`): release 1.1 and
revision 2 on CPUs 0 to 6, revisions 4 and 3 on CPUs 7 to 14, each part
waiting only for the parts whose results it reads, with at most two
sign-off runs at a time, since two side by side reached 41 GB of the
machine's 47 GB. `make rev4-candidates` builds the plan's candidates
to their clock-tree stage and judges each with the droop trial at placement.
`SIGNOFF_FLAGS=--release` applies the release bars to all four, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves
the recorded figures. The trunk check runs inside the routing and ECO stages.
The flow can also be run stage by stage: `make synth floorplan place cts
route gds final eco`, and `make views` and `make reports` write the hand-off
views and reports under `build/`. `make droop-placed PLACED_STAGE=... PLACED_DIR=...`
runs the droop and the timing at the droop on a stage after the clock tree,
before routing (plan, *Trial at placement*). A stage runs again when the content of its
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
