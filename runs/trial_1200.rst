Trial of the 1200 MHz grade
===========================

Release 2.1 adds a speed grade at 1200 MHz: a core clock of 833.3 ps, a
control clock of 1666.7 ps, the same uncertainties (28 ps setup, 8 ps hold),
derates (5%, 10% on the macro) and corners, and each port delay at the same
share of its clock's period as at 1066.7 MHz. The specification's table of
grades gives the figures (refill 373.4 ps, requests, resets and scan
333.4 ps, predicted record 417.8 ps, AXI 835.6 ps). This trial shows how far
the 2.0 RTL and flow are from that grade, before any change for speed.

Run ``trial_1200_1``: ``make trial-1200`` (flow of commit f158f8d) on the
base revision of the 2.0 RTL, with the constraints of that commit's
``constraints/trial_1200``, whose port delays were rounded to 373, 333, 418
and 836 ps. It synthesized the RTL at those constraints and took it through
the layout stages of release 2.0, with the scan swap and stitch, the clock
gates, the spare islands, the derates and the uncertainty in. It stopped at
the finish stage, whose SLVT share came to 37.7% against the limit of 35%.
The database is kept in ``build/trial_1200_1/base``.

The trial was reported again on the same database with the graded
constraints of release 2.1, which read the grade from ``JPP_GRADE`` and give
the exact port delays: the endpoint report with the enable and test enable
of all 24 clock gates (``make trial-report GRADE=1200``, at each stage), and
sign-off's own timing group at the 1200 MHz limits on the routed layout
(``make trial-timing``, run ``trial_timing_1``, folder
``build/signoff/trial_1200_1``). The gate enable paths and the failing
groups' clocks were read on sign-off's extraction at SS (``make gate-paths``
and ``make group-skew``).

Slack at SS on the flow's extraction
------------------------------------

The endpoints are the register data pins, the macro inputs, the outputs and
the enable (``ENA``) and test enable (``SE``) of each clock gate. The scan
inputs of the flops, which are timed in shift against the 10 ns scan clock,
are left out. The spare stage is the placed design before repair, the
placement stage is after placement repair (both on the placer's wire
estimates and ideal clocks), and the route stage is after the tree, hold
repair, routing and repair on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Below 0 ps
     - Below -50 ps
     - Worst ps
     - Worst gate pin ps
   * - ``5_spare`` (placed, before repair)
     - 22,589
     - 1,731
     - 1,457
     - -311.9
     - +151.3
   * - ``6_place`` (placement repair)
     - 22,589
     - 0
     - 0
     - 0.0
     - +214.2
   * - ``8_route`` (routed, extracted)
     - 22,589
     - 622
     - 0
     - -40.5
     - -26.1

A further 233 endpoints are driven by constants and untimed: the 96
predicted jerk outputs that base drives low, the AXI response outputs and
133 register inputs. The first report skipped them without a count.

The 48 gate pins add one failing endpoint on the routed layout, the refill
gate's enable at -26.1 ps. With ideal clocks every gate pin keeps at least
+151 ps, so the miss comes with the tree. The refill gate sits near the
clock root, so its clock pin is reached 178 ps after the clock source
while the refill inputs' budget counts from the mean register arrival of
433 ps. The gate loses the difference of 255 ps, less the clock gating
check. The other four datapath gates keep +58 to +130 ps at their enables,
the control gate +172.8 ps, and the 18 macro gates at least +139.9 ps at
their enables and +122.1 ps at their test enables.

By unit on the routed layout:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Below 0
     - Worst ps
   * - ``u_taylor_lane``
     - 7,823
     - 459
     - -40.5
   * - ``u_step_unit``
     - 1,528
     - 158
     - -32.4
   * - ``u_refill_writer``
     - 540
     - 4
     - -27.5
   * - ``u_refill_gate``
     - 2
     - 1
     - -26.1
   * - ``u_record_store``
     - 11,226
     - 0
     - +2.5
   * - every other unit and the ports
     - 1,470
     - 0
     - +3.8 at least

