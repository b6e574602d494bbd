Clary-BDM interface
===================

Clary-BDM takes bursts of samples on its west edge, one sample per ``in_clk``
cycle, and returns two soft symbols per cycle on its east edge with a forwarded
clock. A host configures it and reads its counters over SPI, and a tester
reaches scan and memory BIST through an IEEE 1149.1 TAP. The arithmetic that
turns a burst into soft symbols, and the latency bound, are given in the
Clary-BDM specification (sections Datapath arithmetic and Burst timing).


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 22 13 38

   * - Port
     - Dir
     - Edge
     - Pad cell
     - Clock
     - Function
   * - ``in_clk``
     - in
     - west
     - sg13g2_IOPadIn
     - (clock)
     - core clock CLK, 100 MHz, 25 MHz in scan shift
   * - ``in_i[7:0]``
     - in
     - west
     - sg13g2_IOPadIn
     - ``in_clk`` rising
     - sample I, signed (scan inputs 0 to 7 in scan)
   * - ``in_q[7:0]``
     - in
     - west
     - sg13g2_IOPadIn
     - ``in_clk`` rising
     - sample Q, signed (scan inputs 8 to 15 in scan)
   * - ``in_valid``
     - in
     - west
     - sg13g2_IOPadIn
     - ``in_clk`` rising
     - sample valid, active high (scan enable in scan)
   * - ``out_clk``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - (generated)
     - forwarded copy of ``in_clk``, runs whenever ``in_clk`` runs
   * - ``out_soft[15:0]``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - ``out_clk`` rising
     - two soft symbols per word (scan outputs 0 to 15 in scan)
   * - ``out_valid``
     - out
     - east
     - sg13g2_IOPadOut30mA
     - ``out_clk`` rising
     - soft word valid, active high
   * - ``spi_sck``
     - in
     - north
     - sg13g2_IOPadIn
     - (clock)
     - SPI clock, at most 25 MHz, low between frames
   * - ``spi_cs_n``
     - in
     - north
     - sg13g2_IOPadIn
     - ``spi_sck``
     - SPI frame select, active low
   * - ``spi_mosi``
     - in
     - north
     - sg13g2_IOPadIn
     - ``spi_sck`` rising
     - SPI data in
   * - ``spi_miso``
     - out
     - north
     - sg13g2_IOPadOut30mA
     - ``spi_sck`` rising
     - SPI data out, always driven
   * - ``irq``
     - out
     - north
     - sg13g2_IOPadOut30mA
     - none
     - interrupt, active high, from a CLK register
   * - ``test_mode``
     - in
     - north
     - sg13g2_IOPadIn
     - none
     - test enable, static during a test
   * - ``tck``
     - in
     - south
     - sg13g2_IOPadIn
     - (clock)
     - TAP clock, at most 10 MHz
   * - ``tms``
     - in
     - south
     - sg13g2_IOPadIn
     - ``tck`` rising
     - TAP mode select
   * - ``tdi``
     - in
     - south
     - sg13g2_IOPadIn
     - ``tck`` rising
     - TAP data in
   * - ``tdo``
     - out, tri-state
     - south
     - sg13g2_IOPadTriOut30mA
     - ``tck`` falling
     - TAP data out, driven only in Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - south
     - sg13g2_IOPadIn
     - none
     - TAP reset, active low
   * - ``rst_n``
     - in
     - south
     - sg13g2_IOPadIn
     - none
     - chip reset, active low

The port budgets are given in the Clary-BDM specification, section Port timing.


Sample input
------------

A sample is a rising ``in_clk`` edge with ``in_valid`` high. I and Q are
signed 8-bit values. ``in_clk`` may stop and restart between any two edges, and
the CLK domain holds its state meanwhile. Every count of CLK cycles in the
Clary-BDM documents counts ``in_clk`` edges.

A burst is 4,096 consecutive samples. If ``in_valid`` is still high at the
sample after the 4,096th, that sample is the first of the next burst, so no gap
is needed between bursts. The writer fills one of two buffers and passes it to
the engine when the burst is complete. The engine takes full buffers in the
order they were completed, and a full buffer waits while the engine is busy. A
buffer is free again after the last read of its output pass.

