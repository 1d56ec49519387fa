Occupancy-flow engine: verification
===================================

The engine is checked at its ports against a bit-exact reference model
(``model/ofe_model.sv``), which follows *Occupancy-flow engine: interface*,
section *Matching*, step by step. The model has its own quick check
(``tests/model_check.sv``) with hand-worked cases: the rounding examples, the
tie rules, the cap at 255, the W = 0 rule, an empty frame with lambda 0 and
15, priors, PRIOR_CLEAR, saturation, and an object that moves from x = 10 to
x = 11 and gives dx = +1.

The testbench (``tb/tb_ofe.sv``) was written from the specification alone. It
drives the grid stream, the tracker and APB from the ports and compares every
flow word with the model.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - two back-to-back frames in continuous mode, source always valid and
       tracker always ready; prints ``FIGURE frame_cycles``
   * - ``+test=stalls`` (two seeds)
     - short and long stalls on both streams, up to 20,000 cycles; a START
       written during a frame starts one more frame; continuous mode stopped
       by clearing ENABLE
   * - ``+test=apb,ctrl_late``
     - reset values and access types of every register, W1S and W1C bits,
       unmapped offsets, irq one ``pclk`` after a write, START and
       PRIOR_CLEAR written while ``rst_n`` is low, PENALTY written back to back
       around a START and around a frame end; then, after a fresh reset, the
       CTRL sweep below
   * - ``+test=edges``
     - empty regions with lambda 0 and 15, content on all four frame edges,
       PRIOR_CLEAR between frames, STATUS.BUSY polled back to back from the
       START write to the frame end
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic at five points within the cycle; ``rst_n``
       after 30,000 beats, restart at a frame boundary and a checked frame
       with zero priors
   * - ``+test=reset_apb``
     - ``presetn`` alone at eleven points within the cycle during a frame; a
       read and a write started in each of the first four cycles after
       ``presetn`` rises
   * - ``+test=reset_min``
     - both resets short from a random start, each alone and together in
       mid-traffic, and PENALTY and CTRL written while ``rst_n`` is held, with
       the following frame checked at lambda 5. ``presetn`` is held for 4
       ``pclk`` cycles, half the minimum of 8 that the interface gives since
       the minimum was raised; the testbench is frozen with release 1.1, so
       the run was left as it is. The overrun test of revision 2 holds
       ``presetn`` alone for the full 8 cycles.
   * - ``+test=reset_sweep`` (two settings)
     - ``rst_n`` and ``presetn`` swept over the cycles around a START, the
       second time with ``pclk`` slightly off 25 ns so that the phase drifts
   * - ``+test=frame_end`` (two seeds)
     - resets while the last word waits and in the cycles after a frame end

In every run the bench also checks that no word is lost, repeated or
withdrawn, that exactly 65,536 beats are taken a frame, that the port outputs
change only at rising edges of their own clock and are 0 from the edge at
which their domain enters reset, that every APB transfer has exactly one wait
state, and that ``flow_data`` holds while ``flow_valid`` is 0. The whole set
took 158 s in the sign-off bench check on one core, build included, of which
27 s was simulation. The longest run is ``+test=apb,ctrl_late`` at 6.3 s.

The sign-off bench takes twelve runs at most, so a run may name several tests
separated by commas, which run one after the other. The CTRL sweep shares a
run with the register test for that reason.

CTRL sweep
~~~~~~~~~~

The sweep writes CTRL late around the snapshot that follows a frame end,
where CONTINUOUS decides whether the next frame starts. Each frame runs with
ENABLE set and CONTINUOUS clear, and a new lambda is written long before it
ends. The tracker holds the last flow word, releases it at a fixed ``pclk``
edge, and the bench writes ENABLE, CONTINUOUS and PRIOR_CLEAR so that the
write acts 0 to 6 ``pclk`` edges after that edge, one frame for each offset.
Offset 0 acts before the last word is accepted and offset 6 after the core
has taken the snapshot, so the sweep covers the whole window.

