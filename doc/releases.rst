Occupancy-flow engine: releases
===============================

Every release of the block is a layout that the sign-off command passed
with the release bars in a release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit.
Release 1.1 is the frozen base. Revision 2 is a metal-only change on its
routed database, revision 3 changes revision 2's supply vias in metal, and
revision 4 lays out revision 2's RTL again from synthesis. After each release
commit, the commits that recorded the release changed only documents and
run records.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Release commit
     - Sign-off in the release run
     - Run record
   * - 2.1
     - Revision 5, an ECO on revision 4's routed database
     - 077a4ee
     - SIGNOFF PASS for all five configurations
     - *Release 2.1: revision 5*
   * - 2.0
     - Revision 4, a supply for the lanes' droop
     - e8b31f1
     - SIGNOFF PASS for all four configurations
     - *Release 2.0: revision 4*
   * - 1.3
     - Revision 3, via columns in the supply of revision 2
     - 3eb196e (run made on 4106f88)
     - SIGNOFF PASS for all three configurations
     - *Release 1.3: electromigration, supply droop and revision 3*
   * - 1.2
     - Revision 2, the overrun interrupt in metal
     - b4af420
     - SIGNOFF PASS for both configurations
     - *Release 1.2: revision 2 in metal*
   * - 1.1
     - Base layout with spares, decap and planned reset trees
     - 7995c04
     - SIGNOFF PASS, 30 passed
     - *Release 1.1*
   * - 1.0
     - First signed-off layout
     - 0bdcd39
     - SIGNOFF PASS, 30 passed
     - *Release 1.0*

SRAM timing and power rest on the macro's typical-only view in every
release, so those figures are estimates, and so are the SRAMs' currents in
the EM and droop analyses. The SRAM address and mask pins are held to
1.0 ns of transition, because no cell meets the view's 0.04 ns limit at ss
with real wire.

Release 2.1
-----------

Release 2.1 is revision 5 of the block, a scripted ECO on revision 4's
routed database: delay cells at 78 scan shift endpoints, second cuts at the
drivers of 22 clock nets, and new feeds of the south row's SRAM rings (plan,
*Revision 5*, and integration notes, *Revision 5*). Its figures are in the
README and in the run record *Release 2.1: revision 5*.

The release commit is 077a4ee. ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of it took 85 minutes, and ``make signoff-earlier
SIGNOFF_FLAGS=--release`` then took 88 minutes on the same build. All
five layouts were rebuilt byte for byte as recorded (revision 5's DEF
95f8b2a3...). The sign-off command gave SIGNOFF PASS with the release bars
for revision 5 (31 passed), release 1.1 (30), revision 2 (31), revision 3
(31) and revision 4 (30). The own steps that failed are the listed
misses: the shift droop of revision 5 at ff and the grid EM of release 1.1
and revisions 2, 3 and 4 (``signoff/pending``).

Open at release 2.1: the droop in scan shift at ff (160.4 mV against its
108.0 mV allowance), every SRAM connection reaching its EM limit between
125.0 and 129.4 C, the ``clk`` insertion delay of 4.81 ns against the plan's
4.3 ns, the grid EM of the earlier layouts, and the droop model's omission
of the lanes' glitches and the SRAMs' own capacitance.

Release 2.0
-----------

Release 2.0 is revision 4 of the block. Revision 2's RTL is laid out again
from synthesis to GDS with a supply that holds the lanes' droop: met4
supply pins on the north and south edges, met5 straps of 8.0 um, decap in
every free site and the SoC's feed at the keep-out's edge. The routed hold
margin is 0.2 ns at the core's registers, and the SRAM rings' short via
arrays are drawn as columns of cuts (plan, *Revision 4: supply for the
lanes*, and integration notes, *Revision 4*).

