Runs
====

Every run of the flow that decided something is listed here, with a record of
its own. Slacks are in ns: setup is the worst at ss and hold the worst at ff,
over both modes. Placement figures are estimates on ideal clocks; from the clock
trees on they are on propagated clocks, and routed figures are on extracted
wires. Overflow is the number of gcell edges that the global route could not
fit. Area is the utilization of the core less the keep-out by cells, taps and
SRAMs, without fill.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 8 8 9 7 8

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `Trial synthesis`_, 27 lanes
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 338,591 um2
   * - `Trial synthesis`_, 41 lanes
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 373,583 um2
   * - `Full-adder chains`_
     - placement
     - see record
     - see record
     - see record
     - not run
     - not run
     - not run
   * - `SRAM channels`_, first floorplan
     - placement
     - not kept
     - not kept
     - not kept
     - 7,692
     - not run
     - not kept
   * - `SRAM channels`_, wider channels
     - placement
     - +1.33
     - 0
     - +0.11
     - 0
     - not run
     - 46.4%
   * - `Placement at 41 lanes`_, run a
     - placement
     - +1.44
     - 0
     - +0.09
     - 326
     - not run
     - not kept
   * - `Placement at 41 lanes`_, run b
     - placement
     - +0.11
     - 0
     - +0.09
     - 0
     - not run
     - not kept
   * - `Placement at 41 lanes`_, run c
     - placement
     - +1.42
     - 0
     - +0.08
     - 125
     - not run
     - not kept
   * - `Placement at 41 lanes`_, run e
     - placement
     - +1.64
     - 0
     - +0.10
     - 0
     - not run
     - 46.4%
   * - `Clock trees and routing`_, run 1
     - routed
     - not measured
     - not measured
     - not measured
     - 0
     - 0
     - not kept
   * - `Clock trees and routing`_, run 2
     - routed
     - +1.29
     - 0
     - +0.09
     - 0
     - 0
     - 46.8%
   * - `Clock trees and routing`_, run 3
     - routed
     - +1.26
     - 0
     - +0.07
     - 0
     - 0
     - 46.8%
   * - `Clock trees and routing`_, run 4
     - routed, sign-off timing
     - +1.07
     - 0
     - +0.07
     - 0
     - 0
     - 46.8%
   * - `Clock trees and routing`_, run 5
     - routed
     - -4.76
     - -726
     - +0.09
     - 0
     - 0
     - 47.0%
   * - `Clock trees and routing`_, run 6
     - routed
     - +1.06
     - 0
     - +0.09
     - 0
     - 0
     - 47.0%
   * - `Clock trees and routing`_, run 7
     - routed, GDS, sign-off timing
     - +1.13
     - 0
     - +0.08
     - 0
     - 0
     - 47.0%
   * - `Clock trees and routing`_, run 8
     - routed
     - +0.88
     - 0
     - +0.06
     - 0
     - 0
     - 47.0%
   * - `Trunk rule`_, before
     - routed
     - +0.99
     - 0
     - +0.10
     - 0
     - 0
     - 47.1%
   * - `Trunk rule`_, after
     - routed
     - +0.99
     - 0
     - +0.10
     - 0
     - 0
     - 47.1%

   * - `First whole sign-off`_, run 8
     - sign-off
     - +0.92
     - 0
     - +0.04
     - 0
     - 0 (deck)
     - 44.2%
   * - `SRAM pin antennas`_, after
     - routed, GDS
     - +0.95
     - 0
     - +0.09
     - 0
     - 0
     - 47.1%
   * - `Second whole sign-off`_, 658d4f8
     - sign-off
     - +0.95
     - 0
     - +0.09
     - 0
     - 0 (deck)
     - 44.3%
   * - `Slew and presetn by ECO`_, trial, not kept
     - ECO, GDS, sign-off groups
     - +0.95
     - 0
     - +0.09
     - not kept
     - 0
     - 47.1%
   * - `Slew and presetn by upsizing`_
     - ECO, GDS, sign-off groups
     - +0.95
     - 0
     - +0.09
     - 0
     - 0
     - 47.1%
   * - `Third whole sign-off`_, ea2753d
     - sign-off, PASS
     - +0.95
     - 0
     - +0.09
     - 0
     - 0 (deck)
     - 44.3%

