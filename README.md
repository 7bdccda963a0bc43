# Shelf-JPP predictor slice (`jpp_slice`)

`jpp_slice` is one of the sixteen j-particle predictors of an N-body
accelerator. It keeps 384 particle records in 18 SRAM macros, evaluates the
sixth-order Hermite predictor for a range of them at one system time, and
sends one 512-bit predicted record every three cycles of its 1066.7 MHz core
clock to a cluster of force pipelines. It is built in ASAP7 as one flat
block, in two revisions from one RTL tree: `base`, and `final`, which adds the
predicted jerk on pins that the base revision drives low. Both revisions are
laid out in the same outline, with the same pins, macro placement and power
grid.

![Routed base layout](runs/images/base_final.png)

The routed base revision, run `base_run12` in [runs/runs.csv](runs/runs.csv):
six columns of three SRAM macros over the south band, the M8 and M9 supply
mesh on top. The final revision's picture is
[runs/images/final_final.png](runs/images/final_final.png), and the
congestion pictures stand beside them.

## Targets and results

Figures are from the layouts of runs `base_run12` (base) and `final_run4`
(final), made from the RTL frozen at commit 65d08c6. They are judged by
the machine's `signoff` command (whole runs `base_signoff_6` and
`final_signoff_2`, records in
[runs/signoff_base_3.rst](runs/signoff_base_3.rst) and
[runs/signoff_final_1.rst](runs/signoff_final_1.rst)) and by the project's
own checks (`make own-checks`, on the same layouts).

The flow of commit f2fda60 gives the same layouts, DEF for DEF, from clean
folders (runs `base_run14` and `final_run6`;
[runs/release_1.rst](runs/release_1.rst) tells why an earlier clean rebuild
did not). `make signoff` on a clean clone of commit 6ffc7cb (run
`release_2`, [runs/release_2.rst](runs/release_2.rst)) rebuilt both
revisions, gave SIGNOFF PASS for each with the recorded figures, and passed
the own checks.

| Target | Required | Base | Final | Run |
| --- | --- | --- | --- | --- |
| Clock, setup in functional mode at SS, 5% OCV, 28 ps uncertainty | 1066.7 MHz, slack ≥ 0 | +12.3 ps | +17.4 ps | sign-off `slack` |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | +7.3 ps | +7.0 ps | sign-off `slack` |
| Setup and hold in shift mode (100 MHz) | met | met | met | sign-off `slack` |
| Request to first predicted record | ≤ 32 cycles | 26 cycles, every request | 26 cycles | testbench `latency` |
| One record every three cycles | 3.0 | 3.0 over 2,304 records | 3.0 | testbench `workload` |
| Bit-exact to the reference model | every record | every record of 10 runs | every record of 10 runs | sign-off `bench`, `gatesim` |
| Macro read data passes only the row select before capture | by structure | 6:1 select held in placement (2,449 cells) | held (2,514 cells) | flow placement stage |
| Idle standard-cell power against full load | ≤ 15% | 3.6% (1.88 of 52.8 mW) | 3.2% (1.87 of 58.8 mW) | own `idle-power-check` |
| Skew within the core domain | ≤ 80 ps | 46.7 ps (worst at FF) | 63.1 ps (worst at SS) | own `skew-check` |
| Port registers within 5% of the period of the mean arrival | ≤ 46.9 ps | 27.1 ps at SS | 39.1 ps at SS | sign-off `clocks` |
| SLVT share of cells | ≤ 35% | 26.5% | 26.3% | own `vt-check` |
| Static IR drop per rail, macros at 2.0 mW | ≤ 3% | 0.33% | 0.41% | sign-off `ir` |
| Signal routing M1 to M7, power on M8 and M9 | M7 top | passed | passed | sign-off `routing` |
| DRC, LVS, equivalence, gate simulation | pass | pass | pass | sign-off |
| Coverage of lines and branches | ≥ 90% | 100% and 99.5% | 100% and 99.5% | sign-off `coverage` |
| Mutants caught | ≥ 85% | 29 of 30 (96.7%) | 29 of 30 (96.7%) | sign-off `mutants` |
| Outline | 3:2, long edges N/S | 282.096 x 187.920 um (1.501) | the same, held by sign-off `frozen` | `layout-check` |
| Starting utilization | 50% (base), about 54% (final) | 49.85% | 54.84% | `layout-check` |
| Cell count | about 48,000 (estimate) | 72,982; plan corrected to about 74,000 | 81,013 | synthesis |
| Resident entries | 320 to 512 | 384 (18 macros) | 384 | RTL |

## What is closed and what is open

Both revisions are signed off. The whole sign-off runs `base_signoff_6`
and `final_signoff_2` each gave SIGNOFF PASS, the final one with its
ports, pins and outline held to the base layout, and the project's own
checks pass on both layouts. Nothing is pending in `signoff/pending`.

Closed: the specification, the reference model and its vectors, the RTL of
both revisions (frozen at commit 65d08c6), the testbench (10 runs, coverage
100% of lines and 99.5% of branches, 29 of 30 mutants caught by the
sign-off benches), synthesis, equivalence of the placed netlist, the
floorplan and its check, scan (16 chains, shift simulated through every
chain), the clock tree, routing, the GDS, IR drop, the hand-off views (`make
handoff`) and the own checks listed above. The one mutant that the sign-off
benches miss (the store clock gate's enable stuck at 1) changes no output;
the gating bench of `make unit` catches it.

Estimates and limits that stay open: SRAM timing and power rest on the
kit's typical-only macro view, so every path through a macro is an
estimate, and the GDS holds the macros as their LEF outlines only. The kit
has one set of RC rules for every corner. DRC runs on the windows that the
command draws, and leaves out 13 rules that the kit's stock blocks break
too. The ECO stage (`make layout-eco`) exists but was not needed.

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
| `make unit` | unit benches of the arithmetic against the model, and the clock gating bench |
| `make own-checks` | the project's own checks that sign-off does not make |
| `make handoff` | hand-off views: GDS, LEF, netlists, Liberty and SPEF at three corners, constraints |
| `make signoff` | both revisions from a clean checkout to GDS and hand-off views, then `signoff` and the own checks on each |

`REVISION=final` selects the final revision. Outputs go to `build/`, which
a checkout may link to a cache folder. The outline is fixed in
`flow/settings.tcl` and the pins in `flow/pins.tcl`, which
`scripts/freeze_pins.py` wrote from the base layout.

## Documents

- [doc/specification.rst](doc/specification.rst): arithmetic, pipeline,
  clocking, record store and the physical plan.
- [doc/interface.rst](doc/interface.rst): ports, registers, handshakes,
  resets and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the
  plan and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): what the chip needs from
  the block's views.
- [runs/](runs/): the table of runs and a record of each run that decided
  something.
