Design review
=============

The plan of the slice was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show. A
second review of the plan followed later with three more cases, and the
plan of release 1.1 (macro clock gating and hold recovery) was reviewed as
well. The plan was fixed as below, and each fix has a test or run that covers it. Test names are
the testbench runs (``+test=NAME``) unless said otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``rst_n`` first sampled low at edge k: the registered reset reaches the
       ready flops only at k+1, so a request or refill beat taken at k+1 is
       lost with no error. On the AXI side an accepted write never gets its
       response.
     - serious
     - The ready flops also take the reset port, so each ready falls at the
       first edge that samples reset low. A transfer completed at that edge is
       discarded, as the interface document states.
     - ``reset_core``, ``reset_ctrl``, ``reset_both``: reset placed in each
       cycle around each handshake, and an access in the first cycle after
       reset
   * - R2
     - A software bit on the control clock gate stops ``ctrl_clk``, and the
       AXI port and ``ctrl_rst_n`` then hang. Clearing the lane's bit in a
       stream freezes the lane while ``pred_valid`` pulses.
     - serious
     - The control clock gate has no software bit. A datapath bit can only
       force its gate open, and every gate opens while the core reset is
       active.
     - ``gates``; four-state reset simulation (no control output unknown
       after reset); gating unit bench (each gated clock stops with its bit
       set and runs with it clear)
   * - R3
     - With ``req_ready`` high while the queue is empty, a request taken
       behind a 384-entry range waits about 1,150 cycles.
     - serious
     - ``req_ready`` is high only when no read of the running request is
       left (see case S1 for the exact cycle).
     - ``latency``: latency of every request, ``FIGURE latency_cycles``
   * - R4
     - Control edges fall on every other core edge, so a one-cycle core
       error strobe can be missed by control-side sticky bits, and a clear
       seen for two core cycles wipes an error set between them.
     - serious
     - The sticky bits live in the core domain and are read through the AXI
       read path. A clear acts in exactly one core cycle and an error in
       that cycle wins.
     - ``errors``: an error in each control phase and in the clearing cycle
   * - R5
     - A resident count of 448 with ``ENTRIES`` at 384 lets a request read
       rows that do not exist and send 64 undefined records.
     - serious
     - A written count above ``ENTRIES`` is stored as ``ENTRIES``, and the
       range check uses the smaller of the two.
     - ``errors``: count written as 385, a request reaching entry 384
   * - R6
     - With channels X and Z nearly empty, the south band would hold 78% of
       its area in cells, and 74 to 85% in the final revision.
     - serious
     - Channels X and Z hold their dimension's capture, row select, delay
       line part and macro hold buffers, and are widened. The floorplan
       check reports each region's density.
     - floorplan check in CI; placement run records
   * - R7
     - The predicted-record bus drives about 250 um of wire, 43 fF with the
       receivers, not 10 fF, so 112 ps of the output budget were hidden.
     - serious
     - ``pred_*`` loads 45 fF in the limits, and its output flops get strong
       drivers next to the pins.
     - sign-off timing and electrical checks on the outputs
   * - R8
     - The locked cell bar is twice the planned count, so a netlist of
       144,000 cells passes the size check.
     - serious
     - None. The bar only catches a broken synthesis. The size target is the
       trial count, reported in the README against 48,000.
     - trial synthesis record
   * - M1
     - M6 and M8 are both horizontal, so the mesh reached the lower grid
       only where straps lay over each other.
     - minor
     - Short M7 straps where M6 meets M8.
     - sign-off grid and IR drop
   * - M2
     - The control clock gate samples ``ctrl_clk_en`` near the root, earlier
       than the mean register arrival that the budget counts from.
     - minor
     - The gate is placed near the west pins.
     - sign-off gating check
   * - M3
     - A record read between the refill beats of thirds 1 and 2 carries a
       time that is neither old nor new.
     - minor
     - Stated in the interface document as the outcome.
     - ``refill_during_prediction`` against the mixed-thirds vectors
   * - M4
     - ``refill_ready`` decided without the read of the same cycle needs a
       second buffer entry.
     - minor
     - The refill buffer holds two beats and ``refill_ready`` is
       registered.
     - ``refill_during_prediction``: refill at full rate into the row being
       read
   * - M5
     - The base revision's constant jerk outputs fail the structure check,
       and shift hold is not repaired if the flow holds ``scan_en``.
     - minor
     - An allowance for the base revision alone, and the flow's constraints
       leave ``scan_en`` free.
     - sign-off structure check; shift-mode hold
   * - M6
     - The plan did not say when dt wraps or on which edge ``ctrl_clk``
       pulses.
     - minor
     - Both stated in the specification.
     - model self-tests (wrap at 2^63); ``axi`` and every run's clock
       assertion
   * - S1
     - A three-entry request taken in cycle 0 reads in cycles 1, 4 and 7.
       If ``req_ready`` rose once two reads were left, a request taken in
       cycle 2 could first read in cycle 10 and give its first record in
       cycle 35, 33 cycles after it was taken.
     - serious
     - ``req_ready`` rises two cycles after the last read of the running
       request, so the next request reads three cycles after it and every
       request sees 26 cycles.
     - ``latency``: a three-entry range followed at once by another request
   * - S2
     - Opening every gate during reset would also open the control clock
       gate, so ``ctrl_clk`` would run at the core rate while
       ``ctrl_rst_n`` is low, faster than it is timed.
     - serious
     - The control clock gate takes only ``ctrl_clk_en`` (and the scan
       enable). Its reset exemption is stated in the specification.
     - constraints and sign-off timing; ``reset_ctrl``
   * - S3
     - The plan did not say when a refilled entry becomes visible to a
       request, and with an extra register stage the answer moves by a
       cycle.
     - serious
     - A request taken four or more cycles after a beat sees it. The store
       has no extra write register, and the figure covers a wait behind an
       older beat and behind a read.
     - ``refill_during_prediction``: a request exactly four cycles after
       the last beat
   * - R9
     - A parked slice was given as 91.9 mW at TT: 1.9 mW of standard cells,
       54.0 mW of the macros' view and 36.0 mW of the 2.0 mW a macro that
       the specification fixes for the static drop analysis. Each macro was
       charged twice, and with the macro clocks gated the view gives about
       4 mW, so the release's expectation of about 40 mW could not be met.
     - serious
     - The power table's totals take the view's macro power, marked as an
       estimate, and the drop analysis's load of each macro (view plus
       2.0 mW) stands in a column of its own.
     - ``make power-table``, which fails when a total is not the sum of its
       parts; the tables of release 1.0 and 1.1 in the integration notes
   * - R9a
     - The final revision had about 11 ps of the 80 ps skew limit left, and
       the smallest gate drives the macro's 25 fF clock pin with a slew
       beyond the view's 227 ps.
     - minor
     - The macro gates are ``ICGx4`` (about 100 ps of slew at SS by
       Liberty), and the tree builder balances the gated macro pins.
     - ``skew-check``, which also reads the slew at the macro clock pins
   * - R9b
     - No result depends on a macro's ``ce_in`` being low outside its
       accesses, so a gate tied open passes the unchanged testbench.
     - minor
     - The gating unit bench asserts that each macro clock pulses in every
       access cycle and in no other.
     - ``make unit``: the gating bench and ``gating_macro_mutant``
   * - R9c
     - The rules that every gate opens in reset and that each datapath gate
       has a software bit do not fit gates that follow the access alone.
     - minor
     - The specification states both exceptions for the macro gates.
     - the gating bench's reset and idle scenes
