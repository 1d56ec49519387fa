Clock trees and routing at 41 lanes
===================================

These runs took the placed 41-lane design through the clock trees, global and
detailed routing, antenna repair and fill. The trees for ``clk`` and ``pclk``
start at their south-edge pins. The SRAM clock pins are taken off the clock net
before the tree is built and joined to the register tree afterwards, and every
trunk net gets the Grade 1 rule: met3 and met4 at twice the minimum width and
spacing (0.6 um and 0.6 um). Runs 1 to 3 used the RTL of commit d9d5e72 (32,921
cells), runs 4 to 7 that of commit 763d5e3 (32,960 cells). All were made on the
working tree before commit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Trunk nets failed
   * - 1
     - SRAM clock pins on the nearest leaf net, no repair after routing
     - not measured
     - not measured
     - 3 of 106
   * - 2
     - root buffers at the clock pins, repair on extracted wires
     - +1.293
     - +0.090
     - 2 of 111
   * - 3
     - trunk nets routed first
     - +1.259
     - +0.069
     - 2 of 111
   * - 4
     - a leaf buffer of its own for each SRAM clock pin, at the macro
     - +1.062 (sign-off +1.073)
     - +0.076 (sign-off +0.069)
     - 1 of 111
   * - 5
     - clock slew aim 0.2 ns, the kit's reference extraction rules, test controls free
     - -4.761, see below
     - +0.094
     - 2 of 146
   * - 6
     - test controls free only for the repair of limits
     - +1.064
     - +0.088
     - 1 of 146
   * - 7
     - SRAM leaf buffers beside the register leaf buffers
     - +1.098 (sign-off +1.129)
     - +0.088 (sign-off +0.083)
     - 0 of 146

Global routing ended without overflow in every run, the router left no marker
of its own, and the antenna check of the detailed routes found nothing.
Slacks are those of the repair on extracted wires, over both modes, and of
sign-off where it ran. The flow's own report of runs 1 to 6 timed the routed
design without the extracted wires (the extraction was not handed to the
timer), so its figures for those runs are left out. From run 7 on it times the
extracted wires.

Trunk rule
----------

The trunk check (``scripts/check_trunks.py``) reads the routed DEF, walks the
trees from the clock ports through buffers and clock gates, and measures every
wire of every net that drives only cells of the tree: its layer, its width and
its distance to the nearest shape of any other net on the same layer. Wire
below met3, or narrowed to the default width, is accepted only within one
routing cell (6.9 um) of a pin of the net, where the router has to reach the
pin. On ``tests/cases/trunk_faults.def`` it fails three of its four trunk nets
(a wire on met2, a wire at the default width, and a neighbour 0.35 um away) and
exits with 1.

In run 1 the router had narrowed the whole net from each clock pin to its root
buffer, 25 um and 28 um long. Each root buffer now sits on its pin, so that the
net is no longer than the pin's own access. The other failures were short
narrowed pieces where a trunk squeezes past an SRAM corner or through a read
channel (for example 0.13 um of ``clknet_5_14__f_clk`` at the corner of H1 in
run 4). Routing the trunks first (run 3) moved these pieces but did not remove
them. They went away in run 7, when the SRAM clock buffers no longer pulled
trunk wire out to the macro faces.

SRAM clock pins
---------------

On the nearest leaf net, some write clocks were up to 632 um from any cell of
that net, because the write faces of C0, C2 and P1 look onto parts of the die
with no registers. A leaf buffer of its own at each macro (run 4) moved that
wire onto the trunk net above it instead, and in run 6 that net reached 0.71 ns
of slew at ss, over the 0.5 ns clock limit. In run 7 each SRAM buffer sits
beside the leaf buffer of the nearest register leaf and drives the long wire to
its pin alone. The pins then arrive between 0.210 ns before and 0.018 ns after
the register mean at ss.

Test controls
-------------

Sign-off on run 4 failed two checks:

::

    FAIL  electrical   fail slew/func/ss_100C_1v60: 260 pins over; worst
          u_cost.line_sums[9][4]$_DFF_P_/SCE 2.213 ns (at most 1)
    FAIL  clocks       fail slew/func/tt_025C_1v80: 160.77 ps (at most 150),
          u_history.current_pending_address[0]$_DFFE_PP_/CLK; 454 of 11562 pins over

