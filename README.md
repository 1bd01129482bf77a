# Bhilai-ACQ

Bhilai-ACQ is the multichannel FFT acquisition engine of an orbiter relay
receiver, in ASAP7 at 1.0 GHz. It windows 50%-overlapped 256-point blocks of
a 24-bit complex sample stream, transforms them with a radix-2^4 pipelined
FFT, keeps the bins of 16 programmed eight-bin channels and broadcasts their
powers to four accumulation partitions. Each partition slides and sums the
powers of eight Doppler-rate hypotheses in 32-bit accumulators held in eight
register-file banks, and reports the sums that reach a threshold at the end
of each dwell; a partition at threshold 0 stays quiet. A register ring on its
own clock carries configuration, memory BIST control and status. The design
is built as two levels: the partition `acq_accum`, placed four times, and the
top `acq_top` with the spine. Both levels carry spare cells for metal-only
changes.

![Routed top: the spine between the four partitions](runs/acq_top_route.png)

## Status

The current release is **2.0**, commit decf9f4 (runs/21_release_2_0.rst).
It brings release 1.1's change into the RTL and lays both levels out again
with spare cells, keeping release 1.0's outlines, pins and floorplan.

| level | sign-off | verdict |
|---|---|---|
| `acq_accum` | `--record` on run 12, then `--release` from a fresh clone | SIGNOFF PASS (28 checks), then SIGNOFF PASS (29, record compared) |
| `acq_top` | `--record` on run 12, then `--release` from a fresh clone | SIGNOFF PASS (29 checks), then SIGNOFF PASS (30, levels and record included) |

`signoff/pending` is empty. The specification is `doc/plan.rst` with
`doc/interface.rst`; the review of the plan is `doc/design_review.rst`; the
integration notes are `doc/integration.rst` and the hand-off is described in
`doc/handoff.rst`. `runs/` keeps a record of every run that decided
something, and `runs/runs.rst` the table of them.

## Targets and results

