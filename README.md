# Clary-BDM

Clary-BDM is a burst demodulator for satellite IoT hubs. It takes return-link
bursts of 4,096 QPSK symbols from a channelizer, estimates each burst's
frequency, phase and gain from a pseudo-random pilot superimposed about 10 dB
below the data, and delivers 4-bit soft decisions to the hub's decoder. It is a
full chip in IHP SG13G2: a ring of 66 pads, eight 1024x16 SRAMs in two buffers
of four banks, two demodulator lanes, an estimator, an SPI register file and an
IEEE 1149.1 TAP with a 43-cell boundary-scan register, scan and memory BIST,
on one 100 MHz core clock. The chip is implemented flat as the level
`clary_bdm`.

![Routed boundary-scan chip, boundary cells highlighted, runs release_1_2 and release_1_2b (byte-equal GDS)](runs/images/release_1_2.png)

## Release 1.2

Release 1.2 is commit ab9fd6c. `make signoff SIGNOFF_ARGS=--release
THREADS=8` ran from a clean checkout of that commit with an empty build folder
in 144 minutes (run release_1_2b, runs/release_1_2.rst): the chip's sign-off
ended SIGNOFF PASS with 31 checks in all four modes, the ECO copy's SIGNOFF
PASS with 32, and every own script of both branches passed. An earlier release
run of commit ff8a5eb (run release_1_2) failed the chip's rebuilt check alone,
on the area entry of Liberty views committed from a rebuild that had lost its
row fill; ab9fd6c adds the views of that run's build and records, and changes
no source, constraint or flow file. The two runs built byte-equal databases
up to detailed routing, and byte-equal GDS, DEF, netlists, SPEF and views.

Release 1.2 adds to release 1.1:

- An IEEE 1149.1 boundary-scan register of 43 cells between the pads and the
  core (23 observe-only input cells, 20 output cells with a multiplexer at the
  pad), SAMPLE/PRELOAD 0b0100, CLAMP 0b0101 and EXTEST 0b0110, BYPASS for
  every other code including 0b0000, and IDCODE 0x2B0D1001. One table,
  `rtl/boundary_cells.csv`, generates the cells' RTL and the BSDL description
  `views/clary_bdm.bsdl` (`flow/boundary.py`). HIGHZ is not offered, since
  every output pad is two-state.
- A fourth timing mode `extest` with its own SDC, case analysis on the
  multiplexer select in func, shift and bist behind a testbench assertion,
  and the captures from the clocked pads timed against their clock edges.
- The bench runs `bscan`, `sample_burst` and `bscan_modes` and a white-box
  decode bench; `make check-boundary` reads the BSDL with a BSDL parser and
  traces the chain in the synthesized and final netlists; the tester files
  gain a boundary-scan program (doc/test.rst).
- `make tester`, `make sdf-sim`, the BSDL check and the boundary-scan runs on
  the final netlist are steps of `make signoff`.
- Hold is repaired on the fill-free fast extraction, as the sign-off times
  it, and setup on the slow extraction with the fill.

Run bscan_01 (runs/bscan_01.rst) compares the chip with release 1.1 and gives
the six faults that the first whole sign-off of the new chip found, with their
fixes.

The customer receives the views under views/ (abstract LEF, Liberty for the
slow, typical and fast corners, SDC for each of the four modes and the BSDL
description, each compared with a fresh build by the sign-off's rebuilt
check), and the build products whose checksums runs/release_1_2.rst lists:
the GDS with seal ring and fill, the timing and physical netlists and the SPEF
of each corner. The integration notes (doc/integration.rst), the pinout
(doc/pinout.rst), the pad timing (doc/port_timing.rst), the test program
(doc/test.rst), the power note (doc/power.rst) and the ECO procedure
(doc/eco.rst) go with them.

## Targets and results

