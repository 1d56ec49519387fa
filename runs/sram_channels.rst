SRAM channels and congestion
============================

The ten SRAMs take about 37% of the core, and every face of a macro carries
signal pins. In the first placement of the 27-lane design the logic packed the
channels between the macros, and the global-route estimate of the placed
design could not carry the wires.

Before
------

The router's estimate ended with 8,062 tracks of overflow on 7,692 gcell
edges, with 4.3% of the die asking for more than detailed routing can fill and
363% of capacity at the worst gcell, at (814.2, 1435.2) um. That point lies in
the channel between the two history columns, where the read data of all four
history SRAMs meets the window logic. Vertical layers were short most (met2
and met4), because the column channel was the only way from the history read
channels down to the lanes. The extract is in ``tools/logs/sram_channels_before.txt``.

Fix
---

The floorplan was rebuilt from the data flow with wider channels: 60 um round
every macro and along the core edge, 120 um for the read channel between the
two rows of a pair, where the read registers sit, and 100 um between the two
columns of a pair. Top edges of the macros were snapped 0.8 um above the
6.9 um grid, which the router needs. Global placement was made
routability-driven, so that it makes room for wires where its own route
estimate crowds.

.. list-table::
   :header-rows: 1

   * - Run
     - Congested gcell edges
     - Tracks short
     - Worst gcell
   * - 27 lanes, first floorplan
     - 7,692
     - 8,062
     - 363%
   * - 27 lanes, wider channels, routability-driven placement
     - 0
     - 0
     - under 100%

Both are global-route estimates on the placed design, before the clock tree.
Setup after placement then met with +1.33 ns at ss and hold with +0.11 ns at
ff (commit 8285ac1).

Not checked
-----------

The channel widths and placement settings of the congested run were not kept
with its log, so the before state is known only from the log. Neither 27-lane
run was routed in detail. At 41 lanes the same floorplan overflowed again at
the mouths of the column channels, which *Placement at 41 lanes* takes up.
