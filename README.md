# Bhilai-ACQ

Bhilai-ACQ is the multichannel FFT acquisition engine of an orbiter relay
receiver, in ASAP7 at 1.0 GHz. It windows 50%-overlapped 256-point blocks of
a 24-bit complex sample stream, transforms them with a radix-2^4 pipelined
FFT, keeps the bins of 16 programmed eight-bin channels and broadcasts their
powers to four accumulation partitions. Each partition slides and sums the
powers of eight Doppler-rate hypotheses in 32-bit accumulators held in eight
register-file banks, and reports the sums that reach a threshold at the end
of each dwell. A register ring on its own clock carries configuration, memory
BIST control and status. The design is built as two levels: the partition
`acq_accum`, placed four times, and the top `acq_top` with the spine.

![Routed top: the spine between the four partitions](runs/acq_top_route.png)

## Status

Both levels are **signed off** in run 10 (runs/15_report_budget.rst):
`signoff run --record` gave SIGNOFF PASS for `signoff/acq_accum.toml` and
then for `signoff/acq_top.toml` on the layouts of the flow of commit 49488b9
(figures in runs/signoff.csv), flat timing across both levels meets setup and
hold in `func`, `scan` and `bist` at SS and FF, every routed port delay of the
top lies within the partition's budgets, and every own check passes.
`signoff/pending` is empty. Run 10 keeps run 9's partition and rebuilds the
top with its side of the report outputs held to their budget in the layout
stages.
Release 1.0 (commit 4a56b96) signed both levels off again from a fresh clone,
and release 1.0.1 brings the integration notes to its hand-off (section
Releases). Release 1.1 (commit 01d83b9, run 11) keeps a partition at
threshold 0 quiet, by a functional ECO on those databases: its partition is
signed off, and its top passes every check but the `[frozen]` one, which
stands open on a `tool:` row (section Release 1.1).

Run 9 (runs/14_switch_signoff.rst), the layouts that first time the switch
into and out of memory BIST, ran `make signoff THREADS=8
SIGNOFF_FLAGS=--record` once from a fresh clone of commit c514ab2 with an
empty `build/`: both sign-offs passed, every own check passed, and all four
BIST netlist runs with the layouts' delays at SS and FF passed, over all 36
register files. Its routed top took 68.6% of the period for the report
outputs against their 60% budget, which run 10 mends. The BIST netlist miss of
run 8 had its cause in that switch, which the modes held by case analysis and
never timed at speed (runs/13_bist_switch.rst). The IR drop under memory
BIST, which the whole sign-off runs do not cover, was run as power and IR of
its own configurations: 0.70% in the partition (run 9) and 1.47% at the top
(run 10).

Known weaknesses, each written up in its run record:

- The register files have typical views only, so every timing, power and IR
  figure through them is an estimate, as sign-off notes.
- The window's position reset mutant survives, because no test can observe
  it (runs/07_second_pass.rst).
- A placed top is not a source of the report outputs' budget: they took
  39.75% of the period in the placed top of run 9 and 68.6% in its routed top
  (runs/14_switch_signoff.rst). The top's layout stages now hold them with a
  bound that sign-off's constraints do not carry (runs/15_report_budget.rst).
- The partition's sign-off setup slack is +2.8 ps in runs 9 and 10: its ECO's 15 ps
  margin covers the difference between the router's extraction and
  sign-off's with little to spare. Its clock pins reach 56.7 ps of slew at TT
  against 60 ps.
- The partition's and the top's IR drops come from separate runs; their sum
  is an estimate.
- The layout tables of doc/integration.rst are written from the hand-off and
  checked by `make handoff`, but its power and IR table was brought to runs 9
  and 10 by hand and has no such check.
- The top's Liberty views cover `func` only, and the partition's LEF keeps its
  M7 supply pins under its M7 obstruction (doc/handoff.rst).
