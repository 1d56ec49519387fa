Release 1.0
===========

The release run was made from a clean checkout of commit 0bdcd39 (the
layout scripts of 2c27e27 and the figures of the fourth whole sign-off in
``runs/signoff.csv``) with ``make signoff SIGNOFF_FLAGS=--release``, on 8
threads for the flow and 12 cores for the sign-off command. It rebuilt the
layout from synthesis to GDS, ECO included, in about 8 minutes, and the
final DEF is byte for byte the one that the fourth whole sign-off passed.

.. code-block:: text

   signoff run signoff/ofe.toml -j 12 --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS final, eco, signoff-run (1347 s), scan-shift, four-state, floorplan,
        floorplan-final, views, reports
   9 passed, 0 failed

The release bars passed with ``signoff/pending`` empty, and the record check
found every figure within 2% of the fourth whole sign-off's. The figures are
those of *Fourth whole sign-off*. The tag ``v1.0`` is on a later commit that
adds only documents and run records.
