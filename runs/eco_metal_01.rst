Metal-only ECO on spare cells
=============================

The finished chip had no spare cells, so a logic fix on its frozen layout would
have needed new cells and a new placement. ``flow/spares.tcl`` now adds them in
the placement stage (Clary-BDM specification, section Spare cells), and
``flow/eco_metal.tcl`` rewires them on the finished database with the edits of
a change file in ``eco/``. This run rebuilt the four-lane chip of signoff_03
with spares and made one worked change on a copy of it.

The change sets the reset value of ``irq_enable[0]`` (register IRQ_ENABLE,
bit DONE) to 1. The register's flop (sg13g2_sdfrbpq_1) resets to 0, so a spare
inverter goes ahead of its D and another after its Q. The flop then holds the
inverted bit and the register reads 1 after reset, which is how synthesis maps
a register that resets to 1. The functional loads stay on the register's net,
now driven by the second inverter, and the scan input of the next flop of the
chain moves to the flop's own output, so that the chain keeps its polarity.
``eco/example_reset_value_rtl.patch`` makes the same change in the RTL and
``eco/example_reset_value_tb.patch`` in the bench, which then expects
IRQ_ENABLE = 0x0001 after reset.

Commands
--------

The run used a private copy of the project at commit 01ddb14 (the source of
signoff_03) with ``flow/spares.tcl``, ``flow/eco_metal.tcl``, ``eco/``,
``signoff/clary_bdm_eco.toml`` and the Makefile targets added, and a copy of
the build of signoff_03, so that make reran only from the placement stage. In
that copy ``flow/place.tcl`` sources ``flow/spares.tcl`` after
``check_constraints``, since ``check_setup`` lists the tied clock pins of the
spare flops as unclocked. The steps ran on at most four threads::

    make finish THREADS=4
    signoff run signoff/clary_bdm.toml --only structure,equiv,rtl,gatesim -j 3
    make eco-example THREADS=4
    make eco-example-signoff THREADS=4
    make eco-example-bench THREADS=2
    signoff run signoff/clary_bdm_eco.toml --only placement,routing,antenna,parasitics,slack,electrical,clocks,constrained -j 4
    signoff run signoff/clary_bdm_eco.toml --only lvs,drc -j 2
    tests/antenna/run.sh --gds build/eco_example/clary_bdm_unfilled.gds

After these runs the change file also learnt to move a scan-out mux input where
the flop ends its chain, and the spare report to name the core margin. The ECO
was made again with the final scripts on one thread (into
``build/eco_check``), and its DEF and netlist equal those of the run.

Stage run times with spares were 106 s for placement, 204 s for the tree, 66 s
for global route, 1,371 s for detailed route, 314 s for the ECO stage and 808 s
for the finish stage.

Spares
------

From ``build/reports/spares.txt``::

    logic cells          56858
    target               1.0%, 57 clusters of 10 cells
    grid                 9 columns x 10 rows over the core, pitch 185.0 x 166.7 um
    clusters             62, 28 grid points fall on macros, their halos or channels
    total                   620 (1.09% of the logic cells)

All 620 spares were still in the finished database, the 558 gates and ties
dont_touch and the 62 flops free, each within 32 um of its cluster's grid
point, with every spare net routed and joined to spares alone. The sign-off's
structure, equiv, rtl and gatesim checks passed on the chip with spares and no
entry for them (6 of 6, 6 of 6, 7 of 7 and 22 of 22 items). The slack of the
finish stage was +1.393 ns setup and +0.053 ns hold, against +1.268 ns and
+0.062 ns in signoff_03.

The change
----------

From ``build/eco_example/reports/eco_metal.txt``::

    spares used
      spare_42_inv1            sg13g2_inv_2     for u_core.u_regs.irq_enable[0]_reg        109.3 um away
      spare_51_inv1            sg13g2_inv_2     for u_core.u_regs.irq_enable[0]_reg        111.2 um away
    pins moved 7, nets rerouted 6
      spare_42_inv1                            A      spare_42_tie0_lo                     u_core.u_regs.irq_enable_next[0]
      spare_42_inv1                            Y      -                                    eco_irq_enable_0_next_n
      u_core.u_regs.irq_enable[0]_reg          D      u_core.u_regs.irq_enable_next[0]     eco_irq_enable_0_next_n
      u_core.u_regs.cfg_level[11]_reg          SCD    u_core.u_regs.irq_enable[0]          eco_irq_enable_0_n
      u_core.u_regs.irq_enable[0]_reg          Q      u_core.u_regs.irq_enable[0]          eco_irq_enable_0_n
      spare_51_inv1                            A      spare_51_tie0_lo                     eco_irq_enable_0_n
      spare_51_inv1                            Y      -                                    u_core.u_regs.irq_enable[0]

