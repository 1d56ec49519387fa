Occupancy-flow engine: integration notes
========================================

These notes are for the SoC team that places the block. The ports and
registers are specified in *Occupancy-flow engine: interface*, and the plan
in *Occupancy-flow engine: plan*. Figures are from the layout built from
commit 2c27e27, which release 1.0 carries unchanged, and its reports
(``make reports``), unless a row says otherwise.

Clocks
------

``clk`` (80 MHz) and ``pclk`` (40 MHz) are asynchronous to each other and
each is rooted at its pin on the south edge. The SoC balances its own trees
against the block's insertion delay below, measured from the clock pin to
the register clock pins on extracted wires with the Grade 1 derates. Mean is
the mean over the registers of the midpoint between early and late arrival,
and skew is the spread of that midpoint.

.. list-table:: Insertion delay at the registers (ns), final layout (``make reports``)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Mean
     - Skew
   * - ``clk``
     - ss, 1.60 V, 100 C
     - 3.559
     - 4.877
     - 4.241
     - 0.655
   * - ``clk``
     - tt, 1.80 V, 25 C
     - 1.949
     - 2.493
     - 2.253
     - 0.322
   * - ``clk``
     - ff, 1.95 V, -40 C
     - 1.215
     - 1.633
     - 1.446
     - 0.188
   * - ``pclk``
     - ss
     - 1.469
     - 1.741
     - 1.601
     - 0.018
   * - ``pclk``
     - tt
     - 0.798
     - 0.908
     - 0.852
     - 0.024
   * - ``pclk``
     - ff
     - 0.502
     - 0.609
     - 0.555
     - 0.017

The ``clk`` registers include the 256 spare flops. The twenty SRAM clock
pins hang on the ``clk`` tree at the depth of the registers (mean 4.107 ns at
ss, 2.187 ns at tt, 1.403 ns at ff). The skew of ``clk`` is over the plan's
budget of 0.3 ns (sign-off reads 0.72 ns at ss). The port registers stay
within 0.31 ns of their mean at ss, inside sign-off's bar. Every clock
trunk net, from the root to the level before the leaf buffers, is on met3
and met4 at 0.6 um width and spacing, twice the minimum, and the trunk check
measures all of them (``make reports`` writes the full list).

Resets
------

Both resets are asynchronous inputs, active low, and each is synchronized in
its own domain for assertion and for release, so the clocks must run while
a reset is asserted. ``rst_n`` must be low for at least 8 ``clk`` cycles and
``presetn`` for at least 8 ``pclk`` cycles. The reset inputs are not timed
against a clock. Their paths to the first synchronizer stage are bounded to
12.5 ns.

A core reset alone (``rst_n`` without ``presetn``) ends the frame in
progress. Neither stream carries a frame marker, so the grid-update block and
the tracker must be restarted at a frame boundary whenever ``rst_n`` is
asserted alone, and software must write CTRL.START again.
IRQ_STATUS.CORE_RESET tells software that this happened.

Each reset reaches its flops through a buffer tree that starts at the
test-mode bypass behind the synchronizer's last flop. The trees are built at
placement from the places of their loads and are held against later repair.
Branches longer than 500 um get buffers on their way, so that no net of a
tree is long enough for a switching neighbour to flip it. The settle time is
counted from the clock edge at the synchronizer's last flop to the last reset
pin, at ss with the Grade 1 derates.

.. list-table:: Reset trees, final layout (``make reports``)
   :header-rows: 1

   * - Reset
     - Reset pins
     - Cells, depth
     - Settle time at ss
     - Recovery slack at ss
     - Removal slack at ff
   * - ``rst_n``
     - 394
     - 103, 13 to 15
     - 6.15 ns
     - 6.33 ns
     - 0.96 ns
   * - ``presetn``
     - 83
     - 6, 3
     - 2.51 ns
     - 22.74 ns
     - 0.28 ns

The minimum lengths cover these settle times with a wide margin. A ``rst_n``
pulse of 8 ``clk`` cycles (100 ns) keeps the synchronizer's last flop low for
at least 7 cycles (87.5 ns), and every reset pin sees both edges of that
level within 6.15 ns of the clock edge that made them, so each core flop is
held in reset for at least 81.3 ns. The release reaches the last flop well
before the next edge at 12.5 ns, so the whole domain leaves reset at the
same edge. For ``presetn`` the 8 ``pclk`` cycles (200 ns) keep the last flop
in reset for at least 175 ns, and the tree settles in 2.51 ns of a 25 ns
cycle. The settle time therefore never sets a minimum length, which comes
from the synchronizer stages and the crossings alone. In scan shift both
resets are held inactive and are not timed.

Timing at the boundary
----------------------

The budgets below are the specification's delays outside the block. They
count from the mean clock arrival at the block's port registers, so the SoC
sees the block's ports as if its registers were clocked at the ``clk`` or
``pclk`` pin plus that mean. Every input is modelled as driven by a
sky130_fd_sc_hd__buf_2 and every output as loading 10 fF. The slack is the
block's own margin left at ss in the functional mode, where each port group
is tightest.

