Metal-only ECO
==============

A metal-only ECO brings a small RTL change into a routed top by rewiring
spare cells that are already placed (doc/plan.rst, Spare cells). No cell is
added, removed, resized or moved, fill and tie cells included, so the base
layers stay as they were and a spin needs new masks only for the metal and
via layers that the change touches. Release 2.0.1 used it to refuse an update
with ``bist_start`` that arrives while memory BIST runs (doc/interface.rst,
Ring commands during memory BIST).

Its make rules (``eco/eco.mk``, ``eco/layout.mk`` and ``eco/tests.mk``) run at
commit 8e38a8a, the release 2.0.1 commit. Release 2.1 carries the change in
``rtl/`` and lays both levels out again, so its Makefile does not include them.

Use it when the change is a few gates in the cones of existing registers and
the nearest spare islands hold the cell types that it needs. A new register,
a new port or a change of tens of gates needs the functional ECO
(doc/functional_eco.rst) or the normal flow.

Sources and base layout
-----------------------

The base is release 2.0, built from the committed sources as they stand
(``make top-final`` into ``build/acq_top``). The change itself is a patch,
``eco/rtl.patch``, which ``make eco-sources`` applies with the patches of
the model and benches (``eco/model.patch``, ``eco/tb.patch``) to a copy of
the sources in ``build/eco/src``. Every patch must apply exactly, without
offset or fuzz. The ECO's sign-off (``signoff/acq_top_eco.toml``) reads its
RTL, bench and model from that copy through ``designs/acq_top_eco.json``.
The partition does not change and keeps release 2.0's layout and views.

Procedure
---------

``make eco-top-layout`` runs these steps in ``build/eco/acq_top``:

1. Synthesize the patched RTL as release 2.0's top was synthesized
   (``synth/acq_top.v``).
2. Compare the new netlist with the base layout's netlist on random patterns
   and list the registers, clock gate enables, macro inputs and outputs whose
   function changed (``flow/eco/eco_cones.py``, ``cones.log``). Spare
   cells are no compared points. A changed register is first written as its
   base input OR (or AND NOT) a product of at most four register bits. A
   product is kept only if it also holds on 16 further sets of patterns in
   which every bit is one half of the time. Where no product serves, the new
   netlist's gates behind the register are copied, cut at base nets with the
   same patterns. The result is ``patch.txt``, which also names the base net
   that runs on through the patch into the register (the late net) and the
   buffered copies of every base net that the patch reads.
3. Write the patch as a module (``patch.v``) and map it by synthesis onto
   the cell types of the free spares of the base layout, at the slow corner
   (``mapped.v``). The gate that joins the late net stays as it is, and the
   mapping is timed with the late net arriving 940 ps into a 1,000 ps
   period, so that the late path keeps one gate. The mapper also needs a
   buffer, so BUFx2 is offered; no island of the top holds one, and a
   mapping that used it would be refused in the next step.
4. Take spares by query (``flow/eco/eco_spares.py assign``). Islands are
   ranked by their distance from the middle of the late path (the late net's
   driver and the register), or from the centre of the cone's pins where the
   patch has no late net. If the nearest island lacks a type in the numbers
   that the mapping needs, the mapping runs again without that type, until
   the patch fits that island or synthesis can map no further; each cell
   then takes the nearest free spare of its type. Each spare input takes the
   copy of its net whose wires stay on M2 to M4, nearest first, since a net
   that is routed again loses its wires on every layer. A start gate that
   the change leaves without loads stays in place with its inputs moved to
   the nearest tie cell that drives fewer than 12 inputs, no more than 25 um
   away, and its output net is removed. The step writes ``edit.txt`` and
   ``plan.json``.
5. Rewire and route (``flow/acq_top/metal_eco.tcl``). The dont_touch of each
   spare that is taken, and of each tie net that gains or loses a pin, is
   lifted; the tie nets get it back after routing. Each net whose pins
   changed loses its wires. Every other routed net is held as a special net
   with its shapes as special wires while the router runs, since the router
   otherwise moves neighbouring wires, and gets its own wires back
   afterwards; the stage stops if any held net's wire length differs. The changed nets are routed on M2 to M4 (``FLOW_ECO_TOP_LAYER``
   raises the limit); M8 and M9 carry only the power grid and are never
   touched. The stage runs no placement, repair or filler step, and a buffer
   that timing needs would have to come from a spare.
6. Check the result: the new netlist must give every point the patterns of
   the new synthesis (``final_cones.log``), and ``eco_layers.txt`` compares
   the base's GDS and the ECO's layer by layer.

Results
-------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``plan.json``
     - spares taken (name, island, function, distance from the cone), points
       moved, gates tied, nets removed
   * - ``metal_eco.nets.txt``
     - each changed net's length and layers, and the wire added
   * - ``metal_eco.before.points.txt``, ``metal_eco.after.points.txt``
     - setup and hold slack at each changed register in every mode, on the
       base's extraction and on the ECO's
   * - ``metal_eco.before.nets_slack.txt``, ``metal_eco.after.nets_slack.txt``
     - the worst setup and hold slack through each base net that the change
       joins
   * - ``eco_layers.txt``
     - the GDS layers that differ from the base's, which are the masks that
       a spin must buy
   * - ``final.def``, ``final.odb``, ``final.v``, ``final.spef``,
       ``final.gds``
     - the ECO's layout, for sign-off and hand-off

The sign-off configuration ``signoff/acq_top_eco.toml`` holds the layout to
its start with a ``[frozen]`` table: release 2.0's final DEF as rebuilt,
with base layers, pins, pin order, outline, ports and clock tree kept, the
layers that the change leaves listed as unchanged, and no cell added,
removed, resized or moved.
