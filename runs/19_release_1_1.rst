Release 1.1: the threshold 0 change as a functional ECO (run 11)
================================================================

Release 1.1 is commit 01d83b9, the commit of the fresh-clone ``make signoff``
below.

Cause
-----

In release 1.0 a saturated sum is a hit at every threshold and threshold 0
makes every sum of a partition a hit at each readout, so software has no
setting that keeps a partition quiet (``doc/design_review.rst``, row E1;
``runs/18_release_1_1_patches.rst``). Release 1.1 makes a partition at
threshold 0 raise no hit and no report and count no drop. Run 11 is that
change made as an ECO on release 1.0's final databases (run 10, whose
partition is run 9's).

The patch
---------

``runs/18`` first gated the bank's hit candidate with the OR of the 32 bits
of the working threshold. Brought into release 1.0's partition as a gate on
the hit enables, with the new wires estimated, that 32-bit OR and its wire to
all eight banks missed the clock by 387 ps: the enable's own path from the
readout flag to the 41 hit registers of a half already takes about 600 ps,
and the OR needs three levels and a 260 um wire on top. ``eco/rtl.patch`` now
adds one register instead: ``accum_config`` keeps ``threshold_enabled``,
which loads with the working configuration (``accept ? |shadow : |pending``
on ``load``, reset 0) and so equals ``|threshold`` at every cycle from the
first reset on, as the assertion ``threshold_flag`` checks in every bench run.
The assertion and the simulation-only flag that holds it off until a reset
has been seen stand outside synthesis (``ifndef SYNTHESIS``); without that
flag it fired at the first clock edge of the top's gate-level runs, which
start from random values (a first top sign-off run, stopped), and the
patched partition synthesizes to the same netlist byte for byte with it.
``acq_accum`` carries the flag to the banks, and each bank gates
``candidate`` with it. The compare is left as it was; one register is added
and none is renamed.
``eco/model.patch`` and ``eco/tb.patch`` are those of ``runs/18``.
``eco/mutant_flag.patch`` makes the flag load on ``accept`` instead of
``load``, so that it runs ahead of the working threshold.

``make -j4 eco-check CHECKS_THREADS=2`` on the new patch
(``runs/excerpts/release_1_1_eco.txt``): the 8 new runs pass on release 1.1
and fail on release 1.0's RTL, the 24 runs of release 1.0's tests pass on
release 1.1, the drop mutant fails the partition's ``threshold_zero``, and the
flag mutant fails on its assertion (``u_config.threshold_flag``, 1.94 us
into ``threshold_zero``; the simulator's lines are in
``tools/excerpts/release_1_1.txt``) while its bench compare passes: the
assertion is the only check that kills it.

Synthesis of the patched partition (``make eco-accum-synth``, 4 threads):
28,864 cells, 10,413 registers, the clock met by the estimate with 0 ps to
spare (release 1.0: 28,655 and 10,412 at the same settings).

Cones brought in
----------------

``flow/common/eco_cones.py`` reads release 1.0's final partition netlist and
the patched synthesis with the cells' Liberty functions, and simulates both on
4,096 patterns in which every register state, input port and macro output is
a shared variable named by its instance, with ``scan_en`` held at 0. Each word
of 64 patterns draws, for each bus, a density of ones from 0.001 to 0.999, so
that a 32-bit threshold at 0 meets a readout in the same patterns. Of 11,753
compared points (registers' next states, clock gate enables, macro inputs,
output ports), 640 differ: ``hit_sum`` (512), ``hit_row`` (96), ``hit_full``
(16) and ``drop`` (16) of the eight banks' two halves. The target has one
register more, ``u_config.threshold_enabled``.

