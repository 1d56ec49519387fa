Release 2.0: revision 4
=======================

Revision 4 lays out revision 2's RTL again from synthesis to GDS with a
supply chosen for the lanes' droop (plan, *Revision 4: supply for the
lanes*). This record covers the candidates, the first routed layout and the
second, which is revision 4 as released, and the release run. The release
commit is e8b31f1, and ``make signoff SIGNOFF_FLAGS=--release`` ran once
from a clean checkout of it (*Release run* below).

The figures of revision 4 come from these runs on the committed files:
``make rev4-layout``, ``signoff run signoff/ofe_rev4.toml --record``, ``make
droop-rev4``, ``droop-timing-rev4``, ``droop-shift-rev4``,
``droop-timing-shift-rev4``, ``em-grid-rev4``, ``em-signal-rev4``,
``droop-allowance-rev4``, ``droop-allowance-cases``, ``rev4-reports``,
``rev4-floorplan``, ``rev4-views-check``, ``rev4-scan-shift`` and
``rev4-four-state``, and the release run made each of them again with the
same result (*Release run*). The candidates' figures come from ``make
rev4-candidates``, and revision 3's droop figures from ``make droop-rev3``
and ``droop-timing-rev3`` with the completed droop model, in an earlier
session; revision 3's grid EM below comes from the release run.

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
     - Revision 4, first layout
     - Revision 4
   * - bound case, ss
     - 133.0 mV on 63.7 mV
     - 43.1 mV on 6.4 mV
     - 42.3 mV on 6.4 mV
   * - bound case, ff
     - 212.8 mV on 73.5 mV
     - 96.0 mV on 7.6 mV
     - 96.1 mV on 7.6 mV
   * - workload's busiest cycle, ss / ff
     - 88.0 / 119.0 mV
     - 27.8 / 55.9 mV
     - 26.5 / 56.5 mV
   * - scan shift at 25 MHz, ss / ff
     - 204.2 / 332.9 mV (earlier model)
     - 84.2 / 158.5 mV
     - 84.9 / 159.9 mV
   * - setup at ss, before / with the drop
     - 1.675 / -2.022 ns
     - 0.694 / 0.438 ns
     - 1.412 / 0.657 ns
   * - hold at ff, before / with the drop
     - 0.076 / -0.089 ns
     - 0.141 / 0.045 ns
     - 0.106 / 0.086 ns
   * - hold in shift at ff, before / with the drop
     - 0.076 / -0.190 ns (earlier model)
     - 0.141 / -0.047 ns
     - 0.106 / -0.010 ns
   * - allowance (plan's derivation)
     - 70 mV (release 1.0's path)
     - 38.8 mV
     - 52.1 mV
   * - decap
     - 10.49 nF
     - 12.13 nF
     - 12.14 nF
   * - power at ss
     - 196.2 mW
     - 198.1 mW
     - 197.8 mW
   * - synthesized cells
     - 32,956
     - 32,956
     - 32,956
   * - clk insertion delay (mean), skew at ss
     - 4.24 ns, 0.66 ns (release 1.1's tree)
     - 5.15 ns, 0.41 ns
     - 4.81 ns, 0.26 ns
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

The droop by region, bound case at ss, revision 4 (``droop.rpt``)::

   region           locations static mV  droop mV  at ns  both mV  verdict
   lanes                 9669      6.24     42.33   5.83    47.19  PASS
   cost                  5193      6.23     41.19   5.84    46.35  PASS
   clock_tree             870      6.24     41.05   5.84    46.45  PASS
   window                2202      6.11     40.46   5.85    46.25  PASS
   sram                   306      6.43     38.35   5.87    44.68  PASS
   output                 618      5.71     37.86   5.84    42.87  PASS
   smoother              4260      6.13     28.27   5.94    34.40  PASS

At ff the same regions reach 96.07 mV (lanes), 93.11 mV (cost) and
86.06 mV (output), all over the allowance. The worst place lies in the lanes
below the keep-out (picture), where the met4 straps stop at the keep-out
and are fed from the south edge alone.

.. image:: ../doc/images/droop_rev4.png
   :width: 560

Revision 3 on the same model, bound case at ss (``make droop-rev3`` in the
release run's build, ``droop.rpt``), where the supply enters only at the
met5 straps' west and east ends::

   region           locations static mV  droop mV  at ns  both mV  verdict
   lanes                 9503     63.69    133.02   5.66   195.82  FAIL
   cost                  4515     63.49    132.04   5.67   194.75  FAIL
   window                2048     63.18    129.85   5.63   191.99  FAIL
   clock_tree             700     63.57    129.40   5.67   191.91  FAIL
   sram                   300     61.58    118.93   5.71   179.74  FAIL
   output                 617     51.78    118.24   5.62   170.02  FAIL
   smoother              3312     47.42     82.13   6.13   129.55  FAIL

Its picture (``doc/images/droop_rev3_completed.png``, copied from
``build/analysis/rev3/droop_bound_ss_100C_1v60.png``, which ``make
droop-rev3`` draws; release 1.3's picture of revision 3 on the earlier model
stays ``doc/images/droop_rev3.png``); each picture has its own colour scale:

.. image:: ../doc/images/droop_rev3_completed.png
   :width: 560

The worst paths: setup at ss ``flow_ready`` into ``u_output.buffer[2][10]``
(1.412 ns), and with the drop ``g_lane[20].u_lane.select_previous[10]`` into
``difference_distance[8]`` (0.657 ns); hold at ff ``pwdata[3]`` into
``u_apb.prior_clear_pending`` (0.106 ns), and with the drop
``u_output.buffer[3][8]`` into ``u_output.buffer[2][8]`` (0.086 ns). The
allowance run (``allowance.rpt``)::

   drop 30 mV: worst setup slack at ss 0.692 ns
   drop 40 mV: worst setup slack at ss 0.449 ns
   drop 50 mV: worst setup slack at ss 0.206 ns
   drop 60 mV: worst setup slack at ss -0.036 ns
   allowance: 58.5 mV of total drop leaves the worst path at ss no slack

Under an even drop the smoother's ``weighted_y`` into ``dividend_y`` runs
out first. Less 6.4 mV of static drop, the allowance is 52.1 mV.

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

The first layout of revision 4 (the sign-off below, SIGNOFF FAIL) kept
0.2 ns of routed hold margin at every register. That put 1.1 ns of hold
buffers on the ``flow_ready`` port path, which set the allowance at
38.8 mV, under the bound case's 43.1 mV. Its review and EM runs gave four
more changes, which make the second layout, revision 4 as committed: the
hold margin only at the core's registers, the test trees' upper levels drawn
within 700 and 1,400 um, second cuts also at the nets of clkbuf_16 and
buf_16 drivers, and the SRAM ring columns (stage ``11_rings``). In the
second layout the routed setup slack at ss rose to 1.412 ns, the allowance
to 52.1 mV, and the bound case at ss passes it. A second cut on a scan_en
tree net left a met1 hole that the routing check of ``11_rings`` refused, so
the dont_touch test and reset trees are left out of the second cuts.

Sign-off
--------

Revision 4 (``runs/signoff.csv``, ``ofe_rev4``)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 3670 s
   PASS  lvs          10 of 10 items passed, 2137 s
   figures: synth_cells=32956 power_mw=197.76 period_ns=12.5 setup_slack_ns=1.4122 hold_slack_ns=0.10617
   SIGNOFF PASS ofe_rev4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first layout, for the record::

   FAIL  electrical   17 of 19 items passed, 605 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst scan_en_tree_3_7/A 1.107 ns (at most 1),
             scan_en_tree_2_25/A 1.031 ns (at most 1)
   SIGNOFF FAIL ofe_rev4 (not signed off): 28 passed; failed: electrical

In the second layout the highest data slew at ss is 0.972 ns at
``scan_en_tree_2_25/A`` (``rev4-reports``). The floorplan check of the
routed DEF, the views check (87 passed), scan shift through all 8 chains
and the four-state run pass.

EM
--

Grid at Tj 125 C, with every supply end fed (``em-grid-rev4``)::

   class             net   worst element                             mA      Tj 125  zero at
   met4 strap        VDD   (2732.17, 1580.32) to (2732.17, 1595.04)  1.0700  +0.993  147.7 C
   via arrays via4   VDD   (1619.43, 2195.04)                        1.3765  +0.773  143.6 C
   strap ends        VDD   east end (2743.68, 1596.64)               3.4110  +3.676  179.5 C
   SRAM connections  VDD   u_cost.g_sram[2].u_sram.u_macro           2.9172  -0.163  119.5 C
   FAIL: 3 elements with margin below zero at Tj 125 C (SRAM connections)

The three are the five-cut columns at the south ends of the south row's VDD
ring bars (``u_cost.g_sram[2]``, ``g_sram[3]``, ``u_prior.u_sram_1``,
-0.163, -0.132 and -0.123), judged fed at the end that their strap covers.
The single-cut ring arrays, -0.56 when judged a cut in the first layout, now
have three cuts and pass. The pin ends carry at most 3.41 mA at the keep-out
against 15.9 mA, and 0.25 mA on met4 against 2.13 mA.

Routed nets (``em-signal-rev4``): 44,445 nets analysed, none under its limit
at 125 C (``net7654``, -0.16 in the first layout, has its second cut); the
worst clock via ``clknet_2_2__f__00645_`` at +0.24 (limit at 134.4 C), and
22 clock nets at their limit below 150 C. The ten worst items of each class,
of revisions 3 and 4, are in *Release 2.0: EM, the worst items of each
class* (``runs/release_2_0_em.rst``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran once from a clean checkout of
e8b31f1, the release commit, and took 268 minutes on the machine's
15 CPUs. Its parts ran in four lines (``scripts/signoff_chain.sh``): release
1.1 and revision 2 on CPUs 0 to 6, revisions 4 and 3 on CPUs 7 to 14, with
at most two sign-off runs at a time (machine memory in use peaked at 41.2
GB of 47 while two ran side by side). A first start from d595e9b, in
two phases, was stopped after its first sign-off runs, since its second
phase would have taken about seven hours; e8b31f1 changes only how the
parts are ordered and which run (the earlier layouts' droop analyses left
it).

It rebuilt every layout byte for byte as recorded: release 1.1 (final DEF
a183d3e9...), revision 2 (c114d982...), revision 3 (ed994ec3...) and
revision 4 (cfef716f...). Sign-off, with the release bars:

.. code-block:: text

   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofe_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ofe_rev3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ofe_rev4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision 4's figures are those of its recorded run to the last digit
(setup 1.4122 ns, hold 0.10617 ns, 197.76 mW, 32,956 cells), and so are its
droop (42.33 and 96.07 mV bound, 26.46 and 56.46 mV workload, on 6.43 and
7.56 mV), the timing at the drop (setup 1.412 to 0.657 ns, hold 0.106 to
0.086 ns) and its grid EM (-0.163 at ``u_cost.g_sram[2]``, +0.993 at the
keep-out's corner strap). The droop in scan shift (84.88 mV at ss and 159.89 mV at
ff, on 4.52 and 5.36 mV), hold in shift at the drop (0.106 to -0.010 ns,
scan inputs -0.008 ns) and the allowance (58.5 mV of total drop, so 52.1 mV)
came out as recorded too.

Of its 51 steps, 43 passed and 8 failed:

- e1 (line 1, release 1.1): final (pass, 12 min), eco (pass, 3 min), base
  (pass, 0 min), signoff-run (pass, 65 min), busy-cycle (pass, 1 min)
- e2 (line 1, its checks): scan-shift (pass, 0 min), four-state (pass, 0
  min), floorplan (pass, 0 min), floorplan-final (pass, 1 min), views (pass,
  1 min), reports (pass, 3 min), em-grid (FAIL, 1 min), em-signal (pass, 1
  min)
- e3 (line 1, revision 2 and revision 3's via list): eco-signoff-run (pass,
  70 min), eco-scan-shift (pass, 0 min), eco-four-state (pass, 0 min), eco-
  floorplan (pass, 1 min), eco-trunks (pass, 1 min), eco-views (pass, 1
  min), eco-reports (pass, 9 min), eco-em-grid (FAIL, 1 min), eco-em-signal
  (pass, 1 min), rev3-vias (pass, 3 min)
- l1 (line 3, layouts of revisions 2 and 3): eco-layout (FAIL, 0 min),
  rev3-layout (pass, 1 min)
- r1 (line 2, revision 4): rev4-layout (pass, 17 min), rev4-signoff-run
  (pass, 77 min), rev4-scan-shift (pass, 0 min), rev4-four-state (pass, 0
  min), rev4-floorplan (pass, 1 min), rev4-views (pass, 3 min), rev4-reports
  (pass, 3 min), rev4-em-grid (FAIL, 1 min), rev4-em-signal (pass, 1 min)
- r2 (line 2, cases): cell-capacitance (pass, 28 min), analysis-cases (pass,
  1 min), analysis-layout-cases (pass, 2 min)
- r3 (line 2, revision 3): rev3-signoff-run (pass, 65 min), rev3-netlist
  (pass, 0 min), rev3-floorplan (pass, 1 min), rev3-trunks (pass, 0 min),
  rev3-views (pass, 1 min), rev3-views-fault (pass, 1 min), rev3-em-grid
  (FAIL, 1 min), rev3-em-signal (pass, 1 min)
- r4 (line 4, revision 4's droop analyses): rev4-droop (FAIL, 43 min),
  rev4-droop-timing (pass, 0 min), rev4-droop-shift (FAIL, 121 min),
  rev4-droop-timing-shift (FAIL, 0 min), rev4-allowance (pass, 1 min),
  rev4-allowance-cases (pass, 0 min)

The eight that failed are the grid EM of release 1.1 and revision 2 (61
via4 arrays each, as at release 1.3), of revision 4 (three ring columns) and
of revision 3 (one ring column at -0.007 under release 2.0's check), revision
4's droop (ff) and its droop and hold in scan shift, and ``eco-layout``,
which stopped after 2 seconds on ``mv: cannot stat
'build/flow/stamps/4_global.sha.new'``: it began at the same moment as
``scan-shift`` on line 1, and both make runs wrote that stamp. The next
step, ``rev3-layout``, built revision 2's layout through its prerequisites
(DEF c114d982..., as recorded), and the step eco-signoff-run made its GDS
through the same prerequisites. The
droop analyses in scan shift, four solves of about 30 minutes one after
another, set the end of the run.

Revision 3 on the completed droop model, in the same build after the
release run's sign-off of revision 3 (``make -j4 droop-rev3`` and ``make
droop-timing-rev3``, outside ``make signoff``): bound case 133.02 mV on 63.69 mV at ss and
212.78 mV on 73.51 mV at ff, workload 88.03 and 119.02 mV, setup at ss 1.675
to -2.022 ns and hold at ff 0.076 to -0.089 ns with the drop, the figures of
the earlier session's runs. Both steps end in FAIL, as they must on revision
3 (droop over 70 mV, negative slack at the drop).

The worst items of each EM class of revisions 3 and 4, from this run, are
in *Release 2.0: EM, the worst items of each class*
(``runs/release_2_0_em.rst``).

What failed or was not run
--------------------------

Failed: the droop check at ff (96.1 mV against 52.1 mV), the droop in scan
shift (84.9 and 159.9 mV against 70 mV), hold in shift at ff at the drop
(-0.010 ns on two paths, -0.008 ns on a scan input), grid EM at three SRAM
ring columns (-0.16), revision 3's grid EM at one ring column (-0.007, with
release 2.0's check), and in the release run the step ``eco-layout`` (a
race of two make runs on one content stamp; the next step built the
layout). Not run: the droop analyses of release 1.1 and revision 2 with the
completed model, a timed simulation to bound the lanes' glitches, and the
SRAMs' own capacitance, whose analysis did not solve. The grid EM check's
model of a column fed at its end is a ladder of the landing's met5 and the
bar's met4; a strap taken as ideal over the three cuts it covers would give
0.316 of the current on the worst cut instead of 0.368, which is also over
the limit at -0.03 (a hand calculation, not a run of the check).
