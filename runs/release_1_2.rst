Release 1.2
===========

Release 1.2 of Clary-BDM is the boundary-scan chip of commit
ab9fd6c5721f718f6d882b5f4fffda0acedf0c33. Its release run, release_1_2b, was
one ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a fresh clone of
that commit, beside the locked specification files, with an empty build
folder. It built the chip from RTL to GDS with seal ring and fill, wrote the
hand-off views, built the metal-only ECO example on a copy of the finished
chip, and ran the project's own scripts and the whole sign-off on the chip and
on the copy, side by side. The run started at 22:00 and ended at 00:24, 144
minutes in all, with exit status 0. The tools were signoff 1.6d, OpenROAD 26Q2
with OpenSTA 3.1.0, Yosys 0.69+post, KLayout 0.30.8, Icarus Verilog 13.0,
Verilator 5.046 and Python 3.11.7 (the BSDL parser's environment on Python
3.13.5), on 15 cores and 47 GB under Debian 13.6. The two branches print their
lines interleaved, and they are given here one after the other, shortened
where marked.

An earlier release run, release_1_2 of commit ff8a5eb, failed the chip's
rebuilt check (section First release run). Commit ab9fd6c adds to ff8a5eb the
Liberty views of that run's build and records; no source, constraint or flow
file differs.

Both sign-offs ended SIGNOFF PASS with ``--release``, and every own script of
both branches passed. The chip's sign-off printed these lines among the ECO
copy's, shown here alone in the order in which the checks ended::

    == signoff run signoff/clary_bdm.toml --out build/signoff/whole --release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    ...
    PASS  slack        84 of 84 items passed, 137 s
    PASS  gatesim      24 of 24 items passed, 308 s
    PASS  routing      5 of 5 items passed, 378 s
    PASS  power        4 of 4 items passed, 418 s
    PASS  mutants      2 of 2 items passed, 472 s
    PASS  ir           2 of 2 items passed, 501 s
    PASS  rtl          7 of 7 items passed, 634 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  lvs          25 of 25 items passed, 1149 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_burst_interval_cycles=6656 bench_latency_cycles=4261 synth_cells=43460 die_area_um2=5.4522e+06 core_area_um2=2.4734e+06 cell_area_um2=6.5794e+05 wire_length_um=2.4397e+06 power_mw=51.486 period_ns=10 setup_slack_ns=0.29142 hold_slack_ns=0.012894 timed_endpoints=43357 exceptions=31 excepted_endpoints=9190 max_delays_ns=10
    SIGNOFF PASS clary_bdm: 31 passed; not applicable: frozen, levels, faults

The rebuilt check found the three Liberty views, the LEF, the four SDC views
and the BSDL description equal to the fresh build's. The mutants check listed
six survivors of the main bench, 27 of 30 and 17 of 20 caught, the same as in
release_1_2 (doc/verification.rst, section Coverage and mutants).

Stage times on eight threads were 40 s for synthesis, 21 s for the floorplan,
scan and grid, 246 s for placement, 198 s for the tree, 59 s for global
routing, 707 s for detailed routing, 807 s for the fill of the routed layout,
730 s for the ECO stage, 776 s for the finish stage and 102 s for the views and
their check, then 937 s for the ECO copy and about 66 minutes for the two
branches of own scripts and sign-off. With ``--release`` the sign-off's DRC
leaves out the kit's extra rules on a chip of over 10,000 cells. Every
database up to detailed routing, the final DEF, the GDS and every build
product are byte-equal to those of release_1_2. The databases of the ECO
stage and after differ in their bytes, but not in the DEF written from them.

Own scripts
-----------

