Metal-only ECO of release 1.1, signed off in full
=================================================

The worked change of eco_metal_01 and eco_metal_02 was made on the finished
chip of release 1.1, this time by ``make signoff``, which builds the ECO copy
from the finished chip and runs the copy's whole sign-off and the project's
layout scripts beside the chip's. This record is of the working build of
commit f3805c3, run as ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The
release run release_1_1 repeated every step from a clean checkout with
``--release`` (runs/release_1_1.rst). The change file
``eco/example_reset_value.tcl``, the patches and ``flow/eco_metal.tcl`` are
unchanged.

The change
----------

From ``build/eco_example/reports/eco_metal.txt``::

    spares used
      spare_46_inv0            sg13g2_inv_2     for u_core.u_regs.irq_enable[0]_reg        121.5 um away
      spare_46_inv1            sg13g2_inv_2     for u_core.u_regs.irq_enable[0]_reg        125.2 um away
    pins moved 7, nets rerouted 5
    corner check wns before tns before  wns after  tns after
    slow  setup      0.908      0.000      0.908      0.000
    fast  hold       0.042      0.000      0.042      0.000
    pin                                       setup before   setup after   hold before    hold after
    u_core.u_regs.irq_enable[0]_reg/D                6.749         6.147          0.27          0.46
    u_core.u_regs.irq_enable[0]_reg/Q                7.959         7.738         0.196         0.223
    run time
      detailed route                 95 s
      layout, netlist and GDS       640 s
      total                         783 s

No cell was added, removed, resized or moved. The slack above is the flow's
extraction. The scan input that the flop's output feeds is now that of
``irq_status[0]_reg``, the next flop of the chain on this layout. The pictures
show the rerouted nets before (first) and after the change (second), Metal2
red, Metal3 green and Metal4 yellow, over the window from 440, 1825 to 600,
1885 um, drawn with ``eco/change_image.py`` from each DEF.

.. image:: images/eco_metal_03_before.png
   :width: 560

.. image:: images/eco_metal_03_after.png
   :width: 560

Sign-off and layout scripts
---------------------------

``signoff run signoff/clary_bdm_eco.toml`` ran every check, with the chip's
limits and the gating bench added to the configuration, and ended SIGNOFF PASS:
31 checks passed, rebuilt and levels had nothing to judge (no views of the
copy, no hardened block), and record wrote the copy's figures to
runs/signoff.csv for the first time::

    PASS  frozen       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 2048 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS clary_bdm_eco: 31 passed; not applicable: rebuilt, levels, record

The own scripts on the copy all passed::

    SCAN PASS lengths 190 190 191 190 190 191 190 191 190 190 191 190 190 191 190 191
    LAYERS PASS
    ANTENNA PASS: no gate over its ratio
    pass registers: test registers done at cycle 144710, 10 bursts out, 0 errors, 363 s
    ECO BENCH PASS with the kit models
    pass registers: test registers done at cycle 144710, 10 bursts out, 0 errors, 44 s
    ECO BENCH PASS with the liberty models
    worst with fill  setup 0.1527 ns (func, u_core.u_writer.product_re[3]_reg/D), hold 0.0500 ns (func, u_core.u_writer.coarse_im[6]_reg/D)
    FILL TIMING PASS

The register run with the kit's Verilog models now runs under Icarus Verilog
13, which reads the testbench and evaluates the kit's primitives. Verilator,
which ran it before, ignores ``$recrem``, so every resettable kit flop stayed
in reset. With the D pin of ``irq_enable[1]_reg`` tied low in a copy of the
netlist, the kit run failed as it should (``register 06: got 00000004,
expected 00000006``, 2 errors).

.. list-table:: Sign-off figures of the chip and of the ECO copy
   :header-rows: 1

   * - Figure
     - Chip
     - ECO copy
   * - Setup, hold slack
     - +0.465 ns, +0.028 ns
     - +0.465 ns, +0.028 ns
   * - Fill timing, setup and hold with fill
     - +0.153 ns, +0.050 ns
     - +0.153 ns, +0.050 ns
   * - Power on the workload
     - 51.433 mW
     - 51.433 mW
   * - Wire length, vias
     - 2,419,758 um, 346,167
     - 2,420,214 um, 346,178
   * - Synthesized cells
     - 43,070
     - 43,055

The two sign-offs ran side by side, so DRC took 34 minutes in each against 12
in release_1_0. Not run on the copy: the tester files, the SDF simulations and
the hand-off views, which belong to the chip.
