Release 2.1: revision 5
=======================

Revision 5 is a scripted ECO on revision 4's routed database (plan,
*Revision 5: an ECO on revision 4*). Revision 4's RTL, scripts and layout
stay as they are, and ``make rev5-layout`` rebuilds revision 4 (DEF
cfef716f...) and then the three ECO stages. From a clean checkout of
050f35a with the rule fix of the next commit, that took 31 minutes on seven
CPUs and gave revision 5's DEF byte for byte as in the working build
(95f8b2a3fcaf20ab...).

The figures below come from these runs on the committed files: ``make
rev5-layout``, ``signoff run signoff/ofe_rev5.toml --record``, ``make
rev5-reports``, ``rev5-floorplan``, ``rev5-views-check``,
``rev5-scan-shift``, ``rev5-four-state``, ``rev5-cases``,
``rev5-bench-fault``, ``em-grid-rev5``, ``em-signal-rev5``,
``rev5-droops``, ``droop-timing-rev5``, ``droop-timing-shift-rev5`` and
``droop-allowance-cases``. The ring trials ran ``make em-grid`` on edited
copies of revision 4's DEF with revision 4's sign-off run
(``EM_SIGNED_DEF``), and the allowances of revision 4 ``make
droop-allowance`` on a copy of its solved droop. The release run of ``make
signoff`` and ``make signoff-earlier`` gave the same figures (*Release
run*).

ECO stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Report
     - Result
   * - 12_hold
     - ``shift_hold.rpt``
     - 78 delay cells in 102 decap and fill sites, 156 nets routed again,
       no routing violation, no cell moved; ``u_output.buffer[2][8]`` kept
       at +0.040 ns with the drop, so that the worst setup at ss stays
       1.236 ns on the flow's extraction
   * - 13_cuts
     - ``clock_cuts_eco.rpt``
     - 22 of 22 clock nets mended, 14 signal nets routed again, no routing
       or antenna violation, no cell, pin or outline changed
   * - 14_rings
     - ``ring_feeds.rpt``
     - 12 end columns of the south row's VDD ring bars taken away, 12
       columns grown from five to seven cuts, 12 grid arrays taken away; no
       routing violation

Sign-off
--------

``signoff run signoff/ofe_rev5.toml --record`` gave SIGNOFF PASS, 30
passed, in 79 minutes on eight CPUs. The frozen table held logic,
placement, ports, pins, pin order and outline to revision 4's, and the
goals passed at 78 cells added (bound 79), no cell removed, resized or
moved, and 210 nets routed again (bound 226)::

   PASS  slack        42 of 42 items passed, 770 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=197.81 period_ns=12.5 setup_slack_ns=1.4071 hold_slack_ns=0.10617 ...
   SIGNOFF PASS ofe_rev5: 30 passed; not applicable: rebuilt, levels, faults, record

The bench check compiled revision 5's final bench patch (its
``reset_sweep`` run simulates 6.0 ms, with the handshake sweep). The
frozen check counts no decap or fill cell: a first configuration that named
the 102 decap and fill cells under ``except`` failed with ``102
frozen.except names that match no change``, and the list was dropped.

Hold in scan shift
------------------

The two failing paths of revision 4 and every shift endpoint within
0.05 ns of its hold at ff with revision 4's own shift drop took a delay cell
(plan, *Hold in scan shift*). Timing with each cell's own drop, on each
layout's own shift droop (``make droop-timing-shift-rev4``,
``droop-timing-shift-rev5``)::

   revision 4  ff_n40C_1v95 hold design: slack 0.106 ns before the drop, -0.010 ns after
   revision 4  ff_n40C_1v95 hold scan inputs: slack 0.140 ns before the drop, -0.008 ns after
   revision 5  ff_n40C_1v95 hold design: slack 0.106 ns before the drop, 0.040 ns after
   revision 5  ff_n40C_1v95 hold scan inputs: slack 0.142 ns before the drop, 0.058 ns after
   revision 5  ss_100C_1v60 hold design: slack 0.559 ns before the drop, 0.223 ns after

