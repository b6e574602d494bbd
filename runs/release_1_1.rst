Release 1.1
===========

Release 1.1 of Clary-BDM is the two-lane chip of commit
f3805c359f0fc7bf6b1c35cd52a8deb9f1860e84. Its release run was one
``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a fresh clone of that
commit, beside the locked specification files, with an empty build folder. It
built the chip from RTL to GDS with seal ring and fill, wrote the hand-off
views, built the metal-only ECO example on a copy of the finished chip, and ran
the project's own scripts and the whole sign-off on the chip and on the copy,
side by side. The run started at 01:10 and ended at 02:51, 101 minutes in all.
The two branches print their lines interleaved, and they are given here one
after the other.

::

    == tests/scan/run.sh --db build/final/clary_bdm.odb
    SCAN PASS lengths 190 190 191 190 190 191 190 191 190 190 191 190 190 191 190 191
    == tests/xcheck/run.sh --netlist build/final/clary_bdm.v
    XCHECK PASS: 4075 samples over 4095.0 ns, no unknown output
    == tests/mbist/run.sh --netlist build/final/clary_bdm.v
    MBIST PASS: 9 Marches, 8 with a fault, 98097 cycles
    == tests/chip/run.sh --db build/final/clary_bdm.odb
    PASS clock insertion: 1.197 to 2.732 ns over 3055 sinks, limit 3.50 ns (slow corner, late derate, rising edge)
    PASS utilization: 52.2%, +0.2 points from 52.0%, band 2 points (96.8% with decap and fill)
    PASS clock gates: 3022 of 3046 clk flops behind a gate (99.2%), limit 90.0%
    PASS pinout: doc/pinout.rst is the table of the database
    == python3 flow/check_layers.py build/final/clary_bdm.def --report build/reports/check_layers.txt
    LAYERS PASS
    == tests/power/run.sh --netlist build/final/clary_bdm.v --spef build/final/clary_bdm.spef
    SRAM IDLE PASS
    POWER PASS
    == tests/antenna/run.sh --gds build/final/clary_bdm_unfilled.gds
    ANTENNA PASS: no gate over its ratio
    == make macro-pins
    == signoff run signoff/clary_bdm.toml --out build/signoff/whole --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    ...
    PASS  drc          3 of 3 items passed, 825 s
    PASS  lvs          25 of 25 items passed, 844 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clary_bdm: 31 passed; not applicable: frozen, levels, faults
    == tests/fill/run.sh --db build/final/clary_bdm.odb --gds build/final/clary_bdm.gds --out build/fill_timing --report build/signoff/whole/report.json
    worst with fill  setup 0.1527 ns (func, u_core.u_writer.product_re[3]_reg/D), hold 0.0500 ns (func, u_core.u_writer.coarse_im[6]_reg/D)
    FILL TIMING PASS
    == python3 flow/ir_map.py --scale 1.25 build/signoff/whole/ir build/reports/ir_map.png
    == python3 flow/exception_table.py --report build/signoff/whole/report.json --work build/exceptions --out build/reports/exceptions.txt
    exception_table: 19 exceptions, 7746 excepted endpoints (func 558, shift 6630, bist 558), table in build/reports/exceptions.txt
    every step of signoff-chip ran and passed

    == env BUILD=build/eco_example tests/scan/run.sh --db build/eco_example/clary_bdm.odb
    SCAN PASS lengths 190 190 191 190 190 191 190 191 190 190 191 190 190 191 190 191
    == python3 flow/check_layers.py build/eco_example/clary_bdm.def --report build/eco_example/reports/check_layers.txt
    LAYERS PASS
    == env BUILD=build/eco_example tests/antenna/run.sh --gds build/eco_example/clary_bdm_unfilled.gds
    ANTENNA PASS: no gate over its ratio
    == make eco-example-bench
    ECO BENCH PASS with the kit models
    ECO BENCH PASS with the liberty models
    == signoff run signoff/clary_bdm_eco.toml -D base=build/final/clary_bdm.odb -D eco=build/eco_example --out build/signoff/eco --release
    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  lvs          25 of 25 items passed, 826 s
    PASS  drc          3 of 3 items passed, 830 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clary_bdm_eco: 32 passed; not applicable: rebuilt, levels
    == tests/fill/run.sh --db build/eco_example/clary_bdm.odb --gds build/eco_example/clary_bdm.gds --out build/eco_example/fill_timing --report build/signoff/eco/report.json
    worst with fill  setup 0.1527 ns (func, u_core.u_writer.product_re[3]_reg/D), hold 0.0500 ns (func, u_core.u_writer.coarse_im[6]_reg/D)
    FILL TIMING PASS
    every step of signoff-eco ran and passed