- Release 1.1 (runs/19_release_1_1.rst): its threshold flag register is on
  no scan chain; at release a flag mutant was killed only by the
  `threshold_flag` assertion and the drop mutant only by the partition bench
  (since commits 50de906 and 1191a2d the partition bench's compare and the
  top bench kill them, runs/20_top_tests.rst); the ECO's sign-off benches
  leave four of release 1.0's runs of each level to `make eco-check`, since
  the sign-off bench takes at most 12 runs, and the top's
  release 1.1 sign-off at 01d83b9 had a mutant survivor (`hit_arbiter.sv:37`),
  which `ready` in place of `bist_traffic` kills since commit 95222e6; at
  the top, the arm of `accum_config.sv:43` where `accept` and `load` meet
  changes no report, since the spine's next `bin_load` follows within a
  block, so there only the `threshold_flag` assertion sees it
  (runs/20_top_tests.rst); the top's `[frozen]` check stands open on a
  `tool:` row; the ECO's cut points rest on random patterns, and the
  sign-off's equivalence check is their proof.

The RTL is frozen at commit 4512f39 (runs/06_rtl_freeze.rst): from there on
an RTL change needs a reason from a report, a review or a failing test.

## Releases

Each release is named by its commit; the repository carries no tags.

| release | commit | what changed |
|---|---|---|
| 1.0 | 4a56b96 | first release: both levels signed off on run 10's layouts |
| 1.0.1 | 8d801e6 | integration notes from the hand-off; no design, constraint or layout change |
| 1.1 | 01d83b9 | threshold 0 keeps a partition quiet: a functional ECO on release 1.0's databases; partition signed off, top open on a `tool:` row (section Release 1.1) |

