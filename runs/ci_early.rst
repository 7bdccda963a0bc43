Early sign-off of all four levels in CI
=======================================

CI held only ``jpp_slice-base`` at 1066.7 MHz to sign-off's early run, on
the base placement, and checked the constraints of each mode at both grades
against the base netlist alone. The final revision was not synthesized in
CI, so no landing check read the constraints against the netlist whose jerk
datapath drives ``pred_data[511:416]``, which the base revision drives low.
``make ci`` now also synthesizes the final revision, checks the constraints
of each mode at both grades on its netlist (``make sdc-check
REVISION=final``), and runs ``signoff run --early`` at all four levels, each
with its own ``--out`` under ``build/ci``:

.. list-table::
   :header-rows: 1

   * - Folder
     - Level
     - Read
   * - ``early-base``
     - ``jpp_slice-base``
     - the base placement, ``build/base/layout/6_place.def``
   * - ``early-base-g1200``
     - ``jpp_slice_g1200-base``
     - the same placement
   * - ``early-final``
     - ``jpp_slice-final``
     - the final synthesized netlist, ``build/final/synth/jpp_slice.v``
   * - ``early-final-g1200``
     - ``jpp_slice_g1200-final``
     - the same netlist

make stops at the first run that fails, so CI fails with it. The final
revision is not placed in CI, so its early runs judge no taps (sign-off
reports placement as not applicable on a netlist).

Runs on the working tree
------------------------

On the working tree that became commit e653c77, the final
revision synthesized in 17 s, and its six constraint checks (func, shift
and flow at 1066.7 and 1200 MHz) ran clean in 75 s one after another. The
two early runs on its netlist, side by side with four jobs each, both
ended SIGNOFF PARTIAL with lock 2 of 2, exceptions 3 of 3, constrained 19
of 19 and sdc 20 of 20 passed, on 37,846 timed endpoints, in 95 s each.

A bad input
-----------

In a scratch copy of commit 595ec80, the predicted record's port budget
was cut to ``pred_valid`` and ``pred_data[415:0]``, so that the jerk
outputs have no output delay. The early run on the final netlist failed, and the one on
the base netlist passed:

.. code-block:: text

   jpp_slice-final, early on the final synthesized netlist:
   FAIL  constrained  18 of 19 items passed, 83 s
           fail output_delay/func: 96 outputs have no set_output_delay:
           pred_data[416], pred_data[417], pred_data[418], pred_data[419],
           pred_data[420] and 91 more
   SIGNOFF FAIL jpp_slice-final (not signed off)          exit 1

   jpp_slice-base, early on the base synthesized netlist:
   PASS  constrained  19 of 19 items passed, 80 s
   SIGNOFF PARTIAL jpp_slice-base (not signed off)        exit 0

So the base revision's constant jerk outputs hide a missing budget on the
jerk pins, and only the final revision's run finds it. The scratch copy
lacked the locked limits' folder, so lock was not applicable in these two
runs.

CI on clean clones
------------------

Each run is ``.ci/run`` on a fresh clone of main with an empty ``HOME``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Early runs
     - Result
     - Wall time
   * - e653c77
     - two at a time
     - ``ci: 13 passed, 0 failed``; the early runs on the placement took
       212 and 208 s, those on the netlist 106 and 92 s
     - 20.1 min
   * - 63269bc
     - three at a time, the placements first
     - ``ci: 13 passed, 0 failed``; the early runs on the placement took
       178 and 180 s, those on the netlist 88 and 79 s
     - 18.4 min

In both clones, lock was not applicable in every sign-off run: it compares
the copies of the limits under ``signoff/`` with a locked folder beside the
checkout, which these clones lacked. The levels read those copies either
way.
