Extraction gap at the gated macro clocks
========================================

Each of the 18 record store macros of release 1.1 has its own ``ICGx4``
clock gate beside its clock pin, and the gate drives the pin alone. On
extracted wires the flow gives the 18 macro clock pins 16 ps of hold
uncertainty on top of the constraints' 8 ps (``guard_macro_hold``). In two
trials hold into the macros passed in the flow and failed at sign-off, with
sign-off's slack 11.7 and 15.3 ps below the flow's, and the flow puts this
down to its extraction reading the gated macro clocks about 15 ps earlier at
FF. This record compares the two extractions of the same routed layouts,
``base_run17`` and ``final_run9``, to find which quantity makes the gap. The
flow was not changed.

Method
------

The flow's extraction is the router's, run by the finish stage on the final
database (``9_final.spef``). Sign-off's is OpenROAD's ``extract_parasitics``
on the DEF of the same layout, with the same rules file and the same cut
resistances, and its ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same
file. Both read one extraction at every corner.

Each SPEF was timed in its own OpenROAD session with
``scripts/macro_clock_arrival.tcl``: one corner's Liberty, the routed netlist
``9_final.v``, ``constraints/jpp_slice.func.sdc`` with propagated clocks, and
the SPEF read before and after the constraints as sign-off reads it. The
session follows every macro clock pin back to the clock port and writes the
late and early rising arrival and slew at each pin, then the worst hold path
into the macro. The timer and constraints are not the cause. With the flow's
SPEF the session gives the flow's own figures for the worst macro path
(capture clock 260.55 ps against 260.6 ps in the finish log, data at
327.26 against 327.4 ps), and with sign-off's SPEF it gives sign-off's (10.01 ps of
hold slack on ``wd_in[29]`` of row 5, third 1, against 10.008 ps, and a
worst hold slack of 7.10 ps against 7.104 ps).

``scripts/extraction_gap.py`` then compares the SPEF files as a whole and net
by net (capacitance to ground and coupling, resistance, path resistance and
Elmore delay to each pin), and splices chosen nets of one SPEF into a copy of
the other. The spliced nets carry their coupling capacitance to ground at
their own node, which is what the timer does with it anyway. Splicing
sign-off's 35 clock path nets into sign-off's own file changed no arrival
and no slack. The split variant cuts every resistor over 50 Ω into equal
pieces and shares the far node's capacitance over them.

Cause
-----

The gated nets are not the cause. Each has about 90 Ω and 0.3 fF, with an
Elmore delay of 0.02 ps in both extractions, and sign-off's 18 gated nets
spliced into the flow's SPEF move the macro clocks by 0.0 to +0.9 ps. The
+0.8 to +0.9 ps at three macros (2.0, 5.0 and 5.1) lie almost all in the
gate and come from the timer's model of the gate's load. At row 5, third 1,
sign-off's gated net puts less than a thousandth of the load at the gate
(0.024 fF near against 25.3 fF far), so the timer takes the whole 25.3 fF as
the gate's load. The flow's puts 0.052 fF there, and the timer takes an
effective 23.3 fF.

The whole macro clock difference lies in the 35 nets of the 18 clock paths
(17 tree nets and the 18 gated nets). Spliced from sign-off into the flow's
file they give exactly sign-off's macro clocks, and spliced the other way
exactly the flow's. Two properties of the extractions make it, and they pull
in opposite directions:

- Long wire pieces. Sign-off's extraction writes a straight wire piece as one
  resistor and puts the piece's capacitance on the node where it ends. Its
  base SPEF holds 37,437 resistors over 100 Ω (7.54 of its 38.13 MΩ), up to
  2,465 Ω. The flow's extraction cuts wires into pieces of at most 50 Ω. A
  pin at the far end of a long run therefore sees more delay at sign-off. In
  ``clknet_leaf_9_clk`` a 67 µm M6 run to the gate of row 5, third 1 is one
  797 Ω resistor with 9.27 fF on its far node, and the Elmore delay to that
  gate is 18.5 ps at sign-off against 13.9 ps in the flow, with the same
  path resistance (1,537 and 1,527 Ω).