The release commit is e8b31f1. The release run from a clean checkout of it
took 268 minutes and rebuilt all four layouts byte for byte as recorded
(revision 4's final DEF cfef716f...). Revision 4's sign-off and analyses
gave the figures of the runs recorded before it, to the last digit, and the
table below comes from that run. The sign-off command gave SIGNOFF PASS
with the release bars for all four configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
   * - Revision 4 (``signoff/ofe_rev4.toml``)
     - 30 passed, DRC and LVS included, record within its bars
   * - Release 1.1 (``signoff/ofe.toml``)
     - 30 passed
   * - Revision 2 (``signoff/ofe_eco.toml``)
     - 31 passed
   * - Revision 3 (``signoff/ofe_rev3.toml``)
     - 31 passed

The recorded figures are in ``runs/signoff.csv``. Of the release run's 51
own steps 43 passed. The 8 that failed are the grid EM of all four layouts
(release 1.1 and revision 2 on 61 via4 arrays each, as at release 1.3),
revision 4's droop at ff, its droop and hold in scan shift, and
``eco-layout``. Those of release 1.1 and revision 2 stay as listed at
release 1.3, and the others are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or plan
     - Measured (revision 4)
     - Run
   * - Core clock, setup at ss
     - 12.5 ns, 0.35 ns uncertainty
     - +1.412 ns (func, ``flow_ready`` port path)
     - sign-off of revision 4
   * - Hold at ff
     - 50 ps uncertainty
     - +0.106 ns
     - sign-off of revision 4
   * - Max transition
     - 1.0 ns data, 0.5 ns clock
     - pass, 0.972 ns data at ``scan_en_tree_2_25/A``, 0.480 ns clock
     - sign-off of revision 4, ``make rev4-reports``
   * - DRC, LVS, equivalence, bench, coverage, mutants
     - clean, pass
     - pass (one surviving control mutant, as before)
     - sign-off of revision 4
   * - Supply droop, bound case (own analysis)
     - revision 4's own allowance of 52.1 mV (plan's derivation)
     - pass at ss, 42.3 mV on 6.4 mV static. **Fails** at ff, 96.1 mV on
       7.6 mV. Revision 3 on the same model: 133.0 and 212.8 mV on 63.7
       and 73.5 mV
     - ``make droop-rev4``, ``make droop-allowance-rev4``
   * - Timing at the droop (own analysis)
     - no negative slack
     - pass, setup +0.657 ns at ss, hold +0.086 ns at ff (revision 3:
       -2.022 and -0.089 ns)
     - ``make droop-timing-rev4``
   * - Scan shift at the droop (own analysis)
     - 70 mV, no negative slack
     - **fails**, 84.9 mV at ss, 159.9 mV at ff. Hold in shift -0.010 ns
       at ff on two paths (first layout -0.047 ns)
     - ``make droop-shift-rev4``, ``make droop-timing-shift-rev4``
   * - EM of the power grid at Tj 125 C (own analysis)
     - every piece within the mission's limit
     - **fails** at three SRAM ring columns (-0.16, limit reached at
       119.5 C). Every other class passes, the keep-out's corner strap at
       +0.99
     - ``make em-grid-rev4``
   * - EM of clock and signal nets (own analysis)
     - every piece within the limit, no clock net at its limit below
       150 C
     - pass at 125 C on every net. **22 clock nets** reach their limit from
       134.4 C (revision 3: 54)
     - ``make em-signal-rev4``
   * - clk insertion delay and skew at ss
     - 4.3 ns and 0.3 ns (plan)
     - 4.81 ns mean (over budget), 0.26 ns skew
     - ``make rev4-reports``
   * - Views, floorplan, scan shift, four-state
     - pass
     - views 87 passed, floorplan of the routed DEF, spares and 8 chains
       pass
     - ``make rev4-views-check``, ``rev4-floorplan``, ``rev4-scan-shift``,
       ``rev4-four-state``
   * - Power at ss
     -
     - 197.8 mW (SRAMs an estimate)
     - sign-off of revision 4
   * - Size
     - about 36,000 cells
     - 32,956 synthesized
     - sign-off of revision 4