Every figure is from the release run release_1_2b (commit ab9fd6c), unless
the row names another run. The fill timing is the project's check with the
fill as grounded metal, an upper bound on its load.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst interval | at most 6,656 cycles | 6,656, every burst accepted and bit-exact | bench `test=workload`, release_1_2b |
| Latency, last sample to first soft word | at most 4,298 cycles | 4,261 | bench `test=workload`, release_1_2b |
| Boundary scan | IEEE 1149.1 register, SAMPLE/PRELOAD, EXTEST, CLAMP, BSDL | 43 cells in table order in both netlists; BSDL read by the parser; bench runs and tester program pass, the latter also with slow and fast SDF | `make check-boundary`, `tests/sdf`, release_1_2b |
| Standard cells | about 43,000 (corrected plan), ceiling 64,000 | 43,460 counted by the size check | release_1_2b |
| Setup, every mode and corner | no negative slack, 5% OCV, 0.3 ns uncertainty | +0.291 ns, sign-off; +0.027 ns with fill | release_1_2b |
| Hold, every mode and corner | no negative slack, 50 ps uncertainty | +0.013 ns, sign-off (repair target 0.050 ns); +0.012 ns with fill | release_1_2b |
| Slew, capacitance and fanout | kit limits | met; clock slew 140.8 ps at typical, limit 150 ps | release_1_2b |
| Clock insertion from the CLK pad | at most 3.5 ns | 3.06 ns (slow corner, extracted) | `tests/chip`, release_1_2b |
| TCK tree | as built | 1.79 to 2.96 ns at the slow corner, 125 registers | `make boundary-paths`, bscan_01 |
| Flops behind clock gates | at least 90% | 99.2% of CLK flops (3,022 of 3,046), spares apart | `tests/chip`, release_1_2b |
| Core | square, 52% utilization | 1,572.96 um by 1,572.48 um, 52.4% routed | `tests/chip`, release_1_2b |
| Die area | at most 5.5 mm2 | 5.45 mm2 (2,335 um square) | release_1_2b |
| Power, sign-off workload | measured | 51.49 mW in all | release_1_2b |
| Idle and one-in-four power, standard cells | at most 15% and 40% of full load | 5.2% and 30.3% of 24.28 mW, no SRAM enabled while idle | `tests/power`, release_1_2b |
| Static IR drop | at most 1.6% per rail at full load | 0.238% (sign-off), 0.297% on the worse rail | release_1_2b |
| Antennas | kit rules | met, also by the deck read strictly | release_1_2b |
| DRC, LVS | clean | clean (DRC with seal ring and fill) | release_1_2b |
| Coverage and mutants, main testbench | 90% lines and branches; 85% and 70% of mutants | 99.3% and 98.7%; 90% and 85% | release_1_2b |
| Committed views equal a fresh build | rebuilt check | passed: Liberty, LEF, four SDC and BSDL views equal the fresh build | release_1_2b |
| ECO copy, sign-off and layout scripts | SIGNOFF PASS | SIGNOFF PASS, setup +0.291 ns, hold +0.013 ns, fill timing +0.027 and +0.012 ns | release_1_2b |

The worst paths of release_1_2b, from `flow/worst_paths.py` on the sign-off's
reports (places of the start and end cells in um on the 2,335 um die):

| Mode | Check | Slack | Start | End | Where, and what limits it |
|---|---|---|---|---|---|
| func, bist, extest | setup, slow | +0.291 ns | `u_core.g_lane[0].u_lane.read_buffer_reg` (859, 1580) | `u_core.g_lane[0].u_lane.product_qs[16]_reg` (1006, 1497) | inside lane 0: the buffer select through the read-data multiplexer into the derotator's multiplier, with the capture clock 0.4 ns ahead of the launch clock |
| shift | setup, slow | +0.981 ns | `spi_mosi` | `u_boundary.u_spi_mosi.serial_out_reg` (600, 1939) | the pad into its boundary cell against SCK |
| every mode | hold, fast | +0.013 ns | `u_core.u_writer.mem_wr_addr[5]_reg` (556, 1591) | `u_core.u_writer.level_store[3]_reg` (557, 1648) | a scan hop (Q to SCD) inside the writer |

## Release 1.1

Release 1.1 was commit f3805c3 (run release_1_1, runs/release_1_1.rst), the
two-lane chip without boundary scan. Its release run ended SIGNOFF PASS for
the chip and for the ECO copy, with setup +0.465 ns and hold +0.028 ns
(+0.153 and +0.050 ns with the fill), 43,070 cells, 51.43 mW and a 2,331 um
die of 5.43 mm2. It added the fill timing check and the metal-only ECO with
its whole sign-off to release 1.0. A repeat on a freshly installed machine gave
the same verdicts, figures and product checksums.

