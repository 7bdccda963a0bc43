Rebuild from a clean checkout
=============================

``make signoff SIGNOFF_JOBS=12`` on a fresh clone of commit 6ffc7cb, with an
empty ``build/`` and an empty ``HOME`` (run ``release_2``). It synthesized,
laid out and wrote the hand-off views of both revisions, ran the whole
sign-off on each and then the own checks. It took 58 minutes.

.. code-block:: text

   SIGNOFF PASS jpp_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   reset-x-check     PASS rtl unknown_bits 0, synth unknown_bits 0, final unknown_bits 0
   scan-check        PASS final chains 16 flops 12604 flop_errors 0 failed_chains 0
   skew-check        PASS worst register skew 46.7 ps (func, FF), limit 80 ps
   idle-power-check  PASS idle 1.882 mW, load 52.806 mW, ratio 3.6%, limit 15%
   vt-check          PASS SLVT 26.5% of 93399 cells (RVT 52.6%, LVT 21.0%), limit 35%
   5 passed, 0 failed

   SIGNOFF PASS jpp_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   reset-x-check     PASS rtl unknown_bits 0, synth unknown_bits 0, final unknown_bits 0
   scan-check        PASS final chains 16 flops 13635 flop_errors 0 failed_chains 0
   skew-check        PASS worst register skew 63.1 ps (func, SS), limit 80 ps
   idle-power-check  PASS idle 1.867 mW, load 58.824 mW, ratio 3.2%, limit 15%
   vt-check          PASS SLVT 26.3% of 109800 cells (RVT 56.3%, LVT 17.3%), limit 35%
   5 passed, 0 failed

Without ``--record``, sign-off compares each figure with the one recorded in
``runs/signoff.csv`` (from ``base_signoff_6`` and ``final_signoff_2``), and
its ``record`` check passed on every figure for both revisions. Setup and
hold slack, cell area, wire length and power came out exactly as recorded
(base +12.3 and +7.3 ps, final +17.4 and +7.0 ps).

The final revision's ``frozen`` check compared its layout with the base
layout that the same run had made.
