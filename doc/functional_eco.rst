Partition functional ECO
========================

A functional ECO brings a small RTL change into a routed and signed-off
partition without laying it out again. The changed logic is synthesized, the
registers and outputs whose function changed are found by comparing that
netlist with the start layout's, and only the gates that make the difference
are added to the start database. Every start cell stays locked where it
stands, so the partition's pins, outline and most of its wiring are kept and
the top can keep its layout.

Use it when a change touches few cones (tens of cells) and the partition's
ports stay as they are. A change that adds ports, moves pins or needs hundreds
of cells goes through the normal flow (``make accum-final``), since placement
with every start cell locked has no room for it. The stage was last run for
release 1.1 (commit 01d83b9, ``runs/19_release_1_1.rst``), which made a
partition at threshold 0 quiet with 31 cells on release 1.0's partition.
Since release 2.1 the Makefile does not include its rules
(``flow/functional_eco.mk``), so run it at that commit.

Make targets
------------

The rules are in ``flow/functional_eco.mk``. The start is a routed partition
folder, and the new RTL is the checkout's ``rtl/``. Results go to
``build/functional_eco/acq_accum/``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``functional-eco-synth``
     - synthesizes the checkout's partition RTL as the normal flow does
   * - ``functional-eco-patch``
     - compares the new netlist with the start's and writes the patch
       (``patch.txt``, ``cones.log``)
   * - ``functional-eco-layout``
     - applies the patch to the start database and checks the result against
       the new netlist
   * - ``functional-eco``
     - the above, and the GDS and the views for the top (LEF, netlist, a
       timing view at SS, TT and FF)
   * - ``functional-eco-hit-paths``
     - the hit compare paths of the result on its extracted wires

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``FUNCTIONAL_ECO_START``
     - ``build/acq_accum``
     - folder of the start layout: ``final.odb``, ``final.def``,
       ``final.v``, ``final.spef``, ``scan_chains.txt``, ``floorplan.def``
   * - ``FUNCTIONAL_ECO_TERM``
     - empty
     - a new register of the target whose bit gates start nets, in place of
       copying the target's gates

Note that the partition's own rules rebuild ``build/acq_accum`` from the
checkout's RTL on the next ``make accum-final``. Copy the signed-off partition
folder elsewhere before you change the RTL, and give that copy as
``FUNCTIONAL_ECO_START``. The start files are only read, never made.

Steps
-----

1. Change the RTL, and run the benches, ``make bench-rest`` and the sign-off's
   function checks on it.

2. Synthesize the new RTL with ``make functional-eco-synth
   FUNCTIONAL_ECO_START=START``. Use the same ``THREADS`` as the start's
   build, because synthesis counts it among its inputs.

3. Find the changed cones with ``make functional-eco-patch``.
   ``flow/eco/eco_cones.py`` simulates both netlists on 4,096 random
   patterns, with ``scan_en`` held at 0, and compares each register's next
   state, each clock gate's enable, each macro input and each output port. It
   lists the changed points by group in ``cones.log``. It stops when the start
   has points that the target lacks, or when the target has new points other
   than registers. By default it copies the target's gates behind each changed
   point back to start nets with the same patterns. With
   ``FUNCTIONAL_ECO_TERM`` it brings that register in with its input cone and
   looks for start nets that its bit can gate instead, which is far smaller
   when the change is an enable. Release 1.1 named
   ``u_config.threshold_enabled$_SDFFE_PP0P_`` (write ``$$`` for the ``$`` on
   the make command line). Read the patch before you go on. A register pin
   that the patch moves must be one that the target's register also has, or a
   scan chain breaks.

4. Patch the routed partition with ``make functional-eco-layout``.
   ``flow/acq_accum/functional_eco.tcl`` reads the start's database and SPEF,
   removes the fillers, applies the patch, removes gates left without loads,
   places each new cell near the cells it connects to and legalizes with every
   start cell locked. It repairs timing with new buffers and sizes alone, to
   the margins of the partition's timing ECO stage (15 ps setup, 8 ps hold) or
   the start's own if those are smaller, routes the touched nets again and
   fills the gaps. It writes ``final.*`` and ``eco_changes.txt``, the counts
   and names of the cells added, removed, moved and resized and the nets
   routed again. The stage fails on router violations or on a start cell moved
   without being resized. ``eco_cones.py --expect-equal`` then requires the
   result's netlist to give the new netlist's patterns at every point.

5. Write the GDS and views with ``make functional-eco``. When the new LEF
   equals the start's (comment lines aside), the top can keep its layout and
   only take the new partition views, GDS and netlist for its GDS, views, flat
   timing and budgets. Release 1.1 did so (``runs/19_release_1_1.rst``).

6. Sign off the result with a configuration of its own, as below.

Sign-off configuration
----------------------

Copy ``signoff/acq_accum.toml`` to a new file (for example
``signoff/acq_accum_eco.toml``), keep its ``design``, which names the
checkout's RTL, and point ``[files]`` at ``build/functional_eco/acq_accum``
(``synth/acq_accum.v``, ``final.def``, ``final.gds``). The ``equiv`` check
then proves the patched netlist against the new synthesis, which the random
patterns of step 3 cannot.

Add a ``[frozen]`` table whose start is the start folder's ``final.def``:

.. code-block:: toml

   [frozen]
   start = "START/final.def"
   keep = ["placement", "pins", "outline"]
   reason = "the ECO adds the patch's cells with every start cell locked"

Fillers and decaps are no cells of the design to that check, so those that
gave way to new cells need no entry. List any other start cell that
``eco_changes.txt`` gives as removed or moved under ``except``, with a reason.

Add one ``[[goal]]`` for each figure of the check, derived from the patch and
written with its derivation beside it:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.1
   * - ``cells_added``
     - at most the patch's cells and a margin for repair buffers
     - at most 40 (30 in the patch), 31 added
   * - ``cells_removed``
     - 0 when the patch only gates live nets
     - 0
   * - ``cells_moved``
     - 0, since every start cell is locked
     - 0
   * - ``nets_rerouted``
     - at most the patch's nets and the neighbours that the router moves
     - at most 600 (110 touched), 532 routed again

The ``[frozen]`` check refuses a start whose content equals the final layout.
A top that keeps its layout byte for byte therefore cannot be checked by it.
Compare the top's DEF, netlist and SPEF with the start's instead, and enter
the open ``frozen`` item and the goals it feeds in ``signoff/pending`` with
that comparison as the reason.
