Bhilai-ACQ hand-off
===================

The hand-off carries both levels of Bhilai-ACQ as blocks for the next level of
integration: the accumulation partition ``acq_accum``, placed four times in the
top, and the top ``acq_top``, which the chip places once. ``make handoff``
builds it in ``build/handoff/`` from the final layouts of both levels, with one
folder a level (``build/acq_accum`` and ``build/acq_top``). The file ``README.rst`` in that folder is a copy of this page.

Files
-----

Every file of a level is named after the level (``LEVEL`` below). The views
come from the final layout: ``flow/acq_accum/views.tcl`` writes the partition's
and ``flow/acq_top/views.tcl`` the top's, one session a mode and corner.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout with the kit's cells merged, and the partition's layout in the top's
   * - ``LEVEL.def``, ``LEVEL.odb``
     - final layout, as DEF and as the layout tool's database
   * - ``LEVEL.lef``
     - abstract: pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing view of the ``func`` mode at SS, TT and FF
   * - ``LEVEL_scan_slow.lib``, ``LEVEL_scan_typical.lib``, ``LEVEL_scan_fast.lib``
     - timing view of the ``scan`` mode at SS, TT and FF
   * - ``LEVEL_bist_slow.lib``, ``LEVEL_bist_typical.lib``, ``LEVEL_bist_fast.lib``
     - timing view of the ``bist`` mode at SS, TT and FF
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extracted wires of the final layout, written in each corner's session
   * - ``LEVEL.v``
     - final netlist, without taps, fillers and decaps
   * - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_scan.sdc``
     - constraints of each mode, with the port drivers
   * - ``LEVEL_port_clocks.txt``
     - clock arrival of each port register, latest at SS and earliest at FF
   * - ``acq_top/acq_top_feed_points.toml``
     - the top's supply feed points under the bump plan of its IR analysis
   * - ``clock_means.txt``
     - mean clock arrival at each level's registers at SS, TT and FF
   * - ``signoff/RUN.json``
     - report of each sign-off run whose power and IR figures the integration
       notes give: ``acq_accum``, ``acq_top``, and ``acq_accum_bist`` and
       ``acq_top_bist`` under memory BIST
   * - ``integration_tables.rst``
     - the layout tables and the power and IR table of ``doc/integration.rst``,
       written from these files
   * - ``spare_cells.rst``
     - the spare cell tables of ``doc/integration.rst``, written from the DEFs
   * - ``files.txt``
     - size in bytes of every file, the commit that the hand-off was built from
       and whether the working tree had changes

The database can be read only by the team's layout tool (``tools/README.rst``),
so the DEF goes with it. The timing views are written without the port drivers,
because the level above counts its own. The constraints keep them, so that you
can time the level alone as it was signed off. Each timing view's library is
named as its file, so a name without a mode, such as ``acq_accum_slow``, is a
``func`` view.

Pins
----

The sizes below are those of the LEF views of run 10 (``runs/runs.rst``),
equal to run 8's.

.. list-table::
   :header-rows: 1

   * - level
     - size
     - signal pins
     - supply pins
   * - ``acq_accum``
     - 262.008 x 50.760 um
     - south edge, M5
     - ``VDD`` and ``VSS`` on M7 straps across the block, 0.544 um wide at a
       5.4 um pair pitch
   * - ``acq_top``
     - 531.576 x 133.920 um
     - west and east edges, M4 and M6
     - ``VDD`` and ``VSS`` on the M9 straps, 1.7 um wide at a 5.4 um pair pitch

The top's supply pins are the M9 straps of its grid (``flow/acq_top/power_grid.tcl``),
where the bumps land. They carry ``USE POWER`` and ``USE GROUND``. The M8 straps
below them are part of the obstruction. The abstract blocks every layer in use
over the whole block, but the top's LEF leaves M9 out of that obstruction,
because M9 holds nothing but the supply straps, which must stay reachable. The
partition's M7 supply pins stay under its M7 obstruction, and the top's grid
joins them through vias from M8.

Budgets
-------

The partition's port budgets go with it as its constraints. Each
``acq_accum_MODE.sdc`` is written from ``constraints/acq_accum.sdc``, which sets
the input and output delays of each port group as a share of the period. The
table of budgets, with the delays measured in every placed and routed context,
is in ``doc/plan.rst``, section Partition budgets.

Sign-off reports
----------------

``make handoff`` copies the ``report.json`` of each sign-off run named above
from ``build/signoff/RUN/`` into ``signoff/RUN.json``, and stops if a report is
missing, belongs to another run or was run on a DEF other than the hand-off's
(the report keeps a hash of each input). Run it after the sign-offs of both
levels and after ``make signoff-bist``, which runs the partial power and IR
sign-offs under memory BIST, partition first. The power and IR table of
``doc/integration.rst`` is written from the copies alone.

Read-back
---------

``make handoff`` reads every LEF and Liberty view back in sessions of the
layout tool (``flow/handoff/readback.tcl``), one a mode, and fails if a read
prints a warning or an error. A session reads both LEFs and the three timing
views of each level in its mode. It checks that each timing view has exactly
the signal pins of the LEF with the same directions, that the signal pins lie
on the level's edges, that the supply pins have their use and layer, and that
one instance of each level links. It also checks that the view was timed in
its mode: ``scan_en`` has setup and hold checks in the ``scan`` views and none
in the others. The logs are ``build/handoff.readback/MODE/readback.log``. To
read another hand-off folder back, run ``make handoff-readback
HANDOFF_READ=FOLDER``.

The modes need sessions of their own, because a session maps the timing views
of its corners onto one another and warns where one lacks an arc of another,
as the ``func`` views lack the ``scan`` views' checks on ``scan_en``.

``make test-handoff-readback`` shows that the read-back refuses a damaged copy.
It passes the sound views, and then fails each of seven copies: a LEF cut in
half, a Liberty view cut in half, a LEF without one pin, a LEF whose ``VDD``
pin lost its ``USE POWER``, a ``scan`` view cut in half, a copy without one
``bist`` view, and a ``func`` view renamed as the ``scan`` view.

Limits
------

Note the following when you use the views:

- Each timing view holds one mode. In the ``func`` and ``bist`` views
  ``scan_en`` is held at 0 and has no check, and the top's scan inputs carry
  hold checks only. The BIST enable registers are free in every mode. Because
  ``func`` and ``bist`` have the same constraints, the ``bist`` views of release
  1.0's layouts equal the ``func`` views but for their library name.
- The ``scan`` views time shift and capture at 200 MHz on both clocks, with
  ``scan_en`` free.
- Path exceptions with ``-through`` or ``-to`` are left out of the timing views,
  so a view may be tighter than the level.
- The clock insertion of a level is given as a range (minimum and maximum clock
  tree path) at each clock pin. The level above cannot remove the pessimism of
  the clock path that it shares with the level.
- The top's timing views are built on the partition's timing views of the same
  mode, not on its netlist, so the partitions are abstracted twice in them.
- The kit's extraction rules have a single RC corner, so the three SPEF files
  of a level come from the same extraction and differ only in rounding.
- The read-back does not read the constraints, the netlists or the GDS.
