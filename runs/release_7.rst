Release 1.3
===========

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 LAYOUT_THREADS=8`` on a
fresh clone of commit 6f3f139, with an empty ``build/`` and ``HOME`` (run
``release_7``). The clone stood beside the locked limits, as CI's checkout
does, so sign-off's ``lock`` check ran at every level (3 of 3 items at the
release 1.1 levels, 2 of 2 at the others) where release 1.2's run had it not
applicable. It synthesized and laid out both revisions of release 1.1, made
ECO 1 on them, added the spare islands to the ECO'd layouts and made ECO 2 on
those, wrote and checked the hand-off views of all eight layouts, compared
the frozen tables with the ones written from the run's own stage logs, and
ran the whole sign-off under the release bars and the own checks of each
level.

The run was interrupted once. After 272 minutes (00:48 to 05:20 UTC, slowed
by the runs beside it), with seven levels signed off and the eighth level's
layout, frozen table and hand-off views done, the disk filled during the
sign-off of ``jpp_slice_eco2-final``: its ``rtl`` check could not write its
database and ended in ERROR, and the run stopped. After space was freed
(old trial folders outside the clone were deleted), ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 LAYOUT_THREADS=8
SIGNOFF_LEVELS=eco2-final`` ran in the same clone (``release_7b``): make
found every stage of that level up to date and rebuilt nothing, and the
sign-off of that level ran again whole, in a new output folder, followed by
``make layout-sums`` over the six recorded DEF files. So every level was signed off
from the same clean clone of one commit, but not in one uninterrupted make
call.

Every routed DEF file is identical to the one that the figures of the README
come from:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 of the DEF
     - Same as
   * - ``build/base/layout/9_final.def``
     - ``68e05854...``
     - ``base_run17`` (release 1.1), recorded
   * - ``build/final/layout/9_final.def``
     - ``b6a898a8...``
     - ``final_run9`` (release 1.1), recorded
   * - ``build/eco1/base/layout/10_eco.def``
     - ``373b9807...``
     - ``base_eco1_1`` (release 1.2), recorded
   * - ``build/eco1/final/layout/10_eco.def``
     - ``08275059...``
     - ``final_eco1_1`` (release 1.2), recorded
   * - ``build/spare/base/layout/11_spare.def``
     - ``f6d7b977...``
     - ``base_spare_1``, recorded
   * - ``build/spare/final/layout/11_spare.def``
     - ``d47dc894...``
     - ``final_spare_1``, recorded
   * - ``build/eco2/base/layout/12_eco2.def``
     - ``bedd687e...``
     - ``base_eco2_1`` (judged by ``eco2_base_signoff_1``)
   * - ``build/eco2/final/layout/12_eco2.def``
     - ``72d80f49...``
     - ``final_eco2_1`` (judged by ``eco2_final_signoff_1``)

"Recorded" marks the six files of ``runs/layout_sums.txt``: ``make
layout-sums`` passed on all six at the end of the run, and ``make
spare-layout`` had checked each ``11_spare`` against its line as it was
built.

.. code-block:: text

   SIGNOFF PASS jpp_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   5 passed, 0 failed
   SIGNOFF PASS jpp_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS jpp_slice_eco1-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS jpp_slice_eco1-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS jpp_slice_spare-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS jpp_slice_spare-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS jpp_slice_eco2-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   (the first pass stopped here: ERROR rtl at jpp_slice_eco2-final, disk full)
   SIGNOFF PASS jpp_slice_eco2-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   PASS build/base/layout/9_final.def matches its record
   PASS build/final/layout/9_final.def matches its record
   PASS build/eco1/base/layout/10_eco.def matches its record
   PASS build/eco1/final/layout/10_eco.def matches its record
   PASS build/spare/base/layout/11_spare.def matches its record
   PASS build/spare/final/layout/11_spare.def matches its record

The lines after the note are from ``release_7b`` (29 minutes, exit status
0). Each ``N passed, 0 failed`` line is the own checks of the level above
it; the base revision, to which the others are held, has no frozen table
and no ``frozen-design-check``, and so one own check fewer.
Sign-off's figures in the release run equal the recorded ones: setup
+14.0 and +21.0 ps, hold +7.1 and +7.8 ps at the two ECO 2 levels, and the
own skew check 52.5 ps on ``jpp_slice_eco2-final``.

Under the release bars, sign-off's ``record`` check compared every recorded
figure with ``runs/signoff.csv`` and passed at every level (21 of 21 items
for each release 1.1 level, 23 of 23 for each ECO 1 and spare level,
26 of 26 for each ECO 2 level), so
``runs/signoff.csv`` needed no new ``--record``; nothing was open in
``signoff/pending``. ``frozen`` passed at every level that has a table
(8 of 8 items for the final revision against the base, 11 of 11 for each
ECO 1, spare and ECO 2 level), and the frozen tables
written from the run's own stage logs equalled the committed ones. The
hand-off views of all eight layouts passed their checks and wrote
``handoff.sha256``.

The hand-off views of the four release 1.3 levels were compared file by
file with those of the working tree that the README's figures come from:
every LEF, Liberty, SPEF, netlist and constraint file is identical, and
each GDS differs only in the date fields of its library and structure
records: same size, and 322 to 333 of 16.8 to 18.2 million records differ,
all of them BGNLIB or BGNSTR dates (compared record by record by a one-off
script that is not part of the repository). The views of the release 1.1
and ECO 1 levels were not compared, since the working tree holds none.

Release 1.2's own checkout
--------------------------

A fresh clone of commit 1ee9ced (release 1.2) rebuilt, beside this run at
three threads, both ``9_final`` layouts (``make synth layout-final``) and
both ``10_eco`` layouts (``make eco1-synth`` and the ``10_eco.def`` target)
to the same DEF files, ``68e05854...``, ``b6a898a8...``, ``373b9807...`` and
``08275059...``. The ECO stage reads sign-off's parasitics of ``9_final``,
so sign-off's ``parasitics`` check alone was run there for each revision
(``--only parasitics``); release 1.2's whole sign-off was not run again.