- Capacitance. Sign-off's extraction finds 7.8% less capacitance over the
  layout (190.3 against 206.3 pF in base, 206.5 against 223.8 pF in final),
  with far less to ground and more coupling. Cells and wires are faster at
  sign-off wherever no long piece intervenes. With sign-off's resistors cut
  at 50 Ω, its macro clocks are 2.9 to 7.5 ps earlier than the flow's, and
  the data into the macros 4 to 11 ps earlier.

At row 5, third 1, the macro that binds hold in base, the branch runs
through long pieces in ``clknet_2_1_0_clk``, ``clknet_3_4__f_clk`` and
``clknet_leaf_9_clk``. The capture clock arrives 6.3 ps later at sign-off,
which is about +12 ps from the long pieces and about -6 ps from the lower
capacitance. Of the 6.3 ps, 3.6 ps is the leaf net's wire delay and 2.1 ps
the gate, whose clock input sees 67 ps of slew against 57 ps. The data
arrives 4.9 ps earlier. Hold slack there is 21.2 ps with the flow's SPEF and
10.0 ps with sign-off's, so the gap is 11.2 ps, inside the 16 ps guard.

Most macros show no late clock at sign-off. At 12 of the 18 the macro clock
is 0.1 to 3.7 ps earlier, and across the 18 the hold gap runs from
-11.2 ps to +3.3 ps in base and from -9.0 to -0.8 ps in final. The gap is
thus the sum of a clock part that follows the long runs of each branch and
a data part from the lower capacitance. It is not a fixed offset of the
gated clocks.

The other causes named beforehand were ruled out. The cut resistances are set
alike (17.2 Ω for V1 to V3, 11.8 Ω for V4 and V5, 8.2 Ω for V6 and V7), and
the flow's file holds its V1 to V3 cuts at 17.11 to 17.20 Ω. Path resistances
to the pins of the 35 clock path nets agree within 3%, sign-off's being the
higher, and total resistance within 1.7%. Both extractions use one rules file
for every corner. No clock net is missing: sign-off's file lacks 28 nets of
the flow's, all of them AXI input ports without a load. Coupling capacitance
is grounded by the timer in both, as the splice check shows.

Figures
-------

Both extractions over the whole layout (``extraction_gap.py totals``):

.. list-table::
   :header-rows: 1

   * - Figure
     - base, flow
     - base, sign-off
     - final, flow
     - final, sign-off
   * - Nets
     - 98,325
     - 98,297
     - 109,745
     - 109,717
   * - Capacitance, total (pF)
     - 206.3
     - 190.3
     - 223.8
     - 206.5
   * - to ground (pF)
     - 129.6
     - 78.4
     - 141.0
     - 83.7
   * - coupling (pF)
     - 76.7
     - 111.9
     - 82.8
     - 122.8
   * - Resistance, total (MΩ)
     - 37.48
     - 38.13
     - 40.45
     - 41.16
   * - Resistors
     - 1,089,217
     - 934,529
     - 1,181,097
     - 1,024,256
   * - Resistors over 100 Ω
     - 0
     - 37,437
     - 0
     - 38,668
   * - Largest resistor (Ω)
     - 50
     - 2,465
     - 50
     - 2,250

Macro clock arrival (late, rising) and worst hold slack into each macro,
``base_run17`` at FF, flow's SPEF against sign-off's, in ps. A macro is
named by its row and third (5.1 is ``u_row[5].u_third[1]``). The gap is
sign-off less flow, split into the tree up to the leaf buffer's output, the
net into the gate, the gate and the gated net.

