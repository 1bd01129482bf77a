Bhilai-ACQ integration
======================

``acq_top`` is a hard block in ASAP7 that runs at 1.0 GHz. It holds the spine
of the acquisition engine and four copies of the hardened partition
``acq_accum``. You feed it one complex sample every other cycle on its west
edge, take threshold reports from its east edge, and program it through a
serial register ring on a separate clock. What each port and register does is
described in ``doc/interface.rst``.

The layout figures below are those of release 2.0, run 12
(``runs/21_release_2_0.rst``). Their tables are written from the hand-off
files by ``flow/handoff/integration_tables.py`` into
``doc/integration_tables.rst``, and ``make handoff`` fails when that file
differs from what the hand-off gives, so the tables and the files you receive
agree. Release 2.0 keeps release 1.0's outlines and pin places, so a chip
floorplan made for release 1.0 takes it unchanged.

Outline
-------

The top is a rectangle with its long edges north and south. All its signal
pins are on the two short edges, since the long edges are meant to abut other
blocks. The partition is hardened in its frame (R0) with all its pins on the
south edge.

.. include:: integration_tables.rst
   :start-after: .. outline-table-start
   :end-before: .. outline-table-end

Inside the top the partitions stand in two rows with the spine between them.
The south pair is mirrored, which turns the pin edges of all four partitions
toward the spine. The spine is 30.24 um high, and the channel between the two
partitions of a row is 5.35 um. The spine's four register files stand at its
west end.

.. include:: integration_tables.rst
   :start-after: .. places-table-start
   :end-before: .. places-table-end

Pins
----

The top has 341 signal pins, 165 on the west edge and 176 on the east edge,
all within the height of the spine. Samples, the ring, the clocks, the resets,
``scan_en`` and the scan inputs enter on the west edge. Reports and the scan
outputs leave on the east edge. The table gives the pin centres, measured up
from the die's south edge, with each port's pins from the lowest to the
highest. The LEF and DEF hold the exact shapes.

.. include:: integration_tables.rst
   :start-after: .. pins-acq_top-table-start
   :end-before: .. pins-acq_top-table-end

The partition's 166 signal pins lie on M5 along its south edge. The clock,
reset, bin bus, BIST, report and ring pins are grouped in the middle, from x =
111.084 to 150.924 um in the partition's frame. The 28 pairs of ``scan_in``
and ``scan_out`` are spread over the rest of the edge, from x = 3.372 to
253.644 um, each pair beside the strip of its chain. The table gives the pin
centres, measured from the partition's west edge.

.. include:: integration_tables.rst
   :start-after: .. pins-acq_accum-table-start
   :end-before: .. pins-acq_accum-table-end

Supply pins and bumps
---------------------

The top's supply pins are its M9 straps. They are 1.7 um wide, run the height
of the die and alternate between VDD and VSS every 2.7 um, which leaves 1.0 um
between straps. M8 straps of the same width and pitch lie under them over the
whole die, and reach the spine's grid and the partitions' supply pins.

The partition's supply pins are M7 straps 0.544 um wide across its height, at
a pitch of 5.4 um for each net. The top reaches them from its M8 straps.

.. include:: integration_tables.rst
   :start-after: .. supply-table-start
   :end-before: .. supply-table-end

The sign-off's IR analysis of the top feeds the M9 straps from a bump plan of
16 um supply pads at a pitch of 35 um, in 15 columns by 4 rows centred on the
die, with VDD and VSS alternating in both directions (30 pads each). Each pad
feeds the straps of its own net that lie wholly under it, at points 2 um
apart along each strap. ``flow/acq_top/bumps.tcl`` writes the feed points from
the final layout, and the hand-off carries them as
``acq_top/acq_top_feed_points.toml``. The IR figures of this guide hold for
this plan. A package with fewer supply bumps over the block, or bumps farther
apart, needs a new analysis.