.. list-table::
   :header-rows: 1

   * - Outcome
     - What the bench checks
   * - write reached the snapshot
     - the next frame starts at once with zero priors and the new lambda;
       CTRL reads ENABLE and CONTINUOUS, STATUS reads BUSY alone
   * - write missed it
     - the core stops and takes no beat; CTRL reads ENABLE and CONTINUOUS
       once the idle snapshot has taken PRIOR_CLEAR, STATUS reads 0; a START
       then starts a frame with zero priors
   * - every frame end
     - FRAME_COUNT, IRQ_STATUS.FRAME_DONE and ``irq``, cleared with irq
       falling one ``pclk`` later
   * - over the offsets
     - a write before the last word never misses, the outcome changes once
       and stays, and at least two offsets miss

The flow words of every frame are compared with the model as in every run.
In the runs so far offsets 0 to 3 reached the snapshot and 4 to 6 missed it,
so the write at offset 4 (78.7 ns after the last word) falls in the copy
cycle itself.

Revision 2
~~~~~~~~~~

Revision 2 adds IRQ_STATUS.OVERRUN and IRQ_ENABLE.OVERRUN and reads ID as
0x4F46_4532. Its testbench is the release 1.1 testbench with
``eco/bench.patch`` applied, which ``make eco-source`` does together with the
RTL change on a copy under ``build/eco/src``. ``eco/design.json`` lists the
same twelve runs, except that ``+test=edges`` becomes ``+test=edges,overrun``.

The release 1.1 tests expect the new ID and read IRQ_ENABLE back as 0x7 after
all ones are written. They also read OVERRUN wherever a run leaves it known.
The workload and edges runs end with FRAME_DONE and OVERRUN set, because no
frame after the first clears FRAME_DONE. The register test and the CTRL sweep
clear FRAME_DONE before each frame ends and read OVERRUN as 0.

The overrun test needs frame ends at a known ``pclk`` edge. Every frame holds
its last flow word and releases it at a ``pclk`` edge. Because ``clk`` is
exactly twice ``pclk``, FRAME_DONE is then set the same number of edges after
the release every time. The first frame finds that number from ``irq``, which
rises one edge after the set with FRAME_DONE enabled. Later frames start their
read or write of IRQ_STATUS two edges early, so that its access edge is the
set edge. The log gives both edges for every aimed access, and the run fails
if they differ. In our runs FRAME_DONE was set 5 edges after the release, and
every aimed access hit edge 5. Before the first frame the test reads ID, reads
IRQ_ENABLE.OVERRUN back, and writes 1 to IRQ_STATUS.OVERRUN while it is 0,
which leaves it 0 and ``irq`` low.

.. list-table::
   :header-rows: 1

   * - Frame
     - FRAME_DONE, OVERRUN before
     - Access at the set edge
     - What the bench checks
   * - 1
     - 0, 0
     - none
     - the set edge is found from ``irq``; IRQ_STATUS reads FRAME_DONE alone
   * - 2
     - 1, 0
     - none
     - OVERRUN is set, and ``irq`` with OVERRUN alone enabled rises one edge
       after the set edge of frame 1; ``irq`` falls one edge after a write of
       0 to IRQ_ENABLE and after a write of 1 to IRQ_STATUS.OVERRUN
   * - 3
     - 1, 0
     - write of 1 to OVERRUN
     - OVERRUN is set and stays set, and ``irq`` rises one edge after the
       write's access edge
   * - 4
     - 1, 1
     - write of 1 to FRAME_DONE and OVERRUN
     - IRQ_STATUS reads FRAME_DONE alone, and ``irq`` (both enabled) never
       drops
   * - 5
     - 1, 0
     - read of IRQ_STATUS
     - the read returns FRAME_DONE alone and the next read both bits, and
       ``irq`` rises one edge after the read's access edge
   * - 6
     - 1, 1
     - none; ``presetn`` alone for 8 ``pclk`` cycles after 200 flow words
     - after the reset IRQ_STATUS, IRQ_ENABLE, FRAME_COUNT and ``irq`` are 0;
       the frame end then sets FRAME_DONE alone and FRAME_COUNT reads 1
   * - 7
     - 1, 0
     - write of 1 to FRAME_DONE
     - IRQ_STATUS reads FRAME_DONE alone, and ``irq`` (both enabled) never
       drops