The writer is armed only after it has sampled ``in_valid`` low, with
CONTROL.ENABLE at 1, at least once since the last of these events: the end of
``rst_n``, the end of a BIST hold-off, and CONTROL.ENABLE being 0. While the
writer is not armed, samples are ignored and not counted. A burst whose start
was missed is therefore ignored whole, and so is every burst that follows it
back to back with ``in_valid`` held high.

Number the rising ``in_clk`` edges after ``rst_n`` rises as edges 1, 2, 3 and
so on. The CLK domain leaves reset at edge 2, and edge 3 is the first cycle
after reset. The writer first samples ``in_valid`` at edge 3 and is not armed
there, so a sample at edge 3 is ignored. The earliest burst accepted after reset
starts at edge 4, with ``in_valid`` low at edge 3.

These rules decide what happens to a burst:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Burst of 4,096 samples, buffer ``next`` free at its first sample
     - Accepted. It is written to buffer ``next``, and ``next`` toggles when
       the burst completes. ``next`` is 0 after ``rst_n`` and after a BIST
       hold-off.
   * - Buffer ``next`` not free at the burst's first sample (both buffers
       held)
     - The burst is dropped whole and its 4,096 samples are skipped.
       OVERRUN_COUNT increments and IRQ_STATUS.OVERRUN sets.
   * - ``in_valid`` falls before the 4,096th sample of an accepted burst
     - The buffer is freed and the burst is dropped. TRUNC_COUNT increments
       and IRQ_STATUS.TRUNC sets. The next rise of ``in_valid`` starts a new
       burst.
   * - ``in_valid`` falls early in a burst that is being dropped as an overrun
     - Counted only as an overrun. The skip ends at the fall.
   * - CONTROL.ENABLE is 0
     - Samples are ignored. Bursts already complete are processed and output.
   * - CONTROL.ENABLE becomes 0 while a burst is being written
     - That burst is abandoned and its buffer freed. Nothing is counted or
       reported.

OVERRUN is set and counted on the second CLK edge after the edge that takes the
dropped burst's first sample, and TRUNC on the second CLK edge after the edge
that samples ``in_valid`` low.

PILOT_SEED, PILOT_LEVEL and SOFT_SCALE are copied into the burst's context at
its first sample and used by every pass of that burst. A later write affects
only bursts that start after it.


Soft output
-----------

``out_soft`` and ``out_valid`` change after a rising edge of ``out_clk`` and are
sampled by the receiver on the next rising edge. ``out_clk`` is a copy of
``in_clk`` and runs whenever ``in_clk`` runs, in idle, reset and test too.

For every processed burst ``out_valid`` is high for exactly 2,048 consecutive
cycles, one word per cycle, and the symbols leave in order 0 to 4095. Word m
carries symbol 2m in bits 7:0 and symbol 2m + 1 in bits 15:8. Each byte holds
soft I in its upper four bits and soft Q in its lower four, both in two's
complement. ``out_soft`` is defined only while ``out_valid`` is high.

Without contention the first word of a burst is at the east pads at most 4,298
cycles after its last sample at the west pads, and the chip accepts a burst
every 6,656 cycles. The four-lane configuration of the RTL (LANES = 4, not
built) has bounds of 2,250 and 4,608 cycles.


Registers
---------

The registers are reached over SPI with a 7-bit address and 16-bit data.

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

The access rules are these:

* RW bits read back what was written. Writes to RO registers are ignored.
* A 1 written to an RW1C bit clears it, and a 0 leaves it unchanged.
* COUNT_CLEAR clears the counters whose bits are 1 and reads 0.
* Unused bits read 0 and ignore writes. Addresses 0x0E to 0x7F read 0 and
  ignore writes.
* Every register is set to its reset value by ``rst_n``.

STATUS gives the state of each buffer as 0 free, 1 filling, 2 full and waiting,
and 3 in process. A buffer is filling from the CLK edge after the one that takes
its burst's first sample. It is full from the ninth edge after the one that
takes the 4,096th sample, when its frequency sum is final. It is in process
from the edge on which the engine takes it, the tenth after the 4,096th sample
when the engine is free, until the last read of its output pass. Engine busy is
high from that edge until the buffer's output pass has ended.

