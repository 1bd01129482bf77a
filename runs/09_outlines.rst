The 4:1 outline, the budgets again and a clock trunk trial
==========================================================

The top's slot is 4:1, because the beamformer and the demodulator bank abut
its long edges, and the top of run 7 was 514.30 x 137.16 um (3.75:1). The
specification now also bounds the die area of each level (13,300 um2 for the
partition, 71,500 um2 for the top). Both levels were rebuilt from synthesis
on the flow of commit 6ed02ad, the partition first.

Outlines
--------

The partition keeps 54% starting utilization and its 1.08 um pin margin.
Its core is now shaped at 5.35:1 from whole row pairs, with the width rounded
up to four sites (``flow/acq_accum/floorplan.tcl``). The spine stays 30.24 um
high and the channel 5.35 um, so the top follows from the partition.

.. list-table::
   :header-rows: 1

   * - level
     - run 7 die (um)
     - aspect
     - area (um2)
     - this run's die (um)
     - aspect
     - area (um2)
     - goal (um2)
   * - ``acq_accum``
     - 253.37 x 52.38
     - 4.84:1
     - 13,271
     - 262.01 x 50.76
     - 5.16:1
     - 13,299.5
     - 13,300
   * - ``acq_top``
     - 514.30 x 137.16
     - 3.75:1
     - 70,541
     - 531.58 x 133.92
     - 3.97:1
     - 71,189
     - 71,500

``tests/check_floorplan.py`` now holds the top to 4:1 within 2% and the
partition to 5:1 within 5%. Its test gained the case ``top_aspect``
(487.5 x 130 um, 3.75:1), which fails the die aspect check, and the check run
on the layouts of run 7 gives::

    FAIL  die aspect             3.75:1 (514.30 x 137.16 um; target 4:1 +- 2%)
    floorplan check: 13 passed, 1 failed

On the new layouts it passes at both levels (5.16:1 and 3.97:1).

Budget reference chosen on stale wires
--------------------------------------

The first partition on the new outline ended its ECO at -0.7 ps of setup,
against +41.4 ps in run 7. Every miss was a report output, and 30 of the 44
output paths (none in run 7) carried hold buffers that the routing stage had
added on its global-route estimate. The port budgets count from the register
nearest the mean clock arrival, which the constraints choose when they are
read, and each stage read them before it had estimated its wires. At the
routing stage the register so chosen was clocked at 222.6 ps at FF on the
global routes, and the one nearest the mean on those routes at 185.9 ps, so
the report outputs read a hold miss of 16.3 ps where the second choice gives
17.1 ps of slack. The clock, routing and ECO stages of both levels now read the
constraints again after each new estimate of the wires (commit 6ed02ad). The
same partition then closed at +32.1 ps.

Budgets from the new top
------------------------

The first top on the new outline, placed with that partition's views, gave
the placed delays below, and the partition's budgets were derived from them
by the rule of ``doc/plan.rst`` (worst of the four contexts plus a fifth of
the period, rounded up to 5%). The partition was then rebuilt with them and
the top rebuilt on its views. The second placed top and the final routed top
gave the other two columns.

.. list-table::
   :header-rows: 1

   * - port group
     - first placed top
     - budget (% of period)
     - second placed top
     - final routed top
   * - ``bin_*``
     - 50.0%
     - 70 (was 65)
     - 55.2%
     - 51.3%
   * - ``config_accept``
     - 46.7%
     - 70 (was 60)
     - 39.0%
     - 41.4%
   * - ``rst_n``
     - 45.0%
     - 65 (was 55)
     - 32.6%
     - 47.5%
   * - BIST inputs
     - 51.3%
     - 75 (was 70)
     - 51.3%
     - 57.1%
   * - ``report_ready``
     - 47.3%
     - 70 (was 60)
     - 46.6%
     - 59.5%
   * - ``bist_fail``
     - 43.1%
     - 65 (was 60)
     - 36.4%
     - 47.3%
   * - ``report_valid``, ``report_data``
     - 39.9%
     - 60 (was 75)
     - 60.6%
     - 59.2%
   * - ring inputs
     - 8.6%
     - 30
     - 7.8%
     - 9.5%
   * - ``ring_out``
     - 43.3%
     - 65
     - 43.6%
     - 44.5%
   * - scan inputs
     - 35.6%
     - 60 (was 55)
     - 45.5%
     - 48.2%
   * - scan outputs
     - 37.2%
     - 60 (was 55)
     - 45.7%
     - 42.0%

