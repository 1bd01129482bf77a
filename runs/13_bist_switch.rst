The switch into and out of memory BIST, timed at speed
=====================================================

``make bist-netlist`` failed its timing check rule at SS on the layouts of
run 8 (``runs/11_bist_netlist.rst``): the register file of the FFT's first
delay line (``u_fft.u_delay_1``) saw input changes inside its 50 ps setup and
hold windows, at 7.534 us in the stuck run and at 18.399 us in the pass run,
while sign-off's timing gave its pins at least 214 ps of setup and 102 ps of
hold slack at SS. This record finds the cause and the change that follows
from it.

Cell arcs with conditions only
------------------------------

The simulator applies only unconditional ``IOPATH`` rows of an SDF. The
router's SDF writer gives the arcs of XOR2x2 and XNOR2x2 only as
conditional rows, since the kit gives those cells no arc without a
condition, so those cells ran with no delay. ``tests/bist/sdf_cond.py`` now
adds one unconditional row for each such pair of ports (smallest minimum and
largest maximum over the conditions) to each SDF that the BIST rule writes;
on the final top at SS it added 6,034 rows to 3,017 cells of 189,116, and
``tests/bist/test_sdf_cond.py`` checks it on a sound file and refuses four bad
ones. The violations stayed the same with the new SDF, so these cells were
not the cause.

Where the changes come from
---------------------------

A shortened stuck run at SS on the main build (layouts of run 8, built on
commit 65d015e, SDF with the added rows) ended at 7.537 us with a probe
module that printed every change at the register file's pins and at every
pin in the fan-in of ``raddr_in[5]``, ``raddr_in[3]`` and ``ren_in``. It gave
the same two violations, 45 ps before and 41 ps after the read clock's edge
at 7534.015 ns. The clock port rises at 7533.500 ns, the flops of the delay
line are clocked 505 to 510 ps later and the file's gated read and write
clocks 515 to 516 ps later.

::

    [7533926] _34188_/Y 0
    [7533927] u_fft.u_delay_1.g_ram_64x64.u_ram.u_macro/raddr_in[5] 0
    [7533970] u_fft.u_delay_1.g_ram_64x64.u_ram.u_macro/raddr_in[3] 0
    [7534010] u_fft.u_delay_1.slot[0]$_DFF_P_/CLK 1
    [7534015] macro rclk 1
    [7534056] u_fft.u_delay_1.g_ram_64x64.u_ram.u_macro/ren_in 0
    [7534092] u_fft.u_delay_1.slot[0]$_DFF_P_/QN 1

None of the slot counter's registers, which feed those pins in the
functional mode, changed before the edge, and ``ren_in`` fell 46 ps after
its only register's clock edge, less than that register's clock-to-output
delay. The cells that changed (``_34188_``, ``_34181_``, ``_34165_``) are
the collar's multiplexers, and the input that changed is their select:
``u_bist_controller.bist_enable`` through a chain of 18 buffers
(``rebuffer`` and ``load_slew`` cells added by repair). A second shortened run with the same probe and that register's
clock, output and buffered select added showed the controller active from
7485.1 ns and, 48 cycles later, the register clocked at 7533.001 ns, its
output changed at 7533.100 ns and the select at the collar at 7533.867 ns,
767 ps later, so the change reached the file's pins 0.93 to 1.06 ns after the
register's clock edge. That is BIST entry. The pass run's events at 18.399
us lie at the end of BIST, where ``bist_enable`` falls; that run was not
probed.

The modes held the whole BIST enable chain (the controller's register, the
pair repeaters and the partitions' pin registers) at a constant by case
analysis, ``func`` at 0 and ``bist`` at 1, and ``scan`` timed it at 200 MHz
only. No mode timed the switch itself at 1.0 GHz, and repair had buffered the
chain with no target at that speed. A flat timing session on the final top at SS
in ``func`` with the chain left free (a session of its own, not in the flow)
gave a worst setup slack of -188.3 ps, from each partition's
``bist_enable_pin`` register to the write data of its bank 7
(``g_bank[7].u_bank.u_ram.u_macro/wdata_in[63]``), and hold at +21.2 ps.
The simulator showed the same kind of miss at the spine's file, where the
functional enables of the delay lines never rest.

At the switch, a register file can therefore be clocked while its address,
data and enables change. At BIST entry the march then writes every row
before it reads, and at exit every row holds the march's pattern, so the
memory's content is lost either way; but which access the switch cycle
makes at the FFT's delay lines, whose functional enables never rest, is not
defined, and no test or proof covers it.

Change
------

The chain is left free in every mode (``constraints/acq_top.sdc``,
``constraints/acq_accum.sdc``, ``flow/acq_top/flat_timing.tcl``), so that
``func`` and ``bist`` both time the switch and both sides of every collar at
speed, and the flow repairs those paths like any other. ``scan`` is
unchanged.

Result
------

A first build with the chain free (commit e7cb324, in a build folder of its
own) closed both levels at the flow's own timing: the partition's ECO ended
at +15.0 ps of setup and +9.1 ps of hold at FF, and the top at +43.6 ps of
setup in its slow view. The two failing BIST runs, repeated whole on that
build (``make bist-netlist-stuck-slow bist-netlist-pass-slow`` with
``BIST_TOP_NETLIST``, ``BIST_ACCUM_NETLIST`` and their SPEF pointed at copies
of its final netlists), passed in 2,208 s and 4,263 s: in each, of 1,654
timing check violations all but 4 came before 10 ns, and those 4 lay
at the first flop of a synchronizer. That build missed flat timing by 18.3 ps
and the partition's clock slew, which commits 0310e48 and c514ab2 mend; run 9
(``runs/14_switch_signoff.rst``) is the build of all three changes, and its
BIST netlist runs are recorded there.