.. include:: integration_tables.rst
   :start-after: .. feed-table-start
   :end-before: .. feed-table-end

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - ``acq_accum``
     - ``acq_top``
   * - M1
     - cell pins, supply rails
     - cell pins, supply rails
   * - M2, M3
     - signals (M2 also supply rails)
     - signals (M2 also supply rails)
   * - M4
     - signals, register file pins and supply bars
     - signals, pins, register file pins and supply bars
   * - M5
     - signals, pins, supply straps 0.12 um at 2.7 um
     - signals, supply straps over the spine
   * - M6
     - supply straps only
     - signals, pins, supply straps over the spine
   * - M7
     - supply pins only
     - signals, supply straps over the spine (0.544 um at 10.8 um)
   * - M8
     - free
     - supply straps over the whole die
   * - M9
     - free
     - supply straps and pins over the whole die

The partition's LEF obstructs M1 to M7 over its whole outline and leaves M8
and M9 free, which the top fills with its supply straps. The top uses all
metal layers from M1 to M9. Over its outline only the 1.0 um gaps between the
M8 and M9 straps remain.

Clocks
------

Your clock tree need not balance ``clk`` against ``ring_clk``, because the two
are asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``bist``
     - ``scan``
     - domain
   * - ``clk``
     - 1.0 ns
     - 1.0 ns
     - 5.0 ns
     - everything except the ring
   * - ``ring_clk``
     - 10.0 ns
     - 10.0 ns
     - 5.0 ns
     - ring segments, shadows and their handshakes

Each level builds its trees from its clock pins. The port registers are those
behind an input or ahead of an output. Their arrivals below are read from the
port clock lists of the final layouts (``final.port_clocks.txt``), late at SS
and early at FF, with the 5% derates of the constraints. ``make
check-clocks-top`` and ``make check-clocks-accum`` hold them to 30 ps from the
mean and to an insertion of 700 ps at the top or 400 ps in the partition.

.. include:: integration_tables.rst
   :start-after: .. port-clocks-table-start
   :end-before: .. port-clocks-table-end

The port budgets of the next section count from the mean clock arrival at the
block's registers. The hand-off constraints name a register clock pin at that
mean as the ``-reference_pin`` of each input and output delay. The table gives
that mean at each corner, as the constraints' helper computes it from the
hand-off netlist, SPEF and ``func`` constraints of each level
(``flow/handoff/clock_means.tcl``).

.. include:: integration_tables.rst
   :start-after: .. clock-means-table-start
   :end-before: .. clock-means-table-end

Balance your tree so that the chip registers that drive and capture the
block's ports are clocked together with that mean, which means treating the
block's ``clk`` and ``ring_clk`` pins as sinks with these insertion delays.
Any difference is taken from the budgets or added to them.

Port budgets
------------

``constraints/acq_top.sdc`` leaves the time below outside the block. An input
delay is the latest arrival at the pin after the clock edge, and an output
delay is the time that the chip needs after the pin. Every port also has a
minimum delay of 0, so the block meets hold with no delay outside it.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - delay outside (most)
   * - ``sample_valid``, ``sample_data``
     - in
     - ``clk``
     - 400 ps (40%)
   * - ``report_ready``
     - in
     - ``clk``
     - 500 ps (50%)
   * - ``report_valid``, ``report_data``
     - out
     - ``clk``
     - 500 ps (50%)
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - ``ring_clk``
     - 4,000 ps (40%)
   * - ``ring_out``
     - out
     - ``ring_clk``
     - 4,000 ps (40%)
   * - ``scan_en``, ``scan_in``
     - in
     - ``clk``, or ``ring_clk`` for a chain of that clock
     - 20% of the period (1,000 ps in ``scan``)
   * - ``scan_out``
     - out
     - ``clk``, or ``ring_clk`` for a chain of that clock
     - 20% of the period (1,000 ps in ``scan``)
   * - ``rst_n``, ``ring_rst_n``
     - in
     - ``clk`` and ``ring_clk``
     - 0, with the path to the synchronizer bound to one ``clk`` period
       without clock latency