Both sign-offs passed. For the chip, the 31 checks that passed are lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, rebuilt (the committed views equal
those of the fresh build), goals and record.
Frozen, levels and faults had nothing to judge, since the chip's configuration
freezes nothing, has no hardened block and lists no fault of its own. For the
ECO copy 32 checks passed: the same ones apart from rebuilt, and frozen and
faults besides (the fault moves one cell by a site, which frozen caught).
Rebuilt and levels had nothing to judge. The record check of each compared
the run's figures with runs/signoff.csv. signoff/pending is empty. With
``--release`` the sign-off's DRC leaves out the kit's extra rules on a chip of
over 10,000 cells. The recording run on the working build, without
``--release``, ran them too, and both DRC checks passed there.

Stage times on eight threads were 29 s for synthesis, 16 s for the floorplan,
scan and grid, 251 s for placement, 143 s for the tree, 58 s for global
routing, 735 s for detailed routing, 690 s for the fill of the routed layout,
409 s for the ECO stage, 661 s for the finish stage and 93 s for the views,
then 743 s for the ECO copy and about 37 minutes for the two
branches of own scripts and sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Source
   * - Setup slack, worst of every mode and corner
     - +0.465 ns (func and bist, slow corner)
     - slack
   * - Hold slack, worst of every mode and corner
     - +0.028 ns (func, shift and bist, fast corner)
     - slack
   * - Fill timing, setup and hold with the fill as grounded metal
     - +0.153 ns (func and bist), +0.050 ns (every mode)
     - ``tests/fill/run.sh``
   * - Burst interval and latency
     - 6,656 and 4,261 cycles
     - bench
   * - Synthesized cells
     - 43,070
     - size
   * - Cell area, utilization
     - 645,787 um2 of standard cells, 52.2% of the core with the macros
     - placement, ``tests/chip``
   * - Core and die
     - 1,567.68 um x 1,568.70 um core, 2,331 um square die (5.43 mm2)
     - placement, goals
   * - Clock insertion, SRAM lead
     - 2.732 ns, 0.605 to 0.689 ns (mean 0.664 ns)
     - ``tests/chip``
   * - Flops behind clock gates
     - 3,022 of 3,046 CLK flops (99.2%)
     - ``tests/chip``
   * - Power on the sign-off workload
     - 51.43 mW in all
     - power
   * - Standard cells at full load, one in four, idle
     - 24.07 mW, 29.7%, 4.4%
     - ``tests/power``
   * - Static IR drop at full load
     - 0.239% on the worse rail
     - ir
   * - Excepted endpoints
     - 7,746 of 32,853 timed (func 558, shift 6,630, bist 558), 19 exceptions
     - exceptions, ``flow/exception_table.py``
   * - Wire length, vias
     - 2,419,758 um, 346,167
     - routing
   * - ECO copy
     - 5 nets rerouted, no cell added or moved; setup +0.465 ns, hold
       +0.028 ns, fill timing +0.153 and +0.050 ns
     - ECO sign-off, runs/eco_metal_03.rst

Worst paths
-----------

``flow/worst_paths.py --signoff build/signoff/whole --def
build/final/clary_bdm.def`` gives the worst setup and hold path of each mode
over the three corners, with the places of their start and end cells in um::

    mode  check corner               slack  start                                        at          end                                                      at
    func  setup slow_1p08V_125C     0.4648  u_core.g_lane[1].u_lane.read_buffer_reg      763,752     u_core.g_lane[1].u_lane.product_is[16]_reg               886,858
    func  hold  fast_1p32V_m40C     0.0284  u_core.g_lane[0].u_lane.seg_re[11]_reg       1068,1402   u_core.u_sram_0_1.read_pending_reg                       1072,1391
    shift setup slow_1p08V_125C     2.8710  u_core.u_tap.tdo_reg                         473,393     tdo                                                      port
    shift hold  fast_1p32V_m40C     0.0284  u_core.g_lane[0].u_lane.seg_re[11]_reg       1068,1402   u_core.u_sram_0_1.read_pending_reg                       1072,1391
    bist  setup slow_1p08V_125C     0.4648  u_core.g_lane[1].u_lane.read_buffer_reg      763,752     u_core.g_lane[1].u_lane.product_is[16]_reg               886,858
    bist  hold  fast_1p32V_m40C     0.0284  u_core.g_lane[0].u_lane.seg_re[11]_reg       1068,1402   u_core.u_sram_0_1.read_pending_reg                       1072,1391

The worst setup path in func and bist lies inside lane 1, in its band south
of the die's centre. It runs from the lane's copy of the buffer select through
the read-data multiplexer into the derotator's multiplier, about 7 ns of logic
behind the select's fan-out. In shift the worst setup path is ``tdo`` against
its output budget, from the TAP in the south-west corner. The worst hold path
is the same in every mode, a scan hop (Q to SCD, no logic) from a lane 0
register into the wrapper of SRAM 0_1 on the north row. The lane's register is
clocked behind the lane's clock gate, and the wrapper's register on the
ungated branch, whose two delay cells bring its clock 0.28 ns later. Release
1.0 named a shift path as its worst hold path; that path was also worst in
every mode.

