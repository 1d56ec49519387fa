Slew at ss and the presetn buffer, by ECO
=========================================

Sign-off of the layout of *SRAM pin antennas* failed electrical on 11 pins
over the 1 ns slew limit at ss, in both modes, and on ``presetn``, which met
logic with no buffer. The flow's own limit report had counted none. This run
was made in ``build/flow_r5`` from a copy of that layout's stage databases,
on the layout of commit 658d4f8, with the changes below in the working tree.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 11 pins over; worst _41204_/A3 1.226 ns (at most 1), _41666_/A1 1.226 ns (at most 1)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

Cause
-----

Slew. The flow extracted the routed wires with the nominal rules for every
scene; sign-off extracts ss with the max rules and gives the cuts a
resistance, which the LEF leaves out. Read on the same routed database at ss:

.. code-block:: text

   _41204_/A3 (net1296)   nominal rules 0.974 ns   max rules and cuts 1.188 ns   sign-off's SPEF 1.227 ns
   pins over 1 ns         nominal rules 0          max rules and cuts 11         sign-off's SPEF 11

The repair on extracted wires at the end of ``flow/route.tcl`` and the routed
report both used the nominal rules, so neither saw these pins. Six of their
seven nets start in the channel between the lower and upper rows of
``u_history`` SRAMs (y 1677 to 1799 um), and all seven are routed two to four
times their half perimeter, net1296 2,264 um for 561 um. Whether the nets
into the SRAMs, kept off met4 since the last run, crowd that channel was not
measured.

presetn. ``flow/repair.tcl`` buffers the port, but timing repair takes out
buffers that it finds of no use. It took presetn's first buffer in the same
stage, the stage's last step put in ``presetn_port8837``, and timing repair
in the clock tree stage took that one out (it removed 321 buffers):
``8_cts.def`` has presetn on three loads. scan_en (on an inverter) and
test_mode (on three loads) had lost theirs as well; sign-off names only
presetn.

Fix
---

- ``flow/parasitics.tcl`` (new): each corner's rules (max at ss, min at ff) and
  the cuts' resistance; ``extract_corners`` writes a SPEF a corner and reads it
  into both modes' scenes. The routed report (``flow/report.tcl``) uses it.
- ``flow/route.tcl``: the repair on extracted wires extracts with the ss rules
  and the cuts' resistance, and repairs limits at the usual margin. The
  SRAM-net procedures moved to ``flow/sram_nets.tcl``, which the ECO shares.
- ``flow/repair.tcl``: every input's buffer is marked dont_touch once made.
- ``flow/eco.tcl``, ``make eco``: on sign-off's SPEFs where they are newer than
  the routed database (else on ``extract_corners``), a buffer on each input
  that lacks one, then rounds of repair_design at 20% slew and capacitance
  margin, setup repair, hold repair of failing ends only, legalisation of new
  and resized cells alone, new routes for the touched nets with the trunk and
  SRAM-net layers, antenna repair if ``check_antennas`` finds any on the
  detailed wires, and fill. A round is followed by ``extract_corners``; the
  nets that still break a limit are routed again in the next, up to six
  rounds. ``make eco`` then writes ``final/`` from ``10_eco`` the way the
  final stage does from ``9_route``.

Two trials were dropped. With hold repair padding every narrow end, the
first round added 1,360 hold buffers and routed 3,260 nets again. Antenna
repair on the global routes of the incremental session found 581 nets,
against none on the detailed wires, and its diodes and jumpers came out on
the pins over the limit.

Result
------

Nets over a limit at ss after each round, on the flow's extraction:

.. code-block:: text

   round 1: 94 nets routed again, 7 nets over
   round 2: 50 nets routed again, 2 nets over
   round 3:  5 nets routed again, 1 net over
   round 4:  6 nets routed again, 1 net over
   round 5:  9 nets routed again, 1 net over
   round 6:  7 nets routed again, 1 net over

