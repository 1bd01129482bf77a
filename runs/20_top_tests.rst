Release 1.1 after the release: three tests and the sign-offs on them
====================================================================

Release 1.1's top sign-off (``runs/19_release_1_1.rst``) took 761 of 762
branches: no top run made ``config_accept`` and ``bin_load`` reach a
partition in the same cycle, so the arm of ``accum_config.sv:43`` that loads
``threshold_enabled`` from ``shadow`` was never taken there. And the top
bench did not catch the drop mutant (``eco/mutant_drop.patch``), which only
the partition bench killed. This record gives why no top run met the branch,
the two top tests that now take the branch and kill the mutant, a partition
test that kills the flag mutant on the bench's compare, and the sign-off
runs on them. No layout, constraint or RTL file changed;
``eco/tb.patch`` and the make rules of ``make eco-check`` did.

Why the top never met it
------------------------

Read from ``rtl/spine_control.sv``, ``rtl/channel_select.sv``,
``rtl/pair_repeater.sv`` and ``rtl/acq_accum.sv``: a partition's ``accept``
is the spine's ``accept`` three cycles later (``config_accept``, the pair
repeater, the partition's input register). Its ``load`` is the first kept
bin of a block whose ``load_armed`` is set, at least four cycles after that
block's ``block_start``, and a block is armed only by an apply, a restart or
the first configuration. The spine applies an accepted update at the next
block start, or at once with no block in flight, so every update that the
benches send in traffic is accepted well before the ``bin_load`` that it
causes, and none arrived at another block's first bin by chance.

They meet only when the spine accepts an update after a block has started,
in the cycle three before that block's first bin reaches the partition. The
spine then applies that update as well, at the next block start or at once
if no block follows, so the next block starts with a ``bin_load`` of its
own, and a readout at a ``bin_load`` is not reported. So the working
configuration and the flag that the meeting loads last one block and reach
no report: at the top the arm's value shows only in the ``threshold_flag``
assertion, which compares the flag with ``|threshold`` in every cycle.
``doc/interface.rst`` now says so.

The meeting test
----------------

The top's ``threshold_restore`` run (``eco/tb.patch``) now writes three ring
vectors: the active configuration, then the quiet one (threshold 0 in
``u_accum_ne``) shifted in while the engine is idle, then the active one
again. The bench starts the stream ``MEET_PHASE`` = 2 ``clk`` cycles after a
falling ``ring_clk`` edge and raises ``ring_update`` ``MEET_RING_CYCLES`` =
52 ``ring_clk`` cycles later, shifts the third vector in during traffic and
updates to it at marker 1 as before. ``tests/gen_top_cases.py`` models the
first block under the active configuration, the quiet one from the second
block, and the switch back to active at one of the blocks after the readout
at block 41; the reports are the same for each of the blocks that can take
the second update, as for the other switch case. ``threshold_zero``'s case
files are unchanged.

The two constants come from a scratch copy of the bench with a monitor on
the partition's pins (not committed, since the sign-off bench may not reach
inside the design): with 0 and 20 the partition's ``accept`` came 318 ns
before its first ``load``; with 2 and 52 the spine accepted at 15,383 ns,
2 ns after the first ``block_start``, and ``u_accum_ne`` saw ``accept`` and
``load`` at 15,386 ns, the next ``bin_load`` coming at 15,642 ns. The bench
compares only the reports, which are the same whether the accept meets the
load or comes before it, so it cannot tell that the meeting still happens
after a change of the pipeline's latency; the branch coverage of the
sign-off and the mutant below do.

``eco/mutant_meet.patch`` makes the flag take ``|pending`` whatever
``accept`` does. ``make -j3 eco-check CHECKS_THREADS=4`` at commit 5bd3b22
(37 s): every run as expected, and the two new ones:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``eco-mutant-accum-meet``: the partition's ``threshold_restore`` on
       the mutant
     - BENCH FAIL, exit 1: lost reports, and the assertion
   * - ``eco-mutant-top-meet``: the top's ``threshold_restore`` on the
       mutant
     - exit 1 on ``u_accum_ne.u_config.threshold_flag`` from 15,386.5 ns on,
       for one block; the bench's compare passes, as the reasoning above
       says it must

The same run of ``threshold_restore`` on release 1.1 passes (354 reports),
and on release 1.0's RTL fails, as the other new tests do.

The drop mutant at the top
--------------------------

