RTL 2.0 against release 1.3's netlists
======================================

Release 2.0 writes ECO 1 (``RANGE_ERROR``) and ECO 2 (``GATE_ENABLE`` bit
5) into the RTL (commit dc95af0). ``RANGE_ERROR`` lives in ``jpp_status``
with the request fields from ``jpp_request_sequencer``, as ECO 1's patch
had it, and bit 5 joins the gate enable register of ``jpp_control_regs`` as
``gate_enable[GATE_MACRO]``, set only when both registered resets are
active, and drives the test enable of the 18 macro gates in
``jpp_record_store``. ``ID[15:13]`` carries the layout generation, 1.

The RTL of each revision was proved equal to release 1.3's routed ECO 2
netlist of that revision (``12_eco2.v``), the netlist that went to the
wafer, with the generation set to release 1.3's 0 in a copy of
``jpp_pkg.sv``. Runs ``proof_base_1`` and ``proof_final_1``: ``make
equiv-release13`` for each revision (flow of commit f158f8d), after ``make
release13-layouts`` had rebuilt release 1.3 from commit 6f3f139 in
``build/release_1_3/tree``.

Reference
---------

The rebuild gave all eight routed DEF files and both ECO 2 netlists with
the sums in ``runs/release_1_3_sums.txt``, and the proof checked its own
two files again before it started:

.. code-block:: text

   bedd687e4cfbc7c89022f78d0cd4b07776a1475ccf52beb5fc6ee8c40bc8285e  build/eco2/base/layout/12_eco2.def
   f27a33ab845a9dbbda841801920d3c365bab8832df9259febc6930d3277d3897  build/eco2/base/layout/12_eco2.v
   72d80f493eac98091bed9ece692168a5940d506eed2f2c50d8ae0f3b1a55e6c6  build/eco2/final/layout/12_eco2.def
   39f46dccf33306dcf2b5110e92d5281ccb4a6d1f05319ca84f12067c111e3e2d  build/eco2/final/layout/12_eco2.v

The spare flop that holds bit 5 took the name of the 2.0 netlist's
register, as ECO 2's own log records it:

.. code-block:: text

   eco_flop_names: u_control_regs.macro_gate_enable$_DFFE_PP_ of the record is u_control_regs.gate_enable[5]$_DFFE_PP_ of build/base/synth/jpp_slice.v
   eco_flop_names: spare_r0_flop_0 (SDFHx1_ASAP7_75t_R) named u_control_regs.gate_enable[5]$_DFFE_PP_

Pairing
-------

The pairing check ran on the checker's reference of the RTL and the
renamed netlist before the search. Every register bit and clock gate
found a partner of the same name. The unused spare flops, every input
tied and no output connected, pair with nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - register bits, RTL / netlist
     - 12,626 / 12,626
     - 13,657 / 13,657
   * - clock gates, RTL / netlist
     - 24 / 24
     - 24 / 24
   * - unpaired, either side
     - 0
     - 0
   * - unused spare flops
     - 55
     - 59

On the netlist as routed, with the spare flop under its spare name, the
check fails on exactly the two names, and ``make
equiv-release13-pairs-negative`` passes on that for both revisions:

.. code-block:: text

   UNPAIRED golden register u_control_regs.gate_enable[5]
   UNPAIRED candidate register spare_r0_flop_0
   RESULT FAIL: registers without a partner of the same name

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - exit status of the checker
     - 0 (equivalent)
     - 0 (equivalent)
   * - wall time
     - 111 s
     - 64 s
   * - compare points
     - 5,398
     - 5,398
   * - stores, RTL / netlist
     - 12,650 / 12,705
     - 13,681 / 13,740

The proof is in the checker's mode ``replace``, with ``scan_en`` held at
0, ``scan_out`` taken off both sides and glitches on gated clocks not
looked for, as every proof of this project. The stores of the netlist are
its registers, the clock gates' latches and the unused spare flops.

The RTL was also checked on its own terms: sign-off's ``design`` and
``bench`` passed on both revisions, with coverage and mutants on base, and
``make unit`` passed (507,631 checks).
