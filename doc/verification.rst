Clary-BDM verification
======================

The chip is verified at its ports by one self-checking testbench,
``tb/clary_bdm_tb.sv``, written from the interface and the specification. It
drives samples, an SPI host at 25 MHz, a JTAG host at 10 MHz and the resets,
and compares every output word with ``tests/cases/workload_out.hex`` and
``tests/cases/extreme_out.hex``, which the reference model
(``model/bdm_model.py``) writes through ``model/gen_cases.py``. ``signoff run
--only bench`` builds it with Verilator and runs it once for each entry of
``design.json``.

Lane count
----------

The bench takes the chip's lane count as its parameter ``LANES``, 2 by
default as in the design. A refinement pass reads 4,096 / LANES cycles, so the
burst interval and the latency bound grow by twice the excess of a pass over
1,024 cycles, as the specification gives them (Clary-BDM specification,
section Units)::

    interval = 4,608 + 2 (4,096 / LANES - 1,024)
    latency  = 2,250 + 2 (4,096 / LANES - 1,024)

=============================  ==========  ==========
Value                          LANES = 2   LANES = 4
=============================  ==========  ==========
Refinement pass, read cycles   2,048       1,024
Burst interval, cycles         6,656       4,608
Latency bound, cycles          4,298       2,250
``test=idle`` length, cycles   25,968      19,824
=============================  ==========  ==========

Every burst must also take at least the two refinement passes from its last
sample to its first word. A bench whose ``LANES`` differs from the chip's
therefore fails in every run that times a burst, either on that floor or on the
latency bound. The bench at LANES = 2 failed, as it should, on the four-lane
RTL in ``test=workload`` and ``test=outclk``, on the floor.

The bench instantiates ``clary_bdm`` without a parameter, because the design
check allows no override and the netlists of gate-level simulation and of
``make power`` have no parameter. ``make test-lanes4`` builds the bench with
Icarus Verilog, sets its ``LANES`` to 4 with ``-P`` and the design's with a
defparam from a second top module written into ``$(BUILD)/lanes4``, runs every
entry of ``design.json`` and fails if any run fails. ``make ci`` includes it.
It failed, as it should, on an RTL copy whose lane accumulator was cut to 24
bits, in ``test=extreme`` alone.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``test=workload``
     - Eight bursts at the burst interval, each with its own seed, level and
       scale written over SPI while the previous burst is processed. Every
       word bit-exact, LAST_FREQ and LAST_LEVEL after each burst, a lost
       burst or a latency above the bound fails, and the figures
       ``burst_interval_cycles`` and ``latency_cycles``.
   * - ``test=quarter``
     - One burst in four slots of the burst interval, bit-exact.
   * - ``test=idle``
     - Three burst intervals and 6,000 cycles without bursts: register
       defaults, ``out_valid`` and ``irq`` low, ``out_clk`` running.
   * - ``test=registers``
     - Every address, access rules, W1C and enable with the ``irq`` pin,
       counters and clears, the exact outcome of a clear against an increment
       and against a status set, a counter read across its increment, and a
       write against a burst's first sample. PILOT_SEED, PILOT_LEVEL and
       SOFT_SCALE applied on the edge of a burst's first sample and on the edge
       before it, CONTROL.ENABLE cleared on the edge of a 4,096th sample and
       set on the single low edge between two bursts, each burst checked word
       by word. Reads with ``in_clk`` stopped, two in a row, a write with
       ``in_clk`` stopped that a read follows before the restart, and a read
       whose ``in_clk`` restarts just after its 8th SCK edge.
   * - ``test=drops``
     - Truncated and overrun bursts, counters and interrupt, and a short burst
       swept across the end of an output pass, where the outcome must change
       once from overrun to accepted. A full burst then starts on the first
       accepted cycle, while the engine takes the other buffer and reads the
       segment correlations that the new burst overwrites. Of four bursts sent
       with no gap, the third is dropped and the fourth is accepted. With two
       lanes the fourth completes while the engine still holds the first two,
       so its latency is not held to the bound.
   * - ``test=resets``
     - Each reset alone in mid-traffic with an access at the first allowed
       time after it, a frame with ``rst_n`` pulsed inside it, and ``rst_n``
       released inside a burst that runs into a second one.
   * - ``test=reset_min`` (seeds 1 and 2)
     - Resets at their minimum length, alone and together, from random
       traffic, and an ``rst_n`` pulse swept over every cycle of an SPI
       write's crossing.
   * - ``test=modes``
     - Instruction and ``test_mode`` changes in mid-pass and mid-March, and a
       scan flush with SCAN selected.
   * - ``test=mbist``
     - IDCODE, BYPASS and every other instruction, paused IR and DR scans, and
       a March over all eight SRAMs started and read through the TAP. A
       hold-off without a March, after which every register and counter reads
       as before, and four hold-offs placed around the end of an output pass,
       in which ``out_valid`` falls on the fourth CLK edge after the selection
       and LAST_FREQ and LAST_LEVEL change exactly when the burst is counted.
   * - ``test=outclk``
     - ``out_clk`` in step with ``in_clk`` in idle, in reset and after the last
       word, and a burst sampled on ``out_clk``.
   * - ``test=extreme``
     - Two bursts at the extreme of the lane arithmetic, one in each buffer,
       bit-exact, with LAST_FREQ and LAST_LEVEL.

