Bhilai-ACQ design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second review of the plan
added cases S1 to S5. Each row gives the failing case, its severity, the fix
taken into the specification (``doc/plan.rst`` and ``doc/interface.rst``) and
the test or run that covers it. The test names are the runs of
``tb/acq_top_tb.sv`` (``+test=NAME``) and ``tb/acq_accum_tb.sv``, and the flow
and sign-off steps of the Makefile.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At block 0 every shift is 0, so every update of a hypothesis pair is
       merged and one bank returns two old sums in one cycle. With one hit
       register per bank, a tone above threshold in hypotheses 0 and 1 lost a
       report while the report port was idle.
     - high
     - Two hit registers per bank, one per half, a 16-way round-robin into
       the 16-entry report queue, and a stated no-loss burst.
     - Partition bench ``reports`` (two hits in one cycle); top bench
       ``workload`` with a
       tone above threshold in all eight hypotheses and drop count 0.
   * - R2
     - Partitions loaded their shadows at their own block boundary: an update
       with two equal bases was refused by the spine but applied by the
       partitions, ``ring_rst_n`` right after an update cleared the shadows
       first, and spine and partitions could apply one update a block apart.
     - high
     - The spine alone checks an update. Partitions copy shadows to pending
       registers only on ``config_accept`` and move pending to working only
       on ``bin_load`` with the first bin of a block.
     - Top bench ``update`` (duplicate bases, an update inside a readout) and
       ``ring_reset`` (``ring_rst_n`` right after an update).
   * - R3
     - Loads and BIST start waited for a block boundary, which needs 128 new
       samples. With ``sample_valid`` low BIST never started, and after
       ``rst_n`` the engine waited for an update that waited for a block.
     - high
     - BIST start acts on the synchronized update pulse. A load applies at
       once when no block is in flight.
     - Top bench ``bist_idle`` (BIST with ``sample_valid`` low) and ``clk_reset``
       (updates during and right after ``rst_n``, then traffic); the netlist BIST simulation.
   * - R4
     - A BIST run overwrote the accumulators and FFT delay lines while only
       one dwell was suppressed, so later readouts reported the checkerboard
       as hits.
     - high
     - BIST stops the engine first. Afterwards the engine restarts with a
       refill of the overlap buffer and ``bin_load``, so the next readout is
       suppressed.
     - Top bench ``bist_traffic`` (BIST in mid-traffic with dwell length 1).
   * - R5
     - With ``report_ready`` registered at the east pin, a ready that falls
       while a report is offered either loses it or sends it twice.
     - medium
     - ``report_valid`` and ``report_data`` from flops, ``report_ready``
       straight into the output stage's advance select.
     - Top bench ``ready`` (``report_ready`` random every cycle, then low for
       long stretches) and ``drops``;
       ``func`` timing of the ``report_ready`` path.
   * - R6
     - The west pair's report pins were about 250 um from the merge, a 500 um
       ready loop in one cycle, and a two-entry skid could not cover a
       three-register loop.
     - medium
     - A register stage at each mirrored pair and a FIFO with as many spare
       entries as the ready loop has registers (at least four).
     - Top bench ``ready`` and ``workload``, where ``u_accum_nw`` reports
       eight hits a bin;
       placed timing of the report link.
   * - R7
     - ``ring_capture`` during ``rst_n`` left a request that was acknowledged
       mid-shift later; an update in the first ring cycle after ``rst_n``
       could be lost.
     - medium
     - The status shows the ``clk`` reset state and a busy bit; update is
       ignored and capture is answered at once in the ring domain while
       ``clk`` is in reset; software configures again after ``rst_n``.
     - Top bench ``clk_reset``; partition bench ``reset`` and ``ring_reset``.
   * - R8
     - A free-running macro clock pin draws 2.7 mW at 1 GHz, so 5.4 mW per
       macro against the 2.5 mW assumed, and the top's IR-drop share could
       not be met.
     - high
     - Macro port clocks gated by their enables, each macro counted at no
       less than the specification's figure, a limit split of 0.75% in the
       partition and 2.25% at the top, and the top fed along the M9 straps
       under each bump pad.
     - ``signoff`` power and ir at both levels.
   * - R9
     - The unit table gave the power unit and the bin broadcast two cycles
       each, one register more than the bin path, which would put a free
       bank's write at cycle 10 and a colliding second write at 11.
     - low
     - The power result register is the bin bus launch register. The path is
       nine cycles, ten for the second of a colliding pair.
     - A latency check from the FFT output register to the last macro write,
       for a free bank and for a colliding pair.
   * - R10
     - The flat top SDC could not hold the partition's ``bist_enable``
       module pin by case analysis, and a constant on the controller's
       register stops at the next register. Held by case analysis, the
       chain's own paths, the switch of the register files into and out of
       memory BIST, were timed in no mode at speed, and memory BIST on the
       final netlists at SS saw a register file's inputs change inside its
       setup and hold windows at the switch.
     - high
     - No mode holds the ``bist_enable`` chain: ``func`` and ``bist`` time the
       switch and both sides of every collar at speed, and the flow repairs
       those paths.
     - Flat timing in every mode with the chain free; ``make bist-netlist``
       at SS and FF (runs/13_bist_switch.rst).
   * - R11
     - Six hypotheses would give six banks a partition, 28 macros against the
       36 that the requirements fix.
     - low
     - The size choice counts the macros as well as the cells.
     - The cell and macro count of the first synthesis in ``runs/``.
   * - S1
     - Bases 0 to 15, r0 = 0 and r1 = 0.5: at block 128 the shifts are 0 and
       64, so one bank reads word 0, 64, 64, 0 in four cycles while the first
       write of word 0 lands, masked, in the fourth. The macro's read of a
       word being written is undefined, and forwarding held only one half.
     - high
     - Both halves of a word travel through the read-modify-write pipeline.
       Forwarding compares word addresses and takes the newest value of each
       half, and every write writes the whole word.
     - Partition bench ``halfword``; the macro model returns the
       complement for such a read, so any use of it shows.
   * - S2
     - Update A is accepted with no block in flight, its ``bin_load`` still
       owed. Update B with equal bases is refused by the spine, but its rates
       reached the partitions' pending registers, and A's ``bin_load`` then
       applied them.
     - high
     - Partitions load pending registers only on the spine's
       ``config_accept``, which follows an accepted update and precedes its
       ``bin_load``.
     - Top bench ``update``; partition bench ``ring`` (a refused update never
       reaches the pending registers).
   * - S3
     - The plan said both that the engine restarts after BIST as after
       ``rst_n`` and that ``rst_n`` clears the configuration, so the engine
       could stay idle after BIST with no error flagged.
     - medium
     - BIST keeps the working configuration and clears only data-path and
       dwell state. An update with ``bist_start`` set loads no configuration.
     - Top bench ``bist_traffic``: reports resume after BIST without a new
       update.
   * - S4
     - A sample one slot late puts an old sample into a block without a flag,
       and designers could differ on whether the FFT then waits.
     - medium
     - A late sample is an underrun: the flag is set, every block that lacks
       a sample is dropped before the bin bus, and the engine restarts with a
       refill and a new dwell.
     - Top bench ``underrun`` (two overruns and a gap, flags read back and
       cleared).
   * - S5
     - With the macro clocks forced on during BIST, 36 macros draw about
       194 mW, twice the macro power that the grid is signed off for.
     - medium
     - In BIST a macro's read clock runs only for a BIST read and its write
       clock only for a BIST write.
     - The collar unit bench counts exactly one port clock per BIST access.
       Power and IR over one march (``signoff/acq_accum_bist.toml``,
       ``signoff/acq_top_bist.toml``): 60.9 mW and 0.69% in the partition,
       282 mW and 1.45% at the top.
   * - L1
     - Layout of the top: the spine's register files, rotated along the
       spine with their pin edges toward its centre line, put their M4 pins
       across the M4 routing direction, and detailed routing stopped with
       3,272 violations there.
     - medium
     - The four register files stand upright at the west end in two facing
       pairs, which makes the spine 30.24 um high.
     - The top's routed layout (0 violations) and the top floorplan check,
       which holds the register files upright in facing pairs.
   * - L3
     - Outline of the top: with 5:1 partitions and the 30.24 um spine the
       top was 514.30 x 137.16 um (3.75:1), 6% short of the 4:1 slot that the
       beamformer and the demodulator bank leave, and the top floorplan check
       passed it only because its aspect tolerance was 10%.
     - high
     - The partition's core is shaped at 5.35:1 in whole row pairs (die
       262.01 x 50.76 um, 5.16:1), which makes the top 531.58 x 133.92 um
       (3.97:1). The floorplan check holds the top to 4:1 within 2% and the
       partition to 5:1 within 5%.
     - ``make check-floorplan-top`` and ``check-floorplan-accum`` on the
       final layouts; ``tests/test_check_floorplan.py`` case ``top_aspect``
       (3.75:1) fails the die aspect check.
   * - L2
     - Power grid of the top: sign-off draws a partition's whole current at
       the middle of each of its supply pin shapes. With ten M6 pins a net
       that put about 100 mA on ten points along each partition's middle,
       and the top read 10.3% of drop against its 2.25% share.
     - high
     - The partition's supply pins are M7 straps across its length (48 a net),
       the top's M8 and M9 straps are 1.7 um wide at a 5.4 um pair pitch, and
       each spine register file has M5 and M7 straps beside its middle, where
       its current is drawn.
     - ``signoff`` ir at the top: 1.90% (VSS), 1.42% (VDD); the partitions
       0.4% of it.
   * - E1
     - Release 1.0 had no setting that kept a partition quiet. A saturated
       sum is a hit at every threshold, and threshold 0 makes all 1,024 sums
       hits at each readout. An unused partition left at threshold 0 filled
       its hit registers, took report cycles from the other three and
       counted drops, and a strong tone (powers of 2^22 or more over a
       1,024-block dwell) did the same at threshold 2^32 - 1.
     - medium
     - Release 1.1: threshold 0 keeps the partition quiet, with no hit, no
       report and no drop counted. The configuration keeps a flag,
       ``threshold_enabled``, that loads with the working configuration and
       equals the OR of its threshold from the first reset on (an assertion
       checks that in every bench run); the bank gates the hit candidate
       with it and leaves the compare as it was. A 32-bit OR of the
       threshold in front of the hit enables, as first patched, missed the
       clock by 387 ps in the layout ECO (new wires estimated); the flag adds
       one register and renames none.
     - Partition bench and top bench ``threshold_zero`` (threshold 0 at a
       dwell boundary in mid-traffic), ``saturated`` (saturated sums at
       threshold 2^32 - 1), ``threshold_one`` and ``threshold_restore``
       (threshold set back from 0, first readout checked), each with
       ``drop_count`` read back; the ``threshold_flag`` assertion, which
       kills a flag that loads ahead of the working threshold, as does the
       partition's ``threshold_restore``, which accepts threshold 0 in the
       middle of a readout. The top's
       ``threshold_restore`` times its first update so that the accept meets
       a ``bin_load`` in ``u_accum_ne``; a flag that then takes the pending
       threshold fails the partition bench and, at the top, the assertion.
       The top's ``threshold_zero`` also holds ``report_ready`` low over the
       change, so that ``u_accum_ne``'s hit registers are full at its first
       quiet readout, and checks every partition's drop count; a drop count
       left ungated fails it.
   * - E2
     - An update with ``bist_start`` set that arrives while memory BIST runs
       meets the running BIST at the BIST controller, and the interface gave
       no outcome for the two requests. Release 2.0's spine drops the second
       request without a trace: its ``bist_start`` strobe is gated by
       ``engine_stop`` and ``update_refused`` is set only for equal bases, so
       software cannot tell that its request was lost. A controller that
       took the second start would cut the running BIST and lose its
       results.
     - medium
     - Release 2.0.1, a change to the RTL after the freeze: such an update is
       refused. It sets ``update_refused``, which the capture that reads it
       clears, and changes nothing else. The running BIST goes on to its own
       end with its own results. The spine refuses it when ``bist_running``
       is high in the cycle in which it checks the update, so one checked in
       the last cycle of BIST is refused and one checked in the next cycle
       starts a new run (``doc/interface.rst``, Memory BIST).
     - Top bench ``bist_refused`` (the BIST update raised again 170 ns into
       BIST, the capture just after BIST's end reading ``update_refused``
       beside ``bist_done``, and the read after the restarted traffic
       reading every status bit with the flag cleared) and the spine unit
       bench's ``bist_refused`` run (the update in mid-run, in the last
       cycle of BIST and in the first cycle after, each run's length and
       results, and an update without ``bist_start`` during BIST). Both fail
       on ``eco/mutant_refuse.patch``, which gives release 2.0's RTL, and on
       ``eco/mutant_restart.patch``, where the second request starts BIST
       again (``make eco-tests-mutants``).

