Sign-off of the base revision, second whole run
===============================================

The same layout as the first whole run (``base_run8``), judged again after
the unread AXI inputs were listed with their reason in the configuration.
The run was made with ``--record``, which wrote ``runs/signoff.csv``. It
took 21 minutes with 12 jobs.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  bench        13 of 13 items passed, 70 s
   PASS  macros       7 of 7 items passed, 83 s
   PASS  crossings    4 of 4 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 277 s
   PASS  electrical   13 of 13 items passed, 278 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  corners      11 of 11 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  power        3 of 3 items passed, 581 s
   PASS  gatesim      20 of 20 items passed, 616 s
   PASS  rtl          7 of 7 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  routing      6 of 6 items passed, 788 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  drc          3 of 3 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 1100 s
   OPEN  clocks       10 of 13 items passed, 1100 s
   PASS  constrained  19 of 19 items passed, 1100 s
   PASS  sdc          20 of 20 items passed, 1102 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN jpp_slice-base (not signed off): 27 passed; open: clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open check is the port skew of the record store's per-macro
control registers, listed in ``signoff/pending``:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.062921 ns (at most 0.046875),
     u_record_store.u_row[4].u_third[2].address[2]$_DFF_P_/CLK at 0.4698, mean 0.4069;
     44 of 1290 port registers over
   fail port_skew/func/TT/core_clk: 0.055087 ns, 30 of 1290 over
   fail port_skew/func/FF/core_clk: 0.048619 ns, 8 of 1290 over

Figures of the run: setup slack +19.0 ps, hold slack +5.2 ps, 72,982 cells
synthesized, 12,997 um² of placed standard cells, die 53,011 um², power
140.95 mW on the workload window at TT, wire length 987,850 um. The
structure check passes with the allowance; nothing else changed from the
first run. The record check is not applicable in a run that writes the
record.