## Release 1.0

Release 1.0 was commit 59bd44f (run release_1_0, runs/release_1_0.rst): the
chip's sign-off SIGNOFF PASS with 31 checks, setup +0.123 ns and hold
+0.051 ns, 51.24 mW, a 2,327 um die. Its fill was never timed, and its ECO
example was signed off only in part. Rebuilt on the machine of release 1.1,
the same commit read -0.478 ns of setup slack with the fill (runs/fill_02.rst).

## Four-lane chip

The first full pass built the chip with four lanes (commit 8057807, run
signoff_03): func setup +1.007 ns and hold +0.062 ns, insertion 2.95 ns, SRAM
lead 0.77 ns, 51.1% routed utilization on a 1,665 um core, SIGNOFF OPEN only
on the routing check's count of the bond pads, a limit that the specification
has since removed. The RTL still builds four lanes with LANES = 4 (`make
test-lanes4` runs every bench run at four lanes, with bounds of 4,608 and
2,250 cycles).

## RTL freeze

Apart from the boundary-scan revision, the two-lane RTL is frozen at commit
ffdaa71, the RTL of release 1.1. Release 1.2 changed the TAP
(`rtl/bdm_tap.sv`), the chip top and the core's pass-through ports, and added
the boundary cells (`rtl/bdm_boundary.sv`, `rtl/bdm_bscan_in.sv`,
`rtl/bdm_bscan_out.sv`, `rtl/bdm_pad_mux.sv`). The floorplan stage sizes the
core from the synthesized netlist, which gives a core of 1,572.96 um by
1,572.48 um and a die of 2,335 um square. A later RTL change needs a reason
from a report, a review or a failing test.

## Closed and open

Done for release 1.2: the boundary-scan register and its BSDL, mode `extest`
in both sign-off configurations and among the hand-off SDC views, the
boundary-scan bench runs and the decode bench, the BSDL check and its chain
trace, the boundary-scan tester program, the tester files and the SDF
simulations as steps of `make signoff`, hold repair on the fill-free
extraction, design review findings 17 to 23 (doc/design_review.rst), the
ECO copy rebuilt on the new chip with its whole sign-off, signoff/pending,
which is empty, and the release run release_1_2b with SIGNOFF PASS for the
chip and for the ECO copy.

Open, and listed in the records:

- The sign-off does not see the metal fill, and the fill timing check grounds
  it, which bounds its load but leaves out the coupling between signal nets
  through floating fill.
- No step of the flow guards against a net near the kit's cumulative antenna
  limit, which OpenROAD's checker reads without the Metal1 share; only the
  strict deck of `tests/antenna/run.sh` in `make signoff` finds one
  (runs/bscan_01.rst, section First build and fixes).
- The sign-off's hold slack (+0.013 ns) lies below the ECO repair's target of
  0.050 ns, and GatPoly has 0.23 points of density margin.
- The boundary-scan runs are an extra bench, since the sign-off's bench takes
  twelve runs at most, so the sign-off runs them in its coverage and mutants
  checks and `make signoff` on the final netlist, not in its own bench and
  gate-level checks. Their known gaps are in doc/verification.rst.
- Six mutants survive the main testbench at a release, which counts it
  alone (27 of 30 and 17 of 20 caught, above both bars). The extra benches
  catch three: the clock gating bench the two that hold lane 1's clock gate
  open, and `test=bscan` the `in_clk` observe cell capturing inverted. The
  other three cannot be seen at the ports within the specified timing
  (doc/verification.rst, section Coverage and mutants). The rtl check
  rests the lane multipliers' products on random cycles; the testbenches
  repeat the chip's pin list.
- The timing and physical netlists are build products with checksums in
  runs/release_1_2.rst, not committed views.

## Tools

The project needs these installed tools and files:

