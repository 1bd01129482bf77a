Run 9: the BIST switch timed, from a fresh clone
================================================

Run 9 rebuilds both levels with the BIST enable chain timed in every mode
(``runs/13_bist_switch.rst``). Its layouts come from the flow of commit
c514ab2 and were built once, in a fresh clone of that commit under ``/work``
with ``build/`` a link to an empty folder, by::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

which builds both levels from synthesis, runs the partition's sign-off beside
the top's build, and then the top's sign-off beside the own checks and the
four BIST netlist runs with delays. ``--record`` wrote the figures of both
sign-offs into the clone's ``runs/signoff.csv``, which this record's commit
carries.

Changes from run 8
------------------

Three commits change the layouts; the RTL is unchanged.

* e7cb324: the BIST enable chain is free in ``func`` and ``bist``
  (``constraints/acq_top.sdc``, ``constraints/acq_accum.sdc``,
  ``flow/acq_top/flat_timing.tcl``). Synthesis of the partition gave 28,655
  cells (run 8: 28,779).
* 0310e48: the top's constraints bound the path from the top's ring reset
  pipeline through each partition's ``ring_rst_n`` pin to the partition's clk
  synchronizer as the partition does (ring input share plus one crossing
  bound, 4 ns). A first build with e7cb324 alone missed that path by 18.3 ps
  in flat timing at SS, against the top's plain crossing bound of 1 ns; with
  the new bound the same layout met by +24.9 ps.
* c514ab2: the partition's clock tree aims at 60 ps of sink slew
  (``-max_sink_slew``). The first build's partition failed sign-off's clocks
  check, with 10 register clock pins of one bank-3 leaf at up to 84.9 ps at TT
  against 60 ps.

Sign-off
--------

::

    SIGNOFF PASS acq_accum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq_accum``, run 8
     - ``acq_accum``, run 9
     - ``acq_top``, run 8
     - ``acq_top``, run 9
   * - setup at SS
     - +12.9 ps
     - +2.8 ps
     - +62.5 ps
     - +33.9 ps
   * - hold at FF
     - +8.9 ps
     - +8.8 ps
     - +7.9 ps
     - +7.7 ps
   * - power
     - 47.7 mW
     - 47.8 mW
     - 230.8 mW
     - 230.6 mW
   * - IR drop (VDD, VSS)
     - 0.53%, 0.53%
     - 0.53%, 0.53%
     - 1.43%, 1.85%
     - 1.44%, 1.85%
   * - synthesized cells
     - 28,779
     - 28,647
     - 30,522
     - 30,407
   * - wire length
     - 276,876 um
     - 275,590 um
     - 282,273 um
     - 275,740 um
   * - die (um2)
     - 13,299.5
     - 13,299.5
     - 71,189
     - 71,189

The partition's ECO began at +2.8 ps of setup on the router's extraction and
could not reach its 15 ps margin (+2.7 ps at its end); sign-off's extraction
read +2.8 ps. In run 8 the ECO reached +11.3 ps and sign-off +12.9 ps. Its
clock tree holds every register clock pin to 56.7 ps of slew at TT, 3.3 ps
under the limit (a session on the final database, not a sign-off report).

Flat timing and budgets
-----------------------

``make top-flat-timing`` (one session a corner and mode, with the chain free
in every mode):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``func``, ``bist``
     - +29.2 ps (run 8: +33.1)
     - +18.8 ps
     - +7.8 ps
   * - ``scan``
     - +390.2 ps
     - +18.8 ps
     - +7.8 ps

The routed port delays of the final top (``make top-budgets-final``) lie
within the partition's budgets for every group but the report outputs: the
west partitions' ``report_data`` pins took 686.0 ps (68.6% of the period,
``u_accum_nw``) and 647.9 ps (64.8%, ``u_accum_sw``) against the 60% that the
partition leaves outside, where run 8 took 59.2%. Flat timing through those
paths meets (+142.9 ps on ``u_accum_nw/report_data[4]``), since the
partition's own side is a register at the pin, but the budget does not hold
in those two contexts. Their top-side paths are chains of 14 repeaters
(BUFx5, about 43 ps each) from the pins to the report merge at the east end.
The placed top of the same run gave 39.75% for that group, so the rule that
derives a budget from the placed top plus a fifth of the period does not
cover the routed wire. The miss stands open in ``signoff/pending``
(``report_budget``).

