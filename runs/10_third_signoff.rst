Both sign-offs on the 4:1 outline
=================================

The layouts of run 8 come from the flow of commit 6ed02ad
(``runs/09_outlines.rst``), built from an empty ``build/`` on commit 65d015e,
whose commits after 6ed02ad add the top's views, the BIST netlist runs, the
hand-off, checks and CI, and change no layout stage. ``signoff run -j 8 --record`` ran whole at each
level on commit 65d015e, the partition first (548 s, then 1,471 s for the
top). Both gave SIGNOFF PASS, and both die area goals hold.

::

    SIGNOFF PASS acq_accum: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq_accum``, run 6
     - ``acq_accum``, run 8
     - ``acq_top``, run 7
     - ``acq_top``, run 8
   * - die (um2), goal
     - 13,271
     - 13,299.5 (at most 13,300)
     - 70,541
     - 71,189 (at most 71,500)
   * - setup at SS
     - +28.9 ps
     - +12.9 ps
     - +41.3 ps
     - +62.5 ps
   * - hold at FF
     - +8.7 ps
     - +8.9 ps
     - +8.0 ps
     - +7.9 ps
   * - power
     - 47.6 mW
     - 47.7 mW
     - 230 mW
     - 230.8 mW
   * - IR drop (VDD, VSS)
     - 0.53%, 0.47%
     - 0.53%, 0.53%
     - 1.42%, 1.90%
     - 1.43%, 1.85%
   * - synthesized cells
     - 28,842
     - 28,779
     - 30,463
     - 30,522
   * - wire length
     - 260,493 um
     - 276,876 um
     -
     - 282,273 um

The partition lost setup against run 6 because its budgets changed with the
new top (``runs/09_outlines.rst``): its inputs now get 25% to 35% of the
period inside, where they had 30% to 45%, and its worst paths run from the
BIST and reset pins into pin registers that the tree clocks up to 48 ps ahead
of the reference register at SS. The top's worst path, in run 7 and now, is
inside the FFT's third rotator (``u_fft.u_rotator_3``), where a new placement
gave 21 ps more. The top's drop stays worst on VSS at the 32 x 46 register
file of the FFT's third delay line.

Flat timing
-----------

``make top-flat-timing`` times both levels flat on the final netlists and
extracted wires, one session a corner and mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``func``
     - +33.1 ps (run 7: +31.3)
     - +21.2 ps
     - +8.2 ps
   * - ``bist``
     - +33.1 ps (+31.3)
     - +21.2 ps
     - +8.2 ps
   * - ``scan``
     - +219.8 ps (+364.7)
     - +21.2 ps
     - +8.2 ps

Every routed port delay of the final top lies within the partition's
budgets, the nearest being the report outputs at 59.2% of the period against
60% (``make top-budgets-final``).

BIST power and IR drop
----------------------

The whole sign-off runs take the functional workload. Power and IR over one
march of memory BIST ran on their own configurations (``--only power,ir``):

.. list-table::
   :header-rows: 1

   * - level
     - power
     - drop (VDD, VSS)
     - run 7
   * - ``acq_accum``
     - 60.97 mW
     - 0.70%, 0.70%
     - 60.9 mW, 0.69%
   * - ``acq_top``, each partition at 61.0 mW
     - 283.0 mW
     - 1.36%, 1.20%
     - 282 mW, 1.45%

The partition's drop and the top's together stay under 3% on each rail
(0.70% and 1.36% on VDD).

Own checks
----------

``make check-floorplan-accum check-floorplan-top check-clocks-accum
check-clocks-top scan-shift-accum scan-shift-top xcheck-accum xcheck-top
bin-latency bin-latency-bad-inputs`` passed on the final layouts
(the excerpts of commit 6c3ac42). The partition's ``clk`` port registers lie
within 28.9 ps of their mean, against the 30 ps bound, with 323.3 ps of
insertion. At the top they lie within 12.5 ps with 575.3 ps of insertion. The
top's SLVT share rose from 6.1% to 10.9% of its cells.

Not run
-------

These sign-offs ran on the main build, not on a fresh clone. The partition's
own drop and the top's are from two runs, and their sum is an estimate: no
run analyses the top with the partitions' grids in place.
