Sign-off of the base revision, first whole run
==============================================

The whole sign-off ran once on the layout of ``base_run8`` (RTL of commit
65d08c6, flow as described in the closure record of the base revision), with
8 jobs, and took 21 minutes. The verdict was a fail on three checks, two of
which are not layout faults.

.. code-block:: text

   SIGNOFF FAIL jpp_slice-base (not signed off): 26 passed; failed: structure, clocks, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. figure:: images/base_final.png
   :width: 100%

   The routed layout. The macro columns stand over the band, with the
   channels between them.

.. figure:: images/base_final_density.png
   :width: 100%

   Placement density of the final layout.

Checks that passed
------------------

Timing met in both modes at every corner, with the figures below. The
``slack``, ``electrical``, ``power``, ``ir``, ``routing``, ``drc`` and ``lvs``
checks passed, as did the logic and function checks.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 328 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  power        3 of 3 items passed, 607 s
   PASS  ir           2 of 2 items passed, 774 s
   PASS  gatesim      20 of 20 items passed, 839 s
   PASS  routing      6 of 6 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1214 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow's finish stage
   * - setup slack, functional mode at SS
     - +19.0 ps
     - +12.0 ps
   * - hold slack, functional mode at FF
     - +5.2 ps
     - +6.3 ps
   * - power, workload window at TT
     - 140.9 mW (macros 90.4 mW)
     - 87 mW (macros 36 mW)
   * - IR drop
     - 0.27% (1.9 mV)
     - 0.29% (2.0 mV)
   * - worst port register off the mean, SS
     - 62.9 ps
     - 63.1 ps
   * - clock latency, skew, clock-pin slew at TT
     - 407 ps, 84 ps, 33.5 ps
     -
   * - standard cell area
     - 12,997 um²
     - 13,131 um² (design area less the macros)

The finish stage's own port skew report gave the same counts as sign-off
(44, 30 and 8 registers over at SS, TT and FF), so that figure can now be
followed in the flow.

Failing items
-------------

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 62 s
           fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0],
           axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wdata[10] and 23 more
   FAIL  clocks       10 of 13 items passed, 1137 s
           fail port_skew/func/SS/core_clk: 0.062921 ns (at most 0.046875),
           u_record_store.u_row[4].u_third[2].address[2]$_DFF_P_/CLK at 0.4698, mean 0.4069; 44 of 1290 port registers over
           fail port_skew/func/TT/core_clk: 0.055087 ns (at most 0.046875), ... 30 of 1290 port registers over
           fail port_skew/func/FF/core_clk: 0.048619 ns (at most 0.046875), ... 8 of 1290 port registers over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for jpp_slice-base: run once with --record, and commit it

Each has a row in the sign-off pending list.

* The 28 unread inputs are bits that the RTL never reads: the low address
  bits of word accesses, ``axi_wdata[31:10]`` and ``axi_wstrb[3:2]``. They are
  already unread in the synthesized netlist, so the fix is an ``[[allow]]``
  entry with its reason in the sign-off configuration, or RTL that reads
  them.
* The port skew misses are the record store's address registers beside the
  far macros. Their paths from ``req_first`` and ``req_last`` cross 14 levels
  of logic after a 375 ps budget, and repair meets setup there by clocking
  them late. A tree built for 30 ps of skew made it worse. A register on the
  ``req_*`` ports ahead of the address logic, or a looser budget for these
  ports, would let the tree keep them at the mean.
* The ``record`` check has nothing to compare with until a run is made with
  ``--record`` and its row committed.

Notes and what was not checked
------------------------------

* The DRC deck ran on 111 of the die's 551 windows, drawn by seed. It left
  232,472 markers in 13 rules that stock blocks also break, which are not
  judged.
* The ``rtl`` check is not a full proof. 923 of 43,138 compare points (in
  ``u_step_unit.u_cube``) rest on 20,000 random cycles.
* One mutant survived the benches, ``~gate_enable[GATE_STORE]`` stuck at 1 in
  the store gate's enable, which the mutant check still passed at its bar.
* The fakeram macro has no GDS, so DRC and LVS took it as its LEF pins.
* Power and IR drop use the macros' Liberty power (3.0 mW each) plus
  2.0 mW, where the flow counts 2.0 mW in all, and activity without cell
  delays, so glitches are left out. The drop is set by the cells in the band
  in both.
