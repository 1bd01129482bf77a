Release 1.0.1: integration notes from the hand-off
==================================================

Release 1.0 handed off the layouts of run 10, but ``doc/integration.rst`` still
gave run 8's pin centres, partition places, supply pins, feed points, clock
arrivals, power and IR drop. A chip tree or pin plan built from those notes
would have missed the delivered block by up to a few micrometres and a few
tens of picoseconds. The README and ``runs/16_release.rst`` also named a tag
``v1.0`` that the repository does not carry.

Fix
---

``flow/handoff/integration_tables.py`` writes the notes' layout tables from the
hand-off files into ``doc/integration_tables.rst``, which the notes include:
outline, partition places and orientations, the pins of each level by port
with edge, layer and centre, supply pins, feed points, the port registers'
clock arrivals, and the mean clock arrival at SS, TT and FF. The means come
from ``flow/handoff/clock_means.tcl``, one session a level and corner on the
hand-off netlist, SPEF and ``func`` constraints. ``make handoff`` now also
copies the port clock lists and the feed points into the hand-off, and fails
when the committed include differs from what the hand-off gives. The power
table of the notes was brought to run 9's partition and run 10's top by hand,
from ``runs/14_switch_signoff.rst`` and ``runs/15_report_budget.rst``.
Nothing in ``rtl/``, ``tb/``, ``constraints/`` or the layout stages changed.

What was run
------------

The build folder of release 1.0 was gone, so ``make accum-final THREADS=8`` and
then ``make handoff THREADS=8`` rebuilt both levels from a clean checkout of
commit 2a8fadb, whose design and flow files are those of commit 4a56b96. Both
final DEFs have the sizes that ``runs/16_release.rst`` gives for run 10's, as
do the 27 other files of the release 1.0 hand-off. Run 10's own files were not
at hand, so the comparison is by size, not by content. Their SHA-256 sums,
for later comparisons:

.. code-block:: text

   51637cd653e0db9fc6fcaa76660f358ea51499e4c1845c42044766b3da0b2040  acq_accum/acq_accum.def
   81f18e406aaab347f7555ad43023f7786a8a33d888658bfcc44e84f89ab18993  acq_top/acq_top.def

``make handoff THREADS=8`` then ran at commit 760956e with a clean working tree
(``runs/excerpts/release_1_0_1.txt``). Every LEF and Liberty view read back,
the clock means were measured, and the generated tables equalled the
committed include. ``make test-integration-tables`` copied the hand-off, moved
the top's ``clk`` pin up by 0.144 um in the copied DEF, and the check refused
the copy:

.. code-block:: text

   test-integration-tables: clk moved to PLACED ( 42 66108 )
   -     - 65.964
   +     - 66.108
   integration tables: FAIL, doc/integration_tables.rst differs from the hand-off (make integration-tables writes it)

Figures that changed in the notes
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 8, as the notes gave it
     - run 10, as the hand-off gives it
   * - ``clk`` pin centre (y)
     - 65.868 um
     - 65.964 um
   * - top ``clk`` port registers, SS latest
     - 575.3 ps
     - 584.9 ps
   * - top ``clk`` mean at SS, TT, FF
     - 531.2, 375.5, 286.8 ps
     - 540.8, 385.1, 296.5 ps
   * - partition ``clk`` port registers
     - 1,082
     - 1,103
   * - top power, IR drop (VDD, VSS)
     - 230.8 mW, 1.43% and 1.85%
     - 231.2 mW, 1.75% and 1.85%

The run 8 clock means came from a sign-off report, and the run 10 ones from
``clock_means.tcl``, which calls the constraints' helper
``mean_clock_arrival``. Whether that report took exactly the same registers
was not checked.

Not run
-------

No sign-off ran for this release, since no layout changed. The BIST netlist
runs, flat timing and the own checks were not repeated.