No cell was added, removed, resized or moved, and 6 nets were rerouted. The
router finished with 0 violations and the antenna check found none. The ECO
took 877 s on four threads, of which 155 s were detailed routing and 648 s the
GDS with seal ring and fill (602 s of detailed routing on one thread). Slack is
from the flow's extraction, before with the base SPEF and after with the ECO's,
with the soft outputs left out as in the finish stage, and from the sign-off's
own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, flow, slow and fast corner
     - +1.393 ns, +4.168 ns
     - +1.393 ns, +4.168 ns
   * - Hold WNS, flow, slow and fast corner
     - +0.168 ns, +0.053 ns
     - +0.168 ns, +0.054 ns
   * - ``irq_enable[0]_reg/D`` setup and hold, flow
     - +6.716 ns, +0.276 ns
     - +6.271 ns, +0.436 ns
   * - ``irq_enable[0]_reg/Q`` setup and hold, flow
     - +7.856 ns, +0.191 ns
     - +7.606 ns, +0.214 ns
   * - Setup and hold, sign-off (``slack``, 63 of 63 items)
     - +1.143 ns, +0.054 ns
     - +1.143 ns, +0.054 ns

The spares are about 110 um from the flop, since it sits between clusters 42
and 51, so the change costs 0.445 ns of setup slack at D. The picture shows the
six rerouted nets in the base (left) and after the change (right), Metal2 red,
Metal3 green and Metal4 yellow, with the flop, the next flop of its chain and
the two spare inverters outlined in white. It was drawn with
``eco/change_image.py`` from each DEF, over the window from 790, 1440 to 890,
1660 um.

.. image:: images/eco_metal_01_before.png
   :width: 300

.. image:: images/eco_metal_01_after.png
   :width: 300

Sign-off of the copy
--------------------

``make eco-example-signoff`` runs ``signoff/clary_bdm_eco.toml``, which holds
the chip's limits, the patched copy's design file, the synthesis of the
patched RTL and a ``[frozen]`` table with the finished chip as its start::

    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  frozen       14 of 14 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    PASS  faults       1 of 1 items passed
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

The frozen check kept the ports, the clock tree, the placement, the cells and
fill cells in their places, the pins, the pin order and the outline, and the
layers Cont, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Run with
every layer listed, it reported changes on Metal1 to Metal4 and Via1 to Via3
only, all on the six nets (the Metal1 changes are the new Via1 landings).

The checks were also seen to fail:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The ECO layout with ``irq_enable[0]_reg`` moved by one site (``eco/move_cell.tcl``)
     - frozen FAIL, placement 1 change and base_layers 2 changes; the same
       fault in the configuration is caught (faults 1 of 1)
   * - The ECO netlist against the synthesis of the unpatched RTL
     - equiv FAIL, 3 of 3,708 registers' next states differ:
       ``irq_enable[0]_reg``, ``irq_reg``, ``rd_data[0]_reg``
   * - The patched bench on the chip before the change
     - register run FAIL, 1 error: register 06 got 0000, expected 0001

Bench on the ECO netlist
------------------------

``make eco-example-bench`` runs the register run of the patched bench on the
ECO netlist twice. With cell models from the kit's Liberty, as
``tests/power/run.sh`` builds them, it passed (``test registers done at cycle
124232, 10 bursts out, 0 errors``, 107 s with the build). With the kit's Verilog
models it fails and stays a listed miss: Icarus 13 cannot read the bench
(``sorry: Unpacked structs not supported``), and Verilator 5.046 leaves the
kit's sequential primitives at their first value (a lone sg13g2_dfrbpq_1 keeps
Q at 0 while D toggles, where Icarus follows D), so every register read
returns 0 (``test registers done at cycle 138651, 0 bursts out, 102 errors``,
1,715 s with the build).

The scan test (``tests/scan/run.sh``) passed on the chip with spares and on the
ECO database, with the same 16 chain lengths as signoff_03.

On the ECO copy the sign-off's placement, antenna, parasitics, slack, clocks,
constrained, LVS and DRC checks passed (LVS 25 of 25 items in 1,589 s, DRC 3 of
3 items in 4,688 s on two cores), and so did the own antenna deck
(``ANTENNA PASS: no gate over its ratio``, 859 s). The antenna script wrote its
report only with BUILD and the GDS given as absolute paths, since the deck
resolves the relative report path against the layout's folder. Routing passed
5 of 6 items and failed top_layer, which counts the 48 signal ports on their
TopMetal2 bond pads, as in signoff_03.

Misses and checks not run
-------------------------

The chip with spares, and so its ECO copy, failed the sign-off's electrical
check on seven A_BIST_DIN inputs of u_sram_1_0 (0.613 ns against 0.595 ns).
They hang on a sg13g2_buf_1 with 15 loads, the same cell and net that passed in
signoff_03, and the ECO stage of this run predates its buffering of nets shared
by macros. ``tests/chip/run.sh`` stops on the spare flops, whose clocks it
cannot trace to a pad. The register run with the kit's Verilog models fails, as
above. Power, IR, grid, crossings and the views were not run on the ECO copy,
and the ECO was not made on the two-lane chip.
