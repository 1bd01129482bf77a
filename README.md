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

![Routed top of release 2.0.1: the spine between the four partitions](runs/acq_top_eco_route.png)

## Status

The current release is **2.0.1**, commit 8e38a8a (runs/22_release_2_0_1.rst).
It refuses an update with `bist_start` that arrives while memory BIST runs,
as a metal-only ECO on release 2.0's top: four spare cells of one island and
new wires on M2 to M4. The partition is release 2.0's.

| level | sign-off | verdict |
|---|---|---|
| `acq_accum` | `--record` on run 13, then `--release` from a fresh clone | SIGNOFF PASS (28 checks), then SIGNOFF PASS (29, record compared) |
| `acq_top`, ECO (`signoff/acq_top_eco.toml`, with `[frozen]`) | `--record` on run 13, then `--release` from a fresh clone | SIGNOFF PASS (30 checks, frozen and goals included), then SIGNOFF PASS (31, levels and record included) |

`signoff/pending` is empty. The specification is `doc/plan.rst` with
`doc/interface.rst`; the review of the plan and of the ECO is
`doc/design_review.rst`; the ECO is described in `doc/metal_eco.rst`; the
integration notes are `doc/integration.rst` and the hand-off is described in
`doc/handoff.rst`. `runs/` keeps a record of every run that decided
something, and `runs/runs.rst` the table of them.

## Targets and results

| target (specification) | release 2.0.1, run 13 | release 2.0, run 12 | run |
|---|---|---|---|
| main clock 1.0 GHz, setup at SS with 5% OCV, extracted | partition +10.4 ps; top +68.0 ps; flat +19.1 ps | +10.4; +68.0; +19.1 ps | sign-off runs, `make eco-top-flat-timing` |
| hold at SS and FF | partition +7.9 ps; top +6.3 ps; flat +6.3 ps (FF), all three modes | +7.9; +6.3; +6.3 ps | sign-off runs, `make eco-top-flat-timing` |
| a BIST update during BIST is refused | `update_refused` set and cleared by capture, BIST ends with its own results, engine restarts; both mutants fail | ignored without a trace | `make eco-tests`, top run `bist_refused` |
| metal-only change: no cell added, removed, resized or moved | 0, 0, 0, 0; base layers, pins, outline, ports and clock tree kept; M1 and M5 to M9 unchanged | (release 2.0 is the base) | sign-off frozen and goals |
| masks changed | M2, V1, V2, M3, V3, M4 (GDS comparison) | | `make build/eco/acq_top/eco_layers.txt` |
| one 256-bin block every 256 cycles | 256 cycles a block, sustained | the same | top bench `workload` |
| bin to last accumulator write within 10 cycles | 9 cycles a free bank, 10 a colliding pair | the same | `make bin-latency bin-latency-bad-inputs` |
| threshold 0 keeps a partition quiet | no hit, report or drop at threshold 0 | the same | benches `threshold_zero`, `threshold_restore` |
| SLVT at most 28% of cells | 8.4% partition, 8.3% top spine | the same | `make check-floorplan-accum check-floorplan-top` |
| partition near 5:1, top 4:1, pins and floorplan | release 1.0's outlines and pins, unchanged | the same | `make check-floorplan-accum check-floorplan-top` |
| die area goals: partition at most 13,300 um2, top at most 71,500 um2 | 13,299.5 and 71,189 um2 | the same | sign-off goals |
| static IR drop within 3% (0.75% partition, 2.25% top) | partition 0.53%; top 1.85%; under BIST 0.70% and 1.27% | 0.53%; 1.85%; 0.70% and 1.27% | sign-off ir, `make signoff-bist` |
| scan chains of at most 400 flops | longest 376, all flushed | the same | `make scan-shift-accum scan-shift-top` |
| clock skew and insertion at the port registers (own targets: 30 ps; 400 ps partition, 700 ps top) | partition 17.6 ps, 343.6 ps; top 8.0 ps, 632.4 ps | the same | `make check-clocks-accum check-clocks-top` |
| budgets in every placed context | report outputs 38.8% of 60% | the same | `make eco-top-final` (budgets) |
| memory BIST over all 36 macros on the final netlists | pass and stuck-bit runs pass at SS and FF with the layouts' delays, over all 36 register files | pass at SS and FF | `make bist-netlist` |
| spare cells, about 1% of each level, every cell within 25 um of an island | top: 4 in use, 461 free, 21.3 um to free spares; partition 361 free, 19.9 um | 465 and 361 free | `make check-spares-db-top check-spares-db-accum` |
| coverage at least 90% of lines and branches | 100% at both levels (top 1,867 lines, 762 branches) | 100% | sign-off coverage |
| mutants | 29 of 30 at each level (survivors `slide_unit.sv:50`, `window.sv:33`); control 20 of 20 at the top | 29 of 30 at each level | sign-off mutants |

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

## Building and testing

You need the installed sign-off command `signoff`, the open tools on the
machine (Verilator, OpenROAD, KLayout, ImageMagick, Python 3) and the team's synthesis,
layout, simulation and equivalence tools; `tools/README.rst` names them,
their versions and the step each one runs. Make `build/` a link to a folder
with room (the layouts take a few GB), and give every make call of one build
the same `THREADS` (4 by default), since synthesis counts it among its inputs.

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the partition's and the top's sign-offs, the own checks (flat timing and budgets included), the BIST netlist runs, the power and IR runs under memory BIST and the hand-off; `SIGNOFF_FLAGS=--release` applies the release bars |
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
| `bash .ci/run` | what CI runs on every landing: the short checks, the fault and threshold mutants, then the function sign-offs and the placed partition's checks side by side, 4 threads each |

The release 1.1 functional ECO (`flow/functional_eco.mk`, doc/functional_eco.rst)
and the release 2.0.1 metal-only ECO (`eco/`, doc/metal_eco.rst) stay in the
tree, but the Makefile no longer includes their rules. Run them at their
release commits, 01d83b9 and 8e38a8a.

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
- No spare port or ring bit exists, so a change that software controls needs
  new base layers (doc/design_review.rst, SP3).
- The spare checks do not see free routing tracks near the islands
  (doc/design_review.rst, SP16).
- Flat setup is 10.1 ps below release 1.0's, on a bank's accumulate path
  inside the partition (runs/21_release_2_0.rst).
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
