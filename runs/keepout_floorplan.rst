Lanes round the keep-out
========================

The third whole sign-off passed with the lanes about 900 um west of the
keep-out's south-west corner. Grade 1 wants the thermal sensor beside the
hottest logic, so the floorplan was changed to put the lanes round that
corner (plan, *Keep-out* and *Macros*). These runs were made on the frozen
RTL of 7c7ff07 with the outline unchanged. Each one is judged by the
floorplan check's keep-out measure, timing at ss with the derates, the global
route and the picture.

Attempt 1: SRAMs moved, cells free
----------------------------------

The history SRAMs moved east to 360 um from the keep-out, the cost SRAMs to
the south-east and the prior SRAMs to the south-west (``build/fp_c``, global
placement only). Nothing held the cells, and global placement drew all logic
into the middle of the die, between the SRAM blocks that it connects.

.. code-block:: text

   FAIL hot unit lanes: area centroid (1545, 797) um, 1444 um from the keep-out's south-west corner (at most 350)
   FAIL hot unit lanes: 0.0% of 183059 um2 within 300 um of the keep-out (at least 50%)

The lanes connect to the history read channel, the cost SRAMs and the
control on the south edge, and wire length alone places them at the centre
of gravity of those. A floorplan of macros cannot move them to a corner, so
the next attempt holds them.

Attempt 2: lanes and window held in an L during global placement
-----------------------------------------------------------------

Global placement got an exclusive region in the shape of an L round the
keep-out's corner for the lanes and the window (18,504 cells, given their
unit by ``scripts/unit_map.py``). The region is removed after global
placement. The measure then passed at every stage, and the design was taken
through to routing in ``build/fp_c``.

.. list-table:: Attempt 2
   :header-rows: 1

   * - Stage
     - Lanes' centroid from the corner
     - Lanes within 300 um
     - Setup at ss
     - Hold at ff
   * - global placement
     - 97 um
     - 70.8%
     - n/a
     - n/a
   * - detailed placement
     - 98 um
     - 70.9%
     - +0.060 ns
     - +0.151 ns
   * - routed
     - 96 um
     - 71.1%
     - +0.777 ns (nominal rules)
     - +0.081 ns

The routed layout had three faults that the earlier floorplan did not have,
and a design review of the changed plan found the same ones and ten more
(*Occupancy-flow engine: design review*, F-1 to F-13):

* 27 met1 spacing faults at x = 2,745.2 um, between pins of cells at the ends
  of rows cut exactly at the keep-out and the keep-out's obstruction;
* 857 nets over an antenna ratio after detailed routing, mostly the
  side-area ratio on met3, where antenna repair at global route had found
  378 and fixed them;
* 0.55 ns of slew at C2's write clock pin, driven by a clkbuf_4 532 um away.

The worst placed path was the core reset's distribution (44 buffers from the
south edge to the history, +0.06 ns of recovery), and the worst routed one
``flow_ready`` into the flow FIFO, which placement had left beside the
smoother, 1.85 mm from its pins.

Attempt 3: fixes of the review, in ``build/flow``
--------------------------------------------------

Three runs of the full flow followed, each adding fixes.

* Run 1 added the pin table and the clock tree changes (*Clock tree to its
  budget*). Its trunk check failed two trunk nets that crowded each other in
  the history read channel (0.556 um apart) through every round of trunk
  repair, and 731 nets were over an antenna ratio.
* Run 2 repaired antennas on the detailed routes (731, then 1, then 0 nets)
  and let the trunk nearer the root keep its wire when two trunks crowd each
  other. The trunk check passed, but 21 met1 faults at the keep-out stayed.
* Run 3 stopped the rows 2.76 um short of the keep-out, held the flow FIFO in
  the east band and each SRAM's read registers along its read face during
  global placement, widened the cost band to 250 um, added a soft blockage
  east of the history and gave every SRAM clock pin a clkbuf_16.

.. list-table:: Routed runs
   :header-rows: 1

   * - Figure
     - Attempt 2
     - Run 2
     - Run 3
   * - Setup at ss (flow's report)
     - +0.777 ns, nominal rules
     - +0.596 ns, max rules
     - +1.366 ns, max rules
   * - Hold at ff
     - +0.081 ns
     - +0.114 ns
     - +0.081 ns
   * - Router's DRC markers
     - 28
     - 21
     - 0
   * - Nets over an antenna ratio
     - 857
     - 0
     - 0
   * - Trunk nets failing the trunk check
     - 0 of 153
     - 0 of 139
     - 0 of 133
   * - Hold buffers
     - 3,028
     - 1,966
     - 649
   * - Lanes' centroid, within 300 um
     - 96 um, 71.1%
     - 86 um, 71.9%
     - 39 um, 88.9%

On run 3 with the ECO stage, sign-off's slack, electrical and clock checks
passed (``--only slack,electrical,clocks``): setup +1.504 ns at ss, hold
+0.084 ns at ff, clk latency 4.16 ns at ss against 4.84 ns on the layout of
ea2753d.

The layout that was signed off (*Fourth whole sign-off*, 2c27e27) has the
lanes' centroid 27 um from the corner, 88.9% of their area within 300 um,
and a mean distance from the keep-out of 179 um for the lanes and for the
window. The picture in the README is of that layout.

Still open after these runs: the core reset's distribution is still built by
repair (F-6), and no check of our own holds the SRAM read registers beside
their macros after placement (F-5).