``report_valid`` and ``report_data`` come from flops, but ``report_ready``
goes straight into the select of the output stage and is not registered at the
pin. The budgets assume that a mid-size buffer (``BUFx4_ASAP7_75t_R``) drives
each input, the clock pins included, and that each output sees a load of 4 fF.
In ``func`` and ``bist`` the setup of the scan ports is not timed, and their
hold is.

The partition's budgets are derived in ``doc/plan.rst`` (section Partition
budgets) and set in ``constraints/acq_accum.sdc``. You need them only to place
``acq_accum`` outside this top.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - BIST enable registers
     - use
   * - ``func``
     - 1.0 ns and 10.0 ns
     - 0
     - free, timed at speed
     - normal operation
   * - ``bist``
     - 1.0 ns and 10.0 ns
     - 0
     - free, timed at speed
     - memory BIST, started from the ring
   * - ``scan``
     - 5.0 ns, both
     - free
     - shift like other registers
     - scan shift and capture, both timed at 200 MHz

The BIST enable is not a pin. It is a chain of seven registers that the ring's
``bist_start`` sets: ``u_bist_controller.bist_enable``, the pair repeaters
``u_repeater_west.out_bist_enable`` and ``u_repeater_east.out_bist_enable``,
and ``bist_enable_pin`` in each partition. No mode holds it: the register
files change hands between the functional side and memory BIST on its edges,
so ``func`` and ``bist`` both time that switch at speed
(``runs/13_bist_switch.rst``), and their constraints are the same but for the
mode's name. Time the block in all three modes, each with the hand-off
constraints of that mode.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
passes a two-flop synchronizer on its clock and a two-register pipeline to the
partitions (``rtl/reset_synchronizer.sv``). The synchronized reset reaches the
registers' reset inputs at the fourth edge of its clock after the pin changes,
and the registers take it at the fifth (``report_valid`` falls after the fifth
edge). The flops behind it have a synchronous reset or none. Keep both clocks
running while a reset is low, and hold each reset low for at least 8 cycles of
its clock.

The testbench brings the block up in this order (``tb/acq_top_tb.sv``, task
``power_on_reset``):

#. Assert both resets with both clocks running.
#. Release ``rst_n`` after 20 ``clk`` cycles.
#. Release ``ring_rst_n`` 10 ``ring_clk`` cycles later.
#. Wait 10 more ``ring_clk`` cycles before the first ring command.

A ring command within 4 ``ring_clk`` cycles after ``rst_n`` rises is ignored,
and one from 8 cycles on is acted upon, because the ``clk`` side reports
itself in reset for 60 ``clk`` cycles after its reset ends
(``rtl/ring_segment.sv``). Both counts run from the rise of ``rst_n`` to the
``ring_clk`` edge that first sees the command's pin high.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps
     - while it is low
     - afterwards
   * - ``rst_n``
     - all ``clk`` registers, the configuration in use included
     - the ring's shift and shadow registers
     - samples are ignored, ``report_valid`` is low, ``ring_update`` is
       ignored, and a capture returns ``clk_in_reset``
     - the engine is idle until you shift the configuration in again and
       issue ``ring_update``
   * - ``ring_rst_n``
     - the ring's shift and shadow registers
     - the configuration in use and all processing
     - ring commands and shifts are ignored, ``ring_out`` is low
     - shift the configuration in again before the next update

Programming the ring
--------------------

The ring is one shift register of 720 bits (108 in the spine and 153 in each
partition, ``rtl/acq_pkg.sv``) from ``ring_in`` through the spine,
``u_accum_nw``, ``u_accum_ne``, ``u_accum_sw`` and ``u_accum_se`` to
``ring_out``. Its bit map is in ``doc/interface.rst`` (section Ring). The ring
pins are registered at the west edge and again in each segment. A shift,
capture or update therefore acts at the second ``ring_clk`` edge after the pin
is first seen high. ``ring_in`` is registered twice to stay aligned. The bit
pushed out by each shift request shows on ``ring_out`` two cycles after that
request, and before the first shift acts ``ring_out`` already shows the old
most significant bit.

