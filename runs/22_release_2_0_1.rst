Release 2.0.1: a metal-only ECO of the top (run 13)
===================================================

Release 2.0.1 refuses an update with ``bist_start`` that arrives while memory
BIST runs: the update sets ``update_refused`` and changes nothing else, and
the running BIST goes on to its own end (``doc/interface.rst``, Ring commands
during memory BIST). The change is one term in ``update_refused``'s next
state, ``eco/rtl.patch``, made on release 2.0's top with four spare cells and
new wires on M2 to M4. No cell was added, removed, resized or moved. The
partition does not change.

Sources and base
----------------

``rtl/``, ``tb/``, ``model/`` and ``tests/`` stay at release 2.0.
``make eco-sources`` copies them to ``build/eco/src`` and applies
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch`` exactly; the
ECO's sign-off reads its RTL, bench and model there through
``designs/acq_top_eco.json``. ``make signoff`` first rebuilds release 2.0's
layouts from the committed sources. In the working build they were rebuilt
after the ECO scripts left ``flow/common`` (whose files every layout stage
hashes), and ``make check-release-2-0`` found both final DEFs and the 17
partition views equal to release 2.0's (``eco/release_2_0.sha256``, the
figures of run 12; the top's final DEF has the sha256 d68b4697... that
release 2.0's top sign-off report records). ``make test-check-release-2-0``
shows the check refusing a copy with one cell moved by one site.

The change
----------

``flow/eco/eco_cones.py`` compared the new synthesis with release 2.0's
final netlist on random patterns: of 7,230 points (the 62 spare flops left
out) one changed, ``u_spine_control.update_refused``. Its new input is its
old input OR the AND of four register bits:

.. code-block:: text

   eco_cones: register u_spine_control.update_refused$_DFF_P_ is its start function OR
     (u_bist_controller.active AND u_reset_sync.g_pipeline.pipeline[1]
      AND u_spine_control.checking AND u_spine_control.incoming[95])

A term of three bits without ``incoming[95]`` (the BIST bit) passed the main
patterns, on which the base's equal-bases term covered it, and failed on the
check patterns with every bit one half of the time; the four-bit term passed
16 such sets. The patch was mapped onto the free spares' types with the old
data net late, so that it keeps one gate. The first mapping took three OR2,
and island 11, nearest the middle of the late path, holds one; without OR2
for the term the mapping took two NOR2 and an AND2, which fit:

.. list-table::
   :header-rows: 1

   * - spare (island 11)
     - function
     - inputs
     - output
   * - ``spare_i11_g06``
     - OR2x2
     - ``_33747_`` (the old data net), ``eco__03_``
     - ``update_refused``'s D
   * - ``spare_i11_g13``
     - NOR2x1
     - ``net18119`` (buffered ``incoming[95]``), ``_06145_`` (``checking``)
     - ``eco__01_``
   * - ``spare_i11_g01``
     - NOR2x1
     - ``net911`` (buffered reset), ``net2651`` (buffered ``active``)
     - ``eco__02_``
   * - ``spare_i11_g05``
     - AND2x2
     - ``eco__01_``, ``eco__02_``
     - ``eco__03_``

Each input took the buffered copy of its net whose wires stay on M2 to M4 and
whose driver lies nearest the spare. A trial in the scratch folder that took
the reset synchronizer's own QN net, with M6 wiring, changed M5 to M7 as
well. No gate lost its loads, so none was tied. The dont_touch of the four
spares was lifted, and that of the three tie nets of island 11 for the
route and set again after it.

Twelve nets were routed again (four new, five design nets, three tie nets)
with the 48,704 other routed nets held as special wires; the router reported
0 violations, and every held net got its own wire back. The changed nets
hold 238.8 um of wire against 91.0 um before (+147.8 um). The netlist then
gave every point the patterns of the new synthesis (``final_cones.log``).