Synthesis gave 71,803 cells (37,707 um2, 26% LVT) against 71,223 at
1066.7 MHz. Placement repair then met every endpoint on the placer's
estimates, for 41,006 um2 of design area against 40,330 at 1066.7 MHz, and
the clock and route stages inserted 5,119 hold buffers against 3,760.

Sign-off's timing at the 1200 MHz limits
----------------------------------------

``signoff run signoff/jpp_slice_g1200.toml --only timing`` on
``8_route.def`` of the trial, written out from its database. The trial
misses, so the verdict is SIGNOFF FAIL (slack and electrical). Every other
check of the group passed: corners, parasitics, clocks, sdc, constrained and
exceptions.

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - setup, functional mode
     - -31.8 ps (510 of 29,985 endpoints miss, -6,764 ps in all)
     - +109.9 ps (refill gate enable)
     - +183.6 ps (refill gate enable)
   * - hold, functional mode
     - +21.1 ps
     - +13.0 ps
     - +7.2 ps
   * - output setup and hold, functional mode
     - +68.7 ps, +115.4 ps
     - +165.2 ps, +81.1 ps
     - +219.9 ps, +60.6 ps
   * - setup and hold, shift
     - +7,481.8 ps, +21.1 ps
     - +7,615.3 ps, +13.0 ps
     - +7,685.3 ps, +7.2 ps
   * - port registers from the mean arrival, ``core_clk`` (at most 41.7 ps)
     - 24.3 ps
     - 24.9 ps
     - 24.8 ps
   * - port registers from the mean arrival, ``ctrl_clk``
     - 0.9 ps
     - 0.9 ps
     - 0.9 ps
   * - slew
     - 2 pins over 320 ps (322.7 and 321.5 ps)
     - 263.1 ps at most
     - 247.8 ps at most

The gating checks of the 24 clock gates are among the setup endpoints, and
the refill gate's enable is the worst setup path at TT and FF. Pulse width
and minimum period pass in both modes, and clock slew at TT is 27.4 ps
(limit 60). The worst setup paths at SS in sign-off's report::

    u_taylor_lane.dimension_13[98]  to u_taylor_lane.u_u1.full[49]  -31.8 ps
    u_step_unit.u_fifth.product[2]  to u_taylor_lane.u_t5.full[33]  -31.2 ps
    u_step_unit.u_fifth.product[2]  to u_taylor_lane.u_t5.full[36]  -30.1 ps
    u_step_unit.c1_13[28]           to u_taylor_lane.u_t1.full[54]  -29.8 ps

The worst hold path at FF, ``u_taylor_lane.t1_at[19][41]`` to the scan input
of ``u_taylor_lane.slots[0][623]``, keeps +7.2 ps, over the 7.0 ps that
release 2.1 aims at. Sign-off reads 510 failing endpoints where the flow's
extraction read 622, and -31.8 ps where it read -40.5 ps.

Failing groups, their clocks and skew
-------------------------------------

