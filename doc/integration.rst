Clary-BDM integration notes
===========================

Clary-BDM is a burst demodulator in IHP SG13G2. Bursts of I and Q samples
enter on the west edge, one sample per ``in_clk`` cycle, and two soft symbols
per cycle leave on the east edge with a forwarded clock, ``out_clk``. A host
sets the registers and reads the counters over SPI, and a tester reaches scan
and memory BIST through an IEEE 1149.1 TAP. The chip is built with two lanes
and eight 1024 x 16 SRAM macros.

Clary-BDM is delivered as a finished die of 2,331 um square with a ring of 66
pads, a seal ring and metal fill. The chip is flat: every view describes the
level ``clary_bdm``, and no partition is handed over on its own. The delivery
consists of the views described below, the pinout (Clary-BDM pinout,
doc/pinout.rst), the timing at the pads (doc/port_timing.rst) and these notes.
The ports, registers and protocols are specified in the Clary-BDM interface
(doc/interface.rst), which remains the reference wherever these notes
summarize it.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
layout database and reads each of them back. ``make views-commit`` copies the
abstract, the timing models and the constraints into ``views/``, where the
sign-off's rebuilt check compares them with a fresh build. The first line of
each committed file names its generator, and no file carries a date or a path
of the build machine, so two builds from one database give the same bytes.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - File
     - Committed
     - Contents
   * - ``clary_bdm.gds``
     - no
     - the final layout, with seal ring and fill
   * - ``clary_bdm.lef``
     - yes
     - abstract of the die, class BLOCK, with the 48 signal ports and the four
       supply nets on the 70 um bond pads (TopMetal2), and an obstruction over
       the rest of the die on every layer
   * - ``clary_bdm_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - yes
     - timing models of the functional mode, one corner each
   * - ``clary_bdm.v``, ``clary_bdm_pg.v``
     - no
     - the netlist for timing (cells with a Liberty view) and the physical
       netlist with every instance and the supply ports
   * - ``clary_bdm_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``, ``_fast_1p32V_m40C.spef``
     - no
     - parasitics of the routed wires for each corner
   * - ``clary_bdm_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - yes
     - the constraints of each mode, as the sign-off reads them
   * - ``clary_bdm.sha256``
     - no
     - SHA-256 checksums of the GDS, the netlists and the SPEF files, for the
       release record

The platform has one set of extraction rules. The typical SPEF uses it as it
is, and the slow and fast files scale capacitance by +12% and -12% and
resistance by +2% and -2%, which is the spread of the kit's minimum and maximum
rules on this chip.

Timing models
~~~~~~~~~~~~~

The timing models are written by ``write_timing_model`` from the functional
SDC without the board's driving cell, since the writer would otherwise count
it into every arc. They hold the clock latency inside each arc, so a model is
pessimistic for ``irq`` (1.76 ns at the slow corner in the run named below),
and ``rst_n`` and ``trst_n`` have bounds of the same kind. ``test_mode`` has no
arc, since the functional mode holds it at 0. The models carry no power data.

``out_clk`` is modelled by its arcs from ``in_clk``, and the board defines it as
a generated clock on the model's ``out_clk`` pin, as the functional SDC does.
The writer gives every edge arc to an output both a rise and a fall table, also
where no path makes that transition, which gave ``out_clk`` a fall on the
rising edge of ``in_clk`` with a negative delay. ``make views`` drops each table
that has no arrival behind it in the flat design, so the generated clock takes
its latency from the real edges.

``make check-model`` places each model in a wrapper with the ports of the chip,
times it with the functional SDC and compares the slack of every budgeted port,
by edge, with flat timing of ``clary_bdm.v`` and the SPEF of the same corner.
The models read more setup and hold slack than the chip has at the inputs,
for three reasons:

* The writer sets the SDC's derates aside while it measures, so the setup and
  hold figures of the inputs hold the delays without the early and late
  derates of 0.95 and 1.05 that the sign-off applies to data and clock paths.
  This is the larger part.
* The writer measures from an ideal edge at each port, while the board's
  ``sg13g2_buf_4`` drives the pad with an edge of 0.26 to 0.40 ns at the slow
  corner, which slows the pad cells.
