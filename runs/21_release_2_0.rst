Release 2.0: new base layers with spare cells (run 12)
======================================================

Release 2.0 lays both levels out again for a spin that pays for every mask.
It carries release 1.1's change in the RTL and sows spare cells at both
levels, so that the next change can be made in metal alone. Run 12 is its
layouts, built by the flow of the commits below from a clean build.

RTL and benches
---------------

Release 1.1's patches went into ``rtl/``, ``model/``, ``tb/`` and ``tests/``
with no offset or fuzz, and the top bench's cases were written again by
``tests/gen_top_cases.py``. The result equals release 1.1's patched copy byte
for byte. ``threshold_enabled`` is now an ordinary register, which scan
insertion puts on a chain of ``clk``; no flow setting names it. The bank's
unit bench and the bin latency check's slow bank gained the new port.

The sign-off benches take release 1.1's run lists (the four threshold runs
and eight of release 1.0's). ``make bench-rest`` runs the other eight of
release 1.0 (8 of 8 pass), and ``make mutants-threshold`` the drop, flag and
meet mutants of ``tests/mutants/``, each on its own copy of ``rtl/``: all six
runs fail as expected. Pointed at the unmutated RTL for the flag mutant, the
target fails (``the assertion threshold_flag did not fail the run``).
Release 1.1's patches, ECO configurations and lanes left the head; the
functional ECO stage stays as ``flow/functional_eco.mk``
(``doc/functional_eco.rst``), not run in this release.

Outline and pins
----------------

The partition's floorplan sized its core from the synthesized area, and the
new netlist gave a die 0.22 um narrower; the pin placer moved 136 of its 166
pins for the new netlist. Both levels now keep release 1.0's outline and
place every signal pin from ``pins.tcl``, written by
``flow/common/pin_places.py`` from release 1.0's final DEFs as exact shapes
(a first version gave centres and sizes, and the top's 69 nm wide east pins
then reached 1 nm past the die). Both floorplans' pins, compared shape by
shape, the macros and the grid equal release 1.0's.

Spare cells
-----------

The placement stage of each level sows the islands after the first global
placement (``flow/common/spares.tcl``, ``flow/common/spare_islands.py``,
``doc/plan.rst``, section Spare cells). A review of the plan worked a gating
term in each level through it and gave 16 findings (``doc/design_review.rst``,
SP1 to SP16). Three changes came of it before the final layouts: each spare
flop comes with an AO22, the check holds each island to the sowing order and
tie cells to 12 inputs, and it measures, for each clock, the distance from a
register to the nearest spare flop of that clock.

That last item failed twice on trial layouts and changed the sowing. In the
partition a ring register 27.4 um from the nearest ``ring_clk`` spare flop
made islands look at the registers within 1.5 times their reach; at the top a
ring register at the west pins was 54.2 um from one, and every top island now
takes a flop of each clock.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spares (share of final cells)
     - tie cells
     - greatest distance, cell to island
     - greatest distance, register to a spare flop of its clock
   * - ``acq_accum``
     - 19, of 19 spares each
     - 361 (0.97% of 37,259)
     - 76
     - 19.9 um
     - ``clk`` 19.4 um, ``ring_clk`` 17.8 um
   * - ``acq_top``
     - 31, of 15 spares each
     - 465 (1.03% of 45,294)
     - 93
     - 21.3 um
     - ``clk`` 20.9 um, ``ring_clk`` 16.0 um

``make check-spares-accum check-spares-top`` pass on the final layouts, and
``make test-check-spares`` shows the check refusing the partition without its
easternmost island (32.1 um) and with ``spare_i03_g00/A`` floating. Every
spare is RVT. ``doc/spare_cells.rst`` lists every island, and
``runs/acq_accum_spares.png`` and ``runs/acq_top_spares.png`` show them with
their 25 um reach.

Partition
---------

The first partition with spares met every check but the project's clock
target: its report queue and bin bus registers at the pin edge came 50.4 ps
after the port registers' mean, over 30 ps (sign-off's own clock check
passed). With the clock tree's skew bound at 30 ps in place of 40 ps, a trial
from the same placement gave 16.8 ps, and the final partition 17.6 ps.

