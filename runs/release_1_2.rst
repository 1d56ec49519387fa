Release 1.2: revision 2 in metal
================================

Release 1.2 is revision 2 of the block: IRQ_STATUS.OVERRUN, IRQ_ENABLE.OVERRUN
and ID 0x4F46_4532, made in the metal and via layers of release 1.1 on its
spare cells (plan, *Revision 2: a metal-only change*). The frozen RTL,
testbench and layout scripts rebuild release 1.1 byte for byte, the change is
``eco/metal_eco.tcl`` on that database, and the RTL and testbench changes are
patches in ``eco/`` that make applies to a copy under ``build/eco/src``.

How the change was routed
-------------------------

The script edits the connectivity, writes the layout with the 46 touched nets
unrouted, turns the other 40,921 signal nets into special wiring (866,707
shapes), routes the touched nets and splices their wiring into the edited DEF.
The whole run takes about 25 seconds, most of it the GDS merge. Routing and
antenna checks on the spliced layout found nothing.

Three problems came up on the way:

The first two were found on trials that still stood on the wrong base (the
third problem), and their fixes were kept.

* A slew of 1.13 ns at ss on the word 3 decode (``_23085_``, nand3_1), which
  in the first trial also drove the read path's mux 178 um away in group 057
  (``fail slew/func/ss_100C_1v60: 6 pins over``). A spare buf_2 of group 091
  beside the decode now drives that wire, and the electrical check passes.
* The trunk check failed on 7 clock trunk nets that the touched nets passed at
  the minimum spacing (``met3 0.300 um from presetn_tree_1_net_1, under
  0.600``), because the router keeps only the layer's spacing from special
  wiring. The trunks' met3 and met4 shapes are now held grown by the extra
  0.3 um, and the check passes on 110 of 110 trunks. The scratch route's
  report then also counts 260 markers between grown trunks and their held
  neighbours, which are not in the real layout; the script fails if any
  marker names a touched net, and none does.
* The first trials ran on the wrong base. A change to the layout hooks made
  make rebuild the stages, and the default rule of the final DEF then copied
  the routing stage's DEF over the ECO stage's, so the change started from a
  layout with 18 cells resized and 11 moved against release 1.1. The frozen
  check did not see it, because its start was that same file. The change now
  reads the ECO stage's DEF and checks its checksum against release 1.1's
  first (review finding R12-1).

Sign-off
--------

``make eco-signoff-run SIGNOFF_FLAGS=--record`` on the layout of commit
2e4ccc0's scripts, 10 cores:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 369 s
   PASS  bench        16 of 16 items passed, 533 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  gatesim      24 of 24 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 1029 s
   PASS  lvs          10 of 10 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1855 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen figures are ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 46, against the plan's 46, with
base layers, placement, ports, pins, pin order, outline, met5 and via4
unchanged. The own checks of revision 2 passed on the same layout: scan shift
through all eight chains of its netlist (chain 7 at 102 flops), the four-state
run of the patched RTL (3 seeds), the floorplan check with the spares taken
from the script's list, the trunk check (110 of 110), and the views check (82
passed, abstract equal to release 1.1's pin for pin).

Before and after
----------------