Boundary-scan runs
~~~~~~~~~~~~~~~~~~

The sign-off's bench takes twelve runs at most, and the twelve above fill it.
The three boundary-scan runs of the same bench are therefore listed as an extra
bench in signoff/clary_bdm.toml. The sign-off runs them in its coverage and
mutants checks on the RTL but not in its bench and gate-level checks, and an
extra bench does not count at a release. ``make signoff`` runs them again on the
final netlist with the kit's Liberty models (``eco/bench.sh --models liberty``),
and ``make test-lanes4`` at four lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``test=bscan``
     - Capture-IR, IDCODE 0x2B0D1001, a one-bit BYPASS for 0000 and every
       unimplemented code, a register of exactly 43 bits, SAMPLE of known
       values on all 23 inputs and of the core's value of all 20 outputs,
       PRELOAD and EXTEST with a walking one and a walking zero on the 20
       output pins (changing at the falling TCK edge of Update-DR and at no
       other time) and on the 23 input pins, CLAMP with a one-bit register,
       Test-Logic-Reset by TMS and by ``trst_n``, ``trst_n`` held low through
       TMS and TDI activity, and a bit-exact burst after an ``rst_n`` pulse.
   * - ``test=sample_burst``
     - Two workload bursts, bit-exact, while SAMPLE/PRELOAD captures, shifts
       and updates without pause. The burst interval and latency figures are
       printed and equal those of ``test=workload``.
   * - ``test=bscan_modes``
     - EXTEST loaded in mid-pass, then Test-Logic-Reset and an ``rst_n``
       pulse before a bit-exact burst. EXTEST with ``test_mode`` high and the
       MBIST run bit set: no March runs, no hold-off acts and the core keeps
       processing. SCAN and a March after boundary test.

The white-box bench ``tests/bscan/clary_bdm_decode_tb.sv`` stands behind the
case analysis of the timing modes ``func``, ``shift`` and ``bist``, which hold
the pad multiplexers on the core. It probes the select of all 20 multiplexers
and compares it with its own model of the TAP at every TCK edge, every
``trst_n`` change and every CLK cycle, over all 16 instruction codes with
``test_mode`` low and high, SCAN and MBIST selected with a March running,
Test-Logic-Reset from every state, ``trst_n`` in several states and 1,500
random TMS and TDI steps. It failed, as it should, on RTL copies with the
decode inverted, without CLAMP, taken from the instruction shift register and
not cleared by Test-Logic-Reset. The new runs of the main bench failed on RTL
copies with the update flops on the rising edge, not cleared by ``trst_n``,
an inverted input capture, one input cell wired to its neighbour, CLAMP
shifting the 43-bit register, BIST or scan selected in EXTEST, and a stuck
shift stage.

Every run of the main bench compares the rising edges of ``out_clk`` with
those of ``in_clk``. Before ``trst_n`` first falls, the EXTEST and CLAMP
decode and the update flops hold whatever state they power up in, so
``out_clk`` may follow its update flop instead of the clock. The gate-level
check of the sign-off found that on the final netlist of the boundary-scan
chip, whose flops load their D inputs at power-up: every run counted one
``out_clk`` edge too many before the reset. The bench therefore starts both
counts when ``trst_n`` has cleared the decode, at the end of its power-on
sequence. This is the only line of the existing runs that the boundary cells
call for besides the new IDCODE version and the codes that no longer select
BYPASS. On a board, ``trst_n`` is low while the supplies ramp, as the
integration notes require, which holds the decode clear from power-up.

Known gaps of these runs: scan and BIST staying off are checked at the ports
for EXTEST only, not for CLAMP with ``test_mode`` high; the clearing of the
capture flops by ``trst_n`` is not visible at the ports; ``test=sample_burst``
prints its interval and latency for comparison rather than checking them
against ``test=workload`` inside the run; and the random instructions of
``test=reset_min`` never check what SAMPLE captures.