.. list-table::
   :header-rows: 1

   * - Path
     - Revision 4, with the drop
     - Revision 5, with the drop
   * - ``u_cost.line_costs[33]`` into ``u_argmin.level_1[1][29]`` D
     - -0.010 ns
     - passes (a delay cell; its hold at ff without the drop went from
       0.167 to 0.297 ns)
   * - ``u_argmin.level_3[1][0]`` into ``u_smoother.line[0][9]`` SCD
     - -0.008 ns
     - passes (0.166 to 0.271 ns without the drop)
   * - worst of the design
     - -0.010 ns
     - +0.040 ns, ``u_output.buffer[3][8]`` into ``u_output.buffer[2][8]``,
       the one endpoint kept without a delay cell (+0.040 ns predicted)
   * - worst at a scan input
     - -0.008 ns
     - +0.058 ns, ``g_lane[1].u_lane.accumulator[0][9]`` into
       ``u_argmin.level_2[2][12]``

The worst setup at ss with each cell's drop is 0.658 ns (0.657 ns before),
and sign-off's worst setup at ss 1.407 ns (1.412 ns).

Clock nets
----------

All 22 nets that reached their EM limit below 150 C were mended, 17 by a
second mcon or via (14 signal nets routed again to make room, among them
``u_cost.g_sram[2].u_sram.rd_data[2]`` and ``rst_n_tree_2_net_5``) and 13
first pieces of met2 drawn at 0.26 um. ``make em-signal-rev5``::

   class             100      110      125      135      150   zero at Tj C
   clock wire       0.90     0.87     0.84     0.59     0.02   150.7
   clock via        0.85     0.82     0.78     0.58     0.01   150.4
   Nets that reach a limit below Tj 150 C: 0 (0 clock)

Revision 4 had 22 nets from 134.4 C, with the clock via class at +0.24 at
125 C.

SRAM ring connections
---------------------

The south row's VDD ring bars lost their end columns, their next columns
grew to seven cuts and the grid feeds nearest those were taken away (plan,
*SRAM ring connections*, with the trials). ``make em-grid-rev5``::

   u_cost.g_sram[2].u_sram.u_macro  (1905.89, 99.04)    7     28      11.0083   3.1389    3.4168    +0.089
   u_prior.u_sram_1.u_macro         (742.33, 99.04)     7     28      10.9967   3.0407    3.4168    +0.124
   u_cost.g_sram[3].u_sram.u_macro  (3361.11, 99.04)    7     28      11.0074   2.9751    3.4168    +0.148
   via arrays via4   VDD   (2623.61, 100.64)   1.6221  +2.543 +1.482 +0.505 +0.100 -0.294  138.1 C
   SRAM connections  VDD   u_history.u_sram_0.u_macro   2.4376  +1.357 +0.652 +0.001 -0.268 -0.530  125.0 C
   PASS: every margin is at least zero at Tj 125 C

.. list-table:: Margin by junction temperature
   :header-rows: 1

   * - Item
     - 100 C
     - 110 C
     - 125 C
     - 135 C
     - 150 C
   * - south row's worst ring column, revision 4 (5 cuts)
     - +0.971
     - +0.381
     - -0.163
     - -0.388
     - -0.607
   * - south row's worst ring column, revision 5 (7 cuts)
     - +1.564
     - +0.797
     - +0.089
     - -0.204
     - -0.489
   * - worst SRAM connection of the block (north row)
     - +1.357
     - +0.652
     - +0.001
     - -0.268
     - -0.530
   * - via4 arrays of the core
     - +2.543
     - +1.482
     - +0.505
     - +0.100
     - -0.294

The check prints the other temperatures for the worst item of each class
only, so the south row's rows scale the 125 C margin by the ratios of the
limit that the SRAM connections' class row gives (2.355, 1.650, 0.731 and
0.470 of the 125 C limit at 100, 110, 135 and 150 C). Revision 3's one
column at -0.007 under the check's newer ring rule stays listed: revision 3
is a shipped layout.

Droop and allowances
--------------------

``make rev5-droops`` solved the bound, workload and shift cases (eight
solves, four at a time, 48 minutes) and derived the allowances from the
timing under one drop on every cell:

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Allowance, revision 4
     - Allowance, revision 5
     - Droop, revision 5
     - Verdict
   * - functional, ss
     - setup
     - 52.1 mV
     - 52.1 mV
     - 42.2 mV on 6.4 mV
     - pass
   * - functional, ff
     - hold
     - 74.3 mV
     - 105.8 mV
     - 96.1 mV on 7.6 mV
     - pass
   * - shift, ss
     - setup; hold
     - at least 195.5 mV; 80.1 mV
     - at least 195.5 mV; 86.7 mV
     - 84.8 mV on 4.5 mV
     - pass
   * - shift, ff
     - hold
     - 76.5 mV
     - 108.0 mV
     - 160.4 mV on 5.4 mV
     - **fails**

