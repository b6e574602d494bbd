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

![Routed chip of run release_1_4, boundary cells highlighted](runs/images/release_1_4.png)

## Current chip: release 1.4

Release 1.4 is commit 222656b (run release_1_4, runs/release_1_4.rst): the
chip of release 1.3, laid out again from synthesis with its core rings 5 um
apart, and signed off with an own DRC deck for the kit's recommended rule
TM2.bR. The flow built the chip, the views and the metal-only ECO example from
an empty build folder (`make views eco-example THREADS=8`), and again from its
ECO stage after one more antenna diode; `make signoff
SIGNOFF_ARGS=--release THREADS=8` then ran in a fresh clone of commit 222656b
on a copy of that build folder, whose stage hashes matched, so that make
rebuilt no stage. Both sign-offs ended SIGNOFF PASS, the chip's with 30 checks
in all four modes and the ECO copy's with 31, and every own script passed. The
clone lay outside the folder of the locked specification files, so the lock
checks were not applicable there; run on their own at the same commit beside
those files, they passed. The design is signed off.

The chip differs from release 1.3 in these points:

- The VDD and VSS core rings, 10 um wide on TopMetal1 and TopMetal2, are 5 um
  apart (4 um before). On TopMetal2 they run side by side along the whole
  south and north edges of the core, where the kit's recommended rule TM2.bR
  asks for 5 um beside a line wider than 5 um over a run of more than 50 um.
- The sign-off's drc check of the chip and of the ECO copy runs
  `flow/recommended.drc`, which checks TM2.bR without the shielding that hides
  two wide lines from the kit's deck in deep and flat mode
  (doc/verification.rst, section Own checks). `make ci` runs it on seven
  drawn layouts that break or keep the rule.
- The ECO stage puts a fourth listed antenna diode at the input of its buffer in
  front of `u_core.u_sram_2_1.u_macro/A_DIN[14]`, which the kit's deck read
  strictly found at a cumulative ratio of 200.15 against 200 in the first
  build with the new rings (`flow/antenna_pins.txt`).
- The layout is not that of release 1.3 beyond the rings: the ECO stage
  repaired a routed layout whose wire length, cells and slack differ slightly,
  and the committed Liberty views differ from release 1.3's in their area and
  timing entries.

The customer receives the views under views/ (abstract LEF, Liberty for the
slow, typical and fast corners, SDC for each of the four modes and the BSDL
description, each compared with a fresh build by the sign-off's rebuilt
check), and the build products whose checksums runs/release_1_4.rst lists:
the GDS with seal ring and fill, the timing and physical netlists and the SPEF
of each corner. The integration notes (doc/integration.rst), the pinout
(doc/pinout.rst), the pad timing (doc/port_timing.rst), the test program
(doc/test.rst), the power note (doc/power.rst) and the ECO procedure
(doc/eco.rst) go with them.

## Targets and results

