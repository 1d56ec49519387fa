Planned reset trees
===================

In release 1.0 repair had grown the core reset's distribution behind the
synchronizer as it saw fit: 73 buffers in up to 19 levels, settling 8.44 ns
after the clock edge at ss, with 3.91 ns of recovery slack at ss and
0.12 ns of removal slack at ff. Both domain resets now get planned trees
from the test-mode bypass behind their synchronizers, built in the repair
stage (``flow/test_trees.tcl``, ``flow/repair.tcl``) and marked dont_touch.
The trial runs were made in ``build/flow`` on the layout of release 1.0,
before spares and decap were added.

The first trees had a single buffer at the bypass and long nets in their
upper levels. Design repair then warned that switching neighbours could
flip four nets ahead of set or reset pins (0.71 of the supply on the root
net), and it could not mend them because the trees are dont_touch. With a
buffer beside each driver and one every 500 um on longer branches, no
reset tree net is flagged at placement, clock tree or routing.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0, repair-built
     - Trial, planned
     - Release 1.1, planned
   * - ``rst_n`` cells, levels
     - 73, 1 to 19
     - 93, 14 to 18
     - 103, 13 to 15
   * - ``rst_n`` settle, recovery at ss, removal at ff (ns)
     - 8.44, 3.91, 0.12
     - 6.96, 6.09, 1.03
     - 6.15, 6.33, 0.96
   * - ``presetn`` settle, recovery, removal (ns)
     - 2.50, 22.51, 0.13
     - 2.52, 22.71, 0.28
     - 2.51, 22.74, 0.28
   * - routed setup at ss, hold at ff (flow, ns)
     - +1.340, +0.106
     - +1.358, +0.090
     - +1.523, +0.097
   * - hold buffers in the final DEF
     - 914
     - 751
     - 374

The release 1.1 column is the reset tree report of ``make reports`` on the
final layout of the release sign-off. The trial's layout failed the trunk
check on two nets after routing and the ECO, which the corner clearance of
the floorplan later cured (*Release 1.1*). Recovery and removal are not
timed in shift mode, because the constraints hold both resets inactive
there.
