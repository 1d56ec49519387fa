Trial synthesis: 27 and 41 lanes
================================

The number of matching lanes sets both the frame time and the size of the
block. The architecture accepts 18 to 41 lanes, but only 27 and 41 (three and
two cycles a cell) meet the 200,000-cycle frame goal. We synthesized the full
RTL at both sizes to choose between them, with the rule fixed beforehand: the
size that comes nearer the planned 36,000 cells is taken, and the planned size
is then corrected to the measured count.

Both runs used the flow's synthesis script at ss, 1.60 V, 100 C, with every
register kept under its own name and polarity and the full-adder cells barred
(see *Full-adder chains*). The only difference between them is ``LANES`` in
the RTL package. The 27-lane RTL is the one at commit 8285ac1. The 41-lane run
was made on the working tree before commit, with ``LANES = 41`` as the only
change.

Results
-------

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cycles a cell
     - Cells
     - Registers
     - Cell area (um2)
     - Frame cycles
   * - 27
     - 3
     - 29,621
     - 10,711
     - 338,591
     - 197,637
   * - 41
     - 2
     - 32,921
     - 11,562
     - 373,583
     - 132,104

Cell area is the synthesis total less the ten SRAMs (2,845,384.7 um2), before
the scan swap. At 41 lanes a frame takes 1,024 + 4 x 2 + 65,536 x 2 = 132,104
cycles (1.65 ms at 80 MHz).

The extra 14 lanes add only 3,300 cells, because most of the block (history,
window, cost engine, argmin and smoother) does not grow with the lane count,
and each lane is small. 41 lanes come nearer 36,000 than 27 do (3,079 cells
short against 6,379), so ``LANES`` is 41, and the planned size becomes the
measured 32,921 cells. Placement adds buffers and the scan swap, which took the
placed design to 38,866 cells (taps not counted), as *Placement at 41 lanes*
records.

Synthesis timing at 41 lanes, by its own layout estimate, met the 12.5 ns clock
with 3 ps to spare. Its latest path is the cost engine's read-to-add path
(``u_cost.update_read`` to ``u_cost.line_costs``). Placement later met setup
with 1.6 ns in hand, so that estimate is pessimistic.

Not checked
-----------

The cell counts are synthesis counts, not sign-off figures. Neither netlist was
checked for equivalence in this trial, and the frame-cycle figure at 41 lanes
is computed from the architecture, not measured by the testbench.
