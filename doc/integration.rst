Clary-BDM integration notes
===========================

Clary-BDM is delivered as a finished die of 2,429 um square with a ring of 66
pads, a seal ring and metal fill. The chip is flat: every view describes the
level ``clary_bdm``, and no partition is handed over on its own. The pads are
listed in doc/pinout.rst with the centres of their bond pads, and the ports are
specified in the Clary-BDM interface.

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
of run signoff_03, and ``make check-model`` fails when a build exceeds a margin
or reads more than 0.5 ns less slack than flat timing.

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
     - 0.45 (0.430)
     - 0.30 (0.288)
     - 0.25 (0.208)
   * - ``in_i``, ``in_q``, ``in_valid``
     - hold
     - 0.30 (0.293)
     - 0.20 (0.183)
     - 0.15 (0.121)
   * - ``out_soft``, ``out_valid``
     - setup
     - 0.05 (-0.128)
     - 0.05 (-0.083)
     - 0.05 (-0.055)
   * - ``out_soft``, ``out_valid``
     - hold
     - 0.05 (0.015)
     - 0.05 (0.008)
     - 0.05 (0.003)
   * - ``spi_cs_n``, ``spi_mosi``
     - setup
     - 0.40 (0.352)
     - 0.25 (0.238)
     - 0.20 (0.174)
   * - ``spi_cs_n``, ``spi_mosi``
     - hold
     - 0.25 (0.200)
     - 0.15 (0.118)
     - 0.10 (0.074)
   * - ``spi_miso``
     - setup
     - 0.05 (0.020)
     - 0.05 (0.004)
     - 0.05 (0.001)
   * - ``spi_miso``
     - hold
     - 0.15 (0.100)
     - 0.10 (0.075)
     - 0.10 (0.050)
   * - ``tms``, ``tdi``
     - setup
     - 0.30 (0.289)
     - 0.25 (0.200)
     - 0.20 (0.148)
   * - ``tms``, ``tdi``
     - hold
     - 0.15 (0.140)
     - 0.10 (0.083)
     - 0.10 (0.052)
   * - ``tdo``
     - setup
     - 0.20 (0.165)
     - 0.20 (0.154)
     - 0.15 (0.139)
   * - ``tdo``
     - hold
     - 1.65 (1.641)
     - 1.10 (1.088)
     - 0.75 (0.733)

The margins hold for the driving cell and the 8 pF load of the specification.
Flat timing with the netlist and SPEF remains the reference for any
board-level budget.


Board
-----

Every output pad is timed into 8 pF. The output pads' Liberty limits (0.7 to
2.6 pF and 1.2 ns) lie below that load, while their delay tables reach 10 to
30 pF, so their slew at the board is not judged by the sign-off. The forwarded
clock ``out_clk`` runs whenever ``in_clk`` runs, in reset, idle and test too,
and its pad takes about 13.9 mW into 8 pF at 100 MHz.

The core is fed by five VDD and five VSS pads on the north and south edges,
and the pad ring by the four IOVDD and four IOVSS pads. Every one of them must
be bonded, since the IR drop figures of doc/power.rst assume all ten core
supply pads.

Reset and test
--------------

``rst_n`` must be low for at least three CLK periods with ``in_clk`` running,
and the first SPI frame must start at least 100 ns after it rises. ``trst_n``
must be low for at least 100 ns, and a TAP access must wait one TCK period
after it rises. ``test_mode`` must be low in functional use. Scan and memory
BIST are entered only with ``test_mode`` high and the SCAN or MBIST instruction
selected in the TAP, as the interface describes.
