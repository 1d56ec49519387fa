Second whole sign-off
=====================

The second whole run of the sign-off command was on the layout of commit
658d4f8: the RTL frozen at 7c7ff07, the outline fixed at 3431.60 x 2287.52
um, the trunk repair, and SRAM input nets kept off met4 into the pin. It took
32 minutes on 12 cores, 17 of them in the kit's DRC deck. It passed 28 checks
and failed two.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  slack        42 of 42 items passed
   FAIL  electrical   16 of 19 items passed
           fail slew/func/ss_100C_1v60: 11 pins over; worst _41204_/A3 1.226 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 11 pins over; worst _41204_/A3 1.226 ns (at most 1)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       runs/signoff.csv has no row for ofe
   SIGNOFF FAIL ofe (not signed off): 28 passed; failed: electrical, record

The three faults of the first run are gone: the reset synchronizer's third
flop cleared the crossing check, the unread APB bits are listed, and the
SRAM-net layer rule cleared the antenna check. Two new misses came with those
changes. The 11 slow pins are on nets that now go round ``u_history.u_sram_0``
to stay off met4 beside it, in the most crowded part of the die, and the
flow's own limit report did not show them. The ``presetn`` port lost its
buffer to timing repair, which removes buffers that it judges useless (the
ECO record has the details). Both are left to an ECO stage on the routed database and stand
in the pending list.

.. list-table:: Main figures, first and second run
   :header-rows: 1

   * - Figure
     - First run (736a0d3)
     - Second run (658d4f8)
   * - Setup slack, func, ss / tt / ff
     - +0.924 / +3.549 / +4.297 ns
     - +0.946 / +3.582 / +4.345 ns
   * - Setup slack, shift, ss / ff
     - +10.010 / +11.822 ns
     - +10.350 / +11.914 ns
   * - Hold slack, ff
     - +0.039 ns
     - +0.089 ns
   * - ``clk`` latency and skew at ss
     - 4.29 ns, 0.38 ns
     - 4.84 ns, 0.40 ns
   * - Skew at port registers
     - 0.18 ns
     - 0.21 ns
   * - Synthesized / placed cells
     - 33,058 / 44,230
     - 32,973 / 45,918
   * - Power, of which SRAMs
     - 195.7 mW, 144.6 mW
     - 197.0 mW, 144.5 mW
   * - Static IR drop
     - 1.45 mV (0.09%)
     - 1.45 mV (0.09%)
   * - Failed checks
     - structure, crossings, antenna, record
     - electrical, record

The project's own checks on the same layout:

.. code-block:: text

   scan shift, final netlist:   chains: 8 passed, 0 failed (1,638 flops on chains 0 to 5,
                                1,636 on chain 6, 100 on chain 7)
   trunk check, routed:         trunk nets 195, failed 0
   four-state, RTL:             seeds: 3 passed, 0 failed
   floorplan check, placed:     0 failed
   clock report, extracted:     clk skew 0.354 ns at ss and 0.140 ns at ff,
                                port registers within 0.255 ns at ss

Nothing was recorded, since the run failed. SRAM timing and power rest on the
typical-only view and are estimates.
