Bhilai-ACQ plan
===============

Bhilai-ACQ is the acquisition engine of a relay receiver. It takes one
24-bit complex sample every other cycle, forms 50%-overlapped 256-point
blocks, windows and transforms each block with a radix-2^4 pipelined FFT, and
turns every bin into a 24-bit power. The bins of 16 programmed eight-bin
channels go out on a bin bus to four identical accumulation partitions. Each
partition tests eight Doppler-rate hypotheses: it adds every power into
32-bit accumulators whose address slides by a programmed fraction of a bin per
block, as in the noncoherent stage of "The Implementation of Rapid
Acquisition Algorithm for GPS Weak Signal by Using FPGA" (section 17.5.3). At
the start of each dwell the old sums are compared with a threshold, and hits
leave on a valid/ready report port. A serial register ring on its own clock
carries configuration, BIST control and status.

This document is the specification of the block with its floorplan and
clocking. What you see at the ports and registers is in ``doc/interface.rst``.
The design is built in ASAP7 as two levels: the partition ``acq_accum``,
hardened once and placed four times, and the top ``acq_top``, which holds the
spine and the four partition instances.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - partition
     - ``acq_accum``
     - ``u_accum_nw``, ``u_accum_ne`` (R0), ``u_accum_sw``, ``u_accum_se``
       (MX)
     - 24,000
     - 8 x ``fakeregfile_64x64``
   * - top
     - ``acq_top``
     - one
     - 20,000 (spine)
     - 3 x ``fakeregfile_64x64``, 1 x ``fakeregfile_32x46``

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

The modes ``func`` and ``bist`` hold ``scan_en`` at 0, and ``scan`` holds it
at 1. The BIST enable is a chain of registers (controller, pair repeater,
partition pin register) that no mode holds: the register files change hands
between the functional side and memory BIST on its edges, so ``func`` and
``bist`` both time that switch, and both sides of every collar, at speed
(runs/13_bist_switch.rst). The two modes differ in the workload that power
and IR take, not in their constraints. In ``scan`` the chain shifts like any
other register.

Setup is judged at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, with 30
ps setup and 8 ps hold uncertainty. The fakeregfile macros have a typical
view only, so timing through them carries a 10% derate, and every figure that
rests on them is an estimate.

Every flop has a synchronous reset or none, because ASAP7 scan flops have no
reset pin. ``rst_n`` and ``ring_rst_n`` are asynchronous at the top's pins.
Each passes a two-flop synchronizer on the spine in its own domain and a short
pipeline to the partitions' ``rst_n`` and ``ring_rst_n`` ports, which are
synchronous.

The macro models
~~~~~~~~~~~~~~~~

The kit's fakeregfile Verilog has other ports than its LEF and Liberty, so
the project models each macro from the LEF and Liberty pins (``macros/``). A
read returns the word at the read address at the rising edge of ``rclk``. A
write merges ``wdata_in`` under ``wmask_in`` at the rising edge of ``wclk``.
The real macro's read of a word that is written at the same edge is
undefined; the model returns the complement of the stored word then, so that
any use of such a read shows up in a two-state simulator. The RTL reaches
every macro through a wrapper (``rtl/ram_64x64.sv``, ``rtl/ram_32x46.sv``)
that gates each port's clock by its enable, so a macro's clock pins toggle
only for a real access.

Arithmetic
----------

Every operation below is exact integer arithmetic. ``>>>`` is an arithmetic
right shift (floor division by a power of two). A value called n-bit signed is
two's complement.

Window
~~~~~~

The coefficient of point i (0 to 255) of a block is ``c[i] = c[255 - i]``,
with ``c[i] = min(65535, floor(65536 * 0.5 * (1 - cos(2 * pi * (i + 0.5) /
256)) + 0.5))`` for i = 0 to 127. Each 12-bit component x of a point becomes
``(x * c[i] + 32768) >>> 16``, which is 12-bit signed.

FFT
~~~

The transform is a 256-point decimation-in-frequency FFT in eight radix-2
stages with the rotators of the radix-2^4 decomposition. Stage s (1 to 8)
pairs stream positions t and t + L, L = 2^(8-s), within each group of 2L, and
gives a + b at t and a - b at t + L. The data after stage s and its
rotator is (13 + s)-bit signed for s = 1 to 7: stage 1 sign-extends its
12-bit inputs to 14 bits, and each later butterfly is one bit wider than its
input. A rotator keeps its input's width; the magnitude of a partial sum of
2^s windowed points stays below 2^(12 + s), so no result overflows. Stage 8's
butterfly output (21 bits) is saturated to 20-bit signed. The window bounds
the result well inside 20 bits, so the saturation never acts on windowed
data.

After stage s a stream position t has bits t7 (first) to t0. The rotators
multiply the point at position t by W^e, with W = exp(-j 2 pi / M):

