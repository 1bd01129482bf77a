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

![Routed top of release 2.1: the spine between the four partitions](runs/acq_top_route.png)

## Status

The current release is **2.1**, commit e7655de (runs/23_release_2_1.rst). It mends four
faults of release 2.0.1 in the RTL: an underrun at sample 128 b + 129 lost the
restart's `bin_load`, `power_shift` took effect one point late, the last
readouts before a `bin_load` block took the next configuration's threshold,
and `rst_n` alone during a capture could tear the status word. Flat timing
and the partition budgets now fail `make signoff` on a miss. Both levels
were laid out again (run 14), and release 2.0.1's refusal of a BIST update
during BIST is part of the RTL.

| level | sign-off | verdict |
|---|---|---|
| `acq_accum` | `--record` on run 14, then `--release` from a fresh clone | SIGNOFF PASS (28 checks), then SIGNOFF PASS (29, record compared) |
| `acq_top` | `--record` on run 14, then `--release` from a fresh clone | 28 checks passed, `levels` failed on a partition report older than three assertion edits; then SIGNOFF PASS (30, levels and record included) |

`signoff/pending` is empty. The specification is `doc/plan.rst` with
`doc/interface.rst`; the review of the plan is `doc/design_review.rst`; the
integration notes are `doc/integration.rst` and the hand-off is described in
`doc/handoff.rst`. `runs/` keeps a record of every run that decided
something, and `runs/runs.rst` the table of them. `tools/README.rst` names
the team's tools and the step that each one runs.

## Targets and results

| target (specification) | release 2.1, run 14 | release 2.0.1, run 13 | run |
|---|---|---|---|
| main clock 1.0 GHz, setup at SS with 5% OCV, extracted | partition +10.9 ps; top +57.5 ps; flat +12.8 ps | +10.4; +68.0; +19.1 ps | sign-off runs, `make top-flat-timing` |
| hold at SS and FF | partition +7.9 ps; top +8.8 ps; flat +9.3 ps (FF), all three modes | +7.9; +6.3; +6.3 ps | sign-off runs, `make top-flat-timing` |
| flat timing across both levels in all three modes, judged | no negative setup or hold in six runs; the check refuses four bad copies | written, not judged | `make top-flat-timing`, `make test-check-flat-timing` |
| budgets in every placed context, judged against the partition's shares | every routed delay within its share, report outputs 35.7% of 60%; the check refuses four bad copies | 38.8% of 60%, not judged | `make top-budgets-final`, `make test-check-budgets` |
| a restart's first block carries `bin_load`, also after an underrun at sample 128 b + 129 | first report at the restart's block 4, sums of its blocks 0 to 3; an update checked in the gap reaches the partitions | the dwell ran on across the gap | top runs `underrun_load`, `underrun_update`, `make mutants-faults` |
| every bin of a block under one configuration | point 0 takes the new `power_shift` | point 0 kept the old shift | top run `shift_switch` |
| a block's readouts tested against its working threshold | the banks take the new threshold 32 cycles after `bin_load` | the last bins before `bin_load` took the next threshold | partition run `threshold_swap` |
| a capture loads one whole snapshot under `rst_n` alone | the snapshot holds from the acknowledge to the ring's load | it could change under the ring's load | unit run `snapshot_hold` |
| a BIST update during BIST is refused | `update_refused` set and cleared by capture, BIST ends with its own results, engine restarts | the same, as a metal-only ECO | top run `bist_refused` (sign-off bench), spine unit run |
| one 256-bin block every 256 cycles | 256 cycles a block, sustained | the same | top bench `workload` |
| bin to last accumulator write within 10 cycles | 9 cycles a free bank, 10 a colliding pair | the same | `make bin-latency bin-latency-bad-inputs` |
| threshold 0 keeps a partition quiet | no hit, report or drop at threshold 0 | the same | benches `threshold_zero`, `threshold_restore`, `threshold_swap` |
| SLVT at most 28% of cells | 4.3% partition, 6.3% top | 8.4%, 8.3% | `make check-floorplan-accum check-floorplan-top` |
| partition near 5:1, top 4:1, pins and floorplan | release 1.0's outlines and pins, unchanged | the same | `make check-floorplan-accum check-floorplan-top` |
| die area goals: partition at most 13,300 um2, top at most 71,500 um2 | 13,299.5 and 71,189 um2 | the same | sign-off goals |
| static IR drop within 3% (0.75% partition, 2.25% top) | partition 0.53%; top 1.86%; under BIST 0.70% and 1.27% | 0.53%; 1.85%; 0.70% and 1.27% | sign-off ir, `make signoff-bist` |
| scan chains of at most 400 flops | longest 378; 28 chains in the partition and 130 at the top, all flushed | longest 376, all flushed | `make scan-shift-accum scan-shift-top` |
| clock skew and insertion at the port registers (own targets: 30 ps; 400 ps partition, 700 ps top) | partition 22.3 ps, 369.7 ps; top 12.6 ps, 641.8 ps | partition 17.6, 343.6 ps; top 8.0, 632.4 ps | `make check-clocks-accum check-clocks-top` |
| memory BIST over all 36 macros on the final netlists | pass and stuck-bit runs pass at SS and FF with the layouts' delays, over all 36 register files | pass at SS and FF | `make bist-netlist` |
| spare cells, about 1% of each level, every cell within 25 um of an island | top 465 free, 20.5 um at most to an island; partition 361 free, 20.7 um | 461 free (4 in use) and 361 free | `make check-spares-db-top check-spares-db-accum` |
| coverage at least 90% of lines and branches | lines 100% at both levels (372 and 1,898); branches 149 of 150 (partition), 779 of 780 (top), missing `ring_segment.sv:197`'s reset-snapshot arm | 100% | sign-off coverage |
| mutants | 29 of 30 at each level (`slide_unit.sv:50`, `window.sv:33`); control 20 of 20 and 19 of 20 (top, `accum_config.sv:51`) | 29 of 30 at each level | sign-off mutants |

