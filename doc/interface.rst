Bhilai-ACQ interface
====================

This page gives what you see at the ports and registers of ``acq_top`` and of
the accumulation partition ``acq_accum``. It is written so that you can check
the design against it. The arithmetic of the data path is in the plan
(``doc/plan.rst``, section Arithmetic); this page refers to it by name.

All sizes below are for ``HYPOTHESES = 8`` (``rtl/acq_pkg.sv``). Where a size
follows from ``HYPOTHESES`` it is written as ``H``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - description
   * - ``clk``
     - in
     - west
     - main clock, 1.0 GHz in ``func`` and ``bist``, 200 MHz in ``scan``
   * - ``rst_n``
     - in
     - west
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - west
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - west
     - reset of the ``ring_clk`` domain, active low, asynchronous at the pin

Every flop has a synchronous reset or none. Each top reset passes a two-flop
synchronizer in its own domain and a short register pipeline to the
partitions, whose ``rst_n`` and ``ring_rst_n`` ports are synchronous. Hold a
reset low for at least 8 cycles of its clock.

Ports of ``acq_top``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge
     - clock
     - description
   * - ``sample_valid``
     - 1
     - in
     - west
     - ``clk``
     - a sample is offered in this cycle
   * - ``sample_data``
     - 24
     - in
     - west
     - ``clk``
     - I in [23:12], Q in [11:0], two's complement
   * - ``report_valid``
     - 1
     - out
     - east
     - ``clk``
     - a report is offered, from a flop
   * - ``report_data``
     - 44
     - out
     - east
     - ``clk``
     - {partition[1:0], hypothesis[2:0], bin[6:0], sum[31:0]}, from flops
   * - ``report_ready``
     - 1
     - in
     - east
     - ``clk``
     - the receiver takes the report in this cycle
   * - ``ring_in``
     - 1
     - in
     - west
     - ``ring_clk``
     - serial data into the ring
   * - ``ring_shift``
     - 1
     - in
     - west
     - ``ring_clk``
     - shift the ring by one bit
   * - ``ring_capture``
     - 1
     - in
     - west
     - ``ring_clk``
     - load status and configuration into the ring
   * - ``ring_update``
     - 1
     - in
     - west
     - ``ring_clk``
     - apply the configuration in the ring
   * - ``ring_out``
     - 1
     - out
     - west
     - ``ring_clk``
     - serial data out of the ring, from a flop
   * - ``scan_en``
     - 1
     - in
     - west
     - none
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - 130
     - in
     - west
     - per chain
     - chain inputs: bits 17..0 spine, then 28 per partition (nw, ne, sw, se)
   * - ``scan_out``
     - 130
     - out
     - east
     - per chain
     - chain outputs, in the order of ``scan_in``

The partition numbers in ``report_data`` are 0 for ``u_accum_nw``, 1 for
``u_accum_ne``, 2 for ``u_accum_sw`` and 3 for ``u_accum_se``.

Ports of ``acq_accum``
----------------------

Every port is on the spine edge and is registered at its pin: an input goes
straight into a flop, an output comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - main clock and its synchronous reset
   * - ``ring_clk``, ``ring_rst_n``
     - 1
     - in
     - ring clock and its synchronous reset
   * - ``bin_valid``
     - 1
     - in
     - a kept bin is on the bus
   * - ``bin_index``
     - 7
     - in
     - kept index k
   * - ``bin_block``
     - 10
     - in
     - block number n within the dwell; 0 starts a dwell
   * - ``bin_power``
     - 24
     - in
     - power of the bin
   * - ``bin_load``
     - 1
     - in
     - with the first bin of a block: move the pending configuration into the
       working one and restart reporting
   * - ``config_accept``
     - 1
     - in
     - one-cycle strobe: copy the ring shadow configuration into the pending
       registers
   * - ``bist_enable``
     - 1
     - in
     - the collars own the macros
   * - ``bist_write``, ``bist_read``
     - 1
     - in
     - one-cycle BIST write or read of row ``bist_address`` in every bank
   * - ``bist_address``
     - 6
     - in
     - BIST row
   * - ``bist_background``
     - 2
     - in
     - [1] 0 solid, 1 checkerboard; [0] data polarity
   * - ``bist_fail``
     - 1
     - out
     - OR of the partition's sticky macro fail bits
   * - ``report_valid``
     - 1
     - out
     - a report word is sent in this cycle
   * - ``report_data``
     - 42
     - out
     - {hypothesis[2:0], bin[6:0], sum[31:0]}
   * - ``report_ready``
     - 1
     - in
     - the spine can take report words (stop and go, see below)
   * - ``ring_in``, ``ring_out``
     - 1
     - in, out
     - serial ring data
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - 1
     - in
     - ring commands, one ``ring_clk`` cycle later than at the top pins
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 28, 28
     - in, in, out
     - scan; chains begin and end on the spine edge

