Clary-BDM test program
======================

Clary-BDM is tested at its pins in four parts. The TAP is checked first with
IDCODE and BYPASS. The boundary-scan register is then checked with
SAMPLE/PRELOAD, EXTEST and CLAMP, which drive every output pad and observe every
input pad. Memory BIST then runs March C- on the eight SRAMs through the TAP and
reports a done bit and one fail bit per macro. Last, the CLK-domain flops are
tested through 16 scan chains with the SCAN instruction loaded. The test access
is specified in the Clary-BDM specification (sections Scan, Test access port and
Memory BIST) and in the Clary-BDM interface (sections Test access port, its
subsection Boundary-scan register, and Scan access). The BSDL description
``views/clary_bdm.bsdl`` describes the same register for board test.

Every file that the tester needs is written by ``tests/tester/run.sh``
(``make tester``) from the routed database and the synthesized netlist, into
``build/tester/``. The chain order and lengths are traced in the netlist of the
database, so the files follow every rebuild of the chip. The files are build
products, to be committed once they are written from the final chip. The
figures below come from the finished two-lane chip of run signoff_04.


Files
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``scan_chains.txt``
     - every chain with its scan-in and scan-out port, its length and its
       flops by instance name from the scan input (position 1) to the scan
       output, each with its cell and the inversion from the scan-in pad
   * - ``tap_idcode.vec``
     - power-up, IDCODE read after Test-Logic-Reset, the IDCODE instruction
       with its IR capture, a 64-bit DR scan that shows the 32-bit register
       length, and BYPASS loaded with 1111 and with the all-zeros code
   * - ``tap_boundary.vec``
     - power-up, two SAMPLE/PRELOAD captures and the preload, the EXTEST
       walking patterns on every output and every input, CLAMP, and the return
       to the core with a ``rst_n`` pulse
   * - ``tap_mbist.vec``
     - power-up, the MBIST instruction, run = 1, a poll during the March, the
       result after 1,200 TCK cycles and run = 0
   * - ``tap_scan.vec``
     - power-up and the SCAN instruction, applied before either scan file
   * - ``scan_flush.vec``
     - a chain test, 0011 shifted through every chain with its own phase
   * - ``scan_capture.vec``
     - one random load, one capture cycle with the scan enable low and the
       unload, with the expected unload taken from the same capture on the
       synthesized netlist
   * - ``capture_match.txt``, ``capture_masked.txt``, ``capture_load.txt``
     - the flops of the routed and synthesized netlists matched by name, the
       flops left uncompared in the capture, and the random load (seed 1)

Every file begins with the command that wrote it.


Pins in test
------------

``test_mode`` is held high for the whole test program. ``rst_n`` and
``trst_n`` are driven low together at the start of every TAP file for at least
four TCK cycles with ``in_clk`` running. The SPI pins are held idle
(``spi_cs_n`` high, ``spi_sck`` and ``spi_mosi`` low).

============================  ===============================  ==========================
Pin                           Scan (SCAN selected)             TAP files
============================  ===============================  ==========================
``in_clk``                    scan clock, 25 MHz               running, 100 MHz for MBIST
``in_i[k]``                   scan input of chain k            0
``in_q[k]``                   scan input of chain 8 + k        0
``in_valid``                  scan enable, 1 shift, 0 capture  0
``out_soft[k]``               scan output of chain k           not compared
``rst_n``                     1                                column of the file
``trst_n``, ``test_mode``     1                                columns of the file
``tck``, ``tms``, ``tdi``     stopped, TAP in Run-Test/Idle    columns of the file
``tdo``                       not driven                       compared
============================  ===============================  ==========================

``tap_boundary.vec`` is the exception. It drives every system input from its
own columns, ``in_clk``, ``rst_n`` and ``test_mode`` included, and compares
every system output on every line. ``in_clk`` does not run freely there, and it
toggles once per line only while ``rst_n`` is pulsed.


Timing
------

Each line of a TAP file is one TCK cycle, and each line of a scan file is one
``in_clk`` cycle. The drive and strobe times lie inside the port budgets of the
Clary-BDM specification (section Port timing). TMS and TDI change 25 ns after
the rising TCK edge, inside its 40 ns window. The scan inputs and the scan
enable change 3 ns after the rising ``in_clk`` edge at the pin, between the
1.0 ns minimum and the 4.5 ns maximum input delay, and ``out_soft`` is strobed
5 ns before the next rising edge.

=====================  ==========  ====================================  ==============
File                   Period      Drive and clock                       Strobe
=====================  ==========  ====================================  ==============
``tap_*.vec``          100 ns      inputs at 0 ns, TCK 1 at 0 ns, falls  TDO and system
                                   at 25 ns, rises at 75 ns              outputs at 70 ns
