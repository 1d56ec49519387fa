Release 1.1
===========

Release 1.1 rebuilds the base layout of release 1.0 with spare cells for
metal-only changes, decap, planned reset trees, read registers held over
their own pins and a balance of the routed clock tree, and adds the shift
mode's timing views. The RTL is still that of 7c7ff07, and the outline, pin
table, keep-out and locked limits are unchanged.

Whole sign-off with the record
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in ``build/`` on the layout of
the committed scripts (the flow from scratch with 8 threads, the sign-off
command on 12 cores) and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2052 s
   PASS  lvs          10 of 10 items passed, 1043 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS final, eco, signoff-run, scan-shift, four-state, floorplan,
        floorplan-final, views, reports
   9 passed, 0 failed

The whole run took 36 minutes, most of it in the kit's DRC deck, which now
also reads 269,109 decap cells (22 minutes for release 1.0).

Two layout problems were found and fixed on the way there. The ECO's
reroute of the nets of its upsized drivers narrowed two clk trunks where
they turn round the keep-out's south-west corner, below the trunk rule
(``clknet_2_3__f__00647_`` and ``clknet_7_2_0_clk``), and the trunk repair
routed them again together and met at the same spot in every round. The
floorplan now splits the rows at that corner and leaves a 20 um square to
the wires, and the trunk repair routes two crowding trunks one after the
other. The routed and the ECO's trunk checks then passed (110 of 110). The
other problems of these runs are in *Spares, decap and read registers*.

Before and after
----------------

Release 1.0 is the fourth whole sign-off (layout of 2c27e27, rebuilt byte
for byte by the release run of 0bdcd39). Sign-off figures come from each
run's ``report.json``, cell counts from the final DEF, and the worst paths
from ``make reports`` (the flow's timer on sign-off's extraction).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - logic cells (not buffers)
     - 30,828
     - 30,886
   * - spare cells
     - none
     - 1,920 in 128 groups
   * - decap cells, capacitance
     - none
     - 269,109, 10.5 nF
   * - data buffers and inverters, hold buffers, clock tree cells
     - 7,986, 914, 1,892
     - 7,779, 374, 1,425
   * - placed cells (sign-off), cell area
     - 41,772, 516,344 um\ :sup:`2`
     - 42,498, 532,102 um\ :sup:`2`
   * - power at ss (SRAMs as estimates), leakage of the cells
     - 196.48 mW, 0.484 mW
     - 196.18 mW, 0.490 mW (decap under 1 uW)
   * - setup at ss, func and shift
     - +1.467, +10.364 ns
     - +1.676, +10.391 ns
   * - hold at ff, func and shift
     - +0.104, +0.104 ns
     - +0.076, +0.076 ns
   * - clk latency (mean at ss), skew at ss
     - 3.85 ns, 0.64 ns
     - 4.09 ns, 0.72 ns
   * - port register skew, clock pin slew at tt
     - 0.36 ns, 136 ps
     - 0.31 ns, 135 ps
   * - lanes: centroid from the keep-out's corner, area within 300 um
     - 27 um, 88.9%
     - 34 um, 88.8%
   * - lanes and window: mean distance, 90% within
     - 179 and 179 um, 305 and 291 um
     - 179 and 173 um, 305 and 287 um
   * - worst read register from its pin
     - 463 um (109 over 100 um)
     - 69.6 um
   * - rst_n tree: settle, recovery at ss, removal at ff
     - 8.44, 3.91, 0.12 ns (built by repair)
     - 6.15, 6.33, 0.96 ns
   * - static drop, worst rail
     - 1.45 mV
     - 1.45 mV

.. list-table:: Worst paths (``make reports``)
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - func setup at ss
     - +1.340, ``u_smoother.sums_y[2][1]`` to ``u_smoother.weighted_y[13]``
     - +1.523, ``g_lane[39].u_lane.select_current[0]`` to
       ``g_lane[39].u_lane.difference_distance[7]``
   * - func hold at ss
     - +0.469, ``u_history.u_sram_1.rd_data[28]`` to
       ``u_history.hold_cell[1][12]``
     - +0.369, ``u_history.u_sram_1.rd_data[21]`` to
       ``u_history.ahead_word[1][21]``
   * - func setup at ff
     - +4.510, ``flow_ready`` to ``u_output.buffer[3][12]``
     - +4.549, ``flow_ready`` to ``u_output.buffer[1][1]``
   * - func hold at ff
     - +0.106, ``u_history.u_sram_3.rd_data[25]`` to
       ``u_history.hold_cell[3][9]``
     - +0.097, ``u_smoother.product_own[1]`` to ``u_smoother.line[18][2]``
   * - shift setup at ss
     - +10.265, ``u_apb.snapshot_start`` to ``u_frame_ctrl.taken_start``
     - +10.345, ``u_frame_ctrl.snapshot_frame_done`` to
       ``u_apb.frame_done_taken``
   * - shift hold at ss
     - +0.469, as func
     - +0.369, as func
   * - shift setup at ff
     - +11.888, ``u_apb.snapshot_start`` to ``u_frame_ctrl.taken_start``
     - +11.922, ``u_frame_ctrl.snapshot_frame_done`` to
       ``u_apb.frame_done_taken``
   * - shift hold at ff
     - +0.106, as func
     - +0.097, as func

The shift setup paths are crossings between the clocks, bounded to 12.5 ns
without clock latency. The flow's timer reads hold at ff about 20 ps better
than sign-off (+0.097 against +0.076 ns). The cell counts split the final
DEF by name and cell: spares by their prefix, decap and fill by cell, hold
buffers by the name that hold repair gives them, clock tree cells as the
clock buffers and inverters, and the buffers and inverters whose name holds
``clk``. Taps (59,331) and antenna diodes (114) are left out.

Open
----

- The clk skew at ss is 0.72 ns in sign-off against the plan's 0.3 ns. The
  routed balance reached 0.365 ns on the layout of release 1.0 and a flow
  figure of 0.267 ns on an earlier layout of this release, but on the final
  layout it undid its only round (*Clock skew to its budget*). Timing, the
  port-register bound and the latency budget are met.
- The droop inside the lanes' region is not analysed (plan, *Decoupling
  capacitance*).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
7995c04 (the layout scripts above and the recorded figures), with 8 threads
for the flow and 12 cores for the sign-off command, rebuilt the layout from
synthesis to GDS, ECO included, in about 8 minutes. Its final DEF is byte
for byte the one that the whole sign-off with the record passed (sha256
a183d3e9...).

.. code-block:: text

   signoff run signoff/ofe.toml -j 12 --release
   PASS  drc          3 of 3 items passed, 1878 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS final (404 s), eco (94 s), signoff-run (1892 s), scan-shift, four-state,
        floorplan, floorplan-final, views, reports
   9 passed, 0 failed

The release bars passed with ``signoff/pending`` empty, and the record check
found every figure within 2% of the whole sign-off's. The run took 42
minutes.