Spare cells
-----------

The section Spare cells of ``doc/plan.rst`` was reviewed for release 2.0 by
working one metal-only change at each level through it, from the plan, the
interface and the spare islands and path reports of a trial layout of the
plan's flow (release 1.0's netlists with spares sown, the partition routed
and the top placed). Distances are Manhattan from the island's centre, with
25 ps for an RVT AND2 at SS and 5 ps for every 10 um of new wire.

* Partition, a gating term on bank 3's hit enable of half 0 (hit register at
  128.4, 19.7 um): the AND2 of the nearest island, 19 um away, on the net
  that carries the hit term into the register's enable gate, adds about 38 um
  of wire and 44 ps (60 ps at the island's edge). The compare path into the
  register had 180.9 ps of setup slack in the routed trial, so about 120 to
  137 ps remain. The reset input of the same gate had 33.3 ps, so the term
  must not be put on the register's data pin.
* Top, a gating term on the report merge's round-robin grant (grant
  registers at 455.2, 70.7 um): the AND2 of an island 8 um away adds about
  16 um of wire and 33 ps (50 ps at the edge). The grant's path to the report
  data had 151.5 ps at placement, so about 100 to 118 ps remain, less what
  the clock tree and routing take.

Both changes fit their island's cells and their paths' slack. The findings:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - SP1
     - The plan's one AND2 for a gating term assumed one enable net. The
       registers are scan flops without enable pins, so synthesis folds the
       enable and reset into the gates in front of the data pin, often in
       both polarities and once per bit.
     - high
     - The plan puts the term where it enters those gates, on every net
       that carries it, as found by the functional ECO's cone finder, and
       cites release 1.1's hit gating (eight OR gates) as the precedent.
     - Release 1.1's functional ECO (``runs/19_release_1_1.rst``);
       ``doc/functional_eco.rst``. No metal-only ECO was run on release 2.0.
   * - SP2
     - No procedure for the metal-only ECO itself: lifting dont_touch on one
       spare, connecting it, routing again and proving that the base layers
       did not change.
     - high
     - The plan states the steps. The flow's functional ECO stage adds new
       cells; mapping them onto spares is not written.
     - Open: listed as a weakness in the README and
       ``runs/21_release_2_0.rst``.
   * - SP3
     - No spare port between the levels and no spare bit of the register
       ring, so a change that software controls or that crosses the levels
       cannot be made with spares.
     - high
     - Not taken into release 2.0, whose ports and ring are fixed by the
       interface; the plan states the limit.
     - Not covered (a limit of the spare plan).
   * - SP4
     - One more register costs about five cells (flop, an AO22 to hold it,
       a gate for its reset, an inverter for QN), and an island held one
       AO22.
     - high
     - Each spare flop is followed by an AO22 in the island's order, and the
       plan gives the real cost.
     - ``make check-spares-accum check-spares-top`` (the order item).
   * - SP5
     - Cutting a tie connection in metal was not defined for tie nets that
       several spare inputs share and that are dont_touch.
     - medium
     - A metal-only change may change every metal and via layer; the ECO
       lifts the dont_touch of the tie net and routes it again.
     - Not run on release 2.0 (see SP2).
   * - SP6
     - The reach was measured to the island centre with no stated metric,
       and the island's own extent (up to 4.8 um) was not counted.
     - medium
     - The plan states a straight-line distance to the mean place of the
       island's spares and keeps 4 um of the 25 um for later cells and the
       island's extent.
     - ``make check-spares-accum check-spares-top`` (reach and spread).
   * - SP7
     - No slack rule for the endpoints that an ECO is likely to touch, while
       one spare gate adds 45 ps to 60 ps.
     - medium
     - The plan states the added delay and that a slower path needs a
       base-layer change. No slack rule is added: the partition closes its
       clock by a few ps (``runs/21_release_2_0.rst``).
     - Not covered.
   * - SP8
     - ``ring_clk`` spare flops stood only where ring registers were near
       at sowing.
     - medium
     - The check measures, for each clock, the greatest distance from a
       register to the nearest spare flop of that clock.
     - ``make check-spares-accum check-spares-top`` (flop reach).
   * - SP9
     - What happens to scan when a spare flop is taken into use was not
       stated.
     - medium
     - The plan states that the flop stays on its chain with the chain's
       length and inversion unchanged, and that the patterns are generated
       again.
     - ``make scan-shift-accum scan-shift-top`` flush the chains with the
       spare flops on them.
   * - SP10
     - A changed constant was to use the island's tie net, but synthesis
       folds constants into logic, so no tie cell is left to reconnect.
     - medium
     - The plan counts a changed constant as a gate on the cone that took
       it.
     - The plan's change table.
   * - SP11
     - A partition ECO changes all four instances and needs new views, flat
       timing and the budget check at the top; not stated.
     - medium
     - Stated in the plan.
     - ``make top-flat-timing top-budgets-final`` after such a change.
   * - SP12
     - The check accepted any cell of five classes, and did not check flop
       clocks, tie fanout or dont_touch.
     - medium
     - The check now holds each island to the order, tie cells to 12 inputs
       and spare flops to a traced clock. dont_touch is not in the DEF, so a
       second check reads it from the layout's database, and counts the
       spares that an ECO took into use apart from the free ones. The DEF
       cases test the reach and the inputs, the database cases dont_touch,
       a half-used spare and a database beside another layout's DEF.
     - ``make check-spares-accum check-spares-top test-check-spares``;
       ``make check-spares-db-accum check-spares-db-top
       test-check-spares-db`` for dont_touch and used spares.
   * - SP13
     - The plan's island counts disagreed with the trial layout, and the top
       was checked at placement only.
     - low
     - The counts come from the final layouts in the run record and
       ``doc/spare_cells.rst``; ``make signoff`` runs the check on both
       final layouts.
     - ``make check-spares-top`` in ``make signoff``.
   * - SP14
     - The spares were said to be given apart by threshold, though design
       cells are RVT too.
     - low
     - They are counted apart by name.
     - Threshold counts of each stage; ``make check-floorplan-accum``.
   * - SP15
     - Some top islands stand where no unit is near (the channel and the
       east end).
     - low
     - Not taken: those islands reach rows that the clock tree and hold
       repair fill after the first placement.
     - ``make check-spares-top`` (reach).
   * - SP16
     - Free routing tracks near the islands, antennas on new wires and the
       clock power of the spare flops were not considered.
     - low
     - The spare flops are in the sign-off's power figure, since the final
       netlist holds them. Free tracks and antennas of an ECO's wires are not
       measured.
     - Sign-off power; the rest open.