LAST_FREQ and LAST_LEVEL hold the final w and pa of a burst, as used in its
output pass. They change for burst k no later than IRQ_STATUS.DONE sets for it,
and a read between that and the start of the next burst's output pass returns
burst k's values.

Writes and reads cross between SCK and CLK. A write is applied on a single CLK
edge, between two and four CLK periods after the 24th rising SCK edge of its
frame. A write needs ``in_clk`` running. A write frame that ends while
``in_clk`` is stopped is applied within four CLK periods after the clock
restarts, and no other write frame may end before then. A read takes a snapshot
of the register on a single CLK edge, between two and four CLK periods after
the 8th rising SCK edge of its frame. The snapshot holds every change registered
before that edge, and a change registered at the same edge is seen by the next
read. A read frame that follows a write frame returns the written value.


Interrupt
---------

Each IRQ_STATUS bit is set by its event and stays set until it is cleared by a
write of 1 or by ``rst_n``.

================  ============================================================
Bit               Set by
================  ============================================================
DONE              a completed output pass, on the CLK edge after the one on
                  which ``out_valid`` falls at the end of the burst's 2,048th
                  word
OVERRUN           a burst dropped because both buffers were held
TRUNC             an accepted burst cut short by ``in_valid``
================  ============================================================

BURST_COUNT increments on the same CLK edge as DONE sets, and OVERRUN_COUNT and
TRUNC_COUNT on the same edges as their bits. ``irq`` is a CLK register that
holds the OR of IRQ_STATUS AND IRQ_ENABLE. It changes on the same CLK edge as
the status or enable bits it follows, and is low while ``rst_n`` is low.


SPI
---

The SPI is mode 0. SCK is low between frames, the host changes MOSI while SCK is
low, the chip samples MOSI on the rising edge, and data is sent most significant
bit first. A frame starts when ``spi_cs_n`` falls and ends when it rises. The
first byte is the command {rw, addr[6:0]}, with rw = 1 for a read.

A write frame has 24 rising SCK edges. The command is followed by 16 data bits,
and the write is committed at the 24th rising edge. A read frame has 32 rising
edges. The command is followed by a turnaround byte, in which the register is
fetched from the CLK domain, and then 16 data bits on MISO.

.. list-table::
   :header-rows: 1
   :widths: 14 26 34 26

   * - Rising edge
     - Write frame, MOSI
     - Read frame, MOSI
     - Read frame, MISO after the edge
   * - 1
     - rw = 0
     - rw = 1
     - low
   * - 2 to 8
     - addr[8 - edge]
     - addr[8 - edge]. At edge 8 the request goes to CLK.
     - low
   * - 9 to 15
     - data[24 - edge]
     - ignored (turnaround)
     - low
   * - 16 to 23
     - data[24 - edge]
     - ignored. At edge 16 the snapshot is loaded.
     - bit 31 - edge
   * - 24
     - data[0]. The write is committed.
     - ignored
     - bit 7
   * - 25 to 31
     - ignored
     - ignored
     - bit 31 - edge
   * - 32
     - ignored
     - ignored
     - low

The host samples MISO bit k on the rising edge after its launch, so bit k is
sampled at edge 32 - k (edges 17 to 32). MISO is low outside the data phase,
also during every write frame and while ``spi_cs_n`` is high. It is always
driven, so a bus with more than one slave needs an external buffer.

At the 8th rising edge the frame sends a request with the address to the CLK
domain, unless an earlier read's request is still unanswered. The CLK domain
takes a snapshot and returns an acknowledge through two SCK flops. At the 16th
edge the MISO shift register loads the snapshot if the frame's own request has
been answered, and 0x0000 otherwise. The acknowledge needs about 5 CLK cycles
within the 7 SCK periods between the 8th and 15th rising edges, which holds
with ``in_clk`` running at 100 MHz and SCK at up to 25 MHz. A read with
``in_clk`` stopped returns 0x0000, and so may a read frame that begins while
``in_clk`` is stopped.

These frame rules apply:

* Rising SCK edges after the 24th of a write frame or the 32nd of a read frame
  are ignored.
* A write frame with fewer than 24 rising edges is discarded.
* A read frame cut short changes nothing.
* A frame during which ``rst_n`` is low, at or after its first rising SCK edge,
  is discarded whole. No write is made, and MISO is low from the fall of
  ``rst_n`` to the end of the frame.
