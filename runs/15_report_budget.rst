Run 10: the report outputs held to their budget
===============================================

In run 9 (``runs/14_switch_signoff.rst``) the routed top took 68.6% of the
period from ``u_accum_nw``'s report outputs to the report merge, and 64.8%
from ``u_accum_sw``'s, against the 60% that the partition's budget leaves
the top. Flat timing met through those paths, since the partition's own side
is short, so nothing in the top's flow held its side to the budget: the
partitions' timing views give their true clock-to-output arcs, and the top's
repair spent the spare time on the wire. The top-side path of
``u_accum_nw/report_data[4]`` was a chain of 14 BUFx5 repeaters over about
215 um, 43 ps each.

Two ways were tried on the partition of run 9.

* A share of 75% for the report outputs, in the partition's constraints
  and sign-off port table, rebuilt the partition: its ECO ended at +7.7 ps
  of setup, under its 15 ps margin, with -1.1 ps of hold in its FF view. It
  was not taken.
* Commit 49488b9 bounds the report paths in the top's layout stages only
  (place, clock, route, ECO): ``set_max_delay 940 -ignore_clock_latency``
  through the partitions' ``report_valid`` and ``report_data`` pins to
  ``clk``, in ``func`` and ``bist``. The 940 ps are the views' arc at SS from
  the partition's clock pin to those pins, about 440 ps, plus about 55% of
  the period after setup. The budget measure, the views, flat timing and
  sign-off read the constraints as before and do not see the bound. This was
  taken.

Run 10 is the top built with that bound on the partition of run 9, whose
layout and views are unchanged (``make top-final`` in a build folder that
held run 9's partition, which make left as it was).

Results
-------

The top's stages closed with +40.1 ps of setup at SS and +10.3 ps of hold at
FF in their own timing, 0 hot gcells at global route and 0 violations after
detailed routing. ``make top-budgets-final``:

.. list-table::
   :header-rows: 1

   * - group
     - budget outside (% of the period)
     - worst routed, run 9
     - worst routed, run 10
   * - ``bin_*``
     - 70
     - 56.6
     - 56.5
   * - ``config_accept``
     - 70
     - 39.6
     - 38.5
   * - ``rst_n``
     - 65
     - 48.1
     - 45.7
   * - BIST inputs
     - 75
     - 55.9
     - 56.0
   * - ``report_ready``
     - 70
     - 56.7
     - 50.0
   * - ``bist_fail``
     - 65
     - 46.8
     - 40.0
   * - ``report_valid``, ``report_data``
     - 60
     - **68.6**
     - 37.7
   * - ring inputs
     - 30
     - 10.5
     - 9.6
   * - ``ring_out``
     - 65
     - 43.6
     - 44.4
   * - scan inputs (5 ns)
     - 60
     - 47.1
     - 40.2
   * - scan outputs (5 ns)
     - 60
     - 47.8
     - 41.7

Every group now lies within its budget in all four contexts; the report
outputs take 37.7% (``u_accum_nw``), 37.2% (``u_accum_sw``), 20.0% and 19.1%.
Flat timing (``make top-flat-timing``) meets in every mode: setup +29.2 ps
at SS in ``func`` and ``bist`` and +302.5 ps in ``scan``, hold +17.7 ps at SS
and +9.2 ps at FF.

Sign-off
--------

``signoff run -j 8 --record`` ran whole at each level on run 10, in a
checkout under ``/work`` holding the content of commit 49488b9, the
partition first (599 s, then 1,679 s):

::

    SIGNOFF PASS acq_accum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq_top``, run 9
     - ``acq_top``, run 10
   * - setup at SS
     - +33.9 ps
     - +49.5 ps
   * - hold at FF
     - +7.7 ps
     - +10.1 ps
   * - power
     - 230.6 mW
     - 231.2 mW
   * - IR drop (VDD, VSS)
     - 1.44%, 1.85%
     - 1.75%, 1.85%
   * - wire length
     - 275,740 um
     - 279,000 um

The partition's figures are run 9's. Every own check passed on run 10's
layouts (floorplan and scan targets, the top's ``clk`` within 6.2 ps of its
mean with 584.9 ps of insertion, scan shift, X checks, bin latency and its bad
inputs; ``runs/excerpts/own_checks.txt``). The BIST netlist runs were not run
on run 10 here; ``make signoff`` runs them.

Power and IR under memory BIST at the top of run 10 (``signoff run
signoff/acq_top_bist.toml -j 4 --only power,ir``): 282.9 mW, 1.47% on VDD
and 1.19% on VSS, with the partition's own 0.70% of run 9 together 2.17% on
VDD.
