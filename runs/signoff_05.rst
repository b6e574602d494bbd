Runs signoff_05 and signoff_05b
===============================

These runs sign off the boundary-scan chip of release 1.2 with three RTL
repairs (commit 8235e04). Bench runs at the ports had found that the writer
took a register write one edge early, that a second read with ``in_clk``
stopped returned an old snapshot, and that the BIST hold-off cleared LAST_FREQ
and LAST_LEVEL. Since the RTL changed, the chip was laid out again from
synthesis rather than by an ECO on the release database.

The flow ran with ``make views THREADS=8`` in a build folder that started
empty, at commit 8235e04 up to the views, and again from the ECO stage after
the antenna fix below. Run signoff_05 was then one ``make signoff
SIGNOFF_ARGS=--release THREADS=8 RUN_NAME=signoff_05`` from a fresh clone of
commit 68c0a85fdca2e98847d792d7f7c26cfcd8354f3f beside the locked
specification files, in a copy of that build folder, whose stage hashes
matched, so make rebuilt no stage of the flow. It started at 11:45 and ended
at 13:27, 102 minutes, with exit status 2, since both sign-offs failed. Run signoff_05b was the chip's whole
sign-off alone, ``signoff run signoff/clary_bdm.toml --release``, from a fresh
clone of commit 1332530, which adds the Liberty views of that build, on the
same build folder. The tools were signoff 1.6d, OpenROAD 26Q2 with OpenSTA
3.1.0, Yosys 0.69+post, KLayout 0.30.8, Icarus Verilog 13.0, Verilator 5.046
and Python 3.11.7, on 15 cores and 47 GB under Debian 13.6.

Verdicts
--------

In signoff_05 the chip's sign-off ended SIGNOFF FAIL on the rebuilt check
alone, and the ECO copy's SIGNOFF FAIL on one gate-level run:

