Partition budgets, supply pins on M7 and both sign-offs
=======================================================

The partition was rebuilt from synthesis with the port budgets that
``doc/plan.rst`` derives, and with its supply pins moved from M6 to M7; the
top was rebuilt from synthesis on the partition's new views, with a wider
grid. Both layouts come from the flow files of commit 8e722eb, with the
halo of commit 9d7fe99 at the top. ``signoff run`` then ran whole at each
level, the partition first.

Partition budgets
-----------------

``constraints/acq_accum.sdc`` gave every ``clk`` port 60% of the period
outside and the ring and scan ports 50%. It now leaves 55% to 75% by port
group (bin bus 65%, BIST inputs 70%, report outputs 75%, ring inputs 30%,
``ring_out`` 65%, scan 55%). The routed top of the first pass needed 62.6%
for the report outputs. The partition closed at the ECO with +41.4 ps of
setup at SS and +9.1 ps of hold at FF, and its sign-off gave SIGNOFF PASS
(setup +28.9 ps, hold +8.7 ps, 47.6 mW, 28,842 cells). On the final top
every routed port delay lies within its budget, the nearest by 1.2% of the
period (``report_ready`` of ``u_accum_sw``, 58.8% against 60%).

IR drop at the top
------------------

The top's sign-off read 10.3% of drop against its 2.25% share. Its analysis
draws a partition's whole current at the middle of each supply pin shape,
which with ten M6 pins a net put 100 mA on ten points along the partition's
middle, and the last 1.7 um of M6 to the nearest M7 strap alone cost about
16 mV. The partition also counted at a 73 mW estimate; it now counts with
its own run's 47.6 mW. Estimates with OpenROAD's grid analysis on the routed
top of commit f251a99, its grid rebuilt for each try, led to the present
grid:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
     - where
   * - partition pins on M6, M8 and M9 1.6 um at 10.8 um, 73 mW a partition
     - 10.3% (sign-off)
     - partitions
   * - the same at 47.8 mW
     - 6.7%
     - partitions
   * - 47 M7 pins a net, M8 and M9 1.7 um at 5.4 um
     - 4.4%
     - spine 32 x 46 file
   * - M5 and M7 straps beside each spine file's middle
     - 1.9%
     - spine 32 x 46 file

The new layout's sign-off reads 1.42% on VDD and 1.90% on VSS, worst at the
32 x 46 file of the FFT's third delay line, which runs both ports every
cycle. The partition's own drop is 0.53% (VDD) and 0.47% (VSS).

::

    PASS  ir           2 of 2 items passed, 1413 s
            note: static, with ideal supplies: VDD at the 608 points of power.sources; VSS at the 608 points of power.sources

The first route of the new top left 47 spacing violations on M7, where the
spine's M7 straps ended 0.07 um from the partitions' M7 obstruction; a
halo of 0.2 um on the partition grid moved them, and the next route had none.

IR drop under memory BIST
-------------------------

``signoff/acq_accum_bist.toml`` runs power and IR of the partition over the
first march of the bench's ``bist`` run (3,294 to 4,576 ns), in which every
bank is read or written on each cycle. The partition draws 60.9 mW there,
against 47.6 mW in the workload, and drops 0.69% (VDD) and 0.62% (VSS),
within its 0.75%. ``signoff/acq_top_bist.toml`` does the same at the top over
one march of the bench's ``bist_idle`` run (7,603 to 8,883 ns, the march's
1,280 cycles from the ring write that starts it), each partition counted at
those 60.9 mW: 282 mW, and 1.45% (VDD) and 1.25% (VSS) of drop, within 2.25%.
The two levels' drops under BIST add to 2.14%, within the 3% of the
specification.

Flat timing
-----------

The first pass loaded ``func``, ``scan`` and ``bist`` as scenes of one
session, and its scan scene took the partitions' clock latencies about 100 ps
short (413 ps against 513 ps at one launching register), which showed hold
misses of up to 87 ps. Each mode now has a session of its own. On the final
layouts:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - func
     - +31.3
     - +20.5
     - +252.3
     - +8.2
   * - bist
     - +31.3
     - +20.5
     - +252.3
     - +8.2
   * - scan
     - +364.7
     - +20.5
     - +627.5
     - +8.2