.. image:: images/droop_rev4.png
   :width: 480
   :alt: Supply droop of revision 4, lanes and window at full activity, ss

Open at release 2.0:

* The bound droop at ff (96.1 mV) stays over the allowance after three
  attempts: met4 pins and wider met5, decap in every free site, and the feed
  at the keep-out's edge. The hold check at ff at that drop passes.
* The droop in scan shift (84.9 mV at ss, 159.9 mV at ff) stays over the
  70 mV after the same three attempts. Hold in shift at ff fails at the
  drop by 0.010 ns on ``u_argmin.level_1[1][29]/D`` (a check the timer
  makes in shift) and by 0.008 ns on the scan input of
  ``u_smoother.line[0][9]``.
* Three five-cut ring columns at the south ends of the south row's VDD ring
  bars fail grid EM at 125 C (-0.16, -0.13 and -0.12). They carry the ring
  corner's current, the other net's strap leaves room for no more cuts, and
  the check takes them as fed at the end that their strap covers. The
  single-cut ring arrays (-0.56 judged a cut) now pass.
* 22 clock nets reach their EM limit below 150 C, where second cuts were
  refused for spacing.
* The clk insertion delay (4.81 ns) is over the plan's 4.3 ns.
* The ring columns' landings close the SoC's met5 gap at 16 places over the
  SRAMs (integration notes, *Revision 4*).
* The frozen testbench's ``reset_min`` run holds ``presetn`` for 4 cycles,
  half the interface's 8. The testbench is locked.
* The lanes' glitches are not in the droop model's bound case, and the
  SRAMs' own capacitance is left out, because its analysis did not solve in
  20 minutes.
* In the release run the step ``eco-layout`` failed after 2 seconds. It
  began at the same moment as release 1.1's own checks, and the two make
  runs raced on the content stamp of release 1.1's stage ``4_global`` (a
  missing ``4_global.sha.new``). The next step, ``rev3-layout``, built
  revision 2's layout through its prerequisites, byte for byte as recorded,
  and every later step ran on it. The four lines of ``make signoff`` share
  those stamps, and nothing keeps two make runs off one stamp at once.
* Revision 3 (release 1.3) now fails the grid EM check by -0.007 at one
  seven-cut ring column (``u_cost.g_sram[3]``, VDD, 3.442 mA against
  3.417 mA, limit reached at 124.8 C). It passed at release 1.3, and the
  check has since been changed to judge a ring by its array with the most
  current a cut and to feed a ring array at the cut nearest its strap's
  centre. The release run's ``rev3-vias`` step still finds the committed via
  list to be the fixed point of the selection. Revision 4 replaces
  revision 3 for new parts.
* The droop analyses of release 1.1 and revisions 2 and 3 are no longer
  part of ``make signoff`` (about 40 minutes each). Revision 3's figures on
  the completed model come from ``make droop-rev3`` and
  ``droop-timing-rev3`` in an earlier session.

Release 1.3
-----------

Release 1.3 is revision 3 of the block. Revision 2 (release 1.2) has 433
via4 arrays of its supply made into columns of five or seven cuts, in metal
alone, so that the power grid meets the electromigration (EM) limits of the
Grade 1 mission. The release also brings the project's own EM and supply
droop analyses, which ``make signoff`` ran on every signed-off layout in
that release. These are the project's analyses, and the sign-off command
checks neither. Their methods, limits and assumptions are in the plan
(*Electromigration*, *Supply droop* and *Revision 3: via arrays of the
supply*).

Function, ports, registers (ID 0x4F46_4532), pins, timing and the netlist
are revision 2's, and revision 3's netlist is revision 2's byte for byte.
Revision 2 (``signoff/ofe_eco.toml``) and release 1.1 (``signoff/ofe.toml``)
stay the frozen bases that revision 3 builds on, and make rebuilds both byte
for byte.

