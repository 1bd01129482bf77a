Bin latency on bad inputs, and CI in lanes
==========================================

Bin latency check
-----------------

The bin latency bench (``tests/latency/bin_latency_tb.sv``) had only been
seen to pass, at 9 cycles for a free bank and 10 for the second of a
colliding pair against the 10-cycle limit. It now takes its limits from
``+free_limit`` and ``+second_limit``, with the specification's 10 cycles as
the default, and ``make bin-latency-bad-inputs`` runs it on two bad inputs.
The first lowers both limits to 8 cycles. The second keeps the
specification's limits and puts ``tests/latency/slow_accum_bank.sv`` in
place of the bank, which delays every request by one cycle around a renamed
copy of the bank RTL, so ``rtl/`` is not touched. Each run passes only when
the simulator exits non-zero and the log holds the expected error lines, so
a compile error or an early stop does not count.

.. list-table::
   :header-rows: 1

   * - run
     - limits (free, second)
     - free bank
     - second of a pair
     - verdict
   * - ``make bin-latency``
     - 10, 10
     - 9
     - 10
     - pass
   * - ``make bin-latency-tight-limit``
     - 8, 8
     - 9
     - 10
     - fails on both, as expected
   * - ``make bin-latency-slow-bank``
     - 10, 10
     - 10
     - 11
     - fails on the second, as expected

The slow bank puts the free-bank update exactly on its limit, which passes,
and the second of a pair one cycle over, which fails, so the comparison sits
at the right boundary. From the slow-bank run (``make bin-latency-slow-bank`` on
commit 65d015e):

.. code-block:: text

   bin latency: free bank, 11776 updates: 10 to 10 cycles to the write (limit 10, plan 9)
   bin latency: second of a colliding pair, 1024 updates: 11 to 11 cycles to the write (limit 10)
   BIN LATENCY FAIL: 1 failures
   bin-latency-slow-bank: failed as expected

The expected lines name the measured cycles, so a design change that moves
the latency also needs the lines in ``tools/checks.mk`` updated. Only a
delay ahead of the bank was planted; a slower spine or bin bus was not tried.
The row for this check is gone from ``signoff/pending``, which stays as an
empty file, and ``signoff lock`` still passes.

CI
--

``.ci/run`` ran its 12 steps in series. It now runs the short checks first,
then three lanes side by side: the partition's function sign-off, the top's
function sign-off, and the layout steps in their order (placement,
equivalence, floorplan targets, the partition's early sign-off, top
synthesis, the top's early sign-off). Every lane has 4 threads, and the
script starts as many lanes at once as ``nproc`` divided by 4 allows, all
three on 15 cores. Each lane writes its own log, which is printed when the
lane ends. A lane that breaks off between steps counts as a failure. The bin
latency check and its bad-input runs were added to the short checks.

The figures below come from ``HOME= CI=true bash .ci/run`` in a fresh clone
of commit c514ab2 under ``/work``, while two single-thread BIST netlist runs
of run 9 shared the machine (15 cores). The serial figures are two earlier
local runs, one of them the run of commit 89b77b8 in ``07_second_pass.rst``.
That commit's CI has 15 steps: the test of ``tests/bist/sdf_cond.py`` joined
the short checks.

.. list-table::
   :header-rows: 1

   * - step
     - serial (s)
     - lanes (s)
   * - model, floorplan, clock and SDF check tests, lock
     - 7 to 8
     - 5
   * - ``bin-latency``, ``bin-latency-bad-inputs``
     - not run
     - 2, 2
   * - ``accum-function``
     - 381 to 512
     - 226
   * - ``top-function``
     - 682 to 769
     - 540
   * - ``accum-place``
     - 120 to 266
     - 73
   * - ``accum-equivalence``
     - 13 to 16
     - 8
   * - ``accum-floorplan-targets``
     - 6 to 7
     - 3
   * - ``accum-early``
     - 404 to 474
     - 192
   * - ``top-synth``
     - 11 to 14
     - 6
   * - ``top-early``
     - 198 to 231
     - 103
   * - whole run
     - 1,822 to 2,297 (30 to 38 min)
     - 549 (9.2 min)

The top's function lane (540 s) sets the total now, and the layout lane took
385 s. The serial figures come from an earlier machine, so the two columns
compare the arrangement only roughly. Earlier, with 14 steps, a throwaway
clone whose bench limit was lowered to 8 cycles failed ``bin-latency`` and
``bin-latency-bad-inputs``, passed the other 12 steps and exited 1, and a
clone with a syntax error in the bank RTL failed 10 steps in 22 s and exited
1.

Top synthesis and the top's early sign-off need only the placed partition's
abstract, not its equivalence or early sign-off, so they could start as a
fourth lane once the partition's function lane frees its cores. That was not
tried.
