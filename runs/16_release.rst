Release 1.0
===========

A fresh clone of commit 4a56b96 under ``/work``, with ``build/`` a link to an
empty folder, ran once, from 05:34 UTC::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It builds both levels from synthesis, runs the partition's sign-off beside
the top's build, and then the top's sign-off beside the own checks and the
four BIST netlist runs with delays. Both sign-offs apply the release bars
(``signoff run --release``): every figure is compared with
``runs/signoff.csv`` (run 10's record) and an open item fails.
``signoff/pending`` is empty at that commit.

Both final DEFs are equal (``cmp``) to run 10's, whose partition is run 9's.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition from synthesis to GDS and views
     - final DEF equal to run 9's
   * - ``signoff run signoff/acq_accum.toml --release``
     - SIGNOFF PASS (29 passed, the record compared), setup +2.8 ps, hold +8.8 ps
   * - top from synthesis to GDS, views, flat timing and budgets
     - final DEF equal to run 10's; flat +29.2 ps at SS; report outputs at 37.7% of 60%
   * - own checks (floorplan, clocks, scan shift, X checks, bin latency and its bad inputs)
     - every check passes
   * - ``signoff run signoff/acq_top.toml --release``
     - SIGNOFF PASS (30 passed, levels and record included), setup +49.5 ps, hold +10.1 ps
   * - ``make bist-netlist`` (four runs with delays, one thread each)
     - stuck-slow PASS (1,963 s), stuck-fast PASS (2,048 s), pass-slow PASS
       (3,708 s), pass-fast PASS (3,858 s); after the X start, 4 timing
       check violations at SS, each at the first flop of a synchronizer, and
       none at FF; 36 of 36 register files saw the whole March C-
   * - ``make signoff``
     - exit 0 after 5,656 s (1 h 34 min), at 07:08 UTC

The pass runs read every fail bit clear after BIST and matched all 128
reports of the stream that follows it with no new update; the stuck runs
read back exactly ``se.bank_fail[6]``, ``spine.macro_fail[0]`` and
``bist_fail``. Release 1.0 is commit 4a56b96. A tag ``v1.0`` was set on it in
the build checkout, but the repository does not carry it, so the release is
named by its commit.

Hand-off
--------

``build/handoff/files.txt`` of the run names commit 4a56b96 and a clean
working tree, and lists (bytes, file)::

    5196 README.rst
    47929771 acq_accum/acq_accum.def
    54854096 acq_accum/acq_accum.gds
    30323 acq_accum/acq_accum.lef
    83805999 acq_accum/acq_accum.odb
    4778640 acq_accum/acq_accum.v
    73072 acq_accum/acq_accum_bist.sdc
    473076 acq_accum/acq_accum_fast.lib
    51511484 acq_accum/acq_accum_fast.spef
    73072 acq_accum/acq_accum_func.sdc
    73185 acq_accum/acq_accum_scan.sdc
    467068 acq_accum/acq_accum_slow.lib
    51511189 acq_accum/acq_accum_slow.spef
    462305 acq_accum/acq_accum_typical.lib
    51511496 acq_accum/acq_accum_typical.spef
    48194527 acq_top/acq_top.def
    110267714 acq_top/acq_top.gds
    61997 acq_top/acq_top.lef
    91665209 acq_top/acq_top.odb
    5184835 acq_top/acq_top.v
    158890 acq_top/acq_top_bist.sdc
    742160 acq_top/acq_top_fast.lib
    45643778 acq_top/acq_top_fast.spef
    158890 acq_top/acq_top_func.sdc
    148994 acq_top/acq_top_scan.sdc
    757021 acq_top/acq_top_slow.lib
    45643779 acq_top/acq_top_slow.spef
    746143 acq_top/acq_top_typical.lib
    45643782 acq_top/acq_top_typical.spef

Every LEF and Liberty view was read back by ``make handoff``. The partition's
budgets go with it as ``acq_accum/acq_accum_MODE.sdc`` and as the table in
``doc/plan.rst`` (Partition budgets).

Not covered
-----------

``doc/integration.rst`` keeps run 8's pin positions and clock arrivals; the
hand-off files carry run 10's. The weaknesses listed in the README stand.
