# Clary-BDM

Clary-BDM is a burst demodulator for satellite IoT hubs. It takes return-link
bursts of 4,096 QPSK symbols from a channelizer, estimates each burst's
frequency, phase and gain from a pseudo-random pilot superimposed about 10 dB
below the data, and delivers 4-bit soft decisions to the hub's decoder. It is a
full chip in IHP SG13G2: a ring of 66 pads, eight 1024x16 SRAMs in two buffers
of four banks, four demodulator lanes, an estimator, an SPI register file and an
IEEE 1149.1 TAP with scan and memory BIST, on one 100 MHz core clock. The chip
is implemented flat as the level `clary_bdm`.

![Routed chip, run signoff_03](runs/images/signoff_03.png)

The chip is not signed off. The release run signoff_02 (`make signoff` from a
clean checkout at commit 38a7c71) built the GDS with seal ring and fill, the
hand-off views and every own script, and signoff_03 repeated it from the ECO
stage on with diodes at the SRAM inputs (commit 01ddb14). Every own script
passes, and the whole sign-off run passes every check but one: `routing` fails
its top_layer item
because it counts the 48 bond pads, the chip's signal ports, as signal nets on
TopMetal2. That is a limit of the command for a chip with a pad ring, listed in
signoff/pending as a tool row, and the project's own layer check
(`flow/check_layers.py`) stands in for it: no signal or clock wire lies above
Metal5, and every signal port sits on a bond pad.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst interval | 4,608 cycles | 4,608, every burst accepted and bit-exact | bench `test=workload`, signoff_03 |
| Latency, last sample to first soft word | at most 2,250 cycles | 2,214 | bench `test=workload`, signoff_03 |
| Bit-exact output against the model | all words | 16,384 of 16,384 words (8 bursts) | bench `test=workload`, signoff_03 |
| Symbol error rate at 10 dB Es/N0 | stated | 1.5e-3 (ideal QPSK 1.6e-3) | tests/cases/workload_summary.txt |
| Standard cells | about 32,000 (ceiling 64,000) | 52,970 logic cells, open in signoff/pending | synth_01 |
| Setup and hold, every mode, slow, typical and fast | no negative slack, 5% OCV, 0.3 ns and 50 ps uncertainty | met; func +1.007 ns setup, +0.062 ns hold | signoff_03 |
| Slew, capacitance and fanout | kit limits | met, SRAM inputs repaired by the ECO stage | eco_01, signoff_03 |
| Antenna ratios | kit rules | met, also with the kit's deck counting only diodes joined below the checked metal | `tests/antenna/run.sh`, signoff_03 |
| Clock insertion from the CLK pad | at most 3.5 ns | 2.95 ns (slow corner, extracted, from the `in_clk` port) | `make check-chip`, signoff_03 |
| SRAM clock lead | about 0.9 ns | 0.77 ns, open in signoff/pending | `make check-chip`, signoff_03 |
| Flops behind clock gates | at least 90% | 95.5% of all 3,700 flops (99.3% of CLK flops) | `make check-chip`, signoff_03 |
| Core | square, 52% utilization | 1,665 um square, 51.1% routed | `make check-chip`, signoff_03 |
| Signal layers | Metal1 to Metal5 | no signal wire above Metal5; the bond pads are TopMetal2 | `flow/check_layers.py`, signoff_03 |
| Standard-cell power at full load | measured | 36.9 mW (typical corner, steady state) | `make power`, signoff_03 |
| Idle power | at most 15% of full load | 2.9% (1.06 mW) | `make power`, signoff_03 |
| One burst in four slots | at most 40% of full load | 28.3% (10.4 mW) | `make power`, signoff_03 |
| SRAMs while idle | none enabled | none enabled | `make power`, signoff_03 |
| Static IR drop | at most 1.6% per rail at full load (2% at 1.25 times) | 0.35% VDD, 0.36% VSS | signoff_03 |
| DRC with seal ring and fill | no violation | none (kit deck with density rules) | signoff_03 |
| LVS | clean | clean, 25 of 25 items | signoff_03 |
| Scan | 16 chains, west to east, shift on the final netlist | 16 chains of 222 to 223 flops, shift passes | `tests/scan/run.sh`, signoff_03 |
| Memory BIST on the final netlist | passes through the TAP | passes, and each of eight faulty macros is found | `tests/mbist/run.sh`, signoff_03 |
| Control outputs after reset | never unknown | none unknown (four-state, final netlist) | `tests/xcheck/run.sh`, signoff_03 |
| Line and branch coverage | at least 90% | 99.2% and 98.7% | `make test` |
| Mutants | the command's bars | pass, 4 survivors listed in doc/verification.rst | signoff_03 |

