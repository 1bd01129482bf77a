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

![Placed top: the spine between the four partitions](runs/acq_top_place.png)

The design is **not signed off**. Both levels are placed; routing, the full
sign-off run, flat timing and IR drop are still open. The figures below come
from commit 4512f39 (RTL, constraints and flow) unless the run says otherwise.

## Targets and results

| target (specification) | measured | run |
|---|---|---|
| main clock 1.0 GHz, setup at SS with OCV | placed, before the clock tree: +57.2 ps partition, +33.2 ps top (func and bist) | runs/02_placement.rst |
| one 256-bin block every 256 cycles | 256 cycles a block, sustained | top bench `workload` (sign-off bench, d7db6bb) |
| bin to last accumulator write within 10 cycles | 9 cycles free bank, 10 for a colliding pair | `make bin-latency` |
| SLVT at most 28% of cells | 3.9% partition, 6.8% top | runs/02_placement.rst |
| partition starting utilization 54% | 54.0% | `make check-floorplan-accum` |
| partition near 5:1, pins on the spine edge | 253.37 x 52.38 um (4.84:1), every pin south | `make check-floorplan-accum` |
| top 4:1, no pins on the long edges | 514.30 x 133.92 um (3.84:1), pins west and east only | `make check-floorplan-top` |
| channels between partitions at most 10 um | 5.4 um | `make check-floorplan-top` |
| scan chains of at most 400 flops | longest 375; 28 chains a partition, 130 at the top | `make check-floorplan-accum check-floorplan-top` |
| partition cells (limit 48,000), top (limit 40,000) | 28,798 and 30,450 | runs/01_first_synthesis.rst |
| routing M1 to M5 (partition), M1 to M7 and power on M8, M9 (top) | set in the flow; not routed yet | |
| static IR drop within 3% per rail | not run | |
| budgets in every placed context, flat timing in all modes | not run | |
| coverage at least 90% of lines and branches | pass at both levels | runs/03_mutants.rst |
| mutants | partition pass; top 22 of 30 caught, open | runs/03_mutants.rst |

Every open item stands in `signoff/pending` with its figure.

## Building and testing

You need the installed sign-off command `signoff`, the open tools on the
machine (Verilator, OpenROAD, KLayout, Python 3) and the team's synthesis,
layout, simulation and equivalence tools; `tools/README.rst` names them,
their versions and the step each one runs. Make `build/` a link to a folder
with room (the layouts take a few GB).

| command | what it does |
|---|---|
| `make accum-place`, `make top-place` | synthesis, floorplan, scan insertion and placement of a level, with a picture |
| `make accum-equivalence` | proves the placed partition equal to the RTL |
| `make check-floorplan-accum check-floorplan-top` | holds the layouts to the floorplan and scan targets |
| `make xcheck-accum xcheck-top bin-latency` | four-state reset check and the bin latency test |
| `signoff run signoff/acq_top.toml --only design,bench` | the top testbench in all its runs |
| `bash .ci/run` | what CI runs on every landing |

The specification is `doc/plan.rst` with `doc/interface.rst`; the review of
the plan is `doc/design_review.rst`. The reference model is `model/`.
`runs/` keeps the table of runs and a record of each run that decided
something.