Every routed delay lies within its budget, the report outputs by only 0.8%
of the period. The placed delays are not stable: the report outputs went
from 39.9% to 60.6% between the two placed tops, and the second placed top
is over that group's budget. The top's placement and repair meet each whole
path, so the spine's side of a report path grows when the partition's own
side gets shorter, as it did once the report outputs lost their hold
buffers. A budget taken from one placed top is therefore a guess at the
split, and the check on the routed top is what holds.

The tighter input budgets left the partition's ECO at -0.2 ps, on BIST and
reset inputs whose pin registers are clocked up to 48 ps before the
reference register at SS and need hold buffers at FF. The ECO repaired to
0 ps of setup. It now repairs to 15 ps (commit 6ed02ad), because sign-off's
extraction has read up to 12.5 ps less setup than the flow's, and it ended
at +11.3 ps, with sign-off's timing at +12.9 ps. Sizing and threshold swaps
could not go further (a margin of 30 ps gave the same slack).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - this run
     - source
   * - partition setup at SS, hold at FF
     - +28.9 ps, +8.7 ps
     - +12.9 ps, +8.9 ps
     - sign-off
   * - partition power, IR drop
     - 47.6 mW, 0.53%
     - 47.7 mW, 0.53%
     - sign-off
   * - partition clock skew and insertion at the port registers
     - 25.6 ps, 316.5 ps
     - 28.9 ps, 323.3 ps
     - ``make check-clocks-accum``
   * - top setup at SS, hold at FF (flow, after ECO)
     - +31.3 ps, +8.2 ps
     - +52.4 ps, +8.2 ps
     - ``build/acq_top/final.slack.txt``
   * - flat setup at SS (``func``, ``bist`` / ``scan``)
     - +31.3 ps / +364.7 ps
     - +33.1 ps / +219.8 ps
     - ``make top-flat-timing``
   * - flat hold at FF / SS, every mode
     - +8.2 ps / +20.5 ps
     - +8.2 ps / +21.2 ps
     - ``make top-flat-timing``
   * - top clock skew and insertion at the port registers
     - 11.4 ps, 602.4 ps
     - 12.5 ps, 575.3 ps
     - ``make check-clocks-top``
   * - partition supply pins (VDD, VSS)
     - 46 and 47 M7 straps
     - 48 and 48 M7 straps
     - sign-off ir

The top's sign-off is in ``runs/10_third_signoff.rst``.

Clock trunk trial
-----------------

The top's ``clk`` reached its port registers 602 ps after the pin in run 7.
One change was tried on the placed top of run 7: a trunk from the ``clk`` pin
to the spine's centre on M6 and M7, ending in a ``BUFx24`` there, with a
``BUFx24`` at the pin and the tree grown from the centre buffer
(``clock_tree_synthesis -clk_nets`` with the eight clock gates' nets listed).
It did not help, and the flow keeps the stock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (run 7)
     - trunk
   * - insertion at the port registers, final
     - 602.4 ps
     - 712.2 ps (over the 700 ps bound)
   * - partition ``clk`` pin arrival, clock stage
     - 358.0 to 360.5 ps
     - 417.2 to 423.3 ps
   * - register files against the register mean, clock stage
     - -4.8 to -6.8 ps
     - +74.8 to +85.3 ps, +377 ps at one read clock
   * - hold buffers at the clock stage
     - 762
     - 1,663
   * - flat setup at SS, ``func``
     - +31.3 ps
     - -2.8 ps
   * - flat hold at FF
     - +8.2 ps
     - -4.8 ps

The stock tree already has a trunk: its first branch point sits near the
spine's centre (238.6, 82.4 um), reached at 168.1 ps on M6 and M7 under the
builder's own double-spacing rule, while the trunk's centre buffer was
reached at 182.5 ps. About 420 ps of the 602 ps lies in the tree below the
centre. The double-width rule cannot be drawn on ASAP7's M6 and M7, whose
legal widths jump from 0.032 to 0.16 um, so the router wrote the trunk at
the least width (DRT-9973). With ``-clk_nets`` the builder does not balance
the gated branches against the others, and that is where the register
files' late clocks and the extra hold buffers came from. The insertion is
set by the tree's depth below the centre and by balancing the spine's
registers against the partitions' (their pin arrival plus the 260.6 ps
insertion of the partition's view). This run's top reaches 575.3 ps with the
stock tree.

Not run
-------

The trunk trial ran the clock, routing and ECO stages and flat timing, but
no sign-off, GDS or final budgets. Only one trunk was tried, as planned.