The partition's report port is a stop-and-go link. A word is transferred in
every cycle in which ``report_valid`` is high. The partition raises
``report_valid`` only in a cycle that follows a cycle in which its registered
copy of ``report_ready`` was high. The spine keeps at least as many free
entries in the partition's FIFO as the loop has registers, so no word is lost.

Samples
-------

A sample is taken in a cycle in which ``sample_valid`` is high and the engine
runs. The engine runs once a configuration has been accepted after ``rst_n``,
and stops during BIST. Samples offered while it does not run are ignored.

Samples must arrive exactly every other cycle. The first sample taken after
the engine starts or restarts sets the phase, even in the cycle right after a
missed one.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``sample_valid`` high in the cycle right after a taken sample
     - overrun: the sample is dropped, the overrun flag is set, the stream
       goes on in its phase
   * - ``sample_valid`` low two cycles after a taken sample
     - underrun: the underrun flag is set, every block that lacks a sample is
       dropped before the bin bus, and the engine restarts (below)

After a restart (configuration start, underrun, end of BIST) the first 128
samples only fill the overlap buffer. Block b of the restart holds samples
128b to 128b+255, so the first block leaves the FFT after 256 samples. The
first block after every restart is block 0 of a new dwell and carries
``bin_load``.

Bin bus and blocks
------------------

Bins leave the FFT in bit-reversed order: FFT bin 8a+j leaves at position
32 * bitrev3(j) + bitrev5(a) of its block. A bin is kept when a is the base
of a channel c; its kept index is k = 8c + j. Every block carries all 128
kept indices. ``bin_block`` counts blocks from 0 to the dwell length less
one, then starts again at 0.

A partition takes a bin as the first of a new block when it carries
``bin_load``, when its ``bin_block`` differs from the previous bin's, or, with
the same ``bin_block``, when its offset k mod 8 is 0 and the previous bin's was
not. This follows from the bit-reversed order, in which offset 0 leaves first
and offset 7 last. Blocks of a dwell arrive in order from block 0.

Accumulation
------------

For each kept bin (k, n, power p), hypothesis h of a partition updates the
accumulator of bin k' = (k - s_h(n)) mod 128, where s_h(n) = floor(n * r_h /
2048) and r_h is the signed 12-bit rate of hypothesis h.

* For n = 0 the accumulator is set to p, and its old value goes to the
  threshold test.
* For n > 0 the accumulator becomes min(old + p, 2^32 - 1).

The old value is always the result of every earlier update of the same
accumulator, however close in time. This holds across the two halves of one
memory word as well (see Memory map).

Memory map
----------

The accumulator of (k', h) lives in bank {h[2:1], k'[0]}, row k'[6:1], half
h[0] (half 0 is bits [31:0], half 1 bits [63:32]). Every write writes the
whole word with the newest value of both halves.

.. list-table::
   :header-rows: 1

   * - requests in one bank
     - outcome
   * - hypotheses 2p and 2p+1 of one bin reach the same word
     - merged into one update of both halves
   * - they reach different words of the same bank
     - the second waits in the bank's 16-entry queue; nothing is dropped
   * - an update reads a word that an older update has not yet written back
     - the older result is forwarded, for both halves
   * - an update reads a word in the cycle in which it is written
     - the read data of the macro is never used; the value is forwarded

