# Shelf-JPP predictor slice (`jpp_slice`)

`jpp_slice` is one of the sixteen j-particle predictors of an N-body
accelerator. It keeps 384 particle records in 18 SRAM macros, evaluates the
sixth-order Hermite predictor for a range of them at one system time, and
sends one 512-bit predicted record every three cycles of its 1066.7 MHz core
clock to a cluster of force pipelines. It is built in ASAP7 as one flat
block, in two revisions from one RTL tree: `base`, and `final`, which adds the
predicted jerk on pins that the base revision drives low.

![Routed base layout](runs/images/base_final.png)

The routed base revision, run `base_run8` in [runs/runs.csv](runs/runs.csv):
six columns of three SRAM macros over the south band, the M8 and M9 supply
mesh on top.

## Targets and results

Figures are for the base revision, from the layout of run `base_run8`
(RTL frozen at commit 65d08c6, flow of commit fd333ff), judged by the
machine's `signoff` command (whole run `base_signoff_2`, record in
[runs/signoff_base_2.rst](runs/signoff_base_2.rst), verdict SIGNOFF OPEN with 27
checks passed) and by the project's own
checks (`make own-checks`, on the same layout). The final revision is
synthesized and passes the testbench, but is not laid out yet.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Clock, setup in functional mode at SS, 5% OCV, 28 ps uncertainty | 1066.7 MHz, slack ≥ 0 | +19.0 ps | base_signoff_2 |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | +5.2 ps | base_signoff_2 |
| Setup and hold in shift mode (100 MHz) | met | met (36 of 36 slack items) | base_signoff_2 |
| Request to first predicted record | ≤ 32 cycles | 26 cycles, every request | testbench `latency` |
| One record every three cycles | 3.0 | 3.0 over 2,304 records | testbench `workload` |
| Bit-exact to the reference model | every record | every record of 10 runs, both revisions | signoff bench, gatesim |
| Macro read data passes only the row select before capture | by structure | 6:1 select held in placement (2,309 cells) | base_run8 |
| Idle standard-cell power against full load | ≤ 15% | 3.6% (1.83 of 51.4 mW) | own `idle-power-check` |
| Skew within the core domain | ≤ 80 ps | **86.1 ps** at SS (open) | own `skew-check` |
| Port registers within 5% of the period of the mean arrival | ≤ 46.9 ps | **62.9 ps** at SS (open) | base_signoff_2 `clocks` |
| SLVT share of cells | ≤ 35% | 28.6% | own `vt-check` |
| Static IR drop per rail, macros at 2.0 mW | ≤ 3% | 0.27% | base_signoff_2 `ir` |
| Signal routing M1 to M7, power on M8 and M9 | M7 top | passed | base_signoff_2 `routing` |
| DRC, LVS, equivalence, gate simulation, coverage, mutants | pass | pass (coverage 100%, mutants 29 of 30) | base_signoff_2 |
| Outline | 3:2, long edges N/S | 282.096 x 187.920 um (1.501) | `layout-check` |
| Starting utilization | 50% (base), about 54% (final) | 49.85%; final estimated 55% | `layout-check`, runs/synthesis_trial_base.rst |
| Cell count | about 48,000 (estimate) | 73,000; plan corrected to about 74,000 | trial synthesis |
| Resident entries | 320 to 512 | 384 (18 macros) | RTL |

## What is closed and what is open

The base revision is routed and passes every sign-off check but `clocks`
(SIGNOFF OPEN), and is **not signed off**. Open, with their figures in `signoff/pending`:

- Port skew (`clocks`): 44 of 1,290 port registers are clocked up to
  62.9 ps from the mean at SS, against 46.9 ps. They are the record store's
  address and enable registers at the far macros, 14 logic levels behind
  `req_first` and `req_last`; repair clocks them late to meet setup. The fix
  is a shallower path from the request ports to those registers.
- Core-domain skew (own check): 86.1 ps against 80 ps at SS, the same
  registers.

Closed: the specification, the reference model and its vectors, the RTL of
both revisions (frozen at commit 65d08c6), the testbench (10 runs, coverage
100% of lines and branches, 29 of 30 mutants caught), synthesis,
equivalence of the placed netlist, the floorplan and its check, scan (16
chains, shift simulated through every chain), the clock tree, routing, the
GDS, IR drop, the hand-off views (`make handoff`) and the own checks
listed above. Not done yet: the final revision's layout and sign-off in the
frozen outline, and its `[frozen]` configuration; the ECO stage exists but
was not needed. SRAM timing rests on the kit's typical-only macro view, so
every path through a macro is an estimate, and the GDS holds the macros as
their LEF outlines only.

## Building

The sign-off command `signoff` (the machine's) and the team's synthesis,
layout, simulation and equivalence tools are needed; [tools/](tools/README.rst)
names them, with their versions and the step that each one runs. The flow
itself uses OpenROAD's commands and KLayout for the GDS merge and pictures.

| Command | What it does |
| --- | --- |
| `.ci/run` (runs `make ci`) | the landing checks: model self-tests, vector check, unit benches, the testbench under sign-off with coverage and mutants for both revisions, synthesis and layout through placement, the floorplan check, equivalence of the placed netlist, and the early sign-off of the constraints |
| `make synth` | synthesis (`build/<revision>/synth/`) |
| `make layout-final layout-gds layout-images` | floorplan to routed, filled layout and GDS (`build/<revision>/layout/`) |
| `make unit` | unit benches of the arithmetic against the model |
| `make own-checks` | the project's own checks that sign-off does not make |
| `make signoff` | every result from a clean checkout to GDS, then `signoff` and the own checks |

`REVISION=final` selects the final revision. Outputs go to `build/`, which
a checkout may link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline,
  clocking, record store and the physical plan.
- [doc/interface.rst](doc/interface.rst): ports, registers, handshakes,
  resets and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the
  plan and the tests that cover them.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