Release 1.0: a fresh clone of commit 4a56b96 with an empty `build/` ran
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` once (runs/16_release.rst):
both levels gave SIGNOFF PASS with the release bars (`signoff run
--release`, the record of run 10 compared), every own check passed, and all
four BIST netlist runs with the layouts' delays at SS and FF passed over all
36 register files. Its layouts are run 10's. Signed off are `acq_accum` and
`acq_top` in `func`, `bist` and `scan`; `make handoff` gives the hand-off
files (doc/handoff.rst, doc/integration.rst). Nothing stood in
`signoff/pending` at release.

Release 1.0.1 is commit 8d801e6 (runs/17_release_1_0_1.rst). It keeps release 1.0's design and
layouts. Its integration notes take their layout tables (pins, partition
places, supply pins, feed points, clock arrivals) from the hand-off files
through doc/integration_tables.rst, and `make handoff` fails when that file
differs from what the hand-off gives. `make handoff THREADS=8` ran at commit
760956e on layouts rebuilt from a clean checkout of commit 2a8fadb (the
design and flow of 4a56b96), whose final DEFs and other hand-off files have
the sizes of release 1.0's. No sign-off was run again for 1.0.1.

## Release 1.1

Release 1.1 is commit 01d83b9 (runs/19_release_1_1.rst). It changes one
behaviour: with `threshold` 0 a partition makes no hit and no report, and its
`drop_count` does not count (doc/interface.rst). Release 1.0 stays as it is:
`rtl/`, `tb/`, `model/`, `constraints/` and the layout stages are release
1.0's, and `make signoff` still rebuilds its databases, equal to run 10's,
and signs them off. The change is kept as patches in `eco/`, which `make
eco-sources` applies to a copy under `build/eco/src`: the configuration keeps
a register, `threshold_enabled`, that loads with the working configuration
and equals the OR of its threshold, and the banks gate their hit candidate
with it. `make eco-check` runs the new tests and release 1.0's on that copy,
the new tests on release 1.0's RTL, where they must fail, and two mutants
(runs/18_release_1_1_patches.rst, runs/19).

Its layouts are run 11, a functional ECO on release 1.0's final databases:
`make eco` synthesizes the patched RTL, finds with
`flow/common/eco_cones.py` the 640 registers whose next state changed and the
start nets that the new register may gate, and brings 30 cells into release
1.0's routed partition with every start cell locked
(`flow/acq_accum/functional_eco.tcl`). The top keeps its cells, wires and
pins, and takes the ECO's partition views, GDS and netlist. `make
eco-handoff` gathers both levels' ECO databases and views;
doc/integration_tables_1_1.rst comes from them.

A fresh clone of commit 9ee8e75 with an empty `build/` ran `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` once (1 h 45 min, exit 0), having taken
01d83b9's two `signoff/pending` rows before its first top sign-off:

| release 1.1 (run 11) | result |
|---|---|
| partition sign-off, `signoff/acq_accum_eco.toml --record` | SIGNOFF PASS: setup +3.1 ps (release 1.0 +2.8), hold +8.8 ps, 47.8 mW, IR 0.53%; equivalence with the patched synthesis and the RTL check against the patched RTL pass |
| top sign-off, `signoff/acq_top_eco.toml --record` | SIGNOFF OPEN: 28 checks pass (setup +49.5 ps, hold +10.1 ps, 231.2 mW, IR 1.85%); open are `frozen`, which refuses a start equal to the unchanged top, and the four goals it feeds, under `tool:` rows of `signoff/pending`, with `make check-eco-top-kept` standing in |
| `[frozen]` figures, partition (goals) | 31 cells added (at most 40), 0 removed, 0 moved, 0 resized, 532 nets rerouted (at most 600); placement, pins and outline unchanged |
| `[frozen]` figures, top | not given by the check; DEF, netlist and SPEF equal to release 1.0's byte for byte (`make check-eco-top-kept`) |
| hit compare path from registers, release 1.0 / 1.1 | +80.5 / +74.3 ps (the gates are on the enable terms, not the compare) |
| flat timing, final netlists, release 1.0 / 1.1 | setup at SS +29.2 / +27.9 ps, hold at FF +9.2 / +9.2 ps |
| port budgets | every routed port delay within the partition's budgets, report outputs 37.7% of 60% |
| own checks (`make eco-own-checks`) | floorplan and scan targets, scan shift of all chains, X checks, bin latency, clock targets, the top kept: all pass |
| BIST netlist runs on the ECO's netlists (`make eco-bist-netlist`) | pass and stuck-bit runs pass at SS and FF with the layouts' delays, over all 36 register files |

Release 1.1's own weaknesses are listed above. After it, commit 95222e6 keeps
the top's `ready` run in its sign-off bench in place of `bist_traffic`, which
kills a mutant that survived. Commits 36ae701 to f97bacf add two top tests
(runs/20_top_tests.rst): the first update of `threshold_restore` is timed so
that its accept meets a `bin_load` in `u_accum_ne`, which no top run did
before, and `threshold_zero` gains a segment with `report_ready` held low in
which `u_accum_ne`'s hit registers are full at its first quiet readout;
`make eco-check` runs a mutant of the flag that ignores the meeting, which
fails the partition bench and, at the top, the flag's assertion, and the drop
mutant now fails the top bench too. Commit 50de906 ends the partition's
`threshold_restore` with threshold 0 accepted in the middle of a readout, on
which the flag mutant fails the bench's compare as well as its assertion. At commit eaf4bb2 the partition's ECO sign-off
is SIGNOFF PASS as before, and the top's is OPEN on the same rows, with 28
checks passing, 762 of 762 branches, mutants 29 of 30 and every figure as
before. With the release bars (`--release`, at
2b04116), the partition's ECO sign-off gives SIGNOFF PASS (30 passed, the
record compared) and the top's SIGNOFF FAIL, on its open `frozen` and
`goals` items alone (29 passed).

## Targets and results

| target (specification) | measured (run 10, flow of commit 49488b9, signed off again by release 1.0 at commit 4a56b96; BIST netlist runs of run 9 and of release 1.0) | release 1.1 (run 11, commit 01d83b9, fresh-clone `make signoff`; runs/19) | run |
|---|---|---|---|
| main clock 1.0 GHz, setup at SS with 5% OCV, extracted | partition +2.8 ps; top +49.5 ps; flat +29.2 ps | partition +3.1 ps; top +49.5 ps; flat +27.9 ps | sign-off runs, `make top-flat-timing`, runs/15 |
| hold at SS and FF | partition +8.8 ps; top +10.1 ps; flat +9.2 ps (FF) in all three modes | partition +8.8 ps; top +10.1 ps; flat +9.2 ps (FF) in all three modes | sign-off runs, runs/15 |
| one 256-bin block every 256 cycles | 256 cycles a block, sustained | 256 cycles a block (release 1.1 top bench) | top bench `workload` |
| bin to last accumulator write within 10 cycles | 9 cycles free bank, 10 for a colliding pair; fails on two bad inputs as it should | 9 and 10 cycles (`make eco-own-checks`) | `make bin-latency bin-latency-bad-inputs`, runs/08 |
| SLVT at most 28% of cells | 8.4% partition, 7.8% top spine (routed) | 8.4% partition, 7.8% top spine | `make check-floorplan-accum check-floorplan-top` |
| partition starting utilization 54% | 54.0% | 54.0% | `make check-floorplan-accum` |
| partition near 5:1 (own bound 5%), every pin on the spine edge | 262.01 x 50.76 um (5.16:1), every pin south | as release 1.0 | `make check-floorplan-accum`, runs/09 |
| top 4:1 (own bound 2%), no pins on the long edges | 531.58 x 133.92 um (3.97:1), pins west and east only | as release 1.0 | `make check-floorplan-top`, runs/09 |
| die area goals: partition at most 13,300 um2, top at most 71,500 um2 | 13,299.5 um2 and 71,189 um2 | 13,299.5 um2 and 71,189 um2 | sign-off goals, runs/15 |
| channels between partitions at most 10 um | 5.35 um | 5.35 um | `make check-floorplan-top` |
| routing M1 to M5 (partition), M1 to M7 with power on M8, M9 (top) | partition signals on M1 to M5, supply pins on M7; top on M1 to M7 | as release 1.0 | sign-off routing, `make check-floorplan-*` |
| static IR drop within 3% per rail (0.75% partition, 2.25% top) | partition 0.53%; top 1.85%; under BIST 0.70% (run 9) and 1.47% | partition 0.53%; top 1.85%; under BIST not run | sign-off ir, runs/14, runs/15 |
| scan chains of at most 400 flops, partition chains on the spine edge | longest 375; 28 a partition, 130 at the top; all flushed | longest 375; all flushed (`make eco-own-checks`) | `make scan-shift-accum scan-shift-top` |
| clock skew and insertion at the port registers (own targets: 30 ps; 400 ps partition, 700 ps top) | partition 21.2 ps, 327.1 ps; top 6.2 ps, 584.9 ps | partition 21.0 ps, 327.0 ps; top 6.2 ps, 584.9 ps | `make check-clocks-accum check-clocks-top` |
| budgets in every placed context | every routed port delay within its budget; report outputs 37.7% at most against 60% (68.6% in run 9) | every routed port delay within its budget; report outputs 37.7% | doc/plan.rst, Partition budgets; runs/15 |
| memory BIST over all 36 macros on the final netlists | pass and stuck-bit runs pass at SS and FF with the layouts' delays (run 9) | pass and stuck-bit runs pass at SS and FF with the layouts' delays | `make bist-netlist`, runs/14 |
| cells (limits 48,000 partition, 40,000 top) | 28,647 and 30,407 synthesized | 28,856 (sign-off count) and 30,407 synthesized | sign-off size |
| coverage at least 90% of lines and branches | 100% at both levels | partition 100%; top 100% of lines, 761 of 762 branches (762 of 762 from commit 5bd3b22 on, runs/20) | sign-off coverage |
| mutants | pass at both levels | pass at both levels (29 and 28 of 30; the top 29 of 30 from commit 95222e6 on, runs/19, runs/20) | sign-off mutants, runs/03_mutants.rst |

## Building and testing

You need the installed sign-off command `signoff`, the open tools on the
machine (Verilator, OpenROAD, KLayout, Python 3) and the team's synthesis,
layout, simulation and equivalence tools; `tools/README.rst` names them,
their versions and the step each one runs. Make `build/` a link to a folder
with room (the layouts take a few GB).

| command | what it does |
|---|---|
| `make signoff` | both levels of release 1.0 from a clean checkout to GDS, release 1.1's ECO on them, the four sign-offs, the project's own checks and the BIST netlist runs of both releases; `SIGNOFF_FLAGS=--release` applies the release bars. Run 9 took 1 h 41 min from a fresh clone on 15 cores with release 1.0 alone (runs/14_switch_signoff.rst), and both releases 1 h 45 min (runs/19_release_1_1.rst) |
| `make accum-final`, then `make top-final` | a level from synthesis to GDS and views (run them as two calls, so that the top takes the routed partition's views) |
| `make handoff` | gathers GDS, DEF, database, LEF, Liberty and SPEF at SS, TT and FF, netlist and the constraints of each mode of both levels in `build/handoff/`, reads every LEF and Liberty view back and lists the files in `files.txt` (doc/handoff.rst) |
| `make test-handoff-readback` | shows the read-back refusing damaged copies of the views |
| `make integration-tables` | writes doc/integration_tables.rst from `build/handoff/` after a new layout; `make handoff` fails while it differs |
| `make eco-check` | release 1.1's benches on the patched copy, the new tests on release 1.0's RTL, and the drop, flag and meet mutants (runs/18, runs/19, runs/20) |
| `make eco` | release 1.1's layouts from release 1.0's final databases: the partition ECO, its GDS and views, the top's GDS, views, flat timing and budgets with it, and the hit compare paths of both releases (runs/19) |
| `make signoff-eco`, `make eco-own-checks`, `make eco-bist-netlist` | release 1.1's sign-offs (partition first), own checks and BIST netlist runs |
| `make eco-handoff` | release 1.1's hand-off in `build/eco/handoff`, checked against doc/integration_tables_1_1.rst |
| `make test-integration-tables` | shows that check refusing a copy of the hand-off with one pin moved |
| `make accum-equivalence` | proves the placed partition equal to the RTL |
| `make top-flat-timing` | flat timing across both levels with extracted parasitics, one session a corner and mode |
| `make check-floorplan-accum check-floorplan-top` | holds the layouts to the floorplan and scan targets |
| `make check-clocks-accum check-clocks-top` | holds the port registers' clock arrivals to the skew and insertion targets |
| `make xcheck-accum xcheck-top bin-latency scan-shift-accum scan-shift-top` | reset X checks, bin latency, scan flush |
| `make bin-latency-bad-inputs` | runs the bin latency bench with a limit of 8 cycles and with a bank one cycle slower, and passes only if both runs fail with the expected errors |
| `make bist-netlist` | memory BIST over the ring on both final netlists, with the layouts' delays at SS and FF (runs/11_bist_netlist.rst) |
| `signoff run signoff/acq_accum.toml`, then `signoff/acq_top.toml` | the sign-off of each level (release 1.1: `signoff/acq_accum_eco.toml`, then `signoff/acq_top_eco.toml`, after `make eco`) |
| `signoff run signoff/acq_accum_bist.toml --only power,ir`, then `signoff/acq_top_bist.toml` | power and IR drop under memory BIST |
| `bash .ci/run` | what CI runs on every landing: the short checks with release 1.1's benches, then the two function sign-offs, the layout steps and release 1.1's lock, design and bench checks side by side, 4 threads each (9.2 minutes on commit c514ab2, runs/08_bin_latency_and_ci.rst) |

Give every make call of one build the same `THREADS` (4 by default), since
synthesis counts it among its inputs.

The specification is `doc/plan.rst` with `doc/interface.rst`; the review of
the plan is `doc/design_review.rst`. The reference model is `model/`.
`doc/integration.rst` guides the integration of the block into a chip.
`runs/` keeps the table of runs and a record of each run that decided
something.
