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
layout database and reads each of them back.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``clary_bdm.gds``
     - the final layout, with seal ring and fill
   * - ``clary_bdm.lef``
     - abstract of the die, class BLOCK, with the 48 signal ports and the four
       supply nets on the 70 um bond pads (TopMetal2), and an obstruction over
       the rest of the die on every layer
   * - ``clary_bdm_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing models of the functional mode, one corner each
   * - ``clary_bdm.v``, ``clary_bdm_pg.v``
     - the netlist for timing (cells with a Liberty view) and the physical
       netlist with every instance and the supply ports
   * - ``clary_bdm_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed wires for each corner
   * - ``clary_bdm_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - the constraints of each mode, as the sign-off reads them

The platform has one set of extraction rules. The typical SPEF uses it as it
is, and the slow and fast files scale capacitance by +12% and -12% and
resistance by +2% and -2%, which is the spread of the kit's minimum and maximum
rules on this chip.

The timing models are written from the functional SDC without the board's
driving cell, since ``write_timing_model`` would otherwise count it into every
arc. They hold the clock latency inside each arc, so a model is pessimistic for
``irq`` (1.75 ns at the slow corner) and ``rst_n``, ``trst_n`` and
``test_mode`` have bounds of the same kind. Against flat timing of the same
netlist, input setup and hold of the sample ports read up to 0.24 ns more slack
in the slow model, for a cause not found. Flat timing with the netlist and
SPEF is the reference for any board-level budget. ``test_mode`` has no arc,
since the functional mode holds it at 0, and ``out_clk`` is modelled by its arcs
from ``in_clk``, not as a generated clock. The models carry no power data.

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
