Runs
====

One row a run that decided something. Slack is setup at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty, before the clock tree with
ideal clocks unless the stage says otherwise. Figures that rest on the
typical-only register-file views are estimates. Hold, overflow and DRC are
empty where the stage does not reach them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS func / bist / scan (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 1
     - 4512f39
     - ``acq_accum``
     - first synthesis (early RTL)
     - met by estimate
     -
     -
     -
     -
     - 35,859 cells, 7,262 um2
   * - 1
     - 4512f39
     - ``acq_top``
     - first synthesis
     - met by estimate
     -
     -
     -
     -
     - 30,348 spine cells
   * - 2
     - 4512f39
     - ``acq_accum``
     - synthesis, ``HYPOTHESES`` = 6 (trial)
     - met by estimate
     -
     -
     -
     -
     - 21,808 cells, 5,156 um2
   * - 3
     - 4512f39
     - ``acq_accum``
     - placement
     - +57.2 / +57.2 / +1688
     - 0
     -
     -
     -
     - 28,798 cells, die 253.37 x 52.38 um, 54.0% at floorplan
   * - 3
     - 4512f39
     - ``acq_top``
     - placement
     - +33.2 / +33.2 / +424
     - 0
     -
     -
     -
     - 30,450 spine cells, die 514.30 x 133.92 um
   * - 4
     - 5a82c5c
     - ``acq_accum``
     - routed, ECO, sign-off PASS
     - +39.2 / +39.2 / +1639
     - 0
     - +10.6 (FF)
     - none (747 tracks over derated capacity, all edges with free tracks)
     - 0
     - 36,741 cells, 66.2%
   * - 5
     - 8905bf9
     - ``acq_top``
     - routed, ECO, sign-off FAIL
     - +48.6 / +48.6 / +316
     - 0
     - +8.9 (FF); flat: -87.1 in scan and bist
     - 1 gcell edge over derated capacity
     - 0
     - 45,247 cells placed, die 514.30 x 137.16 um
   * - 6
     - 8e722eb
     - ``acq_accum``
     - derived budgets, supply pins on M7; routed, ECO, sign-off PASS
     - +41.4 / +41.4 / +1041 (sign-off +28.9)
     - 0
     - +9.1 (FF; sign-off +8.7)
     - none (1,069 tracks over derated capacity, all edges with free tracks)
     - 0
     - 28,842 cells synthesized, 6,315 um2
   * - 7
     - f6cc18e
     - ``acq_top``
     - wider grid on the new partition views; routed, ECO, sign-off PASS
     - +31.3 / +31.3 / +324 (sign-off +41.3)
     - 0
     - +8.2 (FF; sign-off +8.0); flat +8.2 in every mode
     - none (22 tracks over derated capacity, all edges with free tracks)
     - 0
     - 30,463 cells synthesized, IR 1.90%
   * - 8
     - 6ed02ad
     - ``acq_accum``
     - 5.35:1 core (die 262.01 x 50.76 um), budgets from the 4:1 top, ECO to 15 ps; sign-off PASS
     - +11.3 / +11.3 / +1011 (sign-off +12.9)
     - 0
     - +9.2 (FF; sign-off +8.9)
     - none (1,150 gcell edges over derated capacity, all with free tracks)
     - 0
     - 28,779 cells synthesized, 13,299.5 um2 die, IR 0.53%
   * - 8
     - 6ed02ad
     - ``acq_top``
     - 4:1 outline (531.58 x 133.92 um) on the new partition views; routed, ECO, sign-off PASS
     - +52.4 / +52.4 / +195.5 (sign-off +62.5); flat +33.1 / +33.1 / +219.8
     - 0
     - +8.2 (FF; sign-off +7.9); flat +8.2 in every mode
     - 14 gcells one track over what detailed routing can fill, at the west register files
     - 0
     - 30,530 cells synthesized, 71,189 um2 die
   * - 9
     - c514ab2
     - ``acq_accum``
     - BIST enable chain timed in every mode, tree aimed at 60 ps sink slew; fresh clone, sign-off PASS
     - +2.7 after the ECO (sign-off +2.8)
     - 0
     - +8.8 (FF, sign-off)
     - none
     - 0
     - 28,647 cells synthesized, IR 0.53%
   * - 9
     - c514ab2
     - ``acq_top``
     - BIST enable chain timed, ring reset bound through the partition pins; fresh clone, sign-off PASS
     - +29.6 / +29.6 / +374.4 (sign-off +33.9); flat +29.2 / +29.2 / +390.2
     - 0
     - +7.8 (FF; sign-off +7.7); flat +7.8 in every mode
     - 2 hot gcells at global route (14 tracks of 13 at the worst)
     - 0
     - 30,407 cells synthesized, 71,189 um2 die; report outputs over their budget (68.6% against 60%)
   * - 10
     - 49488b9
     - ``acq_top``
     - top's side of the report outputs bound in its layout stages, on run 9's partition; sign-off PASS
     - +40.1 / +40.1 / +299.1 (sign-off +49.5); flat +29.2 / +29.2 / +302.5
     - 0
     - +10.3 (FF; sign-off +10.1); flat +9.2 in every mode
     - none (0 hot gcells)
     - 0
     - 30,407 cells synthesized; every port group within its budget, report outputs 37.7%
   * - 11
     - b9f292c
     - ``acq_accum``
     - release 1.1 functional ECO on run 9's final partition: the threshold flag register, 21 gates of its input and 8 OR gates, start cells locked; sign-off PASS
     - +2.7 / +2.7 / +1002.7 (sign-off +3.1)
     - 0
     - +9.2 (FF; sign-off +8.8)
     - none
     - 0
     - 28,864 cells synthesized; 31 cells added, 0 removed, 0 moved, 532 nets rerouted
   * - 11
     - b9f292c
     - ``acq_top``
     - release 1.1: run 10's top kept as it is, with run 11's partition views, GDS and netlist
     - flat +27.9 / +27.9 / +300.7
     - 0
     - flat +9.2 in every mode
     - none
     - 0
     - DEF, netlist and SPEF equal to run 10's; every port group within its budget, report outputs 37.7%
   * - 12
     - decf9f4
     - ``acq_accum``
     - release 2.0: release 1.1's RTL laid out again in release 1.0's outline and pins, 19 spare islands, clock skew bound 30 ps; sign-off PASS
     - +8.0 / +8.0 / +1008.0 (sign-off +10.4)
     - 0
     - +8.7 (FF; sign-off +7.9)
     - none
     - 0
     - 28,856 cells synthesized; 361 spares and 76 tie cells
   * - 12
     - decf9f4
     - ``acq_top``
     - release 2.0: the top laid out again with run 12's partition and 31 spare islands; sign-off PASS
     - +54.7 (sign-off +68.0); flat +19.1 / +19.1 / +345.9
     - 0
     - +6.3 (FF; sign-off +6.3); flat +6.3 in every mode
     - none
     - 0
     - 31,094 cells synthesized; 465 spares and 93 tie cells; every port group within its budget, report outputs 38.8%
   * - 13
     - 9c88ec4
     - ``acq_accum``
     - release 2.0.1: release 2.0's partition rebuilt, DEF and views equal to run 12's; sign-off PASS
     - +8.0 / +8.0 / +1008.0 (sign-off +10.4)
     - 0
     - +8.7 (FF; sign-off +7.9)
     - none
     - 0
     - as run 12
   * - 13
     - 9c88ec4
     - ``acq_top``
     - release 2.0.1: metal-only ECO on run 12's top rebuilt, four spares of island 11, 12 nets routed on M2 to M4; sign-off PASS with ``[frozen]``
     - +54.0 (sign-off +68.0); flat +19.1 / +19.1 / +345.9
     - 0
     - +6.3 (FF; sign-off +6.3); flat +6.3 in every mode
     - none
     - 0
     - no cell added, removed, resized or moved; 4 spares in use, 461 free; +147.8 um of wire; masks M2, V1, V2, M3, V3, M4
   * - 14
     - 64cb3a0
     - ``acq_accum``
     - release 2.1: four faults mended in the RTL, laid out again in release 1.0's outline and pins; sign-off PASS
     - +10.3 / +10.3 / +1013.3 (routed -4.5 before the ECO stage; sign-off +10.9)
     - 0
     - +9.2 (FF; sign-off +7.9)
     - none
     - 0
     - 29,026 cells synthesized; 361 spares and 76 tie cells
   * - 14
     - dc1ca1c
     - ``acq_top``
     - release 2.1: placement stopped, no room for 15 spares of an island in the 4 um channel between two register files
     -
     -
     -
     -
     -
     - 31,149 cells placed, 31 islands
   * - 14
     - 64cb3a0
     - ``acq_top``
     - release 2.1: island centres need a row for the widest spare; the top laid out again with run 14's partition; sign-off PASS (``levels`` failed in the working build, passed in the release run)
     - +49.8 (sign-off +57.5); flat +12.8 / +12.8 / +357.3
     - 0
     - +9.3 (FF; sign-off +8.8); flat +9.3 in every mode
     - none
     - 0
     - 31,157 cells synthesized; 465 spares and 93 tie cells; every port group within its share, report outputs 35.7%

Records
-------

* ``01_first_synthesis.rst``: cell counts and the choice of ``HYPOTHESES``.
* ``02_placement.rst``: both levels placed, worst paths and what fixed them.
* ``03_mutants.rst``: mutant and coverage runs of both benches.
* ``04_partition_backend.rst``: the partition from clock tree to GDS and its
  sign-off.
* ``05_top_backend.rst``: the top from clock tree to GDS, flat timing and the
  top's sign-off.
* ``06_rtl_freeze.rst``: the frozen RTL and each level's areas.
* ``07_second_pass.rst``: the partition budgets, the supply pins on M7, the
  top's IR drop, flat timing by mode, the clock check and both passing
  sign-offs.
* ``08_bin_latency_and_ci.rst``: the bin latency check failing on two bad
  inputs, and CI in three lanes side by side.
* ``09_outlines.rst``: the 4:1 outline, the budget reference read on stale
  wires, the budgets from the new top and the clock trunk trial.
* ``10_third_signoff.rst``: both sign-offs on the 4:1 outline, flat timing,
  BIST power and IR, and the own checks.
* ``11_bist_netlist.rst``: memory BIST over the ring on both final netlists,
  with and without the layouts' delays, and a stuck-bit run.
* ``13_bist_switch.rst``: the cause of the BIST netlist miss at SS, the
  switch into and out of memory BIST, and timing it at speed.
* ``14_switch_signoff.rst``: run 9 from a fresh clone with ``make signoff``,
  both sign-offs, flat timing, budgets, the own checks, the BIST netlist runs,
  BIST power and IR, and CI.
* ``15_report_budget.rst``: run 10, the top's side of the report outputs held
  to their budget in its layout stages, and both sign-offs.
* ``16_release.rst``: release 1.0, ``make signoff`` with the release bars from
  a fresh clone of commit 4a56b96, and the hand-off file list.
* ``17_release_1_0_1.rst``: release 1.0.1, the integration tables from the
  hand-off.
* ``18_release_1_1_patches.rst``: release 1.1's first patch and its bench runs.
* ``19_release_1_1.rst``: run 11, release 1.1 as a functional ECO on run 10's
  databases: the registered threshold flag, the cones brought in, both ECO
  sign-offs with their ``[frozen]`` figures, flat timing, own checks, BIST
  netlist runs and hand-off.
* ``20_top_tests.rst``: release 1.1's top tests in which an accept meets a
  ``bin_load`` and in which a quiet partition's hit registers are full, the
  partition test with an accept in mid-readout, their mutants, the ECO
  sign-offs on them, the sign-off's corrected notes on
  timing views read against the flow, and the ``tool:`` rows tried again.
* ``21_release_2_0.rst``: release 2.0 and run 12, release 1.1's change in the
  RTL, release 1.0's outline and pins kept, the spare islands, both sign-offs,
  flat timing, the BIST runs, the hand-off and the fresh-clone release run.
* ``22_release_2_0_1.rst``: release 2.0.1 and run 13, a BIST update during
  BIST refused as a metal-only ECO on release 2.0's rebuilt layouts, the
  spares taken, the masks, the sign-offs with ``[frozen]``, the BIST runs and
  the fresh-clone release run.
* ``23_release_2_1.rst``: release 2.1 and run 14, four faults mended in the
  RTL with their tests and mutants, flat timing and budgets judged, the spare
  island fix, both levels laid out again and signed off, the BIST runs and
  the fresh-clone release run.

Pictures: ``acq_accum_place.png``, ``acq_top_place.png``,
``acq_accum_route.png`` and ``acq_top_route.png``, made by the Makefile's
picture rule (``flow/common/picture.tcl``, and ``flow/acq_top/picture.tcl``
for the top, which leaves out the M8 and M9 straps) and scaled to 1,000
pixels wide. The place pictures show the layouts of run 10 (the partition's is run 9's);
``acq_accum_eco_final.png`` and ``acq_top_eco_final.png`` show run 11's final
layouts, release 1.1. ``acq_accum_route.png`` and
``acq_top_route.png`` show run 14's final layouts, release 2.1, and
``acq_accum_spares.png`` and ``acq_top_spares.png`` their spare islands with
their 25 um reach (``make spare-maps``). ``acq_top_eco_route.png`` shows run 13's top,
release 2.0.1.
``excerpts/`` keeps short excerpts of the stage logs and sign-off reports.