``make group-skew`` reads sign-off's SS extraction with the graded
constraints and takes the worst path of every failing endpoint (511, the
refill gate's enable among them). For the worst path of each group, the
launch latency is the clock's arrival at the launch register with the late
derate, the capture latency the arrival at the capturing register or gate
with the early derate, and the derated skew is launch less capture less the
pessimism that the common clock path removes (CRPR). For a port path the
launch figure is the mean register arrival that its budget counts from.

.. list-table::
   :header-rows: 1

   * - Group
     - Failing
     - Worst ps
     - Start of the worst path
     - Launch / capture ps
     - CRPR ps
     - Derated skew ps
   * - ``u_taylor_lane.u_u1.full``
     - 22
     - -31.8
     - ``u_taylor_lane.dimension_13[98]``
     - 441.4 / 368.5
     - 26.7
     - 46.2
   * - ``u_taylor_lane.u_t5.full``
     - 19
     - -31.2
     - ``u_step_unit.u_fifth.product[2]``
     - 448.3 / 372.4
     - 8.1
     - 67.7
   * - ``u_taylor_lane.u_t1.full``
     - 24
     - -29.8
     - ``u_step_unit.c1_13[28]``
     - 432.2 / 365.5
     - 8.1
     - 58.6
   * - ``u_taylor_lane.u_u4.full``
     - 16
     - -29.1
     - ``u_step_unit.u_fourth.product[10]``
     - 446.2 / 380.9
     - 8.1
     - 57.2
   * - ``u_taylor_lane.u_t4.full``
     - 17
     - -27.8
     - ``u_step_unit.u_fourth.product[2]``
     - 441.7 / 385.4
     - 8.1
     - 48.1
   * - ``u_taylor_lane.u_v2.full``
     - 28
     - -27.3
     - ``u_taylor_lane.dimension_13[167]``
     - 442.6 / 369.3
     - 26.7
     - 46.6
   * - ``u_taylor_lane.u_t2.full``
     - 24
     - -25.8
     - ``u_taylor_lane.dimension_13[98]``
     - 441.4 / 370.3
     - 26.7
     - 44.3
   * - ``u_refill_gate.u_icg`` (enable)
     - 1
     - -25.2
     - ``refill_valid``
     - 433.2 / 178.4
     - 0.0
     - 254.8
   * - ``u_taylor_lane.u_u1234.near_value``
     - 2
     - -24.6
     - ``u_taylor_lane.u_u34.sum[39]``
     - 427.3 / 367.1
     - 40.0
     - 20.1
   * - ``u_step_unit.u_fourth.full``
     - 22
     - -24.6
     - ``u_step_unit.u_twelfth.product[2]``
     - 452.5 / 375.9
     - 41.4
     - 35.2
   * - ``u_taylor_lane.u_v123.near_value``
     - 4
     - -24.3
     - ``u_taylor_lane.u_v23.sum[42]``
     - 426.6 / 370.9
     - 40.0
     - 15.8
   * - ``u_step_unit.u_twelfth.full``
     - 24
     - -24.3
     - ``u_step_unit.u_square.product[3]``
     - 457.5 / 397.9
     - 51.8
     - 7.7
   * - ``u_step_unit.u_third.full``
     - 27
     - -24.3
     - ``u_step_unit.c1_7[1]``
     - 435.3 / 375.9
     - 48.8
     - 10.7
   * - ``u_step_unit.u_cube.full``
     - 19
     - -23.8
     - ``u_step_unit.u_third.product[2]``
     - 451.7 / 394.1
     - 50.9
     - 6.7
   * - ``u_step_unit.u_square.full``
     - 19
     - -23.5
     - ``u_step_unit.c1_7[2]``
     - 435.4 / 377.0
     - 48.8
     - 9.6
   * - ``u_refill_writer.refill_ready``
     - 1
     - -19.6
     - ``req_last[1]``
     - 433.2 / 374.6
     - 0.0
     - 58.6

The other 31 groups, all in the Taylor lane, the step unit and the refill
writer, miss by 0.2 to 23.3 ps. Over the worst 100 setup paths (-31.8 to
-20.2 ps), 99 from registers and the refill gate's, the registers' launch
latency is 424.4 to 457.5 ps (median 441.4), their capture latency 364.9 to
397.9 ps (median 374.0) and their derated skew 6.6 to 68.0 ps (median
44.7).

Two kinds of failing pair show. Where the launch register sits on another
branch of the tree than the capturing one (the Taylor lane's products fed
from ``dimension_13`` or from the step unit's ``product`` and coefficient
registers), CRPR removes only 8 to 27 ps and the derated skew is 44 to 68
ps, far over the 25 to 39 ps that the plan gives these stage pairs. Within
the step unit's own pipeline (``u_cube``, ``u_square``, ``u_third``,
``u_twelfth``), CRPR removes 49 to 52 ps and the derated skew is already
7 to 11 ps, so those paths miss by logic depth and SLVT is the lever there.