.. list-table:: Slack at the changed register and through the joined nets, func mode (stage reports)
   :header-rows: 1

   * - path
     - setup at SS before
     - after
     - hold at FF before
     - after
   * - into ``update_refused`` (through ``_33747_``)
     - +201.8 ps
     - +126.0 ps
     - +84.2 ps
     - +86.2 ps
   * - through ``net911`` (reset)
     - +174.3
     - +151.9
     - +34.8
     - +46.8
   * - through ``net2651`` (``active``)
     - +198.2
     - +179.2
     - +44.9
     - +49.3
   * - through ``_06145_`` (``checking``)
     - +417.4
     - +365.0
     - +77.3
     - +87.8
   * - through ``net18119`` (``incoming[95]``)
     - +711.8
     - +659.2
     - +57.4
     - +62.8

The data path into ``update_refused`` lost 75.8 ps at SS to the OR2 and
about 40 um of wire to island 11 and back; it keeps 126 ps. An earlier run
of the stage took island 10 by the cone's centre (pulled west by the reset
synchronizer at x = 112.6 um) and left that path +18.1 ps, which is why the
islands are now ranked by the late path.

Masks
-----

``flow/eco/gds_layers.py`` compared release 2.0's top GDS with the ECO's
layer by layer (``eco_layers.txt``): M2, V1, V2, M3, V3 and M4 differ, and
every other layer, base layers, M1 and M5 to M9 included, is the same. A
spin buys those six masks. The frozen table also counts M1 as changed,
since the database holds the VIA12 enclosures on M1 as shapes of the changed
nets, although they fall inside the cells' pins in the GDS.

Sign-off
--------

The partition's sign-off at the head passed as in release 2.0, and its GDS,
LEF and Liberty views equal release 2.0's. The top's sign-off is the ECO's
own configuration, ``signoff/acq_top_eco.toml``, generated by
``eco/signoff_configs.py`` from release 2.0's with ``[frozen]`` (start
``build/acq_top/final.def``, keep base layers, pins, pin order, outline,
ports and clock tree, every layer but M1 to M4 and V1 to V3 unchanged) and
goals of no cell added, removed, resized or moved.

Both ran with ``--record`` on run 13, partition first:

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq_accum``
     - ``acq_top`` ECO
     - release 2.0 (run 12)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - PASS, 28 and 29 checks
   * - setup at SS
     - +10.4 ps
     - +68.0 ps (``u_fft.u_rotator_4``)
     - +10.4, +68.0 ps
   * - hold at FF
     - +7.9 ps
     - +6.3 ps
     - +7.9, +6.3 ps
   * - power, TT
     - 48.7 mW
     - 234.2 mW
     - 48.7, 234.2 mW
   * - IR drop
     - 0.53%
     - 1.85% (VSS)
     - 0.53%, 1.85%
   * - coverage, lines and branches
     - 342 of 342, 134 of 134
     - 1,867 of 1,867, 762 of 762
     - the top had 1,866 lines
   * - mutants
     - 29 of 30 (``slide_unit.sv:50``)
     - 29 of 30 (``window.sv:33``), control 20 of 20
     - the same
   * - frozen
     -
     - 19 of 19 items, 0 changes; cells added, removed, resized and moved 0;
       12 nets rerouted
     -
   * - equivalence
     -
     - 6,314 registers, 46 outputs and 910 macro inputs proved against the
       new synthesis
     -

The top's timing figures equal release 2.0's: no path of the ECO is among
the worst, and no figure lost more than 5 ps. Flat timing across both levels
(``make eco-top-flat-timing``) gave +19.1 ps setup at SS and +6.3 ps hold at
FF in func and bist, and +345.9 ps and +6.3 ps in scan, each equal to release
2.0's. The routed port delays stayed within the partition's budgets; the
report outputs take 38.8% of their 60%. The top's sign-off bench runs
``bist_refused`` in place of ``threshold_one``, which ``make eco-tests``
runs with the other runs that the bench leaves out.

Under memory BIST (``make signoff-bist``) the partition took 61.9 mW with
0.70% IR drop, and the ECO top 286.1 mW with 1.27%, as in release 2.0.

The partition's layout at the head is release 2.0's: its DEF and its 17
views equal release 2.0's sums, and ``flow/eco/gds_layers.py`` found every
layer of its GDS the same as release 2.0's (a GDS carries its writing date,
so its bytes differ).

