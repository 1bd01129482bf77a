RTL freeze
==========

The RTL (``rtl/`` and ``macros/``) is frozen at commit 4512f39, the last
commit that changed it. Both levels have since reached GDS from it, the
partition signs off, and coverage runs in CI. From here on an RTL change
needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - level
     - die (um, um2)
     - core (um2)
     - utilization at floorplan
     - utilization, routed
   * - ``acq_accum``
     - 253.37 x 52.38, 13,271
     - 12,616
     - 54.0%
     - 66.2% (cells, taps and macros over the core)
   * - ``acq_top``
     - 514.30 x 137.16, 70,541
     - 69,138
     - spine rows only
     - 87.2% (partitions and macros counted as placed area)