* ``spi_cs_n`` falls at least 20 ns before the first rising SCK edge, rises at
  least 20 ns after the last falling edge, and stays high at least 40 ns between
  frames.


Test access port
----------------

The TAP follows IEEE 1149.1 and runs on TCK. Its instruction register has 4
bits, captures 0b0001 in Capture-IR, and is shifted least significant bit first.
Test-Logic-Reset, reached by TMS or by ``trst_n``, selects IDCODE and sets run
to 0. The new instruction takes effect on the falling TCK edge in Update-IR.

===========  ==============  ===========================  =====  ==================
IR code      Instruction     Data register                Bits   Outputs driven by
===========  ==============  ===========================  =====  ==================
0b0001       IDCODE          device identification        32     core
0b0010       SCAN            one bit, captures 0          1      core
0b0011       MBIST           MBIST control and result     10     core
0b0100       SAMPLE/PRELOAD  boundary scan                43     core
0b0101       CLAMP           bypass, captures 0           1      update flops
0b0110       EXTEST          boundary scan                43     update flops
0b1111       BYPASS          bypass, captures 0           1      core
other        BYPASS          bypass, captures 0           1      core
===========  ==============  ===========================  =====  ==================

The all-zeros code is BYPASS, so a TDI held low through an instruction scan
loads BYPASS. HIGHZ is not offered, because every system output pad is
two-state and has no enable.

The IDCODE register reads 0x2B0D1001: version 2 in bits 31:28, part number
0xB0D1 in bits 27:12, manufacturer field 0 in bits 11:1, and 1 in bit 0.

Scan is selected while ``test_mode`` is high and the instruction is SCAN, and
BIST is selected while ``test_mode`` is high and the instruction is MBIST. With
``test_mode`` low neither is selected, whatever the instruction.

=========  ================================================  ===================
MBIST bit  Capture-DR                                        Update-DR
=========  ================================================  ===================
0          run                                               sets run
1          done, synchronized into TCK                       ignored
9:2        fail[7:0], read as 0 while done is 0              ignored
=========  ================================================  ===================

Fail bit 2b + f belongs to the macro of bank b and buffer f:

=========  ========  =========  ========  =========  ========  =========  ========
fail[0]    fail[1]   fail[2]    fail[3]   fail[4]    fail[5]   fail[6]    fail[7]
=========  ========  =========  ========  =========  ========  =========  ========
bank 0,    bank 0,   bank 1,    bank 1,   bank 2,    bank 2,   bank 3,    bank 3,
buffer 0   buffer 1  buffer 0   buffer 1  buffer 0   buffer 1  buffer 0   buffer 1
=========  ========  =========  ========  =========  ========  =========  ========

Run is stored whether or not BIST is selected. A March starts when BIST is
selected and run is 1, after the hold-off has put the functional logic in its
reset state, and it clears done and the fail bits as it starts. The March takes
10,240 CLK cycles. Done rises at most 10,260 CLK cycles after the later of the
selection and the Update-DR that sets run, and reads as 1 two TCK cycles later.
Each Update-DR of the MBIST register sets run again, so a host that polls done
shifts in run = 1. Run = 0 stops the March, and a later run = 1 starts it again
from the beginning. A fail bit is sticky until the next March starts.

``tdo`` changes on the falling TCK edge and is driven only in Shift-IR and
Shift-DR.

Boundary-scan register
~~~~~~~~~~~~~~~~~~~~~~

Every system signal pad has one boundary cell, 43 in all. The TAP's own pads
(``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``) and the supply pads have none.

* An input cell observes the pad's core-side signal. It has one capture and
  shift flop, and the pad drives the core directly in every instruction. The
  cells of ``in_clk`` and ``spi_sck`` observe the clock ahead of its tree.
* An output cell has a capture and shift flop, an update flop and a
  multiplexer in front of the pad. The multiplexer passes the core's value,
  or the update flop's value while EXTEST or CLAMP is the current instruction.
  The capture flop takes the core's value.