From the floorplan with the lanes round the keep-out on, each run also gives
the ``clk`` insertion delay at ss (earliest to latest register in the flow's
report, or sign-off's mean where it ran) and the number of hold buffers in the
layout.

.. list-table::
   :header-rows: 1
   :widths: 20 11 7 5 7 7 6 7 12 7

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - clk latency
     - Hold buffers
   * - `Lanes round the keep-out`_, attempt 1
     - global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Lanes round the keep-out`_, attempt 2
     - routed
     - +0.78
     - 0
     - +0.08
     - 0
     - 28
     - 46.9%
     - 4.39 to 4.83 ns
     - 3,028
   * - `Clock tree to its budget`_, trial D
     - clock tree
     - +0.91
     - 0
     - +0.10
     - n/a
     - n/a
     - n/a
     - 3.88 to 4.07 ns
     - 609
   * - `Clock tree to its budget`_, trial R
     - clock tree
     - +0.86
     - 0
     - +0.10
     - n/a
     - n/a
     - n/a
     - 3.88 to 4.08 ns
     - 78
   * - `Lanes round the keep-out`_, run 2
     - routed
     - +0.60
     - 0
     - +0.11
     - 0
     - 21
     - 46.8%
     - 3.90 to 4.44 ns
     - 1,966
   * - `Lanes round the keep-out`_, run 3
     - ECO, sign-off groups
     - +1.50
     - 0
     - +0.08
     - 0
     - 0
     - 46.7%
     - 4.16 ns (sign-off)
     - 649
   * - `Fourth whole sign-off`_, trial on b172618
     - sign-off, 7 checks fail
     - +1.61
     - 0
     - +0.10
     - 0
     - 0 (deck)
     - 46.9%
     - 4.09 ns (sign-off)
     - 785
   * - `Fourth whole sign-off`_, 2c27e27
     - sign-off, PASS
     - +1.47
     - 0
     - +0.10
     - 0
     - 0 (deck)
     - 46.9%
     - 3.85 ns (sign-off)
     - 914
   * - `Release 1.0`_, 0bdcd39
     - sign-off, release, PASS
     - +1.47
     - 0
     - +0.10
     - 0
     - 0 (deck)
     - 46.9%
     - 3.85 ns (sign-off)
     - 914
   * - `Clock skew to its budget`_, attempt 3, on the layout of release 1.0
     - sign-off slack and clocks only, ECO trunk check fails
     - +1.38
     - 0
     - +0.06
     - 0
     - n/a
     - 46.9%
     - 3.96 ns (sign-off)
     - 915
   * - `Planned reset trees`_, trial on the layout of release 1.0
     - ECO, trunk check fails
     - +1.36
     - 0
     - +0.09
     - 0
     - n/a
     - n/a
     - n/a
     - 751
   * - `Spares, decap and read registers`_, first routed run with decap
     - routing, placement check fails (decap beside ties)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release 1.1`_, flow with the balance before the corner clearance
     - ECO, trunk check fails on 2 nets
     - +1.65
     - 0
     - +0.07
     - 0
     - n/a
     - n/a
     - 4.16 ns (flow)
     - 962
   * - `Release 1.1`_, whole sign-off with the record, layout of 7995c04
     - sign-off, PASS
     - +1.68
     - 0
     - +0.08
     - 0
     - 0 (deck)
     - 47.2%
     - 4.09 ns (sign-off)
     - 374
   * - `Release 1.1`_, release run from a clean checkout of 7995c04
     - sign-off, release, PASS
     - +1.68
     - 0
     - +0.08
     - 0
     - 0 (deck)
     - 47.2%
     - 4.09 ns (sign-off)
     - 374
   * - `Release 1.2`_, revision 2 trial on the routing stage's DEF (wrong
       base)
     - change routed, slew fails on 6 pins
     - +1.68
     - 0
     - +0.08
     - 0
     - 0 (router)
     - n/a
     - 4.09 ns (sign-off)
     - n/a
   * - `Release 1.2`_, revision 2 trial on the wrong base, trunk rule missed
     - change routed, trunk check fails on 7 nets
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - n/a
     - n/a
     - n/a
   * - `Release 1.2`_, revision 2, sign-off with the record, scripts of
       2e4ccc0
     - sign-off, PASS
     - +1.68
     - 0
     - +0.08
     - 0
     - 0 (deck)
     - 47.2%
     - 4.09 ns (sign-off)
     - 374
   * - `Release 1.2`_, release run of both configurations from a clean
       checkout of b4af420
     - sign-off, release, PASS (both)
     - +1.68
     - 0
     - +0.08
     - 0
     - 0 (deck)
     - 47.2%
     - 4.09 ns (sign-off)
     - 374
   * - `Release 1.3`_, revision 3 (433 via4 columns), sign-off with the
       record, scripts of 61f458f
     - sign-off, PASS
     - +1.68
     - 0
     - +0.08
     - 0
     - 0 (deck)
     - 47.2%
     - 4.09 ns (sign-off)
     - 374
   * - `Release 1.3`_, release run of all three configurations from a
       clean checkout of 4106f88
     - sign-off, release, PASS (all three)
     - +1.68
     - 0
     - +0.08
     - 0
     - 0 (deck)
     - 47.2%
     - 4.09 ns (sign-off)
     - 374
   * - `Droop at placement`_, release 1.1's clock-tree stage, functional
       mode only
     - clock tree (droop trial)
     - +1.65
     - n/a
     - +0.10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release 2.0`_, revision 4 (met4 supply pins, 8 um met5, decap in
       every free site, hold margin by unit, ring columns), sign-off with
       the record
     - sign-off, PASS
     - +1.41
     - 0
     - +0.11
     - 0
     - 0 (deck)
     - n/a
     - 4.81 ns (flow's report)
     - 4,202
   * - `Release 2.0`_, release run of all four configurations from a clean
       checkout of e8b31f1
     - sign-off, release, PASS (all four)
     - +1.41
     - 0
     - +0.11
     - 0
     - 0 (deck)
     - n/a
     - 4.81 ns (flow's report)
     - 4,202
   * - `Release 2.1`_, revision 5, an ECO on revision 4 (78 delay cells at
       shift endpoints, 22 clock drivers mended, the south row's ring
       feeds), sign-off with the record
     - sign-off, PASS
     - +1.41
     - 0
     - +0.11
     - 0
     - 0 (deck)
     - n/a
     - 4.81 ns (flow's report)
     - 4,280
   * - `Release 2.1`_, release run: ``make signoff`` from a clean checkout
       of 077a4ee and ``make signoff-earlier``, all five configurations
     - sign-off, release, PASS (all five)
     - +1.41
     - 0
     - +0.11
     - 0
     - 0 (deck)
     - n/a
     - 4.81 ns (flow's report)
     - 4,280
   * - `CI on the delivered sources`_: revision 5's sign-off again with
       the specification's size limit (36,000 planned cells), 7e8d019
     - sign-off, PASS
     - +1.41
     - 0
     - +0.11
     - 0
     - 0 (deck)
     - n/a
     - 4.81 ns (flow's report)
     - 4,280

From run 2 on, the flow's routed report extracts as sign-off does (max rules
and cut resistances at ss), so its WNS is comparable with sign-off's.

DRC is the count of the router's own markers, and of the kit's deck where the
sign-off ran it. The WNS and TNS of run 5 are those of the repair while it also timed the
test controls, which sign-off holds constant.

.. _Trial synthesis: trial_synthesis.rst
.. _Full-adder chains: full_adder_chains.rst
.. _SRAM channels: sram_channels.rst
.. _Placement at 41 lanes: placement_41_lanes.rst
.. _Clock trees and routing: clock_trees_and_routing.rst
.. _Trunk rule: trunk_rule.rst
.. _First whole sign-off: first_signoff.rst
.. _SRAM pin antennas: antenna_sram_pins.rst
.. _Slew and presetn by ECO: eco_electrical.rst
.. _Second whole sign-off: second_signoff.rst
.. _Slew and presetn by upsizing: eco_upsizing.rst
.. _Third whole sign-off: third_signoff.rst
.. _Lanes round the keep-out: keepout_floorplan.rst
.. _Clock tree to its budget: clock_tree_budget.rst
.. _Fourth whole sign-off: fourth_signoff.rst
.. _Release 1.0: release_1_0.rst
.. _Clock skew to its budget: clock_skew.rst
.. _Planned reset trees: reset_trees.rst
.. _Spares, decap and read registers: spares_decap.rst
.. _Release 1.1: release_1_1.rst
.. _Release 1.2: release_1_2.rst
.. _Release 1.3: release_1_3.rst
.. _Droop at placement: droop_placed.rst
.. _Release 2.0: release_2_0.rst
.. _Release 2.1: release_2_1.rst
.. _CI on the delivered sources: release_2_1_checks.rst
