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

The partition `acq_accum` is **signed off**: `signoff run
signoff/acq_accum.toml` gave SIGNOFF PASS on the layout built from commit
5a82c5c (runs/04_partition_backend.rst, figures in runs/signoff.csv).

The top `acq_top` is **not signed off**. It is routed to GDS with positive
slack in every mode and corner, no router or DRC violation and a clean LVS,
but its full sign-off run (on the layout of commit 8905bf9) still fails
crossings (entries missing), parasitics and power (a renamed scan driver),
levels (it ran before the partition's passing run) and record. Flat timing
across both levels shows hold misses in `scan` and `bist`. Every open item
stands in `signoff/pending` with its figure; runs/05_top_backend.rst has the
details.

The RTL is frozen at commit 4512f39 (runs/06_rtl_freeze.rst): from there on
an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target (specification) | measured | run |
|---|---|---|
| main clock 1.0 GHz, setup at SS with 5% OCV, extracted | partition +39.2 ps; top +48.6 ps (func and bist); flat +28.9 ps | sign-off runs, runs/04, runs/05 |
| hold at SS and FF | partition +10.6 ps; top +8.9 ps; flat: misses in `scan` and `bist` (open) | sign-off runs, runs/05 |
| one 256-bin block every 256 cycles | 256 cycles a block, sustained | top bench `workload` |
| bin to last accumulator write within 10 cycles | 9 cycles free bank, 10 for a colliding pair | `make bin-latency` |
| SLVT at most 28% of cells | 3.7% partition, 6.2% top spine (placed) | `make check-floorplan-accum check-floorplan-top` |
| partition starting utilization 54% | 54.0% | `make check-floorplan-accum` |
| partition near 5:1, every pin on the spine edge | 253.37 x 52.38 um (4.84:1), every pin south | `make check-floorplan-accum` |
| top 4:1, no pins on the long edges | 514.30 x 137.16 um (3.75:1), pins west and east only | `make check-floorplan-top` |
| channels between partitions at most 10 um | 5.35 um | `make check-floorplan-top` |
| routing M1 to M5 (partition), M1 to M7 with power on M8, M9 (top) | partition signals on M2 to M5; top on M2 to M7 | sign-off routing |
| static IR drop within 3% per rail (0.75% partition, 2.25% top) | partition 0.436%; top 10.3% (open) | sign-off ir, runs/05 |
| scan chains of at most 400 flops, partition chains on the spine edge | longest 375; 28 a partition, 130 at the top; all flushed | `make scan-shift-accum scan-shift-top` |
| budgets in every placed context | every routed port delay within its budget, nearest by 5.6% of the period | doc/plan.rst, Partition budgets |
| cells (limits 48,000 partition, 40,000 top) | 28,790 and 30,523 synthesized | sign-off size |
| coverage at least 90% of lines and branches | partition pass; top 100% | sign-off coverage |
| mutants | partition 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | runs/03_mutants.rst |

## Building and testing

You need the installed sign-off command `signoff`, the open tools on the
machine (Verilator, OpenROAD, KLayout, Python 3) and the team's synthesis,
layout, simulation and equivalence tools; `tools/README.rst` names them,
their versions and the step each one runs. Make `build/` a link to a folder
with room (the layouts take a few GB).

| command | what it does |
|---|---|
| `make accum-final`, `make top-final` | a level from synthesis to GDS and views, with pictures |
| `make accum-equivalence` | proves the placed partition equal to the RTL |
| `make top-flat-timing` | flat timing across both levels with extracted parasitics |
| `make check-floorplan-accum check-floorplan-top` | holds the layouts to the floorplan and scan targets |
| `make xcheck-accum xcheck-top bin-latency scan-shift-accum scan-shift-top` | reset X checks, bin latency, scan flush |
| `signoff run signoff/acq_accum.toml`, then `signoff/acq_top.toml` | the sign-off of each level |
| `bash .ci/run` | what CI runs on every landing |

The specification is `doc/plan.rst` with `doc/interface.rst`; the review of
the plan is `doc/design_review.rst`. The reference model is `model/`.
`runs/` keeps the table of runs and a record of each run that decided
something.