Extreme burst
~~~~~~~~~~~~~

The two bursts of ``test=extreme`` carry the pilot alone at full scale, +127
for a chip of +1 and -128 for -1 on both axes, with no frequency offset,
PILOT_LEVEL 0xFFF and SOFT_SCALE 0xFF, under the seeds 0x0000 and 0xACE1. The
decisions then oppose the pilot in every symbol, refinement 1 drives pa to
4,095 and da to 65,504, and in refinement 2 each symbol adds about 2 da to its
lane's residual sum. The model's largest sums are these
(``tests/cases/extreme_summary.txt``, written by ``model/gen_cases.py``):

=========================  =======  ===========  ===========  ===========
Sum                        Symbols  Seed 0x0000  Seed 0xACE1  Signed bits
=========================  =======  ===========  ===========  ===========
Lane part, LANES = 2       128      17,288,192   17,168,036   26
Lane part, LANES = 4       64       8,644,096    8,584,105    25
Segment, R[s]              256      34,576,384   34,336,045   27
=========================  =======  ===========  ===========  ===========

With seed 0x0000 every symbol adds 135,064. The lane accumulator therefore
needs 26 bits at two lanes and 25 at four, and R[s] needs all 27 of its bits.

A lane sum that wraps turns the phase of refinement 2 by pi and leaves w and pa
as they were. At the default SOFT_SCALE the soft gain is 4, and the soft values
are then the same either way, so the bursts use the largest scale.
``model/gen_cases.py`` computes each burst again with every lane sum one bit
narrower than it needs and stops if no output word or status value changes.
With 25 bits at two lanes or 24 at four, all 2,048 words of each burst change.
The generator stopped, as it should, with SOFT_SCALE set to 0x40. The bench
failed, as it should, in ``test=extreme`` alone, on an RTL copy with the lane
accumulator cut to 25 bits at LANES = 2 and on one cut to 24 bits at LANES = 4.

All twelve runs pass from zeros and from all ones in the coverage and mutants
run at two lanes (commit 0dc239a), in 5.7 s of simulation together, of which
``test=drops`` takes 1.9 s. Random starts of the RTL were not part of that
run. Gate-level simulation of the synthesized netlist (``signoff run --only
gatesim`` with ``build/1_synth.v``) passed every run from all ones and three
random starts.

Coverage and mutants
--------------------

``make test`` runs coverage and mutants besides the bench. Both checks also
count the extra benches of ``signoff/clary_bdm.toml`` (the clock gating bench
below, the boundary-scan runs and the decode bench), while a release counts the
main bench alone. The draw of mutants comes from each expression's text, so an
RTL change redraws it. The sign-offs of runs signoff_05b (commit 1332530),
release_1_3 (commit 0008932) and release_1_4 (commit 222656b), with the
release bars, which count the main bench alone, gave these figures:

========================  ==========================  ==========
Figure                    Main bench                  Bar
========================  ==========================  ==========
Lines                     99.5% (1,750 of 1,759)      90%
Branches                  99.0% (1,140 of 1,152)      90%
Mutants, all modules      29 of 30 (96.7%)            26 of 30
Mutants, control logic    19 of 20 (95.0%)            14 of 20
========================  ==========================  ==========

One mutant of the draw over all modules and two of the control draw were proved
equivalent and replaced. Two mutants survive the main bench, and the extra
benches catch both:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Mutant
     - Why the main bench misses it
     - Extra benches
   * - ``bdm_clock_gate.sv``: test enable of g_lane[1].u_cg stuck at 1
     - Lane 1's clock runs while the lane is idle. Only the power changes.
     - Caught by the gating bench
   * - ``bdm_bscan_in.sv``: the ``in_clk`` observe cell captures the pin
       inverted
     - No run of the main bench loads SAMPLE/PRELOAD or EXTEST, and the
       sign-off's bench takes no thirteenth run.
     - Caught by ``test=bscan``

The SPI's held write data, its read request after the 8th SCK edge and the
hold-off clear of ``out_valid`` are caught at the ports through the rules for
``in_clk`` stopped and the count of four CLK edges from BIST selection to the
fall of ``out_valid``, which the bench checks in ``test=registers`` and
``test=mbist``.

Clock gating bench
~~~~~~~~~~~~~~~~~~