Every figure is from run release_1_4 (commit 222656b, runs/release_1_4.rst),
unless the row names another run. The fill timing is the project's check with
the fill as grounded metal, an upper bound on its load.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst interval | at most 6,656 cycles | 6,656, every burst accepted and bit-exact | bench `test=workload`, release_1_4 |
| Latency, last sample to first soft word | at most 4,298 cycles | 4,261 | bench `test=workload`, release_1_4 |
| Boundary scan | IEEE 1149.1 register, SAMPLE/PRELOAD, EXTEST, CLAMP, BSDL | 43 cells in table order in both netlists; BSDL read by the parser; bench runs and tester program pass, the latter also with slow and fast SDF | `make check-boundary`, `tests/sdf`, release_1_4 |
| Standard cells | about 43,000 (corrected plan), ceiling 64,000 | 42,561 counted by the size check | release_1_4 |
| Setup, every mode and corner | no negative slack, 5% OCV, 0.3 ns uncertainty | +0.539 ns, sign-off; +0.243 ns with fill | release_1_4 |
| Hold, every mode and corner | no negative slack, 50 ps uncertainty | +0.047 ns, sign-off (repair target 0.050 ns); +0.054 ns with fill | release_1_4 |
| Slew, capacitance and fanout | kit limits | met, no pin over its limit in any mode and corner | release_1_4 |
| Clock insertion from the CLK pad | at most 3.5 ns at the slow corner | 3.183 ns on the slow corner's extraction, 3.324 ns on the extraction with the fill | `tests/chip`, release_1_4 |
| TCK tree | as built | 1.69 to 2.85 ns at the slow corner, 125 registers | `make boundary-paths` on the build of release_1_4 |
| Flops behind clock gates | at least 90% | 99.2% of CLK flops (3,059 of 3,083), spares apart | `tests/chip`, release_1_4 |
| Core | square, 52% utilization | 1,571.52 um by 1,572.48 um, 52.3% routed | `tests/chip`, release_1_4 |
| Die area | at most 5.5 mm2 | 5.45 mm2 (2,335 um square) | release_1_4 |
| Power, sign-off workload | measured | 51.78 mW in all | release_1_4 |
| Idle and one-in-four power, standard cells | at most 15% and 40% of full load | 5.2% and 30.3% of 24.57 mW, no SRAM enabled while idle | `tests/power`, release_1_4 |
| Static IR drop | at most 2% per rail at 1.25 times full load, so 1.6% at full load | 0.286% at full load on the worse rail (VDD), 0.249% at the sign-off workload's power, 0.358% at 1.25 times full load (doc/power.rst) | release_1_4 |
| Antennas | kit rules | met, also by the deck read strictly | release_1_4 |
| DRC, LVS | clean | clean (DRC with seal ring and fill, and the kit's recommended rule TM2.bR by the own deck `flow/recommended.drc`; the kit's extra rules left out at over 10,000 cells) | release_1_4 |
| Coverage and mutants, main testbench | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.0%; 97% (29 of 30) and 95% (19 of 20) | release_1_4 |
| Committed views equal a fresh build | rebuilt check | passed: Liberty, LEF, four SDC and BSDL views equal those of the build | release_1_4 |
| ECO copy, sign-off and layout scripts | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the lock check not applicable in the release run's clone (passed on its own), every own script of the copy passed (fill timing +0.243 ns setup, +0.054 ns hold) | release_1_4 |

The worst paths of release_1_4, from `flow/worst_paths.py` on the sign-off's
reports (places of the start and end cells in um on the 2,335 um die):

| Mode | Check | Slack | Start | End | Where, and what limits it |
|---|---|---|---|---|---|
| func, bist, extest | setup, slow | +0.539 ns | `u_core.g_lane[1].u_lane.read_buffer_reg` (920, 752) | `u_core.g_lane[1].u_lane.product_qc[16]_reg` (930, 873) | inside lane 1: its read-buffer select into a register of its products, 121 um apart |
| shift | setup, slow | +0.800 ns | `spi_mosi` | `u_boundary.u_spi_mosi.serial_out_reg` (599, 1939) | the pad into its boundary cell against SCK |
| every mode | hold, fast | +0.047 ns | `u_core.u_writer.mem_wr_bank[1]_reg` (572, 1557) | `u_core.u_sram_0_0.read_pending_reg` (589, 1557) | a scan hop from the writer into the wrapper of SRAM 0_0, 17 um away |

## Release 1.3

Release 1.3 was commit 0008932 (run release_1_3, runs/release_1_3.rst): the
chip of release 1.2 with three RTL repairs (section RTL freeze), laid out
again from synthesis, with the core rings 4 um apart. Its release run ended
SIGNOFF PASS for the chip (31 checks) and the ECO copy (32), with setup +0.664
ns and hold +0.033 ns (+0.367 and +0.054 ns with the fill), 42,561 cells and
51.78 mW. Its TopMetal2 rings broke the kit's recommended rule TM2.bR, which
the sign-off did not report (runs/release_1_4.rst, section Core rings).