Build products
--------------

The GDS, the netlists and the SPEF stay build products of ``make views``. Their
SHA-256 checksums, from ``build/views/clary_bdm.sha256`` of the release run:

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
clary_bdm.gds                          9983d3d47da4be3d832da6faf0dae3755ce48599e8001b05a4ca163d67caf990
clary_bdm.v                            0d00b986d8ba5ba6b930b5d926a3c789a37b5725e0220bbf7e94f5b480c90ee8
clary_bdm_pg.v                         1e290bd4491bd1dbae1191a3b1901af150be2824bae5ed7b30f2195bca9b1014
clary_bdm_slow_1p08V_125C.spef         bbd827881dbe87004ea7e90a7d252869b722fb902089160b0969c4136159be3b
clary_bdm_typ_1p20V_25C.spef           d8b1f5557d9a3b768e265e6b87cc9b70f760cb23fcf7de02be66c226fea0aa39
clary_bdm_fast_1p32V_m40C.spef         81c6cb786231e02c8f17e440f1c9adf8ad0c805821f5a124debe9a56a1055a4b
=====================================  ================================================================

The final DEF, netlist and GDS of the release run have the same checksums as
those of the working build of the same commit, from which runs/signoff.csv was
recorded (``make signoff SIGNOFF_ARGS=--record``, both sign-offs SIGNOFF PASS)
and on which ``make sdf-sim`` ran (doc/test.rst). The committed views under
views/ are those of this build.

Repeat on a second machine
--------------------------

The release run was repeated on 2026-12-24 on a freshly installed machine of
the same kind (15 cores, 47 GB, Debian 13), from a clean clone of commit
809f59d beside the locked specification files with an empty build folder.
809f59d differs from f3805c3 only in run records, the README and two
documents, none of them an input of the build. The tools were signoff 1.6d,
OpenROAD 26Q2 with OpenSTA 3.1.0, Yosys 0.69+post, KLayout 0.30.8, Icarus
Verilog 13.0 and Verilator 5.046; the first release run did not record its
tool versions. ``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran from
03:15 to 05:20, 125 minutes, and ended with exit status 0::

    SIGNOFF PASS clary_bdm: 31 passed; not applicable: frozen, levels, faults
    worst with fill  setup 0.1527 ns (func, u_core.u_writer.product_re[3]_reg/D), hold 0.0500 ns (func, u_core.u_writer.coarse_im[6]_reg/D)
    FILL TIMING PASS
    every step of signoff-chip ran and passed
    SIGNOFF PASS clary_bdm_eco: 32 passed; not applicable: rebuilt, levels
    worst with fill  setup 0.1527 ns (func, u_core.u_writer.product_re[3]_reg/D), hold 0.0500 ns (func, u_core.u_writer.coarse_im[6]_reg/D)
    FILL TIMING PASS
    every step of signoff-eco ran and passed

Every own script printed the same verdicts and figures as in the first run
(scan lengths, the cross-check, MBIST, the chip, layer, power and antenna
checks, both ECO register runs, the exception table), and the record check of
each sign-off passed against runs/signoff.csv. All six checksums of
``build/views/clary_bdm.sha256`` equal those in the table above. Stage times
were 30 s for synthesis, 17 s for the floorplan, scan and grid, 251 s for
placement, 142 s for the tree, 62 s for global routing, 702 s for detailed
routing, 730 s for the fill of the routed layout, 453 s for the ECO stage,
772 s for the finish stage, 85 s for the views and 918 s for the ECO copy.

On the build of this repeat, ``make sdf-sim THREADS=8`` then wrote the tester
files and played them (12 minutes, exit status 0): without delays and with the
SDF of the slow and of the fast corner, ``tap_idcode.vec`` (156 compares),
``tap_mbist.vec`` (1,337), ``scan_flush.vec`` (3,220) and ``scan_capture.vec``
(3,034) passed, and the scan bench (16 chains of 190 and 191 flops) and the
MBIST bench (9 Marches, 8 with a fault) passed with both SDF files. OpenSTA
found 561 drivers without parasitics in each corner's SPEF, and Icarus matched
no SDF path for ``c2p_en -> pad`` of the ``tdo`` pad, as on the working build
(doc/test.rst).

Open after the release
----------------------

* The sign-off does not see the metal fill, in the GDS or in the database
  (runs/fill_02.rst). The fill timing check grounds the fill, which bounds its
  load from above and leaves out the coupling between signal nets through
  floating fill.
* The tester files and the SDF simulations are not a step of ``make
  signoff``. They ran on the working build of the release commit and on the
  build of the repeat above, after its release run.
* Four mutants survive the main testbench (doc/verification.rst), above both
  bars.
* The rtl check rests 284 of 10,389 compare points, the lane multipliers'
  products, on 20,000 random cycles rather than a proof.
* The testbenches repeat the chip's pin list (doc/verification.rst).

.. image:: images/release_1_1.png
   :width: 560