``tests/gating/clary_bdm_gating_tb.sv`` instantiates ``clary_bdm`` as the main
bench does and watches the gated clocks from inside. A probe is bound into
every ``sg13g2_slgcp_1`` instance and counts the rising edges of its GCLK, and
the six unit gates (u_cg_writer, g_lane[0].u_cg, g_lane[1].u_cg,
u_cg_estimator, u_cg_packer and u_cg_mbist) must each be found exactly once by
instance path. The probe is bound because the mutants check simulates a
flattened netlist that keeps only the cell instances, which are named after
the RTL hierarchy. A version that read ``dut.u_core.g_lane[1].lane_clk``
directly did not build there (``Can't find definition of 'u_core' in dotted
scope/variable: 'dut.u_core'``).

After power-on the bench writes PILOT_SEED, PILOT_LEVEL, SOFT_SCALE,
IRQ_ENABLE and CONTROL and reads back ID and PILOT_LEVEL. It then sends one
burst of 4,096 random samples, which needs no model vectors, waits for all
2,048 words and reads BURST_COUNT and STATUS. Each idle window is 2,000 cycles
long and starts 64 cycles after the last SPI frame, with ``in_valid`` low and
``in_i`` and ``in_q`` changing every cycle. All 23 gated clocks are held to no
edge there: the six unit gates, the register file's u_cg_regs, and u_cg_macro
and u_cg_read in each SRAM wrapper. The bound for the passes is three passes
of 4,096 / LANES = 2,048 reads. The counts below are from the bench's run
(``+seed=1``) in the coverage and mutants run at two lanes:

=============================  ==================  ================  ============
Window                         Gated clocks        Required edges    Edges
=============================  ==================  ================  ============
Idle after configuration       all 23              none              0
The burst's 4,096 samples      writer              at least 4,096    4,096
Last sample to the last word   estimator           at least 6,144    6,300
Last sample to the last word   lane 0, lane 1      at least 6,144    6,165 each
Last sample to the last word   packer              at least 2,048    2,049
Idle after the burst           all 23              none              0
=============================  ==================  ================  ============

The run takes less than 0.1 s and passes from zeros and from all ones. On RTL
copies it failed, as it should, in both idle windows with each of the two lane
mutants, and also with the writer gate's test enable tied high, with lane 0's
gate enable tied low, with the estimator's gate enable masked by
``pass_start``, and with u_cg_packer renamed. It does not look at the MBIST
clock during a March, at any gate in scan shift, or at the netlists.

Own checks
----------

``tests/xcheck/run.sh`` simulates the RTL, or a netlist given with
``--netlist``, in Icarus Verilog with the kit's models and fails if any
control output is unknown after reset. It passes on the RTL and on the
synthesized netlist. It failed, as it should, on a copy of the RTL with the
``irq`` reset removed and on a netlist with that flop's reset tied off.

``tests/scan/run.sh`` (``make scan``) writes the netlist of a placed or routed
database, traces the 16 chains from the scan data pins, and simulates the whole
chip in Icarus Verilog with the kit's models: power-on, SCAN loaded through the
TAP, two loads of a 0011 pattern and its inverse with a capture cycle between
them, and every ``out_soft`` bit checked against the input delayed by its
chain's length. It passes on the placed database in about 50 s. It failed, as
it should, on netlists with two scan data pins exchanged, with one scan data pin
moved back along the chain, and with one flop's scan enable tied low. The
simulation has no delays, so it cannot see the order of two neighbouring flops
or a hold problem in shift.

``tests/mbist/run.sh`` (``make mbist``) drives the chip through its pins
only. With ``test_mode`` high it selects MBIST in the TAP, sets run, polls the
MBIST register through the March and reads fail, done and run once done is set.
The first March runs without a fault and must end with done set and every fail
bit clear. Each macro then receives one fault in turn, and the March must set
that macro's fail bit and no other. At every macro's pins the bench checks each
operation against March C-, 10,240 operations on consecutive CLK cycles (10 for
each of the 1,024 words). The faults are injected by the bench into the kit's
behavioural model (its ``memory`` array and its ``A_DOUT`` bits):

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Macro (fail bit)
     - Fault
     - First wrong read (operation)
     - Wrong reads
   * - u_sram_0_0 (0)
     - word 0x000 bit 0 stuck at 0
     - 3072
     - 2
   * - u_sram_0_1 (1)
     - word 0x3FF bit 15 stuck at 1
     - 3070
     - 3
   * - u_sram_1_0 (2)
     - word 0x3FF bit 6 set when word 0x155 falls
     - 10239, the last compare
     - 1
   * - u_sram_1_1 (3)
     - word 0x1FF bit 9 inverted when word 0x200 rises
     - 4094
     - 2
   * - u_sram_2_0 (4)
     - A_DOUT[3] stuck at 0
     - 3072
     - 2048
   * - u_sram_2_1 (5)
     - A_DOUT[12] stuck at 1
     - 1024
     - 3072
   * - u_sram_3_0 (6)
     - word 0x2AA bit 9 stuck at 1
     - 2388
     - 3
   * - u_sram_3_1 (7)
     - word 0x3FF bit 15 set when word 0x000 falls
     - 10239, the last compare
     - 1