.. list-table::
   :header-rows: 1

   * - after stage
     - M
     - exponent e
   * - 1
     - 4
     - t6 * t7
   * - 2
     - 8
     - t5 * (t7 + 2 t6)
   * - 3
     - 16
     - t4 * (t7 + 2 t6 + 4 t5)
   * - 4
     - 256
     - (t mod 16) * (t7 + 2 t6 + 4 t5 + 8 t4)
   * - 5
     - 4
     - t2 * t3
   * - 6
     - 8
     - t1 * (t3 + 2 t2)
   * - 7
     - 16
     - t0 * (t3 + 2 t2 + 4 t1)

The M = 4 rotators are exact: (x + jy)(-j) = y - jx. Every other rotator
multiplies by the coefficients of angle theta = 2 pi e / M,
``C = floor(16384 * cos(theta) + 0.5)`` and ``S = floor(16384 * sin(theta) +
0.5)``, and gives ``((x * C + y * S + 8192) >>> 14) + j ((y * C - x * S + 8192)
>>> 14)``. After stage 8, position
t holds FFT bin bitrev8(t).

Power
~~~~~

``power = min((I * I + Q * Q) >>> power_shift, 2^24 - 1)`` on the 20-bit FFT
output.

Spine data flow
---------------

The spine runs west to east in the order of the data.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - storage
   * - ``sample_input``
     - registers the samples at the west pins, packs two per word, detects
       overrun and underrun
     - flops
   * - ``overlap_buffer``
     - keeps the last 128 samples and streams each block, old half then new
       half, at one point per cycle
     - ``fakeregfile_64x64``, two samples a word
   * - ``window``
     - Hann window from a 128-entry ROM, one complex multiply per point
     - ROM in logic
   * - ``fft256``
     - radix-2^4 single-path delay feedback FFT, delay lines of 128 to 1
     - 128: ``fakeregfile_64x64``, two samples a word; 64:
       ``fakeregfile_64x64``; 32: ``fakeregfile_32x46``; 16 and below in
       flops
   * - ``power``
     - squares, shift and saturation; its result register is the bin bus
       launch register at the spine centre
     -
   * - ``channel_select``
     - kept index from a 32-entry table of the 16 bases, block and dwell
       counters, ``bin_load``
     -
   * - ``pair_repeater``
     - one register stage on the bin bus and the BIST signals beside each
       mirrored pair
     -
   * - ``report_merge``
     - a register stage and a FIFO for each partition, then round robin into
       the east output stage
     - small FIFOs
   * - ``bist_controller``
     - March C- sequencer for all 36 macros
     -
   * - ``ring_segment``
     - the spine's configuration, status and handshakes
     -

The stream between ``overlap_buffer``, ``window``, ``fft256`` and ``power``
carries one point a cycle, a marker on point 0 of each block and the block's
validity. No unit ever stalls. Each FFT stage restarts its control on the
marker that travels with its data, so a block that starts after a gap is
transformed correctly, and the delay lines are plain delays that run every
cycle.

The kept bins of one configuration are evenly spread: FFT bin 8a+j leaves at
position 32 bitrev3(j) + bitrev5(a) of its block, so the eight bins of a
channel fall in the eight 32-cycle segments of the block, and the 16 channels
take 16 distinct offsets within each segment. Any 32 consecutive cycles
therefore carry exactly 16 kept bins. To follow a drifting signal across
channel edges, program channel c+1 directly above channel c.

Bin path
--------

Cycles are counted from the FFT output register.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - 0
     - spine
     - FFT output register
   * - 1
     - spine
     - squares
   * - 2
     - spine centre
     - power, kept index, bin bus launch
   * - 3
     - spine, at the mirrored pair
     - repeater register
   * - 4
     - partition pins
     - partition input register
   * - 5
     - each bank
     - request register: slid addresses, merge or collision
   * - 6
     - bank macro
     - read address sampled (queue bypassed when empty)
   * - 7
     - bank
     - read data register, the first functional register; forwarding compare
   * - 8
     - bank
     - forwarding select and 32-bit saturating add into the sum register
   * - 9
     - bank macro
     - write of the whole word from the sum register

A bin reaches its last write in nine cycles when its bank is free, and the
queued second update of a colliding pair writes at cycle 10, so no stage can
be added to this path.

Partition
---------

Each partition holds ``HYPOTHESES`` x 128 accumulators in ``HYPOTHESES``
banks of 64 words of 64 bits. The accumulator of (k', h) is half h[0] of row
k'[6:1] of bank {h[2:1], k'[0]}, so the two hypotheses of a pair share a pair
of banks, interleaved on k'[0].

Merge and collision
~~~~~~~~~~~~~~~~~~~

Hypotheses 2p and 2p+1 reach the same bank when their shifts have the same
parity. With equal shifts they reach the same word and are merged into one
update of both halves. With different shifts of the same parity they collide,
and the second waits in the bank's queue. Different pairs never share a bank,
so a bank receives at most two updates per bin.