.. list-table::
   :header-rows: 1

   * - Row.third
     - Clock, flow
     - Clock, sign-off
     - Gap
     - Tree
     - Net into gate
     - Gate
     - Gated net
     - Hold, flow
     - Hold, sign-off
   * - 0.0
     - 242.3
     - 240.3
     - -2.0
     - -2.1
     - +0.2
     - -0.2
     - +0.1
     - 45.6
     - 40.4
   * - 0.1
     - 239.8
     - 236.3
     - -3.5
     - -3.4
     - 0.0
     - -0.2
     - +0.1
     - 40.8
     - 40.1
   * - 0.2
     - 238.3
     - 237.9
     - -0.3
     - -0.5
     - +0.1
     - 0.0
     - +0.1
     - 63.8
     - 63.2
   * - 1.0
     - 236.2
     - 233.7
     - -2.5
     - -2.1
     - -0.1
     - -0.3
     - 0.0
     - 46.5
     - 46.4
   * - 1.1
     - 241.3
     - 237.6
     - -3.7
     - -3.4
     - -0.1
     - -0.2
     - +0.1
     - 26.3
     - 25.5
   * - 1.2
     - 243.0
     - 243.8
     - +0.8
     - +0.6
     - +0.2
     - -0.1
     - +0.1
     - 65.5
     - 59.0
   * - 2.0
     - 229.5
     - 228.8
     - -0.7
     - -1.5
     - +0.1
     - +0.7
     - 0.0
     - 40.8
     - 39.4
   * - 2.1
     - 237.2
     - 238.7
     - +1.5
     - -1.5
     - +2.1
     - +0.9
     - +0.1
     - 28.6
     - 22.2
   * - 2.2
     - 254.7
     - 256.3
     - +1.6
     - +0.6
     - +0.7
     - +0.2
     - +0.1
     - 39.6
     - 34.1
   * - 3.0
     - 242.4
     - 240.4
     - -1.9
     - -2.1
     - +0.2
     - -0.1
     - +0.1
     - 45.4
     - 42.5
   * - 3.1
     - 233.5
     - 230.4
     - -3.1
     - -3.2
     - +0.1
     - -0.1
     - +0.1
     - 49.9
     - 47.2
   * - 3.2
     - 240.8
     - 240.7
     - -0.1
     - -0.5
     - +0.2
     - +0.1
     - +0.1
     - 69.7
     - 63.4
   * - 4.0
     - 235.9
     - 233.4
     - -2.5
     - -2.1
     - -0.1
     - -0.3
     - +0.1
     - 45.8
     - 49.1
   * - 4.1
     - 241.9
     - 238.3
     - -3.7
     - -3.4
     - -0.2
     - -0.2
     - +0.1
     - 33.8
     - 32.5
   * - 4.2
     - 245.7
     - 246.8
     - +1.1
     - -0.5
     - +1.2
     - +0.4
     - +0.1
     - 65.7
     - 58.9
   * - 5.0
     - 229.1
     - 228.2
     - -0.9
     - -1.5
     - 0.0
     - +0.5
     - +0.1
     - 23.3
     - 19.2
   * - 5.1
     - 260.5
     - 266.9
     - +6.3
     - +0.6
     - +3.6
     - +2.1
     - +0.1
     - 21.2
     - 10.0
   * - 5.2
     - 255.6
     - 257.3
     - +1.6
     - +0.6
     - +0.7
     - +0.3
     - +0.1
     - 36.1
     - 29.9

The hold figures are without the 16 ps guard, which the sessions do not
add. At 1.0 and 4.0 the worst hold path starts at a different register in
the two sessions.

Spliced and split SPEF files, ``base_run17`` at FF (ps). Each row is timed
against the flow's SPEF.

.. list-table::
   :header-rows: 1

   * - SPEF timed
     - Macro clock gap, 18 macros
     - Gap at 5.1
     - Hold at 5.1
   * - flow's
     - 0
     - 0
     - 21.2
   * - sign-off's
     - -3.7 to +6.3
     - +6.3
     - 10.0
   * - flow's with sign-off's 18 gated nets
     - 0.0 to +0.9
     - +0.9
     - 20.2
   * - flow's with sign-off's 6 nets into the gates
     - -1.0 to +4.6
     - +4.6
     - 16.6
   * - flow's with sign-off's 35 clock path nets
     - -3.7 to +6.3
     - +6.3
     - 14.3
   * - sign-off's with the flow's 35 clock path nets
     - 0
     - 0
     - 16.8
   * - sign-off's, clock path resistors cut at 50 Ω
     - -7.5 to -2.9
     - -5.7
     - 17.4
   * - sign-off's, every resistor cut at 50 Ω
     - -7.5 to -2.9
     - -5.7
     - 18.3

