Layout generation 2 and the 1200 MHz levels
============================================

Release 2.1 lays both revisions out anew, so ``ID[15:13]`` becomes 2 in the
RTL and in the bench's own constants: 0x4A50_4980 (base) and 0x4A50_5980
(final). Nothing else in the bench changed. The same step adds the sign-off
levels of the 1200 MHz grade, ``jpp_slice_g1200-base`` and
``jpp_slice_g1200-final``, on the same layouts and design files as
``jpp_slice-<revision>``, and one set of constraints for both grades. These
runs check that the bench which will be locked for the speed work serves all
four levels. No layout was built for them, so the levels' layout checks wait
for release 2.1.

Sign-off's bench, coverage and mutants
--------------------------------------

Each run is ``signoff run`` with ``--only`` and its own ``--out``, on the
working tree that became the commit of this record, with four jobs (three
for the 1200 MHz levels).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Checks
     - Result
   * - ``function_2_1_base``
     - ``jpp_slice-base``
     - lock, design, bench, coverage, mutants
     - 5 passed; lines 100%, branches 99.5% (200 of 201); mutants 28 of 30
       (93.3%), control 20 of 20
   * - ``function_2_1_final``
     - ``jpp_slice-final``
     - lock, design, bench, coverage, mutants
     - 5 passed; lines 100%, branches 99.5% (208 of 209); mutants 28 of 30
       (93.3%), control 20 of 20
   * - ``function_2_1_base_g1200``
     - ``jpp_slice_g1200-base``
     - lock, design, bench
     - 3 passed, twelve runs, latency 26, 3.0 cycles a record
   * - ``function_2_1_final_g1200``
     - ``jpp_slice_g1200-final``
     - lock, design, bench
     - 3 passed, twelve runs, latency 26, 3.0 cycles a record

Coverage and mutants equal release 2.0's figures. The uncovered branch is
the same (``rtl/jpp_fp_add.sv`` line 227), and the two survivors are the
same two that the gating bench of ``make unit`` catches (the store gate's
enable stuck at 1, the store gate fed the inverted clock). Coverage and
mutants were not run again at the 1200 MHz levels: they read the RTL and
the bench alone, which both levels share, and sign-off runs the bench at
the design's period of 0.9375 ns in either level.

The ``axi`` and ``range_error`` runs read ``ID`` and check its generation
field against the bench's own constant, so they cover R26. The bench runs
at the design's period in the bench checks of both grades. The power
workload of the 1200 MHz levels runs it at 0.8333 ns instead: the
configuration gives ``+period_ns=0.8333`` ahead of the period that sign-off
appends, and the bench takes the first one given. A run of the workload
with both periods in that order gave a load window of 1,024.9 to
6,782.2 ns, within 0.2 ns of 0.8333/0.9375 of the window at 1066.7 MHz
(1,153.0 to 7,630.1 ns), so the first period is the one used.

The power check needs a layout of generation 2, which does not exist yet.
Run ``power_g1200_probe`` (``--only power`` of ``jpp_slice_g1200-base`` on
release 2.0's routed base layout) shows two things. Sign-off took the
workload as configured and ran the netlist with ``+period_ns=0.8333`` ahead
of its own ``+period_ns=0.9375``. The bench then failed on the netlist,
since that layout is of generation 1::

    error run: the workload test=workload +period_ns=0.8333 fails on the final netlist:
    BENCH FAIL test=workload cycle=18: ID reads 4a502980, expected 4a504980 or 4a505980

So the bench tells a 2.0 die from a 2.1 die on the netlist as well as on
the RTL. The power check of the 1200 MHz level then ran on main's own base
layout (below).

Main's base layout at 1066.7 MHz
--------------------------------

``make signoff SIGNOFF_LEVELS=base`` on a clean clone of commit f8d2cbd
(run ``main_base_1``, 66 minutes) laid out the base revision of generation 2
at 1066.7 MHz with the graded constraints and signed it off
(``main_base_signoff_1``). The clone stood without the locked limits beside
it, so ``lock`` had nothing to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``base_signoff_10``)
     - Main (``main_base_signoff_1``)
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - 28 passed, ``record`` failed
   * - setup at SS, hold at FF
     - +2.2 ps, +7.3 ps
     - +24.9 ps, +7.3 ps
   * - port skew, skew over registers and macros
     - 33.9 ps, 51.3 ps
     - 34.5 ps, 49.8 ps
   * - SLVT share (own check)
     - 26.8%
     - 31.0%
   * - hold buffers at the clock and route stages
     - 3,760
     - 3,127
   * - refill gate enable at 1066.7 and 1200 MHz (``make gate-paths``)
     - +2.2 ps, -55.4 ps
     - +74.3 ps, +16.7 ps
   * - own checks
     - 7 of 7
     - 7 of 7
   * - routed DEF against ``runs/layout_sums.txt``
     - equal
     - differs, as it must