An access that missed by one edge would leave some of these results as they
are, so the aimed frames also watch ``irq``. For example, a write of
FRAME_DONE one edge early clears it before the frame end sets it again, and
``irq`` drops for one cycle. One edge late, it clears FRAME_DONE after the set
and leaves OVERRUN at 1. We moved the aim one edge early and one edge late in
a scratch copy of the testbench, and both failed on the revision 2 RTL. Early,
frames 4 and 7 also showed the drop of ``irq``. Late, frames 3, 4, 5 and 7 also
read a wrong IRQ_STATUS.

The figures below are from ``signoff run signoff/ofe_eco.toml`` with
``--only lock,design,bench`` and then ``--only coverage,mutants``, both with
``-j 4``. Run times are the simulator's own, summed over the runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2
   * - simulated time, all twelve runs
     - 67 ms
     - 79 ms
   * - run time, all twelve runs
     - 31.0 s
     - 35.3 s (42.0 s on a loaded machine)
   * - ``+test=edges`` alone, then ``+test=edges,overrun``
     - 5 ms, 2.6 s
     - 17 ms, 7.0 s
   * - lines
     - 99.9% (906 of 907)
     - 99.9% (906 of 907)
   * - branches
     - 98.5% (390 of 396)
     - 98.5% (390 of 396)
   * - mutants over all modules
     - 30 of 30
     - 30 of 30 (2 proved equivalent, 1 set aside)
   * - control mutants
     - 19 of 20
     - 19 of 20

The survivor is again ``u_apb.irq`` without its asynchronous reset (mutant
99), for the reason given under `Coverage and mutants`_. No mutant of the draw
falls in the lines that revision 2 changes, so we also ran all twelve runs on
scratch copies of the revision 2 RTL, each with one fault in the register
block.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
     - First failure in the overrun test
   * - OVERRUN never set (set term dropped)
     - ``edges,overrun``, ``workload``
     - frame 2: ``irq`` does not rise, IRQ_STATUS reads 0x1 for 0x5
   * - ID left at 0x4F46_4531
     - ``apb,ctrl_late``, ``edges,overrun``, ``reset_apb``, ``reset_min``
     - ID reads 0x4F464531
   * - a write of 1 to FRAME_DONE no longer stops OVERRUN
     - ``edges,overrun``
     - frame 4: IRQ_STATUS reads 0x5 for 0x1
   * - clear wins over set in IRQ_STATUS
     - ``edges,overrun``
     - frame 3: ``irq`` does not rise, IRQ_STATUS reads 0x1 for 0x5
   * - ``irq`` without the OVERRUN term
     - ``edges,overrun``
     - frame 2: ``irq`` does not rise
   * - ``presetn`` keeps both OVERRUN bits
     - ``edges,overrun``, ``reset_min``
     - frame 6: ``irq`` is 1 after the reset, IRQ_STATUS and IRQ_ENABLE read
       0x4

The gate-level runs of revision 2 (sign-off gatesim) have not been run yet.

What the bench does not check
-----------------------------

* PENALTY cannot be written twice within 50 ns, because a transfer with one
  wait state takes 75 ns. The two writes are 75 ns apart.
* A set and a clear of IRQ_STATUS.CORE_RESET in the same cycle, and a write
  in the copy cycle of a snapshot taken while idle, are reached only by
  chance. The CTRL sweep reaches the copy cycle at a frame end. In release 1.1
  the same holds for FRAME_DONE, which the overrun test of revision 2 aims at.
* The overrun test aims at the set edge only while ``clk`` is exactly twice
  ``pclk``, so it runs at the nominal periods alone. A write of 1 to OVERRUN
  alone is aimed at the set edge with OVERRUN at 0 before it, not at 1.