With ``--term-register u_config.threshold_enabled$_SDFFE_PP0P_`` the script
brings that register in under its own name with the 21 gates of its input
(copied from the target and cut at start nets with the same patterns: the
QN outputs of ``shadow`` and ``pending``, ``load``, ``accept`` and the reset),
on the clock leaf net that 13 of the registers feeding it use. It then looks
for start nets that the flag may gate: a net qualifies when giving its loads
inside the changed points' cones the net OR NOT flag (or AND flag) makes each
point that moves equal the target and moves no other point, and a register
load qualifies only at a pin that the target's register has too, so that
scan inputs keep their chains. Eight nets qualify, one for each bank, each
the QN output of a register whose bit is a term of ``candidate``:
``add_valid`` in banks 0, 1, 2, 3, 5 and 7 and ``add_report`` (the readout
flag) in banks 4 and 6, each at two of its loads. Each mends the 80 points
of its bank, and the eight together all 640. The patch
is 30 cells (the register, 21 gates of its input, eight OR2 gates) and 30
nets, and moves 16 pins; no start cell goes dead.

A first run of the search also moved the scan input of two flops that follow
one of the gated registers in their chain, since their outputs feed the banks'
sums; gating a scan input with the flag would have broken two chains. The rule
on register pins above came from reading that patch; the scan shift check was
not run on that first layout, and passes on run 11's (below).

Layout
------

``flow/acq_accum/functional_eco.tcl`` (``make eco-accum-final``, 4 threads)
reads release 1.0's ``final.odb`` and ``final.spef``, removes the fillers,
applies the patch, places each new cell at the weighted mean of the cells it
connects to (clock nets left out, a register by its inputs alone), and
legalizes with every start cell locked. ``repair_design`` put one buffer on
the flag's net to the eight banks (``load_slew9190``, a slew miss). Every
scene then met setup by the start's 2.7 ps and hold by 8 ps, so no timing
repair ran. The stage put back 39,101 of the start's 39,146 fillers, left out
the 45 that the new cells stand on, filled the gaps with 55 new ones, routed
110 nets again and left 0 router violations. Its netlist has the same
patterns as the patched synthesis at every point (``eco_cones.py
--expect-equal``), and its partition LEF equals release 1.0's line for line,
so the top keeps its layout.

.. list-table:: the partition's timing, router's extraction, func at SS
   :header-rows: 1

   * - paths
     - release 1.0 (run 9)
     - release 1.1 (run 11)
   * - worst setup, every mode
     - +2.7 ps
     - +2.7 ps
   * - worst hold at FF
     - +9.2 ps
     - +9.2 ps
   * - into the hit and drop registers, worst (from ``rst_n``)
     - +38.5 ps
     - +38.6 ps
   * - hit compare, from registers through ``at_or_above`` to ``hit_full``
     - +80.5 ps
     - +74.3 ps

The hit compare path is the same path in both
(``g_bank[1].u_bank.select_read[0]`` to ``g_bank[1].u_bank.hit_full[0]``,
``flow/acq_accum/hit_paths.tcl``, ``make eco-hit-paths``); it lost 6.2 ps
because the net of one of its inverters (``_45697_``) went from 15.6 to
17.3 fF after the router moved wires near the new cells. The new gates sit on
the enable terms, a register output away from the clock, not on the
compare.

The top (``make eco-top-final``, 4 threads) keeps release 1.0's final
database, DEF, netlist and SPEF, and writes its GDS with the ECO's partition
GDS, its views at SS, TT and FF, flat timing and budgets again with the
ECO's partition views, netlist and SPEF:

.. list-table:: flat timing across both levels, final netlists and extracted wires
   :header-rows: 1

   * - mode
     - setup at SS, 1.0 / 1.1
     - hold at FF, 1.0 / 1.1
   * - ``func``
     - +29.2 / +27.9 ps
     - +9.2 / +9.2 ps
   * - ``bist``
     - +29.2 / +27.9 ps
     - +9.2 / +9.2 ps
   * - ``scan``
     - +302.5 / +300.7 ps
     - +9.2 / +9.2 ps

Every routed port delay of the top stays within the partition's budgets
(report outputs 37.7% of the period against 60%, as in release 1.0).

Sign-off
--------

