Release 1.0
===========

Release 1.0 of Clary-BDM is the two-lane chip of commit
59bd44f5dd5312d482b1a26bb3b0296b58891ec7. Its release run was one
``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a fresh clone of that
commit, beside the locked specification files, with an empty build folder. It
built the chip from RTL to GDS with seal ring and fill, wrote the hand-off
views, ran every own script and then
``signoff run signoff/clary_bdm.toml --release``, which ended SIGNOFF PASS.
The run started at 16:20 and ended at 17:34, 74 minutes in all.

::

    == tests/scan/run.sh --db build/final/clary_bdm.odb
    SCAN PASS lengths 187 188 188 188 188 188 188 188 187 188 188 188 188 188 188 188
    == tests/xcheck/run.sh --netlist build/final/clary_bdm.v
    XCHECK PASS: 4075 samples over 4095.0 ns, no unknown output
    == tests/mbist/run.sh --netlist build/final/clary_bdm.v
    MBIST PASS: 9 Marches, 8 with a fault, 98097 cycles
    == tests/chip/run.sh --db build/final/clary_bdm.odb
    PASS clock insertion: 1.202 to 2.694 ns over 3015 sinks, limit 3.50 ns (slow corner, late derate, rising edge)
    PASS utilization: 52.1%, +0.1 points from 52.0%, band 2 points (96.8% with decap and fill)
    PASS clock gates: 2982 of 3006 clk flops behind a gate (99.2%), limit 90.0%
    PASS pinout: doc/pinout.rst is the table of the database
    == python3 flow/check_layers.py build/final/clary_bdm.def --report build/reports/check_layers.txt
    LAYERS PASS
    == tests/power/run.sh --netlist build/final/clary_bdm.v --spef build/final/clary_bdm.spef
    POWER PASS
    == tests/antenna/run.sh --gds build/final/clary_bdm_unfilled.gds
    ANTENNA PASS: no gate over its ratio
    == signoff run signoff/clary_bdm.toml --out build/signoff/whole --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    ...
    PASS  drc          3 of 3 items passed, 740 s
    PASS  lvs          25 of 25 items passed, 960 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clary_bdm: 31 passed; not applicable: frozen, levels, faults
    == python3 flow/ir_map.py --scale 1.25 build/signoff/whole/ir build/reports/ir_map.png
    == python3 flow/exception_table.py ...
    exception_table: 19 exceptions, 7666 excepted endpoints (func 558, shift 6550, bist 558), table in build/reports/exceptions.txt
    every step of make signoff ran and passed

The 31 checks that passed are lock, rebuilt, design, size, placement,
structure, antenna, bench, grid, parasitics, electrical, equiv, macros,
corners, slack, coverage, clocks, constrained, sdc, exceptions, crossings,
gatesim, power, mutants, routing, ir, rtl, drc, lvs, goals and record. Frozen,
levels and faults had nothing to judge, since the configuration freezes
nothing, the chip has no hardened block and it lists no fault of its own.
signoff/pending is empty. The rebuilt check found the committed LEF, Liberty
and SDC views of views/ equal to those of the fresh build.

Stage times on eight threads were 24 s for synthesis, 17 s for the floorplan,
scan and grid, 200 s for placement, 110 s for the tree, 52 s for global
routing, 684 s for detailed routing, 347 s for the ECO stage, 835 s for the
finish stage and 119 s for the views, followed by about 17 minutes of own
scripts and 17 minutes of sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Source
   * - Setup slack, worst of every mode and corner
     - +0.123 ns (func and bist, slow corner)
     - slack
   * - Hold slack, worst of every mode and corner
     - +0.051 ns (shift, fast corner)
     - slack
   * - Burst interval and latency
     - 6,656 and 4,261 cycles
     - bench
   * - Synthesized cells
     - 42,993
     - size
   * - Cell area, utilization
     - 639,224 um2 of standard cells, 52.1% of the core with the macros
     - placement, ``tests/chip``
   * - Core and die
     - 1,565.76 um x 1,564.92 um core, 2,327 um square die (5.41 mm2)
     - placement, goals
   * - Clock insertion, SRAM lead
     - 2.694 ns, 0.637 to 0.691 ns (mean 0.661 ns)
     - ``tests/chip``
   * - Flops behind clock gates
     - 2,982 of 3,006 CLK flops (99.2%)
     - ``tests/chip``
   * - Power on the sign-off workload
     - 51.24 mW in all
     - power
   * - Standard cells at full load, one in four, idle
     - 23.86 mW, 29.7%, 4.4%
     - ``tests/power``
   * - Static IR drop at full load, and at 1.25 times
     - 0.228% VDD, 0.234% VSS; 0.285% and 0.293%
     - ir, ``flow/ir_map.py``
   * - Excepted endpoints
     - 7,666 of 32,453 timed (func 558, shift 6,550, bist 558), 19 exceptions
     - exceptions, ``flow/exception_table.py``
   * - Wire length, vias
     - 2,352,734 um, 342,173
     - routing

The build of the release run is identical to the working build of the same
commit: the final DEF, netlist and GDS have the same checksums. The sign-off of
that working build, also with ``--release``, passed the same 31 checks with the
same figures, and ran the tester files, the SDF simulations and the ECO example
(runs/eco_metal_02.rst).

Build products
--------------

The GDS, the netlists and the SPEF stay build products of ``make views``. Their
SHA-256 checksums, from ``build/views/clary_bdm.sha256`` of the release run:

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
clary_bdm.gds                          b4eaf7809d09ca3689a5f29e3a64965b718475a1d0b1efc75d288effba2ee377
clary_bdm.v                            36e28ccf25ed6bb54608f135532bd5c6ab7f8de7b4859317b23526bfb8954a25
clary_bdm_pg.v                         7bb8b8b489c8255e05c44ec61f2a7bf4026c4d49d4cbb99300efab003da7044a
clary_bdm_slow_1p08V_125C.spef         d6d4a65f3a76877c3a576767a24222ae42c16ab8e90031dd890e8f14eba00fd3
clary_bdm_typ_1p20V_25C.spef           4e31bf108053f01823a3bd10383331d3adfdd6d6de1e8d7fffcf3e83c6055e43
clary_bdm_fast_1p32V_m40C.spef         e27a57accb07c1bff741e39a89b9bfc0ee7e56d38276d3e2636d26424d65f250
=====================================  ================================================================

The committed views under views/ (``clary_bdm.lef``, the three Liberty files
and the three SDC files) are those of this build.

Recorded figures
----------------

runs/signoff.csv was written afterwards from the release build with
``signoff run signoff/clary_bdm.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained``, since the
release run itself only compares with the file. Before that, it held the
figures of signoff_04, within the record check's bounds.

Open after the release
----------------------

* The register run of the ECO example with the kit's Verilog models fails
  (runs/eco_metal_01.rst), and the ECO copy of the two-lane chip had no DRC,
  LVS or antenna deck run.
* Four mutants survive the main testbench (doc/verification.rst), above both
  bars.
* The rtl check rests 287 of 10,269 compare points, the lane multipliers'
  products, on 20,000 random cycles rather than a proof.
* The fill's timing effect is an upper bound measured on the four-lane chip
  (runs/fill_01.rst), and the sign-off does not see the fill.
* The testbenches repeat the chip's pin list (doc/verification.rst).

.. image:: images/release_1_0.png
   :width: 560