Clock trees
-----------

``tests/check_clock_tree.py`` holds the port registers to 30 ps from their
mean and to an insertion of 400 ps (partition) or 700 ps (top) at SS;
``tests/test_check_clock_tree.py`` shows it failing on a skewed, a late, a
short and an unreadable list.

.. list-table::
   :header-rows: 1

   * - level, clock
     - port registers
     - skew from the mean (ps)
     - insertion (ps)
   * - ``acq_accum``, ``clk``
     - 1,088
     - 25.6
     - 316.5
   * - ``acq_accum``, ``ring_clk``
     - 288
     - 2.8
     - 168.5
   * - ``acq_top``, ``clk``
     - 90
     - 11.4
     - 602.4
   * - ``acq_top``, ``ring_clk``
     - 6
     - 9.5
     - 491.6

Sign-off
--------

The partition's whole run with ``--record`` gave SIGNOFF PASS (27 checks,
``record`` written): setup +28.9 ps, hold +8.7 ps, 47.6 mW, IR drop 0.53%
(VDD) and 0.47% (VSS). The top's whole run with ``--record`` then gave SIGNOFF
PASS (29 checks), with ``levels`` on that partition run, ``crossings`` with the
entries written in the first pass, and each partition counted at its own run's
47.6 mW: setup +41.3 ps, hold +8.0 ps, 230 mW, IR drop 1.42% and 1.90%.
Both whole runs were repeated with ``--record`` on commit 89b77b8, after the
benches began to print the BIST windows as figures, with the same verdicts and
figures. ``excerpts/acq_accum_signoff.txt`` and ``excerpts/acq_top_signoff.txt``
keep the status lines of those runs.

::

    SIGNOFF PASS acq_accum: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutant draw of the top's run left the window's position reset (held off)
alive, as the first pass did. ``next_position`` then starts from its power-up
value and counts up to 255, but every block starts with ``in_first``, which
sets the position to 0, so no output differs; no test can catch it.

Clean build and own checks
--------------------------

A fresh clone of commit f6cc18e built both levels from an empty ``build/``
(``make accum-final``, then ``make top-final``, four threads) and gave the
same DEFs, netlists and partition LEF as the signed-off layouts, byte for
byte. The GDS files differ in their time stamps, and KLayout's ``strmcmp``
finds their layouts equal at both levels. On the final layouts the scan shift
simulation flushes all 28 and 130 chains, the floorplan checks pass (15 and 14
items), the reset X checks see no unknown output, and the bin latency is 9
cycles for a free bank and 10 for the second of a colliding pair
(``excerpts/own_checks.txt``).

make signoff
------------

``make signoff THREADS=8`` in a fresh clone of commit fa3dd0a, from an empty
``build/``, built both levels, gave SIGNOFF PASS for ``acq_accum`` (27
checks) and then for ``acq_top`` (29 checks, ``levels`` on that partition
run), with ``lock`` not applicable outside the project's own folder. It then
stopped at the top's floorplan check, which read the placed partition
abstract that a build straight to the routed views never writes. Commit
2c8dbd7 points the floorplan and scan shift checks at the final DEFs and
netlists and the routed views' LEF; in the same clone, updated to it, all the
project's own checks then passed (floorplan 15 and 14 items, clock trees,
scan shift of 28 and 130 chains, reset X checks, bin latency).

Open
----

The only row left in ``signoff/pending`` is one of the project's own checks:
the bin latency check has not yet been seen to fail on a bad input. The IR
drop under BIST rests on
partial runs (``--only power,ir``) of their own configurations, beside the
two whole runs. A local CI run (``.ci/run``) from a fresh clone of commit
89b77b8 with an empty ``HOME`` passed 12 of 12 steps in about 41 minutes,
beside the sign-off runs.