Clock gate enable paths at both grades
--------------------------------------

``make gate-paths`` reports the three gate enable paths that the plan of
release 2.1 names, on sign-off's SS extraction of each routed layout. On
release 2.0's layouts the 1066.7 MHz figures equal sign-off's (the refill
gate's +2.2 ps on base is sign-off's worst setup path), and the 1200 MHz
figures read the same layout at the other grade.

.. list-table::
   :header-rows: 1

   * - Path, setup at SS
     - 2.0 base, 1066.7 MHz
     - 2.0 base, 1200 MHz
     - 2.0 final, 1066.7 MHz
     - 2.0 final, 1200 MHz
     - trial, 1200 MHz
   * - ``refill_valid`` to the refill gate's enable
     - +2.2 ps
     - -55.4 ps
     - +40.5 ps
     - -17.1 ps
     - -25.2 ps
   * - ``GATE_ENABLE[5]`` to the macro gates' test enables
     - +151.7 ps
     - +47.5 ps
     - +199.2 ps
     - +95.0 ps
     - +142.4 ps
   * - the control gate's enable (``ctrl_clk_en``)
     - +239.7 ps
     - +177.1 ps
     - +209.1 ps
     - +146.5 ps
     - +174.7 ps

The refill path loses 57.6 ps from one grade to the other on the same
layout, as (937.5 - 833.3) - (420 - 373.4) gives, and the control gate's
enable loses 62.6 ps, the change of the request budget's share. The first
version of this record took the refill path's loss as 44 ps. The
``GATE_ENABLE[5]`` path runs from a control edge to the next core edge and
loses 104.2 ps, a whole change of the core period, yet keeps +47.5 ps at
1200 MHz on 2.0 base, since release 2.0 made the bit a register that the
flow places, unlike release 1.3's spare flop.