| target (specification) | release 2.0, run 12 | release 1.0, run 10 | run |
|---|---|---|---|
| main clock 1.0 GHz, setup at SS with 5% OCV, extracted | partition +10.4 ps; top +68.0 ps; flat +19.1 ps | +2.8; +49.5; +29.2 ps | sign-off runs, `make top-flat-timing` |
| hold at SS and FF | partition +7.9 ps; top +6.3 ps; flat +6.3 ps (FF), all three modes | +8.8; +10.1; +9.2 ps | sign-off runs, `make top-flat-timing` |
| one 256-bin block every 256 cycles | 256 cycles a block, sustained | the same | top bench `workload` |
| bin to last accumulator write within 10 cycles | 9 cycles a free bank, 10 a colliding pair; the check fails on two bad inputs | the same | `make bin-latency bin-latency-bad-inputs` |
| threshold 0 keeps a partition quiet | no hit, report or drop at threshold 0; the drop, flag and meet mutants fail | (release 1.1) | benches `threshold_zero`, `threshold_restore`; `make mutants-threshold` |
| SLVT at most 28% of cells | 8.4% partition, 8.3% top spine; 0 of the spares | 8.4%, 7.8% | `make check-floorplan-accum check-floorplan-top` |
| partition starting utilization 54% | 53.9% (release 1.0's core); final: design cells 51.5%, spares 0.41% | 54.0% | `make check-floorplan-accum` |
| partition near 5:1, every pin on the spine edge; top 4:1, no pins on the long edges | 262.01 x 50.76 um (5.16:1) and 531.58 x 133.92 um (3.97:1); every pin where release 1.0 had it | the same | `make check-floorplan-accum check-floorplan-top` |
| die area goals: partition at most 13,300 um2, top at most 71,500 um2 | 13,299.5 and 71,189 um2 | the same | sign-off goals |
| channels between partitions at most 10 um | 5.35 um | the same | `make check-floorplan-top` |
| static IR drop within 3% (0.75% partition, 2.25% top) | partition 0.53%; top 1.85%; under BIST 0.70% and 1.27% | 0.53%; 1.85%; 0.70% and 1.47% | sign-off ir, `make signoff-bist` |
| scan chains of at most 400 flops | longest 376; 28 a partition, 130 at the top, spare flops on them; all flushed | longest 375 | `make scan-shift-accum scan-shift-top` |
| clock skew and insertion at the port registers (own targets: 30 ps; 400 ps partition, 700 ps top) | partition 17.6 ps, 343.6 ps; top 8.0 ps, 632.4 ps | 21.2, 327.1; 6.2, 584.9 ps | `make check-clocks-accum check-clocks-top` |
| budgets in every placed context | every routed port delay within its budget; report outputs 38.8% of 60% | 37.7% | `make top-budgets-final` |
| memory BIST over all 36 macros on the final netlists | pass and stuck-bit runs pass at SS and FF with the layouts' delays, over all 36 register files | pass at SS and FF | `make bist-netlist` |
| spare cells, about 1% of each level, every cell within 25 um of an island | partition 361 in 19 islands (0.97%), 19.9 um; top 465 in 31 islands (1.03%), 21.3 um | none | `make check-spares-accum check-spares-top` |
| cells (limits 48,000 partition, 40,000 top) | 28,856 and 31,094 synthesized (sign-off count) | 28,647 and 30,407 | sign-off size |
| coverage at least 90% of lines and branches | 100% at both levels | 100% | sign-off coverage |
| mutants | 29 of 30 at each level (survivors `slide_unit.sv:50`, `window.sv:33`) | pass | sign-off mutants |

## Releases

Each release is named by its commit; the repository carries no tags. Each
is rebuilt from a fresh clone of its commit with an empty `build/`.

| release | commit | what changed | rebuilt by |
|---|---|---|---|
| 1.0 | 4a56b96 | first release: both levels signed off on run 10's layouts (runs/16_release.rst) | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` |
| 1.0.1 | 8d801e6 | integration notes from the hand-off; no design, constraint or layout change (runs/17) | `make handoff THREADS=8` |
| 1.1 | 01d83b9 | threshold 0 keeps a partition quiet, as a functional ECO on release 1.0's databases; partition signed off, top open on its `[frozen]` tool row (runs/19, runs/20) | `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, which builds release 1.0 and then the ECO |
| 2.0 | decf9f4 | release 1.1's change in the RTL, spare cells at both levels, both levels laid out again and signed off with the release bars; timing views of every mode and the power and IR table from the sign-off reports in the hand-off (runs/21) | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` |

## Building and testing

You need the installed sign-off command `signoff`, the open tools on the
machine (Verilator, OpenROAD, KLayout, ImageMagick, Python 3) and the team's synthesis,
layout, simulation and equivalence tools; `tools/README.rst` names them,
their versions and the step each one runs. Make `build/` a link to a folder
with room (the layouts take a few GB), and give every make call of one build
the same `THREADS` (4 by default), since synthesis counts it among its inputs.

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the two sign-offs (partition first), the own checks, the BIST netlist runs, the power and IR runs under memory BIST and the hand-off; `SIGNOFF_FLAGS=--release` applies the release bars (1 h 36 min from a fresh clone on 15 cores, runs/21) |
| `make accum-final`, then `make top-final` | a level from synthesis to GDS, views, flat timing and budgets |
| `make handoff` | GDS, DEF, LEF, Liberty of every mode at SS, TT and FF, SPEF, netlist and the constraints of each mode of both levels in `build/handoff/`, read back, with the tables of doc/integration.rst and doc/spare_cells.rst checked against them |
| `make own-checks` | floorplan and scan targets, clock targets, spare cells, scan flush, reset X checks and bin latency on the final layouts |
| `make check-spares-accum check-spares-top`, `make test-check-spares` | the spare cells of each level, and the check refusing two damaged copies |
| `make check-spares-db-accum check-spares-db-top`, `make test-check-spares-db` | the spare cells of each level with dont_touch and used spares read from the database, and the check on copies with one spare changed |
| `make bist-netlist` | memory BIST over the ring on both final netlists with the layouts' delays at SS and FF |
| `make signoff-bist` | power and IR drop of both levels under memory BIST |
| `make bench-rest`, `make mutants-threshold` | the bench runs that the sign-off bench leaves out, and the threshold mutants, each of which must fail |
| `make functional-eco` | a functional ECO of the partition on a routed start layout (doc/functional_eco.rst) |
| `bash .ci/run` | what CI runs on every landing: the short checks, then the function sign-offs and the placed partition's checks side by side, 4 threads each (539 s at decf9f4, runs/21) |

## Known weaknesses

- The register files have typical views only, so every timing, power and IR
  figure through them is an estimate (runs/10_third_signoff.rst).
- Two mutants survive because no test can observe them: `window.sv:33` and
  `slide_unit.sv:50` (runs/07_second_pass.rst).
- The top holds the report outputs to their budget with a bound in its layout
  stages that sign-off's constraints do not carry (runs/15_report_budget.rst).
- The partition's and the top's IR drops come from separate runs, so their
  sum is an estimate (runs/14_switch_signoff.rst).
- The partition's LEF keeps its M7 supply pins under its M7 obstruction
  (doc/handoff.rst).
- At the top, the accept-and-load meet of `threshold_restore` is set by two
  bench constants, and a mutant of that arm is seen by the `threshold_flag`
  assertion alone (runs/20_top_tests.rst).
- No metal-only ECO has been run on the spares; the functional ECO stage adds
  cells rather than taking spares (doc/design_review.rst, SP2; runs/21).
- No spare port or ring bit exists, so a change that software controls needs
  new base layers (doc/design_review.rst, SP3).
- The spare check sees dont_touch only in its database form
  (`make check-spares-db-top`), and neither form sees free routing tracks
  near the islands (doc/design_review.rst, SP12 and SP16).
- Flat setup is 10.1 ps below release 1.0's, on a bank's accumulate path
  inside the partition (runs/21_release_2_0.rst).