* The model gives each input pin one capacitance, the largest of the pad's
  range, so in the wrapper the driving cell is slower on the early clock edge
  than on the chip.

With the derates and the driving cell taken out of the constraints on both
sides, the models and flat timing agree within 0.5 ps at every budgeted input.
The writer has no setting that keeps the derates, so the difference is not
corrected in the models. At ``tdo`` the model holds one delay for each edge,
the longest, so the hold check loses the shorter path through the enable of
the tri-state pad.

The margins below must be taken off the setup and hold slack that a model gives
for each group of ports. Each cell gives the margin, with the largest optimism
that ``make check-model`` measured (model slack minus flat slack) in
parentheses. A negative figure means that the model is pessimistic. The
figures are from ``make views`` and ``make check-model`` on the final database
of the two-lane chip of release 1.1 (the build of runs/fill_02.rst, equal to
that of run release_1_1), and ``make check-model`` fails when a build exceeds a
margin or reads more than 0.5 ns less slack than flat timing. On the two-lane
views of signoff_04 it failed first at the hold of ``tdo`` at the fast corner
(0.761 ns of optimism against the four-lane margin of 0.75 ns), and on those of
release 1.1 at the hold of ``tdo`` at the slow corner (1.711 ns against 1.70 ns),
so the three ``tdo`` hold margins were raised by 0.05 ns each time. Every other
group kept its four-lane margin.

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - Ports
     - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``in_i``, ``in_q``, ``in_valid``
     - setup
     - 0.45 (0.426)
     - 0.30 (0.284)
     - 0.25 (0.205)
   * - ``in_i``, ``in_q``, ``in_valid``
     - hold
     - 0.30 (0.285)
     - 0.20 (0.180)
     - 0.15 (0.118)
   * - ``out_soft``, ``out_valid``
     - setup
     - 0.05 (-0.113)
     - 0.05 (-0.072)
     - 0.05 (-0.047)
   * - ``out_soft``, ``out_valid``
     - hold
     - 0.05 (0.029)
     - 0.05 (0.018)
     - 0.05 (0.012)
   * - ``spi_cs_n``, ``spi_mosi``
     - setup
     - 0.40 (0.299)
     - 0.25 (0.206)
     - 0.20 (0.151)
   * - ``spi_cs_n``, ``spi_mosi``
     - hold
     - 0.25 (0.138)
     - 0.15 (0.082)
     - 0.10 (0.052)
   * - ``spi_miso``
     - setup
     - 0.05 (0.017)
     - 0.05 (0.003)
     - 0.05 (0.001)
   * - ``spi_miso``
     - hold
     - 0.15 (0.070)
     - 0.10 (0.053)
     - 0.10 (0.036)
   * - ``tms``, ``tdi``
     - setup
     - 0.30 (0.283)
     - 0.25 (0.194)
     - 0.20 (0.145)
   * - ``tms``, ``tdi``
     - hold
     - 0.15 (0.132)
     - 0.10 (0.081)
     - 0.10 (0.051)
   * - ``tdo``
     - setup
     - 0.20 (0.124)
     - 0.20 (0.090)
     - 0.15 (0.078)
   * - ``tdo``
     - hold
     - 1.75 (1.711)
     - 1.20 (1.116)
     - 0.85 (0.773)

The margins hold for the driving cell and the 8 pF load of the specification.
Flat timing with the netlist and SPEF remains the reference for any
board-level budget.


Pads and supplies
-----------------

The 66 pads are spread over the four edges of the die as listed below. The
Clary-BDM pinout gives every pad with its instance, cell, port and the centre
of its 70 um bond pad. It is written by ``make pinout`` (flow/write_pinout.tcl)
from the final layout database, so it is the reference for the bond diagram.

============  =====  ==========================================================
Edge          Pads   Contents
============  =====  ==========================================================
West          18     ``in_i[7:0]``, ``in_q[7:0]``, ``in_valid``, ``in_clk``
East          18     ``out_soft[15:0]``, ``out_valid``, ``out_clk``
North         15     ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
                     ``irq``, ``test_mode``, VDD 3, VSS 2, IOVDD 2, IOVSS 2
South         15     ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``rst_n``,
                     VDD 2, VSS 3, IOVDD 2, IOVSS 2
