Release 1.1, first part: the threshold 0 change as patches and tests
=====================================================================

The patch recorded here (a 32-bit OR of the threshold in front of the hit
enables) was replaced in run 11 by a register that loads with the working
configuration, after the layout ECO showed the OR missing the clock
(``runs/19_release_1_1.rst``). The tests below stand as they were run.

Cause
-----

A partition's accumulator saturates at 2^32 - 1, and a readout is a hit when
the old sum is at or above ``threshold``. In release 1.0 a saturated sum is
therefore a hit at every threshold, and threshold 0 makes all 1,024 sums of a
partition hits at each readout. An unused partition left at threshold 0 fills
its hit registers, takes report cycles from the other three and counts drops.
Release 1.0's own reset configuration has threshold 0, so a partition reports
every sum until software sets a threshold.

Patch
-----

``eco/rtl.patch`` changes ``rtl/accum_bank.sv`` only (6 lines added, 1
changed). The OR of the working threshold gates ``candidate``, which enables
the hit register, its row and sum, and the drop flag. The compare
``at_or_above(old_sum, threshold)``, the partition's critical path, is left as
it was, and no register is added or renamed. A hit already held when the
threshold goes to 0 is still reported. ``eco/model.patch`` adds the rule to
the model and its tests, and ``eco/tb.patch`` adds four tests to each bench.
Release 1.0's ``reports`` and ``reset`` tests and two generated top cases move
from threshold 0 to threshold 1, since threshold 0 now means quiet.

Synthesis of the patched partition (``make accum-synth`` on a copy with
``eco/rtl.patch`` applied, 8 threads) gave 28,633 cells with 10,412 registers,
against 28,647 and 10,412 for release 1.0, and met the clock by its estimate
with 3 ps to spare. That netlist was not compared further.

Tests
-----

``make -j4 eco-check CHECKS_THREADS=2`` at commit 07c20d0
(``runs/excerpts/eco_benches.txt``):

.. list-table::
   :header-rows: 1

   * - runs
     - sources
     - expected
     - result
   * - ``threshold_zero``, ``saturated``, ``threshold_one``,
       ``threshold_restore`` on both benches
     - release 1.1
     - BENCH PASS
     - 8 of 8 pass
   * - the same eight runs
     - release 1.0 RTL, patched bench and model
     - BENCH FAIL
     - 8 of 8 fail (unexpected reports from the threshold 0 partition)
   * - release 1.0's tests (11 partition tests and a stuck-bit run, 10 top
       tests and two stuck-bit runs)
     - release 1.1
     - BENCH PASS
     - 24 of 24 pass
   * - partition ``threshold_zero`` with ``eco/mutant_drop.patch`` (drop flag
       not gated)
     - release 1.1 with the mutant
     - BENCH FAIL
     - fails: ``drop_count 3064, expected 2016``

Only the partition's ``threshold_zero`` test kills the drop mutant. The top
bench never holds ``report_ready`` low across the change to threshold 0, so its
four tests pass on the mutant. CI runs ``make eco-check``.

Not run
-------

The benches of release 1.1 were run in the simulator only, not in the
sign-off's bench runner, and the design descriptions in ``designs/`` do not
list the new tests yet. The layout ECO of the partition and the top, the ECO
sign-off configurations with their ``[frozen]`` tables, equivalence against the
resynthesized patched RTL, flat timing and budgets on the ECO's netlists, the
BIST netlist runs on them and the release 1.1 hand-off were not started.
