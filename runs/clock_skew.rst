Clock skew to its budget
========================

The release layout (fourth whole sign-off, 2c27e27) met the 4.3 ns latency
budget of ``clk`` but not the plan's 0.3 ns of skew: sign-off read 0.639 ns
at ss. These runs find which clock pins set the skew and balance the tree
after routing. All were made in ``build/flow`` on the RTL and placement of
release 1.0, on the working tree before commit. Flow figures are from the
clock report (``scripts/clock_report.tcl``, extracted wires, latency midway
between early and late at ss). It now prints the sinks by group, so the
lines below come from it.

Cause
-----

On placement estimates the tree stage is close to its bound. The registers
span 0.209 ns, and the SRAM clock pins set the spread of the whole tree:

::

    clk    func_slow   registers   11464   3.670   3.878   3.741   0.209     0.137
    clk    func_slow   srams          20   3.620   3.959   3.746   0.339     0.214
    clk    func_slow              SRAM clock pins from the register mean: -0.121 to +0.218 ns
    u_smoother.u_sums_gate.u_cell           108   3.857   3.866   3.862   0.008

Each SRAM pin hangs on a clkbuf_16 beside a register leaf. With one pin on a
short wire it switches 0.1 to 0.2 ns before the leaves, whose clkbuf_4 and
clkbuf_8 drive 10 to 15 pins, and at the end of a 600 um write-clock wire it
is 0.2 ns late (``u_prior.u_sram_1`` clk0).

Routing then moves the east half of the die. We extracted the release's
routed database with sign-off's ss rules and compared every clock pin with
the tree stage. Most sinks east of x = 2,000 um (the lanes, the window, the
east end of the cost engine) arrive 0.22 to 0.45 ns later than estimated.
West of it no pin moves by more than 0.13 ns. The trunk nets east of that line
came out with 1.61 times their estimated wire capacitance, those west of it
with 1.24 times (leaf nets 1.18 and 1.05), while their routed length grew
only a little more (1.34 against 1.24 times the half-perimeter). We take the
cause to be the crowded routing round the keep-out's corner, which the
estimates do not see. On the release layout the first-level branch
to the east (``clkbuf_1_0_0_clk``, 7,752 sinks) averaged 0.25 ns later than
the west one, and the latest register hung on a clkbuf_4 leaf at (2506,
1609) um. The tree builder balances on the estimates, so it cannot see this.

Fix
---

The routing stage now evens out the tree on wires extracted at ss, after
detailed routing and before the timing repair on the extracted wires
(``flow/clock_balance.tcl``). The balance slows the early branches, mainly by
smaller leaf and trunk buffers. Three attempts were made.

1. The balance alone, with the tree stage as released. The repair keeps every
   hold check it finds met, and after the hold repair on the global routes it
   stopped after one round. It resized a first-level buffer, and the root net
   came out with a 0.3 um piece on met3 that the trunk repair did not mend.
2. SRAM clock buffers sized and placed at the tree stage to reach the
   register mean, and the balance with the hold uncertainty raised for the
   balance alone (hold is repaired right after it). The balance now ran three
   rounds. The root net failed the trunk check again, and so did it when the
   SRAM buffers were also resized after the balance (0.286 ns in the flow).
3. The tree stage as released, the root and first-level buffers kept out of
   the balance, the SRAM buffers resized after it (to the register mean,
   never wider than the cell in place), and each narrowed trunk routed again
   from a new global route. A trial of this run had a clkbuf_16 turned into a
   clkbuf_8 that drove 17 leaf buffers at 0.51 ns, so the clock net limit is
   0.45 ns during the balance. The tree stage went back to the released one
   because the resizing after the balance may only shrink a cell, so it has
   the most room when every SRAM buffer starts as a clkbuf_16.

