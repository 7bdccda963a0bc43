Release 2.0
===========

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` on a fresh clone of
commit 02278a5, with an empty ``build/`` and the clone beside the locked
limits, as CI's checkout is (run ``release_8``, 09:14 to 11:08 UTC, one make
call, exit status 0, 114 minutes). For the base level it first cloned release 1.3's
commit 6f3f139 from the history into ``build/release_1_3/tree`` and built
its base floorplan (``3_grid.def``, the same file as in the working tree,
``4d2e371e...``). It then synthesized and laid out both revisions of
release 2.0, wrote and checked their hand-off views, ran the whole sign-off
under the release bars with the record check, and ran the own checks of
each revision, then ``make layout-sums``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Routed DEF
   * - ``jpp_slice-base``
     - SIGNOFF PASS, 30 passed (lock 2 of 2, frozen 8 of 8 against release
       1.3's floorplan, record 26 of 26)
     - 7 passed, 0 failed
     - ``ca7f991a...``, as ``base_run18``
   * - ``jpp_slice-final``
     - SIGNOFF PASS, 30 passed (lock 2 of 2, frozen 8 of 8 against the base
       layout of this run, record 26 of 26)
     - 7 passed, 0 failed
     - ``e57d06bb...``, as ``final_run10``

Both routed DEF files equal the recorded ones, so every figure of the README
holds for the release commit. The own checks gave the figures of the README
(skew 51.3 and 69.3 ps, idle against load 3.0% and 2.7%, SLVT 26.8% and
25.5%, spares 1.84% and 1.63%). The last lines of the run:

.. code-block:: text

   SIGNOFF PASS jpp_slice-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jpp_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   spare-check       PASS share 1.63%, farthest cell 21.3 um, register island 2 flops and 27 gates, ties and loads clean
   7 passed, 0 failed
   PASS build/base/layout/9_final.def matches its record
   PASS build/final/layout/9_final.def matches its record
   exit=0

Around the release run
----------------------

- Release 1.3 still builds. ``make release13-layouts`` (run
  ``release13_rebuild_1``) cloned commit 6f3f139 into
  ``build/release_1_3/tree`` and rebuilt all eight of its layouts there:
  every routed DEF file and both ECO 2 netlists equal
  ``runs/release_1_3_sums.txt``. The ECO stage of each revision reads
  sign-off's parasitics of ``9_final``, so sign-off's ``parasitics`` check
  alone ran there; release 1.3's whole sign-off was not run again, since
  ``release_7`` signed it off and nothing that it reads has changed.
- In a shallow clone (``git clone --depth 1``) ``make release13-tree``
  stops with "release 1.3: commit 6f3f139... is not in this clone's
  history" and asks for a clone with its whole history.
- CI: ``.ci/run`` on a clean clone of 02278a5 with an empty ``HOME`` gave
  "ci: 7 passed, 0 failed" in 17.8 minutes.
- The proofs against release 1.3 (``make equiv-release13``) ran in the
  working tree, not in the release clone; their record is
  ``runs/proof_2_0.rst``.