The release commit is 3eb196e. The release run was made on 4106f88, and
3eb196e changes one make rule of the analyses (the busiest-cycle table's
sign-off run), with which the two steps it had stopped were run again in
that build. The figures come from the release run.

``signoff run signoff/ofe_rev3.toml --record`` gave SIGNOFF PASS for
revision 3 (30 passed). No cell was added, removed, moved or resized, every
layer from li1 to via3, every base layer, the pins and the outline were held
to revision 2's, and only the two supply nets changed. Its own checks pass:
floorplan, trunks, views (82 passed, the abstract adding met5 obstructions
over the 433 landings) and the netlist identity with revision 2. The release
run gave SIGNOFF PASS for all three configurations (release 1.1 30 passed,
revisions 2 and 3 31 passed, record within 2%), rebuilt each layout byte for
byte and passed 33 of its 41 own steps. The 8 that failed are the grid EM
of release 1.1 and revision 2 and the droop and droop timing of all three
layouts, listed below as open.

Revision 3's figures for the targets that it shares with earlier releases
are in *Sign-off figures of releases 1.0 to 1.3*. Its own figures:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured (revision 3)
     - Run
   * - Metal-only change
     - no cell added, removed, moved or resized
     - 0, 0, 0, 0. No signal net changed, 433 via4 arrays, 2,248 cuts added
     - sign-off frozen check, ``eco/rev3_vias.tsv``
   * - Masks changed
     - metal and via only
     - via4, met5, and met4 on existing metal. li1 to via3 and base layers
       as revision 2
     - frozen check, GDS comparison
   * - EM of the power grid, 15 years at Tj 125 C (own analysis)
     - every piece within the mission's limit
     - pass at release 1.3 (release 2.0's check, with its ring feed rule,
       gives -0.007 at one ring column). Thinnest +0.05 (met4 strap at the
       keep-out's corner), SRAM ring arrays +0.11, limits reached from
       126.6 C. Revision 2 failed on 61 single-cut via4 arrays
     - ``make em-grid-rev3``
   * - EM of clock and signal nets (own analysis)
     - every wire and via within the mission's limit
     - pass, +0.13 at the clock trees' single via1 cuts (limit at 129.1 C),
       +0.53 on wires
     - ``make em-signal-rev3``
   * - Supply droop (own analysis)
     - 70 mV on top of the static drop (plan)
     - **fails**, 149.7 mV at ss and 243.9 mV at ff with the lanes and
       window at full activity (workload 93.6 mV at ss), on 66.8 mV of
       static drop
     - ``make droop-rev3``
   * - Timing at the droop (own analysis)
     - no negative slack
     - **fails**, setup -2.39 ns at ss, hold -0.11 ns at ff, both on lane
       paths
     - ``make droop-timing-rev3``

.. image:: images/droop_rev3.png
   :width: 480
   :alt: Supply droop of revision 3 on release 1.3's droop model, lanes and window at full activity, ss

Changed in release 1.3:

* The EM analyses of the grid and of every routed net, with the limits of
  the kit's technology LEF scaled to 15 years at a junction of 125 C
  (Black's equation, Ea 0.9 eV, n 2, assumptions in the plan), margins from
  100 to 150 C and under other constants, hand-worked checks and bad
  inputs.
* The droop analysis of both supply nets of the whole block over the
  busiest cycle, with the SoC's connection at the strap ends, and the
  timing of every path with each cell's drop.
* Revision 3, its sign-off configuration ``signoff/ofe_rev3.toml``, its list
  ``eco/rev3_vias.tsv`` and its checks (``eco/rev3.mk``).
* The integration notes state what the SoC must give at the supply pins:
  both strap ends fed through at most 0.1 ohm, the straps beside the
  keep-out from the west only, at the corner's supply with the SoC's noise
  included.
* Design review findings R13-1 to R13-23.

Open at release 1.3:

* The supply droop fails the plan's 70 mV everywhere but the APB corner,
  and the timing at that drop fails by 2.39 ns (setup) and 0.11 ns (hold).
  The cycle's charge at full activity (1,100 pC at ss) would take the
  10.5 nF of decap 105 mV down on its own, so the cure needs the base
  layers: about 16 nF of decap near the loads, more than the free sites
  hold, or a supply fed over the block's area. The model leaves out the
  cells' own and the SRAMs' internal supply capacitance, which overstates
  the droop by an amount not known.
* EM margins are thin above the design point. The met4 strap at the
  keep-out's corner reaches its limit at 126.6 C, the SRAM ring arrays at
  128.2 C and 54 clock nets' driver vias from 129.1 C. Under n = 1 both
  grid and clock vias would fail at 125 C. The SoC's mission profile
  should replace the assumed 15 years at 125 C.
* Release 1.1 and revision 2 fail the grid EM check, which revision 3
  cures, and every layout fails the droop checks, so ``make signoff`` ends
  with those steps failed.
* The clk skew (0.72 ns at ss) is over the plan's budget of 0.3 ns, as in
  release 1.1, whose base layers the revisions keep.
* One control mutant survives (``u_apb.irq`` never reset). It is equivalent
  under the stated reset behaviour (verification, *Coverage and mutants*).
* The frozen testbench's ``reset_min`` run holds ``presetn`` for 4 cycles,
  half the interface's minimum of 8. Revision 2's overrun test holds the
  full 8.
* The groups next to the APB registers have no NAND2 or MUX2 left.

Release 1.2
-----------

Release 1.2 is revision 2 of the block: release 1.1 with a change in the
metal and via layers alone that adds IRQ_STATUS.OVERRUN and
IRQ_ENABLE.OVERRUN and reads ID as 0x4F46_4532 (interface, *Registers*).
The release commit is b4af420. It holds the change script
(``eco/metal_eco.tcl``), the RTL and testbench patches (``eco/*.patch``),
the sign-off configuration of revision 2 (``signoff/ofe_eco.toml``) and the
recorded figures of both configurations in ``runs/signoff.csv``. Release
1.1 stays the base that 1.2 builds on. Its RTL, testbench and layout
scripts are frozen, make rebuilds its layout byte for byte (its final DEF is
checked against ``eco/base.sha256``), and ``signoff/ofe.toml`` still signs
it off.

``make eco-signoff-run SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for
revision 2 (30 passed). No cell was added, removed, moved or resized, 46 nets
were rerouted against the plan's 46, and met5, via4 and every base layer
were unchanged. Its own checks pass: scan shift through all eight chains of
its netlist (chain 7 at 102 flops), the four-state run, the floorplan check
with the spares taken from the change's list, the trunk check and the check
of all five timing views, whose abstract equals release 1.1's pin for pin.
The release run gave SIGNOFF PASS for both configurations (release 1.1 30
passed, revision 2 31 passed, record within 2%) and made revision 2 byte for
byte as recorded. The figures come from revision 2's sign-off unless the
row says otherwise. The targets that it shares with the other releases are
in *Sign-off figures of releases 1.0 to 1.3*, and its own are these:

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured (revision 2)
     - Run
   * - Metal-only change
     - no cell added, removed, moved or resized
     - 0, 0, 0, 0. 46 nets rerouted, 2.37 mm of wire added, 18 spare cells
       used of 1,920
     - sign-off frozen check, ``make eco-reports``
   * - Masks changed (picture below)
     - metal and via only
     - li1, mcon, met1 to met4 and via to via3. met5, via4 and base layers
       as 1.1
     - GDS comparison, frozen check

.. image:: images/eco_rev2.png
   :width: 320
   :alt: Revision 2 at the APB registers, a 220 um square, rerouted nets in red

Changed in release 1.2:

* IRQ_STATUS.OVERRUN, IRQ_ENABLE.OVERRUN and the new ID, in 18 spare cells
  of groups 091, 004 and 057 next to the APB registers (plan, *Revision 2:
  a metal-only change*, and integration notes, *Revision 2*).
* Two spare flops moved from a ``clk`` leaf to a ``pclk`` leaf and the
  ``presetn`` tree, and cut into chain 7 at positions 18 and 19 (102 flops,
  order in the table *Chain 7 of revision 2*).
* Only the 46 nets that gain or lose a pin routed again, every other net
  held as it was. Decap and fill are unchanged.
* The testbench of revision 2 adds an overrun test aimed at the exact
  ``pclk`` edge of a frame end, and keeps every release 1.1 test.
* The design review of the change, findings R12-1 to R12-6.

Open at release 1.2:

* The clk skew (0.72 ns at ss in sign-off) is over the plan's budget of
  0.3 ns, as in release 1.1, whose base layers revision 2 keeps. The routed
  balance reached 0.365 ns on the layout of release 1.0 (run record *Clock
  skew to its budget*). Timing, the port-register bound (0.31 ns) and the
  latency budget are met.
* The supply droop inside the lanes' region is not analysed (plan,
  *Decoupling capacitance*).
* One control mutant survives (``u_apb.irq`` never reset), equivalent under
  the stated reset behaviour, in both revisions.
* The frozen testbench's ``reset_min`` run holds ``presetn`` for 4 cycles,
  half the interface's minimum of 8. The overrun test of revision 2 holds
  the full 8.
* The groups next to the APB registers have no NAND2 or MUX2 left, so a
  further change there needs longer wires to other groups.

Release 1.1
-----------

Release 1.1 is the layout of commit 7995c04, which holds every layout
script of the release and the figures of its whole sign-off in
``runs/signoff.csv``. ``make signoff SIGNOFF_FLAGS=--record`` on that
layout gave SIGNOFF PASS (29 passed), with the project's own checks passing
(scan shift through all eight chains, the four-state run, the floorplan
check on the placed and routed DEF, the trunk check, the check of all five
timing views) and ``signoff/pending`` empty. The release run from a clean
checkout of 7995c04 rebuilt the same layout byte for byte and gave SIGNOFF
PASS with the release bars (30 passed, record within 2%), and all own
checks passed. Its figures are in *Sign-off figures of releases 1.0 to 1.3*
and come from the whole sign-off with the record.

.. image:: images/routed.png
   :width: 480
   :alt: Routed layout of release 1.1

Changed since release 1.0:

* 128 groups of spare cells (1,920 cells: gates, buffers, scan flops with
  reset, ties) are placed where the logic is, every register within 250 um
  of a group (worst 202 um). Their inputs are tied and their outputs open,
  they are held against repair, and the floorplan check checks them (plan,
  *Spare cells*, and integration notes, *Spare cells and metal-only
  changes*).
* 10.5 nF of decap in 269,109 cells nearest the lanes, the clock tree and
  the SRAM edges, derived from the charge per cycle and a 70 mV droop, with
  its report in ``make reports``.
* Planned trees for ``rst_n`` and ``presetn`` from their synchronizers
  (settle 6.15 and 2.51 ns at ss, recovery +6.33 and +22.74 ns, removal
  +0.96 and +0.28 ns), reported in ``make reports``.
* SRAM read registers are held over their own pins, now within 69.6 um of
  them (463 um in release 1.0), and the floorplan check holds them there.
* The routed clock tree is balanced on extracted wires, and the keep-out's
  corner is left to the clock trunks. Hold buffers went from 914 in
  release 1.0 to 374.
* Shift-mode timing views at ss and ff, and ``make views-check`` over all
  five views.

Open at release 1.1:

* The clk skew (0.72 ns at ss in sign-off) is over the plan's budget of
  0.3 ns. The routed balance reached 0.365 ns on the layout of release 1.0,
  but on the final layout its only round made the skew worse and was
  undone. The tree builder balances on estimates while the routed east half
  carries up to 1.6 times the estimated trunk load (run record *Clock skew
  to its budget*). Timing, the port-register bound (0.31 ns) and the
  latency budget are met.
* The supply droop inside the lanes' region is not analysed. The decap that
  fits there covers only part of the region's own charge, and no dynamic
  analysis of the grid is made (plan, *Decoupling capacitance*).
* One control mutant survives (``u_apb.irq`` never reset), equivalent under
  the stated reset behaviour.

Release 1.0
-----------

Release 1.0 is the layout of commit 0bdcd39 with the documents of commit
3f404ff. Its figures come from the fourth whole sign-off, on the layout
rebuilt from a clean checkout of 2c27e27 by ``make signoff`` (run record
*Fourth whole sign-off: the keep-out floorplan, SIGNOFF PASS*). Every check
of the sign-off command passed at every corner in both modes, DRC and LVS
included. Its figures were recorded in ``runs/signoff.csv``, which release
1.1's sign-off has since renewed. The
project's own checks (scan shift through all eight chains of the final
netlist, the four-state run, the floorplan check on the placed and routed
DEF, the trunk check, the check of the hand-off views) passed on the same
layout, and ``signoff/pending`` was empty. The release run from a clean
checkout of 0bdcd39 rebuilt the same layout byte for byte and gave SIGNOFF
PASS with the release bars (30 passed).

Closed in release 1.0:

* The specification and plan with their reviews, the reference model, the
  RTL at full size (frozen at 7c7ff07), and the testbench (twelve runs,
  coverage 99.9% of lines and 98.5% of branches, mutant bars met, one
  documented survivor).
* Constraints by mode with the Grade 1 tightening script, and the flow from
  synthesis to GDS with an ECO stage, driven by make.
* The lanes, the hottest logic, placed round the keep-out's south-west
  corner and held there by the floorplan check on the placed and routed
  DEF.
* A pin table that places every pin, checked against the DEF.
* The clock tree built to a latency budget, with scan chains reordered by
  clock leaf (914 hold buffers, against 5,845 before).
* Planned scan_en and test_mode trees with their settle time.
* The flow's routed report and repair, extracting as sign-off does.
* The hand-off views (``make views``: netlists, abstract LEF, Liberty and
  SPEF at ss, tt and ff, constraints), checked against the routed block by
  ``make views-check``, and the reports (``make reports``).

Open at release 1.0:

* The clk skew (0.64 ns at ss) is over the plan's budget of 0.3 ns, because
  branches behind clock gates are balanced only coarsely. Timing and the
  port-register bound are met (run record *Clock tree to its budget*).
* The core reset's distribution tree is still built by repair, not by plan.
* No check of our own holds the SRAM read registers beside their macros
  after placement. They are held there during global placement.
* One control mutant survives (``u_apb.irq`` never reset), equivalent under
  the stated reset behaviour.
* The tt timing view is written but not checked by ``make views-check``, and
  scan shift has no timing view (the block is timed in shift on its own).

Sign-off figures of releases 1.0 to 1.3
---------------------------------------

Each column comes from that release's sign-off run, named in its header,
unless the cell or the run column names another run. Revision 3's timing
and netlist are revision 2's, so the 1.3 column repeats revision 2's
timing figures, as its own table did.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0 (fourth whole sign-off, layout of 2c27e27)
     - 1.1 (whole sign-off with the record, 7995c04)
     - 1.2 (sign-off of revision 2)
     - 1.3 (sign-off of revision 3)
     - Run
   * - Core clock, setup at ss with OCV and derates
     - 12.5 ns, 0.35 ns uncertainty
     - +1.47 ns (func), +10.36 ns (shift, 40 ns)
     - +1.68 ns (func), +10.39 ns (shift)
     - +1.68 ns (func), +10.38 ns (shift)
     - +1.68 ns (func), +10.38 ns (shift)
     - sign-off
   * - Hold at ff
     - 50 ps uncertainty
     - +0.104 ns
     - +0.076 ns (func and shift)
     - +0.076 ns (func and shift), pclk registers +0.157 ns (reports)
     - +0.076 ns (func and shift), pclk registers +0.157 ns (reports of
       revision 2)
     - sign-off
   * - APB clock
     - 25 ns, asynchronous
     - met, crossings bounded to 12.5 ns
     - met, crossings bounded to 12.5 ns
     - pclk registers +12.67 ns setup at ss (reports), crossings bounded to
       12.5 ns
     - as 1.2 (reports of revision 2)
     - sign-off
   * - Port budgets
     - grid 5.0 ns, flow 6.3 ns, APB 11 ns
     - met, least margin 1.41 ns at ``flow_ready`` (``make reports``)
     - met
     - met
     - met
     - sign-off
   * - Max transition
     - 1.0 ns data, 0.5 ns clock
     - met (register clock pins 136 ps at tt)
     - met (register clock pins 135 ps at tt)
     - met (135 ps)
     - met (135 ps)
     - sign-off
   * - Clock trunks
     - met3 and met4, twice minimum width and spacing
     - 157 of 157 trunk nets at 0.6 um
     - 110 of 110 at 0.6 um
     - 110 of 110 at 0.6 um
     - 110 of 110 at 0.6 um
     - trunk check
   * - clk insertion delay and skew at ss
     - 4.3 ns and 0.3 ns (plan)
     - 3.85 ns mean, 0.64 ns skew (skew over budget)
     - 4.09 ns, 0.72 ns (skew over budget)
     - 4.09 ns, 0.72 ns (skew over budget)
     - 4.09 ns, 0.72 ns (sign-off of revision 2)
     - sign-off
   * - Modes
     - func, and scan shift at 25 MHz
     - both timed, 8 chains shift in simulation
     - both timed, timing views of both, 8 chains shift
     - both timed, views of both, 8 chains shift (chain 7: 102 flops)
     - as 1.2 (revision 2's runs)
     - sign-off, views check, scan shift
   * - Throughput
     - 200,000 cycles a frame
     - 132,236 cycles
     - 132,236 cycles
     - 132,236 cycles
     - 132,236 cycles
     - testbench workload
   * - Outline
     - 3:2, 45% starting utilization
     - 3431.60 x 2287.52 um, 44.9%
     - as 1.0
     - as 1.0
     - as 1.0
     - floorplan at RTL freeze
   * - Keep-out
     - north-east, one fifth of the width, sensor beside the hottest logic
     - 686.32 um square, blocked on every layer, lanes' centroid 27 um from
       its south-west corner, 88.9% of their area within 300 um
     - 686.32 um square, centroid 34 um, 88.8% within 300 um
     - 686.32 um square, centroid 34 um
     - 686.32 um square, centroid 34 um
     - floorplan check
   * - Edges
     - grid west, flow east, APB, clock, interrupt south
     - as specified, every pin from the pin table
     - as 1.0
     - as 1.0
     - as 1.0
     - floorplan check
   * - Layers
     - signals met1 to met4, power met4 and met5
     - as specified
     - as specified
     - as specified
     - as specified
     - sign-off routing check
   * - Static IR drop
     - 3% per rail (48 mV), 10 mW per SRAM
     - 0.09% (1.45 mV) inside the block, fed over its met5 pins
     - as 1.0
     - as 1.0
     - 1.45 mV (straps held at the supply along their length), and
       24.8 mV a rail at ss on the workload fed at the strap ends (own
       analysis, ``make droop-rev3``)
     - sign-off
   * - Size
     - about 36,000 cells
     - 32,973 synthesized, 41,772 placed and routed
     - 32,973 synthesized, 42,498 placed and routed
     - 32,956 synthesized (patched RTL), 42,498 placed and routed
     - 32,956 synthesized, 42,498 placed and routed
     - sign-off
   * - DRC and LVS
     - clean
     - clean
     - clean, with 269,109 decap cells
     - clean
     - clean
     - sign-off

From release 1.1 on, the placed and routed count includes the spares and
leaves out decap and fill.