============  =====  ==========================================================

``in_clk`` is placed at the middle of the west edge and ``out_clk`` at the
middle of the east edge. Every pad is a cell of the kit's IO library:

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Cell
     - Pads
     - Use
   * - sg13g2_IOPadIn
     - 27
     - every input, clocks included
   * - sg13g2_IOPadOut30mA
     - 20
     - ``out_soft``, ``out_valid``, ``out_clk``, ``spi_miso`` and ``irq``,
       30 mA drive, always driven
   * - sg13g2_IOPadTriOut30mA
     - 1
     - ``tdo``, 30 mA drive, driven only in Shift-IR and Shift-DR
   * - sg13g2_IOPadVdd
     - 5
     - core supply VDD, ``u_pad_vdd_n0`` to ``u_pad_vdd_n2``,
       ``u_pad_vdd_s0`` and ``u_pad_vdd_s1``
   * - sg13g2_IOPadVss
     - 5
     - core ground VSS, ``u_pad_vss_n0``, ``u_pad_vss_n1`` and
       ``u_pad_vss_s0`` to ``u_pad_vss_s2``
   * - sg13g2_IOPadIOVdd
     - 4
     - pad ring supply IOVDD, ``u_pad_iovdd_n0``, ``u_pad_iovdd_n1``,
       ``u_pad_iovdd_s0`` and ``u_pad_iovdd_s1``
   * - sg13g2_IOPadIOVss
     - 4
     - pad ring ground IOVSS, ``u_pad_iovss_n0``, ``u_pad_iovss_n1``,
       ``u_pad_iovss_s0`` and ``u_pad_iovss_s1``

The chip is timed at the three corners of the sign-off, which set the
operating range:

=========  ==========  ================  ==================
Supply     Nominal     Range timed       Pads
=========  ==========  ================  ==================
VDD        1.20 V      1.08 V to 1.32 V  5, with 5 VSS
IOVDD      3.3 V       3.0 V to 3.6 V    4, with 4 IOVSS
=========  ==========  ================  ==================

The slow corner is at 125 C and the fast corner at -40 C. The SRAM macros
have no -40 C view, so the fast corner uses their -55 C view.


Board
-----

Every output pad is timed into 8 pF. The output pads' Liberty limits (0.7 to
2.6 pF and 1.2 ns) lie below that load, while their delay tables reach 10 to
30 pF, so their slew at the board is not judged by the sign-off. The inputs
are timed with a board driver modelled as sg13g2_buf_4, as in
constraints/clary_bdm_ports.tcl.

The forwarded clock ``out_clk`` runs whenever ``in_clk`` runs, in reset, idle
and test too, and its pad takes about 13.9 mW into 8 pF at 100 MHz (Clary-BDM
power, run release_1_0). ``spi_miso`` is always driven, so a bus with more than
one SPI slave needs an external buffer. ``tdo`` is not driven outside Shift-IR
and Shift-DR. ``irq`` is active high and low while ``rst_n`` is low.

The core is fed by five VDD and five VSS pads on the north and south edges,
and the pad ring by the four IOVDD and four IOVSS pads. Every one of them must
be bonded, since the IR drop figures of the Clary-BDM power notes assume all
ten core supply pads.


Interface timing
----------------

Each interface is timed at the pads against its own clock as it arrives at its
pad, with the board model above. The budgets are those of the Clary-BDM
specification, section Port timing, which the constraints hold as external
delays. Turned into limits on the chip's own figures at the pads, they read
as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Ports
     - Clock
     - Budget of the board
     - Limit on the chip
   * - ``in_i``, ``in_q``, ``in_valid``
     - ``in_clk``, 10 ns
     - data valid from 4.5 ns after the rising edge until 1.0 ns after the
       next one
     - setup time at most 5.5 ns, hold time at most 1.0 ns
   * - ``out_soft``, ``out_valid``
     - ``out_clk``, 10 ns
     - receiver setup 4.0 ns and hold 0 ns, 8 pF
     - clock to output at most 6.0 ns, at least 0 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck``, 40 ns
     - the host drives within 16 ns (40%) after the rising edge
     - setup time at most 24 ns, hold time at most 0 ns
   * - ``spi_miso``
     - ``spi_sck``, 40 ns
     - host setup 16 ns on the next rising edge, hold 0 ns
     - clock to output at most 24 ns, at least 0 ns
   * - ``tms``, ``tdi``
     - ``tck``, 100 ns
     - the tester drives within 40 ns (40%) after the rising edge
     - setup time at most 60 ns, hold time at most 0 ns
   * - ``tdo``
     - ``tck``, 100 ns
     - tester setup 40 ns on the rising edge
     - clock to output at most 10 ns after the falling edge
   * - ``rst_n``, ``trst_n``
     - none
     - asynchronous
     - at most 10 ns from the pad to every flop it clears
   * - ``irq``
     - none
     - read without a clock
     - at most 10 ns from its register to the pad