## Release 1.2

Release 1.2 was commit ab9fd6c (run release_1_2b, runs/release_1_2.rst), the
first chip with boundary scan. Its release run, `make signoff
SIGNOFF_ARGS=--release THREADS=8` from a clean checkout with an empty build
folder, ended SIGNOFF PASS for the chip (31 checks in all four modes) and for
the ECO copy (32), with setup +0.291 ns and hold +0.013 ns (+0.027 and +0.012
ns with the fill), 43,460 cells, 51.49 mW and a 2,335 um die of 5.45 mm2. It
added to release 1.1 an IEEE 1149.1 boundary-scan register of 43 cells with
SAMPLE/PRELOAD, CLAMP and EXTEST and its BSDL description generated from
`rtl/boundary_cells.csv`, the timing mode `extest`, the boundary-scan bench
runs and tester program, and the tester files and SDF simulations as steps of
`make signoff`. Run bscan_01 (runs/bscan_01.rst) gives the six faults that the
first whole sign-off of that chip found, with their fixes.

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

Apart from the boundary-scan revision and one repair, the two-lane RTL is
frozen at commit ffdaa71, the RTL of release 1.1. Release 1.2 changed the TAP
(`rtl/bdm_tap.sv`), the chip top and the core's pass-through ports, and added
the boundary cells (`rtl/bdm_boundary.sv`, `rtl/bdm_bscan_in.sv`,
`rtl/bdm_bscan_out.sv`, `rtl/bdm_pad_mux.sv`). Commit 8235e04 repaired three
faults that bench runs at the ports found: the writer (`rtl/bdm_writer.sv`)
acts on CONTROL, PILOT_SEED, PILOT_LEVEL and SOFT_SCALE as they were before
the edge that took the sample, an SPI read (`rtl/bdm_spi.sv`) sends no request
while the last is unanswered, and the BIST hold-off keeps LAST_FREQ and
LAST_LEVEL (`rtl/bdm_estimator.sv`). The floorplan stage sizes the core from
the synthesized netlist, which gives a core of 1,571.52 um by 1,572.48 um and a
die of 2,335 um square. A later RTL change needs a reason from a report, a
review or a failing test.

## Closed and open

Done for the current chip: the core rings 5 um apart, which the kit's
recommended rule TM2.bR asks for on TopMetal2; the own deck
`flow/recommended.drc` in the sign-off's drc check of the chip and the ECO
copy, with its drawn cases in `make ci`; the antenna diode of the fourth listed
gate; the new layout with its views, pad timing and power note; and the
release run release_1_4 with SIGNOFF PASS for the chip and the ECO copy and
every own script passed.

Open, and listed in the records:

- The sign-off does not see the metal fill, and the fill timing check grounds
  it, which bounds its load but leaves out the coupling between signal nets
  through floating fill.
- No step of the flow finds a net near the kit's cumulative antenna limit,
  which OpenROAD's checker reads without the Metal1 share. The strict deck of
  `tests/antenna/run.sh` in `make signoff` finds one, and its gates are then
  listed in `flow/antenna_pins.txt` by hand. The first build of signoff_05
  needed two more, and the first build of release_1_4 one more.
- The sign-off's hold slack (+0.047 ns) lies below the ECO repair's target of
  0.050 ns.
- `flow/recommended.drc` checks TM2.bR alone; no other rule of the kit's deck
  was searched for the same shielding, and the kit's extra rules are left out
  of the sign-off's drc check at a release of over 10,000 cells.
- The boundary-scan runs are an extra bench, since the sign-off's bench takes
  twelve runs at most, so the sign-off runs them in its coverage and mutants
  checks and `make signoff` on the final netlist, not in its own bench and
  gate-level checks. Their known gaps are in doc/verification.rst.
