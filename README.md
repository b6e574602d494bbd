# Clary-BDM

Clary-BDM is a burst demodulator for satellite IoT hubs. It takes return-link
bursts of 4,096 QPSK symbols from a channelizer, estimates each burst's
frequency, phase and gain from a pseudo-random pilot superimposed about 10 dB
below the data, and delivers 4-bit soft decisions to the hub's decoder. It is a
full chip in IHP SG13G2: a ring of 66 pads, eight 1024x16 SRAMs in two buffers
of four banks, two demodulator lanes, an estimator, an SPI register file and an
IEEE 1149.1 TAP with scan and memory BIST, on one 100 MHz core clock. The chip
is implemented flat as the level `clary_bdm`.

![Routed two-lane chip, run signoff_04](runs/images/signoff_04.png)

The chip is not signed off, and release 1.0 has not been made. The two-lane
chip was built from synthesis to GDS with seal ring and fill at commit 2575174
(run signoff_04, in the working build, not from a clean checkout), and the
sign-off command passed every check that was run on it: lock, design, bench,
size, placement, routing, power, slack, exceptions, constrained, electrical,
clocks, sdc, corners, parasitics, goals, rebuilt, structure, equiv, crossings,
antenna, grid, macros, gatesim and ir. DRC, LVS, the RTL proof, coverage,
mutants, faults and the own scripts of `make signoff` were not run on this
build, and the release run (`make signoff` from a clean checkout, then
`signoff run signoff/clary_bdm.toml --release`) was not made. DRC and LVS
passed on an earlier two-lane build without fences and spares, and coverage and
mutants on the two-lane RTL (doc/verification.rst).

## Targets and results

Figures of the two-lane chip are from run signoff_04 (commit 2575174) unless the
row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Burst interval | at most 6,656 cycles | 6,656, every burst accepted and bit-exact | bench `test=workload`, signoff_04 |
| Latency, last sample to first soft word | at most 4,298 cycles | 4,261 | bench `test=workload`, signoff_04 |
| Extreme-level burst (PILOT_LEVEL 0xFFF, full scale) | bit-exact | bit-exact, fails with a 25-bit lane accumulator | bench `test=extreme` |
| Standard cells | about 43,000 (corrected plan), ceiling 64,000 | 42,792 synthesized, 42,993 counted by the size check | synth_02, signoff_04 |
| Setup and hold, every mode, slow, typical and fast | no negative slack, 5% OCV, 0.3 ns and 50 ps uncertainty | met; +0.031 ns setup, +0.051 ns hold | signoff_04 |
| Slew, capacitance and fanout | kit limits | met | signoff_04 |
| Clock insertion from the CLK pad | at most 3.5 ns | 2.69 ns (slow corner, extracted) | `make check-chip`, signoff_04 |
| SRAM clock lead | as built, with positive pin slack | 0.66 ns mean; macro pin slacks in the specification | `make check-chip`, `make macro-pins` |
| Flops behind clock gates | at least 90% | 99.2% of CLK flops (2,982 of 3,006), spares apart | `make check-chip`, signoff_04 |
| Core | square, 52% utilization | 1,564 um square, 52.1% routed | `make check-chip`, signoff_04 |
| Die area | at most 5.5 mm2 | 5.41 mm2 (2,327 um square) | signoff_04 |
| Unit placement regions | held | 99.1% to 100% of each fenced unit inside, the packer free | `make check-floorplan`, place_regions |
| Power, sign-off workload | measured | 51.2 mW in all | signoff_04 |
| Idle and one-in-four power | at most 15% and 40% of full load | not measured on the two-lane chip | |
| Static IR drop | at most 1.6% per rail at full load | passes the sign-off's ir check | signoff_04 |
| DRC, LVS | clean | not run on signoff_04 | |

## Four-lane chip

The first full pass built the chip with four lanes (commit 8057807, run
signoff_03): func setup +1.007 ns and hold +0.062 ns, insertion 2.95 ns, SRAM
lead 0.77 ns, 51.1% routed utilization on a 1,665 um core, standard cells
36.9 mW at full load, 28.3% at one burst in four and 2.9% idle, IR 0.35% VDD
and 0.36% VSS, DRC and LVS clean, SIGNOFF OPEN only on the routing check's
count of the bond pads, a limit that the specification has since removed. The
RTL still builds four lanes with LANES = 4 (`make test-lanes4` runs every bench
run at four lanes, with bounds of 4,608 and 2,250 cycles).

## RTL freeze

The two-lane RTL is frozen at commit 579bd10, the RTL of signoff_04. The
outline that it fixes is a core of 1,564.80 um by 1,564.92 um at (380.16,
381.78) and a die of 2,327 um square, sized from the two-lane synthesis for 52%
utilization of the routed chip; signoff_04 measures 52.1%. A later RTL change
needs a reason from a report, a review or a failing test.

## Closed and open

Closed: LANES as a parameter (2 built, 4 supported), the two-lane floorplan with
fenced units, spare cells, the ECO stage with repair on routed parasitics, the
metal-only ECO flow (doc/eco.rst, example on the four-lane chip in
runs/eco_metal_01.rst), narrowed and tabulated exceptions, fill margins and the
fill timing measure, committed hand-off views compared by the rebuilt check,
tester files and SDF simulation (doc/test.rst), integration notes with pad
timing, and signoff/pending, which is empty.

Open: the whole sign-off and the own scripts of `make signoff` on the two-lane
chip, the release run, the power note and IR map of the two-lane chip
(doc/power.rst still holds the four-lane figures of signoff_03), the metal-only
ECO example on the two-lane chip, and the SDF runs on it. The unused Liberty
margin table in the integration notes and `make check-model` date from the
four-lane views.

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