The ``--record`` of ``acq_top_eco`` replaced the rows of that name in
``runs/signoff.csv``, which release 1.1's ECO top had written.

Own checks
----------

``make own-checks THREADS=8 CHECKS_THREADS=1`` passed on run 13's layouts
(the top's checks read the ECO's layout and patched RTL):

* ``check-release-2-0``: 19 files equal release 2.0's; its test refused a
  moved cell.
* ``check-eco-signoff-configs``: the three generated files equal what the
  ECO gives; ``test-eco-checks``: the cone check refused release 2.0's
  netlist against the new synthesis, and the configuration check a wrong
  layer list.
* Floorplan and scan targets, clock targets (top 8.0 ps skew, 632.4 ps
  insertion), scan flush of 28 and 130 chains, reset X checks (7,000 top
  output checks, none unknown), bin latency (9 and 10 cycles) and its two
  bad inputs.
* Spare cells from the databases: top 4 used and 461 free, every cell within
  21.3 um of an island of free spares; partition 361 free, 19.9 um. The test
  on a copy of the ECO's database refused one free spare with its dont_touch
  removed, a half-used spare and facts that disagree with the DEF, and
  counted 5 used spares on the copy with one more taken.

``make eco-tests CHECKS_THREADS=2`` (1 min 48 s in a build of its own on the same patches, and 195 s in CI): the patched model's 20
checks, the new spine and top runs, the refuse and restart mutants (each of
the four runs failed), and the 20 other runs on the patched sources.

The BIST netlist runs on run 13's final netlists (``make bist-netlist``,
one thread each, side by side) all passed over 36 of 36 register files: the
stuck-bit runs at SS (2,113 s) and FF (2,290 s), and the pass runs at SS
(4,035 s) and FF (4,233 s).

CI
--

``.ci/run`` on a clone of commit 8e38a8a with an empty ``HOME`` passed 20 of
20 steps in 754 s, beside the release run below: the short checks,
``make eco-tests`` (195 s), the ECO top's function sign-off
(``lock,design,bench,coverage,mutants``, 539 s), the partition's, and the
placed partition's checks with the top's early sign-off on its synthesis.

What was not done
-----------------

* The term is found on random patterns and proved only after routing, by the
  sign-off's equivalence check of the ECO's netlist (review row ME5).
* No committed run covers the ``rst_n`` and ``ring_rst_n`` rows of the case
  table or an update without ``bist_start`` with equal bases during BIST;
  the table says so. ``update_refused`` does not tell the two causes of a
  refusal apart.
* The top bench catches a restarted BIST only through its capture window,
  which assumes a run of 1,340 cycles; a controller that restarts behind the
  spine's gate cannot be seen at the top.
* Island 11 has no free OR2, NOR2 or AND2 left; the next change near the
  spine's control takes island 10 or 12.

Release run
-----------

Release 2.0.1 is commit 8e38a8a. A fresh clone of it, with ``build/`` a
link to an empty folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
from 16:33 to 18:48 (2 h 15 min on 15 cores), exit 0, beside the CI run
above and run 13's own BIST netlist runs, which slowed its BIST runs.

* The rebuilt base's final DEFs equal run 13's and release 2.0's
  (``check-release-2-0`` passed there too), and the ECO's edit, layer
  comparison and final DEF (sha256 ad593ddc...) equal run 13's.
* ``signoff/acq_accum.toml --release``: SIGNOFF PASS, 29 checks, the record
  compared with run 13's. ``signoff/acq_top_eco.toml --release``: SIGNOFF
  PASS, 31 checks, levels and record included; +68.0 ps setup, +6.3 ps hold,
  234.2 mW.
* The own checks passed. The four BIST netlist runs passed over 36 of 36
  register files: stuck SS 2,219 s, stuck FF 2,360 s, pass SS 4,794 s, pass
  FF 5,020 s. Under BIST the partition took 61.9 mW and the top 286.1 mW,
  with the IR drops of run 13.
* The hand-off read back in every mode, and its integration and spare cell
  tables equal ``doc/integration_tables.rst`` and ``doc/spare_cells.rst``.