The bench passes on the RTL in about 15 s and on the routed netlist in about
75 s. It failed, as it should, on RTL copies with the fail bits copied at the
last compare instead of at done, with two fail bits exchanged, with one March
element run upwards instead of downwards and with done set one element early,
and on a netlist copy with one macro renamed. A done that rises one CLK cycle
before the fail bits settle cannot be seen through the TAP, since done takes
two TCK cycles to reach the register, and such a mutant passed. The faults rely
on the signal names of the kit's behavioural model, and there is one fault at a
time, with no address decoder fault.

``tests/chip/run.sh`` (``make check-chip``) measures the finished chip for the
targets that the sign-off command does not judge. At the slow corner with the
late derate, it reads the rising-edge clock arrival at every CLK sink from the
``in_clk`` port, the board's driver included, on each extraction that it is
given, and fails above 3.5 ns on any of them. ``make check-chip`` gives it the
slow corner's extraction of the views, and ``make signoff`` that one and the
fill timing check's extraction with the metal fill. A limit of 3.1 ns made it
fail on the slow corner's extraction of the first build of signoff_05 (3.165
ns) and pass on the nominal one (3.072 ns). It reports the SRAM clock lead against the
flops' mean arrival and the arrival spread of the sample and output registers.
It counts standard cells and macros against the core (52% within 2 points),
checks that the core is square, traces every CLK flop's clock back through
buffers to a clock gate (at least 90%), and compares doc/pinout.rst, the
interface document and the pad placement rules with the database. The falling
edge reaches 3.75 ns on the slow corner's extraction, and no CLK register
uses it. The
check failed, as it should, on database copies with the clock root changed to a
delay cell, with six unit clock gates bypassed, with the macros removed and with
three pads exchanged across edges, and with tightened limits.

``flow/check_layers.py`` (also in ``make check-chip``) reads the final DEF and
fails if any signal or clock wire reaches above Metal5, or if a signal port is
not on a bond pad. It failed, as it should, with the limit set to Metal4 and on
a DEF with one port moved off its pad.

``flow/check_views.tcl`` (``make views``) reads every hand-off view back: the
LEF against the netlist's ports, the timing netlist linked against the kit's
Liberty at all three corners, each model Liberty, each corner's SPEF with
nothing unannotated beyond the clock tree's dummy loads and the bond pads'
nets, and each mode's SDC. It also fails when the clock tree delay of the
models does not fall from slow to typical to fast. It failed, as it should, on
view sets with a missing model, a truncated GDS and Liberty, a renamed LEF pin,
a net removed from one SPEF, a misspelled pin in one SDC and a fast model
carrying the slow delays.

``tests/power/run.sh`` (``make power``) measures the power ratios on the
routed netlist. Verilator simulates the unchanged testbench on the netlist in
the ``workload``, ``quarter`` and ``idle`` runs, each of which must report
BENCH PASS, with zero-delay cell models written from the kit's Liberty
functions, since Verilator cannot run the kit's Verilog cell models. A fourth
run (``mbist``) only shows that the BIST enable probes toggle. OpenSTA then
reports power at the typical corner with the final SPEF from the activity of
each window. The windows are four slots of 4,608 cycles at full load from the
first sample of the second burst, one four-slot period in the quarter run, and
three slots of the idle run after its opening register reads, in which no
``in_valid`` cycle and no SCK edge may fall. The same script checks that
``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN`` of every macro stay low in the idle
window and that each of them toggles in the workload or MBIST run. The check
failed, as it should, on a netlist with one soft-output flop's D tied low, with
tightened limits, on power reports with a missing row or a wrong annotation
count, on an idle activity file with a forced ``A_MEN`` pulse, and with the
idle and workload activity files exchanged. Glitch power is not counted, since
the simulation has no delays.

``tests/antenna/run.sh`` (``make antenna``) runs the kit's antenna deck from a
copy, made in the build folder, that counts a gate's ratio only where no diode
is joined to it below the metal checked, since the kit's deck accepts a diode
that only a higher metal joins. The SRAMs' abstract carries no antenna figures,
so this is the only check that sees the gates inside them. It failed, as it
should, on the eco_01 layout, whose SRAM inputs had no diodes (74 markers at 16
gates, cumulative ratios of 242 to 253 against 200), and fails when the kit's
deck no longer has the lines that the copy changes.