The drop mutant counts a drop wherever a readout sum is over the threshold
and the bank's hit register is full, the flag aside. A quiet partition's
sums are all over threshold 0, so it shows only when a hit register is still
full at a quiet readout. The partition bench holds ``report_ready`` low for
that; the top's ``threshold_zero`` run kept ``report_ready`` high, so the
hits of ``u_accum_ne``'s last active readout had left their registers before
its first quiet one.

The run (commit 1191a2d) now adds a second segment after its first: the
bench updates to the active configuration while the engine is idle, holds
``report_ready`` low, streams five readouts of the active configuration and
updates to the quiet one at marker 2, streams on past ``u_accum_ne``'s first
quiet readout, and raises ``report_ready`` once the stream has ended. Every
report of the segment is optional, and each partition's drop count read over
the ring must equal its hits in the segment less its reports, as in the
``drops`` run. ``tests/gen_top_cases.py`` checks that the segment's reports
are the same for each block that can take the update and that
``u_accum_ne`` has at least 58 hits before it, twice what its report queue,
the spine's FIFO and the merge loop hold (16, 8 and 5); the bench fails if
``u_accum_ne`` drops no hit, since only a drop shows its hit registers full.

``make -j3 eco-check CHECKS_THREADS=4`` on the files of commit f97bacf
(56 s, every run as expected):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``eco-top-threshold_zero``, release 1.1
     - BENCH PASS; segment 1: ``nw`` 60 hits, 26 reported, 34 dropped;
       ``ne`` 60, 30, 30; ``sw`` 72, 26, 46; ``se`` 72, 28, 44; drop counts
       read back as these
   * - ``eco-mutant-top-threshold_zero``, the drop mutant
     - BENCH FAIL: ``ne.drop_count`` reads 542 where 30 are expected
   * - ``eco-release-top-threshold_zero``, release 1.0's RTL
     - BENCH FAIL, in the first segment as before

The flag mutant on the partition's compare
------------------------------------------

``eco/mutant_flag.patch`` loads the flag on ``accept`` in place of ``load``,
so the flag runs ahead of the working threshold between an update's accept
and its ``bin_load``. The benches accepted updates only with a ``bin_load``
or outside a readout, so only the ``threshold_flag`` assertion caught it
(``runs/19``). The partition's ``threshold_restore`` (commit 50de906) now
ends with a dwell at threshold 1,500,000 whose readout block carries
``config_accept`` at position 128 with threshold 0 in the shadow, between the
tones' hits at positions 20, 150 and 220; the rest of that readout must keep
the working threshold, threshold 0 applies from the next ``bin_load``, and
every hit must be reported. At the top this case cannot arise in the same
way, since the spine's ``bin_load`` follows each accept at the next block
start.

``make -j3 eco-check CHECKS_THREADS=4`` on the files of commit eaf4bb2
(52 s, every run as expected): ``eco-accum-threshold_restore`` passes (21
hits, 21 reported in the new checkpoint), and
``eco-mutant-accum-flag-restore``, the flag mutant on that run, ends BENCH
FAIL with 9 reports lost in that readout and none before it.

Sign-off
--------

``make signoff-top-eco THREADS=8 SIGNOFF_FLAGS=--record`` ran at commit
5bd3b22 (the meeting test) and again at commit f97bacf (both tests), in the
fresh clone's build of ``runs/19`` (its layouts and the partition's ECO
report as there), each after ``make eco-sources`` had written the patched
copy again (24 min 33 s and 24 min 4 s; ``runs/excerpts/release_1_1_eco.txt``):

.. list-table::
   :header-rows: 1

   * - item
     - at 95222e6 (``runs/19``)
     - at 5bd3b22
     - at f97bacf
   * - verdict
     - SIGNOFF OPEN, 28 passed; open ``frozen`` and four ``goals`` items
     - the same
     - the same
   * - coverage
     - 100% of 1,866 lines, 761 of 762 branches
     - 100% of 1,866 lines, 762 of 762 branches
     - the same
   * - mutants
     - 29 of 30, control 20 of 20; survivor ``window.sv:33``
     - the same
     - the same
   * - bench and gatesim
     - 12 runs pass; 24 of 24
     - the same
     - the same; the 12 runs take 18.2 s together
   * - setup, hold, power, IR
     - +49.5 ps, +10.1 ps, 231.2 mW, 1.85%
     - the same; ``runs/signoff.csv`` unchanged
     - the same; ``runs/signoff.csv`` unchanged

The mutant survivor is release 1.0's (``runs/07_second_pass.rst``).