## Releases

Each release is named by its commit; the repository carries no tags. Each
is rebuilt from a fresh clone of its commit with an empty `build/`.

| release | commit | what changed | rebuilt by |
|---|---|---|---|
| 1.0 | 4a56b96 | first release: both levels signed off on run 10's layouts (runs/16_release.rst) | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` |
| 1.0.1 | 8d801e6 | integration notes from the hand-off; no design, constraint or layout change (runs/17) | `make handoff THREADS=8` |
| 1.1 | 01d83b9 | threshold 0 keeps a partition quiet, as a functional ECO on release 1.0's databases (runs/19, runs/20) | `make signoff THREADS=8 SIGNOFF_FLAGS=--record` |
| 2.0 | decf9f4 | release 1.1's change in the RTL, spare cells at both levels, both levels laid out again (runs/21) | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` at decf9f4 |
| 2.0.1 | 8e38a8a | a BIST update during BIST is refused, as a metal-only ECO of the top on release 2.0's layouts, which `make signoff` rebuilds byte for byte first; masks M2, V1, V2, M3, V3, M4 (runs/22) | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` |
| 2.1 | e7655de | four faults mended in the RTL (underrun load, `power_shift` at point 0, threshold at the end of a block, torn snapshot), release 2.0.1's change in the RTL, flat timing and budgets judged, both levels laid out again (runs/23) | `make signoff THREADS=8 SIGNOFF_FLAGS=--release` |

## Building and testing

You need the installed sign-off command `signoff`, the open tools on the
machine (Verilator, OpenROAD, KLayout, ImageMagick, Python 3) and the team's synthesis,
layout, simulation and equivalence tools; `tools/README.rst` names them,
their versions and the step each one runs. Make `build/` a link to a folder
with room (the layouts take a few GB), and give every make call of one build
the same `THREADS` (4 by default), since synthesis counts it among its inputs.

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the partition's and the top's sign-offs, the own checks (flat timing and budgets included), the BIST netlist runs, the power and IR runs under memory BIST and the hand-off; `SIGNOFF_FLAGS=--release` applies the release bars (1 h 49 min from a fresh clone on 15 cores, runs/23) |
| `make accum-final`, then `make top-final` | a level from synthesis to GDS and views; the top's also runs flat timing and the routed budgets, and fails on negative flat slack or a delay over its share |
| `make check-flat-timing check-budgets`, `make test-check-flat-timing test-check-budgets` | the two checks on the final top, and each refusing its bad copies |
| `make handoff` | GDS, DEF, LEF, Liberty of every mode at SS, TT and FF, SPEF, netlist and the constraints of each mode of both levels in `build/handoff/`, read back, with the tables of doc/integration.rst and doc/spare_cells.rst checked against them |
| `make own-checks` | floorplan and scan targets, clock targets, spare cells, scan flush, reset X checks, bin latency, flat timing and budgets on the final layouts |
| `make check-spares-accum`, `make test-check-spares` | the partition's spare cells from its DEF, and the check refusing two damaged copies |
| `make check-spares-db-accum check-spares-db-top`, `make test-check-spares-db` | the spare cells of each level with dont_touch and used spares read from the database, and the check on copies with one spare changed |
| `make bist-netlist` | memory BIST over the ring on both final netlists with the layouts' delays at SS and FF |
| `make signoff-bist` | power and IR drop of both levels under memory BIST |
| `make bench-rest`, `make mutants-threshold` | the bench runs that the sign-off bench leaves out, and the threshold mutants, each of which must fail |
| `make mutants-faults`, `make units-faults` | the mutants that each undo one mend (tests/mutants/README.rst), each of whose runs must fail, and the unit runs of those faults on the RTL |
| `bash .ci/run` | what CI runs on every landing: the short checks, the fault and threshold mutants, then the function sign-offs and the placed partition's checks side by side, 4 threads each (730 s at e7655de, runs/23) |

