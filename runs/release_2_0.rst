Release 2.0, in progress: revision 4
====================================

Revision 4 lays out revision 2's RTL again from synthesis to GDS with a
supply chosen for the lanes' droop (plan, *Revision 4: supply for the
lanes*). This record covers the work up to the first routed layout of the
chosen candidate and its analyses; release 2.0 has not been released, and
its release run of ``make signoff`` has not been made.

The figures come from these runs on the committed files: ``make
rev4-layout``, ``signoff run signoff/ofe_rev4.toml --record``, ``make
droop-rev4``, ``droop-timing-rev4``, ``droop-shift-rev4``,
``droop-timing-shift-rev4``, ``em-grid-rev4``, ``em-signal-rev4``,
``droop-allowance-rev4``, ``rev4-reports`` and ``make rev4-candidates``; and
on revision 3 ``make droop-rev3`` and ``droop-timing-rev3`` with the completed
droop model.

Starting point and result
-------------------------

The droop model now counts each cell's own supply capacitance (plan,
*Supply droop*, *Model*). On it, revision 3 and revision 4 compare as
follows, each on its own sign-off run; droop is on top of the static drop,
rail to rail, at the worst location:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3
     - Revision 4
   * - bound case, ss
     - 133.0 mV on 63.7 mV
     - 43.1 mV on 6.4 mV
   * - bound case, ff
     - 212.8 mV on 73.5 mV
     - 96.0 mV on 7.6 mV
   * - workload's busiest cycle, ss / ff
     - 88.0 / 119.0 mV
     - 27.8 / 55.9 mV
   * - scan shift at 25 MHz, ss / ff
     - 204.2 / 332.9 mV (earlier model)
     - 84.2 / 158.5 mV
   * - setup at ss, before / with the drop
     - 1.675 / -2.022 ns
     - 0.694 / 0.438 ns
   * - hold at ff, before / with the drop
     - 0.076 / -0.089 ns
     - 0.141 / 0.045 ns
   * - hold in shift at ff, before / with the drop
     - 0.076 / -0.190 ns (earlier model)
     - 0.141 / -0.047 ns
   * - allowance (plan's derivation)
     - 70 mV (release 1.0's path)
     - 38.8 mV
   * - decap
     - 10.49 nF
     - 12.13 nF
   * - power at ss
     - 196.2 mW
     - 198.1 mW
   * - synthesized cells
     - 32,956
     - 32,956
   * - clk insertion delay, skew at ss
     - 4.24 ns, 0.66 ns (release 1.1's tree)
     - 5.15 ns, 0.41 ns

The droop by region, bound case at ss, revision 4 (``droop_failed.rpt``)::

   region           locations static mV  droop mV  at ns  both mV  verdict
   lanes                 9652      6.37     43.06   6.20    49.18  FAIL
   clock_tree             686      6.37     42.16   6.20    48.39  FAIL
   cost                  5372      6.26     42.07   6.20    48.14  FAIL
   window                2212      6.14     40.60   6.21    46.59  FAIL
   sram                   306      6.44     39.46   6.22    45.74  FAIL
   output                 630      5.26     36.21   6.20    41.24  PASS
   smoother              4146      6.07     28.25   6.27    34.31  PASS
   apb                    225      1.61      4.17   6.51     5.77  PASS

The worst place lies in the lanes below the keep-out (picture), where the
met4 straps stop at the keep-out and are fed from the south edge alone.

.. image:: ../doc/images/droop_rev4.png
   :width: 560

The worst paths: setup at ss ``flow_ready`` into ``u_output.buffer[1][2]``
(0.694 ns, 0.438 ns into ``u_output.buffer[4][12]`` with the drop), in the
lanes ``g_lane[15].u_lane.select_current[8]`` into ``difference_distance[8]``
(1.421 ns, 0.876 ns with the drop); hold at ff ``u_argmin.block_best[27]``
into ``u_argmin.level_1[0][19]`` (0.141 ns), and with the drop
``g_lane[0].u_lane.difference_last`` into ``sums_valid`` (0.045 ns).

Candidates
----------

.. list-table:: Candidates at their clock-tree stage, bound case, droop on static drop and slack before and with the drop (make rev4-candidate-X)
   :header-rows: 1

   * - Candidate
     - Change
     - Decap, nearest the lanes
     - ss
     - ff
     - Setup at ss, with the drop
     - Hold at ff, with the drop
   * - A
     - met4 pins at the north and south edges, met5 4.8 um, decap in every free site
     - 12.23 nF, 0.89 nF
     - 84.8 mV on 16.4 mV
     - 145.6 mV on 19.8 mV
     - 1.479 ns, -0.294 ns
     - 0.079 ns, -0.059 ns
   * - B
     - A with met5 8.0 um
     - 12.23 nF, 0.89 nF
     - 72.3 mV on 12.8 mV
     - 126.0 mV on 15.4 mV
     - 0.894 ns, -0.723 ns
     - 0.086 ns, -0.040 ns
   * - C
     - B with the lanes' band at 500 um and the cost unit's arm at 150 um
     - 12.19 nF, 1.62 nF
     - 59.4 mV on 11.6 mV
     - 106.7 mV on 13.9 mV
     - 0.925 ns, -0.250 ns
     - 0.090 ns, -0.027 ns
   * - D
     - B with met5 11.2 um and the lanes' band at 500 um
     - 12.22 nF, 1.30 nF
     - 61.5 mV on 10.0 mV
     - 105.7 mV on 12.0 mV
     - 0.577 ns, 0.045 ns
     - 0.101 ns, 0.026 ns
   * - E
     - B fed at the keep-out's edge too
     - 12.23 nF, 0.89 nF
     - 44.1 mV on 6.2 mV
     - 93.3 mV on 7.6 mV
     - 0.894 ns, 0.157 ns
     - 0.086 ns, 0.019 ns

How revision 4 came about
-------------------------

The routed trials of candidates A to D came first, on the earlier model
without the cells' capacitance, whose met4 pin ends were fed twice. B's
layout, routed with a hold margin of 0.1 ns, drooped 69.7 mV on 13.7 mV at
ss and 127.5 mV at ff with the completed model, but missed setup at the
drop by 0.312 ns and hold at ff by 0.024 ns. With the feed at the keep-out's
edge the same layout drooped 43.0 mV and 95.5 mV. The routed hold margin was
then raised to 0.2 ns, and revision 4 is that layout, judged with the feed at
the keep-out's edge.

On the way, the second cuts at the clock drivers put a via3 pair 0.387 um
from an SRAM's met4 obstruction beside its clock pin, which sign-off's
routing check failed at 0.4 um; the cuts now keep the wide-metal spacing
from obstructions. The grid EM solve took each met4 pin end twice, once for
the strap and once for its stub, and the views check counted the stubs'
area twice; both are fixed. A droop trial at placement given
``FLOW_SETTINGS`` rebuilt release 1.1's first stages with a candidate's
settings, through the busy table's prerequisites, and the flow's stamps kept
that state because no input was newer; release 1.1 was rebuilt and checked
byte for byte after both fixes.

Sign-off
--------

``signoff run signoff/ofe_rev4.toml --record`` (``runs/signoff.csv``,
``ofe_rev4``)::

   FAIL  electrical   17 of 19 items passed, 605 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst scan_en_tree_3_7/A 1.107 ns (at most 1),
             scan_en_tree_2_25/A 1.031 ns (at most 1)
   PASS  drc          3 of 3 items passed, 2564 s
   SIGNOFF FAIL ofe_rev4 (not signed off): 28 passed; failed: electrical

The scan_en tree's upper nets run 2.5 and 3.3 mm under the 8 um met5
straps. A trial with the tree's upper levels drawn tighter
(``rev4/trials/test_tree.tcl``: 6 loads within 700 um, 3 within 1,400 um)
passed ``signoff run --only parasitics,electrical`` (19 of 19).

EM
--

Grid at Tj 125 C, with every supply end fed (``em-grid-rev4``)::

   class             net   worst element                             mA      Tj 125  zero at
   met4 strap        VDD   (2732.17, 1580.32) to (2732.17, 1595.04)  1.0820  +0.971  147.3 C
   via arrays via4   VDD   (1619.43, 2195.04)                        1.3766  +0.773  143.6 C
   strap ends        VDD   east end (2743.68, 1596.64)               3.4450  +3.630  179.1 C
   SRAM connections  VDD   u_cost.g_sram[2].u_sram.u_macro           1.7398  -0.158  119.7 C

Routed nets (``em-signal-rev4``): 44,640 nets, one signal via under its
limit (``net7654``, -0.16), the worst clock via ``clknet_8_0_0_clk`` at
+0.25 (limit at 134.5 C), 15 clock nets at their limit below 150 C. The ten
worst items of each class are in the two reports.

What failed or was not run
--------------------------

Failed: sign-off's electrical check (two slews), the droop check (38.8 mV
at ss by 4.3 mV, 70 mV at ff, 70 mV in shift), hold in shift at the drop,
grid EM at three SRAM ring arrays and signal EM at one via. Not run: the
release run of ``make signoff``, a timed simulation to bound the lanes'
glitches, and the SRAMs' own capacitance, whose analysis did not solve.
