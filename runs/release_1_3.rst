Release 1.3
===========

Release 1.3 of Clary-BDM is the boundary-scan chip of release 1.2 with the
three RTL repairs of commit 8235e04 (README, section RTL freeze), laid out
again from synthesis, at commit
00089323b781e3db410ef361bc0dd43cd56815b2. It is the layout of runs signoff_05 and signoff_05b
(runs/signoff_05.rst) with the corrected scan edit of the metal-only ECO
example (commit 6c553b7).

Its release run, release_1_3, had two parts in one fresh clone of the
repository beside the locked specification files, with a build folder that
started empty, on eight threads:

1. ``make views eco-example THREADS=8`` started at commit 4eb9236 at 14:23 and
   ended at 16:31 with exit status 0 (128 minutes). It built the chip from RTL
   to GDS with seal ring and fill, wrote the hand-off views and built the ECO
   example on a copy of the finished chip. During its tree stage the clone was
   moved to commit 0008932, which changes only ``runs/signoff.csv`` (the ECO
   copy's two recorded figures below) and ``signoff/pending`` (emptied); no
   source, constraint or flow file differs between the two commits.
2. ``make signoff SIGNOFF_ARGS=--release THREADS=8 RUN_NAME=release_1_3`` at
   commit 0008932 started at 16:32 and ended at 18:05 with exit status 0 (93 minutes). Its
   stage hashes matched, so make rebuilt no stage, and it ran the project's own
   scripts and the whole sign-off on the chip and on the ECO copy, side by
   side.

The tools were signoff 1.6d, OpenROAD 26Q2 with OpenSTA 3.1.0, Yosys
0.69+post, KLayout 0.30.8, Icarus Verilog 13.0, Verilator 5.046 and Python
3.11.7, on 15 cores and 47 GB under Debian 13.6.

Before it, the ECO copy's recorded figures were taken again (``signoff run
signoff/clary_bdm_eco.toml ... --only
bench,size,placement,routing,power,ir,slack,constrained,exceptions --record``)
from the ECO copy that the corrected edit had built in the working build:
hold slack 0.033376 to 0.0333 ns and wire length 2,409,500 to 2,409,490 um, the
other 13 figures unchanged.

Verdicts
--------

Both sign-offs ended SIGNOFF PASS with ``--release``, and every own script of
both branches passed; make printed "every step of signoff-chip ran and passed"
and "every step of signoff-eco ran and passed". The two branches print their
lines interleaved; each sign-off's lines are given here alone, shortened where
marked::

    == signoff run signoff/clary_bdm.toml --out build/signoff/whole --release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    ...
    PASS  slack        84 of 84 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  routing      5 of 5 items passed, 635 s
    PASS  power        4 of 4 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 706 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  rtl          7 of 7 items passed, 1166 s
    PASS  lvs          25 of 25 items passed, 1603 s
    PASS  drc          3 of 3 items passed, 1699 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_burst_interval_cycles=6656 bench_latency_cycles=4261 synth_cells=42561 die_area_um2=5.4522e+06 core_area_um2=2.4712e+06 cell_area_um2=6.5585e+05 wire_length_um=2.409e+06 power_mw=51.78 period_ns=10 setup_slack_ns=0.66357 hold_slack_ns=0.03341 timed_endpoints=43889 exceptions=31 excepted_endpoints=9358 max_delays_ns=10
    SIGNOFF PASS clary_bdm: 31 passed; not applicable: frozen, levels, faults

    == signoff run signoff/clary_bdm_eco.toml -D base=build/final/clary_bdm.odb -D eco=build/eco_example --out build/signoff/eco --release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    ...
    PASS  slack        84 of 84 items passed, 172 s
    PASS  frozen       14 of 14 items passed, 320 s
    PASS  coverage     3 of 3 items passed, 327 s
    PASS  gatesim      24 of 24 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 425 s
    PASS  power        4 of 4 items passed, 569 s
    PASS  routing      5 of 5 items passed, 636 s
    PASS  ir           2 of 2 items passed, 695 s
    PASS  rtl          7 of 7 items passed, 1060 s
    PASS  lvs          25 of 25 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1714 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 243 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_burst_interval_cycles=6656 bench_latency_cycles=4261 synth_cells=42546 die_area_um2=5.4522e+06 core_area_um2=2.4712e+06 cell_area_um2=6.5585e+05 wire_length_um=2.4095e+06 power_mw=51.78 period_ns=10 setup_slack_ns=0.66357 hold_slack_ns=0.0333 timed_endpoints=43889 exceptions=31 excepted_endpoints=9358 max_delays_ns=10
    SIGNOFF PASS clary_bdm_eco: 32 passed; not applicable: rebuilt, levels