Metal-only ECO of release 2.0.1
-------------------------------

The procedure of ``doc/metal_eco.rst`` and the first plan that it gave were
reviewed by an engineer who had no part in the ECO, after two trial routings
of the stage in a scratch folder and before the ECO run that release 2.0.1
records (run 13). The review worked the plan by hand against the RTL patch,
release 2.0's top layout and the ASAP7 Liberty, and ran no tool of the flow.

The term is exact. ``incoming[95]`` is ``BIST_BIT``, ``u_bist_controller.active``
is ``engine_stop``, and ``u_reset_sync.g_pipeline.pipeline[1]`` is the
synchronous reset that synthesis folds into the data pin, so the new input of
``update_refused`` is the old one OR the AND of the four bits. The nets used
are the registers' QN nets, and the scan flops store their D, so an inverted
QN is the bit itself. A truth table of the planned edit over the seven
variables of the RTL expression gave no mismatch in 128 rows, and each term
with one bit dropped was wrong in 3 to 8 rows. The first plan took two OR2,
an INV and an OAI21 from islands 10 and 9, 12 to 18 um from the cone's
centre, put two gates and about 90 um of wire on the old data path, and routed
the reset synchronizer's QN net again, which lost its M6 trunk. The new
term's paths were estimated at 210 to 265 ps at SS and 105 to 120 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - ME1
     - The QN nets of ``checking``, ``incoming[95]`` and ``active`` grow from
       2 to 5 um of wire to about 47, 47 and 19 um, which slows every path
       from these registers by 28 to 60 ps at SS.
     - high
     - The patch lists the buffered copies of each net that it reads
       (``copies`` lines of ``patch.txt``), and each spare input takes the
       copy whose wires stay on M2 to M4 and whose driver lies nearest. The
       stage reports the worst slack through every start net that the
       change joins, before and after.
     - Run 13: ``metal_eco.before.nets_slack.txt`` and
       ``metal_eco.after.nets_slack.txt``; sign-off slack.
   * - ME2
     - The old data net passed an INV and an OAI21, with about 90 um of new
       wire, for about 120 ps more at SS.
     - medium
     - The gate that joins the old net with the term is kept whole through
       the mapping, so the old path passes one OR2x2, and the mapping is
       timed with the old net arriving late.
     - Run 13: ``metal_eco.after.points.txt``.
   * - ME3
     - The mapping ignored how many cells of each type an island holds, so
       the patch spread over two islands.
     - medium
     - The mapping runs again without each type that the nearest island
       lacks in the numbers needed, until it fits one island or synthesis
       can map no further.
     - Run 13: ``assign.log`` (one island).
   * - ME4
     - A net routed again loses its wires on every layer, so the reset
       synchronizer's net changed M5, M6 and their vias, beyond M2 to M4.
     - medium
     - Copies whose wires stay on the ECO's layers come first (ME1), and
       the sign-off configuration lists as unchanged exactly the layers that
       the GDS comparison finds unchanged.
     - Run 13: ``eco_layers.txt``; sign-off frozen.
   * - ME5
     - The term found on random patterns was checked on 16,384 patterns, of
       which about 8 could expose the wrong three-bit term.
     - medium
     - The check now takes 65,536 patterns (16 seeds). The term is not
       proved before mapping; the ECO's netlist is proved against the new
       synthesis afterwards.
     - Sign-off equivalence of the ECO (``equiv``); open before mapping.
   * - ME6
     - Holding every other net as special wires and putting the wires back
       was untried, and a held wire that changed would hide among the
       expected changes.
     - medium
     - The stage compares each held net's wire length after the route with
       its length before and stops on any difference or leftover special
       wire.
     - Run 13: ``metal_eco.log`` (held nets with their wires back);
       sign-off frozen on the unchanged layers.
   * - ME7
     - The ECO folder held stale files of earlier trials.
     - medium
     - The recorded run started from a folder that held only the synthesis.
     - Run 13.
   * - ME8
     - Spares within an island were taken by name, not by distance.
     - low
     - Spares are taken nearest first.
     - Run 13: ``plan.json``.
   * - ME9
     - An update checked in the cycle after a BIST start strobe, with
       ``active`` still low, is neither started nor refused. Two updates
       cannot come one cycle apart through the ring's handshake.
     - low
     - The interface's case table states the start and end cycles.
     - ``doc/interface.rst``; the spine bench's ``bist_refused`` run.
   * - ME10
     - Hold on the new paths is safe unless the skew between their clock
       leaves exceeds about 80 ps.
     - low
     - None.
     - Run 13: ``metal_eco.after.points.txt`` (fast scenes); sign-off.
   * - ME11
     - BUFx2 is offered to the mapper though no top island holds one.
     - low
     - Kept, since the mapper needs a buffer. A mapping that used it
       would be refused by the spare assignment, which then stops the
       stage.
     - Open.
   * - ME12
     - A dead start gate has its inputs tied to the nearest tie cell with
       room, which could stand far away. This change ties nothing, so the
       rule is untried.
     - low
     - The distance is bounded at 25 um.
     - Open (no gate was tied in run 13).
   * - ME13
     - After the ECO the island that it used has fewer free cells of the
       types taken.
     - low
     - None.
     - ``make check-spares-db-top`` on the ECO's layout.