.. list-table:: Port budgets, functional mode, ss
   :header-rows: 1

   * - Ports
     - Outside the block
     - What it assumes of the neighbour
     - Inside the block
     - Slack
   * - ``grid_valid``, ``grid_data``
     - 5.0 ns of ``clk``
     - the grid-update block abuts on the west and launches from a register
       near its east edge
     - 7.15 ns
     - 2.076 ns
   * - ``grid_ready``
     - 5.0 ns of ``clk``
     - the same neighbour captures within 5.0 ns
     - 7.15 ns
     - 4.046 ns
   * - ``flow_valid``, ``flow_data``
     - 6.3 ns of ``clk``
     - the tracker sits across the die, and the top's wire takes most of
       this
     - 5.85 ns
     - 3.886 ns
   * - ``flow_ready``
     - 6.3 ns of ``clk``
     - the same wire back; inside the block it steers the FIFO through logic
     - 5.85 ns
     - 1.414 ns
   * - APB inputs
     - 11 ns of ``pclk``
     - the APB bridge on the south side
     - 13.65 ns
     - 7.540 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - 11 ns of ``pclk``
     - the same bridge and the interrupt controller
     - 13.65 ns
     - 11.576 ns
   * - ``scan_in``, ``scan_out``
     - 5.0 ns in functional mode, 10 ns in shift
     - the SoC's test controller
     - 7.15 ns (chain 7: 19.65 ns)
     - 2.980 ns

The derates, transition limits and clock trunk rule of the Grade 1
tightening come from ``constraints/grade1.tcl``, which every constraint file
sources, and the SoC's constraints of the block must source it as well.

Pins and abutment
-----------------

Every pin is fixed by the pin table ``flow/pin_table.tsv`` (plan, *Pins*).
The table below was printed by ``scripts/pin_order.py`` from the final DEF.
Positions are pin centres along the edge, in micrometres from the die's
south-west corner (y on the west and east edges, x on the south edge). Pins
on the west and east edges are on met3, those on the south edge on met2,
each the layer's minimum width across and 1 um into the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order
     - First (um)
     - Last (um)
     - Pitch (um)
   * - west
     - met3
     - ``grid_valid``, ``grid_data[0]`` to ``grid_data[31]``, ``grid_ready``
     - 1633.02
     - 1857.42
     - 6.80
   * - south
     - met2
     - ``scan_in[0]``, ``scan_out[0]``
     - 244.95
     - 249.55
     - 4.60
   * - south
     - met2
     - ``scan_in[1]``, ``scan_out[1]``
     - 735.31
     - 739.91
     - 4.60
   * - south
     - met2
     - ``scan_in[2]``, ``scan_out[2]``
     - 1020.05
     - 1024.65
     - 4.60
   * - south
     - met2
     - ``scan_in[7]``, ``scan_out[7]``
     - 1131.83
     - 1136.43
     - 4.60
   * - south
     - met2
     - ``pclk``, ``presetn``
     - 1150.23
     - 1154.83
     - 4.60
   * - south
     - met2
     - ``psel``, ``penable``, ``pwrite``, ``paddr[0]`` to ``paddr[11]``, ``pwdata[0]`` to ``pwdata[31]``, ``prdata[0]`` to ``prdata[31]``, ``pready``, ``pslverr``
     - 1168.63
     - 1536.63
     - 4.60
   * - south
     - met2
     - ``irq``
     - 1550.43
     - 1550.43
     -
   * - south
     - met2
     - ``scan_en``, ``test_mode``
     - 1750.07
     - 1754.67
     - 4.60
   * - south
     - met2
     - ``scan_in[3]``, ``scan_out[3]``
     - 1849.89
     - 1854.49
     - 4.60
   * - south
     - met2
     - ``clk``, ``rst_n``
     - 2149.81
     - 2154.41
     - 4.60
   * - south
     - met2
     - ``scan_in[4]``, ``scan_out[4]``
     - 2300.23
     - 2304.83
     - 4.60
   * - south
     - met2
     - ``scan_in[5]``, ``scan_out[5]``
     - 2696.29
     - 2700.89
     - 4.60
   * - south
     - met2
     - ``scan_in[6]``, ``scan_out[6]``
     - 3186.65
     - 3191.25
     - 4.60
   * - east
     - met3
     - ``flow_valid``, ``flow_data[0]`` to ``flow_data[15]``, ``flow_ready``
     - 1298.46
     - 1414.06
     - 6.80

The grid-update block abuts on the west edge. It must put its east-edge pins
for ``grid_valid``, ``grid_data[0]`` to ``grid_data[31]`` and ``grid_ready``
at the same y and on met3, so that each connection is a straight met3 wire
across the abutment at 6.8 um pitch. No other pin of the block is on the west
edge, and the block's cells keep 4.6 um from it.

Keep-out and the thermal sensor
-------------------------------

The north-east square of 686.32 um on a side (x from 2,745.28 um, y from
1,601.20 um) is free of the block's cells, wires, supply and pins on every
layer. The SoC places its thermal sensor and process monitor there as fixed
macros inside the block's outline and wires them on any layer. The lanes, the
hottest logic of the block, wrap the keep-out's south-west corner (their
centroid is 27 um from it), so the sensor should sit within 100 um
of that corner, inside the keep-out. The abstract leaves the square without
obstruction (below), and a placement check at the top will report the
sensor's overlap with the block's outline, which is intended.

Power
-----

The block's supply pins are its met5 straps, ``VDD`` and ``VSS``, 84 and 83
of them at 27.2 um pitch across the core, with met4 straps and met1 rails
below and the SRAM rings strapped from met5. met5 is the kit's top layer, so
the SoC reaches the straps only at their ends.