Own checks
----------

Every own check of ``make signoff`` passed on the run's layouts: floorplan
and scan targets at both levels (partition 5.16:1, top 3.97:1; SLVT 8.4% and
8.0%; longest chain 375 flops), the clock targets (partition ``clk`` within
21.2 ps of its mean with 327.1 ps of insertion, top within 15.7 ps with 578.8
ps), scan shift through all 28 and 130 chains, both X checks, bin latency and
its two bad inputs.

BIST power and IR drop
----------------------

``signoff run signoff/acq_accum_bist.toml --only power,ir`` and then
``signoff/acq_top_bist.toml`` on the layouts of run 9, each with its own
``--out``:

.. list-table::
   :header-rows: 1

   * - level
     - power
     - drop (VDD, VSS)
     - run 8
   * - ``acq_accum``
     - 60.98 mW
     - 0.70%, 0.70%
     - 60.97 mW, 0.70%
   * - ``acq_top``, each partition at 61.0 mW
     - 282.4 mW
     - 1.45%, 1.19%
     - 283.0 mW, 1.36%

The partition's drop and the top's together stay under 3% on each rail
(0.70% and 1.45% on VDD).

Hand-off
--------

``make handoff`` ran inside ``make signoff`` and read every LEF and Liberty
view back. Its ``files.txt`` names commit c514ab2 and a working tree with
``runs/signoff.csv`` changed, which the partition's ``--record`` run had
written by then. It lists 29 files: its README and both levels' GDS, DEF, database, LEF,
netlist, Liberty and SPEF at SS, TT and FF, and the constraints of each mode,
from 30 KB (the partition's LEF) to 110 MB (the top's GDS).

BIST on the final netlists
--------------------------

``make bist-netlist`` ran its four runs with delays side by side, one thread
each, inside ``make signoff``. Each SDF annotated all 188,042 cells and
573,134 of 573,310 wire delays, none unresolved, with no parse error;
``tests/bist/sdf_cond.py`` added 5,648 and 718 unconditional rows at the two
corners. The testbench drove the ports on clocks delayed by the mean arrival
at the port registers: ``clk`` 529.5 ps and ``ring_clk`` 383.7 ps at SS,
294.7 ps and 217.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - run
     - wall time
     - timing checks after 10 ns
     - result
   * - ``bist-netlist-stuck-slow``
     - 2,009 s
     - none (7,119 before, from the X start)
     - PASS
   * - ``bist-netlist-stuck-fast``
     - 2,161 s
     - none (160 before)
     - PASS
   * - ``bist-netlist-pass-fast``
     - 3,978 s
     - none (160 before)
     - PASS
   * - ``bist-netlist-pass-slow``
     - 4,134 s
     - none (7,119 before)
     - PASS

::

    [26721000] status read 1: bist_running 0, bist_done 1, fail bits none
    [26721000] segment 0: 96 reports matched, 64 required
    [30525000] segment 1: 128 reports matched, 128 required
    [30525000] 36 of 36 register files saw the whole march
    BIST NETLIST PASS: test pass, 36 register files

    [17017000] status read 1: bist_running 0, bist_done 1, fail bits spine.bist_fail spine.macro_fail[0] se.bank_fail[6]
    [17017000] 36 of 36 register files saw the whole march
    BIST NETLIST PASS: test stuck, 36 register files

Every register file saw one whole March C- over both backgrounds, the pass
runs read every fail bit clear and then matched all 128 reports of a second
stream with no new update, and the stuck runs read back exactly the two
planted fail bits. ``make signoff`` ended with exit 0 after 6,079 s (1 h 41
min) on 15 cores.

Release
-------

Both levels give SIGNOFF PASS and every own check passes, the BIST runs
included, but the report outputs' budget does not hold (above), and it stands
in ``signoff/pending``. ``signoff run --release`` fails on an open item, so it
was not run and no release is tagged.

Not run
-------

The own checks and sign-off ran on the fresh clone's build only; the main
build still holds run 8. The clock slew figure of 56.7 ps comes from a
session of its own on the final partition, not from sign-off's report, which
passed the limit without printing the worst pin. The integration notes
(``doc/integration.rst``) keep run 8's pin positions and clock arrivals.
