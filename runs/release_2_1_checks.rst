Release 2.1: CI on the delivered sources and the specification's size limit
==========================================================================

Two checks had been weaker than the specification asks:

* CI ran the sign-off command's lock, design and bench checks with coverage
  and mutants on release 1.1's RTL and bench (``signoff/ofe.toml``), not on
  the sources that ship: revision 2's RTL (``rtl/`` with ``eco/rtl.patch``,
  ID 0x4F46_4532, IRQ_STATUS.OVERRUN) with revision 5's bench
  (``eco/bench.patch`` and ``eco/rev5_bench.patch``). A change that broke
  the delivered function through a file that the lock does not hold, such
  as ``eco/rev5_bench.patch`` or ``model/ofe_model.sv``, passed CI.
* The limits file read ``cells = 72000``. The sign-off command lets the
  synthesized netlist hold 1.5 times the planned size, so the size check
  allowed 108,000 cells, three times the specification's plan of about
  36,000.

Changes
-------

* ``signoff/ofe.limits.toml`` is the locked copy byte for byte: ``cells =
  36000`` (``signoff lock``: LOCK PASS, 26 locked files). The size check
  now allows 54,000 cells.
* ``make ci`` runs ``make rev5-function`` (lock, design, bench) and ``make
  rev5-mutants`` (coverage, mutants), both on ``signoff/ofe_rev5.toml``, in
  place of ``signoff-function`` and ``signoff-mutants``. Release 1.1's RTL
  and bench are simulated in its whole sign-off run, which ``make signoff``
  makes.
* ``make ci`` runs two lines side by side through
  ``scripts/signoff_chain.sh`` after making the patched sources: lint and
  the bench on ``SIM_CPUS``; the flow of revision 4 through stitching, its
  equivalence, the analyses' cases, the supply pin and stamp race cases, and
  then coverage and mutants on ``FLOW_CPUS`` with one job for each of
  ``FLOW_THREADS``.

Trial of the new step
---------------------

A trial copy of the tree at b6ad06f had ``+  assign overrun = 1'b0;`` in
place of the OVERRUN term in ``eco/rtl.patch``, so that OVERRUN is never
set. On that copy:

.. list-table::
   :header-rows: 1

   * - Run
     - lock
     - bench
   * - ``make rev5-function`` (CI's ``function`` step)
     - FAIL (``eco/rtl.patch`` changed)
     - FAIL, 14 of 16: ``run/test=workload`` and ``run/test=edges,overrun``,
       ``BENCH FAIL: register 00c reads 00000001, expected 00000005``
   * - ``signoff run signoff/ofe.toml --only lock,design,bench`` (the step
       that CI ran before)
     - FAIL (``eco/rtl.patch`` changed)
     - PASS, 16 of 16

The lock check fails in both because ``eco/rtl.patch`` is locked; the bench
fails only in the new step. The trial copy is not kept.

CI time
-------

``bash .ci/run`` from clean checkouts, with an empty home and the sources
cloned afresh:

.. list-table::
   :header-rows: 1

   * - Commit
     - CPUs
     - Result
     - Time
   * - b6ad06f (the two lines, mutants on the simulation line)
     - flow 4, simulation 3
     - stopped by hand after the flow line passed 5 of 5 in 3 minutes and
       the bench passed; the mutants then ran alone on three CPUs
     - n/a
   * - a2d9a69
     - flow 4 (``FLOW_CPUS=8-11``), simulation 3 (``SIM_CPUS=12-14``)
     - 8 passed; ``make ci`` 16 minutes; bench 215 s, rev4 163 s,
       coverage and mutants 782 s
     - 1,014 s
   * - fe14397
     - the defaults: flow 8 (``FLOW_CPUS=0-7``), simulation 4
       (``SIM_CPUS=8-11``)
     - 8 passed; ``make ci`` 11 minutes; bench 3 minutes on its line,
       rev4 171 s, coverage and mutants 458 s
     - 699 s

Revision 5's whole sign-off took 42 minutes beside the run on a2d9a69,
on eight other CPUs; the run on fe14397 ran alone. Before the change, CI took 19 minutes on eight CPUs (c2171aa,
1,117 s), with release 1.1's bench.

Sign-off of revision 5 with the new limits
------------------------------------------

``signoff run signoff/ofe_rev5.toml -j 8 --record`` on commit 7e8d019, on
revision 5's layout rebuilt from a clean build (DEF 95f8b2a3..., as
recorded), 2,515 s on eight CPUs:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
         cells: 32946 cells (at most 54000), buffers and ties aside; 36000 planned
   PASS  slack        42 of 42 items passed
   PASS  goals        8 of 8 items passed
   figures: synth_cells=32956 setup_slack_ns=1.4071 hold_slack_ns=0.10617 power_mw=197.81
   SIGNOFF PASS ofe_rev5: 30 passed; not applicable: rebuilt, levels, faults, record

The 16 recorded figures were written to ``runs/signoff.csv`` unchanged.

Not run
-------

* The whole sign-off runs of release 1.1 and revisions 2, 3 and 4 were not
  run again with the new limits. Their recorded synthesized netlists hold
  32,973 cells (release 1.1) and 32,956 (revisions 2, 3 and 4) in
  ``runs/signoff.csv``, under the 54,000 that the size check now allows;
  their verdicts stand from the runs in *Release 2.1* and *Release 2.0*.