Capture and shift act on the rising TCK edge in Capture-DR and Shift-DR. The
update flops load on the falling TCK edge in Update-DR, so the pins change
there. Only SAMPLE/PRELOAD and EXTEST capture, shift or update the register.
The capture and shift flops and the update flops are cleared by ``trst_n``
only, and Test-Logic-Reset leaves them as they are.

The register runs around the pad ring from TDI to TDO. Bit 42 is next to TDI
and bit 0 next to TDO, and the register is shifted bit 0 first, as the other
data registers are.

=====  =================  ======  =====  =====  ===================  ======  ======
Bit    Port               Cell    Edge   Bit    Port                 Cell    Edge
=====  =================  ======  =====  =====  ===================  ======  ======
42     ``rst_n``          input   south  20     ``spi_miso``         output  north
41-34  ``in_q[0]`` to     input   west   19     ``test_mode``        input   north
       ``in_q[7]``
33     ``in_valid``       input   west   18     ``irq``              output  north
32     ``in_clk``         clock   west   17-10  ``out_soft[7]`` to   output  east
                                                ``out_soft[0]``
31-24  ``in_i[0]`` to     input   west   9      ``out_clk``          output  east
       ``in_i[7]``
23     ``spi_sck``        clock   north  8      ``out_valid``        output  east
22     ``spi_cs_n``       input   north  7-0    ``out_soft[15]`` to  output  east
                                                ``out_soft[8]``
21     ``spi_mosi``       input   north
=====  =================  ======  =====  =====  ===================  ======  ======

Each range runs in the order of the table (``in_q[0]`` is bit 41 and ``in_q[7]``
bit 34, ``out_soft[7]`` is bit 17 and ``out_soft[0]`` bit 10, ``out_soft[15]`` is
bit 7 and ``out_soft[8]`` bit 0), which follows the pads around the ring.
The order is generated from one table, which also generates the BSDL
description (``views/clary_bdm.bsdl``).

While EXTEST or CLAMP is current, scan and BIST are deselected whatever
``test_mode`` holds, and the core runs on whatever reaches its inputs. Its state
after boundary test is undefined, so the host must pulse ``rst_n`` (section
Resets) after leaving EXTEST or CLAMP and before the next burst. SAMPLE/PRELOAD
does not disturb the function, and a burst runs bit-exact while it shifts.

The kit's input pad has no pull-up, so an undriven ``tms``, ``tdi`` or ``trst_n``
does not read as 1 as IEEE 1149.1 requires of the part. The board must pull
``tms`` and ``tdi`` up and ``trst_n`` down, which holds the TAP in
Test-Logic-Reset, with every output on the core, unless a tester drives it.


Scan access
-----------

While scan is selected the pads take these roles, and ``in_clk`` is the scan
clock at up to 25 MHz.

============================  ================================================
Port                          Role
============================  ================================================
``in_i[k]``, k = 0 to 7       scan input of chain k
``in_q[k]``, k = 0 to 7       scan input of chain 8 + k
``in_valid``                  scan enable, high for shift, low for capture
``out_soft[k]``               scan output of chain k
``rst_n``                     CLK-domain reset, applied directly, held high
                              while shifting
============================  ================================================


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Reset
     - Effect alone
     - Not affected
     - Minimum length and first access
   * - ``rst_n``
     - Asynchronously clears the CLK domain: registers to their reset values,
       counters and IRQ_STATUS to 0, ``irq`` and ``out_valid`` low, buffers free,
       ``next`` = 0, engine idle, writer not armed, every burst in the chip
       lost, MBIST controller idle with done and fail cleared. Also clears the
       SPI frame logic, its toggles and held data. Release is synchronized to
       CLK (bypassed while scan is selected).
     - TAP state, instruction and run
     - Low for at least 3 CLK periods (30 ns) with ``in_clk`` running. First
       frame (``spi_cs_n`` falling) at least 100 ns after ``rst_n`` rises.
       First burst sample at edge 4 (section Sample input).
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, run = 0 and
       ``tdo`` not driven, so scan and BIST are deselected and every output
       follows the core. Clears the boundary-scan register. A March in progress
       stops, and the functional logic is released from the hold-off.
     - CLK and SCK domains, including done and fail
     - Low for at least 100 ns. First rising TCK edge at least one TCK period
       (100 ns) after ``trst_n`` rises.
   * - ``spi_cs_n`` high
     - Clears the SPI frame logic and ends the frame.
     - registers, toggles and held data
     - High for at least 40 ns between frames.
   * - BIST hold-off
     - Holds the writer, lanes, estimator and packer in their reset state while
       BIST is selected, with the effect on bursts that ``rst_n`` has.
     - registers, counters, IRQ_STATUS, SPI, TAP
     - Lasts from the selection until the exit sequence ends. ``out_valid``
       falls on the fourth CLK edge after the selection. After the
       deselection, a burst whose first sample is on the ninth CLK edge or
       later, with ``in_valid`` low on the edge before, is accepted. Both
       counts start at a change of ``test_mode`` or at the falling TCK edge in
       Update-IR.