To write a configuration, drive the pins on the falling edge of ``ring_clk``
as the testbench does (``tb/top_ring_driver.sv``, task ``write``):

.. list-table::
   :header-rows: 1

   * - step
     - pins
     - ``ring_clk`` cycles
   * - shift the vector in, most significant bit first, which is the top
       bit of ``u_accum_se``
     - ``ring_shift`` high, ``ring_in`` the next bit
     - 720
   * - let the last old bits reach ``ring_out``
     - all low
     - 2
   * - raise the update over one rising edge
     - ``ring_update`` high
     - 1
   * - wait before the next command
     - all low
     - 15

With one more cycle that the testbench spends on aligning the command, a write
takes 739 ``ring_clk`` cycles, or 7.39 us at 100 MHz. The wait of 16 cycles
from the update to the next command is the interface's rule (``COMMAND_WAIT``
in ``tb/top_bench_pkg.sv``). Raise one command at a time. If several are high,
capture wins over update and update over shift.

The update copies each segment's configuration bits into its shadow at the
edge at which it acts. A toggle then crosses into ``clk`` through a two-flop
synchronizer. Counting from the first ``clk`` edge after that ``ring_clk``
edge, the spine checks the bases and raises ``config_accept`` at the fifth
``clk`` edge, and the partitions' pending registers take their shadows at the
eighth (``rtl/ring_segment.sv``, ``spine_control.sv``, ``pair_repeater.sv``
and ``accum_config.sv``). The spine applies the configuration to the first
block that starts after ``config_accept`` (doc/interface.rst, Ring), or at once
when no block is in flight, and sends ``bin_load`` with the first bin of that
block. An update with two equal bases, or one with ``bist_start`` while BIST
runs, is refused and sets ``update_refused``.

To read the status, raise ``ring_capture`` over one rising edge, wait 16
cycles from the capture, and shift 720 bits out while you shift the next
vector in (task ``read``, 739 ``ring_clk`` cycles). Counting as for the
update, the status is frozen at the fourth ``clk`` edge, and the acknowledge
loads the snapshot into the ring at the third ``ring_clk`` edge after that.
The flags that a capture reads (``update_refused``, ``overrun``, ``underrun``
and ``drop_count``) are cleared by it.

Samples and reports follow the rules of ``doc/interface.rst`` (sections
Samples and Threshold and reports). Samples must arrive exactly every other
``clk`` cycle, and the report port is a plain valid and ready port.

Memory BIST
-----------

To run memory BIST, write a vector with ``bist_start`` (spine bit 95) set.
That update loads no configuration. The controller stops the engine, drains
the bins in flight, and runs March C- over all 36 register files, first with a
solid and then with a checkerboard background. ``bist_start`` leaves the spine
at the fifth ``clk`` edge, as ``config_accept`` would, and cycle 0 below is
the ``clk`` cycle in which it reaches the controller.

.. list-table::
   :header-rows: 1

   * - ``clk`` cycles
     - what happens
   * - 1 to 48
     - drain: samples ignored, ``bin_valid`` low, ``bist_enable`` still low
   * - 49
     - ``bist_enable`` rises at the controller
   * - 50 to 1329
     - 1,280 operations, March C- (10N) over 64 rows, solid then
       checkerboard
   * - 1330 to 1340
     - settle, and the fail bits are read at the end of cycle 1340
   * - 1341
     - ``bist_done`` and the fail bits are valid, and the engine restarts

