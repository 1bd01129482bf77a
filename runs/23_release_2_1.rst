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