On the two-lane chip of signoff_04 it found one gate over its ratio: the scan
data input (SCD) of ``u_core.u_estimator.pair[14]_reg``, whose scan hop from a
lane 0 flop reached a cumulative ratio of 201.3 at Metal3 (61.7 on Metal2 and
137.2 on Metal3) with no diode joined, in two markers on each layer from Metal3
up. The sign-off's antenna check and the kit's own deck passed the same layout.
OpenROAD's repair cannot see such a gate, because the platform's rules give it
a cumulative limit on Metal2 alone (``check_antennas`` reads 14,172 as the
cumulative limit on Metal3). The ECO stage now puts a diode beside each gate
listed in ``flow/antenna_pins.txt`` and reroutes its net. The script also
failed to find its report when it was run with a relative build path, since
KLayout writes the report relative to the layout's folder, and it now passes
absolute paths.

``flow/recommended.drc`` is an own deck of the sign-off's drc check, for the
chip and for the ECO copy (``[decks] own`` in both configurations), so that
a marker of it fails that check; a run without markers passes as the item
``own/recommended``. It checks the
kit's recommended rule TM2.bR: beside a TopMetal2 line wider than 5.0 um, over
a parallel run of more than 50.0 um, the space is at least 5.0 um. It reads the
three values from the kit's rule table at run time and checks without
shielding, since the kit's deck, run on its topmetal2 table in deep and in flat
mode, found no marker on two 10 um lines 4 um apart over 200 um: the edges of
each line shield the pair. On the TopMetal2 shapes of the grid stage with the
core rings 4 um apart, streamed with the pads and macros, it gave two markers,
one over the gap on each of the south and north edges, at (1165.92, 363.78)
and (1165.92, 1972.26), and none on the grid with the rings 5 um apart.
``tests/drc_own/run.sh`` (``make drc-own``, in ``make ci``) runs it on seven
drawn layouts and fails when a marker count differs from the one that the rule
gives: two 10 um lines 4 um apart over 200 um and over 50.5 um, and a 2 um
line 3 um beside a 10 um line, give one marker each; lines 5 um apart, lines
exactly 5.0 um wide, a run of 50 um and lines inside an inductor area give
none. It failed, as it should, on a version of the deck that kept the
shielding, which found no marker in the two cases of two wide lines. The
kit's other recommended rules have no counterpart here: the design has no npn
transistor (npn13G2.bR) and no MIM capacitor (MIM.gR), and the sign-off notes
the kit's bond pads against Pad.fR.

``make check-floorplan`` holds the placed database to the floorplan and scan
targets. It failed, as it should, on a copy with one macro turned to MX.

``flow/seal_fill.py`` (in the finish stage) checks the density of every fill
layer over the die and in 800 um windows at a step of 400 um, as the kit's
density deck takes them, against the limits that it reads from the kit's rule
values. It writes the table, with the margin of each layer in points, to
``build/reports/fill_density.txt`` and writes no GDS when a layer is out of
limits. It failed, as it should, on an empty die of 600 um (Metal1 and Metal2
over their 60% maximum, table written, no GDS). The earlier version of the
script failed, as it should, on a layout with a large Metal5 plate added, on a
layout without the ``clary_bdm`` cell and without the kit's KLayout setup.

``tests/fill/run.sh`` (in ``make signoff``, for the chip and for the ECO copy)
times the finished chip with its metal fill. The fill lies in the GDS alone, and
the sign-off cannot see it in the database either: its extraction gave the same
SPEF, net for net, with the GDS fill written into the database as fill objects,
with the platform's own fill, and with no fill (runs/fill_02.rst). The check
reads the metal fill of the GDS (Metal1 to TopMetal2), extracts the database as
the sign-off does, without the fill and with it as one grounded special net,
with the kit's ``IHP_rcx_patterns.rules`` at nominal and the sign-off's cut
resistances. The slow corner's SPEF scales the capacitance by 1.12 (maximum RC)
and the fast corner's by 0.88 (minimum RC), the resistance is left as
extracted, as in the sign-off. Every endpoint of func, shift and bist is then
timed, setup and recovery at the slow corner and hold and removal at the fast
corner, in a session for each mode, corner and SPEF. The check fails on an
endpoint below zero with fill, on a fill layer without fill, on endpoint sets
that differ between the two SPEFs, on a fill that adds no capacitance, on a
session that stops and on a line that it cannot read. Given the sign-off's
report, it also fails where its worst slack without fill differs from the
sign-off's by more than 2 ps. It failed, as it should, on a GDS with its Metal3
fill removed (no fill on Metal3), and on the rebuild of 577f45d, where the fill
took func setup to -0.478 ns.