If BIST is still selected when ``rst_n`` is released, the hold-off starts
again, and a March runs if run is 1. After ``trst_n``, the MBIST register shows done
again once two TCK cycles have synchronized it. Both ``rst_n`` and ``trst_n`` must
be asserted at power-up, ``rst_n`` with ``in_clk`` running.


Requests that meet
------------------

Where two requests meet on one register, buffer or port, the outcome is this:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Register write applied on the same CLK edge as a burst's first sample
     - The burst's context takes the old value. The next burst uses the new
       one.
   * - CONTROL.ENABLE written 0 on the same edge as a burst's first sample
     - The old value applies, so the burst starts and is abandoned at the next
       edge without a count.
   * - Counter read while the counter increments
     - The snapshot holds increments registered before its edge. An increment
       on the same edge appears in the next read.
   * - Counter clear and increment on the same edge
     - The counter becomes 1.
   * - IRQ_STATUS bit set and cleared by a write of 1 on the same edge
     - The bit stays set.
   * - IRQ_ENABLE written on the same edge as a status bit sets
     - ``irq`` follows both new values from that edge.
   * - Two events on the same edge (DONE with OVERRUN or TRUNC)
     - Both bits set and both counters increment. The order is free.
   * - STATUS, LAST_FREQ or LAST_LEVEL read while they change
     - The snapshot holds the values before its edge.
   * - SPI frame during ``rst_n``
     - Discarded whole. No write is made, and MISO is low from the fall of
       ``rst_n`` to the end of the frame.
   * - Write committed in SCK but not yet applied in CLK when ``rst_n`` falls
     - Lost. The register keeps its reset value.
   * - SPI frames in turn
     - Applied in frame order. Only one frame is in flight at a time.
   * - BIST selected while a burst is written, waiting or in a pass
     - Every burst in the chip is lost, ``out_valid`` falls on the fourth CLK
       edge after the selection, and nothing is counted or reported.
       Registers and counters keep their values. After the hold-off the
       writer waits for ``in_valid`` low.
   * - BIST deselected (``test_mode`` low, an instruction update or ``trst_n``)
       during a March
     - The March stops before A_BIST_EN falls, and the functional logic is
       released from its reset state. Done stays 0 and the fail bits keep their
       values.
   * - New burst while both buffers are held
     - Dropped whole as an overrun.
   * - Burst completes while the engine is busy
     - It waits. Full buffers are processed in completion order.
   * - Burst completes on the same edge as the engine frees the other buffer
     - Independent. The order is free.
   * - ``in_valid`` high in the first cycle after reset, hold-off or
       CONTROL.ENABLE = 0
     - Ignored until ``in_valid`` has been sampled low. A burst whose start was
       missed is ignored whole.
   * - ``rst_n`` released while ``in_valid`` is high mid-burst
     - The rest of that burst and any burst following it back to back are
       ignored.
   * - Burst dropped as an overrun and cut short by ``in_valid``
     - Counted as an overrun only.
   * - ``test_mode`` changed while the instruction is IDCODE or BYPASS
     - No effect on the function.
   * - ``test_mode`` high while the instruction is SAMPLE/PRELOAD, CLAMP or
       EXTEST
     - Scan and BIST stay deselected.
   * - Burst while SAMPLE/PRELOAD captures and shifts
     - No effect on the burst or the outputs.
   * - Burst while EXTEST or CLAMP is current
     - The outputs show the update flops, and the core's state is undefined
       until the next ``rst_n`` pulse.
