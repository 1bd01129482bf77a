Memory BIST on the final netlists
=================================

``make bist-netlist`` runs memory BIST over the ring on the final netlists of
the layouts built by the flow of commit f6cc18e (run 7). The top's
``build/acq_top/final.v`` has each of its four partition instances bound to
the partition's hand-off netlist ``build/acq_accum/views/acq_accum.v``, and
every register file is its model in ``macros/``. The make variables
``BIST_TOP_NETLIST``, ``BIST_ACCUM_NETLIST``, ``BIST_TOP_SPEF`` and
``BIST_ACCUM_SPEF_DIR`` name other netlists and parasitics. The testbench is
``tests/bist/bist_netlist_tb.sv``. It holds ``scan_en`` at 0, runs ``clk`` at
1.0 GHz and ``ring_clk`` at 10.014 ns (99.86 MHz) from 3.307 ns on, so the
ring edges walk across the ``clk`` cycle, and drives the ring, the samples and
the report port with the drivers and scoreboard of the RTL testbench.

Each corner has two runs. The pass run configures the engine over the ring,
shifts in a BIST update, starts BIST with it in the middle of a sample stream
(case ``bist_traffic``), reads the status over the ring until ``bist_done``
is set, and then plays a second stream with no new update, whose reports
must match the reference model. The stuck run plants a read bit stuck at 0
(bit 37) in bank 6 of ``u_accum_se`` and in the 32 x 46 file of the FFT's
third delay line (``spine.0``), starts BIST from reset (case ``bist_stuck``)
and must read back exactly those two fail bits and ``bist_fail``.

A probe bound into every register file model follows its ports. It counts
the march only while every access is the next operation of March C- for
the model's depth, in order, with the collar's write pattern, so a missing,
extra or misplaced access starts the count again. Each 64-row file must see
one whole march of 640 writes and 640 reads over the solid and the
checkerboard background, and the 32-row file 320 and 320.

Delays
------

