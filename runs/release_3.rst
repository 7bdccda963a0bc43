Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 LAYOUT_THREADS=8`` on a
fresh clone of commit f166069, with an empty ``build/`` and ``HOME`` (run
``release_3``). It synthesized and laid out both revisions, wrote and checked
their hand-off views, ran the whole sign-off under the release bars and then
the own checks. Both routed DEF files are identical to those of
``base_run16`` and ``final_run8`` (sha256 ``190a0d01...`` and
``ad184b7a...``).

The base revision's sign-off did not start in that run. A sign-off left
running from an earlier start of the release, on a clone that had been
deleted and cloned again in the same place, had written its report into
``build/signoff/base``, and sign-off refuses a folder holding files that it
did not write. We moved that folder aside and ran the same command,
``signoff run signoff/jpp_slice.toml -D revision=base --release -j 12 --out
build/signoff/base``, in the clone, on the layout that the run had made.

.. code-block:: text

   SIGNOFF PASS jpp_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   reset-x-check     PASS rtl unknown_bits 0, synth unknown_bits 0, final unknown_bits 0
   scan-check        PASS final chains 16 flops 12604 flop_errors 0 failed_chains 0
   skew-check        PASS worst skew over registers and macros 62.6 ps (core_clk, func, SS), limit 80 ps
   idle-power-check  PASS idle 1.906 mW, load 53.388 mW, ratio 3.6%, limit 15%
   vt-check          PASS SLVT 24.7% of 95767 cells (RVT 52.8%, LVT 22.5%), limit 35%
   5 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS jpp_slice-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   reset-x-check     PASS rtl unknown_bits 0, synth unknown_bits 0, final unknown_bits 0
   scan-check        PASS final chains 16 flops 13635 flop_errors 0 failed_chains 0
   skew-check        PASS worst skew over registers and macros 69.1 ps (core_clk, func, SS), limit 80 ps
   idle-power-check  PASS idle 1.887 mW, load 58.731 mW, ratio 3.2%, limit 15%
   vt-check          PASS SLVT 29.1% of 103476 cells (RVT 53.3%, LVT 17.6%), limit 35%
   frozen-design-check PASS macros 18 unchanged, supply shapes 204363 unchanged on 18 net layers
   6 passed, 0 failed

The whole run took 60 minutes, and the base revision's sign-off another 20
beside it. The final revision's ``frozen`` check compared its layout with
the base layout that the same run had made.

Under the release bars, sign-off's ``record`` check compared every recorded
figure with ``runs/signoff.csv`` (from ``base_signoff_7`` and
``final_signoff_3``) and passed for both revisions. The hand-off of each
revision passed all five of its checks and wrote ``handoff.sha256``; its
standalone constraints gave the sign-off constraints' slack to 0.000 ps in
every mode and corner (43,609 compared names in the base and 46,702 in the
final revision). ``make power-table`` in the same clone gave the figures of
the power table in the integration notes.

Figures of the README's target table
------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - README, base
     - ``release_3``, base
     - README, final
     - ``release_3``, final
   * - setup slack at SS
     - +15.0 ps
     - +15.0 ps
     - +12.1 ps
     - +12.1 ps
   * - hold slack at FF
     - +7.3 ps
     - +7.3 ps
     - +7.5 ps
     - +7.5 ps
   * - shift mode timing
     - met
     - met (``slack``)
     - met
     - met (``slack``)
   * - request to first record
     - 26 cycles
     - 26 cycles
     - 26 cycles
     - 26 cycles
   * - records per cycle
     - 3.0
     - 3
     - 3.0
     - 3
   * - bit-exact records
     - every record
     - ``bench`` 13 of 13, ``gatesim`` 20 of 20
     - every record
     - ``bench`` 13 of 13, ``gatesim`` 20 of 20
   * - idle against full load
     - 3.6%
     - 3.6% (1.906 of 53.388 mW)
     - 3.2%
     - 3.2% (1.887 of 58.731 mW)
   * - power for the budget (TT)
     - 143.8 and 91.9 mW
     - 143.81 and 91.87 mW
     - 149.2 and 91.9 mW
     - 149.22 and 91.86 mW
   * - skew over registers and macros
     - 62.6 ps
     - 62.6 ps
     - 69.1 ps
     - 69.1 ps
   * - port skew at SS
     - 19.2 ps
     - 19.2 ps
     - 29.4 ps
     - 29.4 ps
   * - SLVT share
     - 24.7%
     - 24.7%
     - 29.1%
     - 29.1%
   * - IR drop
     - 0.28%
     - 0.28%
     - 0.27%
     - 0.27%
   * - routing, DRC, LVS, equivalence, gate simulation
     - pass
     - pass
     - pass
     - pass
   * - lines and branches covered
     - 100% and 99.5%
     - 100% and 99.5%
     - 100% and 99.5%
     - 100% and 99.5%
   * - mutants caught
     - 29 of 30
     - 96.7%
     - 29 of 30
     - 96.7%
   * - die area
     - 53,011 um²
     - 53,011 um² (``goals``)
     - 53,011 um²
     - 53,011 um² (``goals``)
   * - frozen design
     - (none)
     - (none)
     - unchanged
     - ``frozen`` 8 of 8, ``frozen-design-check`` PASS
   * - cells after synthesis
     - 72,982
     - 72,982
     - 81,013
     - 81,013

The rows for the macro read path, the starting utilization and the resident
entries were not measured again by this run; they come from the placement
stage's log and the RTL, which the run rebuilt unchanged.

Not checked
-----------

* DRC ran on 111 of the die's 551 windows, as in every sign-off run, and
  leaves the stock blocks' rules unjudged.
* The run used ``HANDOFF_JOBS`` = 6, the default, so the hand-off's timing
  sessions ran side by side; their results do not depend on it.
