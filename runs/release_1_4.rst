Release 1.4
===========

Release 1.4 of Clary-BDM is the chip of release 1.3 with its VDD and VSS core
rings 5 um apart instead of 4 um, laid out again from synthesis, with an own
DRC deck for the kit's recommended rule TM2.bR in the sign-off's drc check
(``flow/recommended.drc``) and a fourth listed antenna diode. The RTL, the
constraints and the floorplan are those of release 1.3.

Its release run, release_1_4, had these parts, on eight threads:

1. ``make floorplan THREADS=8`` at 14:37 and ``make views eco-example
   THREADS=8`` from 14:43 to 16:01 (exit status 0), in the working checkout
   with a build folder that started empty. The stage inputs were those of
   commit 74f55d2; the grid stage ran on the ``flow/pdn.tcl`` of commit
   2679b80 before it was committed.
2. The views were committed (ab9595e) and the sign-off's figures recorded
   (6bc1bf4). A first ``make signoff SIGNOFF_ARGS=--release THREADS=8
   RUN_NAME=release_1_4`` in a fresh clone of 51f6bde on a copy of that build
   folder was stopped after 70 minutes: ``tests/antenna/run.sh`` failed on the
   chip and on the ECO copy with 12 markers at one gate (section Antenna). The
   checks that had ended passed, the ECO copy's drc check with the own deck
   among them.
3. ``flow/antenna_pins.txt`` gained that gate (d6797df), and ``make views
   eco-example THREADS=8`` rebuilt the ECO stage, the finish stage, the views
   and the ECO copy in the same build folder from 16:46 to 17:40 (exit status
   0). The views were committed (770f8f0) and the figures recorded again
   (222656b).
4. ``make signoff SIGNOFF_ARGS=--release THREADS=8 RUN_NAME=release_1_4`` in a
   fresh clone of commit 222656b96a3d28879bb860b91959f8cecfa992a4 on a copy of
   that build folder, with the clone's files dated before the build's, started
   at 17:54 and ended at 19:23 with exit status 0 (88 minutes). Its stage
   hashes matched, so make rebuilt no stage, and it ran the project's own
   scripts and the whole sign-off on the chip and on the ECO copy, side by
   side.

The tools were signoff 1.6d, OpenROAD 26Q2 with OpenSTA 3.1.0, Yosys
0.69+post, KLayout 0.30.8, Icarus Verilog 13.0, Verilator 5.046 and Python
3.11.7, on 15 cores and 47 GB under Debian 13.

Core rings
----------

The kit's recommended rule TM2.bR asks for 5.0 um of space beside a TopMetal2
line wider than 5.0 um, over a parallel run of more than 50.0 um. The rings
are 10 um wide, on TopMetal2 along the south and north edges and on TopMetal1
along the west and east edges, and ``flow/pdn.tcl`` had laid them 4 um apart.
The rule's two markers lay over the TopMetal2 gaps, at (1165.92, 363.78) and
(1165.92, 1972.26), each over the 1,603.52 um run of the inner ring. With
``-spacings 5.0`` the outer ring moved out by 1 um; the inner ring, the
stripes and the pad connections kept their places. The ring shapes of the
final database (um)::

    TopMetal2 VDD  349.16  350.78 1982.68  360.78    south, outer
    TopMetal2 VSS  364.16  365.78 1967.68  375.78    south, inner: 5.00 um above
    TopMetal2 VSS  364.16 1960.26 1967.68 1970.26    north, inner
    TopMetal2 VDD  349.16 1975.26 1982.68 1985.26    north, outer: 5.00 um above
    TopMetal1 VDD  349.16  350.78  359.16 1985.26    west, outer
    TopMetal1 VSS  364.16  365.78  374.16 1970.26    west, inner: 5.00 um east