The ECO copy's gate-level ``test=modes``, which failed in signoff_05 on a scan
chain inverted by the example's edit, passed with the other 23 runs. Both
antenna checks noted that the inputs of the output pads and of the bond pads
were not checked, for want of ANTENNAGATEAREA in the kit's LEF;
``tests/antenna/run.sh`` reads the GDS with the kit's deck read strictly and
passed on both. The mutants check named the two survivors of the main bench
that doc/verification.rst lists (29 of 30 and 19 of 20 caught); coverage was
99.5% of lines and 99.0% of branches.

Own scripts
-----------

===================================================  ===========================================================
Script                                               Result
===================================================  ===========================================================
``tests/scan/run.sh``, chip and ECO copy             SCAN PASS, 16 chains of 192 and 193 flops
``tests/xcheck/run.sh``                              XCHECK PASS, no unknown output
``tests/mbist/run.sh``                               MBIST PASS, 9 Marches, 8 with a fault
``flow/check_layers.py``, chip and ECO copy          LAYERS PASS
``tests/power/run.sh``                               POWER PASS: idle 5.3% and one in four 30.3% of full load
``tests/antenna/run.sh``, chip and ECO copy          ANTENNA PASS, no gate over its ratio
``make check-boundary``                              BOUNDARY PASS
``eco/bench.sh`` boundary-scan runs, final netlist   ECO BENCH PASS with the Liberty models
``make eco-example-bench``                           ECO BENCH PASS with the kit's and the Liberty models
``tests/tester/run.sh``                              TESTER PASS
``tests/sdf/run.sh``                                 every file passed at the slow and the fast corner
``make macro-pins``                                  passed
``tests/fill/run.sh``, chip                          FILL TIMING PASS, setup +0.367 ns, hold +0.054 ns
``tests/fill/run.sh``, ECO copy                      FILL TIMING PASS, setup +0.367 ns, hold +0.054 ns
``tests/chip/run.sh``                                insertion 3.169 ns (slow corner) and 3.310 ns (fill), limit
                                                     3.5 ns; utilization 52.3%; 99.2% of CLK flops gated; pinout
``flow/power_note.py``                               wrote doc/power.rst and its map at full load
``flow/exception_table.py``                          PASS, 31 exceptions, 9,358 excepted endpoints
===================================================  ===========================================================

Figures
-------

Every figure of the chip's sign-off and own scripts equals that of signoff_05
and signoff_05b: setup +0.664 ns and hold +0.033 ns at sign-off, +0.367 and
+0.054 ns with the fill, 42,561 cells, 51.78 mW, insertion 3.169 ns on the slow
corner's extraction and 3.310 ns with the fill, and the IR drop of the power
note (0.249% at the sign-off's power, 0.285% at full load, VDD). The worst
paths are those of runs/signoff_05.rst, section Worst paths.

Reproduction
------------

The build from the empty folder gave the same products as the working build
of signoff_05, byte for byte: the committed Liberty, LEF, SDC and BSDL views
are equal to those built (the rebuilt check, and ``cmp`` on each file), and
the SHA-256 checksums of the GDS, the timing and physical netlists and the
SPEF of each corner in ``build/views/clary_bdm.sha256`` are those that
runs/signoff_05.rst lists. The ECO copy's GDS, netlist and DEF are equal to
those of the working build's copy, and its SPEF differs in its date line
alone. The layout picture of signoff_05 (runs/images/signoff_05.png) is
therefore also the picture of this release.

A second run, signoff_06w, was ``make signoff SIGNOFF_ARGS=--release THREADS=4
RUN_NAME=signoff_06w`` from another fresh clone of 0008932 in a copy of the
working build (stage hashes matched; make rebuilt no stage), started at 14:35
at a lower priority beside the release run's flow and ended at 16:02 with exit
status 0: both sign-offs SIGNOFF PASS, every own script passed, with the same
figures as below.

Stage times
-----------

On eight threads: 44 s for synthesis, 22 s for the floorplan, scan and grid,
409 s for placement, 274 s for the tree, 75 s for global routing, 1,231 s for
detailed routing, 1,425 s for the fill of the routed layout, 929 s for the ECO
stage, 1,512 s for the finish stage and 169 s for the views and their check,
then 1,752 s for the ECO copy and 93 minutes for the two branches
of own scripts and sign-off.

Build products
--------------

SHA-256 checksums from ``build/views/clary_bdm.sha256`` of the run, equal to
those of runs/signoff_05.rst:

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

* The release run was two make commands in one clone, not one: the flow at
  4eb9236 and the sign-off at 0008932, which differ in records alone.
* The metal fill is not seen by the sign-off. The fill timing check stands in,
  with the fill as grounded metal.
* The power note's full-load IR figures scale the sign-off's drop by the ratio
  of core power, which assumes the same spread of current over the die.
* The sign-off's hold slack (+0.033 ns) stays below the ECO repair's target of
  0.050 ns; no repair was made, since the layout was not to change.