.. list-table:: Before and after, clk at ss
   :header-rows: 1

   * - Figure
     - Release
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Registers, flow (ns)
     - 3.498 to 4.066
     - 3.779 to 4.107
     - 3.886 to 4.121
     - 3.787 to 4.099
   * - SRAM pins from the register mean, flow (ns)
     - -0.323 to +0.168
     - -0.127 to +0.185
     - -0.151 to +0.152
     - -0.098 to +0.110
   * - Skew over all sinks, flow (ns)
     - 0.597
     - 0.344
     - 0.303
     - 0.312
   * - Skew, sign-off (ns)
     - 0.639
     - not run
     - not run
     - 0.365
   * - Latency (mean), sign-off (ns)
     - 3.849
     - not run
     - not run
     - 3.962
   * - Port register skew, sign-off (ns)
     - 0.36
     - not run
     - not run
     - 0.166
   * - Clock pin slew at tt, sign-off (ps)
     - 136
     - not run
     - not run
     - 143
   * - Setup at ss / hold at ff (ns)
     - +1.467 / +0.104 (sign-off)
     - +1.223 / +0.036 (flow, routed)
     - +1.339 / +0.059 (flow, routed)
     - +1.381 / +0.058 (sign-off)
   * - Hold buffers in the final DEF
     - 914
     - no ECO
     - no ECO
     - 915
   * - Trunk check
     - passed
     - routed: root net fails
     - routed: root net fails
     - routed: passed, ECO: ``clknet_0__00647_`` fails

Flow figures of attempts 1 and 2 are of the routed stage, those of attempt 3
of the ECO stage. Sign-off ran only its slack and clocks groups on attempt
3 (both passed). It reads the skew about 17% higher than the flow's report
(0.365 against 0.312 ns), so the flow's report must show about 0.25 ns for
0.3 ns in sign-off.

What limits it
--------------

Attempt 3 misses the budget by 65 ps in sign-off. The latest sinks are the
108 registers behind ``u_smoother.u_sums_gate``, 0.19 ns above the mean:

::

    u_smoother.u_sums_gate.u_cell           108   4.091   4.099   4.095   0.009
    ungated                                5783   3.787   4.067   3.909   0.280
    clkbuf_leaf_1__00651_                sky130_fd_sc_hd__clkbuf_8      14 pins    4.099  at (1666, 1159) um

That branch was already 0.12 ns late at the tree stage, and the balance
does not make it earlier. Without it the sinks span 0.296 ns in the flow.
Keeping the first level out of the balance also costs: in attempt 2, with it
free, the registers spanned 0.236 ns against 0.312 ns now. The next step is
to bring the gated branch of ``u_sums_gate`` in at the tree stage (a larger
gate, or the gate hung one level higher), and to find a way of changing the
first level that leaves the root net whole.

On the layout of release 1.1
----------------------------

The balance went into the flow with attempt 3's settings, on the layout
with spare flops, planned reset trees and decap. Two whole runs of the flow
gave very different results from the same method.

- Before the keep-out's corner was cleared of cells, the balance brought
  the flow's figure over all sinks to 0.267 ns (registers 3.779 to 4.036 ns
  at ss, SRAM pins within 0.16 ns of their mean), but the ECO's reroute then
  narrowed two trunks at the corner, which failed the trunk rule.
- With the corner cleared, which the trunk rule needs (*Release 1.1*), the
  tree came out differently, and the balance undid its only round, since
  that made the skew worse by its own count (1.16 ns against 1.03 ns over
  all ways and edges, derates included).

  The flow then read 0.586 ns over all sinks, from the prior SRAMs' write
  address registers in the south-west (3.650 ns) to the registers behind the
  history's clock gate ``_00649_`` (4.236 ns), and sign-off read 0.718 ns.

So the 0.3 ns budget is not met on the release layout, and the best
sign-off figure of these runs remains attempt 3's 0.365 ns, on the layout of
release 1.0. The release keeps the balance, because it never makes the tree
worse (a round that loses is undone), and the item stays open. What limits
it is that the tree builder balances on placement estimates while the routed
east half of the die carries up to 1.6 times the estimated trunk load, and
that the balance after routing, run by skew alone, may find no round that
helps. Both runs also had 79 and more clock pins over the balance's own
tighter slew aim of 0.45 ns, which bounds what it can resize.

Failed or not checked
---------------------

- The ECO stage of attempt 3 fails the trunk check on ``clknet_0__00647_``
  beside the keep-out's corner (0.3 um from ``net343``, ``net627`` and
  ``net652`` on met3), where the ECO routed 54 nets again, and its own slew
  check leaves 2 data pins over 1.0 ns at ss (``rebuffer7530/A``, 1.22 ns).
  The release ECO had neither. ``make eco`` therefore stops at the trunk
  report. The routing stage's last trunk repair found no narrowed wire, but
  the flow's check of the routed DEF was not run on this run.
- Sign-off's electrical, routing, antenna, DRC and LVS checks were not run on
  attempt 3. The routed report reads no clock or data slew over its limit.
- The method was not tried with the spare flops. The balance and the SRAM
  sizing take whatever sinks the tree has, and nothing in them names a
  register.
