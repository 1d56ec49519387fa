Third whole sign-off: SIGNOFF PASS
==================================

The third whole run of the sign-off command was on the layout of commit
ea2753d: the frozen RTL of 7c7ff07, routed by the flow of 658d4f8 and closed
by the upsizing ECO on the routed database (*Slew and presetn by upsizing*).
It ran with ``--record`` on 15 cores and took 25 minutes.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, which later runs are held to.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss / tt / ff
     - +0.946 / +3.582 / +4.345 ns
   * - Setup slack, shift, ss / ff
     - +10.350 / +11.914 ns
   * - Hold slack, ff / ss
     - +0.090 / +0.441 ns
   * - ``clk`` latency and skew at ss, skew at port registers
     - 4.84 ns, 0.40 ns, 0.21 ns
   * - Synthesized / placed cells
     - 32,973 / 45,919
   * - Power, of which SRAMs
     - 197.0 mW, 144.5 mW
   * - Static IR drop
     - 1.45 mV (0.09%)
   * - DRC, router markers
     - 0, 0
   * - Coverage, lines / branches
     - 99.9% / 98.5%

The project's own checks passed on the same layout: the scan shift through
all eight chains of the final netlist (8 passed, 0 failed), the trunk check
(195 trunk nets, 0 failed), the four-state run (3 seeds passed) and the
floorplan check (0 failed). SRAM timing and power rest on the typical-only
view and are estimates. The static drop is fed over the block's met5 pins;
the SoC's share of the 3% is its own.