Nets of the clock path of row 5, third 1, wire alone (no pin capacitance):

.. list-table::
   :header-rows: 1

   * - Net, to pin
     - C flow (fF)
     - C sign-off (fF)
     - R flow (Ω)
     - R sign-off (Ω)
     - Elmore flow (ps)
     - Elmore sign-off (ps)
     - Elmore sign-off cut (ps)
   * - ``clknet_2_1_0_clk``, to ``clkbuf_3_4__f_clk/A``
     - 12.93
     - 11.56
     - 1,189
     - 1,196
     - 7.07
     - 8.06
     - 5.32
   * - ``clknet_3_4__f_clk``, to ``clkbuf_leaf_9_clk/A``
     - 15.94
     - 15.78
     - 1,392
     - 1,401
     - 10.22
     - 11.20
     - 9.95
   * - ``clknet_leaf_9_clk``, to the gate's ``CLK``
     - 21.65
     - 22.60
     - 1,527
     - 1,537
     - 13.94
     - 18.54
     - 14.88
   * - ``_017227_``, gated, to the macro's ``clk``
     - 0.36
     - 0.32
     - 100
     - 102
     - 0.03
     - 0.03
     - 0.03

C is the net's total and R the path resistance to the pin. The 18 gated nets
average 0.316 fF and 89.7 Ω in the flow's file (no coupling) and 0.291 fF
(0.085 fF coupling) and 91.9 Ω in sign-off's.

Other corners and the final revision (sign-off less flow, ps):

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Macro clock gap
     - Mean
     - Hold gap into the macros
   * - ``base_run17``, FF
     - -3.7 to +6.3
     - -0.7
     - -11.2 to +3.3
   * - ``base_run17``, SS
     - -9.7 to +3.5
     - -4.9
     - -15.2 to +2.5
   * - ``final_run9``, FF
     - -3.2 to +3.1
     - -1.7
     - -9.0 to -0.8
   * - ``final_run9``, SS
     - -6.8 to +0.1
     - -5.0
     - -13.7 to -5.0

In ``final_run9`` the latest macro clock at sign-off is row 2, third 2
(+3.1 ps at FF), again at the end of a long leaf net: 4.8 ps more wire delay
into its gate, and an Elmore delay of 14.5 ps against 8.6 ps in
``clknet_leaf_5_clk``. Its worst macro hold slack is 17.7 ps at sign-off
(row 5, third 0) against 22.9 ps with the flow's SPEF. SS is shown for the
arrivals only, since sign-off judges hold at FF.

From the reports
----------------

Sign-off's extraction log (``build/signoff/base/parasitics/SS.log``):