Up to commit f97bacf the partition's design description, RTL and bench
files had the same content as in run 11 (``eco/tb.patch`` changed only the
top's bench and case generator), and its sign-off ran once more with the
release bars:
``make signoff-accum-eco THREADS=8 SIGNOFF_FLAGS=--release`` at commit
2b04116 in the same build (10 min 54 s) gave SIGNOFF PASS with 30 checks
passing, the record of ``runs/signoff.csv`` compared (18 of 18 figures),
every figure as in ``runs/19``: setup +3.1 ps, hold +8.8 ps, 47.8 mW, IR
0.53% and 0.53% of 0.75%, coverage 342 of 342 lines and 134 of 134
branches, mutants 29 of 30 (release 1.0's ``slide_unit.sv:50`` survivor),
``[frozen]`` placement, pins and outline unchanged, and every goal met (31
cells added, 0 removed, 0 moved, 532 nets rerouted, die 13,300 um2).

Commit 50de906 changes the partition's bench. ``make signoff-accum-eco
THREADS=8 SIGNOFF_FLAGS=--record`` at commit eaf4bb2 in the same build
(12 min 24 s) gave SIGNOFF PASS with 29 checks passing and every figure as
above: coverage 342 of 342 lines and 134 of 134 branches, mutants 29 of 30
with the same survivor, control 20 of 20, the same ``[frozen]`` figures and
goals, ``runs/signoff.csv`` unchanged.

``make signoff-top-eco THREADS=8 SIGNOFF_FLAGS=--record`` at commit eaf4bb2,
after that partition run, in the same build (29 min 35 s): SIGNOFF OPEN with
28 checks passing, open ``frozen`` and the four goals as before, 762 of 762
branches, mutants 29 of 30 with the same survivor, every figure as above and
``runs/signoff.csv`` unchanged; its 12 runs took 27.5 s together (18.2 s at
f97bacf on the same bench).

The top's sign-off with the release bars, ``make signoff-top-eco THREADS=8
SIGNOFF_FLAGS=--release`` at commit 2b04116 (the meeting test only) in the
same build (26 min 5 s), gave SIGNOFF FAIL with 29 checks passing, the
record among them: at a release the ``frozen`` check and the ``goals``
check, whose ``tool:`` rows leave them open in a plain run, fail, as the
sign-off's help says an open item does. Every other check passed with the
figures above.

The layouts, the BIST netlist runs and the fresh-clone ``make signoff`` were
not run again, since nothing they read changed.

The sign-off's closing notes, read again
----------------------------------------

The installed sign-off (1.6d) corrects an older note: a partition's timing
view must be written in a session of its own for each corner, since with
several corners loaded the fast view takes the slow delays and hides hold
misses at the top. The flow already does so (``flow/acq_accum/views.tcl``
reads one corner's libraries a session, and the Makefile runs it once a
corner), and it writes the views from constraints without port drivers
(``SDC_PORT_DRIVERS`` = 0), so the clock port's driving cell enters no arc.
Read from the fresh clone's views of both releases: the first rows of the
rising clock-to-output tables span 298 to 777 ps at SS, 209 to 513 ps at TT
and 157 to 368 ps at FF (release 1.1; release 1.0 within 3 ps of these), so
the fast view carries fast delays. Nothing was changed.

The same notes ask that each ``tool:`` row be tried again. ``signoff run
signoff/acq_top_eco.toml --only frozen`` (1.6d, its own ``--out``) stopped
again with "frozen.start is the final layout itself". With the start given
as release 1.0's ``final.odb`` in place of its DEF, in a scratch copy of the
configuration, the check failed to read the database, whose schema revision
is newer than the sign-off's reader takes. The rows of ``signoff/pending``
stay, and ``make check-eco-top-kept`` still stands in.

What stays open
---------------

- The top's ``[frozen]`` check and the four goals it feeds (``tool:`` rows),
  so the top's release 1.1 sign-off is OPEN, and FAIL with the release
  bars.
- At the top the arm of ``accum_config.sv:43`` is seen only by the
  ``threshold_flag`` assertion, which the sign-off's mutants leave out; a
  mutant there drawn at the top would survive. The partition bench kills it
  on its reports.
- The bench sets the meeting with two constants and cannot see it: a change
  of latency would lose it silently but for coverage and
  ``eco-mutant-top-meet``.
- The held segment shows ``u_accum_ne``'s hit registers full only through
  its drops; which hits get through while ``report_ready`` is low is left
  open, as in the ``drops`` run.
- The weaknesses of ``runs/19`` other than the branch and the two mutants
  stand: the flag register is on no scan chain, each ECO sign-off bench
  leaves four of release 1.0's runs to ``make eco-check``, and the cut
  points rest on random patterns.
