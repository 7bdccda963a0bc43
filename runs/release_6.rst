Release 1.2
===========

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 LAYOUT_THREADS=8`` on a
fresh clone of commit 1ee9ced, with an empty ``build/`` and ``HOME`` (run
``release_6``). It synthesized and laid out both revisions of release 1.1,
wrote and checked their hand-off views, ran the whole sign-off under the
release bars and the own checks, and then did the same for both ECO'd
revisions: the patched copy and its synthesis, the ECO stage on each
revision's ``9_final``, ``10_eco`` with its GDS, picture and hand-off views,
the comparison of the frozen tables, sign-off and the own checks. It ended
with exit status 0 after 124 minutes (the landing checks and a layout
rebuild of release 1.1's own checkout ran beside it for part of that time).

Every routed DEF file is identical to the one that the figures of the README
come from:

.. list-table::
   :header-rows: 1

   * - Layout
     - sha256 of the DEF
     - Same as
   * - ``build/base/layout/9_final.def``
     - ``68e05854...``
     - ``base_run17`` (release 1.1)
   * - ``build/final/layout/9_final.def``
     - ``b6a898a8...``
     - ``final_run9`` (release 1.1)
   * - ``build/eco1/base/layout/10_eco.def``
     - ``373b9807...``
     - ``base_eco1_1``
   * - ``build/eco1/final/layout/10_eco.def``
     - ``08275059...``
     - ``final_eco1_1``

.. code-block:: text

   SIGNOFF PASS jpp_slice-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   5 passed, 0 failed
   SIGNOFF PASS jpp_slice-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS jpp_slice_eco1-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS jpp_slice_eco1-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   6 passed, 0 failed

Under the release bars, sign-off's ``record`` check compared every recorded
figure with ``runs/signoff.csv`` and passed for all four levels (21 of 21
items for each release 1.1 level, 23 of 23 for each ECO'd one), and nothing
was open in ``signoff/pending``. ``lock`` is not
applicable in a clone, which has no locked files beside it; the working tree's
sign-off runs compared them (2 of 2). The frozen tables of both ECO'd
revisions equalled the ones written from the run's own ECO logs (``make
eco1-frozen-table``), and ``frozen`` passed 11 of 11 items on each. The ECO
stage reported 0 start cells moved or resized and no request net touched or
rerouted, as in the working tree. The hand-off views of all four layouts
passed their checks and wrote ``handoff.sha256``.

Release 1.1's own checkout
--------------------------

A fresh clone of commit d91ea6e (release 1.1) rebuilt both layouts
(``make synth layout-final`` for each revision, three threads, beside this
run) to the same DEF files, ``68e05854...`` and ``b6a898a8...``. Only the
layouts were rebuilt there; its sign-off was not run again in this session.