Release 1.1 is the layout of 7995c04, rebuilt byte for byte. Sign-off figures
come from each configuration's ``report.json``, the register groups and clock
spread from ``make reports`` and ``make eco-reports`` (the flow's timer on
sign-off's extraction), the changed paths from ``eco/changed_paths.tcl``, and
the layers from ``scripts/gds_layers.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision 2
   * - spares used
     - none
     - 18: group 091 2 sdfrtp_2, 2 nand2_2, a21oi_2, o21ai_2, mux2_2, inv_2,
       buf_2, conb_1; group 004 2 nand2_2, a21oi_2, mux2_2; group 057 2
       nand2_2, nor2_2, mux2_2
   * - cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted, wire
     - n/a
     - 46 nets, 2.39 mm before and 4.76 mm after (2.37 mm added)
   * - setup, func ss (all, pclk registers)
     - +1.676, +12.709 ns
     - +1.676, +12.668 ns
   * - setup, shift ss (all, pclk registers)
     - +10.391, +27.709 ns
     - +10.382, +27.668 ns
   * - hold, func and shift ff (all, pclk registers)
     - +0.076, +0.160 ns
     - +0.076, +0.157 ns
   * - hold, func ss (pclk registers)
     - +0.734 ns
     - +0.723 ns
   * - changed paths, setup at ss (worst D)
     - ``prdata[1]`` +7.229 ns
     - ``prdata[1]`` +6.874 ns
   * - changed paths, hold at ff (worst D or SCD)
     - ``irq_enable[1]/D`` +0.169 ns
     - ``irq_enable[1]/D`` +0.162 ns, new flops from +0.217 ns
   * - pclk registers, spread of clock arrival at ss and ff
     - 100 sinks, 0.018 and 0.017 ns
     - 102 sinks, 0.051 and 0.027 ns
   * - clk skew and latency at ss (sign-off)
     - 0.72 and 4.09 ns
     - 0.72 and 4.09 ns
   * - clk port-register skew (sign-off)
     - 0.31 ns
     - 0.31 ns
   * - clk leaves that lost a sink
     - n/a
     - ``clknet_leaf_47_clk``: 7 to 5 sinks (both flops of group 091),
       rerouted 230.9 to 160.4 um
   * - power at ss (sign-off, SRAMs as estimates)
     - 196.18 mW
     - 196.18 mW
   * - static IR drop
     - 1.45 mV
     - 1.45 mV
   * - layers changed
     - n/a
     - li1, mcon, met1, via, met2, via2, met3, via3, met4; met5, via4 and
       every base layer unchanged, cell placements the same
   * - chain 7
     - 100 flops
     - 102 flops, new bits at positions 18 and 19

The APB input paths lost about 0.35 ns of setup slack at ss under the new
loads, and the ``pclk`` spread grew to 51 ps with two sinks on one leaf. The
``clk`` leaf that lost its two spare flops was routed again, and the three
functional registers on it stay within the figures above.

What was not run
----------------

The whole sign-off of the base configuration was not repeated for this
record, because its layout is release 1.1's byte for byte; the release run
below runs both. Power figures rest on the SRAM's typical view and on a
simulated workload, so they are estimates as in release 1.1.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 2e4ccc0
(8 threads for the flow, 12 cores for the sign-off command) rebuilt release
1.1, found its final DEF equal to release 1.1's checksum, and then made
revision 2 byte for byte as recorded (final DEF sha256 c114d982...). It took
74 minutes:

.. code-block:: text

   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofe_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS final, eco, base, signoff-run, scan-shift, four-state, floorplan,
        floorplan-final, views, reports, eco-layout, eco-signoff-run,
        eco-scan-shift, eco-four-state, eco-floorplan, eco-views, eco-reports
   FAIL eco-trunks: FileNotFoundError: [Errno 2] No such file or directory:
        'build/eco/reports/trunks.rpt'
   17 passed, 1 failed

The trunk check of revision 2 could not write its report, because in a clean
build nothing had yet made ``build/eco/reports``. The step now makes it
(b4af420), and run again in the same checkout it passed (110 of 110 trunks).
The release run was then repeated from a clean checkout of b4af420, which is
the release commit.

The repeated run from a clean checkout of b4af420 took 82 minutes (CI ran
beside it for the first 12) and passed every step:

.. code-block:: text

   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofe_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed (each configuration)

   PASS final, eco, base, signoff-run, scan-shift, four-state, floorplan,
        floorplan-final, views, reports, eco-layout, eco-signoff-run,
        eco-scan-shift, eco-four-state, eco-floorplan, eco-trunks, eco-views,
        eco-reports
   18 passed, 0 failed

Release 1.1's final DEF came out as its checksum (a183d3e9...) and revision
2's as recorded (c114d982...).
