Metal-only ECO on the two-lane chip
===================================

The worked change of eco_metal_01 was made again on the finished two-lane
chip, the build of commit 59bd44f in the working build folder, whose flow
scripts and RTL are those of the release run. It sets the reset value of
``irq_enable[0]`` (register IRQ_ENABLE, bit DONE) to 1 with two spare
inverters, one ahead of the flop's D and one after its Q, and moves the scan
input of the next flop of the chain to the flop's own output. The change file
``eco/example_reset_value.tcl`` and the patches of the RTL and the bench are
unchanged from eco_metal_01, and so is ``flow/eco_metal.tcl``.

Commands
--------

::

    make eco-example THREADS=4
    eco/bench.sh --netlist build/eco_example/clary_bdm.v --bench build/eco_example/src/tb/clary_bdm_tb.sv --models liberty --test registers
    signoff run signoff/clary_bdm_eco.toml --only design,bench,frozen,equiv,rtl,structure,gatesim,faults -D base=build/final/clary_bdm.odb -D eco=build/eco_example -j 3

The register run with the kit's Verilog models (``make eco-example-bench``)
was run on the ECO copy of the signoff_04 build, one diode earlier, and failed
as in eco_metal_01 (``test registers done at cycle 167323, 0 bursts out, 102
errors``, 1,692 s). It stays a listed miss.

The change
----------

From ``build/eco_example/reports/eco_metal.txt``::

    spares used
      spare_46_inv1            sg13g2_inv_2     for u_core.u_regs.irq_enable[0]_reg        122.9 um away
      spare_46_inv0            sg13g2_inv_2     for u_core.u_regs.irq_enable[0]_reg        128.5 um away
    pins moved 7, nets rerouted 5
      spare_46_inv1                            A      spare_46_tie0_lo                     u_core.u_regs.irq_enable_next[0]
      spare_46_inv1                            Y      -                                    eco_irq_enable_0_next_n
      u_core.u_regs.irq_enable[0]_reg          D      u_core.u_regs.irq_enable_next[0]     eco_irq_enable_0_next_n
      u_core.u_regs.irq_reg                    SCD    u_core.u_regs.irq_enable[0]          eco_irq_enable_0_n
      u_core.u_regs.irq_enable[0]_reg          Q      u_core.u_regs.irq_enable[0]          eco_irq_enable_0_n
      spare_46_inv0                            A      spare_46_tie0_lo                     eco_irq_enable_0_n
      spare_46_inv0                            Y      -                                    u_core.u_regs.irq_enable[0]

No cell was added, removed, resized or moved, and 5 nets were rerouted. The
register file lies in the SPI fence in the north-west, between spare clusters,
so both inverters come from cluster 46, 123 and 129 um away. The ECO took
924 s on four threads, 167 s of it in detailed routing and 700 s for the
layout, netlist and GDS with seal ring and fill. Slack is from the flow's
extraction, before with the base SPEF and after with the ECO's, with the soft
outputs left out as in the finish stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, slow and fast corner
     - +0.566 ns, +4.540 ns
     - +0.566 ns, +4.540 ns
   * - Hold WNS, slow and fast corner
     - +0.237 ns, +0.057 ns
     - +0.237 ns, +0.057 ns
   * - ``irq_enable[0]_reg/D`` setup and hold
     - +6.647 ns, +0.272 ns
     - +6.160 ns, +0.440 ns
   * - ``irq_enable[0]_reg/Q`` setup and hold
     - +7.991 ns, +0.196 ns
     - +7.754 ns, +0.219 ns

The change costs 0.487 ns of setup slack at D, which has more than 6 ns left.
The pictures show the five rerouted nets in the base (first) and after the
change (second), Metal2 red, Metal3 green and Metal4 yellow, with the flop,
the next flop of its chain and the two spare inverters outlined in white. They
were drawn with ``eco/change_image.py`` from each DEF, over the window from
450, 1830 to 590, 1885 um.

.. image:: images/eco_metal_02_before.png
   :width: 560

.. image:: images/eco_metal_02_after.png
   :width: 560

Sign-off of the copy
--------------------

``signoff/clary_bdm_eco.toml`` holds the chip's limits, the patched copy's
design file, the synthesis of the patched RTL and a ``[frozen]`` table with the
finished chip as its start. The register run of the patched bench passed on
the ECO netlist with cell models from the kit's Liberty (``test registers done
at cycle 144710, 10 bursts out, 0 errors``)::

    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  frozen       14 of 14 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  faults       1 of 1 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5

The frozen check kept the ports, the clock tree, the placement, the cells and
fill cells in their places, the pins, the pin order and the outline, and the
layers Cont, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its
fault (one cell moved by a site, ``eco/move_cell.tcl``) was caught.

The layout checks of the sign-off passed on the ECO copy too, with
``signoff run signoff/clary_bdm_eco.toml --only
placement,routing,antenna,parasitics,slack,electrical,clocks,constrained``::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  routing      5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       33 of 33 items passed

The sign-off's slack on the copy was +0.123 ns setup and +0.052 ns hold,
against +0.123 ns and +0.051 ns on the chip before the change (the sign-off run of the same build that release_1_0 repeated).

Not run on this copy
--------------------

DRC, LVS, the stricter antenna deck, power, IR, grid, crossings and the views
were not run on the two-lane ECO copy. eco_metal_01 ran DRC, LVS and the
antenna deck on the four-lane copy, where they passed. The register run with
the kit's Verilog models fails for the reasons given in eco_metal_01.