The partition's final layout (``make accum-final THREADS=8``) was built twice
from the same inputs, once after a change to the sowing script that kept its
behaviour, and both final DEFs have the sha256 d0b7f7c1... that the sign-off
report records.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
   * - placement
     - +51.1 (release 1.0: +49.9)
     -
   * - clock tree, with the 30 ps skew bound
     - +1.8
     - +8.0
   * - routed, after the ECO stage (router's extraction)
     - +8.0 (release 1.0: +2.7)
     - +8.7

The floorplan check gives 53.9% starting utilization in release 1.0's core,
and 51.5% of the core in design cells, 0.41% in spares and 14.8% in macros at
the end; SLVT is 8.4% of the design's cells. The longest chain holds 376
flops, and the port registers' clock arrivals lie within 17.6 ps of their
mean (insertion 343.6 ps).

Top
---

The top (``make top-final THREADS=8``) met setup by +54.7 ps and hold by
+6.3 ps at FF by the router's extraction, and its ECO stage found nothing to
repair. The routed port delays lie within the partition's budgets in every
context; the report outputs take 38.8% of their 60%. The port registers'
clock arrivals lie within 8.0 ps of their mean (insertion 632.4 ps).

Flat timing across both levels on the final netlists and extracted wires
(``make top-flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``func``
     - +19.1
     - +6.3
   * - ``bist``
     - +19.1
     - +6.3
   * - ``scan``
     - +345.9
     - +6.3

Sign-off
--------

Both sign-offs ran with ``--record`` on run 12, partition first, and wrote
their figures to ``runs/signoff.csv`` (``runs/excerpts/release_2_0_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - figures
   * - ``signoff run signoff/acq_accum.toml --record``
     - SIGNOFF PASS, 28 checks
     - setup +10.4 ps, hold +7.9 ps (FF), 48.7 mW, IR 0.53%; 342 of 342
       lines and 134 of 134 branches; mutants 29 of 30 (survivor
       ``slide_unit.sv:50``), control mutants 20 of 20
   * - ``signoff run signoff/acq_top.toml --record``
     - SIGNOFF PASS, 29 checks (levels included)
     - setup +68.0 ps, hold +6.3 ps (FF), 234.2 mW, IR 1.85% (VSS), 1.36%
       (VDD); 1,866 of 1,866 lines and 762 of 762 branches; mutants 29 of 30
       (survivor ``window.sv:33``), control mutants 20 of 20
   * - ``make signoff-bist`` (``--only power,ir``)
     - power and IR pass at both levels
     - partition 61.9 mW, 0.70%; top 286.1 mW, 1.27% (VSS)
   * - ``make handoff``
     - passes
     - every LEF and Liberty view of ``func``, ``scan`` and ``bist`` at SS,
       TT and FF reads back; the integration and spare tables equal the
       hand-off

The top's BIST run first stopped with an error: its workload named the bench
run ``test=bist_idle``, which release 2.0's sign-off bench leaves to ``make
bench-rest``. It now gives the run as plusargs. The partition's BIST power
rose from 60.97 to 61.87 mW, so the top's BIST run counts each partition at
61.9 mW.

``make bist-netlist`` ran memory BIST over the ring on both final netlists of
run 12 with the layouts' delays, one thread a run
(``runs/excerpts/release_2_0_own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - stuck bits at SS
     - PASS in 1,826 s; the fail bits read back are exactly those of the
       stuck register files
   * - stuck bits at FF
     - PASS in 2,053 s
   * - pass at SS
     - PASS in 3,734 s; 36 of 36 register files saw the whole march; after
       the X start, 2 timing check violations after 10 ns, both at the first
       stage of a synchronizer
   * - pass at FF
     - PASS in 4,151 s; 36 of 36 register files; no timing check violation
       after 10 ns

Every own check passes (``make own-checks``): floorplan and scan targets,
clock targets, spare cells and their bad-input test, scan flush of all 28
and 130 chains, the reset X checks and bin latency with its two bad inputs.
CI (``bash .ci/run`` in a fresh clone of decf9f4 with an empty ``HOME``)
passed 19 of 19 steps in 539 s.

Release run
-----------

Release 2.0 is commit decf9f4. A fresh clone of it under ``/work``, with
``build/`` a link to an empty folder, ran once, from 09:58 UTC::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It ended with exit 0 at 11:34 UTC, after 1 h 36 min on 15 cores, while the
BIST netlist runs of the working build shared the machine for the first 16
minutes. Both final DEFs are equal (``cmp``) to run 12's, and the hand-off's
``files.txt`` names commit decf9f4 with a clean working tree.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/acq_accum.toml --release``
     - SIGNOFF PASS, 29 passed, record compared (18 of 18); setup +10.4 ps,
       hold +7.9 ps, 48.7 mW, IR 0.53%
   * - ``signoff run signoff/acq_top.toml --release``
     - SIGNOFF PASS, 30 passed, levels and record (18 of 18) included; setup
       +68.0 ps, hold +6.3 ps, 234.2 mW, IR 1.85%
   * - own checks
     - every check passes, the bad-input runs failing as they must
   * - ``make bist-netlist``
     - stuck-slow PASS (1,700 s), stuck-fast PASS (1,852 s), pass-slow PASS
       (3,245 s), pass-fast PASS (3,476 s), 36 of 36 register files
   * - ``make signoff-bist``
     - power and IR pass: partition 61.9 mW, 0.70%; top 286.1 mW, 1.27%
   * - ``make handoff``
     - every view of every mode reads back; ``doc/integration_tables.rst``
       and ``doc/spare_cells.rst`` equal what the hand-off gives

What was compared: the release bars compare every recorded figure with
``runs/signoff.csv`` (written by the ``--record`` runs on run 12), and the
final DEFs were compared byte for byte with run 12's. What was not run: a
metal-only ECO on the spares, and the functional ECO stage.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 10)
     - release 2.0 (run 12)
   * - partition setup / hold at sign-off
     - +2.8 / +8.8 ps
     - +10.4 / +7.9 ps
   * - top setup / hold at sign-off
     - +49.5 / +10.1 ps
     - +68.0 / +6.3 ps
   * - flat setup at SS / hold at FF
     - +29.2 / +9.2 ps
     - +19.1 / +6.3 ps
   * - power, partition / top
     - 47.8 / 231.2 mW
     - 48.7 / 234.2 mW
   * - IR drop, partition / top
     - 0.53% / 1.85%
     - 0.53% / 1.85%
   * - report outputs of their 60% budget
     - 37.7%
     - 38.8%

Flat setup is the one figure that lost more than 5 ps. Its worst path in both
releases is a bank's accumulate path inside a partition: in release 1.0 from
``g_bank[5].u_bank.select_previous[1]`` to ``sum_word[62]`` (+29.2 ps), in
release 2.0 from ``g_bank[1].u_bank.select_read[0]`` to ``sum_word[19]`` in
all four partitions (+19.1 ps). Its data path is 15.8 ps longer (893.1
against 877.3 ps from the launching clock pin) and the capture flop's setup
4.1 ps longer (35.2 against 31.1 ps), while the clock skew between launch and
capture, after reconvergence, is 10 ps smaller (22.5 against 32.5 ps). The
RTL change touches the hit enables, not this adder, so the loss comes from
the partition's new placement and tree; it was not traced further. The
partition's own sign-off reads the same logic 7.6 ps better than release 1.0.
Top hold lost 3.8 ps and flat hold 2.9 ps.

Not run or open
---------------

- No metal-only ECO was run on the spares. The functional ECO stage
  (``flow/functional_eco.mk``) adds cells and does not yet take spares, and
  it was not run in this release (``doc/design_review.rst``, SP2 and SP5).
- Neither level has a spare port or ring bit (SP3), and no slack rule guards
  the paths that an ECO is likely to touch (SP7).
- The spare check reads the DEF, which holds no dont_touch, and does not
  measure free routing tracks near the islands (SP12, SP16). The bad-input
  test covers the reach and a floating input; the other items of the check
  were seen failing only on trial layouts (the order item on a layout sown
  with the earlier order, the flop reach item on the first partition and the
  first top).
- The flat setup loss of 10.1 ps was traced to the path and its parts, not to
  a cause inside the placement.
- Release 1.0's weaknesses that this release does not touch stay: typical-only
  register-file views, the two mutant survivors, the report outputs' layout
  bound, the separate IR runs, and the partition LEF's M7 supply pins under
  its obstruction (README, Known weaknesses).
