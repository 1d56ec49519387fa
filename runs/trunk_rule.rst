Trunk rule on the routed clock trees
====================================

Every clock trunk net, from the root to the level before the leaf buffers, is
to be routed on met3 and met4 at twice the minimum width and spacing (0.6 um
and 0.6 um). The trunk check (``scripts/check_trunks.py``) measures this on the
routed DEF and accepts narrower wire only within one routing cell (6.9 um) of a
pin of the net. Run 8 of *Clock trees and routing* failed it on 2 of 147 nets.
These runs were made in ``build/flow_r3`` on the RTL of commit 7c7ff07, on the
working tree before commit. Routed with 2, 4 and 5 threads, the same tree gave
the same faults.

Cause
-----

The same scripts on the current RTL built a tree with 195 trunk nets and
again failed 2 of them. Both faults were already in the DEF after the first
detailed route, with the trunks routed first, and the repair on extracted wires
did not change them. Both lie in ordinary logic, away from the SRAM channels:

::

    net                                       trunk um access um  other um min width min space  verdict
    clknet_6_2_0_clk                             627.9       1.4       0.0     0.300     0.630  FAIL
        met3 width 0.300 um, under 0.600
    clknet_7_14_0_clk                            323.0       0.7       0.0     0.300     0.300  FAIL
        met3 0.300 um from clknet_6_6_0_clk, under 0.600
        met3 0.305 um from clknet_6_6_0_clk, under 0.600
        met3 0.315 um from clknet_6_6_0_clk, under 0.600
        met3 width 0.300 um, under 0.600
    trunk nets 195, leaf nets 712, failed 2

- ``clknet_6_2_0_clk`` runs east on met3 at y = 1,790 um, 8 um below the SRAM
  ``u_history.u_sram_1``, and
  changes track at x = 1,116 um, where the met3-met4 via of signal net
  ``_00491_`` sits just under its track. The router made the jog a 1.1 um
  wrong-way met3 piece at the default width, 24 um from the nearest pin.
- ``clknet_7_14_0_clk`` leaves the long X pin of its clkbuf_16 westward on
  met3 at the height of the cell's pins, over the via stack that brings the
  buffer's own input net, ``clknet_6_6_0_clk``, up to its A pin. The router
  narrowed it to the default width from 7.7 um west of the X pin to over the
  pin, 0.30 um from that via.

The router narrows a rule's wire near pins by design, and the check allows for
that. Where the rule cannot be held just outside that zone, because another
net's via or pin access stands next to the trunk's track, it narrows the wire
further rather than move it; its log counted 7 such nets (49 um) on this
design; the check passed the other 5, whose narrowed wire stays within the
6.9 um that it allows. The router has no
setting that forbids narrowing on nets with a rule. Routing the first pass
without timing, where the first nets keep to their guides, narrowed 8 nets
and failed 4, and was dropped.

Fix
---

After the first detailed route, and again after the repair on extracted wires,
``flow/route.tcl`` runs the trunk check on the design as it stands. For each
wire it fails, the check names the nets with wire on met3 or met4 within a
micron of it (``--spots``). Their wires are taken out and routed again, with
the narrowed trunks ahead of all other trunks, so that each takes the spot at
full width and the others route around it. It runs at most three rounds. The
check measures as before, it only gained the list of spots, and its run at the
end of the flow judges the result alone.

One round cured both nets: ``_00491_``, ``net8425`` and ``clknet_6_6_0_clk``
were routed again beside them, and the check found nothing after the repair on
extracted wires:

::

    clknet_6_2_0_clk                             626.7       0.5       0.0     0.600     0.630  PASS
    clknet_7_14_0_clk                            322.9       0.7       0.0     0.600     0.630  PASS
    trunk nets 195, leaf nets 712, failed 0

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk nets failed
     - Narrowest trunk wire (um)
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Router markers
   * - before
     - 2 of 195
     - 0.300
     - +0.992
     - +0.096
     - 0
   * - after
     - 0 of 195
     - 0.600
     - +0.992
     - +0.095
     - 0

Slacks are the flow's routed report on extracted wires, worst over both modes.
In both runs the shift mode had +10.332 ns of setup at ss and +11.892 at ff,
the function mode +4.256 at ff, and hold at ss was +0.328. Global routing
ended without overflow, and the antenna check of the detailed routes found
nothing.

Reset recovery
--------------

With the distribution flop of commit 7c7ff07, the core reset starts one flop
later and the worst recovery check at ss is +2.54 ns at placement, +3.26 after
the tree and +3.06 routed (``u_cost.line_valid``). The worst removal check is
in the APB domain: +0.13 ns at ff at placement, after the tree and routed.
Setup repair counts recovery ends: with the reset tree's cells derated until
recovery missed by 21 ns, the repair at placement took a reset pin as its worst
end and brought it to -9.9 ns. Hold repair counts removal ends: with a 0.25 ns
margin it raised the APB removal ends from +0.13 to +0.28 ns. Both were trial
runs on the placed database and were not kept. The note in
``flow/settings.tcl`` that setup repair leaves recovery ends out was wrong and
is corrected.

Not checked
-----------

Sign-off did not run on this layout, and no GDS was made from it. The clock
report of the routed design shows 0.38 ns of register skew for ``clk`` at ss
(4.45 to 4.84 ns of latency), against 0.23 ns in run 7; the tree has 195 trunk
nets where run 8 had 147, and this was not looked into. The trunk repair was
seen on this one design only; a net that is still narrowed after three rounds
is left to the final check, which then stops the flow. The nets routed again
by the trunk repair after the repair on extracted wires are timed by the
routed report, not repaired again.
