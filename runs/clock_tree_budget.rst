Clock tree to its budget
========================

The ``clk`` insertion delay at ss rose from 3.93 ns (run 7 of *Clock trees and
routing*) to 4.84 ns at the third whole sign-off, and the clock tree and
routing stages added 5,845 hold buffers. These runs find where the delay
goes, set the budget in the plan (*Clock tree*) and build the tree to it, on
the floorplan with the lanes round the keep-out (*Lanes round the keep-out*,
attempt 2, ``build/fp_c``).

Where the delay goes
--------------------

The clock report now prints the clock path level by level. On the first
routed layout of the new floorplan, the latest register was reached like
this (ss, extracted, derated):

.. code-block:: text

   fanout    cap   slew  delay   time  pin
        1    0.020    0.163    0.134    0.134 ^ clk (in)
        1    0.189    0.301    0.499    0.633 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        3    0.253    0.392    0.658    1.292 ^ clkbuf_1_0_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        3    0.193    0.307    0.625    1.916 ^ clkbuf_2_2_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        2    0.145    0.241    0.534    2.451 ^ clkbuf_3_6_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        2    0.043    0.137    0.406    2.857 ^ clkbuf_4_7__f_clk/X (sky130_fd_sc_hd__clkbuf_8)
        3    0.263    0.406    0.574    3.431 ^ clkbuf_5_6__f_clk/X (sky130_fd_sc_hd__clkbuf_16)
        5    0.185    0.294    0.621    4.051 ^ clkbuf_6_9_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
       10    0.145    0.387    0.640    4.691 ^ clkbuf_7_25__f_clk/X (sky130_fd_sc_hd__clkbuf_8)
       14    0.065    0.192    0.518    5.209 ^ clkbuf_leaf_168_clk/X (sky130_fd_sc_hd__clkbuf_8)

Nine levels of about 0.55 ns each make the delay. The wire of the
double-width trunks adds a few picoseconds a level, so the count of levels
sets the insertion delay, and the tree builder's levels branch only two to
five ways.

Trials of the tree
------------------

Each trial ran the clock tree stage on the same placement with one change to
the tree builder's options, then the stage's timing repair, and sampled every
twentieth register's latency on placement estimates.

.. list-table:: Tree stage trials (ss latency on estimates, hold buffers of the stage)
   :header-rows: 1

   * - Trial
     - Change
     - Clock cells
     - Hold buffers
     - clk latency at ss
   * - A
     - none (skew bound 0.15 ns)
     - 802
     - 707
     - 4.28 to 4.45 ns
   * - B
     - sink clusters of 30 within 150 um
     - 829
     - 682
     - 4.50 to 4.68 ns
   * - C
     - sharper slew aim (load ratio 0.4)
     - 1,566
     - 1,688
     - 5.44 to 5.56 ns
   * - D
     - skew bound 0.3 ns
     - 695
     - 609
     - 3.88 to 4.07 ns
   * - G
     - skew bound 0.3 ns, buffers at most 500 um apart
     - 765
     - 859
     - 4.62 to 4.74 ns
   * - I
     - skew bound 0.3 ns, slower slew aim (load ratio 0.8)
     - 492
     - 405
     - 3.99 to 4.12 ns
   * - R
     - D, and scan chains reordered by clock leaf
     - 695
     - 78
     - 3.88 to 4.08 ns

Trial I has the fewest cells, but its slower edges would break sign-off's
150 ps limit on register clock pins at tt (0.25 ns at ss gave 0.161 ns at tt
before). With a limit on the sink slew the load ratio had no effect (trials
J to L equalled D). Trial D is the tree we keep.

Most hold buffers were in the scan chains: 1,674 of the routing stage's hold
buffers ended at scan data pins. Stitching by location crossed from one
clock leaf to another at 7,951 of 11,463 hops, and a hop between distant
leaves needs hold buffers in shift mode at ff. Trial R restitched the chains
after the tree so that a leaf's flops follow each other (``flow/scan_reorder.tcl``),
and the crossings fell to 667 and the stage's hold buffers to 78.

Result
------

.. list-table:: Before and after, routed
   :header-rows: 1

   * - Figure
     - Third whole sign-off (ea2753d)
     - Run 3 of the new floorplan
     - Fourth whole sign-off (2c27e27)
   * - clk latency at ss, sign-off (mean)
     - 4.84 ns
     - 4.16 ns
     - 3.85 ns
   * - clk latency at ss, flow (earliest to latest register)
     - 4.49 to 4.84 ns
     - 3.78 to 4.42 ns
     - 3.65 to 4.32 ns
   * - clk skew, sign-off
     - 0.40 ns
     - 0.77 ns
     - 0.64 ns
   * - port register skew, sign-off
     - 0.21 ns
     - 0.38 ns
     - 0.36 ns
   * - Hold buffers in the layout
     - 5,845
     - 649
     - 914
   * - Trunk nets, all on met3 and met4 at 0.6 um
     - 195
     - 133
     - 157

The latency is within the budget of 4.3 ns, but the skew over the whole tree
is not within 0.3 ns. The release layout has more hold buffers than run 3
(914 against 649) because the planned scan_en tree and the keep-out fixes
changed the placement. Of the nets that end in hold buffers, 150 reach scan
data pins and 494 functional data pins, against 1,674 scan data pins before
the reorder. The latest registers sit behind clock gates (for
example ``u_history.u_hold_gate``), whose branches the tree builder balances
only coarsely against the ungated tree, and three levels behind the gate
reach 4.77 ns where ungated leaves of the same region reach about 4.1 ns.
Timing does not suffer from it (setup +1.50 ns at ss, hold +0.084 ns at ff
in sign-off), and the port registers stay within sign-off's 300 ps of their
mean. Balancing the gated branches by hand (insert_buffer on the ungated
leaves, or a tree built to each gate's output first) is what would be tried
next to bring the skew to the budget.
