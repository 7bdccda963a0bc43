Layout trial of the base revision
=================================

The layout stages were first run end to end on a netlist synthesized from the
RTL as it stood while its last units were still being written. Synthesis used
the project's own synthesis script and the flow constraints. The netlist had
82,144 cells, 13,573 flops and 39,103 um² of area with the macros, and
synthesis already estimated the clock to be missed by 211 ps (the lane's
position step). The figures below belong to that netlist, not to a frozen
design, and will move with the RTL.

Floorplan
---------

The floorplan stage derives the outline from the netlist.

.. code-block:: text

   floorplan: cells 12779.4 um2, macros 28009.8 um2
   floorplan: core for 50%: 53568.5 um2
   floorplan: die 288.576 x 192.240 um (1.5011:1), core 284.256 x 187.920 um at (2.16, 2.16)
   floorplan: starting utilization 50.30% = 12779.4 / (53417.4 - 28009.8)

The channels came out at 23.13 um (x), 38.53 um (centre) and 23.10 um (z), and
the band at 46.56 um. The plan's 12, 20, 12 and 24 um were for about half the
cell area. The floorplan check passed on the placed DEF and on the routed
one. On a copy of the placed DEF with one macro turned from MY to R0 and
another moved up by 2 um it failed as it should:

.. code-block:: text

   FAIL  macro row 1 third 1: column 2 height 1 at (91.786, 96.000) N = R0 (plan MY, y 96.000, on the 1 nm grid)
   FAIL  macro row 4 third 2: column 5 height 1 at (253.166, 98.000) N = R0 (plan R0, y 96.000, on the 1 nm grid)
   floorplan check: 2 failed

Setup after placement and SLVT
------------------------------

With RVT and LVT alone, repair after detailed placement left setup at
-109.7 ps, on lane adder trees of about 30 levels (for example
``u_taylor_lane.u_t45.far_subtract`` to ``u_taylor_lane.u_t45.sum[43]``).
Wires were a small part of these paths, so the placement stage now frees SLVT
when setup still fails after the first repair, and repairs again. Later stages
keep SLVT free.

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
     - SLVT share
   * - RVT and LVT
     - -109.7 ps
     - -60,305 ps
     - -10.2 ps
     - 0%
   * - SLVT freed
     - -18.1 to +25.6 ps over four runs
     - 0 to -289 ps
     - -10 ps
     - 14.7 to 17.3%

Stacked macros
--------------

With the three macros of a column abutted, detailed routing ended with 22
violations (16 metal spacing, 4 shorts, 2 end of line), all on M4 at the two
joints of each column. Each was at ``rd_out[0]`` of the upper macro, 0.048 um
above the joint, where the access wire meets the lower macro's top supply
stripe and its clock and enable pins.

.. code-block:: text

   srcs: net:_013830_ inst:u_record_store.u_row\[0\].u_third\[0\].u_macro.u_ram
   bbox = (35.3650, 96.4800) - (35.4100, 96.5280) on Layer M4

The macros of a column now stand 0.48 um apart (ten M4 tracks), which makes a
column 141.36 um tall. The next route had no violation.

Power grid
----------

The first grid (M5 straps 0.12 um every 5.4 um, M6 0.288 um every 5.4 um,
short M7 straps every 10.8 um under M8 straps every 21.6 um, M9 1.6 um every
21.6 um) dropped 14.3% at SS, with the macros at 2.0 mW each and vectorless
activity (309 mW in all). The variants were analysed on the placed design
with the same powers.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - first grid
     - 14.3%
     -
   * - M7 over the full height
     - 8.7%
     -
   * - M5 every 2.7 um
     - 7.9%
     -
   * - M5 0.216 um every 2.16 um, M6 0.576 um, M7 every 5.4 um, M8 every 16.2 um, M9 3.2 um
     - 2.5%
     - 3.4%
   * - as above, with M7 every 2.7 um and M9 every 16.2 um (adopted)
     - 2.4%
     - 2.6%

