Top from clock tree to GDS, flat timing and the top's sign-off
==============================================================

``make top-final`` with the routed partition's views and GDS, then ``make
top-flat-timing`` and one whole ``signoff run signoff/acq_top.toml`` (about
65 minutes) on the layout of commit 8905bf9, and a short rerun of
parasitics, power, IR and crossings after the fixes below.

Spine register files
--------------------

With the spine's four register files rotated along the spine, as the plan
had them, detailed routing stopped with 3,272 violations at their M4 pins,
which then lay across the routing direction of M4. They now stand upright in
two facing pairs (MY and R0) at the west end with their pin edges toward each
other, which needs a spine of 30.24 um. The die grew from 514.30 x 133.92 to
514.30 x 137.16 um, and the partitions moved onto the M5 track pitch, which
makes the channel 5.35 um.

Clock tree and route
--------------------

The register files stay on their clock gates during tree building; taking
them off, as a note of the sign-off tool suggests, left them 155 ps late. They
land within 7.2 ps of the spine's register mean (684 ps), and the partitions'
registers 55 to 67 ps before it. Global route left one gcell edge over its
derated capacity (with free tracks); detailed route finished with 0
violations on M2 to M7.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, WNS / TNS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func
     - +40.6 / 0
     - +20.4
     - +9.3
   * - bist
     - +40.6 / 0
     - +20.4
     - +9.3
   * - scan
     - +276.2 / 0
     - +20.4
     - +9.3

Sign-off
--------

The whole run passed 24 checks, among them slack (setup +48.6 ps, hold +8.9
ps, the partitions timed by their views), DRC (113,766 markers of the 14 rule
classes that stock blocks also break, 146 of 728 windows checked), LVS,
gate-level simulation, coverage (100%) and mutants (29 of 30, 20 of 20).

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 36 of 48529 loaded nets have no or partial parasitics
    ERROR power        the parasitics do not fit the layout (instance scan_out\[16\]_driver:A not found)
    FAIL  crossings    4 of 7 items passed
            fail unlisted/func: 229 crossings with no [[crossing]] entry
    FAIL  levels       build/signoff/acq_accum_rename/report.json says PARTIAL
    ERROR record       runs/signoff.csv has no row for acq_top

The 36 nets were scan drivers and nets named like ``scan_out[16]_driver``,
which read back from the parasitics as bits of the ``scan_out`` bus; the top's
ECO stage now renames them, as the partition's does. The crossing entries were
written from the run's drafts. In the rerun parasitics and power passed (331.6
mW), crossings passed 10 of 12, and IR failed:

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.256 % (at most 2.25), 71.8 mV at u_accum_sw (127.788, 27.183)
            fail drop/VSS: 10.35 % (at most 2.25), 72.5 mV at u_accum_nw (127.788, 109.593)

The feed follows the plan: 16 um bump pads at a 35 um pitch, 15 columns by 4
rows with VDD and VSS alternating, and feed points along the M9 straps under
each pad (114 for VDD, 108 for VSS). Sign-off draws each partition's current,
73 mW from a vectorless estimate, at one terminal at the partition's centre,
where the drop is worst; spine cells nearby read about 3.5%. Both the top
grid and the way the partitions are fed need more work.

Flat timing
-----------

Flat timing reads the top's and the partitions' final netlists with each
partition's parasitics by instance path, one session a corner. ``func`` holds
at both corners (SS +30.8 ps setup and +20.4 ps hold; FF +250 and +9.3).
``scan`` and ``bist`` miss hold by 87.1 ps at SS and 45.7 ps at FF, worst from
``u_report_queue.report_data`` of the east partitions to the report merge's
pair register, with small misses inside each partition from the BIST pin
registers to the macros' write enables (-5.7 ps at SS, -14 to -20 ps at FF).
The partitions' views are written in ``func`` only, so the top's own timing
does not see these paths as the flat run does. The cause is not yet fully
read, and the miss stands in ``signoff/pending``. On nets that cross a
partition's edge, the top side gets no parasitics in the flat run.

Partition budgets, measured in all four contexts, are in ``doc/plan.rst``.
The routed ``report_valid`` and ``report_data`` need 62.6% of the period
outside the partition, more than the 60% that the partition's constraints
give, so the partition has to be run again with the derived budgets.
