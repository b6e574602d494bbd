Clary-BDM engineering changes
=============================

A change to the finished chip is made in one of two ways. A change that the
flow can absorb is a stage of the flow, and it reruns with every build. A change
to a frozen chip is a metal-only ECO on the spare cells, which leaves every
cell and the layers below Metal1 as they were.

ECO stage
---------

``make eco`` (stage 5_3_eco, ``flow/eco.tcl``) runs on the routed database
before the finish stage, so ``make finish`` and ``make signoff`` always include
it. Stage 5_2_fill (``flow/route_fill.tcl``) first draws the seal ring and fill
on the routed layout and writes its metal fill as boxes. The ECO stage extracts
the routed wires in a session of its own (``flow/eco_slews.tcl``) as the
sign-off does (the kit's rules and cut resistances, capacitance 1.12 and 0.88
times), with those boxes as grounded metal, so that its repair sees the fill's
coupling. On those parasitics it resizes to ``sg13g2_buf_4`` every buffer of
the reset trees (below the ``rst_n`` pad and the reset synchronizer) whose
output slew exceeds 0.5 ns, since the reset's bound in shift mode is not timed
in this session, and repairs slew, capacitance, setup (0.5 ns margin, no pin
swaps) and hold (0.05 ns margin), with the soft outputs left out. The setup
margin covers what the later edits and the rerouting of their nets take from
the repaired paths (0.4 ns on one path in runs/fill_02.rst). It then buffers
the SRAM inputs that it lists (``reports/eco_pins.txt``) and puts an antenna
diode beside every SRAM input and every gate of ``flow/antenna_pins.txt``.
The new cells go onto the nearest row, the legalizer makes room, and every net
of a placed, moved or resized cell, and every net whose pins changed, is rerouted incrementally, after which the router,
the antenna repair and the fill cells run as in the route stage. The stage
adds and moves cells, so it is no metal-only change, and its result is signed
off as a whole chip.

Metal-only ECO
--------------

A metal-only ECO rewires spare cells of the finished chip
(``build/final/clary_bdm.odb``) and leaves its RTL, scripts and build as they
are, so that ``make`` still rebuilds the frozen database. The spare cells are
described in the specification (Clary-BDM specification, section Spare cells).
An ECO consists of these files:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``eco/NAME.tcl``
     - the edits, in terms of the netlist's instances and pins
   * - ``eco/NAME_rtl.patch``, ``eco/NAME_tb.patch``
     - the matching change to the RTL and to the bench, applied by ``make``
       to a copy of ``rtl/`` and ``tb/``
   * - ``signoff/clary_bdm_eco.toml``
     - the ECO's sign-off configuration, with the chip's limits, the copy's
       design file, its own synthesis and a ``[frozen]`` table
   * - Makefile targets of its own (``eco-example``, ``eco-example-bench``,
       ``eco-example-signoff`` for the example)
     - the build in ``build/eco_NAME/``, the bench on the ECO netlist, and the
       sign-off of the copy

``flow/eco_metal.tcl`` reads the base database and its parasitics, opens an
incremental global route, sources the change file, checks that no cell was
added, removed, resized or moved, destroys the wires of every net whose pins
changed, closes the incremental route and runs the detailed router. An antenna
violation stops it, since a diode would be a new cell. It writes the database,
DEF, netlist, SDC, SPEF and GDS (with the finish stage's seal ring and fill)
into ``build/eco_NAME/`` and never into the base build, and reports the spares
taken, the pins moved, the nets rerouted, the slack before and after and the
run time in ``build/eco_NAME/reports/eco_metal.txt``.

The change file calls these procedures:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Procedure
     - Action
   * - ``find_inst NAME``
     - the instance of a netlist name
   * - ``spare_near KIND INSTANCE``
     - the nearest free spare of a kind (inv, nand, nor, mux, flop); a spare is
       free while its inputs are on its cluster's ties and its outputs open
   * - ``pin_net INSTANCE PIN``, ``new_net NAME``, ``loads NET``
     - the net on a pin, a new net, and the input pins on a net
   * - ``attach INSTANCE PIN NET``
     - moves one pin to a net, releasing a spare's dont_touch for the edit
   * - ``watch PIN...``
     - pins whose slack the report gives before and after; called ahead of the
       edits

The ECO's sign-off runs every check of the chip's, with the chip's limits, apart
from the hand-off views, which are written from the chip alone. ``make signoff``
builds the example from the finished chip and runs that sign-off
(``make eco-example-signoff`` alone), the register runs of
``make eco-example-bench``, and the project's layout scripts on the copy: the
scan shift, the signal layers, the strict antenna deck and the fill timing
check. ``equiv`` compares the ECO netlist with the synthesis of the patched
RTL, and ``rtl`` with the patched RTL itself.
``[frozen]`` keeps the ports, the clock tree, the placement, the cells and fill
cells in their places (base layers), the pins, the pin order and the outline of
the base database, and the layers Cont, Via4, Metal5 and the grid's top metals
and vias. The example's router changes stayed on Metal1 to Metal4. A change
whose nets reach Metal5 fails the frozen check, and Metal5 and Via4 then come
out of the list with a reason. A fault in the configuration moves one cell by a
site, which the frozen check must catch.

The worked example (``make eco-example``) sets the reset value of
``irq_enable[0]`` to 1 with two spare inverters, one ahead of the flop's D and
one after its Q. On the two-lane chip of release 1.1 (run eco_metal_03) 5 nets
were rerouted and no cell was added or moved, and the whole sign-off of the copy
and every layout script passed. The bench's register run passed on the ECO
netlist with the kit's Verilog models under Icarus Verilog and with cell models
from the kit's Liberty under Verilator. Verilator cannot run the kit's models,
because it ignores the ``$recrem`` checks that drive the delayed reset of every
resettable kit flop, which then stays in reset. A spare flop taken into
function is on no scan chain, and neither the scan test nor the sign-off
reports it.
