Clary-BDM design review
=======================

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every finding below is shown by a failing case. The bench runs are
runs of the top-level testbench (tb/clary_bdm_tb.sv), named by their ``test=``
argument.


Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``rst_n`` rises while ``spi_cs_n`` is high and SCK is idle. A frame
       logic reset released in step with SCK swallows the first two SCK edges
       of the next frame, so the first write after reset is lost or lands at a
       wrong address.
     - serious
     - The frame logic is cleared asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` is high and leaves reset when ``spi_cs_n`` falls. A frame
       during which ``rst_n`` was low is discarded whole.
     - ``test=resets``, ``test=reset_min`` (two seeds)
   * - 2
     - With MISO launched on the rising edge one cycle ahead of the host's
       sampling edge, the first data bit leaves on the edge that captures the
       last address bit, before the register has crossed from CLK.
     - serious
     - A read frame has a turnaround byte, in which the register is fetched
       and loaded into the MISO shift register.
     - ``test=registers``, ``test=reset_min`` (two seeds)
   * - 3
     - At the burst interval (4,608 cycles as planned, 6,656 with two lanes) a
       burst is always in flight. The writer's
       one pilot generator is busy with the next burst while the lanes need
       LANES chips per cycle, and a register write can land between two passes
       of one burst, so the output cannot be bit-exact.
     - serious
     - Each buffer keeps a burst context with the seed, level and scale copied
       at the first sample. Each lane has its own pilot generator, which
       restarts from the context's seed at every pass.
     - ``test=workload``, ``test=registers``
   * - 4
     - The coarse correlations are taken on raw samples, so their plain sum
       rotates with the frequency offset. At pi/8 per segment the 16 terms
       cancel, and above pi/8 the sum is at least 13 dB low, so refinement 1
       starts from a wrong phase and gain.
     - serious
     - The writer adds each correlation times the conjugate of the previous
       one, and the initial estimate rotates every correlation by its
       segment's share of the frequency before adding them. The latency budget
       gives the initial estimate 72 cycles and each turnaround 48.
     - ``test=workload``
   * - 5
     - The CLK reset synchronizer flops are in the scan chains. In shift the
       first 0 that reaches the second stage resets every CLK flop, the chains
       included.
     - serious
     - While scan is selected the CLK reset comes straight from the ``rst_n``
       pad, which the tester holds high while shifting. BIST keeps the
       synchronized release.
     - scan shift simulation through every chain on the final netlist
   * - 6
     - A static TCK-domain selection driving A_BIST_EN can drop it while
       A_MEN or A_BIST_MEN is high (``trst_n``, an instruction update,
       ``test_mode`` rising in a pass), which breaks the macro's rule of a
       quiet cycle on each side. A clock gate enabled by A_MEN alone leaves
       the BIST port without a clock.
     - serious
     - A_BIST_EN comes from a CLK register in the MBIST controller, behind an
       interlock that holds both enables low for a cycle on each side. A loss
       of selection stops the March first. Each wrapper gate is enabled by
       A_MEN or A_BIST_MEN and drives both clock pins.
     - ``test=mbist``, ``test=modes``
   * - 7
     - The core was sized at 20 um2 per cell. Scan, clock tree and repair bring
       the routed chip to about 26.5 um2 per cell, so a 1,570 um core ends near
       60% utilization with the lane band above 75%.
     - serious
     - The core is sized from the routed area, about 1,690 um, corrected at
       first placement and fixed at RTL freeze. The estimator strip runs the
       full core width.
     - floorplan check script on the placed and routed database, synthesis
       record in runs/ (cell count)
   * - 8
     - The output pad's rising edge is about 0.35 ns slower than its falling
       edge at the fast corner. A falling data bit reaches the pin before the
       rising ``out_clk`` edge, a hold violation of about 0.4 ns.
     - serious
     - Each ``out_soft`` and ``out_valid`` path has about 0.7 ns of delay
       after its register at the fast corner, sized by hand.
     - sign-off timing in every mode at both corners (``signoff run``),
       ``test=outclk``
   * - 9
     - Done and the eight fail bits, synchronized separately, can show done
       with a fail bit still 0.
     - minor
     - Done is set one cycle after the last compare is registered and is the
       only bit synchronized. The fail bits are held data qualified by it.
     - ``test=mbist`` for the fault-free March, and the MBIST bench
       (``tests/mbist/run.sh``) on the RTL and the routed netlist, which runs
       the March with one fault in each macro in turn. Two of the faults are
       first read by the last compare, and each must still set its fail bit.
   * - 10
     - With LANES = 3 one bank has no lane and the pass length is fractional.
     - minor
     - LANES is 4 or 2.
     - synthesis record in runs/ (LANES and cell count)
   * - 11
     - A 0.5 ns SRAM clock lead does not cover an address hold of up to 1.0 ns
       at a realistic clock slew.
     - minor
     - The macro clocks lead by about 0.9 ns, which leaves about 2.7 ns of
       setup on the read path.
     - sign-off timing at both corners (``signoff run``), clock tree record
       (SRAM clock lead)
   * - 12
     - A hold delay of 1.5 ns on the sample inputs is too low for the clock
       insertion.
     - minor
     - About 2.2 ns at the slow corner for 3.0 ns of insertion and 2.7 ns at
       the 3.5 ns limit, which leaves about 4 ns of setup slack.
     - sign-off timing at both corners (``signoff run``)
   * - 13
     - The cell ceiling of 64,000 looks loose against an estimate of 32,000,
       and 48,000 would be tighter.
     - minor
     - Not changed. The ceiling is twice the estimate because synthesis
       settings alone move the count by half, and the size check already
       leaves buffers and ties out.
     - synthesis record in runs/ (cell count)


Later findings
--------------

A later reading of the architecture found four more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 14
     - The ``shift`` mode held the scan enable at 1 by case analysis, so the
       switch of ``in_valid`` between shift and capture was never timed. A
       late scan enable at a scan flop or a clock gate corrupts the capture
       cycle.
     - serious
     - The ``shift`` mode holds only ``test_mode`` and the SCAN selection
       constant. The paths from ``in_valid`` to every scan flop and every clock
       gate's test enable are timed at 25 MHz in setup and hold.
     - sign-off timing in every mode at both corners (``signoff run``), scan
       shift simulation through every chain on the final netlist
   * - 15
     - ``rst_n`` is released while ``in_valid`` is high in the middle of a
       burst. A writer that starts at the first valid sample after release
       joins the tail of that burst to the head of the next and outputs it as
       one burst.
     - serious
     - The writer is armed only after it has sampled ``in_valid`` low once
       since reset, a BIST hold-off or CONTROL.ENABLE low. A burst whose start
       fell in reset is ignored whole, and so is a burst that follows it back
       to back.
     - ``test=resets``, ``test=reset_min`` (two seeds)
   * - 16
     - ``out_clk`` taken behind the packer's clock gate stops whenever the
       packer is idle, in reset or in test, and the hub can miss the fall of
       ``out_valid`` after a burst's last word.
     - serious
     - ``out_clk`` is taken from the ungated clock on the east branch, ahead
       of the packer's gate, and balanced against the gated output registers.
       It runs whenever ``in_clk`` runs.
     - ``test=outclk``, sign-off timing in every mode at both corners
       (``signoff run``)
   * - 17
     - The summed residual phase of a refinement pass belongs to the middle
       of the burst, symbol 2,047.5. Applied at symbol 0 together with the new
       frequency correction, it leaves a phase error of the correction times
       2,047.5 symbols.
     - serious
     - The new frequency correction times 2,047.5 is subtracted before the
       symbol-0 phase is updated. The initial estimate rotates each segment
       correlation to its segment's centre, symbol 256 s + 127.5.
     - ``test=workload``


Changes during implementation
-----------------------------

Three choices made while the RTL was written changed the architecture and were
worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - The segment correlations Cq are stored once, not for each buffer. A
       burst filling the other buffer could overwrite them before the
       estimator has read them.
     - minor
     - No change needed. The estimator reads all 16 within 50 cycles of taking
       a buffer, and the other buffer's first Cq is written no earlier than
       240 cycles after that take, because that burst can only start once its
       buffer is free. F, seed, level and scale stay per buffer.
     - ``test=drops`` (a burst swept across the end of an output pass, back
       to back bursts), ``test=workload``
   * - 19
     - A rounded soft value maps small negative z to 0, so the sign bit read
       as a hard decision disagrees with the lane's decision and the symbol
       error rate doubles (3.1e-3 against 1.6e-3 at 10 dB Es/N0).
     - minor
     - The soft value is truncated, so its sign bit equals the decision.
     - ``test=workload``, tests/cases/workload_summary.txt
   * - 20
     - The writer forms each segment's frequency product with a serial
       multiplier, so F is final 10 cycles after the last sample instead of 4,
       which takes 6 cycles of the latency margin.
     - minor
     - Accepted. The turnarounds came out shorter than budgeted, and the
       measured latency is 2,213 cycles against the bound of 2,250 with four
       lanes, and 4,261 against 4,298 with two (``test-lanes4``, ``test=workload``).
     - ``test=workload`` (``latency_cycles``)


Two-lane revision
-----------------

The change from four lanes to two after the first synthesis was reviewed the
same way, by working the two-lane data flow, the widths and the floorplan
through by hand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - The lane shares one soft multiplier between I and Q, which serves while
       a lane reads every other cycle. With two lanes each lane reads every
       cycle in the output pass, so the next symbol's load overwrites Q before
       it is scaled and every output byte carries the next symbol's I in both
       nibbles.
     - serious
     - Each lane scales I and Q of one symbol in the same cycle with two soft
       multipliers, at both lane counts.
     - ``test=workload`` bit-exact at LANES = 2 and at LANES = 4
       (``make test-lanes4``)
   * - 22
     - With two lanes each lane sums 128 symbols per segment. At
       PILOT_LEVEL 0xFFF, full-scale samples and zero frequency, refinement 2
       gives about 135,000 per symbol, so the sum wraps a 25-bit accumulator
       while the model forms the 27-bit segment sum exactly.
     - serious
     - The lane accumulators are sized for 256 / LANES symbols, 26 bits at two
       lanes, and every accumulator width in the specification is derived for
       the lane count.
     - ``test=extreme`` bit-exact at LANES = 2, and failing on an RTL copy
       whose accumulator is cut to 25 bits
   * - 23
     - The floorplan sized the core at 26.5 um2 per planned cell, which for
       the two-lane cell count gives a core near 1,780 um and a die over the
       area goal.
     - minor
     - The core is sized from the two-lane synthesized area with the growth
       measured on the routed four-lane chip (scan flops, tree, repair and
       ECO cells, 1.14) and 1% for spare cells.
     - floorplan record of the two-lane chip, the die area goal of the
       sign-off


Review of the first full pass
-----------------------------

The four-lane chip of run signoff_03 was read against the requirements and its
own records after the first full pass.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 24
     - The sign-off counted 8,796 excepted endpoints of 38,003 timed (23%),
       and the clock-pair bounds between clk and sck or tck named whole
       clocks, so a new path between the clocks would have been bounded
       without a reason.
     - minor
     - The clock-pair bounds start at the crossing registers, and the
       asynchronous-input bound ends at the registers' asynchronous pins. Of
       the excepted endpoints 3,698 in shift are the CLK flops' reset pins,
       which rst_n reaches directly while scan is selected. No CLK-to-CLK path
       is under a false path or a max delay.
     - runs/exceptions_01.rst, ``flow/exception_table.py`` in ``make signoff``
   * - 25
     - The SRAM clocks were built 0.77 ns ahead of the mean flop clock against
       the planned 0.9 ns, so the planned hold cover of the address pins was
       not shown.
     - minor
     - The planned figure is corrected to the lead built, and the setup and
       hold slack at every macro pin group is reported in every mode at the
       slow, typical and fast corners.
     - ``make macro-pins`` in ``make signoff``, the specification's Memories
       section
   * - 26
     - The metal fill is written after the parasitic extraction, so no
       signed-off timing has seen its coupling to the signal wires.
     - minor
     - The effect of the fill is measured on the worst setup and hold paths
       at the slow and fast corners with the fill shapes added to the
       extraction, and stated with its method. The sign-off itself does not
       extract the fill, in the GDS or in the database (runs/fill_02.rst).
     - runs/fill_01.rst, runs/fill_02.rst, ``tests/fill/run.sh`` in
       ``make signoff``
   * - 27
     - The fill left thin density margins: GatPoly 1.0 point above its
       minimum, Activ 2.9 and one Metal3 window 2.8.
     - minor
     - Each layer's lowest and highest window are tabulated against its rule
       by the fill script, and the thin layers are filled harder (paired
       Activ and GatPoly bars, a second Metal3 pattern in thin windows).
     - runs/fill_01.rst, the density table of the finish stage, the kit's
       DRC deck in the sign-off
   * - 28
     - On the two-lane chip the scan hop from a lane 0 flop to the scan data
       input of ``u_core.u_estimator.pair[14]_reg`` reaches a cumulative
       antenna ratio of 201.3 against 200 at Metal3, with no diode joined.
       The router's check and the sign-off's antenna check read no
       cumulative limit above Metal2 from the platform's rules and pass it.
     - minor
     - The ECO stage puts a diode beside each gate listed in
       ``flow/antenna_pins.txt``, and the stricter antenna deck runs in
       ``make signoff``.
     - ``tests/antenna/run.sh`` in ``make signoff``, runs/signoff_04.rst,
       runs/release_1_0.rst
   * - 29
     - With the metal fill as grounded metal, the estimator's soft-gain
       broadcast into lane 0's soft multipliers, the ``func_hold`` fan-out
       into the estimator and, in shift mode, the reset tree fall below zero
       slack (-0.478 ns in func, from +0.028 ns without fill), though the
       sign-off, which does not see the fill, passes them.
     - serious
     - Each lane keeps its own copy of the soft gain. The ECO stage repairs on
       parasitics that include the fill of the routed layout, resizes the
       slow reset-tree buffers and holds slews to 1.0 ns. Every endpoint of
       every mode is timed with the fill in ``make signoff``.
     - ``tests/fill/run.sh`` in ``make signoff``, runs/fill_02.rst,
       runs/release_1_1.rst
   * - 30
     - The metal-only ECO example had no timing, electrical, antenna, grid,
       IR, DRC or LVS run, and ``make signoff`` did not build it.
     - minor
     - ``make signoff`` builds the ECO copy from the finished chip and runs
       its whole sign-off and the project's layout scripts on it, beside the
       chip's.
     - ``make signoff``, runs/eco_metal_03.rst, runs/release_1_1.rst


Boundary-scan revision
----------------------

The revision that adds the boundary-scan register was reviewed before its
implementation by reading the plan, the TAP, the pads, the constraints and the
clock tree as built. The die area (about 5.45 mm2 against the goal of 5.5 mm2)
and the cell count were worked through and fit.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 31
     - Mode ``extest`` gave the system data inputs 40% of the TCK period
       against ``tck``. Each of them still reaches core registers on ``clk``
       or ``sck``, and an ``in_i`` bit launched 40 ns after a TCK edge meets
       the writer's 10 ns edge at about -30 ns. A crossing may carry only a
       bound, a bound is at most 10 ns, and a clocked port keeps its hold
       check, so the mode could not be constrained.
     - serious
     - In ``extest`` every system input is asynchronous, with no input delay,
       a bound of one CLK period from the pin to every register that it
       reaches and no hold check. The 40% of the TCK period stays on the 20
       outputs and the TAP's pads.
     - sign-off of mode ``extest`` (sdc, constrained and slack checks of
       ``signoff run``), ``test=bscan`` (EXTEST captures a walking one and a
       walking zero on every input)
   * - 32
     - Every capture into the boundary register was bounded as a crossing.
       An ``spi_mosi`` bit already spends 16 ns of input delay outside the
       chip, more than the 10 ns bound, and a bound needs its hold check cut,
       which a clocked port keeps.
     - serious
     - The captures from the clocked data pads (``in_i``, ``in_q``,
       ``in_valid``, ``spi_cs_n``, ``spi_mosi``) are timed against the clock
       edges with setup and hold, with hold delay on the capture branch only,
       and listed among the crossings. The captures of the core's outputs
       and of the unclocked and clock pads keep a bound.
     - sign-off slack in ``func``, ``shift`` and ``bist`` with those paths
       timed, the crossing tables of signoff/clary_bdm.toml and of the
       specification (section Clocks and modes)
   * - 33
     - The kit's input pad has no pull-up, so an undriven TMS or TDI does not
       read as 1. With EXTEST at 0b0000, a floating TMS near 0 and a TDI held
       low could load EXTEST during operation and take every output from the
       core.
     - serious
     - EXTEST is 0b0110 and 0b0000 selects BYPASS. The specification states
       the deviation from IEEE 1149.1, and the integration notes and the BSDL
       description require board pull-ups on ``tms`` and ``tdi`` and a
       pull-down on ``trst_n``.
     - ``test=bscan`` (an all-zeros instruction gives BYPASS with the
       outputs on the core, and ``trst_n`` held low through TMS and TDI
       activity keeps them there)
   * - 34
     - The forwarded clock passes an output multiplexer like its data, and
       the sign-off gives no credit for buffers shared between a clock and
       its data through it, which takes about 0.12 ns of the soft outputs'
       hold margin at the fast corner.
     - minor
     - The soft outputs' hold delay cells are sized again.
     - output hold of every mode at the fast corner (``signoff run``)
   * - 35
     - From the falling TCK edge a boundary output has 10 ns, and a
       ring-wide TCK tree, the soft outputs' delay cells and the pad would
       leave about 0.5 ns.
     - minor
     - The multiplexer stands at the pad, after the delay cells.
     - output setup of mode ``extest`` at the slow corner (``signoff run``)
   * - 36
     - The clock tree stage moves every load of the ``in_clk`` pad's net
       behind the root buffer, which would put the boundary cell's observe
       flop on the CLK trunk.
     - minor
     - The stage keeps that flop on the pad side of the root buffer.
     - the clock tree record of run bscan_01, which lists the CLK sinks
   * - 37
     - The ECO stage repaired hold on the fast corner's extraction with the
       metal fill as grounded metal. Fill only adds load and so flatters
       hold. The repair aimed at 0.05 ns and the sign-off, which sees no
       fill, read +0.028 ns on the scan hop from lane 0 into the wrapper of
       SRAM 0_1.
     - serious
     - Hold is repaired on the fill-free fast extraction, as the sign-off
       times it, and setup on the slow extraction with fill.
     - the sign-off's hold slack at the fast corner beside the repair's
       target in runs/release_1_2.rst
   * - 38
     - The core ring's VDD and VSS rings, each 10 um wide, lay 4 um apart on
       TopMetal2 along the whole south and north edges of the core, against
       the kit's recommended rule TM2.bR (5 um beside a TopMetal2 line wider
       than 5 um over a run of more than 50 um). The kit's deck, run in deep
       or flat mode on its topmetal2 table, gives no marker there, since each
       line's own edges shield the pair, and the sign-off passed the layout.
     - minor
     - The rings are 5 um apart on both top metals. The sign-off's drc check
       runs ``flow/recommended.drc``, which checks TM2.bR without shielding,
       on the chip and on the ECO copy.
     - the sign-off's drc check (item ``own/recommended``),
       ``tests/drc_own/run.sh`` in ``make ci``, runs/release_1_4.rst