Queue bound
~~~~~~~~~~~

A bank serves one update a cycle. Within a segment of 32 cycles, the kept
bins all have the same j and so the same parity of k' for a given shift. With
an even, nonzero shift difference in a pair, every kept bin of the segment
brings two updates to the same bank. With all-even bases, bitrev5(a) < 16 for
every channel, so the 16 bins of a segment arrive in 16 consecutive cycles:
32 updates arrive while 16 are served, and the backlog reaches 16. The next 16
cycles carry no kept bin, so the queue drains before the next segment. No
other choice of bases or rates gives more, because a bank never receives more
than 32 updates in any 32 cycles. Each bank therefore has a 16-entry queue,
and nothing is ever dropped or stalled.

Forwarding
~~~~~~~~~~

The write of an update lands three cycles after its read, so up to three
older updates can be in flight for the same word when a read is issued. That
happens at a block boundary, where a shift steps and an adjacent kept index
sits at the end of one block and the start of the next, at a dwell boundary,
and within a block whenever two hypotheses of a pair reach the same word a few
cycles apart (bases 0 to 15 in order with r0 = 0 and r1 = 0.5 give it at
block 128). The forwarding compare is done in cycle 7 on word addresses, and
cycle 8 holds only the data select, the adder and saturation. Every write
carries both halves with their newest values, so a read never depends on the
macro's data for a word that is being written.

Saturation
~~~~~~~~~~

A full-scale power is 2^24 - 1, so a sum can pass 2^32 after 256 blocks of a
dwell of up to 1,024 blocks. The adder saturates at 2^32 - 1.

Threshold and reports
~~~~~~~~~~~~~~~~~~~~~

Block 0 of a dwell writes the new power alone and sends the old sum to the
threshold test. Every block-0 update is merged, so a bank can give two hits in
one cycle; each bank has a hit register for each half, and a round-robin
arbiter over all of them fills a 16-entry report queue that drains at one word
a cycle when the spine is ready. The FFT never waits for reports. Reports are
suppressed for the first readout after a reset, a BIST run or a configuration
load, since those sums are not whole.

Power and IR drop
-----------------

The fakeregfile Liberty gives each clock pin 1.345 pJ an edge, which is 2.7 mW
a pin or 5.4 mW a macro at 1 GHz with a free-running clock. The wrappers gate
each port's clock by its enable, also in BIST, where a port's clock runs only
for a BIST access of that port. Sign-off counts each macro at no less than the
specification's 2.5 mW (64 x 64) or 1.5 mW (32 x 46), as its Liberty power
plus the ``macro_mw`` set in the configuration.

The specification allows 3% of static drop per rail for both levels together,
and the drops of the two levels add, so the limit is split as 0.75% in the
partition and 2.25% at the top. The top's grid is fed at points 2 um apart
along the M9 straps under each bump pad. The supply bumps are 16 um pads at a
35 um pitch, VDD and VSS alternating, 15 columns by 4 rows centred on the die.

At the top, sign-off counts each partition with the power of its own run and
draws that current at the middle of each of the partition's supply pin shapes,
and a register file's current at the middle of each of its M4 supply bars. The
grid is shaped for this:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop at the top
     - where
   * - partition pins on M6 (ten straps a net), M8 and M9 1.6 um at 10.8 um,
       partitions at 73 mW
     - 10.3%
     - partitions' middles
   * - the same, partitions at their own run's 47.8 mW
     - 6.7%
     - partitions' middles
   * - partition pins on M7 (47 straps a net), M8 and M9 1.7 um at 5.4 um
     - 4.4%
     - spine 32 x 46 file
   * - and M5 and M7 straps beside each spine file's middle
     - 1.9% (VSS), 1.4% (VDD)
     - spine 32 x 46 file

The first row is the sign-off's figure for the routed top of commit f251a99.
The others are estimates made outside the flow with OpenROAD's grid analysis
and the kit's layer resistances on that routed top, its grid rebuilt each time,
with the cell powers of that sign-off run. In the last two the partitions read
0.4%. The sign-off of the layout built with this grid reads 1.90% (VSS) and
1.42% (VDD) at the top and 0.53% in the partition, and over one march of
memory BIST 1.45% at the top and 0.69% in the partition (``runs/07_second_pass.rst``).

Partition budgets
-----------------

Every partition port is registered at its pin, so a budget only has to cover
the spine's side of each path: the register that launches or captures it, the
wire along the spine and its repeaters. The budgets are measured on the placed
top (``make top-budgets``), at SS with placement estimates and ideal clocks, in
all four placed contexts, and checked again on the routed top with extracted
wires and the clock trees (``make top-budgets-final``). The input delay of a
port is the latest arrival at the partition pin from the spine's launching
register. The output delay is the period less the required time at the pin for
the spine's capturing register. Once the trees are built, both count from the
partition's mean clock arrival, which is its clock pin's arrival plus the
insertion delay of its timing view. The ``clk`` ports are timed in ``func``
(the BIST pins in ``bist``), the ring ports in ``func`` and the scan ports in
``scan``, where both clocks run at 5,000 ps.