``scan_*.vec``         40 ns       ``in_clk`` rises at 0 ns and falls    ``out_soft``
                                   at 20 ns, inputs at 3 ns              at 35 ns
=====================  ==========  ====================================  ==============

A scan line's inputs are taken by the rising ``in_clk`` edge that starts the
next line. The TAP state column gives the controller state during the cycle,
which the rising TCK edge of that line leaves.


Vector format
-------------

The files are plain text. Lines that begin with ``#`` are comments, the last
of them naming the columns. Expected values are 0 or 1, X for no compare and Z
for a TDO that must not be driven (outside Shift-IR and Shift-DR). Buses are
written chain 0 first::

    # cycle rst_n trst_n test_mode tms tdi tdo state comment
         15 1 1 1 0 0 1 Shift-DR         IDCODE after reset, 0x2B0D1001 LSB first

    # cycle in_valid scan_in out_soft comment
        223 0 1001111011001100 0011101000011101 capture, scan enable low

The boundary file has its own columns. The 23 inputs are ``in_i[0]`` to
``in_i[7]``, ``in_q[0]`` to ``in_q[7]``, ``in_valid``, ``in_clk``,
``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``test_mode`` and ``rst_n``. The 20
outputs are ``out_soft[0]`` to ``out_soft[15]``, ``out_valid``, ``out_clk``,
``spi_miso`` and ``irq``. The column line, which begins with ``# cycle
trst_n``, tells the player the format::

    # cycle trst_n tms tdi tdo inputs outputs state comment
        449 1 0 0 Z 00000000000000000000000 00000100000000000000 Update-DR


TAP and IDCODE
--------------

The instruction register has 4 bits and captures 0001. The IDCODE register
reads 0x2B0D1001 (version 2) and is shifted out least significant bit first, so
TDO shows 1000 0000 0000 1000 1011 0000 1101 0100 in its first 32 Shift-DR
cycles.

===========  ==============  =====
IR code      Instruction     Bits
===========  ==============  =====
0001         IDCODE          32
0010         SCAN            1
0011         MBIST           10
0100         SAMPLE/PRELOAD  43
0101         CLAMP           1
0110         EXTEST          43
1111         BYPASS          1
other, 0000  BYPASS          1
===========  ==============  =====


Boundary scan
-------------

``tap_boundary.vec`` follows the register of ``rtl/boundary_cells.csv``, 43
cells from ``rst_n`` (bit 42, next to TDI) to ``out_soft[8]`` (bit 0, next to
TDO), shifted bit 0 first. Each DR scan shifts 43 bits. The capture of an input
cell is the pin as the tester drives it, and the capture of an output cell is
the core's value, which is compared only where the interface defines it
(``out_clk`` equals ``in_clk``, and ``irq``, ``out_valid`` and ``spi_miso`` are
0 after ``rst_n`` with ``spi_cs_n`` high). The pins of the outputs are compared
on every line, so each load is seen at the pins from the line of its Update-DR
on.

The file runs these steps in order:

==================  =====  ==================================  ==============================
Step                Scans  Inputs applied before capture       Outputs loaded
==================  =====  ==================================  ==============================
SAMPLE/PRELOAD      2      data pins 0101 and 1010 from        0, with 8 more bits that
                           ``in_i[0]``, others idle            show the register length
preload             1      idle                                walking one, ``out_soft[0]``
EXTEST              39     0                                   rest of the walking one, then
                                                               the walking zero
EXTEST              1      0                                   0
EXTEST              46     walking one, then walking zero      0
EXTEST              1      0                                   0101 from ``out_soft[0]``
CLAMP               1      0                                   held, bypass captures 0
BYPASS and reset    none   idle, ``rst_n`` low for 8 lines     core
==================  =====  ==================================  ==============================

The data pins of SAMPLE/PRELOAD are ``in_i``, ``in_q``, ``in_valid`` and
``spi_mosi``. ``in_clk`` and ``spi_sck`` stay low there, so the core sees no
clock edge and its outputs stay at their reset values. Idle means ``spi_cs_n``,
``test_mode`` and ``rst_n`` high and every other input low.

=============  ========  ==================================================
Pattern set    Patterns  Pins
=============  ========  ==================================================
walking one    20        one output 1, the other 19 outputs 0
walking zero   20        one output 0, the other 19 outputs 1
walking one    23        one input 1, the other 22 inputs 0
walking zero   23        one input 0, the other 22 inputs 1
=============  ========  ==================================================

The outputs take their patterns in the order of the outputs column, and the
inputs in the order of the inputs column.