These counts are those of ``doc/plan.rst`` (section Memory BIST), and follow
from ``rtl/bist_controller.sv``: 48 drain cycles, 2 x 10 x 64 operations and a
settle count of 12. The 32 x 46 file skips rows 32 to 63. The run thus ends
about 1,346 ``clk`` cycles after the update reaches the ``clk`` domain, which
is about 135 ``ring_clk`` cycles at the 10 to 1 ratio.

While BIST runs, a capture shows ``busy`` (bit 97) and ``bist_running`` (bit
107). Capture after the run has ended, then read ``bist_done`` (bit 101),
``bist_fail`` (bit 102), the fail bits of the spine's four files (bits 106 to
103) and the bank fail bits of each partition. The testbench idles 250
``ring_clk`` cycles after the write before it reads the result (test
``bist_stuck``).

After BIST the engine restarts with the configuration that it had, or stays
idle if it had none, and the partitions suppress the next readout. Clear
``bist_start`` in the next vector that you write, or that update starts BIST
again instead of loading the configuration.

Scan
----

The top has 130 scan chains. Chain i runs from ``scan_in[i]`` on the west edge
to ``scan_out[i]`` on the east edge, and holds registers of one clock. Drive
``scan_en`` high to shift, with both clocks at 5.0 ns. ``scan_en`` is also the
test enable of all clock gates (``rtl/clock_gate.sv``), and all gated clocks
run while it is high.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - ``ring_clk`` chain
     - flops a chain (``clk``, ``ring_clk``)
     - run
   * - 0 to 17 (spine)
     - 18
     - bit 12
     - 355 or 356, 225
     - 8
   * - 18 to 45 (``u_accum_nw``)
     - 28
     - bit 43
     - 374 or 375, 292
     - 8
   * - 46 to 73 (``u_accum_ne``)
     - 28
     - bit 71
     - 374 or 375, 292
     - 8
   * - 74 to 101 (``u_accum_sw``)
     - 28
     - bit 99
     - 374 or 375, 292
     - 8
   * - 102 to 129 (``u_accum_se``)
     - 28
     - bit 127
     - 374 or 375, 292
     - 8

The spine has 6,274 scan flops and each partition 10,412, 47,922 in all. The
longest chain holds 375 flops against a limit of 400, and a full load or
unload takes 375 shift cycles. Each flop's QN output feeds the next flop's
scan input, so a chain with an odd number of flops delivers its data inverted
at ``scan_out`` (``make scan-shift-top``, which flushes all 130 chains).
``build/eco/acq_top/scan_chains.txt`` lists each chain with its ports, length and
clock, and ``build/acq_accum/scan_chains.txt`` the partition's.

Hold between ``clk`` and ``ring_clk`` is not timed in any mode, ``scan``
included (``constraints/acq_top.sdc``). In a capture cycle, pulse only one of
the two clocks, or mask the flops that take data across the domains.

Hand-off
--------

``make handoff`` gathers the views of both levels in ``build/handoff/``, with
one folder a level (``acq_accum/`` and ``acq_top/``). It depends on
``accum-final`` and ``top-final``. From an empty ``build/``, run ``make
accum-final`` first and then ``make handoff``, with the same ``THREADS``,
because the top takes the routed partition's views only when they exist at the
start of its call. The hand-off also carries the reports of both levels'
sign-offs and of the two power and IR runs under BIST, so run it after those
(``signoff run`` of each level, then ``make signoff-bist``).

.. list-table::
   :header-rows: 1

   * - view
     - each level
   * - GDS
     - the final layout with the kit's cells merged, at the top with the
       partition's GDS as well
   * - LEF
     - abstract with pins, supply pins and obstructions
   * - Liberty
     - timing view of each mode (``func``, ``scan`` and ``bist``) at SS, TT and FF
   * - netlist
     - final Verilog netlist
   * - SPEF
     - extracted parasitics at SS, TT and FF
   * - SDC
     - the constraints of ``func``, ``bist`` and ``scan``, with the port
       drivers and loads
   * - DEF and database
     - the final layout as DEF and as the layout tool's database, which only
       that tool can read