``record`` failed on setup alone: +24.9 ps against the recorded +2.2 ps,
outside its tolerance of 18.7 ps. The record holds release 2.0's figures,
so every new layout of main fails it until release 2.1 records its own.
The worst setup path at SS runs from ``u_step_unit.c3_13[0]`` into
``u_taylor_lane.u_v3.full[47]``.

The 1200 MHz level's power and drop checks then ran on this layout
(``signoff run signoff/jpp_slice_g1200.toml --only power,ir``, run
``main_base_power_g1200_1``). Both passed. Sign-off reported that "the
workload test=workload +period_ns=0.8333 runs clk at 0.8333 ns, and the mode
func signs it off at 0.8333 ns". Total power at TT was 104.4 mW against
93.1 mW at 1066.7 MHz (1.12 times, for a clock 1.125 times faster), and the
static drop 0.26% (VDD) and 0.30% (VSS) with the 2.25 mW macro figure.

Constraints at both grades
--------------------------

``make sdc-check`` reads each mode's constraints at both grades on the base
netlist of main, and each passed ``check_setup`` (six logs,
``sdc_check_<mode>@<grade>.log``). ``core_clk`` reads 937.5 ps at 1066.7 MHz
and 833.3 ps at 1200 MHz, and ``ctrl_clk`` 1,875.0 and 1,666.6 ps. With
``JPP_GRADE`` unset the constraints stop with::

    Error: jpp_slice.func.sdc, 7 JPP_GRADE must be one of 1066.7 1200

and ``make GRADE=1300`` stops before it starts (``no speed grade 1300 in
constraints/jpp_slice.func_timing.sdc``).

Proof against release 1.3
-------------------------

``make equiv-release13`` on both revisions, with the field set to release
1.3's 0 in the proof's copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Revision
     - Paired by name
     - Result
     - Time
   * - base
     - 12,626 registers, 24 clock gates, none unpaired
     - exit 0, EQUIVALENT
     - 84 s
   * - final
     - 13,657 registers, 24 clock gates, none unpaired
     - exit 0, EQUIVALENT
     - 92 s

``make equiv-release13-pairs-negative`` still fails the pairing on the
netlist as routed, with 2 unpaired registers. The proofs ran in the working
tree, not in a release clone.

Synthesis
---------

Main's RTL synthesized to 71,223 cells (base, the same count as release
2.0) and 84,682 (final, 241 more than release 2.0's draw). The size and its
cause are in "Trial of the 1200 MHz grade", section "Size of the final
revision".

Checks on bad inputs
--------------------

The new report scripts stop on what they cannot read. ``trial_summary.py``
fails on a slack line without its kind (``can't read: bar/D 2.0``) and on a
report that lacks the 24 clock gates. ``group_skew.py`` fails on a path line
cut short and on path and count files whose groups differ.
``netlist_units.py`` fails on a netlist cut off inside an instance
(``unparsed statement``). ``make gate-paths`` fails on a missing extraction
(``FAIL missing input``), and its script stops unless it finds 24 clock
gates, one register of ``GATE_ENABLE[5]`` and 18 macro gate test enables.

CI
--

``.ci/run`` on a clean clone of commit 418efaf with an empty home folder
gave ``ci: 9 passed, 0 failed`` in 24.2 minutes, the 1200 MHz levels' lock,
design and bench checks and the constraint checks at both grades among
them.