A budget is the worst placed delay of the four contexts plus a fifth of the
period, rounded up to 5% of the period. The placed delays come from the first
top placed on the 4:1 outline (runs/09_outlines.rst). Each input and output
keeps a minimum delay of 0, so a partition must meet hold with no help from
the spine.

.. list-table::
   :header-rows: 1

   * - port group
     - direction
     - worst delay of the four contexts, placed
     - budget (% of period)
     - margin (% of period)
     - worst delay of the four contexts, final routed top
   * - ``bin_*``
     - input
     - 500 ps (50.0%)
     - 70
     - 20.0
     - 513 ps (51.3%)
   * - ``config_accept``
     - input
     - 467 ps (46.7%)
     - 70
     - 23.3
     - 414 ps (41.4%)
   * - ``rst_n``
     - input
     - 450 ps (45.0%)
     - 65
     - 20.0
     - 475 ps (47.5%)
   * - ``bist_enable``, ``bist_write``, ``bist_read``, ``bist_address``, ``bist_background``
     - input
     - 513 ps (51.3%)
     - 75
     - 23.7
     - 571 ps (57.1%)
   * - ``report_ready``
     - input
     - 473 ps (47.3%)
     - 70
     - 22.7
     - 595 ps (59.5%)
   * - ``bist_fail``
     - output
     - 431 ps (43.1%)
     - 65
     - 21.9
     - 473 ps (47.3%)
   * - ``report_valid``, ``report_data``
     - output
     - 399 ps (39.9%)
     - 60
     - 20.1
     - 592 ps (59.2%)
   * - ``ring_rst_n``, ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - input
     - 860 ps (8.6%)
     - 30
     - 21.4
     - 953 ps (9.5%)
   * - ``ring_out``
     - output
     - 4,332 ps (43.3%)
     - 65
     - 21.7
     - 4,445 ps (44.5%)
   * - ``scan_en``, ``scan_in``
     - input
     - 1,781 ps (35.6%)
     - 60
     - 24.4
     - 2,410 ps (48.2%)
   * - ``scan_out``
     - output
     - 1,859 ps (37.2%)
     - 60
     - 22.8
     - 2,099 ps (42.0%)

Every routed delay of the final top lies within its budget, the nearest by
0.8% of the period (the report outputs, 59.2% against 60%). The routed delays
come from ``make top-budgets-final`` on the top built with the partition that
has these budgets. A placed delay is not a fixed property of the spine. The
top's placement and repair meet each whole path, so the spine's side grows
where the partition's side is short. The report outputs took 39.9% in the
first placed top and 60.6% in the second, which was placed on the views of the
partition with these budgets, once the partition's report outputs had lost
hold buffers. The check on the routed top is therefore the one that holds.
The east pair sees the latest BIST and ``config_accept`` inputs, because the
BIST controller and the channel select stand west of the spine centre, and
the west pair the latest report outputs and ``report_ready``, which travel to
and from the report merge at the east end. ``ring_out`` of
``u_accum_se`` is the last segment of the ring, so its delay is set by the
top's own 4 ns output delay at the west pin. Flat timing across both levels,
which times these paths through the partitions' netlists, meets setup and hold
in every mode at SS and FF.