Threshold and reports
---------------------

At n = 0 an old sum at or above ``threshold`` is a hit, and the partition
reports {h, k', old}. Reports are made only when the partition has seen the
whole previous dwell since its last reset, BIST run or ``bin_load``; the
first readout after any of these is suppressed.

As of release 1.1, a partition whose ``threshold`` is 0 makes no hit and no
report, and its ``drop_count`` does not count. Set threshold 0 to keep an
unused partition quiet. A saturated sum is a hit at every other threshold,
including 2^32 - 1. Every other threshold behaves exactly as in release 1.0.
The readout takes the threshold of the working configuration, so a change to
or from 0 takes effect at ``bin_load`` like any other update.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two hits from one bank in one cycle (both halves of a word)
     - each has its own hit register; both are reported
   * - a hit finds the hit register of its bank and half full
     - the hit is dropped and ``drop_count`` counts it (saturating at 65535)
   * - the 16-entry report queue is full
     - hits wait in their registers; later hits to a full register are
       dropped and counted
   * - several hit registers are full
     - a round-robin arbiter moves one hit a cycle; the order among
       registers is free, and the reports of one (h, k'[0]) leave in bin
       order
   * - reports of several partitions wait at the top
     - round robin over the four partitions; the order among partitions is
       free, the order within one partition is kept

No report is lost while ``report_ready`` is high if every partition's hit
registers are empty when a bin that produces hits arrives. The hits of one
bin in every hypothesis are such a burst. The FFT never waits for reports.
When every queue is empty and ``report_ready`` is high, a report reaches the
pins 12 cycles after its bin is launched on the bin bus, in bin path cycle 14.

The top report port is a plain valid and ready port: a report is transferred
in a cycle in which both ``report_valid`` and ``report_ready`` are high.
``report_valid`` and ``report_data`` stay as they are until then.

Ring
----

The ring is one shift register through the segments in this order:
``ring_in``, spine, ``u_accum_nw``, ``u_accum_ne``, ``u_accum_sw``,
``u_accum_se``, ``ring_out``. It has 108 + 4 x 153 = 720 bits. In a cycle with
``ring_shift`` high every segment takes one bit at its bit 0 and passes its
top bit on. Shift a vector in with its most significant bit first; the same
cycles shift out the ring's old contents, most significant bit first, where
the most significant segment is ``u_accum_se``.

The pins are registered at the west edge and again in each segment, so a
shift, capture or update takes place at the second ``ring_clk`` edge after the
one at which its pin is first seen high. ``ring_in`` is registered twice at the
west edge to stay aligned, and ``ring_out`` comes straight from the top bit of
``u_accum_se``. A partition's own pins are registered once, so at a
partition's ports a command acts at the first edge after it is seen.

Commands act on the rising edge of ``ring_capture`` or ``ring_update``. Raise
only one command in a cycle; if several are high, capture wins over update and
update over shift.

.. list-table::
   :header-rows: 1

   * - command
     - effect
     - wait before the next command
   * - ``ring_update``
     - every segment copies its configuration bits into its shadow; the spine
       checks its bases and, if they differ, accepts the update, or, with
       ``bist_start`` set, starts BIST whatever its bases unless BIST runs
     - 16 ``ring_clk`` cycles
   * - ``ring_capture``
     - every segment loads its status snapshot and its shadow configuration
     - 16 ``ring_clk`` cycles before shifting

An accepted update reaches the partitions' pending registers through
``config_accept``. A block starts when its point 0 enters the FFT output
register (bin path cycle 0). An update takes the first block that starts at or
after the edge at which the spine raises ``config_accept``, or applies at once
when no block is in flight, and the spine raises ``bin_load`` with that block's
first bin. If that block never reaches the bin bus because of an underrun, the
configuration reaches the partitions with the ``bin_load`` of the restart's
first block. If ``config_accept`` and ``bin_load`` reach a partition in the same
cycle, the accept is taken as the earlier event, so the working registers take
the new configuration. At the top they meet only when the spine accepts an
update after a block has started and before that block's first bin reaches the
partition. The spine then applies that update as well, so the next block
starts with a ``bin_load`` of its own, which ends the one-block dwell that the
meeting started without a report. A refused update changes nothing on the
``clk`` side but the ``update_refused`` flag. The shadows take its bits, as in
every update. An update with ``bist_start`` set starts BIST and loads no
configuration. While BIST runs, such an update is refused (see Memory BIST).

Spine segment (108 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
   * - 5c+4 : 5c (c = 0..15)
     - ``base[c]``, FFT bins 8 x base to 8 x base + 7
     - configuration
   * - 84 : 80
     - ``power_shift``
     - configuration
   * - 94 : 85
     - ``dwell_length`` less one
     - configuration
   * - 95
     - ``bist_start``
     - configuration
   * - 96
     - ``clk_in_reset``
     - status
   * - 97
     - ``busy``: an accepted update is not yet applied, or BIST runs
     - status
   * - 98
     - ``update_refused``: an update without ``bist_start`` had equal bases,
       or one with ``bist_start`` came while BIST ran; cleared by the capture
       that reads it
     - status
   * - 99
     - ``overrun``, cleared by the capture that reads it
     - status
   * - 100
     - ``underrun``, cleared by the capture that reads it
     - status
   * - 101
     - ``bist_done``
     - status
   * - 102
     - ``bist_fail``: any macro failed
     - status
   * - 106 : 103
     - fail bits of the overlap, 128, 64 and 32 delay-line macros
     - status
   * - 107
     - ``bist_running``
     - status

Partition segment (12H + 57 bits, 153 for H = 8):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
   * - 12h+11 : 12h
     - ``rate[h]``, signed, 11 fraction bits
     - configuration
   * - 12H+31 : 12H
     - ``threshold``
     - configuration
   * - 12H+32
     - ``clk_in_reset``
     - status
   * - 12H+33+b
     - fail bit of bank b
     - status
   * - 12H+48+H : 12H+33+H
     - ``drop_count``, cleared by the capture that reads it
     - status

A capture clears ``update_refused``, ``overrun``, ``underrun`` and
``drop_count`` when it freezes the status, so a ``ring_rst_n`` before they are
shifted out loses them. A capture whose status was frozen before ``rst_n``
reached the ``clk`` registers loads that status, with ``clk_in_reset`` clear,
even if ``rst_n`` falls before the segment loads it.

While the ``clk`` domain is in reset, ``ring_update`` is ignored and the
shadows keep their bits, and ``ring_capture`` loads the segment at once with
``clk_in_reset`` set, every other status bit 0, and the shadow configuration.
An update within 3 ``ring_clk`` cycles after ``rst_n`` falls may still reach
the shadows. A command within 4 ``ring_clk`` cycles after ``rst_n`` rises is
always ignored in this way, and from 8 cycles on it is always acted upon.
These cycles run from the fall or rise of ``rst_n`` to the ``ring_clk`` edge
that first sees the command's pin high.

Memory BIST
-----------

An update with ``bist_start`` set stops the engine: samples are ignored,
``bin_valid`` stays low and, once the partitions are idle, the controller
raises ``bist_enable`` and runs March C- over every macro, with a solid and a
checkerboard background. In BIST each macro's read clock runs only for a BIST
read and its write clock only for a BIST write. The 32 x 46 macro skips rows
32 to 63. At the end ``bist_done`` is set, the fail bits hold the result, and
the engine restarts with its working configuration kept (or stays idle if it
had none). The partitions keep their report queues and working
configuration, and suppress the next readout.

BIST runs while ``bist_running`` is high, from the second cycle after the
spine checks the update that starts it to the cycle at whose end
``bist_done`` is set, about 1,340 ``clk`` cycles. The spine checks an update
four or five ``clk`` cycles after the update acts in the spine segment. From
release 2.0.1 on, an update with ``bist_start`` set that the spine checks
while ``bist_running`` is high is refused. Release 2.0 dropped such an update
and set no flag, so the first, fourth and last rows of the table below are
new in release 2.0.1, and the others are as in release 2.0. The table gives
what each ring command and each reset of one domain does while BIST runs.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - case
     - outcome
     - running BIST
   * - ``ring_update`` with ``bist_start`` set
     - Refused. The spine sets ``update_refused``, which stays set until a
       capture reads it. It loads no configuration, strobes neither
       ``config_accept`` nor the controller's start, and changes nothing
       else. The segments' shadows take the ring's configuration bits, as in
       every update.
     - Goes on to its own end, with its own length, ``bist_done``,
       ``bist_fail`` and fail bits.
   * - ``ring_update`` without ``bist_start``
     - Checked as at any time. With equal bases it is refused. Otherwise it is
       accepted, and since no block is in flight it applies at once. The
       engine restarts after BIST with this configuration, and its first
       block carries ``bin_load``.
     - Goes on unchanged.
   * - ``ring_capture``
     - Loads the status of that moment: ``busy`` and ``bist_running`` set,
       ``bist_done`` and ``bist_fail`` clear, the fail bits that the march
       has set so far, and the flags, which this capture clears.
     - Goes on unchanged.
   * - ``ring_update`` with ``bist_start`` set, checked in the cycle in which
       BIST ends
     - Refused as in the first row. ``bist_running`` is still high in that
       cycle, and ``update_refused`` is set with ``bist_done``.
     - Ends in that cycle with its own results, and no new run starts.
   * - ``ring_update`` with ``bist_start`` set, checked in the first cycle
       after BIST
     - Accepted. A new run starts two cycles later, and the engine, restarted
       for those two cycles, stops again. ``update_refused`` stays clear.
     - Has ended. The new run clears ``bist_done`` and ``bist_fail`` and,
       once its march starts, the fail bits.
   * - ``rst_n`` alone while a refused request is in flight
     - Clears every ``clk`` register, as in Resets of one domain.
       ``update_refused`` is clear afterwards, whether the spine checked the
       request before the reset or the reset took it up unchecked. The engine
       is idle until the next accepted update.
     - Stops when the reset reaches the ``clk`` registers. ``bist_done``,
       ``bist_fail`` and the fail bits clear.
   * - ``ring_rst_n`` alone while a refused request is in flight
     - Clears the ring shift and shadow registers. If the request left the
       spine segment before the reset reached it, which holds when the
       ``ring_clk`` edge that first sees ``ring_rst_n`` low is the one that
       first sees ``ring_update`` high or a later one, the spine refuses it and
       keeps ``update_refused`` over the reset. If ``ring_rst_n`` is seen two
       or more edges earlier, the request is dropped and the flag stays clear.
       One edge earlier, the request and the reset cross to ``clk`` through
       separate synchronizers on the same edge, and either outcome may occur.
     - Goes on unchanged.

The spine unit bench's ``bist_refused`` run checks the first five rows (the
second with distinct bases only), the end of BIST to the exact cycle, and the
top bench's ``bist_refused`` run checks the first row and the clearing capture
over the ring. No bench run covers the two reset rows, which follow from the
RTL.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - ports while asserted
   * - ``rst_n`` alone
     - every ``clk`` register: data path, queues, BIST state, pending and
       working configuration; the engine is idle until the next accepted
       update
     - ring shift and shadow registers, and a status snapshot that a capture
       has frozen
     - samples ignored, ``report_valid`` low, ``ring_update`` ignored,
       ``ring_capture`` as above
   * - ``ring_rst_n`` alone
     - ring shift and shadow registers
     - pending and working configuration and all processing
     - ring commands and shifts ignored, ``ring_out`` low. Commands and
       shifts within 4 ``ring_clk`` cycles after ``ring_rst_n`` rises may be
       lost, and later ones act.

After ``rst_n`` alone you shift the configuration in again and issue
``ring_update``; with no block in flight it applies at once.