Both branches ran every step. The chip's own scripts printed::

    SCAN PASS lengths 190 190 191 190 190 191 190 191 190 190 191 190 190 191 190 191
    XCHECK PASS: 4075 samples over 4095.0 ns, no unknown output
    MBIST PASS: 9 Marches, 8 with a fault, 98097 cycles
    PASS clock insertion: 1.988 to 3.063 ns over 3055 sinks, limit 3.50 ns (slow corner, late derate, rising edge)
    PASS utilization: 52.4%, +0.4 points from 52.0%, band 2 points (96.8% with decap and fill)
    PASS clock gates: 3022 of 3046 clk flops behind a gate (99.2%), limit 90.0%
    PASS pinout: doc/pinout.rst is the table of the database
    LAYERS PASS
    SRAM IDLE PASS
    POWER PASS
    ANTENNA PASS: no gate over its ratio
    BOUNDARY PASS
    pass bscan: test bscan done at cycle 46255, 1 bursts out, 0 errors, 17 s
    pass sample_burst: test sample_burst done at cycle 18843, 2 bursts out, 0 errors, 10 s
    pass bscan_modes: test bscan_modes done at cycle 53951, 2 bursts out, 0 errors, 25 s
    TESTER PASS: vectors written to build/tester and passed on build/tester/sim/clary_bdm.v
    slow tap_boundary: VECTORS PASS: 4604 lines, 91460 compares (vvp exit 0 after 40 s)
    fast tap_boundary: VECTORS PASS: 4604 lines, 91460 compares (vvp exit 0 after 36 s)
    ...
    worst with fill  setup 0.0272 ns (func, u_core.g_lane[0].u_lane.product_qs[16]_reg/D), hold 0.0120 ns (func, u_core.u_writer.level_store[3]_reg/SCD)
    FILL TIMING PASS
    VDD worst drop 3.57 mV (0.297% of 1.20 V) over 174440 pins
    exception_table: 31 exceptions, 9190 excepted endpoints (func 738, shift 6786, bist 738, extest 928), table in build/reports/exceptions.txt
    exception_table: PASS

``make check-boundary`` read ``views/clary_bdm.bsdl`` with the BSDL parser
and found the 43 cells in the table's order, each at its own pad, in the
synthesized and in the final netlist. The boundary-scan runs passed on the
final netlist with Liberty models. ``make tester`` wrote the tester files
from the finished database and played them without delays, and ``make
sdf-sim`` played all five files and the scan and MBIST benches with the SDF
of the slow and of the fast corner: ``tap_idcode.vec`` (179 compares),
``tap_boundary.vec`` (91,460), ``tap_mbist.vec`` (1,337), ``scan_flush.vec``
(3,220) and ``scan_capture.vec`` (3,002) passed at both corners, as did 16
chains of 190 and 191 flops and 9 Marches. Icarus again matched no SDF path
for ``c2p_en -> pad`` of the ``tdo`` pad, which so runs without delay
(doc/test.rst). ``make macro-pins`` gave positive SRAM pin slacks at every
corner.