The routed delays in the table are those of run 8. In run 9, built with the
BIST enable chain timed (``runs/14_switch_signoff.rst``), the west
partitions' report outputs took 68.6% (``u_accum_nw``) and 64.8%
(``u_accum_sw``) of the period against their 60%, through chains of 14
repeaters to the report merge at the east end, while the placed top of the
same run gave 39.75%. Every other group stayed within its budget. In a trial
build, a share of 75% for the report outputs left the partition 7.7 ps of
setup after its ECO, under its 15 ps margin, and -1.1 ps of hold in its FF
view, so it was not taken. Instead the top's layout stages bound the top's
side of the report paths (``flow/acq_top/setup.tcl``, a ``set_max_delay`` of
940 ps without clock latency from the partition's clock pin through the
report pins, which sign-off's constraints do not hold), and in run 10
(``runs/15_report_budget.rst``) every group lies within its budget, the
report outputs at 37.7% at most.

FFT delay lines
---------------

Each delay line has a free-running slot counter, cleared by ``rst_n``, that
never follows the block markers. A point that enters at slot s leaves exactly
one delay later, whatever the block boundaries. The FFT latency from the first
point of a block to its first output is 280 cycles: each butterfly stage takes
its span plus one cycle, a trivial rotator one cycle, a constant or general
rotator three.

The 128-point line (``u_delay_1``, ``fakeregfile_64x64``) keeps two points a
word. The point at slot 2k waits in a register, and at slot 2k+1 the write
register loads point 2k+1 in bits [55:28] and point 2k in bits [27:0]. The
word is written at slot 2k+2 to address k and read at slot 2k-3 of the next
pass (mod 128), at address (slot + 3) / 2. Reads fall on odd slots and writes
on even slots.

.. list-table::
   :header-rows: 1

   * - word
     - points (slots)
     - written at slot
     - read at slot (next pass)
     - read before rewrite
   * - 0
     - 0, 1
     - 2
     - 125
     - 5 cycles
   * - 63
     - 126, 127
     - 0
     - 123
     - 5 cycles

The 64-point line (``u_delay_2``, ``fakeregfile_64x64``) keeps one point a
word. The point at slot s is written at slot s+1 to address s and read at slot
s-2 of the next pass, so the read address is always the write address plus 3.
The 32-point line (``u_delay_3``, ``fakeregfile_32x46``) works the same way,
modulo 32.

.. list-table::
   :header-rows: 1

   * - line
     - word
     - written at slot
     - read at slot (next pass)
     - read before rewrite
   * - 64
     - 0
     - 1
     - 62
     - 3 cycles
   * - 64
     - 63
     - 0
     - 61
     - 3 cycles
   * - 32
     - 0
     - 1
     - 30
     - 3 cycles
   * - 32
     - 31
     - 0
     - 29
     - 3 cycles

No line reads a word in the cycle in which it is written.

Overlap buffer
--------------

The buffer keeps the last 128 samples in one ``fakeregfile_64x64``, two a
word, and streams each block, old half then new half, at one point a cycle.
Cycle 0 below is the cycle in which sample 0 of a restart is on the pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 2i
     - sample i on the pins
   * - 2i+1
     - pin register; taken, overrun or underrun is decided here
   * - 4w+4
     - word w (samples 2w and 2w+1) written at address w mod 64
   * - 256b+259
     - block b starts: word k (0 to 127) of the block is read at 256b+259+2k,
       address k mod 64; k < 64 is the old half
   * - 256b+262+p
     - point p of block b leaves the buffer
   * - 256b+264+p
     - window output
   * - 256b+544+p
     - FFT output register (bin path cycle 0)
   * - 256b+546+p
     - power and bin bus launch register

The schedule has no slack at either end. Old word 0 of block b is read at
256b+259 and overwritten by word 64b+64 at 256b+260, one cycle later. The
last word of block b, 64b+127, is written at 256b+512 and read at 256b+513,
one cycle after. Reads fall on even offsets from the block start and writes on
odd ones, so a read never meets a write of the same word.

A late sample i reaches the buffer's restart at cycle 2i+2. For i = 128b+128
block b is never read. For i = 128b+129 block b leaves with its validity low.
For i from 128b+130 to 128b+255 block b has already started, so it is marked
dropped one cycle later and ``channel_select`` keeps it off the bin bus. For
i = 128b+256 block b is whole and kept, and block b+1 is cancelled.

Ring timing
-----------

A command at the top pins is registered at the west edge and again in each
segment. An update copies the shift bits into the shadows at once in the ring
domain. A toggle crosses into ``clk`` through a two-flop synchronizer, and the
spine checks the bases and sends ``config_accept`` through the bin-bus
pipeline, all within about 15 ``clk`` cycles, well inside one ``ring_clk``
period. A capture's request crosses into ``clk``, the status is frozen, and
the acknowledge crosses back through its own synchronizer: about 2 ``ring_clk``
cycles plus 4 ``clk`` cycles. The wait of 16 ``ring_clk`` cycles after each
command covers both with a wide margin at the 10 to 1 clock ratio.

The ``clk`` side of each segment holds ``clk_in_reset`` for 60 ``clk`` cycles
after its reset ends, so even a reset pulse shorter than one ``ring_clk``
period is seen in the ring domain, and any request that arrives during the
reset or that stretch is absorbed without effect.

Memory BIST
-----------

From the ``clk`` cycle in which BIST starts (cycle 0) to the end of the run is
1,341 cycles.

.. list-table::
   :header-rows: 1

   * - cycles
     - what happens
   * - 1 to 48
     - drain: samples ignored, ``bin_valid`` low, ``bist_enable`` still low
   * - 49
     - ``bist_enable`` rises at the controller
   * - 50 to 1329
     - 1,280 operations, March C- (10N) over 64 rows, solid then checkerboard
   * - 1330 to 1340
     - settle; the fail bits are read at the end of cycle 1340
   * - 1341
     - end: ``bist_done`` and the fail bits are valid, the engine restarts

An operation reaches the partition collars two cycles after it leaves the
controller (pair register, partition pin register), and a partition's fail bit
is back seven cycles after the last operation, so the settle time leaves four
cycles of margin.

Floorplan
---------

The outlines follow from the synthesized area and from the top's slot, which
is 4:1 because the beamformer and the demodulator bank abut its long edges.
The partition's core is sized for 54% starting utilization from its cell area
(4,945 um2) and its eight register files (1,873 um2), and shaped at 5.35:1 in
whole row pairs, which gives a core of 259.85 x 48.60 um and, with a 1.08 um
margin for the pins, a die of 262.01 x 50.76 um (5.16:1, 13,299.5 um2). The top
stacks two partitions, the spine and two more: 2 x 50.76 + 30.24 um of spine
gives a core 131.76 um high, and two partitions with a 5.35 um channel give
529.42 um, so the die is 531.58 x 133.92 um (3.97:1, 71,189 um2). The
spine's height is set by its register files, which stand upright in two
facing pairs. A partition of 5:1 (253.37 x 52.38 um) made a top of 3.75:1.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - starting utilization
     - routing
   * - ``acq_accum``
     - 262.01 x 50.76
     - 259.85 x 48.60
     - 54.0%
     - M1 to M5, supply pins on M7
   * - ``acq_top``
     - 531.58 x 133.92
     - 529.42 x 131.76
     - spine rows only
     - M1 to M7, power on M8 and M9

Partition
~~~~~~~~~

In its own frame (R0) the partition's spine edge is the south edge, and every
pin lies on it, the bin bus and BIST pins in the middle. The eight banks stand
upright along the north edge in four facing pairs, one pair of banks for each
hypothesis pair, with their M4 pin edges toward each other, so the bank logic
sits between and below each pair. Each macro keeps a halo of 1.5 um at its
sides and 1.08 um above and below, which leaves the rows beside it long enough
for taps. The grid has M1 and M2 rails, M5 straps 0.12 um wide at a 2.7 um
pitch, M6 straps 0.288 um wide at a 5.4 um pitch along the rows, and M7 straps
0.544 um wide at a 5.4 um pitch across them, 48 for each net, which are the
partition's supply pins. The register files' M4 supply bars join the M5
straps. M6 and M7 carry no signals in the partition.

Top
~~~

The north pair ``u_accum_nw`` and ``u_accum_ne`` sits above the spine in R0,
the south pair ``u_accum_sw`` and ``u_accum_se`` below it in MX, so every
partition's pin edge faces the spine. The channel between the two partitions
of a row is 5.35 um, with the partitions moved onto the M5 track pitch. The
spine's four register files stand upright at the west end in two facing
pairs (MY and R0), their M4 pin edges toward each other. Rotated along the
spine, as first planned, their pins lay across the M4 routing direction and
the router left 3,272 violations there. The FFT follows them
eastward, with the power unit and bin bus launch at the centre and the report
merge at the east end. Samples, the ring, the clocks, the resets, ``scan_en``
and ``scan_in`` are on the west edge; reports and ``scan_out`` on the east
edge; no pin is on the long edges.

The top's grid repeats the partition's layers up to M6 over the spine and adds
M7 straps 0.544 um wide at a 10.8 um pitch there, which stop at the
partitions. M8 and M9 straps 1.7 um wide, 1.0 um apart, at a 5.4 um pitch for
each pair cover the whole die, and the M8 straps cross the partitions' M7
supply pins. Each spine register file has a VDD and a VSS strap on M5 and on M7
beside its middle (see Power and IR drop).

Spare cells
-----------

Both levels carry spare cells, so that a small logic change after tape-out
can be made in metal alone: every metal and via layer may change, while the
base layers (wells, diffusion, poly and contacts) stay as they are. The
changes that this block is likely to need are of four kinds:

.. list-table::
   :header-rows: 1

   * - change
     - where it is likely
     - cells it takes
   * - a gating term on an enable
     - a bank's hit or write enable, the readout's advance, a ring
       segment's update, the spine's block and load strobes
     - one AND2 or NAND2 with an inverter, or one AOI21 or OAI21, on each
       net that carries the term
   * - an inverted polarity
     - a ready, grant or valid between units
     - one inverter, or a NAND2 or NOR2 in place of the driving gate
   * - a changed constant
     - a reset value, a count limit, a default of the ring's registers
     - a gate on the cone into which synthesis folded the constant, as for
       a gating term
   * - one more register in a control path
     - the hit and report arbitration, the ring's capture, the spine's
       control
     - one scan flop, an AO22 that holds it when its enable is low, an AND2
       or NOR2 for its reset and an inverter, since the flop gives QN alone

The registers of this design are scan flops without enable or reset pins, so
synthesis folds an enable and a reset into the gates in front of the data
pin, often in both polarities. A gating term is therefore put where the term
enters those gates, at every net that carries it, and not at the data pin.
``flow/eco/eco_cones.py`` finds these nets by comparing the changed RTL's
synthesis with the layout's netlist (``doc/functional_eco.rst``). Release
1.1's change was of this kind: gating a bank's hit candidate took eight OR
gates in the partition, and its enable register with the gates of its input
another 22 cells (``runs/19_release_1_1.rst``). A change that needs a new
port of a level, or a new bit of the register ring, cannot be made with
spares, because every port and ring bit is in use.

An island holds its spares in this order, and an island of n spares takes
the first n: NAND2x1, NOR2x1, INVx1, a scan flop SDFHx1, AO22x1, AND2x2,
OR2x2, AOI21x1, OAI21x1, a second INVx1 and NAND2x1, a second scan flop,
a second AO22x1, a second NOR2x1, XNOR2x1, BUFx2, NAND3x1, AOI22x1, NOR3x1,
OAI22x1 and a third scan flop. An island of 14 or more can thus make two
registers with enables, and one of 12 can make one register and a gating term.
Every spare is RVT, so none is SLVT. The threshold counts of each stage and
the floorplan check count the spares by their names (``spare_iNN_``) apart
from the design's cells, and the floorplan check gives the layout's
utilization of design cells and of spares apart.

The spares take about 1% of each level's final cells. They are sown at the
first global placement, before repair, the clock trees and the hold fixes
add their buffers. Release 1.0's final partition held 1.26 times the cells of
its first placement, and its top 1.48 times, so the sowing step takes 1.26%
and 1.48% of the count at that point and shares it evenly among the islands.
The figures of the final layouts are in ``runs/21_release_2_0.rst`` and
``doc/spare_cells.rst``.

The islands are placed from the placed logic. Every standard cell of a level
must lie within 25 um of the centre of an island, measured in a straight line
from the cell's centre to the mean place of the island's spares, so that a
spare reaches any gate of the level with short wires. Islands are picked one
at a time, each where it reaches the most cells that no island reaches yet,
and every free 2 um bin of the core counts as one cell more, so that the
islands also reach rows that are empty at the first placement but may be
filled later. Each island is then moved to the centre of the cells nearest
to it, wherever that keeps the reach, and an island whose cells the others
reach is dropped. The sowing step aims at 21 um, which leaves 4 um for the
cells that later steps add and for the island's own extent of about 5 um. No
island centre lies within 1.5 um of a macro.

In the partition this gives islands along its whole length in two bands: one
in the logic below the register files, among the ring segment, the
configuration, the slide units, the report queue and the arbiter, and one
between the register files, in each bank's queue and accumulator logic. At
the top the islands run along the spine from the sample input past the FFT,
the power unit, the channel select and the spine's control to the report
merge, clear of the spine's register files, and a few more stand in the
channel between the partitions, whose rows are empty at the first placement.

The spares are sown after the first global placement and before the scan
chains are stitched. Each island is packed on free sites of the rows nearest
its centre, avoiding taps and blockages, and made firm, so that the next
placement and legalization move the design's cells around it and the island
stays together. Every input of a spare gate and the data input of a spare
flop is tied low through the island's own TIELOx1 cells, at most 12 inputs a
tie cell, and every gate output stays unconnected. The gates, their tie cells
and the tie nets are marked dont_touch, because the repair steps resize,
remove and rebuild cells that were added by a script unless they are marked.
The spare flops are left free of dont_touch, because the clock tree builder
must take their clock pins onto its leaf buffers and the scan stitching must
connect their scan inputs, and a dont_touch cell keeps its connections as
they are. Each spare flop takes the clock of its island: the first that of
most flops near it, the second the other clock where registers of both
clocks lie near (``ring_clk`` near the ring segments, ``clk`` elsewhere).
Near means within 1.5 times the reach, since the registers move after the
first placement. At the top every island takes one flop of each clock, since
the spine's ring registers stand at the west pins, along its ring segment and
in the repeaters, and the first placement does not put them where they end:
with the partition's rule a ring register at the west pins was 54 um from the
nearest ``ring_clk`` spare flop. ASAP7's scan flop has no reset pin, and the design's registers
take their reset through logic, so a spare flop has no reset pin to tie.

The spare flops are stitched into the scan chains of their clock like every
other flop, so a spare that an ECO takes into use stays on its chain: its
QN still drives the next scan input, and the chain's length and inversion
do not change. The test patterns must be generated again after such an ECO.
The chains stay within 400 flops (see Scan).

A metal-only ECO takes the spare nearest to the logic it changes, lifts the
dont_touch of that spare and of its tie net, connects its pins and routes
the touched nets again, the tie net included. It then sets dont_touch on the
tie net again, since the tie net still holds the island's free spares. Since the partition is
hardened once, a partition ECO changes all four instances, and the top must
take the partition's new views, be timed flat again and be checked against
the port budgets. An RVT spare gate and its wires add about 45 ps to 60 ps at
SS, so a path with less slack than that needs a faster cell of the
design swapped into the same site, which is also a base-layer change.

``make check-spares-accum`` and ``make check-spares-top`` check the final
layouts: the spare count against 0.8% to 1.5% of the level's cells, every
island's mix (an inverter, a NAND2 or NOR2, an AND2 or OR2, an AO, AOI or OAI
gate, a flop) and that it holds exactly the first cells of the order above,
no SLVT spare, every spare input on a tie cell, at most 12 inputs a tie cell,
no gate output loaded, a flop output loaded by the scan chain alone, every
spare flop's clock traced to a clock port, the greatest distance from a
register to the nearest spare flop of its clock, and the greatest distance
from a standard cell to its nearest island centre, both against 25 um.
``make test-check-spares`` shows the check failing on a copy of the
partition's layout with its easternmost island removed and on one with a
spare input floating. The DEF holds no dont_touch, so this check does not see
it, and it takes every spare as free, so that on a layout with used spares
only the database check below applies.