.. list-table:: What the SoC must give at the block's supply pins
   :header-rows: 1

   * - Item
     - Requirement
   * - connection
     - every strap at its west end (x = 4.6 um) and, for the 59 VDD and 58
       VSS straps that reach it, at its east end (x = 3,427.0 um)
   * - straps beside the keep-out
     - the 25 straps of each net that stop at the keep-out's west edge are
       fed from the west end only; feeding them at the keep-out's edge too
       puts 4.1 mA through one strap end, over its limit
   * - resistance
     - at most 0.1 ohm from each strap end to the SoC's supply
   * - voltage
     - the corner's supply at every strap end, with the SoC's own noise
       included (at least 1.60 V at ss, at most 1.95 V at ff)
   * - current of a strap end
     - up to 1.86 mA at 1.95 V (VSS east end at y = 1,583.04 um); 151 mA a
       net in all
   * - electromigration of the SoC's own feed
     - the SoC's own; the block's limits below assume its mission

The block's own analyses assume this connection, and sign-off's drop
analysis does not: it holds every strap at the supply along its whole length
and reads 1.45 mV. Fed at the strap ends, the static drop inside the block is
24.0 mV on VDD and 24.8 mV on VSS at ss on the workload (33.9 mV a rail with
the lanes and window at full activity), within the 48 mV a rail of the
specification, which leaves 23 mV a rail for the SoC's side on the workload
(14 mV at full activity).

.. list-table:: Power at ss, 1.60 V, 100 C, sign-off workload at 80 MHz
   :header-rows: 1

   * - Part
     - Power
   * - each SRAM, the specification's 10 mW plus the view's own clock energy
     - 14.44 to 14.46 mW (estimate)
   * - ten SRAMs
     - 144.5 mW (estimate)
   * - standard cells
     - 51.7 mW, of which 0.8 mW in the spare flops' clock pins
   * - whole block
     - 196.2 mW (estimate)

The density by unit is in the plan (*Power density by unit*) and in the
power report of ``make reports``.

Electromigration
~~~~~~~~~~~~~~~~

