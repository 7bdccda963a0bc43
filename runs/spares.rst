Spare cell islands (release 1.3, ``11_spare``)
===============================================

The spare stage adds islands of unused cells to the ECO'd layouts of release
1.2 (``10_eco`` of ``base_eco1_1`` and ``final_eco1_1``) and routes only their
tie nets. Its results are the base-layer databases of release 1.3. This
record covers the runs ``base_spare_1`` and ``final_spare_1`` (flow of commit
0668416), signed off as ``base_spare_signoff_1`` and ``final_spare_signoff_1``
with ``--record``.

Island mix
----------

An island holds what a metal fix of this block needs. A control register bit
with its write enable and reset takes a scan flop of the design's own type
(``SDFHx1``, clock tied low) and a few gates, a decode or read-select term
takes NAND2, NOR2, AOI21, OAI21, AOI22, OAI22 and inverters, a changed
constant takes a tie, and a net across a macro column takes the strong
buffers. The register island beside the ``GATE_ENABLE`` and ``STATUS`` flops
holds one register fix.

.. list-table::
   :header-rows: 1

   * - Island
     - Flops
     - NAND2, NOR2
     - AOI21, OAI21
     - AOI22, OAI22
     - INVx2
     - BUFx2, BUFx6f
     - Ties
   * - standard
     - 1
     - 3, 3
     - 2, 2
     - 2, 2
     - 3
     - 1, 2
     - 3 low, 1 high
   * - register (``r0``)
     - 2
     - 5, 5
     - 3, 3
     - 2, 2
     - 4
     - 1, 2
     - 4 low, 1 high

Places, reach and share
-----------------------

.. image:: images/base_spares.png

The base revision with its 1,384 spare cells in yellow. The picture of the
final revision is ``images/final_spares.png``, and both have a view of the
band in ``images/<revision>_spares_zoom.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - islands
     - 55
     - 59
   * - spare cells (gates and flops, ties)
     - 1,384 (1,163, 221)
     - 1,484 (1,247, 237)
   * - share of the 87,964 / 98,605 standard cells
     - 1.57%
     - 1.50%
   * - farthest standard cell from a spare gate or flop
     - 18.4 um
     - 18.4 um
   * - spare flops and gates within 25 um of all seven ``GATE_ENABLE`` and ``STATUS`` flops
     - 2, 27
     - 2, 29
   * - farthest spare from its island centre
     - 23.3 um
     - 23.6 um
   * - spares placed by the reachable-pin test (no clean M2 place within 16 um)
     - 57
     - 51
   * - fill cells taken out (fill redone around the islands)
     - 1,555
     - 1,244

The figures come from ``make spare-check`` on the routed DEF, which passed on
both revisions (``build/spare/<revision>/layout/checks/spare_check.txt``).
``make spare-check-negative`` shows it failing on five bad copies of the base
layout: an untied input, a loaded output, every island but ``r0`` removed,
``r0`` removed, and two thirds of the islands removed.

Ties and tie nets
-----------------

Each island's cells are split by place into one group for each low tie, and
the tie stands amid its group. The tie nets carry 16.7 loads on average and
43 at most in base (37 in final). They were routed in a scratch session with
every other net held as special wiring, on M2 and M3 only, and spliced in:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - tie nets, routed without violation
     - 166
     - 178
   * - tie wire on M2, M3
     - 897 um, 680 um
     - 1,026 um, 949 um
   * - nets whose wiring differs from ``10_eco`` (stage's own compare)
     - 166, all tie nets, no clock net
     - 178, all tie nets, no clock net
   * - sign-off ``nets_rerouted`` (goal at most 300)
     - 166
     - 178
   * - sign-off cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0

The first trial routed the ties on M2 to M7 and let each tie take an even
share of its island's inputs wherever it stood. Sign-off then read the base
revision's worst setup path (``req_last[7]`` to ``address[1]`` of row 0,
third 2) 1.3 ps worse than release 1.2: two tie nets of the register island
ran beside ``net14676`` on M4 for 6 um on both neighbouring tracks, and
``remap21755`` drove 0.4 fF more. The ties were then grouped by place and held
to M2 and M3, and the same path lost 0.2 ps.

Timing and power
----------------

Release 1.2's figures come from ``base_eco1_signoff_1`` and
``final_eco1_signoff_1``, the spare level's from ``spare_base_signoff_1`` and
``spare_final_signoff_1``. At TT by the view, ``make spare-power-table`` gives
a parked slice of 4.046 mW and a full load of 57.279 mW in base (release
1.2: 4.046 and 57.274 mW), and 3.948 and 63.553 mW in final (release 1.2: 3.948 and
63.547 mW). The spares add 0.1 uW of cell leakage at TT in base, far under
the 0.05 mW that the plan expected.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, before
     - Base, after
     - Final, before
     - Final, after
   * - setup at SS
     - +14.3 ps
     - +14.1 ps
     - +20.9 ps
     - +20.9 ps
   * - hold at FF
     - +7.1 ps
     - +7.1 ps
     - +7.8 ps
     - +7.8 ps
   * - ``power_mw`` (view + estimate)
     - 92.357
     - 92.361
     - 98.530
     - 98.536

Sign-off's equiv and rtl passed on both spare levels with no entry for the
spares, which hang on tie nets and drive nothing. Its ``frozen`` check does
not count fill in ``placement`` and fails on an exception that matches no
change, so only the spare flops (56 and 60) are listed under ``except``. The
fill that the islands took is listed in the stage's record
(``spare_removed_fill.txt``).

Own checks
----------

``make spare-own-checks`` passed on both revisions (6 of 6 and the spare
check): reset from X, scan shift through the 16 chains of 12,625 and 13,656
flops, skew over every core sink 57.5 and 52.9 ps at SS (macro clock slew at
most 77.9 and 77.8 ps), idle power 3.3% and 2.8% of full load, SLVT 27.7% and
30.1%, and the macros and supply wiring unchanged against the base. The
first run of the scan and skew checks failed on the unused spare flops,
which are in no chain and on no clock; both checks now leave out a spare
flop whose clock pin is on a tie net, and say how many.

``make spare-handoff`` wrote and checked the hand-off views of both spare
levels (``build/spare/<revision>/handoff/``), and its make runs rebuilt
``9_final``, ``10_eco`` and ``11_spare`` of both revisions from their stages
to the recorded DEF files (``make layout-sums`` passed on all six).

Recorded DEF files
------------------

``runs/layout_sums.txt`` holds the sha256 of both routed ``11_spare.def``
files. ``make spare-layout`` fails when a rebuild differs, and ``make
layout-sums`` checks them with those of ``9_final`` and ``10_eco``.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``11_spare.def``
   * - base
     - ``f6d7b977...``
   * - final
     - ``d47dc894...``