Grounded fill bounds the load from above, since the fill floats in silicon and
a floating square adds less than a grounded one, and the coupling that a
floating shape passes from one signal net to another is not modelled. The ECO
stage repairs on parasitics extracted the same way, with the fill that the
finish stage's script draws on the routed layout (``flow/route_fill.tcl``).

Tester vectors
--------------

``tests/tester/run.sh`` (``make tester``) writes the tester files of
doc/test.rst from the routed database and the synthesized netlist, and
``tests/tester/play.sh`` plays each of them on the routed netlist in Icarus
Verilog with the kit's models. The player drives the pins at the drive times of
the files and compares TDO and ``out_soft`` at their strobes, and it fails on
any mismatch. The four files pass on the routed two-lane chip of run
signoff_04 without delays: ``tap_idcode.vec`` (156 compares),
``tap_mbist.vec`` (1,337 compares, a fault-free March with done and no fail
bit), ``scan_flush.vec`` (3,164 compares) and ``scan_capture.vec`` (2,986
compares). The whole script took 33 s. On the four-lane chip of signoff_03 the
scan files held 3,731 and 3,578 compares. The player failed, as it should, on a copy of ``tap_idcode.vec`` with one
expected TDO bit inverted and on a copy of ``scan_capture.vec`` with one
expected bit inverted, where it named the flop behind the bit
(``u_core.u_regs.rd_data[10]_reg``).

``scan_capture.vec`` is a shift, capture and shift test. It loads one random
value into every scan flop (seed 1), gives one CLK edge with ``in_valid`` low
and the same random values on the scan inputs, and shifts every flop out. Its
expected bits come from the same capture on the synthesized netlist, which has
no chains: each flop there is clocked once with its loaded value forced on its
data input, found by the instance name, and read after the capture edge. On
signoff_04 all 3,006 scan flops of the routed netlist are matched by name, and
the 141 flops found only in the synthesized netlist are the SCK and TCK flops,
which are not scanned. The 64 read registers of u_sram_0_1, u_sram_1_1,
u_sram_3_0 and u_sram_3_1 capture the unknown read data of the SRAM model in
the synthesized netlist and are not compared. In this pattern 678 flops change
their value.

Timing-annotated simulation
---------------------------

``tests/sdf/run.sh`` (``make sdf-sim``) writes an SDF file of the routed
database at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with
OpenSTA's ``write_sdf``, from the kit's Liberty of each corner and the SPEF of
that corner from the views stage. The slow runs take the late value of each
delay and the fast runs the early one. Each corner runs the scan shift bench
of ``tests/scan``, the MBIST bench of ``tests/mbist`` (one fault-free March and
one March with a fault in each SRAM) and the four tester files. On the
two-lane chip of run signoff_04 the script took 631 s, with at most three
simulations at a time, and every run passed at both corners.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Slow SDF
     - Fast SDF
   * - scan shift bench
     - pass, 229 s
     - pass, 236 s
   * - MBIST bench, nine Marches
     - pass, 226 s
     - pass, 240 s
   * - ``tap_idcode.vec``
     - pass, 32 s
     - pass, 28 s
   * - ``tap_mbist.vec``
     - pass, 50 s
     - pass, 66 s
   * - ``scan_flush.vec``
     - pass, 106 s
     - pass, 108 s
   * - ``scan_capture.vec``
     - pass, 74 s
     - pass, 64 s

On the four-lane chip of run signoff_03 the MBIST bench failed at first at the slow corner because of its own
sampling, not because of the chip. It read each macro's ``A_DOUT`` at the first
falling CLK edge after the read, which holds only without delays. At the slow
corner the read data arrives 7.2 ns after the macro clock, which itself comes
1.7 ns after the CLK pin, so the bench saw the previous word wherever the data
changed between two reads, four to seven times per macro and March. The MBIST
register read through the TAP was right in all nine Marches. Three further
errors came from X on the macro pins at 6 ns, before reset, which the bench
counted as an operation. The bench now takes the read data 9.5 ns after the
read's macro clock edge, just ahead of the next one, and judges the pins only
after ``rst_n`` has released.

The tester run failed, as it should, with the slow SDF altered to give one
flop of chain 0 a clock-to-output delay of 41 ns (115 misses in
``scan_flush.vec``). Probes in the annotated netlist show the delays at work:
``out_soft[0]`` changes 7.2 to 7.4 ns after the rising ``in_clk`` edge at the
slow corner and 2.8 to 3.1 ns at the fast corner.