The block is checked for a mission of 15 years of continuous operation at a
junction temperature of 125 C, against the kit's limits scaled by Black's
equation (Ea = 0.9 eV, n = 2, the kit's figures taken as 10 years at 90 C),
at the currents of fast cells at 1.95 V on the maximum extraction and the
sustained workload. All of it is an assumption that the SoC's own mission
profile should replace (plan, *Electromigration*).

.. list-table:: Worst margin at 125 C and the temperature at which it reaches zero, revision 3
   :header-rows: 1

   * - Class
     - Worst item
     - Margin
     - Zero at
   * - power grid
     - met4 strap at the keep-out's corner, 2.02 mA (SRAM ring array +0.11)
     - +0.05
     - 126.6 C
   * - clock nets
     - ``clknet_leaf_5_clk``, single via1 cut at its driver
     - +0.13
     - 129.1 C
   * - signal nets
     - ``scan_en_tree_3_net_5``, single via1 cut
     - +0.13
     - 155.8 C

Fifty-four clock nets and parts of the grid reach their limit between 125
and 150 C, so a mission with long spells at a junction above 125 C needs its
own check.

Decoupling and droop
~~~~~~~~~~~~~~~~~~~~

The block holds 10.5 nF of decap in 269,109 cells, nearest the lanes, the
clock tree and the SRAM edges, with plain fill in the remaining gaps. The
decap adds 0.96 uW of leakage at ss by the Liberty figures. The SoC's own
decap near the block is not counted.

Fed at the strap ends, the supply droops in the cycle by more than the 70 mV
that the plan allows: 93.6 mV on VDD minus VSS at ss in the workload's
busiest cycle and 149.7 mV with the lanes and window at full activity, worst
against the keep-out's west edge. With that drop, the worst lane path misses
setup at ss by 2.4 ns and a lane path misses hold at ff by 0.11 ns. The
block's timing figures elsewhere in these notes are at the corner's supply,
and do not hold at that droop. This is open (plan, *Supply droop*).

Scan
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and both resets are held
inactive. Eight chains run from ``scan_in[n]`` to ``scan_out[n]``: chains 0
to 5 on ``clk`` with 1,638 flops each, chain 6 on ``clk`` with 1,636, and
chain 7 on ``pclk`` with 100 (102 in revision 2), at up to 25 MHz on both
clocks. No chain
crosses clocks, so there are no lockup latches. Within a chain, the flops of
one clock leaf follow each other. In functional use ``scan_en`` and
``test_mode`` must be 0, and ``scan_out`` carries no meaning.

``scan_en`` and ``test_mode`` reach their loads through planned buffer trees
from their pins. The tester must hold ``scan_en`` steady for the settle time
below before the first capture edge after shift, and before the first shift
edge after capture.

.. list-table:: Test control trees, final layout, ss with the Grade 1 derates
   :header-rows: 1

   * - Control
     - Loads
     - Cells, levels
     - Settle time, port to last load
     - Worst transition at a load
   * - ``scan_en``
     - 11,575 (scan flops and clock gates)
     - 410, 7
     - 5.16 ns
     - 0.62 ns
   * - ``test_mode``
     - 6 (reset bypasses)
     - 4, 3
     - 1.00 ns
     - 0.09 ns

Hand-off views
--------------

``make views`` writes everything that the SoC team needs to place and time
the block into ``build/views`` (the folder is the make variable
``VIEWS_DIR``). It reads the final layout and never starts a stage of the
flow. The source is the database of the stage whose DEF ``make final``
copied, which is the ECO stage after ``make eco`` and the routing stage
before. ``VIEWS_SOURCE`` can name another database, and its DEF must then be
the final DEF.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``ofe.gds``
     - the routed GDS, as ``make final`` merged it
     - a copy
   * - ``ofe.v``, ``ofe_pg.v``
     - the final netlist, without and with the ``VDD`` and ``VSS``
       connections (taps and fill included)
     - ``write_verilog`` on the source database
   * - ``ofe.lef``
     - abstract: 156 signal pins on their layers and positions, the ``VDD``
       and ``VSS`` pins on met5, obstructions on li1 and met1 to met4
     - ``write_abstract_lef``, with its obstructions written again
   * - ``ofe_ss_100C_1v60.lib``, ``ofe_tt_025C_1v80.lib``,
       ``ofe_ff_n40C_1v95.lib``
     - timing view of the functional mode at each corner
     - ``write_timing_model``, one session a corner
   * - ``ofe_shift_ss_100C_1v60.lib``, ``ofe_shift_ff_n40C_1v95.lib``
     - timing view of the scan shift mode at ss and ff
     - ``write_timing_model``, one session a mode and corner, on that
       corner's SPEF
   * - ``ofe_ss_100C_1v60.spef``, ``ofe_tt_025C_1v80.spef``,
       ``ofe_ff_n40C_1v95.spef``
     - parasitics of every net at each corner
     - the router's extraction, in the same session as the timing view
   * - ``sdc/ofe_func.sdc``, ``sdc/ofe_shift.sdc``, ``sdc/grade1.tcl``,
       ``sdc/ports.tcl``
     - the constraints of both modes with the Grade 1 tightening script
     - copies of ``constraints/``

The scripts are ``flow/views_abstract.tcl`` and ``flow/views_timing.tcl``,
and the rules are in ``flow/views.mk``.

Abstract and keep-out
~~~~~~~~~~~~~~~~~~~~~

The macro's size is the whole outline, 3431.60 x 2287.52 um. Every layer
from li1 to met4 is obstructed over the die except where the pins lie and
except the north-east square of 686.32 um, so the SoC's router reaches each
pin from outside the outline and never runs over the block's own wires in
the margin. On met5 the block holds only its supply straps, and these are
the ``VDD`` and ``VSS`` pins, so met5 between the straps is free, except over
revision 3's via landings (*Revision 3*). The
abstract script stops if any met5 shape of the supplies lies outside those
pins, but for revision 3's landings, which it obstructs.

The keep-out has no obstruction and no pin on any layer. The thermal sensor
and process monitor are placed there as fixed macros, inside the block's
outline, and the SoC wires them on any layer. The block's cells, supply,
pins and wiring never enter the square, because the floorplan blocks it for
placement and on every routing layer. Note that a placement check at the top
will see the sensor overlap the block's outline, which is intended.

Timing views and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each view is written in a session that has only its own mode and corner
loaded, from that mode's constraints with clocks propagated. The copy of the
constraints used for this has no driving cell on ``clk`` and ``pclk``, so
that no arc carries the delay of a port driver. The SoC's clock tree drives
those pins.

.. list-table:: Arcs in each view (the same at every corner)
   :header-rows: 1

   * - Arc
     - Count
     - Ports
   * - setup
     - 61
     - grid, flow, APB and ``scan_in`` inputs that reach a register,
       ``rst_n`` and ``presetn``
   * - hold
     - 59
     - the same, without the two resets
   * - clock to output, late and early
     - 61 each
     - every output
   * - clock tree path, pulse width, period
     - 2 each
     - ``clk`` and ``pclk``

The functional constraints give the resets no hold check, and the views
keep that. ``scan_en`` and ``test_mode`` are held at 0 in this mode, so they
have no arcs, and neither have the APB inputs that no register reads
(``paddr[1:0]`` and ``pwdata[31:4]``). The shift views have 59 setup and 59
hold arcs (the resets are held inactive and have none, nor have ``scan_en``
and ``test_mode``) and 61 clock-to-output arcs each way, at 40 ns on both
clocks. Both modes' views hold the ``scan_in`` and ``scan_out`` arcs and the
functional data arcs, because the timer checks both data pins of a scan flop
in either mode. Use the shift views with ``sdc/ofe_shift.sdc`` to time scan
shift through the block.

Three things matter when the SoC times the block from these views:

* The setup and hold checks already hold the block's own Grade 1 derates
  and OCV. The clock-to-output arcs carry no derate, and the derates that
  ``grade1.tcl`` sets on the whole design at the top apply to them.
* Time the block with propagated clocks. With ideal clocks the timer moves
  the block's clock pin early by the view's insertion delay (about 3.4 to
  4.7 ns at ss), as if the top's tree were already balanced to the block's
  registers.
* The constraints in ``sdc/`` source their neighbours from their own
  folder, and still source the sign-off command's SDC helper for the port
  budgets.

The parasitics use the extraction rules of sign-off: the kit's max rules at
ss, nominal at tt and min at ff. The cut resistances are the kit's nominal
values (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm) at all three
corners, as sign-off takes them. On the views' SPEF of the release 1.1
layout the router's timer reads +1.522 ns of setup at ss in the functional
mode and +0.097 ns of hold at ff, where sign-off read +1.676 ns and +0.076 ns
with its own extraction and timer. In shift mode it reads +10.345 ns of setup
at ss and +0.097 ns of hold at ff.

Check of the views
~~~~~~~~~~~~~~~~~~

``make views-check`` uses the views as the SoC will. For each of the five
views (func at ss, tt and ff, shift at ss and ff) it times the routed block
flat in the same mode and corner, on the views' SPEF, and then the abstract
and the timing view under a small top that holds one instance of ``ofe``. Both
sessions put every port at zero delay from its own clock at the port, with
the drivers and loads of the hand-off constraints and the Grade 1 derates of
the corner. The check compares, port by port and clock by clock, the setup
and hold slack of each input and the late and early arrival at each output,
and an arc that is on one side only is a failure. The tolerance is 20 ps,
under half the hold uncertainty of 50 ps. The view interpolates its tables
at the slew and load of each port, which accounts for the differences seen.

It also reads each view's arcs: no view may have an arc on a pin that its
mode holds constant, and each shift view must have setup and hold on every
``scan_in`` and both clock-to-output arcs on every ``scan_out``, so that a
functional view handed out as a shift view fails. The same session reads the
abstract, and its pins are compared with the
final DEF's by name, layer and position, including the supply pins. The
check also measures that each of met1 to met4 is obstructed over exactly the
die less the keep-out and the pins, that met5 has no obstruction, and that
nothing of the abstract lies in the keep-out. The flat session reads both
modes' constraints from ``sdc/`` and reports their worst slack.

The figures below came from the ECO stage's database of the release 1.1
layout, the one that passed the whole sign-off with the record. Its final
DEF has the same checksum as the one that sign-off read.

.. list-table:: View against flat timing, worst difference in ns
   :header-rows: 1

   * - View
     - Input setup
     - Input hold
     - Late clock to output
     - Early clock to output
   * - func ss
     - -0.0020 (``flow_ready``)
     - +0.0017 (``flow_ready``)
     - +0.0097 (``grid_ready``)
     - -0.0047 (``flow_data[15]``)
   * - func tt
     - -0.0011 (``pwrite``)
     - +0.0008 (``grid_data[19]``)
     - +0.0025 (``scan_out[4]``)
     - -0.0023 (``grid_ready``)
   * - func ff
     - -0.0006 (``flow_ready``)
     - +0.0005 (``flow_ready``)
     - +0.0025 (``grid_ready``)
     - -0.0010 (``grid_ready``)
   * - shift ss
     - -0.0020 (``flow_ready``)
     - +0.0018 (``flow_ready``)
     - +0.0097 (``grid_ready``)
     - -0.0047 (``flow_data[15]``)
   * - shift ff
     - -0.0006 (``flow_ready``)
     - +0.0005 (``flow_ready``)
     - +0.0025 (``grid_ready``)
     - -0.0010 (``grid_ready``)

The func views compare 61 setup, 59 hold and 61 clock-to-output ports each
way, the shift views 59, 59 and 61. All 158 pins (323 shapes) matched the
DEF in every view, and the check ended with ``82 passed, 0 failed``. ``make
views`` took about 35 s, the check about 12 s.

``make views-check-faults`` runs the same check on copies of the views with
the faults listed in ``tests/cases/views_faults.txt``: ``flow_valid`` moved
0.46 um north in the abstract, 0.1 ns added to the setup check of
``grid_data[5]`` and to the late clock-to-output arc of ``prdata[3]`` in the
func ss view, and 0.1 ns added to the setup check of ``scan_in[3]`` in the
shift ff view. It passes only if the check fails and names every fault. It
did, with ``69 passed, 26 failed`` (the moved pin fails in the abstract of
every view):

.. code-block:: text

   FAIL func ss_100C_1v60: late prdata[3] (pclk) view 2.8359 flat 2.7244 ns, off by +0.1115
   FAIL func ss_100C_1v60: setup grid_data[5] (clk) view 13.0981 flat 13.1991 ns, off by -0.1010
   FAIL shift ff_n40C_1v95: setup scan_in[3] (clk) view 40.5471 flat 40.6472 ns, off by -0.1001
   FAIL shift ss_100C_1v60 abstract: pin flow_valid met3 (3430600, 1298310, 3431600, 1298610) of the DEF is not in the abstract

Spare cells and metal-only changes
----------------------------------

The block carries 128 groups of spare cells, so that a functional fix can
be made in the metal layers alone once the base layers are fixed. Each group
holds a tie (conb_1), two inv_2, two nand2_2, two nor2_2, an a21oi_2, an
o21ai_2, a mux2_2, an xor2_2, a buf_2, a buf_8 and two sdfrtp_2 flops, 15
cells in all. The groups follow the logic (they are densest in the lanes,
the window and the cost engine), and every register lies within 250 um of a
group's centre. The plan, section *Spare cells*, derives the mix and the
count.

Every spare is named ``spare_GGG_KIND_N``, for example ``spare_017_nand2_1``
or ``spare_017_flop_0``, so ``get_cells spare_*`` finds them all and
``spare_017_*`` one group. Every input is on the group's tie net
``spare_GGG_low``, the LO output of ``spare_GGG_tie_0``, and every output is
open. The tie's HI output is free. The flops' clock pins are on ungated
``clk`` leaf nets, and their D, SCD, SCE and RESET_B pins are on the tie net,
so they are held in reset and never shift. The gates and ties are
``dont_touch``, so no repair of the flow uses them, and the floorplan check
holds all of this on the placed and routed DEF.

A metal-only change can:

* add a gate or two to a next-state cone, by taking a spare's inputs off the
  tie net and wiring them to the signals, and its output to the load;
* add a register bit on ``clk``, with an asynchronous reset (RESET_B to the
  ``rst_n`` tree) or without (RESET_B to the tie's HI output);
* put a mux on a control signal, or buffer a long net with buf_2 or buf_8;
* tie an input high or low with the group's HI or LO output.

It cannot:

* clock a spare flop from ``pclk`` or from behind a clock gate without a new
  wire to such a leaf, which adds load to that leaf and must be timed again;
* put a new flop on a scan chain without cutting the chain in metal, which
  changes the chain's length for the tester, so a new bit is normally not
  scan-tested;
* place a new cell: the free sites are taken by decap and fill;
* use more than the nearest groups hold without longer wires. A new wire of
  250 um costs 0.15 to 0.28 ns at ss behind a spare gate, so a fix that goes
  to a group and back needs 0.5 to 0.9 ns of slack on its path.

The group centres on the final layout are listed below. ``make reports``
writes the same table and a listing of every group's cells.

.. include:: spare_groups.rst

Revision 2
----------

Revision 2 is release 1.1 with a change in the metal and via layers alone. It
adds IRQ_STATUS.OVERRUN and IRQ_ENABLE.OVERRUN (bit 2 of each) and reads ID
as 0x4F46_4532, so that software can tell the revisions apart. The interface
document, section *Registers*, defines the new bits. Ports, pins, the other
registers, the flow words and the frame timing are those of revision 1, and
so are the LEF abstract, the power grid and every cell's place.

.. list-table:: Register changes
   :header-rows: 1

   * - Register
     - Revision 1
     - Revision 2
   * - ID (0x000)
     - 0x4F46_4531
     - 0x4F46_4532
   * - IRQ_STATUS (0x00C) bit 2
     - reads 0, ignores writes
     - OVERRUN, W1C, 0 after ``presetn``
   * - IRQ_ENABLE (0x010) bit 2
     - reads 0, ignores writes
     - OVERRUN, RW, 0 after ``presetn``
   * - ``irq``
     - FRAME_DONE or CORE_RESET with its enable
     - also OVERRUN with its enable

Two spare flops hold the new bits. They moved from the ``clk`` leaf
``clknet_leaf_47_clk`` to the ``pclk`` leaf ``clknet_leaf_4_pclk``, with their
reset on the ``presetn`` tree, and were cut into chain 7 between
``irq_enable[0]`` and ``irq_enable[1]``. Chain 7 therefore holds 102 flops:
IRQ_STATUS.OVERRUN (``spare_091_flop_1``) is at position 18 from
``scan_in[7]`` and IRQ_ENABLE.OVERRUN (``spare_091_flop_0``) at 19. The other
chains are unchanged. Chain 7's full order follows, written by make from the
netlist of revision 2.

.. include:: scan_chain7_rev2.rst

The change takes 18 spare cells from the three groups next to the APB
registers: all six nand2_2 and all three mux2_2 of groups 004, 057 and 091,
both flops of group 091, and single gates. Group 091's tie now also drives
outside its group: its HI output feeds the ID mux, and its LO output ties off
the ID term of ``prdata[0]``'s read cone (pin A1 of ``_23096_``). The other
1,902 spares, and every cell of the other 125 groups, keep their ties and
open outputs, and the floorplan check still holds them to the rules of
*Spare cells and metal-only changes*. ``make eco-reports`` lists the cells
taken by group and kind (``build/eco/reports/eco.rpt``).

.. list-table:: Spares taken by revision 2
   :header-rows: 1

   * - Group
     - Taken
     - Left
   * - 091
     - 2 sdfrtp_2, 2 nand2_2, a21oi_2, o21ai_2, mux2_2, inv_2, buf_2, conb_1
       (both outputs)
     - inv_2, 2 nor2_2, xor2_2, buf_8
   * - 004
     - 2 nand2_2, a21oi_2, mux2_2
     - 2 inv_2, 2 nor2_2, o21ai_2, xor2_2, buf_2, buf_8, 2 sdfrtp_2
   * - 057
     - 2 nand2_2, nor2_2, mux2_2
     - 2 inv_2, nor2_2, a21oi_2, o21ai_2, xor2_2, buf_2, buf_8, 2 sdfrtp_2

Revision 2 changes the masks li1, mcon, met1, via, met2, via2, met3, via3 and
met4. met5, via4 and every base layer are those of release 1.1, which a
comparison of the two GDS files layer by layer shows
(``build/eco/reports/gds_layers.rpt``) and the sign-off configuration of
revision 2 holds. A further metal-only change should start from revision 2's
layout and take its spares from groups other than 091, 004 and 057 where it
can, because those three have no NAND2 or MUX2 left.

Revision 3
----------

Revision 3 is revision 2 with 433 via4 arrays of the supply made into
columns of cuts (seven on the SRAM rings, five in the core), so that the
grid holds its electromigration limits with the SoC feeding the strap ends
(*Power*). Its netlist, ports, pins, registers, timing views and scan chains
are revision 2's, and so is every layer from li1 to via3. It changes via4,
met5 and met4, the last only on metal that is already there.

The abstract changes on met5 alone. Each column's met5 landing reaches up to
4.8 um beyond its strap, and the abstract carries those landings as 858 met5
obstruction rectangles, so met5 between the straps is no longer free near
them. The pins are the same shapes as before. Take the views from
``build/rev3/views`` (``make rev3-views``). The list of changed arrays, with
each one's current in the grid solve that chose it, is ``eco/rev3_vias.tsv``.

Revision 4
----------

Revision 4 lays out revision 2's RTL again, from synthesis to GDS, with a
supply that holds the lanes' droop (plan, *Revision 4: supply for the
lanes*). Function, registers, ports, signal pins, outline and keep-out are
revision 2's; the netlist, placement, clock tree and routing are new, so its
views replace revision 2's and revision 3's as a whole. Take them from
``build/rev4/views`` (``make rev4-views-check``), with the timing view and
SPEF of each corner and the SDC of both modes as for the base (*Hand-off
views*).

Supply pins
~~~~~~~~~~~

The block's supply pins are its met5 straps, as before, now 8.0 um wide at
the same 27.2 um pitch a net, and the met4 straps that reach the north and
south edges. Each met4 pin is the strap itself with a 0.3 um stub at the
edge; the abstract gives both boxes.

.. list-table:: What the SoC must give at revision 4's supply pins
   :header-rows: 1

   * - Item
     - Requirement
   * - met5 strap ends
     - every strap at its west end (x = 4.6 um); the 116 straps that reach
       the east edge at their east end (x = 3,427.0 um); the 51 straps that
       stop at the keep-out at that end too (x = 2,743.68 um, 1.6 um short
       of the keep-out's edge), from inside the keep-out on met5, which is
       free of the block's shapes across that gap
   * - met4 pin ends
     - every met4 pin at its end on the edge, 201 on the north edge and 252
       on the south edge (VDD and VSS alternate at 13.57 um), reached on met4
       from outside the outline
   * - resistance
     - at most 0.1 ohm from each end to the SoC's supply; one via4 cut
       (0.38 ohm) alone exceeds it, so a met4 end is met by the SoC's met4
       running on from the edge
   * - voltage
     - the corner's supply at every end, the SoC's noise included (at least
       1.60 V at ss, at most 1.95 V at ff)
   * - current of an end at 1.95 V
     - met5 west ends up to 1.49 mA (47 mA a net in all), east ends up to
       1.79 mA (54 mA), ends at the keep-out up to 3.41 mA (30 mA), met4
       north ends up to 0.25 mA (10 mA) and south ends up to 0.23 mA
       (12 mA); every end's figure is in ``pin_currents.tsv`` of ``make
       em-grid-rev4``
   * - met5 left to the SoC
     - 5.6 um between neighbouring straps of the two nets, room for one
       minimum met5 wire, except at 16 places over the SRAMs' ring bars,
       where the landing of a column of via4 cuts (1.6 um wide) reaches into
       the gap and leaves 1.72 to 3.02 um to the other net's strap, so that
       no SoC wire passes along that gap there: VDD at y 474.24 to 477.44 um
       and 77.44 to 80.02 um beside the south row, VSS at y 1,804.64 to
       1,808.52 um beside the north row, at the x of each ring bar
       (``ring_columns.rpt`` of ``make rev4-layout``); the abstract
       obstructs each landing on met5

The block's droop and EM figures assume every one of these connections. A
SoC that feeds only the met5 west and east ends, as for revision 3, gets
69.7 mV of droop at ss on 13.7 mV of static drop in the bound case with the
met4 pins fed, and a worse figure without them, and the timing at that drop
fails (plan, *Revision 4: supply for the lanes*).

Power, EM and droop
~~~~~~~~~~~~~~~~~~~

The EM check assumes the same mission as before (*Electromigration*). With
every end fed, the grid keeps a positive margin at 125 C in every class but
the SRAM rings (``make em-grid-rev4``, ``make em-signal-rev4``):

.. list-table:: Worst margin at 125 C and the temperature at which it reaches zero, revision 4
   :header-rows: 1

   * - Class
     - Worst item
     - Margin
     - Zero at
   * - SRAM ring arrays
     - VDD of ``u_cost.g_sram[2]``, 2.92 mA on the worst of five cuts of a
       column fed at its end
     - -0.16
     - 119.5 C
   * - met4 strap
     - at the keep-out's corner, 1.07 mA
     - +0.99
     - 147.7 C
   * - via4 arrays of the core
     - (1619.43, 2195.04) um, 1.38 mA
     - +0.77
     - 143.6 C
   * - supply pin ends
     - met5 end at the keep-out, 3.41 mA; met4 ends 0.25 mA
     - +3.68; +7.65
     - 179.5 C; 205.6 C
   * - clock nets
     - ``clknet_2_2__f__00645_``, single via1
     - +0.24
     - 134.4 C
   * - signal nets
     - ``net9712``, single via1
     - +0.34
     - 157.0 C

Twenty-two clock nets reach their limit below 150 C. The three ring columns
at the south ends of the south row's VDD ring bars fail at 125 C and are
open (plan, *Revision 4: supply for the lanes*).

With every end fed, the bound case droops 42.3 mV at ss and 96.1 mV at ff
on 6.4 mV and 7.6 mV of static drop, worst in the lanes below the keep-out,
and the workload's busiest cycle 26.5 mV and 56.5 mV. Every path keeps
positive slack with each cell's drop: 0.657 ns of setup at ss and 0.086 ns
of hold at ff. The droop at ss is within revision 4's own allowance of
52.1 mV; at ff it exceeds it. In scan shift the droop reaches 84.9 mV at
ss and 159.9 mV at ff, and hold in shift at ff fails at that drop by up to
0.010 ns on two paths, so the block's timing in shift does not hold at its
supply's droop (plan, *Revision 4: supply for the lanes*).

The block holds 12.14 nF of decap in 310,510 cells, every free site, 0.84 nF
of it nearest the lanes.

Revision 5
----------

Revision 5 is an ECO on revision 4's routed database (plan, *Revision 5: an
ECO on revision 4*). Function, registers, ports, pins, pin order, outline,
keep-out and the supply pins are revision 4's, and every cell of revision 4
stays where it is. It adds 78 delay cells at scan shift endpoints, in sites
that decap cells held, mends the drivers of 22 clock nets, and changes the
supply's via4 cuts at the south row's VDD ring bars. Its views replace
revision 4's: take them from ``build/rev5/views`` (``make rev5-views-check``).

.. list-table:: What changes for the SoC at revision 5
   :header-rows: 1

   * - Item
     - Change
   * - timing views
     - the delay cells on seven ``grid_data`` bits (7, 8, 10, 20 to 24) and
       on ``u_output.word_count`` take 0.40 to 0.55 ns of setup at ss from
       those port paths, within the port budgets; hold at the ports gains as
       much at ff
   * - met5 left to the SoC
     - the 12 landings at the ends of the south row's VDD ring bars (VDD at
       y 77.44 to 80.02 um and 474.24 to 477.44 um) are gone, and the 12
       columns of seven cuts that replace them reach 3.2 um beyond their
       straps, VDD at y 93.44 to 96.64 um and 458.24 to 461.44 um at the x
       of each south-row ring bar, 2.4 um from the VSS strap, so that no
       SoC met5 wire passes along those gaps there; the 4 VSS landings
       beside the north row stay; the abstract obstructs each landing
   * - supply pins and their currents
     - the same pins; the currents at each end are in ``pin_currents.tsv``
       of ``make em-grid-rev5``
   * - decap
     - 3.5 pF of the 12.14 nF gave its sites to the delay cells

