First whole sign-off
====================

This was the first run of the whole sign-off command, on the layout of run 8
of *Clock trees and routing* (RTL of commit 46636ae, configuration of commit
736a0d3), at every corner in both modes. It took 30 minutes on 10 cores,
half of it in the kit's DRC deck. It passed 26 checks and failed four.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  structure    fail unread_input: 30 unread inputs not listed under [[allow]]
   FAIL  crossings    fail reset/rst_n: ... stage 1 of 2 (u_apb_reset.stage1) must feed one
                      flip-flop of its own clock and nothing else, and feeds u_apb.irq, ...
   FAIL  antenna      fail nets: 3 nets break an antenna rule: net2022 on met4 at
                      u_prior.u_sram_1.u_macro/wmask0[3] (ratio 12731.20, at most 400.00), ...
   ERROR record       runs/signoff.csv has no row for ofe
   SIGNOFF FAIL ofe (not signed off): 26 passed; failed: structure, crossings, antenna, record

The crossing failure was a real fault. The port and crossing flops took
their synchronous reset from the first stage of the reset synchronizer,
which can be metastable when the reset input changes near an edge. The reset
synchronizer now has a third flop that drives the asynchronous resets, and
the synchronous reset comes from the second stage (commit 7c7ff07). The
unread inputs are APB address bits 1:0 and write data bits 31:4, which no
register reads; they are now listed with that reason. The antenna failures
are on nets into SRAM input pins, which the flow's own antenna check did not
report on the same layout; that is followed up in the next layout run. No
figures were recorded, since a failing run is not a base for the record.

.. list-table:: Main figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss / tt / ff
     - +0.924 / +3.549 / +4.297 ns
   * - Setup slack, shift, ss / ff
     - +10.010 / +11.822 ns
   * - Hold slack, ff / ss
     - +0.039 / +0.280 ns
   * - Clock latency and skew, ``clk`` at ss
     - 4.29 ns, 0.38 ns
   * - Skew at port registers
     - 0.18 ns
   * - Worst clock pin slew, tt
     - 130 ps
   * - Synthesized cells / placed cells
     - 33,058 / 44,230
   * - Die
     - 3431.6 x 2287.52 um (7.85 mm2), utilization 44.2%
   * - Power (workload, ss), of which SRAMs
     - 195.7 mW, 144.6 mW
   * - Static IR drop
     - 1.45 mV (0.09%), fed over the block's met5 pins
   * - Router markers, DRC, LVS
     - 0, 0, clean
   * - Coverage, lines / branches
     - 99.9% / 98.4%

The SRAM timing rests on the macro's typical-only view with the 10% and
Grade 1 derates, so every path through an SRAM is an estimate, as the slack
check notes. The SRAM power is the view's own plus the 10 mW per SRAM of the
specification, so power and drop are estimates too. The drop is fed over the
block's 84 met5 pin shapes of each rail, as the SoC grid will feed it; the
SoC's own share of the 3% is not part of this figure.
