Sign-off of the final revision
==============================

Two whole runs of ``signoff run signoff/jpp_slice.toml -D revision=final``,
each with 12 jobs and ``--record``, about 17 minutes each. The final
revision's configuration adds a ``[frozen]`` table that compares its ports,
pin shapes, pin order and outline with the base's routed DEF.

``final_signoff_1`` on ``final_run3``: SIGNOFF FAIL, 28 passed. Only
``frozen`` failed, on 31 scan pins that the scan stitch had moved level with
the final revision's own chain ends (record in ``layout_final.rst``).

``final_signoff_2`` on ``final_run4`` (flow of commit f87b581, RTL frozen at
65d08c6), with the base's ``base_run12`` as the frozen start:

.. code-block:: text

   signoff 1.6d: jpp_slice-final (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  bench        13 of 13 items passed, 84 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  macros       7 of 7 items passed, 110 s
   PASS  crossings    4 of 4 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  mutants      2 of 2 items passed, 265 s
   PASS  frozen       4 of 4 items passed, 270 s
   PASS  parasitics   3 of 3 items passed, 278 s
   PASS  electrical   13 of 13 items passed, 278 s
   PASS  slack        36 of 36 items passed, 289 s
   PASS  corners      11 of 11 items passed, 291 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  gatesim      20 of 20 items passed, 509 s
   PASS  power        3 of 3 items passed, 604 s
   PASS  rtl          7 of 7 items passed, 706 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  exceptions   3 of 3 items passed, 1034 s
   PASS  clocks       13 of 13 items passed, 1034 s
   PASS  constrained  19 of 19 items passed, 1034 s
   PASS  sdc          20 of 20 items passed, 1034 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jpp_slice-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Some items of the report:

.. code-block:: text

   frozen ports, pins, pin_order, outline   0 changes each
   setup/func/SS               0.017357 ns (at least 0), u_request_sequencer.record_time[0]$_DFFE_PP_/QN to u_step_unit.difference_4[25]$_DFF_P_/D
   hold/func/FF                0.007024 ns (at least 0), u_taylor_lane.u_t23.far_small[1]$_DFF_P_/QN to u_taylor_lane.u_t23.far_small[0]$_DFF_P_/SI
   port_skew/func/SS/core_clk  0.039057 ns (at most 0.046875), u_refill_writer.refill_error$_SDFF_PP0_/CLK at 0.4767, mean 0.4377; 0 of 1384 port registers over
   port_skew/func/FF/core_clk  0.033034 ns (at most 0.046875), 0 of 1384 port registers over
   slew/func/TT                35.018 ps (at most 60); 0 of 13635 pins over
   drop/VDD                    0.322 % (at most 3), 2.25 mV at macro_clock_buffer_5
   drop/VSS                    0.40657 % (at most 3), 2.85 mV at macro_clock_buffer_5
   mutants all                 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   lines                       100 % (at least 90), 427 of 427 covered
   branches                    99.502 % (at least 90), 200 of 201 covered; not rtl/jpp_fp_add.sv:227 (cond_then)

Figures: setup slack +17.4 ps, hold slack +7.0 ps, 81,013 cells
synthesized, 14,865 um² of standard cells in the base's die of 53,011 um²,
power 148.3 mW on the workload (macros at 2.0 mW each), wire length
1,089,300 um.

What the run left out or estimated
----------------------------------

* Paths through the SRAM macros and their power rest on the kit's
  typical-only view, so those figures are estimates.
* DRC ran on 111 of the die's 551 windows. 241,422 markers fell in 13 rules
  that stock blocks of the kit break too, which the command does not judge.
  The macros are black boxes in the GDS, taken as their LEF pins.
* One set of RC rules serves the slow and the fast corner.
* The surviving mutant is the same as in the base (the store clock gate's
  enable term stuck at 1). It changes no output, and the project's gating
  bench (``make unit``) catches it.
* The frozen check covers ports, pins and the outline. The macro placement
  and the grid come from the same settings in both revisions; the floorplan
  check holds the macros to them, and no check compares the two grids
  shape for shape.