Under EXTEST the core runs on whatever reaches its inputs, and the walking
patterns reach ``rst_n``, ``in_clk`` and ``spi_sck`` too, so the core state is
undefined afterwards. CLAMP holds the last load at the pins with the bypass
register selected, and BYPASS returns the outputs to the core. The file then
pulses ``rst_n`` for 8 lines with ``in_clk`` toggling, which the interface
requires after EXTEST or CLAMP, and checks that ``irq`` and ``out_valid`` are
low and ``out_clk`` follows ``in_clk``.


Memory BIST
-----------

``tap_mbist.vec`` loads MBIST and shifts run = 1 into bit 0 of the MBIST
register. The March starts once the run bit has crossed into the CLK domain
and the functional logic is held off, and takes 10,240 CLK cycles. The file
waits 1,200 TCK cycles (12,000 CLK cycles at 100 MHz) before it reads the
result, so ``in_clk`` must run at 100 MHz for the whole file.

=========  ======================  ===============  ===============  ======
Bit        Field                   Poll in March    Result           After
=========  ======================  ===============  ===============  ======
0          run                     1                1                0
1          done                    0                1                1
9:2        fail[7:0]               0                0                0
=========  ======================  ===============  ===============  ======

A fail bit set in the result marks the macro of bank b and buffer f as bit
2b + f (fail[0] is u_sram_0_0, fail[7] is u_sram_3_1). Done reads 0 during the
March, so a poll that shows done early also fails the file.


Scan
----

With SCAN loaded and ``test_mode`` high, ``in_valid`` is the scan enable of
every scan flop and the test enable of every clock gate, and the CLK-domain
reset comes straight from the ``rst_n`` pad, which stays high. A scan test is
applied in this order:

1. ``tap_scan.vec``, after which TCK may stop with the TAP in Run-Test/Idle.
2. ``scan_flush.vec``. Each chain must show its own 0011 phase after as many
   cycles as it has flops.
3. ``scan_capture.vec``. The load takes as many cycles as the longest chain,
   with the shorter chains padded at their start. One line with ``in_valid``
   low is the capture, and the unload follows with zeros shifted in.

The chains run from west to east. On the chip of run signoff_04 they hold
3,006 flops, and none of them inverts.

=================  =============  ===============  ======
Chains             Scan input     Scan output      Length
=================  =============  ===============  ======
0                  ``in_i[0]``    ``out_soft[0]``  187
1 to 7             ``in_i[k]``    ``out_soft[k]``  188
8                  ``in_q[0]``    ``out_soft[8]``  187
9 to 15            ``in_q[k-8]``  ``out_soft[k]``  188
=================  =============  ===============  ======

The 141 flops of the SCK and TCK domains are not scanned (``capture_match.txt``
lists them as present only in the synthesized netlist). The SRAMs are covered by
memory BIST only.

The expected unload of ``scan_capture.vec`` comes from the synthesized netlist,
which has no chains. There every flop is loaded with the same value by name,
the same inputs are applied with ``in_valid`` low, one CLK edge is given and
the flops are read. Every one of the 3,006 scan flops of the routed netlist has
a flop of the same name in the synthesized netlist. The capture of the
synthesized netlist is unknown for the 64 read registers of u_sram_0_1,
u_sram_1_1, u_sram_3_0 and u_sram_3_1, which are clocked in the capture while
their macros have never been read there, and these bits are X in the file. In the routed netlist the macros
are clocked during shift, since their clock gates follow the scan enable, so
their read data differs between the two netlists.


Simulation record
-----------------

Each file was played on the netlist of the routed database of run signoff_04
with the kit's cell and SRAM models in Icarus Verilog 13, by
``tests/tester/play.sh``, which drives the pins at the times above and compares
TDO and ``out_soft`` at the strobes. ``make tester`` writes the files and plays
all of them. ``make sdf-sim`` (``tests/sdf/run.sh``) plays them again with SDF
delays of the slow and fast corners, together with the scan shift bench and the
MBIST bench. Both are steps of ``make signoff``, on the finished chip.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - File
     - Zero delay
     - Slow SDF
     - Fast SDF
   * - ``tap_idcode.vec``
     - pass, 156 compares, 3 s
     - pass, 32 s
     - pass, 28 s
   * - ``tap_mbist.vec``
     - pass, 1,337 compares, 10 s
     - pass, 50 s
     - pass, 66 s
   * - ``scan_flush.vec``
     - pass, 3,164 compares, 19 s
     - pass, 106 s
     - pass, 108 s
   * - ``scan_capture.vec``
     - pass, 2,986 compares, 12 s
     - pass, 74 s
     - pass, 64 s
   * - scan shift bench
     - pass (``make scan``)
     - pass, 229 s
     - pass, 236 s
   * - MBIST bench
     - pass (``make mbist``)
     - pass, 9 Marches, 226 s
     - pass, 9 Marches, 240 s

