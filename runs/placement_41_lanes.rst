Placement at 41 lanes
=====================

With ``LANES`` at 41 the netlist grew from 29,621 to 32,921 cells, and the
outline grew with it to 3,431.60 x 2,287.52 um at the same 45% starting
utilization. We ran the flow through detailed placement with the scripts as
committed at 8285ac1, and then changed the floorplan and placement settings
until the global-route estimate of the placed design had no overflow and setup
kept its margin. Every run below was made on the working tree before commit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, func ss (ns)
     - Hold, func ff (ns)
     - Congested gcell edges
   * - a
     - scripts as committed
     - +1.442
     - +0.092
     - 326
   * - b
     - soft blockages over the two column channels
     - +0.112
     - +0.085
     - 0
   * - c
     - b, and 0.3 ns setup margin in placement repair
     - +1.420
     - +0.084
     - 125
   * - e
     - c, and placement density 0.45 in place of 0.55
     - +1.636
     - +0.096
     - 0

Slacks are the worst at any end, from the flow's placement report with
estimated wires and ideal clocks. TNS was 0 in every scene of every run. The
estimates of the router are in ``tools/logs/placement_41_lanes.txt``.

Column channels
---------------

In run a the overflow sat in two places: at the top of the 100 um channel
between the two cost SRAM columns, near (1,394, 966) um, and where the history
column channel meets the history read channel, near (842, 1,677) um. The nets
there were lane accumulators and hand-off registers, and the cells that drive
them had been placed inside the column channels themselves. A column channel is
the only way from a read channel to the logic beyond the macros, so we now keep
logic out of both column channels with a soft placement blockage (repair
buffers may still go there). That cleared the overflow in run b.

Reset recovery
--------------

Run b left only 0.11 ns on a recovery check: the core reset runs from its
synchronizer on the south edge, at (1,050, 49) um, to a history register at
(200, 1,254) um through 40 slew buffers, about 3,600 um of wire, because the
slew repair buffers the net by wire length and not by timing. We gave placement
repair a 0.3 ns setup margin, which also covers the skew of the clock tree and
the routed wires to come, and the worst end went back to +1.42 ns in run c.
A later placement of the same settings on the newer RTL showed that the repair
does not count recovery ends at all (its worst end there was a lane register at
+1.66 ns while recovery stood at +0.37 ns), so the gain in run c came from the
placement moving, not from the margin. The reset tree is still laid out by slew
alone, and its recovery margin is a risk that the later runs carry.

Read channels
-------------

Run c moved cells again and overflowed 125 gcell edges, all horizontal, in the
history read channel between H0 and H2 (x 600 to 850 um, y 1,650 to 1,800 um).
About 960 cells sat there, mostly frame control, the input counter and history
control, because they drive the SRAM control pins. A read channel is closed by
macros above and below, so every wire of its cells leaves along it. We first
held the read channels to 30% density with partial blockages, but global
placement ignored them and the result did not change by a single cell, so they
were taken out again. Lowering the placement density from 0.55 to 0.45 spread
the control logic, and run e had no overflow, with 1.1% of the die over 100%
of the capacity that detailed routing can fill (141% at worst, in the same
channel).

Run e
-----

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup worst (ns)
     - Hold worst (ns)
   * - func, ss
     - +1.636
     - +0.399
   * - func, ff
     - +4.459
     - +0.096
   * - shift, ss
     - +10.320
     - +0.601
   * - shift, ff
     - +11.891
     - +0.155

Utilization after placement is 46.4% (cells, taps and SRAMs over the core less
the keep-out), with 38,866 cells besides the taps. Of the 220 SRAM address and
mask pins, 188 see more than the view's 0.04 ns slew at ss, the worst 0.645 ns
at ``u_cost.g_sram[1].u_sram.u_macro/addr1[5]``. The floorplan and scan check
passes on the placed design (eight chains, 11,562 scan flops stitched).

.. image:: ../doc/images/placed.png

Not checked
-----------

These are placement estimates with ideal clocks. The clock tree, routing and
extraction follow in *Clock trees and routing at 41 lanes*. No placement seed
other than 1 was tried, so part of the change from run b to run c may be the
placer's own variation rather than the margin.