Figures corrected
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First report
     - This report
   * - endpoints counted
     - 22,541, no clock gate pin
     - 22,589, with the 48 gate pins; 233 constant endpoints counted apart
   * - routed endpoints below 0 ps (flow's extraction)
     - 621
     - 622, the refill gate's enable added
   * - failing groups on the routed layout
     - 47
     - 48
   * - worst of ``u_refill_writer`` (port delay 373 ps, then 373.4 ps)
     - -27.1 ps
     - -27.5 ps
   * - refill path's loss from 1066.7 to 1200 MHz on one layout
     - 44 ps
     - 57.6 ps
   * - sign-off on the trial
     - none run
     - ``trial_timing_1``: setup -31.8 ps at SS, 510 endpoints; hold +7.2 ps
       at FF; port skew 24.3 ps at SS; 2 slew misses

The trial rebuilt from main
---------------------------

Run ``trial_1200_2``: ``make trial-1200`` on main at commit 418efaf, which
differs from ``trial_1200_1`` in the graded constraints (the exact port
delays, each up to 0.4 ps tighter or 0.2 ps looser) and in the generation
field of ``ID``. Synthesis gave 71,803 cells again. Sign-off's timing group
at the 1200 MHz limits on its routed layout is run ``trial_timing_2``
(``build/signoff/trial_1200_2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trial_1200_1``
     - ``trial_1200_2``
   * - setup at SS, flow's extraction (endpoints below 0)
     - -40.5 ps (622)
     - -16.4 ps (165)
   * - setup at SS, sign-off (endpoints that miss)
     - -31.8 ps (510)
     - -10.5 ps (18)
   * - hold at FF, sign-off
     - +7.2 ps
     - +7.1 ps
   * - port registers from the mean arrival at SS, TT, FF (at most 41.7 ps)
     - 24.3, 24.9, 24.8 ps
     - 47.3 (6 registers over), 40.5, 35.2 ps
   * - slew at SS (at most 320 ps)
     - 2 pins over
     - clean
   * - refill gate enable, sign-off's extraction
     - -25.2 ps
     - +22.1 ps
   * - ``GATE_ENABLE[5]`` to the macro gates' test enables
     - +142.4 ps
     - +168.0 ps
   * - control gate enable
     - +174.7 ps
     - +195.9 ps
   * - SLVT share at the route stage
     - 37.7%
     - 42.7%
   * - hold buffers at the clock and route stages
     - 5,119
     - 4,090

The 18 failing endpoints lie in four groups: ``u_step_unit.u_third.full``
(13, -10.5 ps, derated skew 30.8 ps), ``u_taylor_lane.u_t5.full``,
``u_u3.full`` and ``u_t1.full`` (-1.6 to -0.1 ps). The port registers that
miss the window at SS include ``u_refill_writer.tail`` at 482.0 ps against a
mean of 434.6 ps. The two runs differ more than the small change of their
inputs would suggest, so a single layout is a poor guide to the grade: the
layout of 2.1 is to be judged on the causes above (the tree's skew between
branches, the refill gate's early clock, the port window and the SLVT
share), not on one run's worst slack.

Size of the final revision
--------------------------

The final revision of the 2.0 RTL synthesized to 84,441 cells (the 18 macros
included) against 81,059 for release 1.3's patched copy, while base fell
from 72,777 to 71,223. The respin record compared totals with the macros
against totals without them, so its differences are each 18 cells off. The
true ones are +3,382 (final) and -1,554 (base).

The RTL is not the cause. The two trees differ only in the control
registers, the two packages and the top, and every register, macro and
clock gate has the same name in both netlists but for
``u_control_regs.macro_gate_enable``, now ``gate_enable[5]``. The extra
cells lie in the floating-point multipliers and adders of the Taylor lane
and the step unit, which release 2.0 did not touch (first level, cells of
unnamed logic counted with the registers that they feed):

.. list-table::
   :header-rows: 1

   * - Unit
     - Final, 1.3 patched
     - Final, 2.0
     - Difference
     - Base difference
   * - ``u_taylor_lane``
     - 58,586
     - 61,189
     - +2,603 (+283.9 um2)
     - -1,020
   * - ``u_step_unit``
     - 11,522
     - 12,315
     - +793 (+75.9 um2)
     - -538
   * - ``u_record_store``
     - 5,888
     - 5,878
     - -10
     - +4
   * - ``u_control_regs``
     - 354
     - 356
     - +2
     - -2
   * - every other unit
     - 4,709
     - 4,703
     - -6
     - +2
   * - total
     - 81,059
     - 84,441
     - +3,382 (+357.2 um2)
     - -1,554

Below the first level, 32 of the 34 multipliers and adders of the final
revision grew, the most ``u_taylor_lane.u_v1`` (+400), ``u_taylor_lane.u_t3``
(+388) and ``u_step_unit.u_third`` (+311). By kind, the 2.0 draw has 8,164
more LVT cells and 4,782 fewer RVT cells, 697 more XOR and XNOR cells, 414
more buffers, 389 more AO, 360 more AND, 339 more OR and 224 more inverters,
and 317 fewer full adders, with fewer AO332, AO32 and OA332 cells. That is
many more cells for little more area.

The cause is the spread of synthesis. Synthesis cannot reach 937.5 ps with
this datapath, so it builds for the period that its worst path reaches,
and how far that path misses changes from one draw to the next. An edit
anywhere in the RTL moves the draw as a new seed does. ``make synth-draws``
synthesizes the same sources with seeds 0 to 4 (the flow takes seed 0, and
seed 0 gave the flow's netlist byte for byte):

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 0
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Mean
   * - final, release 1.3 patched
     - 81,059
     - 80,455
     - 82,364
     - 82,763
     - 79,446
     - 81,217
   * - final, main (generation 2)
     - 84,682
     - 79,611
     - 82,401
     - 80,440
     - 80,246
     - 81,476
   * - base, release 1.3 patched
     - 72,777
     - 73,259
     - 73,724
     - 72,110
     - 73,097
     - 72,993
   * - base, main (generation 2)
     - 71,223
     - 73,937
     - 72,617
     - 72,286
     - 73,193
     - 72,651

The draws of each RTL overlap, and the flow's own draw of the final RTL is
the largest of its five. Synthesis's worst setup slack on ideal clocks
follows the size: the final draws of main run from -420 ps (84,682 cells)
to -676 ps (79,611 cells). Main's generation 2 gives 84,682 cells for final
(+241 on release 2.0's draw) and 71,223 for base, so the respin of release
2.1 starts from the same size unless the speed work changes it.

The fix belongs to the speed work. Once the Taylor lane and step unit
arithmetic comes within reach of the clock, synthesis builds for the clock
itself and the size stops following the draw. Until then a target period
in reach can be given to synthesis, or the smallest of several draws that
closes in the layout can be kept. With release 1.3's standard-cell area the
final revision would start at about 54.8% (55.6% with the spares' sites),
inside the 54 to 56% aimed at. That figure is computed from the 357.2 um2
difference and the free core of 22,989.9 um2, not measured in a layout.

The tables come from ``scripts/netlist_units.py``, which gives each cell
that synthesis named ``_<n>_`` the unit of the cells that it drives. On a
netlist synthesized with its module paths kept, this attribution agreed
with the paths within 137 cells at the first level. The 2.0 netlist is the
one of release 2.0's build (commit 02278a5), and the patched one is
``build/eco2/tree/build/final/synth`` of the release 1.3 rebuild::

    python3 scripts/netlist_units.py RELEASE_1_3/build/eco2/tree/build/final/synth/jpp_slice.v \
        RELEASE_2_0/build/final/synth/jpp_slice.v --label "1.3 patched" --label 2.0 \
        --depth 1 --tables unit,kind,vt
    make synth-draws REVISION=final DRAW_SOURCES=build/release_1_3/tree/build/eco2/tree \
        DRAW_DIR=build/final/synth_draws_1_3

Commands
--------

On the trial's database, from the repository's root::

    make trial-report BUILD=build/trial_1200_1/base GRADE=1200 TRIAL_STAGE=8_route
    make trial-timing BUILD=build/trial_1200_1/base TRIAL_BUILD=build/trial_1200_1/base \
        TRIAL_SIGNOFF=build/signoff/trial_1200_1
    make gate-paths group-skew GRADE=1200 CHECK_LAYOUT=build/trial_1200_1/base/layout \
        GATE_PATHS_STAGE=8_route GATE_PATHS_SPEF=build/signoff/trial_1200_1/parasitics/SS.spef

The rebuilt trial is ``make trial-1200``, then ``make trial-timing
BUILD=build/trial_1200/base TRIAL_SIGNOFF=build/signoff/trial_1200_2`` and
the two report targets as above on ``build/trial_1200/base``. The release
2.0 figures come from ``make gate-paths REVISION=base GRADE=1066.7`` (then ``GRADE=1200``, and
the same for final) on release 2.0's routed layouts with their sign-off
extraction in ``build/signoff/<revision>/parasitics``. These targets read
a database as it is and never rebuild it, whereas ``make trial-1200`` builds
the trial afresh from main.

Not checked
-----------

Two runs of one revision. The finish stage, power, IR drop and DRC were not
reached, and the SLVT share (37.7% and 42.7%) and the hold buffers were not
worked on. The final revision was not tried at 1200 MHz. No draw of
synthesis other than seed 0 was laid out, so the timing and the starting
utilization of the smaller draws are not measured, and five draws show the
spread of synthesis but not its tails. The attribution of unnamed cells to
units was checked against one netlist only.