The simulator reads SDF, as its own help shows, so the runs at SS and FF
carry the delays of the final layouts. ``flow/acq_top/sdf.tcl`` links both
final netlists as one hierarchy in the router's timing engine, reads the top's
extracted parasitics and the partition's at the corner for each instance,
propagates both clocks and writes one SDF at SS and one at FF. The SS runs take the late
values and the FF runs the early ones. The same session writes the mean clock
arrival at the port registers, and the testbench drives and samples the ports
on copies of the clocks delayed by it, which is where the port budgets count
from.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` at the port registers
     - ``ring_clk`` at the port registers
     - cells annotated
     - wire delays applied
   * - SS
     - 538.5 ps
     - 422.2 ps
     - 185,083 of 185,083
     - 572,855 of 573,031, none unresolved
   * - FF
     - 298.4 ps
     - 237.7 ps
     - 185,083 of 185,083
     - 572,855 of 573,031, none unresolved

The cell models have no specify blocks, so the simulator times each cell at
its pins. It applied every unconditional cell delay (432,780 at SS and
438,160 at FF) and left out the 2,494,339 conditional ones, and the SDF
writer leaves out the 31,983 arcs from one output to another (``CON`` to
``SN`` of the full and half adders). The timing checks of the SDF ran in
report mode. At SS they flagged 6,108 setup and hold violations, every one
before 1.05 ns, when the first clock edges reach registers that start
unknown. At FF there were none. No check failed later, at a synchronizer or
elsewhere. The rule fails a run on any violation
after 10 ns that is not at the first flop of a synchronizer.

Runs
----

::

    make bist-netlist BIST_CORNERS=zero
    make -j4 bist-netlist CHECKS_THREADS=1

Writing each SDF (530 MB) takes about 20 seconds. The four runs with delays
ran side by side, each on one thread, in 125 minutes. Without delays a run
takes about ten seconds. The runs with delays were made before two edits that
leave the runs unchanged, which folded the planting of the stuck bit into one
task and added a check that the clock arrival file exists. The runs without
delays were repeated after them with the same lines.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time
     - result
   * - ``bist-netlist-pass-slow``
     - 30.5 us
     - 7,175 s
     - PASS
   * - ``bist-netlist-stuck-slow``
     - 17.0 us
     - 3,572 s
     - PASS
   * - ``bist-netlist-pass-fast``
     - 30.5 us
     - 7,522 s
     - PASS
   * - ``bist-netlist-stuck-fast``
     - 17.0 us
     - 3,979 s
     - PASS
   * - ``bist-netlist-pass-zero``
     - 30.5 us
     - 10 s
     - PASS
   * - ``bist-netlist-stuck-zero``
     - 17.0 us
     - 7 s
     - PASS

The pass run at SS on the layouts of run 7:

::

    [17188000] BIST started by ring_update at slot 1172
    [26721000] status read 1: bist_running 0, bist_done 1, fail bits none
    [26721000] status after BIST: ring readback as expected
    [26721000] segment 0: 96 reports matched, 64 required
    [30525000] segment 1: 128 reports matched, 128 required
    [30525000] 36 of 36 register files saw the whole march
    BIST NETLIST PASS: test pass, 36 register files

The stuck run at SS:

::

    [17018000] status read 1: bist_running 0, bist_done 1, fail bits spine.bist_fail spine.macro_fail[0] se.bank_fail[6]
    [17018000] status after BIST with stuck bits: ring readback as expected
    [17018000] 36 of 36 register files saw the whole march
    BIST NETLIST PASS: test stuck, 36 register files

The runs at FF and without delays read the same status and reports. Every
march ended between 18.36 and 18.39 us in the pass runs, 1.2 us after the
update that started it.

.. list-table::
   :header-rows: 1

   * - check
     - pass run
     - stuck run
   * - ``bist_done`` read over the ring, ``bist_running`` clear
     - yes, first read
     - yes, first read
   * - status and shadow configuration read back bit for bit
     - every fail bit clear, configuration of the BIST update
     - exactly ``se.bank_fail[6]``, ``spine.macro_fail[0]`` and ``bist_fail``
   * - whole March C- at each register file, in order
     - 36 of 36
     - 36 of 36
   * - reports after BIST with no new update
     - 128 of 128 expected, none unexpected
     - not run (a stuck bit corrupts the data)
   * - reports before BIST
     - 96, 64 of them required
     - no samples
   * - SDF annotation and timing checks
     - every cell, no violation after the X start
     - every cell, no violation after the X start

Layouts of run 8
----------------

On the layouts of run 8 (flow of commit 6ed02ad) the two runs without delays
passed (``make bist-netlist BIST_CORNERS=zero``: every file saw the whole
march, and the stuck run read back exactly ``se.6`` and ``spine.0``). ``make
-j4 bist-netlist CHECKS_THREADS=1`` then ran the four runs with delays side by
side on the main build.

.. list-table::
   :header-rows: 1

   * - run
     - wall time
     - result
   * - ``bist-netlist-stuck-fast``
     - 3,868 s
     - PASS
   * - ``bist-netlist-stuck-slow``
     - 3,673 s
     - FAIL: two timing check violations after the X start
   * - ``bist-netlist-pass-fast``
     - 6,892 s
     - PASS
   * - ``bist-netlist-pass-slow``
     - 6,759 s
     - FAIL: three timing check violations after the X start

The stuck run at SS read back exactly the planted fail bits, and every file
saw the whole march, but at 7.534 us, about 80 ns before the ring update that
starts BIST, the register file of the FFT's first delay line
(``u_fft.u_delay_1``) saw an input change 45 ps before a clock edge and
another 41 ps after it, against its 50 ps setup and hold checks::

    7533970  ...u_fft.u_delay_1.g_ram_64x64.u_ram.u_macro  fakeregfile_64x64  $setup  7534015  7533970  50  5
    7534056  ...u_fft.u_delay_1.g_ram_64x64.u_ram.u_macro  fakeregfile_64x64  $hold   7534015  7534056  50  9
    timing checks: 9581 violations, 2 after 10000 ps, of which 0 at synchronizer first stages
    bist-netlist-stuck-slow: FAIL in 3673 s (exit 0), log build/checks/bist/stuck_slow.log

The pass run at SS also saw all 36 files through the whole march, the status
as expected and 128 of 128 reports after BIST, and failed the same rule at
the same file at 18.399 us: an input change 8 ps before a clock edge counted
against the 50 ps setup check, and two at the clock edge itself (0 and 1 ps
after it) against the hold check::

    18399008  ...u_fft.u_delay_1.g_ram_64x64.u_ram.u_macro  fakeregfile_64x64  $setup  18399016  18399008  50  42
    18399016  ...u_fft.u_delay_1.g_ram_64x64.u_ram.u_macro  fakeregfile_64x64  $hold   18399016  18399016  50  50
    18399017  ...u_fft.u_delay_1.g_ram_64x64.u_ram.u_macro  fakeregfile_64x64  $hold   18399016  18399017  50  49
    bist-netlist-pass-slow: FAIL in 6759 s (exit 0), log build/checks/bist/pass_slow.log

An input that changes at the clock edge itself has no delay from that edge,
which points at the simulator's delays more than at the layout.

A timing session on the final top (its ECO stage's setup, extracted wires,
every mode) gave that file's pins at least 214 ps of setup slack and 126 ps
of hold slack at SS, and 21 ps of hold slack at FF, on every timed path. The
cause, found on the same layouts rebuilt on commit 65d015e, is the switch of
the register files between the functional side and memory BIST, which no mode
timed at speed: ``runs/13_bist_switch.rst``. On the layouts of run 9, which
time the switch, all four runs with delays pass
(``runs/14_switch_signoff.rst``).

Failing on bad input
--------------------

The stuck run with the wrong expected fail bits (``se.5`` in place of
``se.6``):

::

    make bist-netlist-stuck-zero BIST_EXPECT_FAIL=se.5,spine.0 BIST_DIR=build/checks/bist_bad

    [17017000] ERROR status after BIST with stuck bits: se.bank_fail[6] reads 1 at bit 702, expected 0
    [17017000] ERROR status after BIST with stuck bits: se.bank_fail[5] reads 0 at bit 701, expected 1
    BIST NETLIST FAIL: test stuck, 2 errors
    bist-netlist-stuck-zero: FAIL in 7 s (exit 1), log build/checks/bist_bad/stuck_zero.log

The same with delays at FF, expecting ``se.6`` alone:

::

    make bist-netlist-stuck-fast BIST_EXPECT_FAIL=se.6 BIST_DIR=build/checks/bist_bad CHECKS_THREADS=1

    [17017000] status read 1: bist_running 0, bist_done 1, fail bits spine.bist_fail spine.macro_fail[0] se.bank_fail[6]
    [17017000] ERROR status after BIST with stuck bits: spine.macro_fail[0] reads 1 at bit 103, expected 0
    BIST NETLIST FAIL: test stuck, 1 errors
    bist-netlist-stuck-fast: FAIL in 3630 s (exit 1), log build/checks/bist_bad/stuck_fast.log

A partition netlist whose bank 3 register file never writes (its ``wen_in``
tied to 0 in a copy), in the pass run:

::

    sed "142380s/\.wen_in(net4660)/.wen_in(1'b0)/" build/acq_accum/views/acq_accum.v \
      > build/checks/bist_bad/acq_accum_bank3_no_write.v
    make bist-netlist-pass-zero BIST_ACCUM_NETLIST=build/checks/bist_bad/acq_accum_bank3_no_write.v \
      BIST_DIR=build/checks/bist_bad

    [26721000] status read 1: bist_running 0, bist_done 1, fail bits spine.bist_fail nw.bank_fail[3] ne.bank_fail[3] sw.bank_fail[3] se.bank_fail[3]
    [30525000] segment 1: 0 reports matched, 128 required
       nw.3    64       0      0       640        0       1538           0  bist_netlist_tb.dut.u_accum_nw.g_bank[3].u_bank.u_ram.u_macro.u_march_probe
    [30525000] 32 of 36 register files saw the whole march
    BIST NETLIST FAIL: test pass, 184 errors
    bist-netlist-pass-zero: FAIL in 11 s (exit 1), log build/checks/bist_bad/pass_zero.log

A missing netlist stops the run before the simulator starts:

::

    make bist-netlist BIST_TOP_NETLIST=build/acq_top/missing.v
    bist-netlist: build/acq_top/missing.v is missing

Not covered
-----------

* The delays are those of the cells at their pins. The conditional cell
  delays and the output-to-output arcs are left out, so a path can differ
  from the timing engine's by the spread between a cell's arcs. Cells whose
  arcs all have conditions (XOR2x2, XNOR2x2) ran with no delay in the runs
  above; ``tests/bist/sdf_cond.py`` now gives them an unconditional row
  (``runs/13_bist_switch.rst``).
* The register files have a typical Liberty view only, so their delays
  (218 ps from read clock to data) are the same at SS and FF, and their model
  is behavioral.
* The port clocks come from the SDF session, which reads no constraints. Its
  ports have ideal drivers and no load, and the arrival is the mean over the
  port registers, not the constraints' reference pin.
* Only stuck read bits in two files were planted, one value and one bit.
  Coupling, address and write faults, and every other file, were not.
* One phase and one ratio of the two clocks were run. The check does not run
  in CI, which has no final layouts, and a run with delays takes about two
  hours.