Shift at ff fails its allowance in 15 of 19 regions, the worst in the
argmin (160.4 mV). Timing with each cell's own drop passes there (+0.040 ns),
so the block's shift timing holds at its droop; the allowance, the even-drop
screen, does not. The row stands in the pending list.

Checks
------

``make rev5-floorplan``, ``rev5-views-check``, ``rev5-scan-shift`` (8 chains
pass), ``rev5-four-state``, ``rev5-reports`` (every trunk passes, data slew
0.972 ns at ``scan_en_tree_2_25/A``, clock 0.480 ns, clk insertion 4.809 ns
mean with 0.262 ns skew), ``rev5-cases`` and ``rev5-bench-fault`` passed.
``make rev5-function`` and ``rev5-mutants`` on the final bench patch: 12 of
12 runs, lines 99.89%, branches 98.485%, mutants as revision 4's with the
one surviving control mutant (``u_apb.irq is never reset``).

CI on clean checkouts of c7e24af and c2171aa: 8 passed in 19 minutes
(1,140 s and 1,117 s) on eight CPUs, with the stamp race case, against 27
minutes for release 2.0's ten steps. Release 1.1's flow, equivalence and
early sign-off, and revision 2's function check moved to ``make signoff``.

The second part of ``make signoff`` (``e2``) ran once on this build, through
``scripts/signoff_chain.sh`` as ``make signoff`` runs it, in 41 minutes on
seven CPUs (12 passed, 2 failed). It rebuilt
revisions 2 and 3 and ``make earlier-layouts-check`` held all four earlier
layouts to their checksums (a183d3e9..., c114d982..., ed994ec3...,
cfef716f...). Release 1.1's grid EM failed as listed, and revision 3's via
list check failed for want of revision 2's grid solve, which only ``make
signoff-earlier`` makes now; the check moved there.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
077a4ee, the release commit, in a cleared environment, in 85 minutes on this
machine's 15 CPUs. ``make signoff-earlier SIGNOFF_FLAGS=--release`` then
ran on the same build in 88 minutes. Every layout was rebuilt
from the committed files: the four earlier layouts matched their recorded
checksums (``earlier-layouts-check``) and revision 5's DEF was 95f8b2a3...
again.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off with the release bars
     - Target
   * - Revision 5 (``signoff/ofe_rev5.toml``)
     - SIGNOFF PASS, 31 passed, record within its bars
     - ``make signoff``
   * - Release 1.1 (``signoff/ofe.toml``)
     - SIGNOFF PASS, 30 passed, record within its bars
     - ``make signoff``
   * - Revision 2 (``signoff/ofe_eco.toml``)
     - SIGNOFF PASS, 31 passed, record within its bars
     - ``make signoff-earlier``
   * - Revision 3 (``signoff/ofe_rev3.toml``)
     - SIGNOFF PASS, 31 passed, record within its bars
     - ``make signoff-earlier``
   * - Revision 4 (``signoff/ofe_rev4.toml``)
     - SIGNOFF PASS, 30 passed, record within its bars
     - ``make signoff-earlier``

Of ``make signoff``'s 38 steps 36 passed (lines ``e1`` 9 of 9, ``e2`` 12
of 13, ``r1`` 12 of 12, ``r2`` 3 of 4). The two that failed are listed
misses: ``em-grid`` (release 1.1's grid EM, 61 arrays, -0.656, row
``em-grid-base``) and ``rev5-droop`` (scan shift at ff, 160.4 mV against
108.0 mV, row ``droop-shift-rev5``). In ``rev5-droop`` the bound case gave
42.2 mV at ss and 96.1 mV at ff, both within their allowances, and shift
at ss 84.8 mV; the timing at the drop (``rev5-droop-timing``,
``rev5-droop-timing-shift``) and ``rev5-allowance-cases`` passed. Of
``make signoff-earlier``'s 27 steps 24 passed; the failures
are the grid EM of revision 2 (-0.656, ``em-grid-eco``), revision 3
(-0.007, ``em-grid-rev3``) and revision 4 (-0.163, ``em-grid-rev4``), each
listed. Revision 5's figures were those of the runs above to the last
digit.

The base flow wrote release 1.1's picture, ``doc/images/routed.png``,
again: its pixels equal the committed file's and only the time stamps in
its metadata differ, so the committed file is kept.

Not run
-------

* Revision 5's DRC and LVS ran inside sign-off only; no other deck was run.