``tests/tester/run.sh`` took 33 s and ``tests/sdf/run.sh`` 631 s, with at
most three simulations at a time. OpenSTA finds 571 drivers without parasitics in
the SPEF of each corner when it writes the SDF, so their nets get no wire delay
there (the drivers were not listed). Icarus reports one path of the ``tdo`` pad that it cannot match
(``Unable to match ModPath c2p_en -> pad``), so that pad runs without delay.
On the chip of release 1.1 (the working build of commit f3805c3, whose products
equal those of run release_1_1), ``make sdf-sim`` wrote the tester files again
and every run passed, without delays and with the SDF of both corners: 3,220
compares in ``scan_flush.vec``, 3,034 in ``scan_capture.vec``, 16 chains of 190
and 191 flops, and 9 Marches, in 484 s. OpenSTA found 561 drivers without
parasitics in each corner's SPEF. The player failed, as it should, on a copy of ``tap_idcode.vec`` with one
expected TDO bit inverted (``MISS tap line 20 expected 1 got 0``), on a copy of
``scan_capture.vec`` with one expected bit inverted (``miss chain 5 cycle 300:
expected 0, got 1, u_core.u_regs.rd_data[10]_reg``), and with the slow SDF
altered to give one flop of chain 0 a clock-to-output delay of 41 ns (115
misses in ``scan_flush.vec``). On the build of the repeated release run of
runs/release_1_1.rst (commit 809f59d on a freshly installed machine, the same
checksums), ``make sdf-sim`` passed again with the same compare counts, in
679 s for the SDF runs.

The boundary-scan design was played on a routed working build before its
release build. ``tests/tester/run.sh`` wrote every file from the finished
database, whose 16 chains hold 3,046 flops (190 and 191 each), and
``tests/sdf/run.sh`` played them with the SDF of both corners. Every run
passed:

====================  ======  =========  ==========  =========  =========
File                  Lines   Compares   Zero delay  Slow SDF   Fast SDF
====================  ======  =========  ==========  =========  =========
``tap_idcode.vec``    179     179        3 s         25 s       25 s
``tap_boundary.vec``  4,604   91,460     4 s         26 s       27 s
``tap_mbist.vec``     1,337   1,337      10 s        49 s       42 s
``scan_flush.vec``    416     3,220      18 s        104 s      96 s
``scan_capture.vec``  409     3,002      12 s        91 s       75 s
scan shift bench                         not run     209 s      209 s
MBIST bench                   9 Marches  not run     196 s      208 s
====================  ======  =========  ==========  =========  =========

``tests/tester/run.sh`` took 33 s and ``tests/sdf/run.sh`` 592 s. The
synthesized capture left 96 bits unknown. OpenSTA found 578 drivers without
parasitics in each corner's SPEF, and the ``tdo`` pad again ran without delay.
The same files also passed without delays on the placed database of that build
and, for ``tap_idcode.vec`` and ``tap_boundary.vec``, on the synthesized
netlist.

Of the 91,460 compares of ``tap_boundary.vec``, 2,903 are on TDO and 88,557
on the system outputs. ``tap_idcode.vec`` and ``tap_boundary.vec`` also pass
on the synthesized netlist. The player failed on a copy of
``tap_boundary.vec`` with one expected output inverted after an Update-DR
(``MISS pin line 449 output 5 expected 0 got 1``), on a copy with the expected
TDO of the ``spi_sck`` cell inverted in a walking-zero capture (``MISS tap
line 4278 expected 1 got 0``), and on a file written from a copy of the cell
table with ``in_q[0]`` and ``in_q[1]`` swapped (12 misses).

In runs release_1_2 and release_1_2b, ``make tester`` and ``make sdf-sim``
ran as steps of ``make signoff`` and passed with the same compare counts, in
715 s and 762 s for the SDF runs (runs/release_1_2.rst).


Limits
------

* The scan content is the flush and one random capture pattern. No automatic
  test pattern generation was run and no fault coverage is known. In the
  capture pattern 678 of the 3,006 flops change their value, and the others
  keep their loaded value.
* The expected capture depends on the synthesized netlist being correct. The
  comparison shows that routing, scan insertion and repair kept the function of
  one cycle, not that the function is right.
* The captures of the output cells are compared only where the interface
  defines the core's value. In the EXTEST scans this leaves ``out_clk`` alone.
* The input cells are observe-only, so the core cannot be driven from the
  register, and the in-circuit part of a board test ends at the input pads.
* Icarus Verilog does not evaluate timing checks, so the timing-annotated runs
  find no setup, hold, recovery or pulse-width violation. They fail only where
  the delays change the value that a flop takes.
