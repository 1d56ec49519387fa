Occupancy-flow engine: design review
====================================

The plan was reviewed before design work, against the requirements alone.
The review worked concrete cases through the plan step by step: area and pin
counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards, including
resets and crossings. Nothing was run at review time, so every failing case
below was worked out by hand, and each finding names the test or run that
must now cover it. A second pass over the corrected plan found four more
cases (R2-1 to R2-4). Their fixes changed the reset scheme, the busy status
and the snapshot registers, and that change is reviewed again in the same way
(C-1 to C-7). The floorplan was later changed to put the lanes round the
keep-out's south-west corner, and that change was reviewed against the
requirements and the changed plan, with the placed and routed trial of the
new floorplan to read from (F-1 to F-13). For release 1.1 the plan added
spare cells, decap and planned reset trees and set a method for the clock
skew budget. Those changes were reviewed the same way, with the placement of
the first spare trial to read from (R11-1 to R11-11). Revision 2, a
metal-only change on the release 1.1 layout, was reviewed against the
requirements, the change request, the interface and the plan, with a trial
of the change script's layout to read from (R12-1 to R12-6). For release
1.3 the plan added the methods of the electromigration and supply droop
analyses. They were reviewed against the requirements and the plan before
any of them ran, with figures worked by hand from revision 2's layout, its
extraction and sign-off's power and grid runs (R13-1 to R13-13). The grid
check then failed on revision 2, and the plan of revision 3, a metal fix of
the supply's via arrays, was reviewed the same way with the trial of the
change to read from (R13-14 to R13-23). For release 2.0 the plan of revision
4, a new layout whose supply must hold the lanes' droop, was reviewed in its
draft, against the requirements and the job's statement, with the routed
trials of candidates A to D and the first routed layout of the chosen grid
to read from (R20-1 to R20-12). The changes made after revision 4's first
layout (hold margin by unit, tighter test trees, second cuts at strong
signal drivers, ring columns and the grid EM check's ring row) were
reviewed against the requirements and the plan, with the second layout's
routed reports and a partial sign-off run to read from, and no droop, EM or
DRC run (R20-13 to R20-20). For release 2.1 the plan of revision 5, an ECO
on revision 4's routed database, and its allowances by case were reviewed
against the requirements and the plan, with the ECO's stage reports, the
endpoint list, revision 4's analyses and the grid EM trials of the ring
change to read from, and no run of revision 5's own analyses (R21-1 to
R21-7). The review ran the floorplan check, unit
power and counts over the DEFs and sign-off tables, but no droop, timing or
EM solve. It found no fault in how the SRAMs' clock pulses fall in the
lanes' cycle (the model centres them on the lanes' peak, the harsher
choice), in the clock tree's own charge (counted every cycle without a busy
factor), or in the grid change against the signal routing and the trunks
(route DRC and antenna reports empty, 134 trunks passing, met4 straps at
1.6 um).