``make check-spares-db-accum`` and ``make check-spares-db-top`` also read the
layout's database, through ``tests/spare_facts.tcl``, which writes each
spare's and tie cell's place, dont_touch, nets and loads to a text file. The
check first compares these facts with the DEF written with the database, so
that both come from one layout. At the top it takes the layout of the
release 2.0.1 ECO where there is one. You can point either target at another
layout with ``SPARES_ACCUM_ODB`` or ``SPARES_TOP_ODB`` (the DEF beside it is
taken) and ``SPARES_PARTITION_LEF``.

A spare counts as used when one of its inputs is on a net that no tie cell
drives (for a flop, its data input), or when its output drives a load
beyond the scan chain. Every other spare is free. The counts and the mix
take used and free spares together, while both reach figures take the free
spares alone, so that the islands that an ECO emptied count no more.

.. list-table::
   :header-rows: 1

   * - spares
     - what the database check asks
   * - free gates
     - dont_touch kept, every input on a tie net that has dont_touch, the
       output open
   * - free flops
     - no dont_touch, the data input on a tie net that has dont_touch, the
       output on the scan chain alone
   * - tie cells
     - dont_touch kept on the cell and its net, at most 12 loads
   * - used spares
     - no dont_touch, and the output follows every input that is on a
       design net while the tied inputs hold their level