- `signoff` (1.6d), the project's sign-off command; only its SIGNOFF PASS signs
  the chip off
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout with its Python module, Python 3 and GNU make
- `/usr/bin/python3` at version 3.12 or later with venv, and access to PyPI
  for the BSDL parser `cb_bsdl_parser` 0.12.0, which `make check-boundary`
  installs into `build/venv_bsdl`
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow
  scripts' ihp-sg13g2 platform in `$FLOW_HOME/platforms/ihp-sg13g2` (read at
  run time for its technology LEF, tracks, extraction rules and layer map)

## Test command

    make ci

This runs `signoff run signoff/clary_bdm.toml --only
lock,design,bench,coverage,mutants`, every bench run at four lanes, the
four-state simulation, the MBIST bench, the flow through placement, the
floorplan check, the scan shift simulation and `signoff run --early` on the
placed database. It takes about ten minutes on eight threads. `.ci/run` calls
it.

`make signoff` rebuilds the chip to GDS, ECO stage included, writes the
hand-off views, builds the metal-only ECO example on a copy of the finished
chip, and runs the project's own scripts and the whole sign-off on the chip and
on the copy, side by side. The chip's branch includes the tester files, the
SDF simulations, the BSDL check and the boundary-scan runs on the final
netlist. It fails if any step fails. In release_1_2b it took 144 minutes on
eight threads from an empty build folder: 61 minutes for the flow and the
views, 16 for the ECO copy and 67 for the two branches of own scripts and
sign-off.
`make signoff SIGNOFF_ARGS=--release` applies the release bars.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `finish` | the flow's stages; each keeps its database in `build/` and reruns only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, Liberty for the slow, typical and fast corners, timing and physical netlists, SPEF for each corner and SDC for each mode, each read back by a check |
| `make views-commit` | copies the LEF, Liberty, SDC and BSDL views of the build into views/ |
| `make check-boundary` | reads `views/clary_bdm.bsdl` with a BSDL parser (installed in a virtual environment under `build/`) and traces the boundary-scan chain in the synthesized and final netlists |
| `make boundary-paths` | the slack of the boundary-scan captures, the ports beside them and `tdo` in func and extest, and the TCK tree's insertion |
| `make check-model` | times the Liberty views in a wrapper against flat timing and holds them to the margins of the integration notes |
| `make test`, `make test-lanes4` | the function checks of the sign-off command alone, and every bench run at four lanes |
| `make xcheck`, `make mbist`, `make scan`, `make check-floorplan` | the four-state simulation, the MBIST bench, the scan shift simulation and the floorplan check |
| `make check-chip` | clock insertion, routed utilization, clock-gate share, the pinout table and the signal layers of the finished chip |
| `make power` | the three power runs on the routed netlist and the idle SRAM enables |
| `make antenna` | the kit's antenna deck, counting a diode only where it joins the gate below the checked metal |
| `make macro-pins`, `make port-timing` | the SRAM pin slacks at every corner, and the pad timing of doc/port_timing.rst |
| `make tester`, `make sdf-sim` | the tester files of doc/test.rst played on the routed netlist, and again with SDF of the slow and fast corners |
| `make eco-example`, `eco-example-bench`, `eco-example-signoff` | the metal-only ECO example of doc/eco.rst on a copy of the finished chip, its register runs with the kit's Verilog models and with Liberty models, and its whole sign-off |
| `tests/fill/run.sh` | the fill timing check: every endpoint of every mode with the metal fill of the GDS as grounded metal, setup at the slow corner and hold at the fast corner (in `make signoff` for the chip and the ECO copy) |
| `make pinout` | writes doc/pinout.rst from the finished chip |

`python3 model/gen_cases.py` writes the test vectors and `--check` compares
them with the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the top-level testbench |
| model/ | the reference model and the vector generator |
| tests/cases/ | generated vectors and their summary |
| tests/ | the project's own checks: xcheck, scan, mbist, chip, power, antenna, fill, tester, sdf, gating, bscan and lanes4 |
| constraints/ | SDC for each mode and the shared port constraints |
| flow/ | the Tcl flow, the ECO, the hand-off views and the layout checks |
| views/ | the committed hand-off views (LEF, Liberty, SDC, BSDL), generated by `make views` |
| eco/ | the metal-only ECO example and its tools |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, pinout, power note, design review and verification record |
| runs/ | run table, run records and the recorded sign-off figures |
