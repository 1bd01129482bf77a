First synthesis and the number of hypotheses
============================================

Both levels were synthesized at SS in LVT, RVT and SLVT with registers kept
(``make accum-synth top-synth``).

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - cells
     - registers
     - area (um2, with macros)
   * - ``acq_accum``, ``HYPOTHESES`` = 8
     - first complete partition
     - 35,859
     - 9,806
     - 7,262
   * - ``acq_accum``, ``HYPOTHESES`` = 8
     - at commit 4512f39
     - 28,798
     - 10,412
     - 6,778 (cells 4,944, 8 macros 1,873)
   * - ``acq_accum``, ``HYPOTHESES`` = 6
     - at commit 4512f39, package changed in a copy
     - 21,808
     - 8,061
     - 5,156 (6 macros 1,405)
   * - ``acq_top`` spine
     - first complete top
     - 30,348
     - 6,274
     -

The planned partition is 24,000 cells and eight macros, about 5,960 um2 at
the average cell area measured here. Eight hypotheses give 6,778 um2 (14%
over) and the 36 macros that the specification fixes; six give 5,156 um2
(13% under) but only 28 macros. Counting the macros, eight is the nearest, so
``HYPOTHESES`` stays at 8.

The first partition lost 7,000 cells once each bank queue and the report
queue got a clock gate per entry (144 gates with ``scan_en`` on their test
enable) and the queue's data multiplexer went away by writing every request
into the queue. The spine is larger than its trial estimate of 20,000 cells:
the FFT alone is about 15,300 cells (1,100 of its registers are the delay
lines of 16 and below), and the report merge about 4,300, mostly its four
8 x 42-bit FIFOs. Both levels stay below the cell ceilings of the
specification's limits (48,000 and 40,000).

The spine's 6,274 flops need 18 scan chains of at most 400 (225 of them on
``ring_clk``), and a partition's 10,412 flops need 28.