The SoC's connections are revision 4's (*Revision 4*, *Supply pins*), and
the currents at the ends hardly move: met5 west ends up to 1.61 mA, east
ends up to 1.91 mA, ends at the keep-out up to 3.41 mA, met4 ends up to
0.25 mA (``make em-grid-rev5``).

.. list-table:: Worst margin at 125 C and the temperature at which it reaches zero, revision 5
   :header-rows: 1

   * - Class
     - Worst item
     - Margin
     - Zero at
   * - SRAM ring arrays
     - VDD of ``u_history.u_sram_0`` (north row, unchanged), 2.44 mA on
       five cuts; the south row's grown columns at +0.089 to +0.148
     - +0.001
     - 125.0 C
   * - via4 arrays of the core
     - (2623.61, 100.64) um, beside a grid feed that revision 5 took away,
       1.62 mA
     - +0.51
     - 138.1 C
   * - met4 strap
     - at the keep-out's corner, 1.07 mA
     - +0.99
     - 147.7 C
   * - clock nets
     - ``clknet_9_7__f_clk``, single mcon
     - +0.78
     - 150.4 C
   * - signal nets
     - single via1
     - +0.34
     - 157.0 C

No clock net reaches its limit below 150 C. Every SRAM connection reaches
its limit between 125.0 and 129.4 C, so the grid holds the mission's 125 C
and no more there.

The bound case droops 42.2 mV at ss and 96.1 mV at ff on 6.4 mV and 7.6 mV
of static drop, within revision 5's own allowances of 52.1 mV (setup at ss)
and 105.8 mV (hold at ff), and every path keeps positive slack with each
cell's drop: 0.658 ns of setup at ss and 0.086 ns of hold at ff. In scan
shift the droop is 84.8 mV at ss, within 86.7 mV, and 160.4 mV at ff, over
the 108.0 mV allowance of shift hold at ff; hold in shift with each cell's
drop keeps 0.040 ns at ff and 0.223 ns at ss, so the block's timing in shift
holds at its supply's droop while that one allowance is exceeded (plan,
*Revision 5: an ECO on revision 4*).

What rests on estimates
-----------------------

The SRAM has a typical view only. Every timing figure of a path into or out
of an SRAM, at any corner, scales that view with a 10% derate (and the Grade
1 factors), and every SRAM power figure adds the specification's 10 mW to
the view's own, so both are estimates. The SRAM's current in the EM and
droop analyses is that figure spread over its abstract's ring, so the
figures at the SRAM rings are estimates too. The SRAM address and mask pins are
held to the design's 1.0 ns of transition in place of the view's 0.04 ns,
which no cell meets at ss.
