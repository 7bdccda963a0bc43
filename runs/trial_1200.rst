Trial of the 1200 MHz grade
===========================

The next job of the block is a speed grade at 1200 MHz: a core clock of
833.3 ps, a control clock of 1666.7 ps, the same uncertainties (28 ps setup,
8 ps hold), derates (5%, 10% on the macro) and corners, and each port delay
at the same share of its clock's period as now: refill 373 ps, request and
resets 333 ps, predicted record 418 ps, AXI 836 ps. Release 2.0 makes no RTL
change for speed, so this trial shows how far the 2.0 RTL is from that
grade and what each part would need.

Run ``trial_1200_1``: ``make trial-1200`` (flow of commit f158f8d) on the
base revision, with the constraints in ``constraints/trial_1200``. It
synthesized the 2.0 RTL at those constraints and took it through the
layout stages of release 2.0 in ``build/trial_1200/base``, with the scan
swap and stitch, the clock gates, the spare islands, the derates and the
uncertainty in. It stopped at the finish stage, whose SLVT share came to
37.7% against the limit of 35%, so the routed figures below are from
``8_route`` on its own extraction. No sign-off was run on the trial.

Slack at SS
-----------

The endpoints are the register data pins, the macro inputs and the outputs;
the scan inputs, which are timed in shift against the 10 ns scan clock, are
left out. The spare stage is the placed design before repair, the
placement stage is after placement repair (both on the placer's wire
estimates and ideal clocks), and the route stage is after the tree, hold
repair, routing and repair on extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Below 0 ps
     - Below -50 ps
     - Worst ps
   * - ``5_spare`` (placed, before repair)
     - 22,541
     - 1,731
     - 1,457
     - -311.9
   * - ``6_place`` (placement repair)
     - 22,541
     - 0
     - 0
     - 0.0
   * - ``8_route`` (routed, extracted)
     - 22,541
     - 621
     - 0
     - -40.5

By unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Below 0 at ``5_spare``
     - Worst at ``5_spare``
     - Below 0 at ``8_route``
     - Worst at ``8_route``
   * - ``u_step_unit``
     - 293
     - -311.9
     - 158
     - -32.4
   * - ``u_taylor_lane``
     - 1,426
     - -212.5
     - 459
     - -40.5
   * - ``u_refill_writer``
     - 4
     - -75.5
     - 4
     - -27.1
   * - ``u_record_store``
     - 8
     - -19.6
     - 0
     - 2.5
   * - every other unit and the ports
     - 0
     - 25.5 at least
     - 0
     - 4.2 at least

Synthesis gave 71,803 cells (37,707 um2, 26% LVT) against 71,223 at
1066.7 MHz. Placement repair then met every endpoint on the placer's
estimates, for 41,006 um2 of design area against 40,330 at 1066.7 MHz, and
the clock and route stages inserted 5,119 hold buffers against 3,760.

Worst groups on the routed layout
---------------------------------

A group is a register (all its bits) or a port bus. 47 groups have an
endpoint below 0 ps, all in the step unit, the Taylor lane and the refill
writer, and none below -50 ps. The worst path of each is about 30 to 40 ps
short, and in every one the launch register takes its clock 55 to 85 ps
after the capture register. The launch registers' own inputs keep 99 to
263 ps (``dimension_13`` 147 ps, ``c1_7`` 99 ps, ``u_fourth.product`` 194 ps,
``u_twelfth.product`` 263 ps), except ``u_u34.sum`` at 1 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints below 0
     - Worst ps
     - Start of the worst path
     - Launch / capture clock ps
   * - ``u_taylor_lane.u_v2.full``
     - 31
     - -40.5
     - ``u_taylor_lane.dimension_13[164]``
     - 451.1 / 371.5
   * - ``u_taylor_lane.u_u1.full``
     - 24
     - -38.8
     - ``u_taylor_lane.dimension_13[98]``
     - 446.2 / 373.9
   * - ``u_taylor_lane.u_t2.full``
     - 26
     - -32.7
     - ``u_taylor_lane.dimension_13[98]``
     - 446.2 / 375.6
   * - ``u_step_unit.u_square.full``
     - 24
     - -32.4
     - ``u_step_unit.c1_7[2]``
     - 435.2 / 377.0
   * - ``u_taylor_lane.u_u1234.near_value``
     - 4
     - -32.4
     - ``u_taylor_lane.u_u34.sum[39]``
     - 433.4 / 371.9
   * - ``u_step_unit.u_fourth.full``
     - 24
     - -32.3
     - ``u_step_unit.u_twelfth.product[2]``
     - 451.6 / 375.9
   * - ``u_step_unit.u_cube.full``
     - 24
     - -32.1
     - ``u_step_unit.u_third.product[2]``
     - 451.1 / 393.3
   * - ``u_taylor_lane.u_u1234.sum``
     - 18
     - -31.8
     - ``u_taylor_lane.u_u1234.far_subtract``
     - 435.4 / 375.2
   * - ``u_step_unit.u_twelfth.full``
     - 25
     - -30.9
     - ``u_step_unit.u_square.product[3]``
     - 454.7 / 395.4
   * - ``u_refill_writer.refill_ready``, ``slot_valid``, ``head``
     - 4
     - -27.1
     - not reported (outside the 25 worst groups)
     - 

Before repair the worst groups were the same kinds of register deeper in
the red: the step unit's products (``u_fifth.full`` -311.9 ps,
``u_fourth.full`` -186.7 ps, ``u_third.full`` -180.1 ps) and the Taylor
lane's normalizing adders (``u_velocity.near_value`` -212.5 ps,
``u_t2345.sum`` -210.0 ps), 103 groups in all.

What each group would need
--------------------------

- Product registers of the step unit and the Taylor lane (``*.full``):
  synthesis and placement close them on the placer's estimates, but at the
  cost of the SLVT share, which is already over its limit. The routed miss
  of 30 to 40 ps comes with 55 to 85 ps of clock skew against the path,
  while the launch registers have time to spare, so the layout is the first
  place to look: a skew bound on the tree or an earlier clock for the
  launch registers (``dimension_13``, the coefficient registers ``c*``,
  the ``product`` registers). If that and the SLVT limit leave too little,
  the split between each multiplier's ``product`` and ``full`` stages can
  move within the pipeline.
- Normalizing adders of the Taylor lane (``near_value``, ``sum``): the same
  skew, and the same layout work. ``u_u1234.near_value`` starts at
  ``u_u34.sum``, whose own input keeps 1 ps, so that pair has no slack to
  lend and would need a stage moved between the two adders.
- Refill writer (``refill_ready`` -27.1 ps, ``slot_valid`` -22.8 and
  -11.3 ps, ``head`` -9.6 ps): the port's handshake registers, which met at
  ``6_place``, so placement and the port budget of 373 ps; their paths were
  not reported in this run.
- A stage added (latency 27 of the 32 cycles allowed) is not needed for
  any group on these figures.

Not checked
-----------

One run of one revision. The finish stage, hold at sign-off's extraction,
power, IR drop and DRC were not reached, and the SLVT share (37.7%) and hold
buffers (5,119) were not worked on. The final revision was not tried.