## RTL freeze

The RTL is frozen at commit 938e182, the RTL of every run since synth_01. The
outline that it fixes is a core of 1,665.12 um by 1,666.98 um at (380.16,
381.78) and a die of 2,429 um square. The core was sized at first placement
for 52% utilization of the routed chip, counting standard cells and macros.
The routed chip measures 51.1% (780,493 um2 of standard cells and 637,390 um2
of macros in 2,775,722 um2 of core, run signoff_03). A later RTL change needs a
reason from a report, a review or a failing test.

## Closed and open

Closed: the specification (doc/specification.rst), the interface
(doc/interface.rst), the pinout (doc/pinout.rst, generated from the layout),
the integration notes (doc/integration.rst), the power note with the IR map
(doc/power.rst), the review table (doc/design_review.rst) and the verification
record (doc/verification.rst); the bit-exact model and its vectors; the RTL;
the testbench with eleven runs; the constraints for `func`, `shift` and
`bist`; the flow from synthesis through the ECO stage to the GDS with seal ring
and fill; the hand-off views; and the own scripts for scan, four-state
simulation, memory BIST, clock insertion, utilization, clock gates, pinout,
signal layers, power, idle SRAMs and antennas.

Open items stand in signoff/pending with their figures: the routing check's
count of the bond pads (a tool row), the cell count against the estimate of
32,000, the unit placement regions that the global placer does not honour,
and the SRAM clock lead of 0.77 ns against the planned 0.9 ns.

## Tools

The project needs these installed tools and files:

- `signoff` (1.6d), the project's sign-off command; only its SIGNOFF PASS signs
  the chip off
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout with its Python module, Python 3 and GNU make
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, and the OpenROAD flow
  scripts' ihp-sg13g2 platform in `$FLOW_HOME/platforms/ihp-sg13g2` (read at
  run time for its technology LEF, tracks, extraction rules and layer map)

## Test command

    make ci

This runs `signoff run signoff/clary_bdm.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation, the MBIST
bench, the flow through placement, the floorplan check, the scan shift
simulation and `signoff run --early` on the placed database. It takes about ten
minutes on eight threads. `.ci/run` calls it.

`make signoff` rebuilds the chip to GDS, ECO included, writes the hand-off
views and runs the project's own scripts and the whole sign-off on the result.
It fails if any step fails. In signoff_02 it took about 78 minutes on eight
threads from an empty build folder: 26 minutes for the flow to the ECO, 10 for
the finish stage, 7 for the views and own scripts and 38 for the whole
sign-off run, most of it in DRC.

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `finish` | the flow's stages; each keeps its database in `build/` and reruns only when the content of its inputs changes |
| `make views` | the hand-off views in `build/views/`: GDS, abstract LEF, Liberty for the slow, typical and fast corners, timing and physical netlists, SPEF for each corner and SDC for each mode, each read back by a check |
| `make test` | the function checks of the sign-off command alone |
| `make xcheck`, `make mbist`, `make scan`, `make check-floorplan` | the four-state simulation, the MBIST bench, the scan shift simulation and the floorplan check |
| `make check-chip` | clock insertion, routed utilization, clock-gate share, the pinout table and the signal layers of the finished chip |
| `make power` | the three power runs on the routed netlist and the idle SRAM enables |
| `make antenna` | the kit's antenna deck, counting a diode only where it joins the gate below the checked metal |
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
| tests/ | the project's own checks: xcheck, scan, mbist, chip, power |
| constraints/ | SDC for each mode and the shared port constraints |
| flow/ | the Tcl flow, the ECO, the hand-off views and the layout checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, pinout, power note, design review and verification record |
| runs/ | run table, run records and the recorded sign-off figures |