- Two mutants survive the main testbench (29 of 30 and 19 of 20 caught, above both bars): the clock gating bench catches the one that holds lane 1's clock gate open, and `test=bscan` the `in_clk` observe cell capturing inverted (doc/verification.rst, section Coverage and mutants). The rtl check rests the lane multipliers' products on random cycles; the testbenches repeat the chip's pin list.
- The timing and physical netlists are build products with checksums in
  runs/release_1_4.rst, not committed views.
- The release run was not one command from a fresh clone: the flow ran in the
  working checkout from an empty build folder and again from its ECO stage,
  and `make signoff` in a fresh clone on a copy of that build folder, outside
  the folder of the locked specification files, so that its lock checks were
  not applicable and were run on their own (runs/release_1_4.rst).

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
four-state simulation, the MBIST bench, the own DRC deck on its drawn cases,
the flow through placement, the floorplan check, the scan shift simulation and `signoff run --early` on the
placed database. It takes about 25 minutes on eight threads. `.ci/run` calls
it.

`make signoff` rebuilds the chip to GDS, ECO stage included, writes the
hand-off views, builds the metal-only ECO example on a copy of the finished
chip, and runs the project's own scripts and the whole sign-off on the chip and
on the copy, side by side. The chip's branch includes the tester files, the
SDF simulations, the BSDL check and the boundary-scan runs on the final
netlist. It fails if any step fails. In release_1_2b it took 144 minutes on
eight threads from an empty build folder: 61 minutes for the flow and the
views, 16 for the ECO copy and 67 for the two branches of own scripts and
sign-off. In release_1_3, on eight threads, the flow and the views took about 100
minutes from an empty build folder, the ECO copy 29 and the two branches 93;
in release_1_4 the flow and the views took 62 minutes, the ECO copy 17 and
the two branches 88.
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
| `make check-chip` | clock insertion on the slow corner's extraction, routed utilization, clock-gate share, the pinout table and the signal layers of the finished chip (`make signoff` also holds the insertion on the extraction with the metal fill to the limit) |
| `make power` | the three power runs on the routed netlist and the idle SRAM enables |
| `make antenna` | the kit's antenna deck, counting a diode only where it joins the gate below the checked metal |
| `make drc-own` | `flow/recommended.drc`, the own deck that the sign-off's drc check runs for the kit's recommended rule TM2.bR, on seven drawn layouts that break or keep the rule |
| `make macro-pins`, `make port-timing` | the SRAM pin slacks at every corner, and the pad timing of doc/port_timing.rst |
| `make tester`, `make sdf-sim` | the tester files of doc/test.rst played on the routed netlist, and again with SDF of the slow and fast corners |
| `make eco-example`, `eco-example-bench`, `eco-example-signoff` | the metal-only ECO example of doc/eco.rst on a copy of the finished chip, its register runs with the kit's Verilog models and with Liberty models, and its whole sign-off |
| `tests/fill/run.sh` | the fill timing check: every endpoint of every mode with the metal fill of the GDS as grounded metal, setup at the slow corner and hold at the fast corner (in `make signoff` for the chip and the ECO copy) |
| `make pinout` | writes doc/pinout.rst from the finished chip |
| `make power-note-commit` | copies the power note and its IR map at full load, which `make signoff` writes with `flow/power_note.py`, to doc/power.rst and doc/images/ir_map.png |

`python3 model/gen_cases.py` writes the test vectors and `--check` compares
them with the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the top-level testbench |
| model/ | the reference model and the vector generator |
| tests/cases/ | generated vectors and their summary |
| tests/ | the project's own checks: xcheck, scan, mbist, chip, power, antenna, drc_own, fill, tester, sdf, gating, bscan and lanes4 |
| constraints/ | SDC for each mode and the shared port constraints |
| flow/ | the Tcl flow, the ECO, the hand-off views and the layout checks |
| views/ | the committed hand-off views (LEF, Liberty, SDC, BSDL), generated by `make views` |
| eco/ | the metal-only ECO example and its tools |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, pinout, power note, design review and verification record |
| runs/ | run table, run records and the recorded sign-off figures |
