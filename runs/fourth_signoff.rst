Fourth whole sign-off: the keep-out floorplan, SIGNOFF PASS
===========================================================

The layout was rebuilt from a clean checkout of commit 2c27e27 (frozen RTL
of 7c7ff07, the floorplan with the lanes round the keep-out, the pin table,
the clock tree to its budget, planned test trees, the ECO stage) by ``make
signoff`` on 8 threads for the flow and 12 cores for the sign-off command.
Two trials before it did not pass, and what they found is below.

Trials
------

The first trial (commit b172618) failed seven checks on one cause. The
planned scan_en tree gave each cell and the net it drives the same name
(``scan_en_tree_1_0``), which Verilog and SPEF keep in one name space:

.. code-block:: text

   ERROR rtl  ... ERROR: Cannot add cell `\scan_en_tree_1_0' because a signal with the same name was already created
   FAIL  parasitics  389 of 41525 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_1_0, ...

The nets were named apart (``scan_en_tree_1_net_0``). The same layout
passed DRC, LVS, routing, slack and electrical, and a clean CI run found 38
cells that global placement had let overhang the keep-out at the edge of the
lanes' region. The regions now stop two rows short of the keep-out and any
cell still over it is moved to its nearest side before detailed placement.
In the rebuilt flow the ECO's reroute then narrowed two trunk wires beside
rerouted neighbours, and the trunk repair of the routing stage now runs after
the ECO's reroute as well.

The second trial was the first on 2c27e27, with ``--release --record``
together, which the command refuses ("CI and releases compare figures with
the record; write it in a run of your own"). The sign-off ran again on the
same layout with ``--record``.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the scan shift through
all eight chains of the final netlist (8 passed), the four-state run (3
seeds passed), the floorplan check on the placed and on the routed DEF
(0 failed), the trunk check (157 trunk nets, 0 failed) and the check of the
hand-off views (30 passed, worst difference 9.7 ps against a tolerance of
20 ps).

.. list-table:: Main figures, third and fourth whole sign-off
   :header-rows: 1

   * - Figure
     - Third (ea2753d)
     - Fourth (2c27e27)
   * - Setup slack, func, ss / tt / ff
     - +0.946 / +3.582 / +4.345 ns
     - +1.467 / +3.819 / +4.539 ns
   * - Setup slack, shift, ss / ff
     - +10.350 / +11.914 ns
     - +10.364 / +11.906 ns
   * - Hold slack, ff / ss
     - +0.090 / +0.441 ns
     - +0.104 / +0.470 ns
   * - ``clk`` latency (mean at ss), skew, port register skew
     - 4.84, 0.40, 0.21 ns
     - 3.85, 0.64, 0.36 ns
   * - Register clock pin slew at tt
     - 133 ps
     - 136 ps
   * - Hold buffers in the layout
     - 5,845
     - 914
   * - Lanes' centroid from the keep-out's corner, share within 300 um
     - 905 um, 0%
     - 27 um, 88.9%
   * - Placed cells, cell area
     - 45,919, 531,040 um2
     - 41,772, 516,344 um2
   * - Power (SRAMs 144.5 mW, estimates)
     - 197.0 mW
     - 196.5 mW
   * - Static IR drop
     - 1.45 mV (0.09%)
     - 1.45 mV (0.09%)

Flow and sign-off side by side
------------------------------

The flow's routed report now extracts as sign-off does (max rules and cut
resistances at ss, min rules at ff), so the routing stage repairs what
sign-off reads. On this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``make reports``, ECO stage)
     - Sign-off
   * - Worst setup slack, func, ss
     - +1.340 ns
     - +1.467 ns
   * - Worst hold slack, ff
     - +0.106 ns
     - +0.104 ns
   * - Worst data slew, ss
     - 0.847 ns at ``rebuffer705/A``
     - 0.831 ns at ``u_history.u_sram_1.u_macro/addr1[2]``
   * - Worst clock slew, ss
     - 0.487 ns at ``clkbuf_leaf_38__00647_/A``
     - under 0.5 ns (electrical check passed)

The two timers name different pins as the worst slew. On the third
sign-off's layout the flow's new extraction read +0.885 ns of setup at ss
against sign-off's +0.946 ns, and on this one it reads 0.13 ns under
sign-off, so the flow errs on the safe side.

Worst paths
-----------

From ``make reports`` on the same layout (the flow's timer on sign-off's
extraction rules, which read setup 0.13 ns worse at ss than sign-off):

.. code-block:: text

   ss func setup  clk   1.340  u_smoother.sums_y[2][1] -> u_smoother.weighted_y[13]/D
                               launch 4.247, data 9.753 in 21 stages, capture 3.452;
                               largest: sums_y/Q sdfxtp_1 1.013, maj3_1 0.953, maj3_1 0.945, maj3_1 1.012, maj3_1 0.941
   ss func setup  input 1.414  flow_ready -> u_output.flow_data[1]/D
   ss func setup  SRAM  1.862  u_cost.line_sums[6][0] -> u_cost.g_sram[2]...u_macro/din0[9]   (estimate)
   ss func hold   clk   0.469  u_history.u_sram_1.rd_data[28] -> u_history.hold_cell[1][12]/D
   ff func setup  clk   9.100  u_cost.select_line[1] -> u_cost.line_sums[5][10]/D
   ff func hold   clk   0.106  u_history.u_sram_3.rd_data[25] -> u_history.hold_cell[3][9]/D
                               launch 1.202, data 0.250 in 3 stages, capture 1.455
   ff func hold   pclk  0.147  u_apb_reset.stage1 -> u_apb_reset.stage2/D
   shift: setup +10.265 ns at ss (scan ports against the crossing bound), hold as in func

.. code-block:: text

   Port budgets at ss, func: budget, slack
   grid in      7.15  2.076      flow_ready   5.85  1.414      APB in       13.65  7.540
   grid_ready   7.15  4.046      flow out     5.85  3.886      APB out, irq 13.65 11.576
   scan in, clk 7.15  3.168      scan out     7.15  2.980

   Trunk check: trunk nets 157, leaf nets 871, failed 0
   (met3 and met4 at 0.600 um width and spacing; pin access within 6.90 um of a pin)

The worst register path is the smoother's weighted sum, a chain of four
full adders (maj3_1 at about 0.95 ns each at ss) behind a register in the
middle of the die. The worst hold path is a read register of a history SRAM
feeding the hold cell beside it, where the capture flop's clock comes
0.25 ns after the launch. Neither limits the clock: the next step for setup
would be to size the maj3 chain up, and for hold to put the two flops on one
clock leaf, as the scan reorder does for the chains. The clock skew over the
whole tree (0.64 ns) is over the plan's budget of 0.3 ns, for the gated
branches described in *Clock tree to its budget*.

What was not run
----------------

The run was not made with ``--release``, which the command does not allow
together with ``--record``. The release run on the same layout is recorded in *Release 1.0*.