The release 1.1 functional ECO (`flow/functional_eco.mk`, doc/functional_eco.rst)
and the release 2.0.1 metal-only ECO (`eco/`, doc/metal_eco.rst) stay in the
tree, but the Makefile no longer includes their rules. Run them at their
release commits, 01d83b9 and 8e38a8a.

## Known weaknesses

- The register files have typical views only, so every timing, power and IR
  figure through them is an estimate (runs/10_third_signoff.rst).
- Two mutants survive because no test can observe them: `window.sv:33` and
  `slide_unit.sv:50` (runs/07_second_pass.rst). A third, the flag of an
  accept that meets `bin_load` stuck at 0 (`accum_config.sv:51`), changes
  nothing at the ports, since the next `bin_load` loads the flag again
  before any readout reports; only the `threshold_flag` assertion sees it,
  and the sign-off's mutants run without assertions (runs/23).
- Neither sign-off bench reaches the snapshot's reset arm
  (`ring_segment.sv:197`, a capture acknowledged while the `clk` side is in
  reset); the ring segment's unit bench does.
- The top holds the report outputs to their budget with a bound in its layout
  stages that sign-off's constraints do not carry (runs/15_report_budget.rst).
- The partition's and the top's IR drops come from separate runs, so their
  sum is an estimate (runs/14_switch_signoff.rst).
- The partition's LEF keeps its M7 supply pins under its M7 obstruction
  (doc/handoff.rst).
- At the top, the accept-and-load meet of `threshold_restore` is set by two
  bench constants, and a mutant of that arm is seen by the `threshold_flag`
  assertion alone (runs/20_top_tests.rst).
- No spare port or ring bit exists, so a change that software controls needs
  new base layers (doc/design_review.rst, SP3).
- The spare checks do not see free routing tracks near the islands
  (doc/design_review.rst, SP16).
- Flat setup is +12.8 ps, 16.4 ps below release 1.0's and 6.3 ps below
  release 2.0's (runs/21_release_2_0.rst, runs/23).
- No committed run covers `rst_n` or `ring_rst_n` alone while a refused
  request is in flight, and `update_refused` does not tell its two causes
  apart (runs/22).
- The banks take a new threshold 32 cycles after `bin_load`. That is right
  only because blocks are whole, the `bin_load` block never reports and a
  queued update waits at most 16 cycles; the assertions `threshold_steady`
  and `threshold_settled` check it in simulation, and nothing proves it
  (runs/23).
- `load_passed` checks in simulation alone that no `bin_load` stays with a
  block that never reaches the bin bus, and `underrun_update` does not check
  that its update still lands at the start of the invalid block (runs/23).
- The top bench's scoreboard can take a report for an entry of any open
  segment with the same word, so a run that repeats report words across
  segments can hide a fault; `shift_switch` gives its segments distinct
  words (runs/23).
- Only the ring segment's unit run puts `rst_n` between a capture's
  acknowledge and the ring side's load, without delays. The shadow margins
  in the crossing waivers (about 2 `clk` cycles at the partitions) hold for
  `ring_clk` at 100 MHz.
- The flat timing check reads the summaries of the six runs, not their logs,
  and the budget check judges setup at SS alone.