``eco/signoff_configs.py`` writes ``signoff/acq_accum_eco.toml`` and
``signoff/acq_top_eco.toml`` from release 1.0's configurations, with the same
locked limits, the release 1.1 design descriptions (``designs/*_eco.json``:
the patched copies under ``build/eco/src``, and the four new tests), the
ECO's files, and a ``[frozen]`` table whose start is release 1.0's final DEF:
placement, pins and outline kept in the partition, netlist, placement, pins
and outline at the top. The fillers that gave way are no cells of the design
to the check (a first run that listed them under ``except`` failed on names
that match no change), so the partition's table has no ``except``. The goals
come from the patch (``eco/goals.txt``):

.. list-table:: ECO goals and ``[frozen]`` figures
   :header-rows: 1

   * - figure
     - goal, partition
     - partition
     - goal, top
     - top
   * - ``cells_added``
     - at most 40: the patch's 30 and up to 10 of the repair
     - 31 (30 and the slew buffer)
     - 0
     - see below
   * - ``cells_removed``
     - 0: the patch gates live nets
     - 0
     - 0
     - see below
   * - ``cells_moved``
     - 0: every start cell locked
     - 0
     - 0
     - see below
   * - ``nets_rerouted``
     - at most 600: the 110 nets of the patch and the neighbours the router
       moves
     - 532
     - 0
     - see below

The sign-off bench takes at most 12 runs and each level had 12, so each
release 1.1 description keeps eight of release 1.0's runs beside the four new
tests; the partition's ``halfword``, ``dwell_one``, ``dwell_max`` and
``ring_reset`` and the top's ``ring_reset``, ``ready``, ``bist_idle`` and
``underrun`` run only in ``make eco-check``.

``signoff run signoff/acq_accum_eco.toml -j 8 --record`` at commit b9f292c:
SIGNOFF PASS (29 passed; antenna, rebuilt, levels, faults and record not
applicable), setup +3.1 ps, hold +8.8 ps, 47.8 mW, 28,856 synthesized cells;
equivalence of the final netlist with the patched synthesis and the RTL
check against the patched RTL pass; the mutant survivor is release 1.0's
``slide_unit.sv:50`` (``runs/03_mutants.rst``).

The top's ``signoff run signoff/acq_top_eco.toml -j 8 --record`` at commit
b9f292c ended SIGNOFF FAIL (26 passed) on four checks. Its ``frozen`` check
stopped with "frozen.start is the final layout itself": the top's final DEF
is release 1.0's, by design, and the check refuses a start with the final
layout's content. That item stands in ``signoff/pending`` under a ``tool:``
reason, with the four goals that its figures would give, and ``make
check-eco-top-kept`` stands in for it: it compares the top's DEF, netlist and
SPEF with release 1.0's byte for byte (all three equal; DEF SHA-256
81f18e40...), and ``make test-check-eco-top-kept`` shows it refusing a copy
with one cell moved by a site. Its ``gatesim`` check failed all 24 runs on the
flag assertion at the first clock edge, which the assertion's reset guard now
mends, and its ``levels`` check failed because the partition's RTL copy
changed under it while the guard was being written. The figures it wrote to
``runs/signoff.csv`` are those that the run below wrote again.

Fresh clone
-----------

A clone of commit 9ee8e75 with an empty ``build/`` ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` once, from 23:03 to 00:49 UTC (1 h 45 min,
exit 0, 10.2 GB at most). Before its first top sign-off the clone took commit
01d83b9 by a fast-forward pull, which adds the four goal rows to
``signoff/pending`` and changes no other file; the run's Makefile, sources,
patches, constraints and scripts are 9ee8e75's.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release 1.0 partition and top, synthesis to GDS and views
     - final DEFs equal to run 10's (SHA-256 51637cd6... and 81f18e40...)
   * - ``signoff run signoff/acq_accum.toml --record``
     - SIGNOFF PASS (28 passed), setup +2.8 ps, hold +8.8 ps, 47.8 mW; its
       record rows unchanged
   * - release 1.0 hand-off
     - read back, ``doc/integration_tables.rst`` equal to what it gives
   * - release 1.1 partition ECO
     - final DEF equal to the one above (SHA-256 a2563416...); equal to the
       patched synthesis on every point's patterns
   * - ``signoff run signoff/acq_accum_eco.toml --record``
     - SIGNOFF PASS (29 passed; antenna, rebuilt, levels, faults and record
       not applicable): setup +3.1 ps, hold +8.8 ps, 47.8 mW, IR 0.53% of
       0.75%, 28,856 synthesized cells, coverage 100% of 342 lines and 134
       branches, mutants 29 of 30 (the survivor is release 1.0's
       ``slide_unit.sv:50``, ``runs/03_mutants.rst``); equivalence with the
       patched synthesis (10,429 of 10,429 next states) and the RTL check
       against the patched RTL (10,427 proved, 2 on random runs) pass;
       ``[frozen]``: placement, pins and outline unchanged, 31 cells added,
       0 removed, 0 resized, 0 moved, 532 nets rerouted, every goal met
   * - release 1.1 top, its views, flat timing, budgets and hand-off
     - as in the main build; ``doc/integration_tables_1_1.rst`` equal to what
       the hand-off gives; ``check-eco-signoff-configs``: both configurations
       and design descriptions equal to what the ECO gives
   * - ``signoff run signoff/acq_top.toml --record``
     - SIGNOFF PASS (29 passed), setup +49.5 ps, hold +10.1 ps, 231.2 mW;
       its record rows unchanged
   * - ``signoff run signoff/acq_top_eco.toml --record``
     - SIGNOFF OPEN (28 passed; open: ``frozen`` and four ``goals`` items,
       the rows of ``signoff/pending``; antenna, rebuilt, faults and record
       not applicable): setup +49.5 ps, hold +10.1 ps, 231.2 mW, IR 1.75%
       (VDD) and 1.85% (VSS) of 2.25%, die 71,189 um2; ``levels`` passes on
       the partition's report; equivalence and RTL checks pass as in release
       1.0; coverage 100% of 1,866 lines and 761 of 762 branches; mutants 28
       of 30
   * - own checks of both releases
     - floorplan and scan targets, scan shift, X checks, bin latency (and
       its two bad-input runs failing as they must, release 1.0), clock
       targets, ``check-eco-top-kept`` and its test: all as expected
   * - BIST netlist runs, release 1.0 and 1.1, SS and FF
     - all eight pass (release 1.0: stuck 2,146 and 2,137 s, pass 3,778 and
       3,869 s; release 1.1: stuck 2,138 and 2,228 s, pass 4,000 and
       4,182 s), 36 of 36 register files, after the X start 4 timing check
       violations at SS, each at a synchronizer's first stage, none at FF

Against release 1.0's top sign-off, release 1.1's has two items more: a
mutant of ``hit_arbiter.sv:37`` (``request[i] && !found`` stuck at 0 in
``u_accum_nw``) survives, and the branch of ``accum_config.sv:43`` that loads
the flag from ``shadow`` when ``accept`` and ``load`` meet is never taken at
the top. Three ``--only`` runs on the main build, with trial descriptions
under ``build/try`` and nothing committed, looked into them:

.. list-table::
   :header-rows: 1

   * - runs of the top's description
     - mutants
     - branches
   * - ``ready`` and ``underrun`` in place of ``bist_traffic`` and ``drops``
     - 28 of 30: ``hit_arbiter`` killed, a ``drop_counter.sv:42`` adder bit
       survives
     - not run
   * - ``ready`` in place of ``bist_traffic``
     - 29 of 30: only release 1.0's ``window.sv:33`` survivor
     - 761 of 762, ``accum_config.sv:43`` not taken
   * - release 1.0's ``ring_reset``, ``ready``, ``bist_idle``, ``underrun``
       in place of ``bist_traffic``, ``drops`` and the two stuck-bit runs
     - not run
     - 759 of 762, ``accum_config.sv:43`` still not taken

So ``ready`` kills the survivor. Commit 95222e6, after the release, keeps it
in the top's description in place of ``bist_traffic``, which ``make
eco-check`` still runs. ``signoff run signoff/acq_top_eco.toml -j 12
--record`` at 95222e6, in the fresh clone's build (its layouts and partition
report as above): SIGNOFF OPEN, 28 passed, open ``frozen`` and the four
goals as before, every figure as above, mutants 29 of 30 with release 1.0's
``window.sv:33`` the only survivor, branches 761 of 762. No top run of either
release makes ``accept`` and ``load`` meet, so the branch needs a new top
test; the partition's ``ring`` run takes it.

BIST netlist runs
-----------------

``make -j4 bist-netlist`` on the ECO's final netlists and parasitics in the
main build (``CHECK_ACCUM_DIR=build/eco/acq_accum CHECK_TOP_DIR=build/eco/acq_top``,
one thread a run, as ``make eco-bist-netlist`` runs it), at commit b9f292c's
layouts, which the fresh clone above gave again; its own runs of the same
target are in the table above:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - stuck, SS
     - PASS in 1,745 s; fail bits ``spine.bist_fail``, ``spine.macro_fail[0]``,
       ``se.bank_fail[6]``, as planted; 36 of 36 register files saw the whole
       march
   * - stuck, FF
     - PASS in 1,754 s, as at SS
   * - pass, SS
     - PASS in 3,421 s; every fail bit clear, 36 of 36 register files saw the
       whole march
   * - pass, FF
     - PASS in 3,551 s, as at SS

Every cell and wire of the SDF found its instance; after the X start
(10,000 ps) 4 timing check violations at SS, each at the first stage of a
synchronizer, and none at FF, as in release 1.0 (``runs/16_release.rst``).
The BIST bench is release 1.0's and reads release 1.0's cases, whose
thresholds are not 0, so release 1.1 behaves as release 1.0 in it.

Own checks
----------

``make eco-own-checks``: the floorplan and scan targets of both levels (15
and 14 items), scan shift through all 28 partition and 130 top chains of the
final netlists, the reset X checks of both levels and the bin latency (9 and
10 cycles) on the patched RTL, and the clock targets at the port registers
(partition ``clk`` 21.0 ps skew and 327.0 ps insertion over 1,104 registers,
top as in release 1.0) all pass. The bin latency's bad-input runs test the
check and stay with release 1.0.

Hand-off
--------

``make eco-handoff`` gathers both levels' ECO databases and views in
``build/eco/handoff`` and reads them back; ``doc/integration_tables_1_1.rst``
is written from it and checked against it, and ``doc/integration.rst`` now
includes it. It differs from release 1.0's tables only in the partition's
port-register clock arrivals (by 0.2 ps at most) and their count (1,104).

Weaknesses and what was not run
-------------------------------

- The flag register is a plain flop (the target's ``DFFHQNx1``) on no scan
  chain, so scan does not test it.
- The flag mutant is killed only by the ``threshold_flag`` assertion; the
  benches' compares pass on it (``runs/20_top_tests.rst`` adds a partition
  test whose compare fails on it). The top bench does not kill the drop mutant
  (``runs/18``); ``runs/20_top_tests.rst`` adds a top test that does.
- The cut points and the gated nets rest on random patterns; the sign-off's
  equivalence check is the proof.
- The top's ``[frozen]`` check and the four goals it feeds stay open on the
  ``tool:`` rows of ``signoff/pending``; ``make check-eco-top-kept`` stands in.
  So the top's ECO sign-off is SIGNOFF OPEN, not PASS, and no run with the
  release bars (``--release``), which fails any open item, was made.
- Release 1.1's own top description (01d83b9) leaves a mutant of
  ``hit_arbiter.sv:37`` alive; commit 95222e6 kills it with ``ready`` in place
  of ``bist_traffic``. One branch of ``accum_config.sv:43`` is taken by no top
  run; ``runs/20_top_tests.rst`` gives why and the top test that now takes
  it.