The ECO copy's branch printed::

    SCAN PASS lengths 190 190 191 190 190 191 190 191 190 190 191 190 190 191 190 191
    LAYERS PASS
    ANTENNA PASS: no gate over its ratio
    ECO BENCH PASS with the kit models
    ECO BENCH PASS with the liberty models
    == signoff run signoff/clary_bdm_eco.toml -D base=build/final/clary_bdm.odb -D eco=build/eco_example --out build/signoff/eco --release
    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  drc          3 of 3 items passed, 1123 s
    PASS  lvs          25 of 25 items passed, 1326 s
    PASS  faults       1 of 1 items passed, 138 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS clary_bdm_eco: 32 passed; not applicable: rebuilt, levels
    worst with fill  setup 0.0272 ns (func, u_core.g_lane[0].u_lane.product_qs[16]_reg/D), hold 0.0120 ns (func, u_core.u_writer.level_store[3]_reg/SCD)
    FILL TIMING PASS
    every step of signoff-eco ran and passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_2b
     - Source
   * - Setup slack, worst of every mode and corner
     - +0.291 ns (func, bist and extest, slow corner)
     - slack
   * - Hold slack, worst of every mode and corner, against the ECO repair's
       target of 0.050 ns on its own fill-free fast extraction (reached
       0.052 ns there)
     - +0.013 ns (every mode, fast corner)
     - slack, ``reports/eco_repair.txt``
   * - Fill timing, setup and hold with the fill as grounded metal
     - +0.027 ns (func, bist, extest), +0.012 ns (every mode)
     - ``tests/fill/run.sh``
   * - Burst interval and latency
     - 6,656 and 4,261 cycles
     - bench
   * - Synthesized cells
     - 43,460 (43,445 in the ECO copy's synthesis)
     - size
   * - Cell area, utilization
     - 657,945 um2 of standard cells, 52.4% of the core with the macros
     - placement, ``tests/chip``
   * - Core and die
     - 1,572.96 um x 1,572.48 um core, 2,335 um square die (5.45 mm2)
     - placement, goals
   * - Clock insertion, SRAM lead
     - 3.063 ns (limit 3.5 ns), 0.658 ns
     - ``tests/chip``, ``reports/final_slow.txt``
   * - Clock slew at the registers, typical corner
     - 140.8 ps (limit 150 ps)
     - clocks
   * - Flops behind clock gates
     - 3,022 of 3,046 CLK flops (99.2%)
     - ``tests/chip``
   * - Power on the sign-off workload
     - 51.49 mW in all
     - power
   * - Standard cells at full load, one in four, idle
     - 24.28 mW, 30.3%, 5.2%
     - ``tests/power``
   * - Static IR drop at full load
     - 0.238% (sign-off), 0.297% on the worse rail (``flow/ir_map.py``)
     - ir
   * - Excepted endpoints
     - 9,190 of 43,357 timed (func 738, shift 6,786, bist 738, extest 928),
       31 exceptions
     - exceptions, ``flow/exception_table.py``
   * - Wire length, vias
     - 2,439,714 um, 349,248
     - routing
   * - Coverage and mutants, main testbench
     - 99.3% lines, 98.7% branches; 90% and 85% of mutants
     - coverage, mutants
   * - ECO copy
     - SIGNOFF PASS, setup +0.291 ns, hold +0.013 ns, fill timing +0.027 and
       +0.012 ns
     - ECO sign-off

Worst paths
-----------

``flow/worst_paths.py --signoff build/signoff/whole --def
build/final/clary_bdm.def`` gives the worst setup and hold path of each mode
over the three corners, with the places of their start and end cells in um::

    mode   check corner               slack  start                                        at          end                                                      at
    func   setup slow_1p08V_125C     0.2914  u_core.g_lane[0].u_lane.read_buffer_reg      859,1580    u_core.g_lane[0].u_lane.product_qs[16]_reg               1006,1497
    func   hold  fast_1p32V_m40C     0.0129  u_core.u_writer.mem_wr_addr[5]_reg           556,1591    u_core.u_writer.level_store[3]_reg                       557,1648
    shift  setup slow_1p08V_125C     0.9809  spi_mosi                                     port        u_boundary.u_spi_mosi.serial_out_reg                     600,1939
    shift  hold  fast_1p32V_m40C     0.0129  u_core.u_writer.mem_wr_addr[5]_reg           556,1591    u_core.u_writer.level_store[3]_reg                       557,1648
    bist   setup slow_1p08V_125C     0.2914  u_core.g_lane[0].u_lane.read_buffer_reg      859,1580    u_core.g_lane[0].u_lane.product_qs[16]_reg               1006,1497
    bist   hold  fast_1p32V_m40C     0.0129  u_core.u_writer.mem_wr_addr[5]_reg           556,1591    u_core.u_writer.level_store[3]_reg                       557,1648
    extest setup slow_1p08V_125C     0.2914  u_core.g_lane[0].u_lane.read_buffer_reg      859,1580    u_core.g_lane[0].u_lane.product_qs[16]_reg               1006,1497
    extest hold  fast_1p32V_m40C     0.0129  u_core.u_writer.mem_wr_addr[5]_reg           556,1591    u_core.u_writer.level_store[3]_reg                       557,1648

The worst setup path lies in lane 0, north of the die's centre: the lane's
buffer select through the read-data multiplexer into the derotator's
multiplier, with the capture clock 0.4 ns ahead of the launch clock
(runs/bscan_01.rst). With the fill as grounded metal it keeps +0.027 ns. In
shift the worst setup path is ``spi_mosi`` into its boundary cell, timed
against SCK. The worst hold path in every mode is a scan hop (Q to SCD) inside
the writer in the north-west of the core.

Build products
--------------

The GDS, the netlists and the SPEF stay build products of ``make views``. Their
SHA-256 checksums, from ``build/views/clary_bdm.sha256`` of the release run:

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
clary_bdm.gds                          09d0fac3e603d23d564d3049a4fcb31bacfcb10a972282d93a6f4008fe5f833a
clary_bdm.v                            09b267fc8583f08dc07f6aa647703906f070061bafc14dc4e20ec5cb08a7a60c
clary_bdm_pg.v                         6ca30fa97277f8001f09db552c561fc5e3ac934537873e19dd220f7574365fa0
clary_bdm_slow_1p08V_125C.spef         1f113725f3fc632d176ec6f3ad0d7b1e3f73d2684351629962567659b3294444
clary_bdm_typ_1p20V_25C.spef           8ff3dec40907c42bbe6e4f9d297d028b4cb654ed78e1ace4ce125a162d596fcd
clary_bdm_fast_1p32V_m40C.spef         6220b848bbe821a69499e1894beceddab72287105112e5086027df38ff0b801d
=====================================  ================================================================

The checksums equal those of release_1_2, whose record gave them first.

runs/signoff.csv was recorded again from this run's build after the run:
``signoff run signoff/clary_bdm.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
and the same for ``signoff/clary_bdm_eco.toml``, each with its own ``--out``.
Both wrote the file unchanged, byte for byte. The record check of both
sign-offs of the release run passed against it.

First release run
-----------------

Run release_1_2 was the same command on commit
ff8a5eb9d205c81766f8344f85c6bc7554e8e3f5, from 18:59 to 21:27 on the same
machine, 148 minutes, exit status 2. The ECO copy's sign-off ended SIGNOFF
PASS and every own script of both branches passed, with the figures and
checksums above. The chip's sign-off ended SIGNOFF FAIL on the rebuilt check
alone::

    == signoff run signoff/clary_bdm.toml --out build/signoff/whole --release
    PASS  lock         2 of 2 items passed, 0 s
    FAIL  rebuilt      6 of 9 items passed, 0 s
            fail views/clary_bdm_fast_1p32V_m40C.lib: 1 entries differ from build/views/clary_bdm_fast_1p32V_m40C.lib: clary_bdm/area (2246949.750 against 3349481.000)
            fail views/clary_bdm_slow_1p08V_125C.lib: 1 entries differ from build/views/clary_bdm_slow_1p08V_125C.lib: clary_bdm/area (2246949.750 against 3349481.000)
            fail views/clary_bdm_typ_1p20V_25C.lib: 1 entries differ from build/views/clary_bdm_typ_1p20V_25C.lib: clary_bdm/area (2246949.750 against 3349481.000)
    ...
    PASS  slack        84 of 84 items passed, 132 s
    PASS  drc          3 of 3 items passed, 1026 s
    PASS  lvs          25 of 25 items passed, 1190 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL clary_bdm (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults
    failed steps: |signoff run signoff/clary_bdm.toml --out build/signoff/whole --release

The three committed Liberty views differed from those of the fresh build in
one entry, the cell's area, which counts the row fill. They had been committed
from the bscan_01 rebuild, whose ECO stage had lost its row fill in an antenna
pass that was later taken out (runs/bscan_01.rst). Every timing entry agreed,
and the LEF, the four SDC views and the BSDL description equalled the fresh
build's. The views of that build were committed as ab9fd6c, whose run is
release_1_2b above.

Open after the release
----------------------

* The hold slack at sign-off (+0.013 ns) is below the ECO repair's target of
  0.050 ns, which the repair reached on its own extraction (0.052 ns). The
  fill timing leaves +0.027 ns of setup slack.
* No step of the flow guards against a net near the kit's cumulative antenna
  limit; the strict deck in ``make signoff`` is the only check
  (runs/bscan_01.rst).
* Six mutants survive the main bench at a release. Three are caught by the
  extra benches, which a release does not count: the two that hold lane 1's
  clock gate open by the clock gating bench, and the ``in_clk`` observe cell
  capturing inverted by ``test=bscan``. The other three cannot be seen at the
  ports within the specified timing (doc/verification.rst).
* The sign-off does not see the metal fill (runs/fill_02.rst), and the
  boundary-scan runs are an extra bench outside the sign-off's bench and
  gate-level checks (doc/verification.rst).

The layout picture was made from the GDS of release_1_2, which is byte-equal
to this run's.

.. image:: images/release_1_2.png
   :width: 560