A used spare may thus keep an input tied only where the tie's level leaves
the cell a function of its other inputs, such as the third input of a NOR3
used as a NOR2. A NAND2 with one input still tied low gives a constant and
fails as half used. ``make test-check-spares-db`` makes copies of the top's
database with one spare changed and checks each:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result on release 2.0's top
   * - original
     - none
     - pass, 0 used and 465 free
   * - used
     - ``spare_i00_g01`` (NOR2) without dont_touch, input A on the nearest
       design net, output on a new net
     - pass, 1 used and 464 free
   * - lifted
     - ``spare_i00_g05`` (AND2) without dont_touch, nothing else
     - fails the dont_touch item
   * - half used
     - ``spare_i00_g00`` (NAND2) changed as the NOR2 above, input B still
       tied low
     - fails the used item
   * - mismatch
     - the original facts beside the used copy's DEF
     - fails the facts item

On release 2.0's final layouts both database checks pass with no used spare.
The greatest distance from a cell to the nearest island of free spares is
19.9 um in the partition and 21.3 um at the top. The check does not see
free routing tracks near the islands, nor whether the nets of a used spare
are routed.

Clock trees
-----------

Each level builds trees for ``clk`` and ``ring_clk`` from its clock ports, with
a skew bound of 30 ps in the partition and 40 ps at the top. The partition's
bound was 40 ps up to release 1.1; in release 2.0's partition that left the
port registers at the pin edge 50 ps after their mean once routed. The register files hang on the register tree behind
their wrappers' clock gates, and at the top the partitions' clock pins are
sinks whose insertion delay comes from their timing views. At the port
registers (those behind an input or ahead of an output) the latest arrival at
SS must lie within 30 ps of the mean of those registers, 3% of the period, and
the insertion delay must stay under 400 ps in the partition and 700 ps at the
top, where the partition's tree follows the top's. ``make check-clocks-accum``
and ``make check-clocks-top`` check the final layouts.

The top's ``clk`` pin is on the west edge, and the builder's own trunk runs on
M6 and M7 from it to a first branch point near the spine's centre. Most of the
top's insertion lies below that point, in balancing the spine's registers
against the partitions' (the partition pin's arrival plus the insertion of
its timing view). A trunk of the project's own from the pin to the centre,
with the tree grown from its end, made the insertion longer and broke flat
timing, so the stock tree stays (runs/09_outlines.rst).

Scan
----

Muxed-D scan flops are swapped in after the floorplan and stitched by location
after a first global placement, each chain of one clock domain and at most 400
flops. A partition's 10,451 flops, 38 spares among them, form 28 chains (27
on ``clk``, one on ``ring_clk``, longest 376), which begin and end on its
spine edge. The spine's 6,336 flops, 62 spares among them, form 18 chains
(256 of them on ``ring_clk``, longest 358). The top's 130
``scan_in`` pins on the west edge and ``scan_out`` pins on the east edge reach
the 18 spine chains and the 112 partition chains. Clock gates take ``scan_en``
on their test enable.
