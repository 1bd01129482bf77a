Placement of both levels
========================

``make accum-place top-place`` at commit 4512f39: scan flops swapped after the
floorplan, chains stitched by location after a first global placement, timing
repair at SS with 5% OCV and 30 ps uncertainty in ``func``, ``bist`` and
``scan``.

.. list-table::
   :header-rows: 1

   * - level
     - after first placement (func)
     - after repair (func / bist / scan)
     - TNS
     - SLVT share
   * - ``acq_accum``
     - +4.8 ps
     - +57.2 / +57.2 / +1688 ps
     - 0
     - 3.9%
   * - ``acq_top``
     - +17.5 ps
     - +33.2 / +33.2 / +424 ps
     - 0
     - 6.8%

The partition's worst path is the read-modify-write add of a bank, as the plan
expects: ``g_bank[2].u_bank.select_read[1]`` through the 4:1 forwarding
select and the 32-bit add to ``sum_word[62]``, 884 ps against 941 ps
required. An earlier version missed by 70 ps on ideal wires in the bank
queue's count to entry path. The fix moved the queue to one-hot pointers and
a registered empty flag, split the forwarding selects per half, moved the
readout choice after the adder and gated the addend a cycle earlier.

The top's worst paths are the window's multiply (``u_window.out_data[11]``),
a constant rotator of the FFT and the power unit's squares. The top is timed
against the partition's placed timing view with ideal clocks.

The partition's placed netlist was proved equal to the RTL
(``make accum-equivalence``, scan held off). The floorplan and scan target
check passes on both layouts (``make check-floorplan-accum
check-floorplan-top``: 14 and 13 checks).

Not yet run: the clock tree of the top, routing, extraction and hold at FF.