On the routed design the adopted grid gave 1.9 to 2.1% on VDD and 2.1 to 2.2%
on VSS. The finish stage stopped once on the grid before (VSS 3.08%), which is
how its limit check was seen to fail. The M5 straps now take about a quarter
of the M5 tracks, and global routing still found free tracks at every gcell
edge over its adjusted capacity.

Clock tree and timing behind it
-------------------------------

The tree reached the 13,573 sinks at 411 to 450 ps with 14 to 27 ps of skew
among the registers. The worst setup paths after the tree are not wire
problems of the layout:

* The refill clock gate's enable comes from the ``req_*`` ports through the
  sequencer's grant logic. Its budget counts from the mean register arrival
  (about 470 ps), while the gate stands at the root with its clock at 122 ps,
  so the gating check loses the whole tree latency (-322 ps on one run).
* The macro write data is one 256-bit register on the gated refill clock that
  fans out to all 18 macros across the slice (-251 ps at
  ``u_record_store.u_row[0].u_third[2].u_macro.u_ram/wd_in[65]``). Copies of
  it at the top of each channel would cut these wires.

The macros' clock pins were first hung straight on the nearest register leaf.
Leaves up to 121 um from a macro gave it up to 1,011 ps of latency after
repair, against 377 ps at the capture flops. Each macro now has a buffer of
its own beside its clock pin, driven from the net above its leaf. The
ungated leaves lie mostly in the band, so the macros of thirds 1 and 2 still
reach theirs over 50 to 150 um of clock wire.

Hold into the macros met on global routes (+2.8 ps) and missed by 83 ps on
extracted wires. The route stage now also repairs on extracted parasitics
after detailed routing, and the miss fell to 37 ps, on ``wd_in`` pins of the
third 0 macros.

Summary of the run with the adopted settings
--------------------------------------------

The last run went from the netlist to the final database in about eight
minutes on 8 threads, and gave the same placement figures as the run before
it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Utilization of the free core
   * - global placement
     - -47.9 ps
     - -5,017 ps
     - -9.9 ps
     -
     -
     -
   * - detailed placement
     - +10.2 ps
     - 0
     - -10.0 ps
     -
     -
     - 52.2%
   * - clock tree, repaired
     - -199.6 ps
     - -8,874 ps
     - +3.3 ps
     -
     -
     -
   * - global route, repaired
     - -214.8 ps
     - -215 ps
     - +6.2 ps
     - none beyond free tracks
     -
     -
   * - final, extracted
     - -10.5 ps
     - -10.5 ps
     - -37.2 ps
     -
     - 0
     - 55.8%

The first global placement is timing-driven, and its slack moved between -103
and -320 ps from one version of the scripts to the next. The region densities
after detailed placement were 43% (x), 55% (centre), 43% (z) and 56% (band),
and the centre stood at 62% in the final layout, most of the rise being hold
buffers. The one setup miss left at the end is the refill gate's enable above.
The scan enable net reaches its 13,579 SE pins (flops and gates) through 852
buffers, inverters and hold delay cells, at a fanout of 64 at most.

What failed or was not checked
------------------------------

* Setup misses by 10.5 ps at the refill gate and hold by 37 ps at the macro
  write data pins, on the flow's own extraction. The repair on extracted
  wires saw hold met (+7 ps) with its own quicker extraction, so the two
  extractions disagree by about 44 ps there.
* One run, with an earlier version of the macro clock buffers, ended detailed
  routing with one short at the centre channel's west edge (M4, beside a
  macro pin), and extraction then refused the layout. The router may not
  close that spot every time.
* The drop was analysed with vectorless activity. The workload's activity,
  which sign-off uses, was not available.
* The fakeram macro has no GDS in the platform, so the merged GDS holds its
  LEF abstract (pins and outline) only.
* The ECO stage ran once, with a script that changes nothing, and routed
  again without a violation. No real change has been tried through it.
* No sign-off command was run on these layouts, and the shift-mode timing of
  the chains was not simulated.
