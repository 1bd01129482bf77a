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

Both levels are **signed off**. `signoff run signoff/acq_accum.toml` and then
`signoff run signoff/acq_top.toml` each gave SIGNOFF PASS, the top with its
`levels` check on the partition's passing run (runs/07_second_pass.rst,
figures in runs/signoff.csv). Both layouts come from the flow of commit
f6cc18e; a clean build of that commit (`make accum-final`, then `make
top-final`, from an empty `build/`) gave the same DEFs and netlists, and
`make signoff` in a fresh clone gave SIGNOFF PASS at both levels, its own
checks passing once commit 2c8dbd7 had pointed them at the final layouts. Flat
timing across both levels meets setup and hold in `func`, `scan` and `bist`
at SS and FF.

`signoff/pending` holds one row of the project's own checks: the bin latency
check (`make bin-latency`) has not yet been seen to fail on a bad input. The
IR drop under memory BIST, which the whole sign-off runs do not cover (they
take the functional workload), was run as power and IR of its own
configurations: 0.69% in the partition and 1.45% at the top.

The RTL is frozen at commit 4512f39 (runs/06_rtl_freeze.rst): from there on
an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target (specification) | measured | run |
|---|---|---|
| main clock 1.0 GHz, setup at SS with 5% OCV, extracted | partition +28.9 ps; top +41.3 ps; flat +31.3 ps | sign-off runs, `make top-flat-timing`, runs/07 |
| hold at SS and FF | partition +8.7 ps; top +8.0 ps; flat +8.2 ps (FF) in all three modes | sign-off runs, runs/07 |
| one 256-bin block every 256 cycles | 256 cycles a block, sustained | top bench `workload` |
| bin to last accumulator write within 10 cycles | 9 cycles free bank, 10 for a colliding pair | `make bin-latency` |
| SLVT at most 28% of cells | 4.6% partition, 6.1% top spine (routed) | `make check-floorplan-accum check-floorplan-top` |
| partition starting utilization 54% | 54.0% | `make check-floorplan-accum` |
| partition near 5:1, every pin on the spine edge | 253.37 x 52.38 um (4.84:1), every pin south | `make check-floorplan-accum` |
| top 4:1, no pins on the long edges | 514.30 x 137.16 um (3.75:1), pins west and east only | `make check-floorplan-top` |
| channels between partitions at most 10 um | 5.35 um | `make check-floorplan-top` |
| routing M1 to M5 (partition), M1 to M7 with power on M8, M9 (top) | partition signals on M2 to M5, supply pins on M7; top on M2 to M7 | sign-off routing |
| static IR drop within 3% per rail (0.75% partition, 2.25% top) | partition 0.53%; top 1.90%; under BIST 0.69% and 1.45% | sign-off ir, runs/07 |
| scan chains of at most 400 flops, partition chains on the spine edge | longest 375; 28 a partition, 130 at the top; all flushed | `make scan-shift-accum scan-shift-top` |
| clock skew and insertion at the port registers (30 ps; 400 ps partition, 700 ps top) | partition 25.6 ps, 316.5 ps; top 11.4 ps, 602.4 ps | `make check-clocks-accum check-clocks-top` |
| budgets in every placed context | every routed port delay within its budget, nearest by 1.2% of the period | doc/plan.rst, Partition budgets |
| cells (limits 48,000 partition, 40,000 top) | 28,842 and 30,463 synthesized | sign-off size |
| coverage at least 90% of lines and branches | pass at both levels | sign-off coverage |
| mutants | pass at both levels | sign-off mutants, runs/03_mutants.rst |

## Building and testing

You need the installed sign-off command `signoff`, the open tools on the
machine (Verilator, OpenROAD, KLayout, Python 3) and the team's synthesis,
layout, simulation and equivalence tools; `tools/README.rst` names them,
their versions and the step each one runs. Make `build/` a link to a folder
with room (the layouts take a few GB).

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, both sign-offs and the project's own checks |
| `make accum-final`, then `make top-final` | a level from synthesis to GDS and views (run them as two calls, so that the top takes the routed partition's views) |
| `make handoff` | gathers GDS, LEF, Liberty, netlists, SPEF and the constraints of each mode of both levels in `build/handoff/` |
| `make accum-equivalence` | proves the placed partition equal to the RTL |
| `make top-flat-timing` | flat timing across both levels with extracted parasitics, one session a corner and mode |
| `make check-floorplan-accum check-floorplan-top` | holds the layouts to the floorplan and scan targets |
| `make check-clocks-accum check-clocks-top` | holds the port registers' clock arrivals to the skew and insertion targets |
| `make xcheck-accum xcheck-top bin-latency scan-shift-accum scan-shift-top` | reset X checks, bin latency, scan flush |
| `signoff run signoff/acq_accum.toml`, then `signoff/acq_top.toml` | the sign-off of each level |
| `signoff run signoff/acq_accum_bist.toml --only power,ir`, then `signoff/acq_top_bist.toml` | power and IR drop under memory BIST |
| `bash .ci/run` | what CI runs on every landing |

Give every make call of one build the same `THREADS` (4 by default), since
synthesis counts it among its inputs.

The specification is `doc/plan.rst` with `doc/interface.rst`; the review of
the plan is `doc/design_review.rst`. The reference model is `model/`.
`runs/` keeps the table of runs and a record of each run that decided
something.