Severity is serious where the case breaks the function, a port contract or a
sign-off limit, and minor where it breaks a status, a figure or the plan's
own consistency. Tests are runs of the top-level testbench (``+test=NAME``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Plan**
     -
     -
     -
     -
   * - S1
     - Trial synthesis at 27 lanes gives 44,000 cells, the lane count is then
       picked by cell count alone as 21 (C = 4), and a frame takes 263,184
       cycles against the goal of 200,000.
     - serious
     - Only 27 and 41 lanes meet the goal. LANES is 41 if that count is
       nearer 36,000 cells, else 27, and the planned size is corrected to the
       measured count.
     - trial synthesis run record (counts at 27 and 41), ``+test=workload``
       (``bench_frame_cycles``)
   * - S2
     - The constraints set 1.113 late and 0.95 early on every instance at ss,
       so the SRAMs, which have a typical view only, get 5% early where 10% is
       needed, and the constraint check fails in every mode and corner.
     - serious
     - The Grade 1 tightening script sets the SRAM instances to 10% both ways
       with the Grade 1 6% on the same sides (1.166 late at ss, 0.846 early at
       ff), and 5% both ways on the rest.
     - early sign-off in CI, both modes
   * - S3
     - A prior SRAM flush with the east edge leaves ``csb1`` and ``addr1``
       unreachable, and an SRAM in R90 turns its met4 supply bars parallel to
       the met5 straps.
     - serious
     - R0, MX, MY or R180 only. At least 60 um of channel on all four faces,
       the core edge included. Paired rows flipped so that read faces share
       the middle channel. Priors stacked at the east edge with full channels.
     - floorplan check in CI, trial placement run record (no global route
       overflow at the macro faces)
   * - S4
     - At ss only a large inverter right at the pin meets the 0.04 ns slew
       limit on the 6.9 fF address and mask pins, so buffering cannot close
       the 220 pins.
     - serious
     - The limit is the edge of the view's table. If a cell meets it at ss
       with real wire, the pins are driven that way. Otherwise they are listed
       as macro pins with that reason, held to 1.0 ns, and SRAM timing is
       marked as an estimate.
     - trial placement run record (placed slews)
   * - S5
     - The bridge starts a read of ID in the cycle ``presetn`` rises. The
       slave leaves reset two cycles later and sees only the access phase, so
       ``pready`` never rises or ID reads 0.
     - serious
     - Every transfer has one wait state, and the slave acts on the first
       access-phase cycle that it sees out of reset.
     - ``+test=apb``, ``+test=reset_apb`` (a read and a write started in each
       of the first four cycles after ``presetn`` rises)
   * - S6
     - With ``rst_n`` held, ``presetn`` is released and PENALTY = 5 and CTRL =
       ENABLE, CONTINUOUS, START are written. ``rst_n`` then rises and the
       engine stays idle with lambda 0.
     - serious
     - A four-phase snapshot handshake started by the core, a start-pending
       bit on the APB side, and writes accepted at any time.
     - ``+test=reset_min`` (frame after the release checked with lambda 5)
   * - S7
     - An empty block with lambda 0 has 81 equal costs, k = 0 wins, and
       (-4, -4) is sent and stored as the prior. Lambda 15 then holds it
       there.
     - serious
     - Among equal costs the smaller \|dx\| + \|dy\| wins, then the lower k,
       so an empty block gets (0, 0).
     - ``+test=edges`` (lambda 0 and 15)
   * - S8
     - ``rst_n`` pulses after 30,000 beats. The next start takes beat 30,000
       as cell (0, 0), and every later frame straddles two source frames.
     - serious
     - No fix in the engine, since neither stream carries a frame marker. A
       sticky status bit records the core reset, and the integration notes
       require the neighbours to restart at a frame boundary.
     - ``+test=reset_core`` (rst_n after 30,000 beats, restart, next frame checked)
   * - S9
     - ``rst_n`` falls 9 ns into a cycle with ``grid_valid`` and
       ``grid_ready`` high, and ``grid_ready`` falls at 9.5 ns, past the
       7.5 ns that the output budget allows.
     - serious
     - Port handshake flops reset from the synchronized reset, and the clocks
       run during reset. Replaced by the fix of R2-2.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - M1
     - At 41 lanes the argmin gets a line every cycle, eight in eight
       cycles, and the 81st cost would need a ninth.
     - minor
     - Cost 80 joins the first line as an eleventh input.
     - ``+test=workload`` at the chosen LANES
   * - M2
     - The tracker stalls with 7 of the 8 FIFO entries full or owed. A slot
       that completes a block in column 63 owes 2 more words, starts, and one
       word is lost.
     - minor
     - The credit counts the words of the slot being started.
     - ``+test=stalls`` (long and short stalls)
   * - M3
     - The plan numbered the cost lines in two ways, so the cost engine and
       the argmin could disagree on which costs a line holds.
     - minor
     - Line 8b + m holds costs 10m to 10m + 9 of block b.
     - ``+test=workload``
   * - M4
     - The port table's budgets for ``scan_in`` and ``scan_out`` differed
       from the limits, so constraints written from it would fail the
       constraint check.
     - minor
     - 5.0 ns on the scan ports in ``func``, 10 ns on every port in
       ``shift``.
     - early sign-off in CI
   * - M5
     - A read of STATUS right after a write of CTRL.START arrives before the
       core's busy has crossed and returns BUSY = 0.
     - minor
     - BUSY includes the start-pending bit. Found incomplete in R2-1.
     - ``+test=apb``
   * - M6
     - PENALTY is written twice within 50 ns while a frame starts, and the
       core samples the held value while it changes.
     - minor
     - The held registers do not change while the request is high.
     - ``+test=apb`` (two PENALTY writes back to back around a START; with
       one wait state the closest two writes can come is 75 ns, not 50)
   * - M7
     - The grid was sized for 10 mW per SRAM, but sign-off adds about 4.4 mW
       of the view's own clock energy to each.
     - minor
     - The grid is sized for about 14.4 mW per SRAM and the figure is
       recorded.
     - sign-off run (static IR drop)
   * - M8
     - The text put the lanes against the keep-out, and the drawing put other
       logic there.
     - minor
     - The drawing has the lanes against the keep-out's west and south sides.
     - trial placement run record (lane cells beside the keep-out)
   * - **Second pass**
     -
     -
     -
     -
   * - R2-1
     - After every start STATUS.BUSY reads 0 for about three ``pclk``
       cycles. The APB side copies the start, clears the pending bit and
       answers. The answer needs two ``clk`` flops and the core one more edge
       to set busy, and two ``pclk`` flops bring busy back about 75 ns later.
       Back-to-back polling lands a read in that gap.
     - minor
     - BUSY also includes the held start bit while the answer is high, and
       the core raises busy at least 8 ``clk`` cycles before it lowers a
       request whose snapshot starts a frame.
     - ``+test=edges`` (STATUS polled back to back from the START write to the frame end)
   * - R2-2
     - ``rst_n`` falls 5 ns after a ``clk`` edge. The input logic is cleared
       at once, but ``grid_ready``, reset synchronously, stays 1 until the
       next edge, where the neighbour counts a beat as accepted. The
       asynchronous assertion can also change the D input of these flops
       inside their setup window.
     - serious
     - Both resets are synchronized for assertion and release through two
       flops, and every flop of a domain takes the synchronized reset. The
       handshake flops and the logic behind them enter reset at the same
       edge, and the reset changes only just after an edge. The clocks run
       during reset, and the minimum lengths (8 ``clk``, 8 ``pclk`` cycles)
       count them.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_min``
   * - R2-3
     - ``presetn`` clears the held snapshot registers asynchronously just
       before the core's sampling edge, so the core takes a mix of old and
       reset values.
     - serious
     - The held snapshot registers have no reset and load only on a new
       request.
     - ``+test=reset_apb``, ``+test=reset_sweep`` (``presetn`` in each phase of
       the snapshot)
   * - R2-4
     - The sign of the flow vector is undefined. Block matching sends the
       search displacement (-1 for an object moving +1), and the tracker
       expects the motion (+1).
     - serious
     - dx and dy are the motion from the previous frame to the current one
       (an object at x = 10 and then x = 11 gives dx = +1). Displacement
       (dx, dy) compares the current cell (x, y) with the previous cell
       (x - dx, y - dy), so the prior store also holds motion and nothing is
       negated at the output.
     - ``+test=workload``, ``+test=edges`` (PRIOR_CLEAR between frames)
   * - **Review of the changed plan**
     -
     -
     -
     -
   * - C-1
     - A ``presetn`` of 4 ``pclk`` cycles falls just after the APB side has
       answered a request with START. The core takes the snapshot and starts
       a frame, but holds the request high for an open-ended time. The APB
       side leaves reset, sees the request still high, takes it for a new one,
       answers again and clears a START written right after the reset, or
       counts a frame end twice.
     - serious
     - The core lowers the request exactly 8 ``clk`` cycles after taking the
       snapshot, and ``presetn`` lasts at least 8 ``pclk`` cycles, so the APB
       side leaves reset only after the old request is low.
     - ``+test=reset_sweep`` (``presetn`` swept over the snapshot handshake)
   * - C-2
     - The level synchronizers take the reset. A STATUS read in the first two
       cycles after ``presetn`` returns BUSY = 0 during a running frame, and
       CORE_RESET = 0 while the core is in reset.
     - serious
     - The level synchronizers between the domains have no reset, so they
       hold the other side's level when a reset ends. A core reset that begins
       during an APB reset sets no IRQ_STATUS bit, and STATUS shows it.
     - ``+test=reset_apb``
   * - C-3
     - A flop that loads a new value at the edge where its domain enters
       reset shows it for 1 to 2 ns before the asynchronous clear, a runt
       pulse that the other domain or a port may or may not catch.
     - minor
     - Flops that drive a port handshake, ``irq`` or a crossing take a
       synchronous reset from the second synchronizer stage, and the other flops
       an asynchronous reset from one flop after it, so they clear at
       the same edge without a pulse.
     - ``+test=reset_core``, ``+test=reset_apb`` (outputs change only at
       edges)
   * - C-4
     - ``presetn`` rises just before an edge that the first synchronizer stage
       misses. A transfer whose access phase starts then gets two wait states,
       against "exactly one" in the specification.
     - minor
     - The specification now gives one extra wait state for each access
       cycle before the APB logic leaves reset.
     - ``+test=reset_apb`` (transfers in the first four cycles after
       ``presetn``)
   * - C-5
     - Row 63 is paced by FIFO room alone. With the tracker stalled and one
       free entry, four words enter the pipelined divide and three find the
       FIFO full.
     - serious
     - A row 63 word is issued only when there is room and no other row 63
       word is in the smoother's pipeline.
     - ``+test=stalls``
   * - C-6
     - Two block rows of smoother storage hold 128 entries, but 130 are live
       when the result of block (5, 10) arrives.
     - minor
     - The smoother keeps a few entries more than two rows.
     - ``+test=workload``
   * - C-7
     - Found by the crossing check of the first whole sign-off run. The
       early reset came from the first synchronizer stage, which can be
       metastable when the reset input changes near an edge, and it fed the
       D logic of the port and crossing flops.
     - serious
     - A third flop after the two-flop synchronizer drives the asynchronous
       resets, and the early reset is the second stage. The first stage feeds
       nothing but the second, and a domain now enters reset after the third
       edge.
     - sign-off crossing check; ``+test=reset_core``, ``+test=reset_apb``
   * - **Review of the changed floorplan**
     -
     -
     -
     -
   * - F-1
     - Rows end exactly at the keep-out's west side. The trial's detailed
       route left 27 met1 spacing faults at x = 2,745.2 um between pins of
       cells at the row ends and the keep-out's obstruction.
     - serious
     - Rows stop 2.76 um (six sites) short of the keep-out's west side.
     - routing stage DRC count (0), sign-off DRC
   * - F-2
     - An SRAM clock buffer copied the master of the nearest register leaf
       (a clkbuf_4) 532 um from C2's write clock pin, which then read
       0.55 ns of slew against 0.5 ns.
     - serious
     - Every SRAM clock pin gets a clkbuf_16.
     - routed limit report, sign-off electrical check
   * - F-3
     - After detailed routing the router's antenna check found 857 nets over
       a ratio, mostly the side-area ratio on met3, against none on the old
       floorplan.
     - serious
     - The routing stage repairs antennas on the detailed routes and routes
       the touched nets again, up to three rounds, until none is left.
     - routing stage log (731, 1, 0 nets by round), sign-off antenna check
   * - F-4
     - The flow FIFO was left free and sat 1.85 mm from its pins, and
       ``flow_ready`` reaches the FIFO's buffer registers through logic, so
       the plan's "every port is registered" is wrong for it.
     - minor
     - The FIFO is held in the east band at the flow pins during global
       placement. The plan names ``flow_ready`` as the one port that is not
       registered (frozen RTL), and its budget slack is reported.
     - port budget slacks in the timing report, sign-off port check
   * - F-5
     - SRAM read registers followed the window up to 1.3 mm from their
       macro, against the plan's rule that they sit beside it.
     - minor
     - Each SRAM's 32 read registers are held in a 20 um strip along its
       read face during global placement. No check of our own measures
       their distance after placement.
     - sign-off setup on the SRAM output paths (estimate)
   * - F-6
     - The core reset's distribution flop sits on the south edge and reaches
       the top of the west arm through 44 buffers, with +0.06 ns of recovery
       slack at placement.
     - minor
     - None in the RTL. Recovery is timed after the clock tree, where it has
       margin, and the routed recovery slack is recorded.
     - sign-off recovery check
   * - F-7
     - The centroid and share measure passes lanes half at the corner and
       half 600 um away, and ignores the window.
     - minor
     - The floorplan check adds, for the lanes and the window, the mean
       distance from the keep-out (at most 250 um) and the distance within
       which 90% of the area lies (at most 450 um). The specification's
       centroid and share stay as well.
     - floorplan check, ``tests/cases/hot_unit_far.def``
   * - F-8
     - The plan does not say where in the keep-out the sensor should go.
       At the keep-out's centre it would be 509 um from the lanes.
     - minor
     - The plan and the integration notes ask for the sensor within 100 um
       of the keep-out's south-west corner.
     - integration notes
   * - F-9
     - Clock gate enables get about 1.9 ns less than a register path,
       because the tree reaches the gates early.
     - minor
     - None needed at the measured slack. Sign-off times the gating checks,
       and the run record gives their worst slack.
     - sign-off gating check
   * - F-10
     - The 150 um hand-off band held 708 of the 972 hand-off flops, and
       global routing peaked at 120% at the history's east face.
     - minor
     - The band is 250 um, derived from the cost engine's cell area, and
       the channel east of the history gets a soft blockage.
     - routed run, overflow 0
   * - F-11
     - The power density text overstated the lanes' lead and mixed
       densities over cell area with the SRAM's over its footprint.
     - minor
     - Figures corrected, and the L's footprint density compared with the
       SRAM's.
     - plan, *Power density by unit*
   * - F-12
     - The reason given for the 50% bar was wrong, and an even fill of the
       L already puts about three quarters of the lanes within 300 um.
     - minor
     - The reason is corrected and the mean and 90th percentile bars added
       (F-7).
     - floorplan check
   * - F-13
     - The plan's text and drawing claimed places for units that nothing
       holds (input stage, argmin, frame control).
     - minor
     - The plan now says which cells are held by region and which go where
       placement puts them.
     - plan, *Macros*
   * - **Release 1.1: spares, decap, clock tree and reset trees**
     -
     -
     -
     -
   * - R11-1
     - The floorplan check counts every scan flop against the chains, and
       the 256 spare flops are on none, so ``11564 of 11820 scan flops
       stitched`` fails CI on every DEF with spares. Stitching them is no
       way out, because their reset is held and Q stays 0.
     - serious
     - The chain count leaves out the spares by name, and the spare rule
       checks their inputs (tie net, ``clk``) in its place.
     - floorplan check in CI, spare fault cases
   * - R11-2
     - The spare plan dropped the 317 cells that global placement left over
       SRAMs, and legalization put some of them in the channel west of the
       history SRAMs, 311 to 372 um from the nearest group on the placed
       DEF (``u_history.write_data[0][8]``).
     - serious
     - Those cells are counted at the SRAM's nearest edge, and a register
       beyond 0.8 of the rule takes a group that the others can spare.
     - floorplan check, spare distance on the placed and routed DEF
   * - R11-3
     - An 80 mV droop slows the worst path's flops and majority gates by 14
       to 15% (the kit's 1.40 V library), so the 1.47 ns of setup slack
       covers about 70 mV, not 80 mV.
     - serious
     - The allowed droop is 70 mV, taken from that slowdown, and the decap
       target follows from it.
     - plan, *Decoupling capacitance*; decap report
   * - R11-4
     - The lanes and window draw 188 pC a cycle, but the gaps in their
       region hold only about 0.85 nF of decap, a local droop of some
       220 mV if taken from those alone.
     - serious
     - None in the layout: the region's density is set by the keep-out
       measure. The lanes rank first for decap, the figure is stated, and
       the droop inside the region stays unknown, since no analysis of the
       grid's dynamic drop is made. Listed as open.
     - decap report by region; open item
   * - R11-5
     - The quiet-net credit of 0.6 nF counts nets that switch, and the SRAM
       charge leaves out the specification's 10 mW without a reason.
     - minor
     - Credit 0.26 nF (nets held high). The 10 mW is drawn inside the
       macro from capacitance the abstract does not show, which the plan
       now says.
     - decap report, target line
   * - R11-6
     - The skew paragraph named no method, understated the clock gate's
       delay (0.44 to 0.91 ns at ss) and counted SRAM clock pins in a
       figure that sign-off takes over register pins only.
     - minor
     - See the clock tree run record for the method; the text is corrected
       and names the flow's clock report for the SRAM pins.
     - sign-off ``clock_skew_ns``, flow clock report
   * - R11-7
     - The budget paragraph gave sign-off's port-register bar as 300 ps
       (it is 500 ps for a block with macros) and eight to nine levels as
       4.0 to 4.5 ns (it is 4.4 to 5.0 ns).
     - minor
     - Text corrected.
     - plan, *Clock tree*
   * - R11-8
     - A 250 um fix wire was said to cost 40 ps. It costs 0.15 to 0.28 ns
       behind a spare gate and up to 0.5 ns behind a small design gate.
     - minor
     - Figure corrected, with the slack that a fix with two such legs needs.
     - plan, *Spare cells*
   * - R11-9
     - 128 groups of 12 gates are 1,536 spare gates, not 1,408.
     - minor
     - Count corrected.
     - plan, *Spare cells*
   * - R11-10
     - Spares add about 4% of cell area, over the 2% that the release
       run's record check allows.
     - minor
     - A whole sign-off with ``--record`` comes before the release run.
     - release run, record check
   * - R11-11
     - The spare plan read only hard blockages and put group 43 in the
       soft-blocked gap between the history SRAM columns.
     - minor
     - Soft blockages are kept clear like the SRAMs.
     - spare plan report, floorplan check
   * - **Revision 2: OVERRUN and the ID in metal**
     -
     -
     -
     -
   * - R12-1
     - The trial layout of the change was made on the routing stage's DEF,
       not on release 1.1's: a default make of the final DEF had copied the
       routing stage over the ECO stage's, so 18 cells were resized and 11
       moved against 1.1, and the frozen check compared the change with
       that same wrong start.
     - serious
     - The change reads the ECO stage's DEF and netlist and checks their
       checksum against release 1.1's first; the frozen start of revision
       2 is that checked file (``build/flow/final/ofe.def`` after make eco,
       equal to it). A wrong start fails the checksum step.
     - ``make base-check`` and the change's own checksum step in make
       signoff, frozen check of revision 2
   * - R12-2
     - The testbench of revision 2 was the base's: its ID read expects
       0x4F46_4531 and IRQ_ENABLE reads back 0x3, so it fails on the
       patched RTL, and nothing tests OVERRUN's edge cases.
     - serious
     - The bench patch adds the new ID, bit 2 in both registers and the
       model, and directed tests of every row of the interface's table, the
       read in the set cycle, ``irq`` from OVERRUN alone and ``presetn``
       alone mid-frame.
     - sign-off bench of revision 2 (see *Verification*)
   * - R12-3
     - make signoff built and signed off release 1.1 only: the change
       layout, its sign-off and its scan shift (chain 7 at 102) ran in no
       target, and the hand-off views came from 1.1.
     - moderate
     - make signoff runs the change, its sign-off configuration, scan
       shift, four-state, floorplan, trunk and view checks and reports.
     - make signoff
   * - R12-4
     - The integration notes still gave chain 7 as 100 flops with no order,
       so a 100-cycle pattern would misalign every compare on chain 7.
     - moderate
     - The notes give revision 2's chain 7 length, the new flops'
       positions and instance names, and the whole order, generated from
       the netlist.
     - integration notes, *Revision 2*; scan shift of the revision 2
       netlist
   * - R12-5
     - The ``clk`` leaf that loses the two spare flops keeps five sinks, not
       six, and is routed again, so three functional ``clk`` registers get a
       new clock arrival that the plan's timing paragraph left out.
     - minor
     - Plan corrected; those registers are timed with the rest.
     - sign-off of revision 2 (hold at ff, clock port skew)
   * - R12-6
     - Figures of the plan were off: the next group lies 768 um away, not
       640; the read mux is 178 um from the decode, not 120; group centres
       differed from the listing; and the read path crossed between two
       groups four times.
     - minor
     - Figures corrected; the read path's NOR2 is now taken next to its
       NAND2.
     - plan, *Revision 2*; ``build/eco/reports/eco.rpt``
   * - **Release 1.3: electromigration and supply droop methods**
     -
     -
     -
     -
   * - R13-1
     - The plan did not say where an SRAM's current enters the grid.
       Sign-off's own grid run puts 2.58 mA through one via4 cut of an
       SRAM's met4 bar at ss, 6.4 times that cut's limit at the EM corner,
       while an even share over its 30 cuts a net would be 0.37 mA (75% of
       the limit at 125 C).
     - serious
     - Each SRAM's current is spread over its supply pin shapes by length,
       since the abstract shows no internal taps. The macro's own internal
       grid is not read, and that stays listed. The grid report names every
       SRAM connection at 125 C and 150 C.
     - grid EM run, SRAM table
   * - R13-2
     - The block's supply pins are whole met5 straps, which the SoC can
       reach only at their ends, at the west and east edges (the rows beside
       the keep-out only from the west). A model that ties whole straps to
       the source, as sign-off's drop analysis does (1.45 mV), hides the
       resistance and current of met5. Fed from the edges, met5 alone acts
       as a sheet of about 0.48 ohm a square, about 11 mV of drop a net.
     - serious
     - The SoC is tied to each strap end through 0.1 ohm, in the grid EM,
       the static drop and the droop models alike. The integration notes
       state the connection and the current of each strap end.
     - grid EM run (supply pin table), droop run (static drop)
   * - R13-3
     - The 70 mV allowance is the whole of the worst path's slack, yet the
       plan timed droop only above the static drop and let the SoC's noise
       at the pins add to it.
     - serious
     - Paths are timed with the static drop and the droop together at each
       cell. The SoC must hold the pins at the corner's voltage with its own
       noise included (1.60 V at ss), which the integration notes state, so
       the 70 mV is the block's alone.
     - droop timing run
   * - R13-4
     - The busiest cycle came from the testbench's 40-blob scene, whose lane
       registers toggle 0.14 to 0.34 times a cycle. A high-contrast frame
       toggles them nearly every cycle, so the worst cycle could carry about
       twice the workload's charge, and scaling a unit's whole power by
       register toggles also scales its fixed clock energy.
     - serious
     - The pass case puts every net of the lanes and the window at one
       transition in the cycle, which bounds any frame (glitches aside, at
       their measured rate). The workload's own busiest cycle is reported,
       with only the data part of the power scaled.
     - droop run, both cases
   * - R13-5
     - The plan called Ea = 0.9 eV and n = 2 the conservative end, but a
       lower n is the harsher choice: with n = 1 the factor at 125 C falls
       from 0.196 to 0.038, and the driver via of ``clknet_leaf_5_clk``
       would carry 450% of its limit.
     - serious
     - The pair stays an assumption (n = 2 is the usual exponent for
       aluminium lines), and each EM report gives the worst usage under
       (0.7, 2), (0.9, 1) and (0.7, 1) too, so that a verdict that turns on
       the choice is seen.
     - EM runs, table of alternatives
   * - R13-6
     - Single-cut vias at clock drivers pass at the 125 C design point but
       not at 150 C: the via1 cut of ``clknet_leaf_5_clk`` is at 87% and
       186%, the clock root's at 71% and 151%. The plan did not say what
       follows from a failure at 150 C.
     - serious
     - The verdict is taken at the design point, continuous operation for
       15 years at 125 C, which is harsher than a vehicle profile. Every
       item that fails between 125 C and 150 C is listed, with the metal
       fix that would cure it (a second cut at the driver pins).
     - EM runs, list of items by temperature
   * - R13-7
     - Cuts got no rms check, yet the driver cut of ``clknet_leaf_5_clk``
       carries 0.52 mA rms and 4.1 mA peak, 1.8 times its own average limit.
     - minor
     - Cuts get an assumed rms limit of 2.18 times their average limit, the
       kit's ratio for the metals on either side. Peak stays reported and
       unjudged, because the kit gives no peak limit.
     - signal EM run
   * - R13-8
     - The driver's transition was not said to be the rise or the fall. At
       ``clknet_leaf_5_clk`` they are 0.243 and 0.182 ns at ff, so the rise
       understates the rms by 16% and the peak by 34%.
     - minor
     - The shorter of the two is taken.
     - signal EM run
   * - R13-9
     - The floor of one transition a cycle put ``scan_en`` and the reset
       trees thousands of times above their real rate.
     - minor
     - They are counted at a stated bound of two transitions in 100
       ``clk`` cycles, still far above a scan load's two in about 1,640.
     - signal EM run, named nets
   * - R13-10
     - "The worst paths through the region" was not defined, and the order
       of slack at nominal supply does not decide which path fails first.
       The plan's 12 to 13% for flops at 70 mV also disagreed with its own
       interpolation (up to 17%).
     - minor
     - Every path of the design is timed with the droop of each cell, and
       the worst through the region and the worst of the block are reported.
       Plan figure corrected.
     - droop timing run
   * - R13-11
     - About two fifths of the extracted wire capacitance is coupling
       between signal nets, which holds no charge for the rails, yet the
       quiet-net credit counted it.
     - minor
     - Only the capacitance to ground is credited. The cells' own supply
       capacitance is left out, which overstates the droop.
     - droop model's capacitance table
   * - R13-12
     - The hold check at ff named no libraries and no late derate, and
       slowing the capture clock alone ignores the clock path that launch
       and capture share.
     - minor
     - ff_n40C_1v95 against ff_n40C_1v65, the 5% late derate of ff times
       k, and common clock path pessimism removed.
     - droop timing run, hold
   * - R13-13
     - The argmin and the input stage are denser per cell area than the
       lanes, and the block's worst path ends near ``flow_ready``, outside
       the detailed region.
     - minor
     - The rails are modelled one by one wherever cells draw current.
     - droop run, regions table
   * - R13-14
     - Six SRAM ring arrays sit 1.42 um from the end of the ring bar (SRAMs
       at y 67.26 um in R0), so a column centred on the strap puts 2.58 um of
       new met4 off the bar, over the macro's own met4 obstruction.
     - serious
     - A column is shifted along the strap in whole cut pitches until its
       met4 lies on the strap or bar, and the change script fails on any
       array whose met4 it cannot place so.
     - change script's geometry check, routing check of revision 3, frozen
       check
   * - R13-15
     - Two core straps end at y 1597.44 um under the keep-out, and centred
       columns there would put met4 across met3 signal wires and a met5
       landing 0.56 um from the keep-out.
     - serious
     - The same rule runs those columns downward from the strap's end, so
       their landings stop at 1597.44 um, 3.76 um from the keep-out.
     - change script's geometry check, floorplan check of revision 3
   * - R13-16
     - The trial's SRAM figures dropped the solver's off-centre resistors of
       tall ring arrays as the macro's own metal, so each ring counted 4.5
       to 5.2 mA of its 11 mA and the plan quoted +4.8 where the worst array
       carries 1.68 mA (+0.45).
     - serious
     - Off-centre via4 resistors are matched to a tall array first, and a
       ring whose arrays carry less than its SRAM draws fails the check.
     - grid EM check (the ring total), trial rerun
   * - R13-17
     - An array was judged on its total, yet the solver put up to 77% of an
       array's current on one of its nodes, which would take a cut to 96% of
       its limit.
     - minor
     - The solver lumps cuts at its own node pitch, so its split inside an
       array is not the cuts'. Each column is judged at its most loaded cut
       from a ladder of its cuts fed from one end. That showed five cuts too
       few on the SRAM rings (one array at -0.006), so rings get seven.
     - grid EM check of revision 3
   * - R13-18
     - The met4 strap at the keep-out's corner keeps +0.054, and the change
       draws more current into it.
     - serious
     - Not relieved in revision 3: the strap carries the rows beside the
       keep-out, which the SoC feeds from the west only, and feeding them at
       the keep-out's edge made that corner worse (4.7 mA at one strap end).
       Listed as the thinnest margin, with the limit reached at 126.6 C.
     - grid EM check of revision 3, open item
   * - R13-19
     - The selection is not a fixed point: five arrays that were below the
       threshold in revision 2 pass it in the trial.
     - minor
     - The selection repeats on the changed grid's solve until it adds
       nothing, and the list is committed as the change's input.
     - list check in make, grid EM check of revision 3
   * - R13-20
     - The abstract script stops on supply met5 outside the pins, the views
       check forbids met5 obstructions, and the notes say met5 between the
       straps is free, so no views of revision 3 can be made.
     - serious
     - Revision 3's abstract gives the landings as met5 obstructions, its
       views check allows exactly those, and the integration notes say so.
     - views and views check of revision 3
   * - R13-21
     - The plan named no sign-off configuration of revision 3, and the only
       [frozen] table froze met5 and via4.
     - serious
     - ``signoff/ofe_rev3.toml`` starts from revision 2's DEF, keeps base
       layers, placement, ports, pins, pin order and outline, freezes li1 to
       met3 and their vias, and has goals of no cell changed and no net
       rerouted.
     - sign-off of revision 3
   * - R13-22
     - Droop, drop and the timing at the droop were not planned on revision
       3, whose grid differs.
     - minor
     - make signoff runs every analysis on revision 3 after its sign-off.
       From release 2.0 it runs revision 3's grid and signal EM there, and
       its droop and the timing at the droop are run by ``make droop-rev3``
       and ``droop-timing-rev3`` on their own, so that make signoff fits in
       a session.
     - analyses of revision 3
   * - R13-23
     - The met4 bars of an SRAM ring carry about 2.25 mA near the corner of
       ``u_cost.g_sram[1]`` against 2.32 mA, and the check drops the
       macro's own metal.
     - minor
     - Not judged: the ring is the macro's metal, and its current rests on
       the abstract. Listed with the estimate.
     - open item
   * - **Revision 4: supply for the lanes**
     -
     -
     -
     -
   * - R20-1
     - The chosen candidate is judged at ss alone. Candidate A's routed
       trial drooped 157.9 mV at ff on 20.2 mV of static drop, worst in the
       cost unit against the keep-out's west edge, and 1,232 pC a cycle at
       ff spread over 12.75 nF is already 97 mV.
     - serious
     - Both corners are run on revision 4. The bound case at ff stays over
       the allowance on every candidate (96.0 mV on 7.6 mV of static drop), and is listed open with
       that figure. The hold check at ff with each cell's drop, which is
       what the ff droop endangers, passes (0.141 ns before the drop, 0.045 ns with it).
     - ``make droop-rev4``, ``make droop-timing-rev4``, open item
   * - R20-2
     - No droop or timing-at-drop run stood behind the choice, and at about
       20 ps of lane slack a millivolt the 1.62 ns of the worst lane path is
       used up at some 83 mV of total drop, which candidate B reached
       (85.2 mV) in its routed trial.
     - serious
     - Revision 4 was routed with B's grid and checked: 69.7 mV of droop on
       13.7 mV fed at the strap ends and met4 pins, and the worst path then
       missed setup by 0.31 ns. The feed at the keep-out's edge (candidate
       E) was added: 43.1 mV on 6.4 mV, and the worst setup slack at ss with
       each cell's drop is 0.438 ns (0.876 ns in the lanes and window).
     - ``make droop-rev4``, ``make droop-timing-rev4``
   * - R20-3
     - Scan shift is not in the plan; revision 3 drooped 204 mV at ss and
       333 mV at ff in shift, and its hold in shift at ff fell to -0.190 ns
       at the drop.
     - serious
     - Shift is run on revision 4 with the same grid model: 84.2 mV at ss
       and 158.5 mV at ff, over the 70 mV, and hold in shift at ff falls from
       0.141 ns to -0.047 ns at the drop. Open; a hold margin for the scan
       paths in shift is the next fix.
     - ``make droop-shift-rev4``, ``make droop-timing-shift-rev4``
   * - R20-4
     - Widening the lanes' band to 500 um puts the window's mean distance
       from the keep-out at 254 um, over the floorplan rule's 250 um, and no
       revision 4 step runs the floorplan check.
     - serious
     - The band stays at 360 um (window at 181 um), and ``make
       rev4-floorplan`` runs the check on the routed DEF in ``make
       signoff``.
     - ``make rev4-floorplan``
   * - R20-5
     - Revision 4's grid EM was never run, and its SRAM ring arrays next to
       the corners hold two or three cuts under the wider straps, the class
       that revision 3 had to cure.
     - serious
     - Run: three VDD ring arrays of three cuts fail at 125 C, the worst at
       ``u_cost.g_sram[2]`` (1.74 mA against 1.46 mA, -0.16), and every other
       class passes. Revision 3's columns of cuts assume single cuts under
       1.6 um straps and refuse every array of revision 4, so the cure is
       being adapted to the wider grid and the item is open.
     - ``make em-grid-rev4``, open item
   * - R20-6
     - The feed at the keep-out's edge, refused in revision 3 for 4.1 mA at
       a 1.6 um strap end, is not weighed, though every trial's worst place
       is against that edge.
     - serious
     - Weighed and taken (candidate E): an 8.0 um strap end takes 15.9 mA at
       125 C, and the grid EM check of revision 4 feeds those ends.
     - ``make em-grid-rev4`` (EM_KEEPOUT_ENDS=1), ``make droop-rev4``
   * - R20-7
     - The activity has no glitches, so the bound case's one transition a
       cycle is a ceiling as well as a floor; the lanes' ripple carry chains
       glitch at a high-contrast frame.
     - minor
     - Recorded and accepted: the case that is judged is the plan's, and a
       timed simulation of a lane to set a glitch factor was not run. Listed
       open.
     - open item
   * - R20-8
     - The bound case scales the cost unit (x0.557) and the smoother (x0) by
       the lanes' busiest cycle, and holds the window at one transition a
       cycle though it loads once a slot; the errors go both ways.
     - minor
     - Recorded and accepted as the plan's case; no sensitivity run was
       made.
     - open item
   * - R20-9
     - The plan put 8.0 um straps at 24% of met5, where both nets at 13.6 um
       cover 59% and leave 5.6 um between straps, and asked 0.1 ohm of a
       1.6 um met4 pin end, which one via4 cut (0.38 ohm) alone exceeds.
     - minor
     - Plan corrected. The integration notes give the met5 left to the SoC
       and ask the met4 pin ends to be reached on met4 at the edge, within
       0.1 ohm, as the analyses assume.
     - plan, integration notes
   * - R20-10
     - The plan said the candidates were judged at placement before any was
       routed, while A to D were routed first, and the placement trial needs
       revision 4's own activity.
     - minor
     - The plan says so, and the candidates were judged at placement
       afterwards with revision 4's activity, a tenth of their pins allowed
       without an entry.
     - ``make rev4-candidates``
   * - R20-11
     - D was set aside without a droop run, on a trunk narrowed after repair
       that E's own first repair round also met.
     - minor
     - D's placement trial is in the candidate table; its routed trunk
       failure is recorded as seen once, not as a property of D.
     - ``make rev4-candidate-d``
   * - R20-12
     - The draft's figures mixed candidate B's trial with revision 3, and the
       early trials used a model that fed every met4 pin end twice and
       counted no cell capacitance.
     - minor
     - Every figure in the plan comes from the committed model, with its run
       named.
     - plan
   * - R20-13
     - Scan shift hold at the drop at the chain heads in port units: chain 0
       starts at ``u_core_reset.stage1`` and chain 7 lies wholly in
       ``u_apb``, whose flops keep only 0.05 ns. The first layout lost
       0.188 ns of shift hold at ff at the drop with 0.2 ns everywhere,
       which would leave about -0.03 ns at ``u_core_reset.stage1/SCD``
       (0.16 ns routed).
     - serious
     - Run: hold in shift at ff falls to -0.010 ns at the drop, on two
       paths between core registers, which keep 0.2 ns; no port unit's
       register fails. Listed open with that figure.
     - ``make droop-timing-shift-rev4``
   * - R20-14
     - Functional hold at ff at the drop into the port units' registers,
       which keep 0.05 ns against the plan's own 0.03 ns of repair optimism
       and up to 0.09 ns of drop. The worst hold at ff fell from 0.141 to
       0.106 ns (``pwdata[3]`` into ``u_apb.prior_clear_pending``).
     - serious if it fails
     - Run: 0.086 ns with each cell's drop, on a path into
       ``u_output.buffer``, so no change.
     - ``make droop-timing-rev4``
   * - R20-15
     - The nine core clock gates are not register clock pins, so the
       enables into them, ``u_cost.u_handoff_gate`` among them, keep
       0.05 ns. The 11,499 pins are 11,479 flops and 20 SRAM clock pins.
     - minor
     - Not changed in this layout: the hold at ff with the drop passes
       (0.086 ns worst). The plan names what the margin covers.
     - ``make droop-timing-rev4``
   * - R20-16
     - A hold-only uncertainty on a pin drops the clock's setup uncertainty
       of 0.35 ns at that pin in OpenSTA (two-flop probe: setup slack 9.20
       to 9.55 ns), so on a plain OpenROAD flow the routed repair would
       judge setup 0.35 ns optimistic at 11,499 pins. The router in use
       keeps it (route log 1.243 ns against the report's 1.247 ns).
     - minor
     - Listed for a change of tools; no change to the flow now.
     - the route log against ``routed.rpt``
   * - R20-17
     - The plan's allowance and results still gave the first layout's
       figures, and a commit message named ``u_smoother`` as the worst setup
       path, where sign-off's is still ``flow_ready`` (1.412 ns).
     - minor
     - The plan and the records give the second layout's figures, each with
       its run.
     - ``make droop-allowance-rev4``, ``droop-timing-rev4``,
       ``em-grid-rev4``
   * - R20-18
     - The ring columns' landings reach into the 5.6 um met5 gaps at 16
       places over the SRAMs, leaving 1.72 to 3.02 um, so no SoC met5 wire
       passes along those gaps there, which the integration notes did not
       say.
     - serious
     - The integration notes give the 16 places and the blocked gaps, and
       the abstract obstructs each landing. Keeping the landings inside
       their straps would leave the ring arrays as they were.
     - ``make rev4-views-check`` (landings obstructed), integration notes
   * - R20-19
     - The grid EM check fed every via array across its middle, which
       reads a column that its strap covers at one end 11% (three cuts) to
       26% (five cuts) low, and a ring array whose cuts lie off its strap
       could get no resistor of the solve and pass unseen.
     - serious
     - The check feeds a ring array at the cut nearest its strap's centre
       and refuses a ring array without a resistor. Three five-cut columns
       then fail at -0.16, which stays open.
     - ``make em-grid-cases`` (``ring_column``), ``make em-grid-rev4``
   * - R20-20
     - The second cuts are checked for spacing only, not for the met1
       minimum hole that a cut on a scan_en tree net made, so a hole can
       form at any of the 1,268 pairs; the selection by master misses a long
       net of a smaller driver.
     - minor
     - The stage ``11_rings`` runs the router's full rule check on the
       final layout (0 violations), and sign-off's DRC passes. The
       selection by master stays; signal EM passes on every net.
     - ``make rev4-layout``, sign-off of revision 4, ``make
       em-signal-rev4``
   * - R21-1
     - By the rule that each bound case is judged against its own allowance,
       the functional bound case at ff (96.1 mV against 74.3 mV) and shift at
       ff (159.9 mV against 76.5 mV) fail, and the plan gave revision 4's
       allowance table for revision 5, whose delay cells sit on the paths
       that set it (``grid_data[20]`` into ``u_input.beat_data[20]``).
     - serious
     - The allowance stays a pass limit. Revision 5's table is derived on
       its own layout, each case's verdict is given in the run record, and
       every case that fails stands in the pending list with its figure.
     - ``make droop-allowance-rev5``, ``droop-rev5``, ``droop-shift-rev5``
   * - R21-2
     - Taking the grid feeds of the grown ring columns away moves current
       into the via4 arrays left beside them: 1.62 mA at (2623.61, 100.64),
       the via4 class from +0.77 to +0.51 at 125 C (limit at 138.1 C), and
       four more items below 150 C, while the feeds kept pass the south row
       by +0.005.
     - minor
     - The feeds go, for +0.089 at the south row instead of +0.005; the
       plan gives the trade and states that 150 C is a margin asked of the
       clock nets alone.
     - ``make em-grid-rev5``
   * - R21-3
     - Stage 13_cuts routes 14 signal nets again after the hold list was
       drawn, among them an SRAM read net, cost-row nets that feed listed
       endpoints and a branch of the rst_n tree.
     - minor
     - The timing at the drop and sign-off run on the final layout, after
       13_cuts, so every moved net is timed there.
     - sign-off of revision 5, ``make droop-timing-shift-rev5``,
       ``droop-timing-rev5``
   * - R21-4
     - Hold at ss is not timed at the drop, though shift paths at ss lose
       0.31 to 0.37 ns of hold below the common point under revision 4's own
       factors.
     - minor
     - The timing at the drop in shift times hold at ss too, and the
       allowance table has a case for it (revision 4: 0.564 to 0.200 ns at
       each cell's drop, 80.1 mV under an even drop).
     - ``make droop-timing-shift-rev5``, ``droop-allowance-rev5``
   * - R21-5
     - The rule that keeps an endpoint's slack claimed that the worst setup
       path at ss sets the allowance, which the smoother's divider path does
       under an even drop.
     - minor
     - The rule is stated as keeping the design's worst setup path; the
       allowance at ss is derived again on revision 5.
     - ``make droop-allowance-rev5``
   * - R21-6
     - The frozen bound allowed two signal nets for each clock net, where
       the script allows two a cut, and counted both supply nets where only
       VDD changes.
     - minor
     - The bound is derived from the delay cells' 158 nets, the 22 clock
       nets, VDD and 45 for the nets moved round the cuts and by the
       router's repair (226); the run moved 210.
     - frozen check of revision 5's sign-off
   * - R21-7
     - Several figures of the plan disagreed with the reports (slack before
       the drop, hold gain, setup cost, the cells placed, the distance of
       the grid feeds, the current a cut), and the plan did
       not say that the delay cells move the boundary timing at
       ``grid_data`` and ``flow_ready``.
     - minor
     - The figures follow ``shift_hold.rpt``, ``ring_feeds.rpt`` and
       ``clock_cuts_eco.rpt``; the plan and the integration notes give the
       changed port timing, and revision 5's views replace revision 4's.
     - ``make rev5-views-check``