* The offset at which the late writes start to miss the frame-end snapshot
  is printed but not checked, because the interface gives no bound on how
  long after the last flow word the copy is made.
* The late write keeps ENABLE set and carries no START. Clearing ENABLE
  stops the core and a START starts a frame on either side of the copy, so
  neither would show at the ports which snapshot took the write.
* The delays from a frame end to FRAME_COUNT, FRAME_DONE and BUSY falling
  are held only to loose bounds.
* FRAME_COUNT wrapping at 2^32, reset pulses shorter than the minimum, and
  throughput under stalls.
* Test mode and scan, which the project's own scan shift simulation covers.
* LANES other than the package value, since the bench does not override
  parameters.
* Immediate assertions in the RTL that check unit interfaces can fire in
  the first two clock edges of a run from a random start state, before the
  synchronized reset is known. The random-start run uses the simulator's
  default seed, on which they do not fire.

Coverage and mutants
--------------------

We ran ``signoff run signoff/ofe.toml --only coverage,mutants -j 3`` on the
testbench without the CTRL sweep and again with it. The draw was the same
both times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Without the sweep
     - With the sweep
   * - lines
     - 90%
     - 99.9% (906 of 907)
     - 99.9% (906 of 907)
   * - branches
     - 90%
     - 98.5% (390 of 396)
     - 98.5% (390 of 396)
   * - mutants over all modules
     - 26 of 30
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 30 of 30 (2 proved equivalent, 1 set aside)
   * - control mutants
     - 14 of 20
     - 18 of 20
     - 19 of 20

Mutant 98, ``u_apb.take`` stuck at 1 for the held CONTINUOUS bit, survived
without the sweep and is now caught by ``test=apb,ctrl_late``. The held bit
then follows CTRL in every cycle, which shows only for a write in the copy
cycle of a frame-end snapshot: the core takes the new CONTINUOUS with the old
ENABLE and PRIOR_CLEAR. The same change as a patch
(``tests/cases/held_continuous_every_cycle.patch``) on a copy of the RTL
fails that run alone of the twelve. At offset 4 the next frame starts at
once, CTRL reads 0x0000000B with PRIOR_CLEAR still pending, and 424 of the
next frame's 4,096 words are wrong because it used the priors.

One control mutant survives:

* ``u_apb.irq`` without its asynchronous reset. The flop also has the
  synchronous early reset, which clears it at the same edge, so the
  mutant changes no port.