``spi_miso`` is launched on the rising ``spi_sck`` edge one cycle ahead of the
host's sampling edge, and ``tdo`` changes on the falling ``tck`` edge, as the
Clary-BDM specification (section Port timing) derives. The hold check of
``tdo`` is made against the rising edge half a TCK period before its launch,
so a tester's hold time is met by a wide margin. ``test_mode`` is static and
untimed.

The figures of the chip follow. They are generated by ``make port-timing``
(flow/port_timing.tcl) from the final layout, its routed netlist and the SPEF
of the slow and fast corners, in one session per corner with the functional
constraints. The script fails when a port group has no timed path or a report
line cannot be read, and the file names the database that it was made from.
The scan shift mode times the same west and east pads at 25 MHz
(constraints/clary_bdm_shift.sdc). The sign-off checks that mode, and its
figures are not tabulated here.

.. include:: port_timing.rst

A board that meets the budgets keeps the slack of the last table as margin.
``spi_cs_n`` also clears the SPI frame logic asynchronously, so its figures
include the recovery and removal checks against the rising ``spi_sck`` edge. The frame rules of the Clary-BDM interface
(section SPI) ask for more, at least 20 ns from the fall of ``spi_cs_n`` to
the first rising edge and 40 ns high between frames, and they apply as well.
A receiver that takes ``out_soft`` with ``out_clk`` needs only the clock to
output figures. The delay from ``in_clk`` to ``out_clk`` is listed for a board
that relates the two clocks.


Reset and power-up
------------------

The chip has no power-on reset of its own. Both ``rst_n`` and ``trst_n`` must
be low while VDD and IOVDD ramp, and the specification sets no order between
the two supplies. The sequence starts once both are within their ranges:

#. Hold ``rst_n`` and ``trst_n`` low, ``test_mode`` low, ``spi_cs_n`` high
   and ``spi_sck`` low.
#. Start ``in_clk`` at 100 MHz. ``out_clk`` runs from then on, in reset too.
#. Release ``trst_n`` after at least 100 ns. A board that does not use the
   TAP keeps ``trst_n`` low instead.
#. Release ``rst_n`` after at least three CLK periods with ``in_clk`` running.
#. Start the first SPI frame at least 100 ns after ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Requirement
   * - ``rst_n`` low
     - at least 3 CLK periods (30 ns) with ``in_clk`` running
   * - ``trst_n`` low
     - at least 100 ns
   * - First rising TCK edge
     - at least one TCK period (100 ns) after ``trst_n`` rises
   * - First SPI frame
     - ``spi_cs_n`` falls at least 100 ns after ``rst_n`` rises
   * - First burst sample
     - ``in_clk`` edge 4 after ``rst_n`` rises, with ``in_valid`` low at
       edge 3
   * - ``test_mode``
     - low for the whole of functional use

The release of ``rst_n`` is synchronized to CLK. Counting the rising ``in_clk``
edges after ``rst_n`` rises from 1, the CLK domain leaves reset at edge 2, and
the writer is armed only once it has sampled ``in_valid`` low, so a burst
whose first sample comes earlier than edge 4 is ignored whole (Clary-BDM
interface, section Sample input). The registers then hold their reset values.
CONTROL.ENABLE is 1, so bursts are accepted without a register write, and
IRQ_ENABLE is 0, so ``irq`` stays low until an interrupt is enabled.

