Release 1.1
===========

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 LAYOUT_THREADS=8`` on a
fresh clone of commit d91ea6e, with an empty ``build/`` and ``HOME`` (run
``release_4``). It synthesized and laid out both revisions, wrote and checked
their hand-off views, ran the whole sign-off under the release bars and then
the own checks, and ended with exit status 0 after 81 minutes (the landing
checks ran beside it for part of that time). Both routed DEF files are
identical to those of ``base_run17`` and ``final_run9`` (sha256
``68e05854...`` and ``b6a898a8...``).

.. code-block:: text

   SIGNOFF PASS jpp_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   reset-x-check     PASS rtl unknown_bits 0, synth unknown_bits 0, final unknown_bits 0
   scan-check        PASS final chains 16 flops 12604 flop_errors 0 failed_chains 0
   skew-check        PASS worst skew over registers and macros 57.4 ps (core_clk, func, SS), limit 80 ps; macro clock slew at most 77.9 ps (func, SS), limit 227 ps
   idle-power-check  PASS idle 1.688 mW, load 51.803 mW, ratio 3.3%, limit 15%
   vt-check          PASS SLVT 28.2% of 87760 cells (RVT 50.3%, LVT 21.4%), limit 35%
   5 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS jpp_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   reset-x-check     PASS rtl unknown_bits 0, synth unknown_bits 0, final unknown_bits 0
   scan-check        PASS final chains 16 flops 13635 flop_errors 0 failed_chains 0
   skew-check        PASS worst skew over registers and macros 52.7 ps (core_clk, func, SS), limit 80 ps; macro clock slew at most 77.8 ps (func, SS), limit 227 ps
   idle-power-check  PASS idle 1.589 mW, load 58.062 mW, ratio 2.7%, limit 15%
   vt-check          PASS SLVT 30.7% of 98399 cells (RVT 49.6%, LVT 19.8%), limit 35%
   frozen-design-check PASS macros 18 unchanged, supply shapes 204363 unchanged on 18 net layers
   6 passed, 0 failed

Under the release bars, sign-off's ``record`` check compared every recorded
figure with ``runs/signoff.csv`` (from ``base_signoff_8`` and
``final_signoff_4``) and passed for both revisions, and nothing was open in
``signoff/pending``. The final revision's ``frozen`` check compared its
layout with the base layout that the same run had made. The hand-off of each
revision passed its five checks (GDS, LEF, Liberty, constraints, timing)
and wrote ``handoff.sha256``. Its standalone constraints gave the sign-off
constraints' slack to 0.000 ps in every mode and corner (43,663 compared
names in the base and 46,756 in the final revision).

The idle-power check's figures equal the power table's standard cells at TT
in the integration notes, and the skew and SLVT figures equal those of the
README. The vt-check counts 87,760 and 98,399 cells, and its SLVT shares
(28.2% and 30.7%) are the README's. The finish stage's own count (87,686
cells, 28.3% in base) leaves out some cells that the check counts.