The constraints hold ``scan_en`` and ``test_mode`` constant in both modes, so
the timer gave their buffer trees no slew and no repair saw them. The flow now
frees both for the repair of limits on the global routes and reads the
constraints again before timing repair, and its limit report frees them too. In
run 5 they were free for the whole stage, which also timed the shift paths of
``scan_en`` and sent the repair after a setup miss of 4.76 ns that sign-off
does not time. For the clock pins, the tree's slew aim at ss went from 0.25 ns
to 0.2 ns.

Run 7
-----

Sign-off's timing group (slack, electrical, clocks, sdc, constrained,
exceptions) passed on run 7:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12.5 setup_slack_ns=1.1292 hold_slack_ns=0.083195

.. list-table:: Worst slack by sign-off (ns)
   :header-rows: 1

   * - Mode
     - Setup, ss
     - Setup, ff
     - Hold, ss
     - Hold, ff
   * - func
     - +1.129
     - +4.375
     - +0.451
     - +0.083
   * - shift
     - +10.408
     - +11.932
     - +0.451
     - +0.083

.. list-table:: Clock trees on the extracted wires, from the flow's clock report
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Latency (ns)
     - Skew (ns)
     - Port registers from their mean (ns)
   * - clk, ss
     - 11,463
     - 3.721 to 3.947
     - 0.227
     - 0.089 (0.7% of the period)
   * - clk, ff
     - 11,463
     - 1.397 to 1.484
     - 0.087
     - 0.045

Sign-off reads a ``clk`` latency of 3.93 ns at ss, 0.24 ns of clock skew,
0.11 ns of skew at the port registers and at most 127 ps of clock-pin slew at
the typical corner. The ``clk`` tree has 581 buffers (461 leaf buffers) and the
``pclk`` tree 18, and the clock tree and routing stages added 4,776 hold
buffers between them, most for the early derate on the long tree at ff. The
scan enable tree has 1,051 buffers in 31 levels, with a fanout of 28 at most.

Utilization is 47.0% without fill, with 44,580 cells besides taps and fill.
The routed wire is 3.03 m long, with 402,754 vias. The router left out 251
markers inside or between cells (met1 spacing first); its own DRC pass on the
routed database found none.

Sign-off's placement, macros, grid, antenna and routing checks also passed on
run 7, routing with no marker of its checker and no open or short. The antenna
check noted that it could not see the SRAM inputs, because the configuration
still names the kit's LEF, which has no gate area. Its routing check also noted
that it holds nets with a non-default rule to the LEF's spacing, so the trunk
spacing rests on the flow's own trunk check.

.. image:: ../doc/images/routed.png

Run 8 and the ECO stage
-----------------------

Run 8 rebuilt everything with the scripts of run 7 on the RTL of commit 46636ae
(33,068 cells). The flow's report gives +0.881 ns of setup at ss and +0.058 ns
of hold at ff, three clock pins at 0.50 ns of slew at ss (the root net, which
now runs from the south edge to the first level), and the trunk check fails 2
of 147 nets (``clknet_2_1_0__00647_`` and ``clknet_leaf_37_clk``), both narrowed
to 0.3 um away from their pins. Sign-off was not run on it. The narrowing at
tight spots is therefore not cured, only absent from run 7.

The ECO stage (``flow/eco.tcl``) ran once, on run 8 with sign-off's SPEF of
run 7. The SPEF did not match the new netlist (2,002 warnings of missing pins
and nodes), the repair saw unloaded nets and changed 5,127 cells, and 10,036
nets were routed again, with no marker and no antenna fault. The stage now
takes sign-off's SPEF only when it is newer than the routed database, and
extracts the wires itself otherwise. It has not been run on a matching SPEF.

Not checked
-----------

The kit's DRC and LVS decks were not run on the GDS, nor sign-off's power and
IR checks. The core reset's recovery path is laid out by slew alone (see
*Placement at 41 lanes*). SRAM paths rest on the typical-only view and are
estimates.
