Sign-off of the base revision, third layout
===========================================

Four whole runs on the layouts of the port skew work (record in
``layout_skew_base.rst``), each with 12 jobs and ``--record``, each about
15 minutes.

``base_signoff_3`` on ``base_run9``: SIGNOFF FAIL, 26 passed. Port skew met
at every corner (41.1 ps at SS against 46.9), so the three pending rows for
it failed as stale. Hold missed by 1.3 ps at FF into one macro write-data
pin, which the flow had at +8.7 ps because its extraction left out the via
resistance.

``base_signoff_4`` on ``base_run11``: SIGNOFF FAIL, 27 passed. Only the
stale pending rows failed. They had been taken out of ``signoff/pending``
after the run started, and sign-off reads the list when it starts.

``base_signoff_5`` on ``base_run11`` (flow of commit 4484206), with
``signoff/pending`` empty: SIGNOFF PASS, 28 passed, setup +15.0 ps, hold
+6.2 ps.

The final revision's sign-off then showed that the scan pins had moved
between the floorplan and the routed layout, so the pins were frozen again
from the routed base and the base laid out once more with them
(``base_run12``, flow of commit f87b581). ``base_signoff_6`` on it:

.. code-block:: text

   signoff 1.6d: jpp_slice-base (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  bench        13 of 13 items passed, 76 s
   PASS  macros       7 of 7 items passed, 77 s
   PASS  crossings    4 of 4 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  electrical   13 of 13 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 256 s
   PASS  slack        36 of 36 items passed, 259 s
   PASS  corners      11 of 11 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  power        3 of 3 items passed, 474 s
   PASS  gatesim      20 of 20 items passed, 609 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 718 s
   PASS  routing      6 of 6 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  drc          3 of 3 items passed, 782 s
   PASS  exceptions   3 of 3 items passed, 1028 s
   PASS  clocks       13 of 13 items passed, 1029 s
   PASS  constrained  19 of 19 items passed, 1029 s
   PASS  sdc          20 of 20 items passed, 1030 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jpp_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some items of the report:

.. code-block:: text

   setup/func/SS               0.012313 ns (at least 0), u_step_unit.u_fourth.product[2]$_DFFE_PP_/QN to u_taylor_lane.u_t4.full[39]$_DFF_P_/D
   hold/func/FF                0.007281 ns (at least 0), u_taylor_lane.dimension_13[79]$_DFF_P_/QN to u_taylor_lane.position_at[15][53]$_DFF_P_/SI
   port_skew/func/SS/core_clk  0.027108 ns (at most 0.046875), u_request_sequencer.record_time[0]$_DFFE_PP_/CLK at 0.4489, mean 0.4218; 0 of 1290 port registers over
   port_skew/func/FF/core_clk  0.020419 ns (at most 0.046875), 0 of 1290 port registers over
   slew/func/TT                43.169 ps (at most 60), u_record_store.record[195]$_DFF_P_/CLK; 0 of 12604 pins over
   drop/VDD                    0.32986 % (at most 3), 2.31 mV at macro_clock_buffer_16
   drop/VSS                    0.24714 % (at most 3), 1.73 mV at macro_clock_buffer_12
   mutants all                 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   lines                       100 % (at least 90), 409 of 409 covered
   branches                    99.482 % (at least 90), 192 of 193 covered; not rtl/jpp_fp_add.sv:227 (cond_then)

Figures: setup slack +12.3 ps, hold slack +7.3 ps, 72,982 cells
synthesized, 12,948 um² of standard cells, die 53,011 um², power 142.3 mW on
the workload (macros at 2.0 mW each), wire length 989,980 um. The own checks
on ``base_run12`` all passed: register skew 46.7 ps (worst at FF; 43.5 ps at
SS), idle power 3.6% of load, SLVT 26.5%, no unknown control output after
reset, and 16 chains shifting 12,604 flops.

What the run left out or estimated
----------------------------------

* Paths through the SRAM macros and their power rest on the kit's
  typical-only view, so those figures are estimates.
* DRC ran on 111 of the die's 551 windows. 231,136 markers fell in 13 rules
  that stock blocks of the kit break too, which the command does not judge.
  The macros are black boxes in the GDS, taken as their LEF pins.
* One set of RC rules serves the slow and the fast corner.
* The mutant that survives (the store clock gate's enable term stuck at 1)
  changes no output. The command's benches can't see it, and the project's
  gating bench (``make unit``) catches it.
* The drop is static, with ideal supplies on the 17 M9 pin shapes of each
  rail.