.. code-block:: text

   [INFO RCX-0436] RC segment generation jpp_slice (max_merge_res 50.0) ...
   [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
   [INFO RCX-0045] Extract 98386 nets, 1032826 rsegs, 1032826 caps, 1631802 ccs

The 67 µm M6 run of ``clknet_leaf_9_clk`` to the gate of row 5, third 1, in
sign-off's SPEF (node, resistor to the next node, capacitance on that node)
and in the flow's, where the same run is 16 pieces of about 49.8 Ω with
0.59 fF each:

.. code-block:: text

   sign-off   clknet_leaf_9_clk:94  -> :96    797.2 ohm   C(:96) = 9.271 fF
   flow       clknet_leaf_9_clk:41  -> :44     49.8 ohm   C(:44) = 0.587 fF   (and 15 more alike)

The timer's load model of that gate (``report_dcalc``, FF, late, rising):

.. code-block:: text

   flow      Pi model C2=0.052 Rpi=0.099 C1=25.307, Ceff=23.274   input_net_transition = 56.970   Delay = 38.656
   sign-off  Pi model C2=0.024 Rpi=0.101 C1=25.300, Ceff=25.300   input_net_transition = 66.953   Delay = 41.124

``extraction_gap.py table`` on the two base sessions at FF:

.. code-block:: text

   macro  clock 1st     2nd    gap    tree   leaf   gate  gated  hold 1st     2nd    gap    data   req.
   5.1        260.5   266.9   +6.3    +0.6   +3.6   +2.1   +0.1      21.2    10.0  -11.2    -4.9   +6.3
   macro clock gap -3.7 to +6.3 ps, mean -0.7 ps; hold gap -11.2 to +3.3 ps

Runs and files
--------------

Layouts ``base_run17`` and ``final_run9`` with their sign-off runs
``base_signoff_8`` and ``final_signoff_4``. Files read:

- ``build/base/layout/9_final.spef``, ``9_final.v``, ``9_final.def``,
  ``9_final.log``, and the same of ``build/final/layout``
- ``build/signoff/base/parasitics/FF.spef``, ``SS.spef``, ``TT.spef``,
  ``SS.tcl``, ``SS.log``, and the same of ``build/signoff/final``
- ``build/signoff/base/layout/export.tcl``,
  ``build/signoff/base/timing/func/FF/sta.tcl``, ``sta.tsv``, ``hold.rpt``,
  ``build/signoff/final/timing/func/FF/sta.tsv``
- ``constraints/jpp_slice.func.sdc``, ``flow/setup.tcl``, ``flow/finish.tcl``,
  ``flow/settings.tcl``, ``scripts/extract_parasitics.tcl``, the platform's
  ``setRC.tcl`` and ``rcx_patterns.rules``

The base figures at FF come from these commands, run from the project's
root (the SS sessions take ``CHECK_CORNER=SS``, the final ones the
``build/final`` and ``build/signoff/final`` files):

.. code-block:: sh

   export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 CHECK_CORNER=FF \
     CHECK_SDC=constraints/jpp_slice.func.sdc CHECK_NETLIST=build/base/layout/9_final.v
   CHECK_SPEF=build/base/layout/9_final.spef CHECK_REPORT=flow.tsv \
     openroad -threads 2 -no_splash -exit scripts/macro_clock_arrival.tcl
   CHECK_SPEF=build/signoff/base/parasitics/FF.spef CHECK_REPORT=signoff.tsv \
     openroad -threads 2 -no_splash -exit scripts/macro_clock_arrival.tcl
   python3 scripts/extraction_gap.py table flow.tsv signoff.tsv
   python3 scripts/extraction_gap.py totals build/base/layout/9_final.spef build/signoff/base/parasitics/FF.spef
   python3 scripts/extraction_gap.py clock-nets flow.tsv > clock_nets.txt
   python3 scripts/extraction_gap.py nets build/base/layout/9_final.spef build/signoff/base/parasitics/FF.spef \
     --label flow --label signoff --net-file clock_nets.txt
   python3 scripts/extraction_gap.py splice build/base/layout/9_final.spef build/signoff/base/parasitics/FF.spef \
     --net-file clock_nets.txt --output flow_with_signoff_clock.spef
   python3 scripts/extraction_gap.py splice build/signoff/base/parasitics/FF.spef build/signoff/base/parasitics/FF.spef \
     --split-ohms 50 --output signoff_cut.spef

The spliced files are timed with ``macro_clock_arrival.tcl`` in the same
way (``clock-nets --part gated`` and ``--part leaf`` give the smaller
lists). Each session takes about three minutes on two threads.

Not checked
-----------

- Why the two extractors differ in capacitance with the same rules file was
  not traced into the extractors. The figures show the difference, not its
  source.
- Which extraction is nearer the silicon was not judged. Cutting sign-off's
  long pieces is a model of the flow's segmentation, not a field solution.
- The splice and split experiments were run on ``base_run17`` at FF only. The
  final revision and SS have the direct comparison alone.
- The sessions read the kit's Liberty. Sign-off reads its own copies of the
  sequential libraries, which differ only in the ``when`` condition of the
  gates' falling clock arc. The sessions still reproduce sign-off's slacks.
- The trials' 11.7 and 15.3 ps were not measured again. The layouts of
  trials 1 to 4 were deleted, and trial5 was not opened.
- The Elmore figures leave out pin capacitance, which the SPEF files do not
  hold. The timer's wire delays in the tables include it.