The last net moves but does not go: each round buffers it again, and the
new net into ``load_slew15707`` at (723, 1714) um, from a buffer 140 to
160 um west of it in the channel, is routed up the west side of
``u_history.u_sram_0``, across its top at y 2242 and down the gap at x 757 to
817 um, some 2.5 mm. After six rounds ``load_slew15707/A`` reads 1.63 ns and
its driver's output 1.18 ns; after four rounds, in a run before this one,
1.17 ns.

Sign-off of slack, electrical, clocks, antenna, routing and placement on
the ECO's layout (``-D flow=build/flow_r5``, into ``build/signoff/r5_groups``)
passed five and failed electrical on this path alone, now at tt as well:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  placement    4 of 4 items passed
   FAIL  electrical   15 of 20 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew15707/A 1.696 ns (at most 1), load_slew15724/X 1.199 ns (at most 1)
           fail slew/func/tt_025C_1v80: 1 pins over; worst load_slew15707/A 1.102 ns (at most 1)
           (the same in shift)
           fail pending/port_buffers: nothing fails under the pending row ofe:electrical:port_buffers: remove the row
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed

port_buffers itself passes; its row in ``signoff/pending`` stands for
``build/flow``, which still has the old layout.

.. list-table:: Layout of *SRAM pin antennas* and its ECO
   :header-rows: 1

   * - Figure
     - Before
     - ECO
   * - Pins over 1 ns at ss / tt, sign-off
     - 11 / 0
     - 2 / 1
   * - Pins over 1 ns at ss, flow's report (max rules)
     - 11 (0 on nominal rules)
     - 2
   * - Inputs without a buffer of their own
     - presetn, scan_en, test_mode
     - none
   * - Setup / hold, sign-off
     - +0.946 / +0.089 ns
     - +0.946 / +0.090 ns
   * - Cells, utilization
     - 45,918, 47.09%
     - 45,990, 47.09%
   * - Trunk check
     - 195 trunk nets, 0 failed
     - 195 trunk nets, 0 failed

The flow's report at ss also lists ``clkbuf_0_clk/X`` (0.53 ns) and
``clkbuf_1_0_0_clk/A`` (0.54 ns) over the clock limit of 0.5 ns, before and
after; sign-off's clock and slew checks list neither. Why was not looked into.
Outcome
-------

The changes to ``flow/repair.tcl`` and ``flow/route.tcl`` had not been run
when the ECO was made. A whole rebuild with all of them then failed the
trunk check at routing (1 of 161 trunk nets narrowed; the tree itself came
out smaller than the 195 trunk nets before), and the ECO on that rebuild
failed the same way. None of these changes is kept in the repository, which
stays at the flow of commit 658d4f8, the one of the second whole sign-off.
What was learned stands: the flow must extract ss with the max rules and the
cuts' resistance to see what sign-off sees, timing repair must not remove
port buffers, and the last slow net needs a placement or channel fix beside
``u_history.u_sram_0`` rather than more repair rounds. The 11 pins and the
``presetn`` buffer stay in the pending list.

Two more rebuilds from the committed flow then tried the smallest parts of
the change on their own: (a) the port buffers kept from later repairs, and
(b) that together with the repair on extracted wires run on the slow rules
and the cuts' resistance. Both reached routing with setup +0.937 ns and hold
+0.099 ns, and both failed the trunk check on the same net:

.. code-block:: text

   clknet_6_9__f_clk   trunk 678.0 um   min width 0.300   FAIL
   trunk nets 161, leaf nets 482, failed 1

Keeping the port buffers changes the tree (161 trunk nets against 195), and
the new trunk that feeds the leaf buffer of ``u_history.u_sram_1`` is
narrowed at (847.2, 1796.0) um in each of the three repair rounds. Their
slew at ss was not measured, because the flow's routed report still reads the
nominal rules. Neither is kept.