::

    == signoff run signoff/clary_bdm.toml --out build/signoff/whole --release
    FAIL  rebuilt      6 of 9 items passed, 0 s
            fail views/clary_bdm_fast_1p32V_m40C.lib: 61 entries differ from build/views/clary_bdm_fast_1p32V_m40C.lib: ...
            fail views/clary_bdm_slow_1p08V_125C.lib: 60 entries differ from build/views/clary_bdm_slow_1p08V_125C.lib: ...
            fail views/clary_bdm_typ_1p20V_25C.lib: 55 entries differ from build/views/clary_bdm_typ_1p20V_25C.lib: ...
    SIGNOFF FAIL clary_bdm (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults

    == signoff run signoff/clary_bdm_eco.toml -D base=build/final/clary_bdm.odb -D eco=build/eco_example --out build/signoff/eco --release
    FAIL  gatesim      23 of 24 items passed, 521 s
            fail final/test=modes: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 567290.0 ns cycle 50912: out_soft 0080 after 1937 scan shifts of zeros; ...
    SIGNOFF FAIL clary_bdm_eco (not signed off): 31 passed; failed: gatesim; not applicable: rebuilt, levels

The committed Liberty views were those of the build before the ECO stage ran
again for the antenna diodes, and were never copied from the later build;
commit 1332530 adds them and changes nothing else that the sign-off reads.
signoff_05b then printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  bench        17 of 17 items passed, 290 s
    PASS  grid         11 of 11 items passed, 319 s
    PASS  macros       7 of 7 items passed, 348 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   37 of 37 items passed, 365 s
    PASS  slack        84 of 84 items passed, 402 s
    PASS  crossings    21 of 21 items passed, 405 s
    PASS  corners      18 of 18 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 417 s
    PASS  constrained  33 of 33 items passed, 535 s
    PASS  clocks       38 of 38 items passed, 537 s
    PASS  exceptions   3 of 3 items passed, 539 s
    PASS  sdc          44 of 44 items passed, 540 s
    PASS  routing      5 of 5 items passed, 641 s
    PASS  gatesim      24 of 24 items passed, 689 s
    PASS  power        4 of 4 items passed, 893 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  ir           2 of 2 items passed, 1032 s
    PASS  rtl          7 of 7 items passed, 1336 s
    PASS  lvs          25 of 25 items passed, 1737 s
    PASS  drc          3 of 3 items passed, 1964 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clary_bdm: 31 passed; not applicable: frozen, levels, faults

The ECO copy's ``test=modes`` on its final netlist shifts zeros through every
scan chain and found ``out_soft[7]`` at 1. ``tests/scan/run.sh`` had traced
chain 7 of the ECO copy as inverted, and that of the chip as not. On this
layout the scan hop from ``irq_enable[0]_reg`` to the next flop's SCD runs
through a hold delay cell (``hold4872``), which the example's edit
(``eco/example_reset_value.tcl``) left on the inverted functional net, since
it moved only SCD pins and scan multiplexer inputs to the flop's own output.
The edit now moves such a buffer or delay cell with the scan load (commit
6c553b7). The ECO copy rebuilt with the corrected edit in the working build traced no
chain inverted (``tests/scan/run.sh``, SCAN PASS), and its gate-level runs
passed (``signoff run signoff/clary_bdm_eco.toml --only gatesim``, 24 of 24,
``test=modes`` among them).

Own scripts
-----------

Every own script of the chip's branch passed in signoff_05, and every one of
the ECO copy's apart from its sign-off:

===================================================  ===========================================================
Script                                               Result
===================================================  ===========================================================
``tests/scan/run.sh``, chip and ECO copy             SCAN PASS, 16 chains of 192 and 193 flops, 3,083 scan flops
``tests/xcheck/run.sh``                              XCHECK PASS, no unknown output
``tests/mbist/run.sh``                               MBIST PASS, 9 Marches, 8 with a fault
``flow/check_layers.py``, chip and ECO copy          LAYERS PASS
``tests/power/run.sh``                               POWER PASS, SRAM IDLE PASS
``tests/antenna/run.sh``, chip and ECO copy          ANTENNA PASS, no gate over its ratio
``make check-boundary``                              BOUNDARY PASS
``eco/bench.sh`` boundary-scan runs, final netlist   ECO BENCH PASS with the Liberty models
``make eco-example-bench``                           ECO BENCH PASS with the kit's and the Liberty models
``tests/tester/run.sh``                              TESTER PASS
``tests/sdf/run.sh``                                 every file passed at the slow and the fast corner
``make macro-pins``                                  passed
``tests/fill/run.sh``, chip                          FILL TIMING PASS, setup +0.367 ns, hold +0.054 ns
``tests/fill/run.sh``, ECO copy                      FILL TIMING PASS
``tests/chip/run.sh``                                insertion, utilization, clock gates and pinout passed
``flow/power_note.py``                               wrote the power note and the map at full load
``flow/exception_table.py``                          PASS
===================================================  ===========================================================


First build and fixes
---------------------

Antenna. On the first build, ``tests/antenna/run.sh`` found four markers, the
two gates of the A2 input of ``u_core.g_lane[0].u_lane.u_pilot._99_`` at
(719.0, 1404) and of ``u_core.g_lane[1].u_lane.u_pilot._99_`` at (718.5, 928),
both on the seed bit ``u_core.g_lane[0].u_lane.seed[11]``, which both lanes
share. The deck read a cumulative ratio of 200.28 to Metal4 and above,
against 200, with 197.69 on Metal4 and 1.38 on Metal1, and no diode::

    Ant.b_Metal4             4
    Ant.b_Metal5             4
    Ant.b_TopMetal1          4
    Ant.b_TopMetal2          4
    ANTENNA FAIL: 16 markers

OpenROAD's checker reads the platform's cumulative figures without the Metal1
share, so the ECO stage's antenna repair does not see such a gate. Both pins
were added to ``flow/antenna_pins.txt``, whose gates get a diode in the ECO
stage, and the ECO stage, the finish stage and the views were built again. The
strict deck then passed with no gate over its ratio, before the run and in it.

Model margins. ``make check-model`` on the first build's views read 0.519 ns
of optimism at the setup of ``tms`` and 0.301 ns at its hold at the slow
corner, against margins of 0.50 and 0.30 ns. Both margins were raised to the
next 0.05 ns step (doc/integration.rst, section Timing models), and the check
passed on the views of the final build.

Mutants. The draw on the repaired RTL (``make test`` on 8063b39's bench
before its last checks) left four mutants alive in the main bench: the SPI's
read request condition without its 8th-edge term, the hold-off clear of
LAST_FREQ and LAST_LEVEL (now an equivalent branch), the SPI's held write
data loaded at every SCK edge, and ``out_valid`` not cleared by the hold-off.
The interface's rules for ``in_clk`` stopped and its count of four CLK edges
from BIST selection to the fall of ``out_valid`` make all four visible at the
ports, and the bench now checks them (doc/verification.rst, section Bench
runs). Each of those checks failed on a copy of the RTL with its mutant, at two
and four lanes.

Clock insertion
---------------

``tests/chip/run.sh`` measures the insertion from the CLK pad on each
extraction that it is given, and ``make signoff`` gives it the slow corner's
extraction of the views (resistance times 1.02 and capacitance times 1.12) and
that of the fill timing check, with the metal fill as grounded metal and
capacitance times 1.12:

======================================  ===================  =========
Extraction                              Insertion, ns        Limit, ns
======================================  ===================  =========
Slow corner, views (signoff_05)         2.074 to 3.169       3.5
Fill as grounded metal (signoff_05)     2.189 to 3.310       3.5
Nominal, finish stage (first build)     1.997 to 3.072       none
======================================  ===================  =========

The figures are over 3,092 sinks: 3,083 flops, 8 SRAM clocks and the
``out_clk`` pad.

A run with ``--insertion-max 3.1`` on the first build failed on the slow
corner's extraction (3.165 ns) and passed on the nominal one (3.072 ns).

Before and after
----------------

============================  ===================  ========================
Figure                        release_1_2b         signoff_05, signoff_05b
============================  ===================  ========================
Standard cells, size check    43,460               42,561
Setup slack, sign-off         +0.291 ns            +0.664 ns
Hold slack, sign-off          +0.013 ns            +0.033 ns
Setup and hold with fill      +0.027, +0.012 ns    +0.367, +0.054 ns
Clock insertion, slow         3.06 ns (nominal)    3.169 ns (slow), 3.310 ns (fill)
Flops behind clock gates      3,022 of 3,046       3,059 of 3,083
Routed utilization            52.4%                52.3%
Power, sign-off workload      51.49 mW             51.78 mW
Idle, one in four             5.2%, 30.3%          5.3%, 30.3%
IR drop, worse rail           0.238% (sign-off)    0.249% (sign-off), 0.285% (full load)
Wire length                   2,439,710 um         2,409,010 um
============================  ===================  ========================

Worst paths
-----------

``flow/worst_paths.py --signoff build/signoff/whole2 --def
build/final/clary_bdm.def``::

    mode  check corner               slack  start                                        at          end                                                      at
    func  setup slow_1p08V_125C     0.6636  u_core.u_estimator.mul_rotate_reg            1229,1130   u_core.u_estimator.product1[24]_reg                      1489,1225
    func  hold  fast_1p32V_m40C     0.0334  u_core.u_writer.mem_wr_bank[1]_reg           572,1557    u_core.u_sram_0_0.read_pending_reg                       589,1557
    shift setup slow_1p08V_125C     0.8080  spi_mosi                                     port        u_boundary.u_spi_mosi.serial_out_reg                     599,1939
    shift hold  fast_1p32V_m40C     0.0334  u_core.u_writer.mem_wr_bank[1]_reg           572,1557    u_core.u_sram_0_0.read_pending_reg                       589,1557
    bist  setup slow_1p08V_125C     0.6636  u_core.u_estimator.mul_rotate_reg            1229,1130   u_core.u_estimator.product1[24]_reg                      1489,1225
    bist  hold  fast_1p32V_m40C     0.0334  u_core.u_writer.mem_wr_bank[1]_reg           572,1557    u_core.u_sram_0_0.read_pending_reg                       589,1557
    extest setup slow_1p08V_125C     0.6636  u_core.u_estimator.mul_rotate_reg            1229,1130   u_core.u_estimator.product1[24]_reg                      1489,1225
    extest hold  fast_1p32V_m40C     0.0334  u_core.u_writer.mem_wr_bank[1]_reg           572,1557    u_core.u_sram_0_0.read_pending_reg                       589,1557

The worst setup path runs inside the estimator, from the rotation select
through its fanout buffers into the multiplier. In shift the worst setup path
is ``spi_mosi`` into its boundary cell, timed against SCK. The worst hold path
in every mode is a scan hop (Q to SCD) from the writer into the wrapper of
SRAM 0_0.

Build products
--------------

The GDS, the netlists and the SPEF stay build products of ``make views``. Their
SHA-256 checksums, from ``build/views/clary_bdm.sha256`` of the run:

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
clary_bdm.gds                          ef41a493af4b9a250966c794a500906b479cc1175440159742d22f3c2716243b
clary_bdm.v                            d3c04a2764e73cf5581799a625758bdacb4d767ce3f20fc3db4522cea5fe6e06
clary_bdm_pg.v                         a07dfe86193d6d11fc5248e941d3c5063f51a6e9868d507f881933be2cfeb1cd
clary_bdm_slow_1p08V_125C.spef         93b237394e9b7315b213823b8374b7dee0f0e6952fb8a4a6ed728a78da9b9c34
clary_bdm_typ_1p20V_25C.spef           53f5b1bd0903a83ed593aa65dc3a7291c6fb7283bdd1dc1ae9c41f60e2aa1227
clary_bdm_fast_1p32V_m40C.spef         9409f4da668f2a4ba4a09b76edf3ad5340ac121e721da50d0bdc60154a7e3336
=====================================  ================================================================


Not run or not checked
----------------------

* No release run was made. The flow stages were built from an empty build
  folder, but not in the same run as the sign-off.
* The ECO copy's whole sign-off and own scripts were not run with the
  corrected edit. Its scan trace and gate-level runs passed, and the row
  ``clary_bdm_eco:gatesim:final/test=modes`` stays in signoff/pending until a
  whole run passes.
* The metal fill is not seen by the sign-off. The fill timing check stands in.
* The power note's full-load IR figures scale the sign-off's drop by the ratio
  of core power, which assumes the same spread of current over the die.
