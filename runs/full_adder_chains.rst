Full-adder chains
=================

Synthesis bars the kit's full-adder cells (``fa_*`` and ``fah*``). At ss, 1.60 V,
100 C one of them takes about 1 ns from carry in to carry out, and synthesis
builds the lanes' sums as ripple chains of them.

The decision was taken in the first round on the 27-lane design, where the
chains missed the clock after placement. The figures of that run were not kept,
so we measured the choice again on the 41-lane RTL of the current flow. Both
runs below used the same RTL (commit 763d5e3) and the same flow through
detailed placement, with the working tree's scripts before commit. The only
difference is the two names in the synthesis script's list of barred cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Full adders
     - Cell area (um2)
     - Worst setup, clk paths, func ss (ns)
     - Worst setup, any end, func ss (ns)
   * - full adders allowed
     - 29,480
     - 1,662
     - 368,337
     - +0.60
     - +0.60
   * - full adders barred
     - 32,960
     - 0
     - 373,869
     - +1.65
     - +0.37

Cell area is the synthesis total less the SRAMs, before the scan swap. Slacks
are placement estimates with ideal clocks.

With full adders allowed the latest ``clk`` path runs from
``g_lane[14].u_lane.select_current[0]`` to ``difference_distance[7]`` through a
ripple chain of ``fa_1`` cells, each about 1 ns (the report shows 0.98, 0.99 and
1.02 ns for three in a row). Barring them costs 3,480 cells but only 1.5% of
cell area, because the adders are rebuilt from smaller gates with a shorter
carry path, and it gives the lane datapath 1.05 ns more setup margin. We keep
the full adders barred. The worst end of the barred run is the reset recovery
path that *Placement at 41 lanes* describes, which does not depend on the
adders.

Not checked
-----------

Neither run was taken through the clock tree or routing. Only one placement
seed was tried, and the 27-lane comparison of the first round cannot be
repeated from its records.