Every file is named after its level, and ``doc/handoff.rst`` lists them. It is
copied into the folder as ``README.rst``. ``build/handoff/files.txt`` gives the
commit that the hand-off was built from, whether the working tree had changes,
and the size of every file. The target reads each LEF and Liberty view back
and stops if one does not load, if a view's pins differ from its LEF or if a
view was not timed in its mode. Each level's Liberty views are written without
port drivers, one mode and corner a session (``flow/acq_accum/views.tcl`` and
``flow/acq_top/views.tcl``), and the top's are built on the partition's timing
views of the same mode. Time each mode of the chip with the views of that mode
(``acq_top_scan_slow.lib`` for ``scan`` at SS, for example), and ``func`` with
the views whose names carry no mode (``acq_top_slow.lib``).
Because ASAP7 has one set of extraction rules, the three SPEF files of a level
carry the same wire values. The register files have no layout in the kit, so
both GDS files hold them as empty cells.

Spare cells
-----------

Spare cells are kept for metal-only ECOs. They stand in islands of a few gates
and flops with tie cells of their own. Every spare cell is named after its
island, ``spare_iNN_...``, where ``NN`` is the island's two-digit number
counted from west to east along the level, and an island's tie cells are named
``spare_iNN_tie...``. The tables give each island's place, as the centroid of
its cells in the level's own frame, and its cells by type, with the tie cells
apart. A threshold other than R follows the type in parentheses. The tables are
written from the hand-off DEFs by ``flow/handoff/spare_cells.py`` into
``doc/spare_cells.rst``, and ``make handoff`` fails when that file differs from
what the DEFs give. Release 1.0's and 1.1's layouts hold no spare cells. How the
islands are placed and used is described in ``doc/plan.rst``, section Spare
cells.

.. include:: spare_cells.rst
   :start-after: .. spares-acq_top-table-start
   :end-before: .. spares-acq_top-table-end

.. include:: spare_cells.rst
   :start-after: .. spares-acq_accum-table-start
   :end-before: .. spares-acq_accum-table-end

Estimated figures
-----------------

The register files (``fakeregfile_64x64`` and ``fakeregfile_32x46``) have a
typical Liberty view only. The constraints derate their cell delays by 10%
each way in all modes and corners, and any slack through them is an estimate.
Sign-off counts each file at no less than 2.5 mW (64 x 64) or 1.5 mW (32 x
46), as its Liberty power plus the ``macro_mw`` of the sign-off configuration.
The power and IR figures below are therefore estimates as well.

The IR analysis is static, with ideal supplies at the partition's pin shapes
or at the top's bump feed points. At the top, sign-off counts each partition
with the power of its own run and draws that current at the middle of each of
the partition's supply pin shapes, and a register file's current at the middle
of each of its M4 supply bars. Real current enters along the whole length of
each strap, so the result depends on how many pin shapes the partition has.
The worst drop at the top is on VSS, at the 32 x 46 file of the FFT's third
delay line (``u_fft.u_delay_3``). The limits split the specification's 3% into
0.75% for the partition and 2.25% for the top.

The table gives the power and IR drop of each level under the testbench's
workload and over one march of memory BIST, as its sign-off run reported them
on release 2.0's layouts (run 12). ``flow/handoff/integration_tables.py``
writes it into ``doc/integration_tables.rst`` from the reports that the
hand-off carries, and ``make handoff`` fails when a report is missing, was run
on another layout or differs from the table. The BIST rows come from partial
sign-off runs (``--only power,ir``, ``make signoff-bist``) with configurations
of their own, ``signoff/acq_accum_bist.toml`` and ``signoff/acq_top_bist.toml``.
The top's BIST run counts each partition at 61.9 mW, the partition's own BIST
figure rounded up.

.. include:: integration_tables.rst
   :start-after: .. power-table-start
   :end-before: .. power-table-end