Own checks
----------

Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Bad input and result
   * - scan shift through all eight chains of a stitched netlist
     - ``make scan-shift``
     - ``tests/cases/scan_swap.txt`` swaps two scan connections; chains 2 and
       5 fail
   * - no control output unknown after reset, four-state
     - ``make four-state``
     - ``tests/cases/output_no_reset.patch`` removes the reset of
       ``flow_data``; every seed fails
   * - floorplan and scan targets of the placed design
     - ``make flow-check``
     - ``tests/cases/floorplan_faults.def``; 43 misses with the rules of
       release 1.1 (the file holds no read registers and no spares, so
       those rules fail on it as well)
   * - clock trunk layers, width and spacing on the routed design
     - ``scripts/check_trunks.py``
     - ``tests/cases/trunk_faults.def``; 3 of 4 trunk nets fail
   * - the lanes and window against the keep-out, placed and routed (part of
       the floorplan check)
     - ``scripts/unit_map.py --check lanes,window``
     - ``tests/cases/hot_unit_far.def`` holds lane registers where the layout
       of ea2753d had them; all four measures fail
   * - SRAM read registers within ``read_register_distance`` (100 um) of
       their ``dout1`` pin, with no gate between, placed and routed (part
       of the floorplan check)
     - ``scripts/check_floorplan.py --only read-registers``
     - ``tests/cases/read_register_moved.def`` moves P0's ``rd_data[11]``
       250 um east and feeds ``rd_data[4]`` through a gate; both are found
   * - spare cell groups: their number and mix, inputs tied low (flop
       clocks on the ``clk`` tree), no output connected, and every register
       within ``spare_distance`` of a group's centre (part of the floorplan
       check, which also leaves spare flops out of the scan count)
     - ``scripts/check_floorplan.py --only spares --settings
       flow/settings.tcl tests/cases/spare_settings.tcl``
     - ``tests/cases/spare_used.def`` has a spare NAND drive a register; the
       output rule fails. ``tests/cases/spare_group_missing.def`` leaves out
       one of two groups; the count fails, and the distance rule with
       1,087 um against 250 um
   * - pins against the pin table (part of the floorplan check)
     - ``scripts/pin_table.py``
     - ``tests/cases/pins_swapped.def`` swaps ``grid_data[3]`` and
       ``grid_data[4]``; the grid group fails
   * - hand-off views against the routed block, func at ss, tt and ff and
       shift at ss and ff, with each view's arcs for its mode
     - ``make views-check``
     - ``make views-check-faults`` moves ``flow_valid`` by 0.46 um, adds
       0.1 ns to two arcs of the func ss view and to the setup of
       ``scan_in[3]`` in the shift ff view (``tests/cases/views_faults.txt``);
       every fault is found
   * - decap against its target, by region, with its leakage (part of
       ``make reports``)
     - ``scripts/decap_report.py``
     - the final DEF of release 1.0, which has no decap: ``0.0 pF of decap,
       under the target of 10500 pF``, exit status 1
   * - nets of release 1.1 that revision 2 reads, by their function on
       biased random vectors, and the pins that it rewires
     - ``scripts/eco_nets.py --expect eco/rev2_nets.txt`` (part of make
       eco-layout)
     - ``tests/cases/eco_nets_wrong.txt`` names ``presetn_early``'s inverse
       for it and a wrong net on a pin; both fail
   * - the base that revision 2 starts from is release 1.1's, byte for byte
     - ``make base-check``, and the change's own step
     - the routing stage's DEF in place of the ECO stage's fails the
       checksum (seen once by accident, and then made the change's first
       step)
   * - spares of revision 2: those the change took come from its list, the
       rest keep the spare rules (part of the floorplan check)
     - ``make eco-floorplan``
     - ``make eco-floorplan ECO_SPARES_USED=tests/cases/spares_used_short.txt``
       leaves ``spare_057_mux2_0`` off the list; the input and output rules
       fail on it
   * - splice of the rerouted nets into the edited DEF
     - ``scripts/def_splice.py``
     - a net that is missing from one DEF, or that has other pins in the
       two, or is already routed, fails
   * - spares used, nets rerouted and wire added, from the DEF before and
       after
     - ``scripts/eco_report.py`` (``make eco-reports``)
     - the edited DEF before the route, as the after side: 46 nets with pins
       and no wire fail
   * - layers that differ between two GDS files, and the cell placements
     - ``scripts/gds_layers.py`` (``make eco-reports``)
     - the GDS of revision 2 made on the wrong base (above): cell
       placements differ, exit status 1
   * - the abstract of revision 2 holds release 1.1's pins and obstructions
     - ``scripts/lef_compare.py`` (``make eco-views``)
     - ``tests/cases/lef_rect_moved.sed`` moves one VDD strap by 0.1 um; pin
       VDD differs
   * - scan shift through all eight chains of revision 2's netlist, chain 7
       expected at 102
     - ``make eco-scan-shift``
     - the chain report of release 1.1 (chain 7 at 100) against the
       netlist of revision 2: ``mismatch chain 7``
   * - electromigration of the power grid at the EM corner, every rail
       span, strap segment, via array, strap end and SRAM connection
       against the mission's limits at 125 C
     - ``make em-grid`` (``em-grid-base``, ``em-grid-eco``), hand cases in
       ``make em-grid-cases``
     - ``tests/cases/em_grid_narrow.def`` narrows a rail of the hand case to
       0.24 um (0.25 mA against 0.13 mA); the strap-end case solved at half
       its series resistance differs from the hand figures; a strap without
       its west source, a garbled solver line, a solve with no resistors, a
       solver error and a missing input each fail with their own message
   * - electromigration of every routed clock and signal net, per wire piece
       and via, average and rms against the mission's limits at 125 C
     - ``make em-signal`` (``em-signal-base``, ``em-signal-eco``), hand case
       in ``make em-signal-cases``
     - ``tests/cases/em_signal_weak_via.*`` puts 0.6 pF of clock load behind
       the single-cut mcon of net ``_13960_``: ``violation: clock via of net
       _13960_ on mcon (1 cut)``
   * - the busiest cycle of the workload, by unit, held to sign-off's cycle
       count and toggle rates
     - ``make busy-cycle``, bad traces in ``make busy-cycle-cases``
     - ``tests/cases/busy_trace_*.awk`` cut the trace short, garble a line,
       idle the argmin and halve the lanes' toggles; each is refused for its
       reason
   * - supply droop over the busiest cycle at ss and ff against the 70 mV
       allowance, with the solver held to the circuit simulator
     - ``make droop`` (``droop-base``, ``droop-eco``), ``make droop-cases``
     - ``tests/cases/droop_overload.tsv`` makes the lanes of the small block
       six times busier: 190 mV against 70 mV
   * - timing with each cell slowed by its static drop and droop, setup at ss
       and hold at ff
     - ``make droop-timing`` (``droop-timing-base``, ``droop-timing-eco``),
       bad tables in ``make droop-timing-cases``
     - ``tests/cases/droop_timing_overload.tsv`` puts 250 mV on the worst lane
       path (setup -3.1 ns); an unknown instance, an unparsed line, a table
       with no lanes or window cell and a sign-off folder without
       parasitics each fail
   * - the droop trial at placement refuses a stage it cannot judge and
       activity of another design
     - ``make droop-placed``, bad inputs in ``make droop-placed-cases``
     - the detailed placement of release 1.1 (``is before the clock
       tree``), its clock-tree stage with the supply wiring taken out by
       ``tests/cases/droop_placed_no_grid.tcl`` (``has no power grid``) and
       ``tests/cases/droop_placed_foreign_activity.tcl`` (``is not of this
       design``) each fail
   * - the supply capacitance of each cell master in its held states, by
       AC analysis of the kit's transistor netlist at both droop corners
     - ``make cell-capacitance-check`` (table made again and compared, about
       12 minutes on three CPUs), cases in ``make cell-capacitance-cases``
     - a flop whose Liberty function swaps its stored value is refused,
       because its held state no longer matches the function
   * - the droop model's cell capacitance, met4 pin ends and DEF vias
     - ``make droop-cases``
     - a table without the block's full adder, a table with decap_12 at
       45 fF (against 50.8 fF in the settings), a met4 pin cut back to the
       middle rows, a via drawn with cuts on via2 and via3, and a via whose
       via3 cuts have no met4 above them are each refused with their message
   * - supply pins only on the layers that the settings name, met4 supply
       pins only at the north and south edges, every met4 strap that meets
       those edges a pin
     - ``make supply-pin-cases`` (views and floorplan checks)
     - the met4 pin case without met4 allowed, a met4 supply pin on the west
       edge, a signal pin on the north edge and a met4 strap at the south
       edge left without its pin each fail
   * - grid EM with met4 supply pins fed at their north and south ends
     - ``make em-grid-cases``
     - the met4 hand case solved at 0.05 ohm differs from the hand figures,
       and a met4 pin 0.5 um short of the south edge is refused
   * - second cuts at the clock drivers only where the kit's spacing holds
     - ``make clock-cuts`` with its routing check, case in ``make
       clock-cuts-cases``
     - a driver hemmed in by another net's met1 must be listed as refused.
       On revision 4 a via3 pair beside an SRAM's clock pin passed the check
       at the obstruction's own width and failed sign-off's routing check
       (0.387 um against 0.4 um), after which obstructions count as wide
       metal
   * - supply droop of scan shift and the timing in shift at that drop
     - ``make droop-shift``, ``make droop-timing-shift``, cases in ``make
       droop-shift-cases``
     - the functional period (12.5 ns) and another design's activity are
       refused
   * - a layout's own droop allowance, the drop on every cell at which the
       worst setup path at ss has no slack left
     - ``make droop-allowance`` (``droop-allowance-rev4``), case in ``make
       droop-allowance-cases``
     - revision 4's drop table at 10 mV alone leaves the slack at +0.540 ns
       and is refused (``the slack does not cross zero``)
   * - revision 4's own checks: floorplan and pins of the routed DEF,
       trunks, views, reports, scan shift through every chain of its final
       netlist and the four-state run
     - ``make rev4-floorplan``, ``rev4-views-check``, ``rev4-reports``,
       ``rev4-scan-shift``, ``rev4-four-state``; the flow's trunk check
     - the checks are the base's, with their cases as listed above. The
       floorplan check of revision 4's detailed placement fails on the
       spare flops' master (sdfrtp_1, which the clock-tree stage turns back
       into sdfrtp_2), so only the routed DEF is checked
   * - grid EM of an SRAM ring judged by its array with the most current a
       cut, each ring array fed at the cut nearest its strap's centre, and
       a ring array without a resistor of the solve refused
     - ``make em-grid-cases`` (``tests/cases/em_grid_ring_cut.py``)
     - a single cut at 0.60 mA beside five cuts at 2.00 mA fails at 125 C
       (-0.186), where a row by the most current passed it; a three-cut
       column at 1.20 mA fed at its end fails (1.54 mA against 1.46 mA),
       where a feed across the middle passed it; the hand case's solve with
       one ring array's resistor moved onto another array is refused (``has
       no resistor of the solve``)
   * - revision 4's ring columns: each ring array short of a whole strap's
       cuts made into a column on its bar, at the met5 spacing from the
       other net, touching its strap; the routing check on the result
     - ``scripts/ring_columns.py`` and ``flow/rings_stage.tcl`` (``make
       rev4-layout``), cases in ``make ring-columns-cases``
     - the hand case with a piece of VSS met5 over a VDD ring array is
       refused (``other net's met5 ... over the array``). The first draft
       placed a column at the bar's far end, off its strap, and was refused
       by its own check on the hand case (``leaves its strap``)
   * - second cuts at signal nets of clkbuf_16 and buf_16 drivers, but for
       the dont_touch trees
     - ``make rev4-layout`` with the stage ``11_rings`` routing check
     - with the trees included, a second cut on a scan_en tree net left a
       met1 hole that the routing check of the next stage refused (``Min
       Hole``, one violation)
   * - the routed hold repair's margin by unit, read as a hold uncertainty
       on the core's register clock pins
     - ``flow/route.tcl`` (its log gives the number of pins); sign-off and
       the droop timing of revision 4
     - not run on a bad input; a probe on release 1.1's clock-tree stage
       read a lane register's hold slack 0.15 ns lower with the uncertainty
       and an output unit's register unchanged
   * - revision 3's via arrays: each listed array found as a single-cut
       via4 of its net, its column on existing met4 and across its met5
       strap, within the kit's via4 and met5 rules and outside the
       keep-out's blockage
     - ``scripts/via4_upgrade.py`` (``make rev3-layout``), cases in ``make
       rev3-cases``
     - ``tests/cases/rev3_vias_missing.tsv`` lists an array that the small
       layout lacks (``is not in the DEF``), and
       ``tests/cases/rev3_vias_short_bar.tsv`` leaves a ring column running
       3.82 um past its bar (``no met4 strap or SRAM ring bar covers its
       column``)
   * - revision 3's list is the fixed point of the selection from revision
       2's grid solve
     - ``make rev3-vias-check``
     - an empty list file was refused once, by hand; no case is kept
   * - revision 3's abstract obstructs every met5 landing outside the pins,
       and nothing else on met5
     - ``make rev3-views-check``, ``make rev3-views-landing-fault``
     - ``tests/cases/rev3_landing_dropped.sed`` drops one landing's
       obstruction: ``met5 obstructed on 433 landings ..., 5747.2 of 5754.9
       um2``
   * - revision 3's netlist is revision 2's, byte for byte, so revision 2's
       scan shift and four-state runs stand for it
     - ``make rev3-netlist``
     - not run on a bad input
   * - make runs that share a build never build one stage or write one
       content stamp at once
     - ``make stamp-race-case`` (CI)
     - ``tests/cases/stamp_race_old.mk``, the rules before release 2.1: four
       make runs of four stand-in stages fail in the first round of every
       one of ten runs (``mv: cannot stat .../1_floorplan.sha.new``, as in
       release 2.0's run), and one of them built every stage twice
   * - CI simulates the delivered sources: revision 2's RTL with revision
       5's bench, with coverage and mutants
     - ``make ci`` steps ``function`` and ``coverage-mutants`` (``make
       rev5-function``, ``rev5-mutants``)
     - a trial copy of the tree with ``assign overrun = 1'b0;`` in
       ``eco/rtl.patch``: ``make rev5-function`` failed the workload and
       ``edges,overrun`` runs (``register 00c reads 00000001, expected
       00000005``), while release 1.1's bench passed 16 of 16 items on the
       same copy; the lock check failed in both, as the patch is locked
   * - each droop allowance derived from its own check, and each bound case
       judged against its own row
     - ``make droop-allowance-cases``
     - ``tests/cases/droop_allowance_cases.tsv``: a drop list that stops
       short of the zero, a drop past the delay model's range, falling
       drops, only drops past the range, a check that is neither setup nor
       hold, a table whose static drop is another solution's
       (``droop_allowance_other_static.tsv``) and a table without the shift
       case (``droop_allowance_func_only.tsv``); each refused for its reason
   * - revision 5's hold ECO refuses an endpoint that the layout lacks,
       moves no cell and leaves no routing violation
     - ``make rev5-cases``, ``make rev5-layout``
     - ``tests/cases/rev5_hold_ends_missing.tsv``: ``no instance for
       u_argmin.level_9[0][0]$_DFF_P_/D``; the stage fails on any moved cell
       or routing violation, which its first run showed (a delay cell
       placed by the repair's own legalizer moved a decap, and the router's
       antenna jumper left four li1 violations)
   * - the clock drivers' second cuts of revision 5 report a driver they
       cannot mend
     - ``make clock-cuts-eco-cases`` (in ``make rev5-cases``)
     - ``tests/cases/clock_cuts_eco_blocked.def``: the hemmed-in driver is
       reported as not fixed
   * - the ring feeds of revision 5 refuse a column that cannot grow
     - ``make rev5-cases``
     - revision 4's layout with at most five cuts: ``room for 5 cuts only``
   * - revision 5's bench holds each reset pulse of ``reset_min`` for
       exactly its minimum
     - ``make rev5-bench-fault``
     - ``tests/cases/rev5_presetn_four_cycles.patch`` puts the bench's own
       pulse back to four cycles (``presetn was low for 4 edges of its
       clock, not 8``), and ``tests/cases/rev5_apb_reset_filter.patch`` makes
       the APB reset miss a pulse of eight cycles (PENALTY keeps its value)
   * - the earlier layouts rebuilt byte for byte
     - ``make earlier-layouts-check``
     - not run on a bad input; ``sha256sum --check`` fails on any
       difference

The EM and droop checks leave out the following. Peak currents are reported
but not judged, because the kit gives no peak limit. The SRAMs' own ring
metal and the inside of every cell are not checked. The droop model credits
each cell's own supply capacitance at its least over the held states, but
not the SRAMs' internal capacitance, whose AC analysis of the whole macro
did not solve within 20 minutes. It places each cell's charge in one pulse
at its latest output arrival and counts at most one transition a net in the
bound case, so glitches are not counted. Their limits and currents rest on assumptions that the plan
lists (*Electromigration*, *Supply droop*): the kit's lifetime, the mission,
Ea and n, the SRAMs' 10 mW and the SoC's connection at the strap ends.
