Release 2.1: four faults mended, flat timing and budgets judged (run 14)
=========================================================================

Release 2.1 mends three faults that lost or corrupted data at configuration
and underrun boundaries and one that could load a torn status word, makes
flat timing and the partition budgets fail ``make signoff`` on a miss, and
lays both levels out again. Release 2.0.1's change, the refusal of a BIST
update during BIST, is now in ``rtl/`` as well, so the metal-only ECO and
its patches (``eco/``) and the release 1.1 functional ECO
(``flow/functional_eco.mk``) are no longer part of the build. They run at
their release commits, 8e38a8a and 01d83b9.

The faults
----------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - tests (fail before, pass after)
   * - an underrun at sample 128 b + 129 lost the restart's ``bin_load``:
       the dwell ran on across the gap, and an update checked in the gap
       never reached the partitions
     - ``channel_select`` cleared ``load_pending`` at the first point of
       every queued block, so block b, which leaves with its validity low,
       took the restart's load (and an update applied at its start) away
     - the pending load is cleared only by a valid block's first point;
       assertion ``load_passed``: a block that never reaches the bin bus
       leaves its load to the next
     - top ``underrun_load`` and ``underrun_update``; mutant
       ``underrun.patch`` (BENCH FAIL, and ``load_passed``)
   * - point 0 of the first block under a new configuration kept the old
       ``power_shift``
     - ``spine_control`` loaded its shift register in the apply cycle, in
       which ``power`` already takes the shift for point 0
     - the power unit takes the pending shift in an apply cycle
       (``working_shift`` holds it after)
     - top ``shift_switch`` (six switches in mid-traffic, one with no block
       in flight, one with a restart's block 0 in flight); mutant
       ``shift.patch``
   * - the last readouts before a ``bin_load`` block were tested against the
       next configuration's threshold
     - ``accum_config`` loads the working threshold and its flag with the
       ``bin_load`` bin in the input register, and a bank tests a readout's
       old sum two or more cycles later, up to 16 more for a queued update
     - the banks take a copy of the threshold and its flag 32 cycles after
       ``bin_load``, within the ``bin_load`` block, whose readouts never
       report; assertions ``threshold_steady`` (per bank) and
       ``threshold_settled``
     - partition ``threshold_swap``; mutant ``settle.patch`` (BENCH FAIL,
       and ``threshold_steady``)
   * - ``rst_n`` alone between a capture's acknowledge and the ring side's
       load could tear the status word
     - ``ring_segment`` reset the snapshot on ``rst_n``, so it could change
       at a ``clk`` edge unrelated to the ``ring_clk`` edge that samples it
     - the snapshot has no reset and loads only as the acknowledge toggles,
       with the status or the reset snapshot; assertion ``snapshot_held``
     - ring segment unit ``snapshot_hold`` (30 captures, 17 with ``rst_n``
       in the window); mutant ``snapshot.patch`` (``snapshot_held``)

The crossing waivers of the snapshot and of the shadows in
``signoff/acq_accum.toml`` and ``signoff/acq_top.toml`` now give the cycles
that the RTL has: the snapshot loads only as the acknowledge toggles and the
ring loads it at the third or fourth ``ring_clk`` edge after, and the spine
takes a shadow about 4 ``clk`` cycles and the partitions about 8 after the
update's ``ring_clk`` edge, so a ``ring_rst_n`` seen one edge after an
accepted update leaves about 6 and 2 ``clk`` cycles of margin at 100 MHz.
``rtl/pair_repeater.sv`` no longer says that the modes set case analysis on
``bist_enable``.

The reference model already gave the specified result in all four cases, so
it did not change. ``make mutants-faults`` runs every fault mutant, the
release 2.0.1 ones (``refuse``, ``restart``) included, and ``make
units-faults`` the unit runs on the RTL; both are in CI. All earlier cases of
``tests/gen_top_cases.py`` came out byte for byte the same.

Flat timing and budgets
-----------------------

``flow/acq_top/flat_timing.tcl`` wrote the worst slack of each mode and corner
and never failed, and ``flow/acq_top/budgets.tcl`` never compared a routed
delay with the partition's share. ``tests/check_flat_timing.py`` now reads
all six summaries and fails on negative setup or hold, a missing run, a
missing figure or an unparsed line, and ``tests/check_budgets.py`` reads the
shares from ``constraints/acq_accum.sdc`` and fails when a routed delay in
any of the four contexts exceeds its share, when a port matches no share or
a share has no delay. ``make top-flat-timing`` and ``make top-budgets-final``
run them, so ``make top-final`` and ``make signoff`` stop on a miss. ``make
test-check-flat-timing test-check-budgets`` (in CI) shows each refusing its
bad copies (negative scan hold at FF, a missing run, a cut line, a missing
figure; report outputs at 61.24% of 60%, a missing group, an unmatched port,
an unparsed delay).

Layout
------

The partition placed, routed and closed at the first run (setup after routing
-4.5 ps, after the ECO stage +10.3 ps). The top stopped in placement:

.. code-block:: text

   flow: spares: spare islands: 31 islands, every one of 31149 cells and every free bin within 20.9 um (reach 21.0 um)
   Error: place.tcl, 29 spares: no room for 15 cells near (40.290, 67.595)

The island at x = 40.3 um fell into the 4 um channel between the FFT's first
two delay-line register files, whose rows are 0.92 um wide once the macro
halos are cut, so the SDFHx1 (1.35 um) found no row. An island centre now
needs a row that can take the widest spare cell between its taps within its
packing window (``flow/common/spare_islands.py``, ``--min-width``). The
partition's islands and those of the earlier top come out the same; the top's
channel island moved to two islands in the 12 um channel to its west. The
partition's layout was not run again for this: only its stamps changed.

.. list-table:: Run 14 (``flow:`` lines of the stage logs, setup at SS, hold at FF)
   :header-rows: 1

   * - level
     - stage
     - setup func / bist / scan
     - hold
     - DRC
   * - ``acq_accum``
     - routed
     - -4.5 / -4.5 / +1000.0 ps
     - +6.4 ps
     - 0
   * - ``acq_accum``
     - ECO stage (final)
     - +10.3 ps
     - 
     - 0
   * - ``acq_top``
     - routed, the ECO stage left it as it stood
     - +49.8 / +49.8 / +355.1 ps
     - +9.3 ps
     - 0

Flat timing across both levels on the final netlists and SPEF: setup +12.8 ps
at SS in func and bist and +357.3 ps in scan, hold +9.3 ps at FF in every
mode (release 2.0: +19.1 and +6.3 ps). The worst routed port delay of the
report outputs is 35.7% of the period against the 60% share.

Sign-off
--------

Both levels ran with ``--record`` on run 14, partition first, which wrote
their figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq_accum``
     - ``acq_top``
     - release 2.0.1 (run 13)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - 28 checks passed, ``levels`` failed (see below)
     - PASS, 28 and 30 checks
   * - setup at SS
     - +10.9 ps (``config_accept`` pin register)
     - +57.5 ps (``u_fft.u_rotator_6``)
     - +10.4, +68.0 ps
   * - hold at FF
     - +7.9 ps
     - +8.8 ps
     - +7.9, +6.3 ps
   * - power, TT
     - 48.5 mW
     - 233.6 mW
     - 48.7, 234.2 mW
   * - IR drop
     - 0.53%
     - 1.86% (VSS)
     - 0.53%, 1.85%
   * - coverage, lines and branches
     - 360 of 360, 143 of 144
     - 1,898 of 1,898, 779 of 780
     - 342 of 342, 134 of 134; 1,867 of 1,867, 762 of 762
   * - mutants
     - 29 of 30 (``slide_unit.sv:50``), control 20 of 20
     - 28 of 30 (``window.sv:33``, ``accum_config.sv:52``), control 19 of 20
       (``accum_config.sv:51``)
     - 29 of 30 at each level
   * - equivalence
     - 10,500 registers, 45 outputs
     - 6,314 registers, 46 outputs
     -

The branch that neither sign-off bench reaches is the snapshot's reset arm
(``ring_segment.sv:197``), a capture acknowledged while the ``clk`` side
is in reset; the ring segment's unit bench runs it. The first top run failed
``gatesim`` in all 24 runs on ``snapshot_held``, 3 ns into each run:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 574 s
           fail synth/test=workload: fails from seed1, seed3: %Error: ring_segment.sv:202: Assertion failed in acq_top_tb.dut.u_u_accum_se.u_ring_segment.snapshot_held

The gate-level runs start from random register values, and the assertion
was armed before any ring reset had come. It now waits for the first ring
reset, and ``threshold_steady`` and ``threshold_settled`` for the first
``rst_n``, as ``threshold_flag`` already did. The edits lie inside
``ifndef SYNTHESIS``; both levels' netlists came out of synthesis byte for
byte the same, so the layouts stand. The second top run passed ``gatesim``
(24 of 24) and every other check but ``levels``, which compares the
partition's report with the RTL, and the partition's report predated the
edits:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail acq_accum: build/signoff/acq_accum/report.json says PASS, but changed since: rtl/accum_bank.sv, rtl/acq_accum.sv, rtl/ring_segment.sv

Both levels run again in order in the release run below.

Of the top's new survivors, ``accum_config.sv:52`` (bit 6 of the pending
threshold left out of the flag's OR in ``u_accum_nw``) needed a partition
whose threshold has bit 6 alone. The ``drops`` case's saturating segment now
takes thresholds 64, 32, 16 and 8 in the four partitions (80 readouts in
place of 66, so that every drop count still saturates), and the mutant
``flagbit.patch`` fails that run on ``nw``'s drop count. ``accum_config.sv:51``
(the flag of an accept that meets ``bin_load`` stuck at 0, in ``u_accum_sw``)
changes nothing at the ports: the spine's next ``bin_load`` follows within a
block and loads the flag again before any readout may report. Only the
``threshold_flag`` assertion sees it (mutant ``meetflag.patch`` in top
``threshold_restore``), and the sign-off's mutants run without assertions, so
it stays a survivor there.

Under memory BIST (``make signoff-bist``) the partition draws 61.6 mW with
0.70% of IR drop and the top 286.2 mW with 1.27%; the top counts each
partition at 61.9 mW.

Release run
-----------

A fresh clone of e7655de with an empty ``build/`` ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` from 05:39. Its partition and top final
DEFs equal run 14's byte for byte (sha256 f9b412a0... and 1aab0aa6...), and
so do the partition's LEF, netlist and timing views, although the partition
of run 14 was laid out before the island fix.

.. code-block:: text

   SIGNOFF PASS acq_accum: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` (record), and the top's
``levels`` found the partition's report on the same RTL and GDS. The top's
mutant draw now catches 29 of 30 (``window.sv:33`` survives) and 19 of 20 of
the control draw (``accum_config.sv:51`` survives, see above); the drops
case's single-bit thresholds catch ``accum_config.sv:52``. The partition's
coverage counts 372 lines and 150 branches, since the assertions' reset
guards add lines the bench runs; the reset arm of the snapshot stays the only
branch not reached at either level.

The own checks passed on the final layouts (``runs/excerpts/release_2_1_own_checks.txt``):
SLVT 4.3% of the partition's cells and 6.3% of the top's, scan chains of at
most 378 flops (28 in the partition, 130 at the top) all flushed, clock skew
at the port registers 22.3 and 12.6 ps with insertion 369.7 and 641.8 ps,
361 and 465 free spares within 20.7 and 20.5 um of every cell, no unknown
output in 500 cycles after reset at either level, a free bank's bin written
in 9 cycles and a colliding pair's second in 10, flat timing and budgets as
above, and each check's bad-input test.

CI at e7655de, from a fresh clone with an empty ``HOME``: 23 of 23 steps
passed in 730 s.

The four BIST netlist runs on the final netlists with the layouts' delays
passed over all 36 register files: stuck bits at SS in 1,781 s and at FF in
1,992 s, the pass at SS in 3,409 s and at FF in 3,724 s. Under memory BIST the
partition drew 61.6 mW with 0.70% of IR drop and the top 286.2 mW with 1.27%.
The hand-off was written and read back, and its integration and spare cell
tables equal the committed ones. The run ended at 07:28 with exit 0, after
1 h 49 min, and left the clone's working tree clean.

What was not run: a timed simulation with ``rst_n`` between a capture's
acknowledge and the ring side's load, a proof of the threshold hand-over or
of ``load_passed``, and any check of the margins in the crossing waivers
beyond counting them in the RTL.