A later ``rst_n`` follows the same rule for its length. It loses every burst
in the chip and discards an SPI frame that it meets, and it leaves the TAP
alone. The effect of each reset is given in the Clary-BDM interface, section
Resets.


Registers
---------

The registers are reached over SPI in mode 0, with a 7-bit address and 16-bit
data, as the Clary-BDM interface describes in sections Registers and SPI. The
map is the interface's:

.. list-table::
   :header-rows: 1
   :widths: 7 16 8 9 60

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xB0D1
     - [15:0] part number
   * - 0x01
     - CONTROL
     - RW
     - 0x0001
     - [0] ENABLE, writer enable
   * - 0x02
     - PILOT_SEED
     - RW
     - 0xACE1
     - [15:0] pilot LFSR seed
   * - 0x03
     - PILOT_LEVEL
     - RW
     - 0x032A
     - [11:0] data-to-pilot amplitude ratio, U4.8
   * - 0x04
     - SOFT_SCALE
     - RW
     - 0x0040
     - [7:0] soft output scale, U4.4
   * - 0x05
     - IRQ_STATUS
     - RW1C
     - 0x0000
     - [0] DONE, [1] OVERRUN, [2] TRUNC
   * - 0x06
     - IRQ_ENABLE
     - RW
     - 0x0000
     - [2:0] enable of the IRQ_STATUS bit in the same position
   * - 0x07
     - STATUS
     - RO
     - 0x0000
     - [0] engine busy, [2:1] buffer 0 state, [4:3] buffer 1 state
   * - 0x08
     - BURST_COUNT
     - RO
     - 0x0000
     - [15:0] bursts output, wraps at 16 bits
   * - 0x09
     - OVERRUN_COUNT
     - RO
     - 0x0000
     - [15:0] bursts dropped as overrun, wraps at 16 bits
   * - 0x0A
     - TRUNC_COUNT
     - RO
     - 0x0000
     - [15:0] bursts dropped as truncated, wraps at 16 bits
   * - 0x0B
     - COUNT_CLEAR
     - WO
     - 0x0000
     - [0] clear BURST_COUNT, [1] clear OVERRUN_COUNT, [2] clear TRUNC_COUNT
   * - 0x0C
     - LAST_FREQ
     - RO
     - 0x0000
     - [15:0] w[23:8] of the last output burst
   * - 0x0D
     - LAST_LEVEL
     - RO
     - 0x0000
     - [11:0] pa of the last output burst

RW1C bits clear on a write of 1, COUNT_CLEAR reads 0, and unused bits and the
addresses 0x0E to 0x7F read 0 and ignore writes. A write takes effect two to
four CLK periods after the 24th rising SCK edge of its frame.


Test mode
---------

``test_mode`` must be tied low on the board for functional use. With it low,
neither scan nor memory BIST can be selected, whatever the TAP holds. Scan and
memory BIST are entered only with ``test_mode`` high and the SCAN or MBIST
instruction selected in the TAP (Clary-BDM interface, section Test access
port).

The Clary-BDM test program (doc/test.rst) is applied through the pins with
``test_mode`` high. Memory BIST needs ``in_clk`` at
100 MHz and TCK at up to 10 MHz. The March takes 10,240 CLK cycles after run is
set, and ``tap_mbist.vec`` reads the result 1,200 TCK cycles (12,000 CLK
cycles) later. During BIST the functional logic is held in reset, every burst
in the chip is lost and ``out_valid`` stays low.

Scan needs the SCAN instruction loaded first. Then ``in_valid`` is the scan
enable, the 16 data inputs are the scan inputs and the 16 ``out_soft`` pins are
the scan outputs, all timed against ``in_clk`` at 25 MHz. ``rst_n`` must stay
high while shifting, because it resets the CLK domain directly while scan is
selected. The SRAMs are clocked in scan with whatever the chains hold, so their
contents are undefined after a scan test.

``out_clk`` runs in test as in functional use, and the east outputs drive their
8 pF loads at up to 25 MHz in scan. After a test, ``trst_n`` low or five TCK
cycles with ``tms`` high deselect scan and BIST. After scan, ``rst_n`` must then
be asserted for at least three CLK periods, because the CLK-domain registers
hold the last scan state.


ECO procedure
-------------

The ECO procedure is described in doc/eco.rst.