The kit's deck, run with its ``run_drc.py`` on the topmetal2 table in deep and
in flat mode, gave no marker on two 10 um lines 4 um apart over 200 um, nor on
the TopMetal2 shapes of the grid stage with the rings 4 um apart. The
sign-off's drc check runs the kit's deck with the recommended rules on (its
command lines pass ``no_recommended=false``) and passed release 1.3. ``flow/recommended.drc``
checks the rule without shielding: on the grid stage with the rings 4 um
apart, streamed with the pads and macros, it gave the two markers above, and
none on the grid with 5 um, on the routed layout, on the final GDS with seal
ring and fill and on the ECO copy's GDS.

Antenna
-------

In the first build with the new rings ``tests/antenna/run.sh`` found one gate
over its cumulative ratio, in the chip and in the ECO copy alike: the input of
``eco_macro_buf_2105650``, the ECO stage's ``sg13g2_buf_4`` in front of
``u_core.u_sram_2_1.u_macro/A_DIN[14]``, at (1692.7 to 1693.3, 1603.6 to
1605.9), with 3 markers on each of Metal4, Metal5, TopMetal1 and TopMetal2::

    [#m3_ratio] 179.157  [#m4_ratio] 16.743  [#sum_m1_m4] 200.152  [#has_diode] 0

The ECO stage now puts a diode beside it (``flow/antenna_pins.txt``; "4 listed
gates get a diode" in its log). On the rebuilt chip ``tests/antenna/run.sh``
passed, beside the release run and in it, on the chip and on the ECO copy.

Verdicts
--------

Both sign-offs ended SIGNOFF PASS with ``--release``, and every own script of
both branches passed; make printed "every step of signoff-chip ran and passed"
and "every step of signoff-eco ran and passed". The clone lay outside the
folder that holds the locked specification files, so both lock checks were not
applicable. ``signoff run ... --only lock`` of both configurations in the
working checkout at the same commit, beside those files, passed (2 of 2 and 1
of 1 items). The chip's sign-off, its lines alone and its notes left out::

    == signoff run signoff/clary_bdm.toml --out build/signoff/whole --release
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      9 of 9 items passed, 0 s
    ...
    PASS  slack        84 of 84 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 479 s
    PASS  drc          4 of 4 items passed, 1199 s
    PASS  lvs          25 of 25 items passed, 1547 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_burst_interval_cycles=6656 bench_latency_cycles=4261 synth_cells=42561 die_area_um2=5.4522e+06 core_area_um2=2.4712e+06 cell_area_um2=6.558e+05 wire_length_um=2.4089e+06 power_mw=51.779 period_ns=10 setup_slack_ns=0.5389 hold_slack_ns=0.046564 timed_endpoints=43893 exceptions=31 excepted_endpoints=9366 max_delays_ns=10
    SIGNOFF PASS clary_bdm: 30 passed; not applicable: lock, frozen, levels, faults

    == signoff run signoff/clary_bdm_eco.toml -D base=build/final/clary_bdm.odb -D eco=build/eco_example --out build/signoff/eco --release
    ...
    PASS  frozen       14 of 14 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 395 s
    PASS  drc          4 of 4 items passed, 1349 s
    PASS  lvs          25 of 25 items passed, 1691 s
    PASS  faults       1 of 1 items passed, 170 s
    SIGNOFF PASS clary_bdm_eco: 31 passed; not applicable: lock, rebuilt, levels

The drc checks hold four items, one more than in release 1.3: ``own/recommended``,
the run of ``flow/recommended.drc`` (``build/signoff/whole/drc/own0.lyrdb`` and
``build/signoff/eco/drc/own0.lyrdb``, no marker). The printed lines are taken
from the two branches' interleaved output and checked against each
``report.json``.
Both noted that the kit's extra rules were not run at a release of over 10,000
cells and did not count 879 markers where a bond pad meets its I/O cell
(Pad.fR). The mutants check named the two survivors of the main bench that
doc/verification.rst lists.

Own scripts
-----------

===================================================  ===========================================================
Script                                               Result
===================================================  ===========================================================
``tests/scan/run.sh``, chip and ECO copy             SCAN PASS, 16 chains of 192 and 193 flops
``tests/xcheck/run.sh``                              XCHECK PASS, no unknown output
``tests/mbist/run.sh``                               MBIST PASS, 9 Marches, 8 with a fault
``flow/check_layers.py``, chip and ECO copy          LAYERS PASS
``tests/power/run.sh``                               POWER PASS: idle 5.2% and one in four 30.3% of full load
``tests/antenna/run.sh``, chip and ECO copy          ANTENNA PASS, no gate over its ratio
``make check-boundary``                              BOUNDARY PASS
``eco/bench.sh`` boundary-scan runs, final netlist   ECO BENCH PASS with the Liberty models
``make eco-example-bench``                           ECO BENCH PASS with the kit's and the Liberty models
``tests/tester/run.sh``                              TESTER PASS
``tests/sdf/run.sh``                                 every file passed at the slow and the fast corner
``make macro-pins``                                  passed
``tests/fill/run.sh``, chip and ECO copy             FILL TIMING PASS, setup +0.243 ns, hold +0.054 ns
``tests/chip/run.sh``                                insertion 3.183 ns (slow corner) and 3.324 ns (fill), limit
                                                     3.5 ns; utilization 52.3%; 99.2% of CLK flops gated; pinout
``flow/power_note.py``                               wrote doc/power.rst and its map at full load
``flow/exception_table.py``                          PASS, 31 exceptions, 9,366 excepted endpoints
===================================================  ===========================================================

Figures
-------

============================  ===================  ========================
Figure                        release_1_3          release_1_4
============================  ===================  ========================
Setup slack, sign-off         +0.664 ns            +0.539 ns
Hold slack, sign-off          +0.033 ns            +0.047 ns
Setup and hold with fill      +0.367, +0.054 ns    +0.243, +0.054 ns
Clock insertion, slow         3.169 ns, 3.310 ns   3.183 ns, 3.324 ns (fill)
Standard cells, size check    42,561               42,561
Cell area                     655,846 um2          655,802 um2
Wire length                   2,409,010 um         2,408,900 um
Power, sign-off workload      51.78 mW             51.78 mW
Idle, one in four             5.3%, 30.3%          5.2%, 30.3%
IR drop at full load, VDD     0.285%               0.286%
Routed utilization            52.3%                52.3%
============================  ===================  ========================

The ECO stage's repair report (``build/reports/eco_repair.txt``) read slow
setup -0.100 ns and fast hold +0.035 ns before the repair and +0.820 and
+0.050 ns after it, on its own extractions. The sign-off's hold slack of
+0.047 ns stays below the repair's target of 0.050 ns.

The worst paths, from ``flow/worst_paths.py --signoff build/signoff/whole
--def build/final/clary_bdm.def``::

    mode  check corner               slack  start                                        at          end                                                      at
    func  setup slow_1p08V_125C     0.5389  u_core.g_lane[1].u_lane.read_buffer_reg      920,752     u_core.g_lane[1].u_lane.product_qc[16]_reg               930,873
    func  hold  fast_1p32V_m40C     0.0466  u_core.u_writer.mem_wr_bank[1]_reg           572,1557    u_core.u_sram_0_0.read_pending_reg                       589,1557
    shift setup slow_1p08V_125C     0.7996  spi_mosi                                     port        u_boundary.u_spi_mosi.serial_out_reg                     599,1939
    shift hold  fast_1p32V_m40C     0.0466  u_core.u_writer.mem_wr_bank[1]_reg           572,1557    u_core.u_sram_0_0.read_pending_reg                       589,1557
    bist  setup slow_1p08V_125C     0.5389  u_core.g_lane[1].u_lane.read_buffer_reg      920,752     u_core.g_lane[1].u_lane.product_qc[16]_reg               930,873
    bist  hold  fast_1p32V_m40C     0.0466  u_core.u_writer.mem_wr_bank[1]_reg           572,1557    u_core.u_sram_0_0.read_pending_reg                       589,1557
    extest setup slow_1p08V_125C     0.5389  u_core.g_lane[1].u_lane.read_buffer_reg      920,752     u_core.g_lane[1].u_lane.product_qc[16]_reg               930,873
    extest hold  fast_1p32V_m40C     0.0466  u_core.u_writer.mem_wr_bank[1]_reg           572,1557    u_core.u_sram_0_0.read_pending_reg                       589,1557

The worst setup path now runs inside lane 1, from its read-buffer select to a
register of its products, 121 um apart; in release 1.3 it ran inside the
estimator. The worst hold path is the scan hop from the writer into the
wrapper of SRAM 0_0, as in release 1.3. With the fill as grounded metal the
worst setup endpoint is ``u_core.g_lane[1].u_lane.product_qc[16]_reg/D``
(+0.243 ns).

Stage times
-----------

On eight threads, first build: 35 s for synthesis, 19 s for the floorplan,
scan and grid, 224 s for placement, 211 s for the tree, 57 s for global
routing, 804 s for detailed routing, 806 s for the fill of the routed layout,
570 s for the ECO stage, 839 s for the finish stage, 117 s for the views and
their check and 997 s for the ECO copy. The rebuild from the ECO stage: 757 s
for the ECO stage, 1,104 s for the finish stage, 137 s for the views and their
check and 1,140 s for the ECO copy, with the first sign-off attempt running
beside it at a lower priority.

Build products
--------------

SHA-256 checksums from ``build/views/clary_bdm.sha256`` of the run:

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
clary_bdm.gds                          2efd7d168acbf55d0ac60e50df73dd369cb1a4c799cbb104eef0b7f38dabfd0a
clary_bdm.v                            18be5a9ba97ddcea56279d87d6146d5daa9da6a2088ff3822c9863f1d8943dd7
clary_bdm_pg.v                         fd15bb493d33a9256a477c4a26dab272145f18ea3bb3ee68de76f9745646466d
clary_bdm_slow_1p08V_125C.spef         680786fec7910fc2a754c56327609278969b53779c86ab60e17132afb75c2398
clary_bdm_typ_1p20V_25C.spef           536003a61969f50d5ef0433209e9d82d2ecb70714d18c43cb7520374c2adf24a
clary_bdm_fast_1p32V_m40C.spef         393f9fcc369b2d8dbf4c341c66e839be7cd80be32eac68fc8fff7b6599cd41bc
=====================================  ================================================================

``make port-timing``, ``make pinout`` and ``make check-model`` ran on the same
build: doc/port_timing.rst was written again (setup time of the sample inputs
2.80 ns at the slow corner, 3.06 ns in release 1.3), doc/pinout.rst came out
unchanged, and every group of the timing models lay within its margin of
doc/integration.rst.

The layout picture is of the final database of this run:

.. image:: images/release_1_4.png
   :width: 560

Not run or not checked
----------------------

* The flow and the sign-off ran in two checkouts: the flow in the working
  checkout from an empty build folder, the sign-off in a fresh clone on a copy
  of that folder, at a commit that differs from the rebuild's (d6797df) in the
  committed views and recorded figures alone. The clone lay outside the folder
  of the locked specification files, so its lock checks were run on their own.
* The first build with the new rings was not compared stage by stage with
  release 1.3's, whose build folder was not kept, so the stage at which the two
  layouts part was not found.
* The metal fill is not seen by the sign-off. The fill timing check stands in,
  with the fill as grounded metal.
* The power note's full-load IR figures scale the sign-off's drop by the ratio
  of core power, which assumes the same spread of current over the die.
* The sign-off's hold slack (+0.047 ns) stays below the ECO repair's target of
  0.050 ns, which the repair reached on its own extraction (0.051 ns).
* ``flow/recommended.drc`` checks TM2.bR alone, and the kit's extra rules are
  left out of the sign-off's drc check at a release of over 10,000 cells.