Icarus Verilog 13 cannot annotate everything that the SDF holds, and the
script works around three of its limits:

* It splits every SDF instance path at its dots, escaped or not, so the flat
  names of the routed netlist (``u_core.u_lane0.x[3]_reg``) are not found
  (``SDF ERROR: ...: Submodule u_core in port path not found!``). The script
  rewrites the names to plain identifiers in the netlist and the SDF alike.
* It finds each instance by a linear search of its parent, and its
  ``-ginterconnect`` handling of the 135,204 INTERCONNECT entries would have
  taken about 45 minutes at the rate measured in a trial. The script puts the standard cells into groups of up to
  400 and turns each wire delay into a delayed assignment in front of its load
  pin (134,251 of them at the slow corner). The annotation then takes about
  30 s.
* It reads no bit index in an IOPATH (``SDF ERROR: ...: Invalid/malformed
  IOPATH`` for ``A_DOUT[0]``, after which the rest of the file is lost), and the
  SRAM model has one path per clock to the whole bus (``sorry: multi-bit module
  path delays are currently not fully supported. : using the LSB delay for all
  bits.``). The script gives each macro one path with the latest (slow) or
  earliest (fast) of its 16 bit delays, which lie at most 0.09 ns apart.

These parts are not annotated:

* Timing checks. Icarus warns ``Timing checks are not supported. Delayed
  reference and data signals become copies of the original reference and data
  signals.`` at every timing check of the models, and it ignores SDF TIMINGCHECK entries (``SDF
  WARNING: ...: TIMINGCHECK not supported.`` in a trial), so the script leaves
  them out. No setup, hold, recovery or pulse-width violation can be reported.
  A run fails only where a delay changes the value that a flop or the tester
  takes.
* The flops' ``ifnone`` clock paths (``sorry: ifnone with an edge-sensitive path
  is not supported.``). Their conditional paths on SCE carry the SDF's
  clock-to-output delays.
* The enable path of the TDO pad. The kit's model has no path from ``c2p_en``
  (``SDF ERROR: ...: Unable to match ModPath c2p_en -> pad in
  ...u_pad_tdo``), so TDO turns on and off without the pad's 3.6 to 4.1 ns.
* The SRAM's BIST clock. Its Liberty view has no arc from ``A_BIST_CLK`` to
  ``A_DOUT``, and the model would use its own 1.0 ns there. Both macro clocks
  come from one gated net, so the script gives the BIST clock the delays of
  ``A_CLK``.
* The wires from the chip ports to the pads (27 entries, 0.20 to 0.28 ns), since
  the bench drives the pads, and 884 wires to antenna diodes and bond pads,
  which the timing netlist leaves out. OpenSTA reported 450 drivers without
  parasitics on the four-lane chip, which are the clock tree's dummy loads and
  the pad nets, and 571 on the two-lane chip, which were not listed.

The kit's models have a resolution of 10 ps, and the script copies them with
1 ps so that the wire delays keep their values.

Zero-delay runs
---------------

Apart from the runs of ``make sdf-sim``, every netlist simulation of the
project has no delays: the four-state check, ``make scan``, ``make mbist``,
``make tester`` and the power runs. The scan and MBIST benches and the tester
files were also run with delays as above. The netlist simulations of the power
runs have none.


Not covered
-----------

The power simulations have no delays, so they cannot see glitch power. The
runs with SDF (scan shift, MBIST and the tester files) take the cells' and
wires' delays but no timing check, since Icarus does not support them, so a
setup or hold violation shows only where it changes a captured value.

The sign-off's timing does not see the metal fill, in the GDS or in the
database, and ``tests/fill/run.sh`` stands in for it with grounded fill, an
upper bound on the load that leaves out the coupling through floating fill.
The thinnest fill density margins of fill_01 are GatPoly
(2.7 points above its minimum), the global Activ density (3.1 points) and the
global Metal2 density (3.4 points). The Activ and GatPoly fill is confined to
the area outside every cell, 17% of the die, so a layout with less room
between the pad ring and the core can stop the finish stage on its own density
check.

``flow/recommended.drc`` checks TM2.bR alone. No other rule of the kit's deck
was searched for a two-layer check that the edges of the same shapes shield
in the same way, and the kit's extra rules are left out of the sign-off's
drc check at a release of over 10,000 cells.

The main testbench and the five extra benches (four-state, scan, MBIST,
tester and clock gating) each declare the chip's pins and instantiate
``clary_bdm`` on their own, so about 40 lines are repeated in six files and a
change of the chip's ports must be made in each of them.
