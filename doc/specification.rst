Clary-BDM specification
=======================

Clary-BDM demodulates bursts of 4,096 QPSK symbols that carry a known
pseudo-random pilot about 10 dB below the data and no preamble. It sits between
a channelizer, which serializes the return-link bursts of many terminals, and
the hub's decoder. For every burst the chip estimates frequency, phase and gain
from the superimposed pilot and delivers 4-bit soft decisions for I and Q.

The chip is built in IHP SG13G2 as one flat level, ``clary_bdm``. It contains a
ring of 66 pads, eight RM_IHPSG13_1P_1024x16_c2_bm_bist SRAMs and about 43,000
standard cells with two lanes, and runs on one 100 MHz core clock. Everything
seen at the ports and registers is specified in the interface specification
(Clary-BDM interface). This document gives the function, the arithmetic and the
implementation.


Function
--------

Samples enter on the west edge, one per cycle of ``in_clk`` while ``in_valid``
is high. A burst is 4,096 consecutive valid samples. The burst writer stores
sample n in bank n mod 4, word n div 4, of the buffer being filled. As it
writes, it correlates the samples with the pilot over each 256-symbol segment,
and when a segment ends it adds the product of that segment's correlation with
the conjugate of the previous one to a running frequency sum. The chip has two
buffers, used in turn, so one burst fills while the previous one is processed.

Every buffer has a burst context beside it. The context holds the 16 segment
correlations, the frequency sum, and the pilot seed, pilot level and soft scale
copied from the registers at the burst's first sample. The writer and all three
passes use this copy, so a register write takes effect from the first burst
that starts after the write reaches the CLK domain. At the full burst rate a
burst is always in flight, and this rule is what keeps the output bit-exact
with the reference model.

After a burst's last sample the estimator derives the initial frequency, phase
and gain from the context and then runs three passes over the stored burst. The
passes are made by LANES lanes, 2 in the chip as built and 4 in the other
supported configuration. A refinement pass takes LANES symbols per cycle and
the output pass two.

=============  =====  ===========  =================================
Pass           LANES  Read cycles  Lanes reading
=============  =====  ===========  =================================
Refinement 1   2      2,048        both lanes, every cycle
Refinement 2   2      2,048        both lanes, every cycle
Output         2      2,048        both lanes, every cycle
Refinement 1   4      1,024        every lane, every cycle
Refinement 2   4      1,024        every lane, every cycle
Output         4      2,048        lanes 0 and 1, then lanes 2 and 3
=============  =====  ===========  =================================

In a refinement pass each lane derotates its symbols by the current frequency
and phase, removes the pilot, decides the QPSK symbol, subtracts the decided
data and correlates the residual with the pilot. A segment spans 256/LANES read
cycles (128 with two lanes) in every lane at once, so the estimator adds the
LANES lane results as each segment ends and keeps running sums for the
frequency and phase updates. At the end of a pass only the last segment and the
angle, magnitude and gain calculations remain. In the output pass the lanes
produce soft values and the packer sends two symbols per cycle to the east
edge.

Frequency comes from the phase progression between consecutive segment
correlations, and phase and gain from their sum. The coarse correlations are
taken on raw samples, so the initial estimate first rotates each one back by
the estimated frequency to its segment's centre and only then adds them.
Without that rotation the sum vanishes at a phase step of pi/8 per segment. In
the refinement passes the lanes already derotate, so the estimator adds their
residual correlations directly. The phase is always referred to symbol 0 of the
burst.


Datapath arithmetic
-------------------

This section is the normative definition of the datapath. The reference model
and the RTL both implement it, and their outputs must agree bit for bit.

Notation
~~~~~~~~

All values are integers. ``a >>> k`` is an arithmetic shift right, which is
floor(a / 2^k) for negative values too, and ``a >> k`` is the same shift of a
value known to be non-negative. ``x mod 2^24`` lies in 0 to 2^24 - 1.
``sat(lo, hi, x)`` clamps x to the range lo to hi, and ``div`` is the integer
quotient of non-negative values. A complex value is a pair of integers (``.re``
and ``.im``), each of the width given under Number formats. Every sum is exact.
The widths are large enough that nothing wraps, and the reference model stops
with an error if a value leaves its width.

Samples and pilot
~~~~~~~~~~~~~~~~~

Sample n of a burst (n = 0 to 4095) is ``I[n] = in_i`` and ``Q[n] = in_q``,
both signed 8-bit. The stored word is ``{I[n], Q[n]}`` with I in bits 15:8. It
is written to bank n mod 4, address n div 4, of the buffer being filled.

The pilot comes from a 16-bit LFSR with state ``s[15:0]``, loaded with the
burst's seed (PILOT_SEED as copied at the first sample). One step is::

    b = s[15] ^ s[14] ^ s[12] ^ s[3]
    s = {s[14:0], b}

and outputs b. The outputs of steps 1, 2, 3 and so on after loading are b[0], b[1],
b[2] and so on. Symbol n uses two of them::

    ci[n] = (b[2n]   == 1) ? -1 : +1
    cq[n] = (b[2n+1] == 1) ? -1 : +1

A seed of 0 is legal and gives ci = cq = +1 for every symbol. A lane's
generator advances 2*LANES steps per read. Read t of lane k takes symbol
n = LANES*t + k, that is bits b[2n] and b[2n + 1].

Coarse correlation
~~~~~~~~~~~~~~~~~~

The writer correlates the raw samples with the pilot. Segment s (0 to 15)
holds symbols 256 s to 256 s + 255::

    t[n].re = I[n]*ci[n] + Q[n]*cq[n]
    t[n].im = Q[n]*ci[n] - I[n]*cq[n]

    C[s]  = sum of t[n] over segment s
    Cq[s] = C[s] >>> 2                     (each part)
    A[s]  = C[s] >>> 4                     (each part)

    F.re = sum for s = 1 .. 15 of  A[s].re*A[s-1].re + A[s].im*A[s-1].im
    F.im = sum for s = 1 .. 15 of  A[s].im*A[s-1].re - A[s].re*A[s-1].im

The burst context of a buffer holds Cq[0] to Cq[15], F, and the seed, level
(PILOT_LEVEL) and scale (SOFT_SCALE) copied at the burst's first sample.

F, seed, level and scale are kept for each buffer. The segment correlations
Cq[0] to Cq[15] are kept once, because the estimator reads all 16 of them within
50 cycles of taking a buffer, and a burst in the other buffer writes its first
Cq no earlier than 240 cycles after that. The store is therefore never written
while the estimator still needs it.

Sine table
~~~~~~~~~~

A phase p is a 24-bit unsigned value, and 2^24 is a full circle. The table
index is ``p[23:14]``, and the entries are signed 10-bit::

    COS[i] = floor(511 * cos(2*pi*i/1024) + 0.5)
    SIN[i] = floor(511 * sin(2*pi*i/1024) + 0.5)        i = 0 .. 1023

CORDIC
~~~~~~

One vectoring CORDIC gives both angle and magnitude. The input (x, y) is
signed 36-bit, X and Y are held in 39 bits and Z in 16 bits, modulo 2^16::

    X = x ; Y = y ; Z = 0
    if X < 0:  X = -X ; Y = -Y ; Z = 32768
    for i = 0 .. 15:
        if Y >= 0:  (X, Y, Z) = (X + (Y >>> i), Y - (X >>> i), Z + ATAN[i])
        else:       (X, Y, Z) = (X - (Y >>> i), Y + (X >>> i), Z - ATAN[i])

    ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

Both updates in a step use the old X and Y. The angle is Z read as signed
16-bit, in units of 2 pi / 65536, and the magnitude m is X, which is
non-negative and about 1.6468 times the input's magnitude. An input of
x = y = 0 gives an angle of 18182 and m = 0, and that result is used as it is.
Below, ``(a, m) = cordic(v)`` names both results, and ``-`` marks one that is
not used.

Initial estimate
~~~~~~~~~~~~~~~~

The estimator works from the context of the buffer it has taken::

    (aF, -) = cordic(F)
    w = sign-extend(aF) to 24 bits

    for s = 0 .. 15:
        th[s] = ((w * (512*s + 255)) >>> 1) mod 2^24
        c = COS[th[s][23:14]] ; sn = SIN[th[s][23:14]]
        rot[s].re = (Cq[s].re*c + Cq[s].im*sn) >>> 9
        rot[s].im = (Cq[s].im*c - Cq[s].re*sn) >>> 9

    P = sum of rot[s] for s = 0 .. 15
    (aP, mP) = cordic(P)

    phi = (aP * 256) mod 2^24
    pa  = min(4095, (mP * 78) >> 14)
    da  = min(65535, (pa * level) >> 8)

w is the frequency in 24-bit phase units per symbol. Because aF is a phase step
over 256 symbols in 16-bit units, w equals aF exactly. th[s] is the phase that w
accumulates up to the centre of segment s (symbol 256 s + 127.5), and rot[s] is
Cq[s] rotated back by it. phi is the phase at symbol 0, pa the pilot amplitude
per axis, and da the data amplitude per axis (level is PILOT_LEVEL, the
data-to-pilot amplitude ratio).

Lane
~~~~

During a pass w, phi, pa, da and the soft gain gs are fixed. For symbol n::

    th = (phi + w*n) mod 2^24
    c = COS[th[23:14]] ; sn = SIN[th[23:14]]

    y.re = (I[n]*c + Q[n]*sn) >>> 5
    y.im = (Q[n]*c - I[n]*sn) >>> 5

    z.re = y.re - pa*ci[n]                       (pilot removed)
    z.im = y.im - pa*cq[n]

    di = (z.re < 0) ? -1 : +1                    (decision)
    dq = (z.im < 0) ? -1 : +1

    e.re = y.re - da*di                          (data removed, pilot kept)
    e.im = y.im - da*dq

    u.re = e.re*ci[n] + e.im*cq[n]               (residual times conj(pilot))
    u.im = e.im*ci[n] - e.re*cq[n]

Lane k accumulates its phase. It starts at phi + k*w and adds LANES*w per
read, which gives the same th modulo 2^24.

In a refinement pass the residual is summed per segment. Lane k sums u over
its 256/LANES symbols of the segment (those with n mod LANES = k), and the
estimator adds the LANES lane sums as the segment ends::

    L[k][s] = sum of u over the symbols n of segment s with n mod LANES = k
    R[s]    = sum of L[k][s] for k = 0 .. LANES-1
            = sum of u over the 256 symbols of segment s

Both sums are exact, so R[s] does not depend on the lane count.

In the output pass the soft values are::

    soft_i = sat(-8, 7, (z.re*gs) >>> 16)
    soft_q = sat(-8, 7, (z.im*gs) >>> 16)
    symbol byte = {soft_i[3:0], soft_q[3:0]}

The soft value is truncated, not rounded, so its sign bit equals the lane's
decision. The exception is gs = 0, which arises when scale * 4096 is below da
(with SOFT_SCALE 0 whenever da is above 0), and then every soft value is 0. A
rounding term would map small negative values of z to 0 and double the symbol
error rate read from the sign bits.

Refinement update
~~~~~~~~~~~~~~~~~

After each of the two refinement passes the estimator updates the estimate::

    B[s] = sat(-32768, 32767, R[s] >>> 8)                 (each part)
    Fr.re = sum for s = 1 .. 15 of  B[s].re*B[s-1].re + B[s].im*B[s-1].im
    Fr.im = sum for s = 1 .. 15 of  B[s].im*B[s-1].re - B[s].re*B[s-1].im
    R = sum of R[s] for s = 0 .. 15

    (aFr, -) = cordic(Fr)
    (aR, mR) = cordic(R)
    dw = sign-extend(aFr) to 24 bits

    w   = (w + dw) mod 2^24
    phi = (phi + aR*256 - ((dw*4095) >>> 1)) mod 2^24
    pa  = min(4095, (mR * 78) >> 20)
    da  = min(65535, (pa * level) >> 8)

After refinement 2 only, the soft gain is set from SOFT_SCALE (scale)::

    gs = (da == 0) ? 1048575 : min(1048575, (scale * 4096) div da)

The sum R weighs every symbol of the burst equally, so its angle aR belongs to
the middle of the burst, symbol 2047.5. Moving the frequency by dw changes the
phase at that symbol by dw * 2047.5. That product, ``(dw*4095) >>> 1``, is
subtracted when phi is updated, so phi stays the phase at symbol 0.

Passes and output order
~~~~~~~~~~~~~~~~~~~~~~~

A lane serves 4/LANES banks. Read t of lane k (t = 0 to 4096/LANES - 1) takes
word t div (4/LANES) of bank k + LANES*(t mod (4/LANES)), which holds symbol
n = LANES*t + k, so lane k processes symbols k, k + LANES, k + 2*LANES and so on
in order. With two lanes lane 0 reads banks 0 and 2 in alternate reads and lane
1 banks 1 and 3. With four lanes lane k reads bank k, word t in read t.

In each refinement pass every lane makes read t in cycle t. In the output pass
with two lanes both lanes make read t in cycle t. With four lanes lanes 0 and 1
make read t in cycle 2t, and lanes 2 and 3 in cycle 2t + 1. Either way the
output pass delivers two symbols per cycle. Output word m (m = 0 to 2047)
carries the byte of symbol 2m in bits 7:0 and the byte of symbol 2m + 1 in
bits 15:8, so a word is {lane 1, lane 0}, and with four lanes {lane 1, lane 0}
and {lane 3, lane 2} in turn. Symbols leave in order 0 to 4095.

In the output pass a lane forms soft_i and soft_q of a symbol in the same
cycle, with one soft multiplier for each, because with two lanes it reads a
new symbol every cycle. The four-lane configuration uses the same lane.

Number formats
~~~~~~~~~~~~~~

=====================  ========================  ===============================
Value                  Format                    Scale
=====================  ========================  ===============================
I, Q                   signed 8 bits             sample LSB
C                      signed 18 bits per part   sum of 256 products
Cq                     signed 16 bits per part   C / 4
A                      signed 14 bits per part   C / 16
F                      signed 32 bits per part
COS, SIN               signed 10 bits            511 is 1.0
p, th, phi             unsigned 24 bits          2^24 is a full circle
w, dw                  two's complement 24 bits  2^24 is a full circle per symbol
CORDIC input           signed 36 bits            inputs are sign-extended
CORDIC X, Y            signed 39 bits
CORDIC angle Z         16 bits                   2^16 is a full circle
P                      signed 22 bits per part
y                      signed 13 bits per part   511/32 times the sample LSB
z                      signed 14 bits per part   as y
e                      signed 18 bits per part   as y
u                      signed 19 bits per part   as y
L[k][s]                signed 26 bits per part   as y; 25 bits at LANES = 4
R[s]                   signed 27 bits per part   as y
B                      signed 16 bits per part   R[s] / 256
Fr                     signed 36 bits per part
R                      signed 31 bits per part
pa                     unsigned 12 bits          as y (4 fraction bits)
da                     unsigned 16 bits          as y (4 fraction bits)
level (PILOT_LEVEL)    unsigned 12 bits          U4.8
scale (SOFT_SCALE)     unsigned 8 bits           U4.4
gs                     unsigned 20 bits          soft = z * gs / 2^16
soft_i, soft_q         signed 4 bits             -8 to 7
=====================  ========================  ===============================

The widths of z, e and u follow from their full ranges. With the default scale
of 4.0, a data point of nominal amplitude gives soft values of plus or minus 4.

A sum of N terms, each within plus or minus 2^(b-1), fits b + ceil(log2(N))
bits signed. Each accumulator is given the width that this bound and the range
of its terms set:

* C: each part of t[n] lies in -256 to 256, which takes 10 bits, and a segment
  has 256 terms, so 10 + 8 = 18 bits.
* F: A takes 14 bits, each product 28, the sum of two products 29, and 15
  terms need 4 more, so 32 bits (15 x 2^27 is below 2^31).
* u: each part of y lies within plus or minus 4,088 and da is at most 65,535,
  so each part of e lies within plus or minus 69,623 and of u within plus or
  minus 139,246, below 2^18, which takes 19 bits.
* L[k][s]: 256/LANES terms of u, so 19 + log2(256/LANES) bits: 26 with two
  lanes and 25 with four. 128 terms of 139,246 reach 17.8 M, above the 2^24
  that 25 bits hold, so with two lanes the 26th bit is needed. A full-scale
  pilot with PILOT_LEVEL 0xFFF at zero frequency reaches about 135,000 per
  symbol in refinement 2, and 17.3 M in a lane sum.
* R[s]: 256 terms of u whatever the lane count, so 19 + 8 = 27 bits. The lanes
  hand their sums to the estimator sign-extended to 27 bits, and the estimator
  adds the LANES of them in 27 bits.
* R: 16 terms of R[s], so 27 + 4 = 31 bits.
* Fr: B takes 16 bits, each product 32, the sum of two 33, and 15 terms need 4
  more, so 36 bits.
* P: each rot[s] part is at most 46,272 in magnitude, 17 bits, and 16 terms
  need 21 bits. P is given 22, and in the RTL it shares the estimator's 36-bit
  accumulator with Fr.

Only L[k][s] depends on the lane count.

Pull-in range and performance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frequency estimate is the angle of a product of consecutive segment
correlations, so it is unambiguous only while the phase step between segments
lies within plus or minus pi. The ambiguity limit is therefore ``|w| = 32768``
in 24-bit phase units per symbol, a step of pi per 256 symbols. The data's
self-noise in the segment correlations disturbs the estimate, and bursts are
lost short of that limit. The pull-in range, in which bursts are demodulated,
is ``|w| <= 31500``. There at most one noiseless burst in 1,000 at the default
PILOT_LEVEL has symbol errors, and above it the share rises steeply:

=========  ====================================
``|w|``    Bursts with symbol errors, of 2,000
=========  ====================================
16,000     0
24,000     0
28,000     1
30,000     2
31,000     2
31,500     2
32,000     9
32,250     80
32,500     313
32,750     905
=========  ====================================

Each burst is noiseless, with amplitude 30 per axis, random data and phase, and
PILOT_SEED, PILOT_LEVEL and SOFT_SCALE at their reset values. The sign of w
alternates from burst to burst. ``python3 model/pull_in.py`` prints the table.
The symbol error rate expected of the model at the workload's noise levels is
given by tests/cases/workload_summary.txt, written by model/gen_cases.py.


Units
-----

================================  ==============================  ================================================  =============
Unit                              Module and instances            Function                                          Planned cells
================================  ==============================  ================================================  =============
Input port and burst writer       ``bdm_writer`` (u_writer)       input registers, framing, bank interleave, pilot  2,500
                                                                  generator, coarse correlation, burst contexts
Lane, LANES copies (two built)    ``bdm_lane`` (g_lane[k].u_lane  own pilot generator, NCO and sine table,          4,500 each
                                  with its clock gate             derotator, pilot removal, decision and two soft
                                  g_lane[k].u_cg)                 multipliers, remodulation, residual correlation,
                                                                  read data selection
Estimator                         ``bdm_estimator``               lane reduction, CORDIC, gain, pass sequencer,     6,000
                                  (u_estimator)                   buffer ownership
Output packer                     ``bdm_packer`` (u_packer)       lane selection, packing, east output registers    800
Register file                     ``bdm_spi`` (u_spi),            SPI slave on SCK, registers and counters on CLK,  2,000
                                  ``bdm_regs`` (u_regs)           interrupt
Test access                       ``bdm_tap`` (u_tap),            IEEE 1149.1 TAP on TCK, scan selection, memory    1,700
                                  ``bdm_mbist`` (u_mbist)         BIST controller on CLK
SRAM wrapper, eight copies        ``bdm_sram`` (u_sram_0_0 to     macro, register at its DOUT pins, BIST compare    125 each
                                  u_sram_3_1)
Boundary scan                     ``bdm_boundary`` (u_boundary)   43 boundary cells between the pads and the core,  400
                                  with ``bdm_bscan_in``,          on TCK
                                  ``bdm_bscan_out``,
                                  ``bdm_pad_mux``
Chip top                          ``clary_bdm``, ``bdm_core``     pad cells, core, scan output multiplexer          500
                                  (u_core)
================================  ==============================  ================================================  =============

The planned total was about 32,000 cells with four lanes. The first synthesis
(run synth_01) counted 52,970 with four lanes, about 7,500 a lane, so the chip
is built with two lanes. The two-lane synthesis (run synth_02) counts 42,792
standard cells: 9,979 and 10,386 for the two lanes (each with its clock gate),
13,370 for the estimator, 6,677 for the writer, 68 for the packer, 972 for the
register file, 548 for the TAP and MBIST controller, 61 for each SRAM wrapper
and 309 for the core's memory selection and scan output multiplexer. The
planned size is therefore about 43,000 cells. It is above the first plan's
32,000 for three reasons: the estimator is 13,370 cells against 6,000 planned,
because its CORDIC, rotation and update arithmetic is wider than the plan
assumed; each lane is about 10,000 cells against 4,500, because its NCO, sine
table, derotator and residual correlation came out larger; and the second soft
multiplier that two lanes need costs about 2,000 cells a lane, twice the plan's
figure. Nothing is padded and no function is cut. With LANES = 4 the same RTL
synthesizes to 61,246 standard cells.

The SRAM wrapper instance u_sram_<bank>_<buffer> holds the macro as u_macro.
The eight wrappers are written out by name. The lanes are generated from LANES:
block g_lane[k] (k = 0 to LANES - 1) holds the lane's clock gate u_cg and the
lane u_lane. The shared cores are ``bdm_cordic``, ``bdm_sincos`` and
``bdm_pilot``. Special cells are used only behind wrappers: ``bdm_clock_gate``
for sg13g2_slgcp_1 with its test enable, ``bdm_sync`` for a two-flop
synchronizer and ``bdm_reset_sync`` for reset release with its scan bypass.

Each lane has its own pilot generator, which steps LANES symbols (2*LANES
generator steps) per read and restarts from the context's seed at every pass,
because the writer's generator is busy with the next burst while a pass runs.

The lane count LANES is a parameter of ``clary_bdm`` and ``bdm_core``, which
pass it to the lanes, the estimator and the packer. The chip is built with
LANES = 2, the value that comes nearest the planned size. LANES = 4 is the
other supported value, and the four-lane chip of the first full pass is on
record as that configuration. With two lanes each lane serves two banks, each
refinement pass takes 2,048 read cycles, and the latency bound and the burst
interval are 2,048 cycles longer than with four. Three lanes would leave one
bank without a lane and give a fractional pass length, so 3 is not supported.
The synthesis record states the value and the cell count.


Memories
--------

The eight macros form four banks by two buffers. Lane k serves banks
k + LANES*j (j = 0 to 4/LANES - 1), one macro of each in each buffer: with two
lanes lane 0 serves banks 0 and 2, the even symbols, and lane 1 banks 1 and 3,
the odd symbols; with four lanes lane k serves bank k. The writer writes one
bank per cycle. A lane with two banks reads them in alternate reads. In a
refinement pass each lane reads every cycle. In the output pass each lane reads
every cycle with two lanes and every other cycle with four. A buffer is either
written or read, never both, so single-port macros serve. Macro (bank b,
buffer x) takes the writer's write when the write is for buffer x and bank b,
and otherwise the read of lane b mod LANES when that lane reads bank b of
buffer x. Each macro's read enable and address come from that lane.

The macro is used with A_DLY tied high and A_BM and A_BIST_BM tied to all ones.
Its read access is 7.1 to 7.3 ns at the slow corner, so DOUT goes straight into
a register at the macro's pin edge with no logic between. Read data is valid in
the second cycle after the address. Each lane selects its word from the DOUT
registers of its banks' macros. The bank select is delayed by those two cycles.
The buffer select is the buffer of the pass, which holds from the estimator's
take of the buffer until after the last word of its output pass has left the
lanes, so it needs no delay. Each lane loads its own copy of the buffer select
and of the soft gain at the start of every pass, because the estimator's
registers lie about 400 um from the lanes' multipliers. Both hold through the
output pass, so the copies are exact. A_MEN is low whenever a macro is neither read nor
written, so no SRAM is enabled while the chip is idle.

Each wrapper gates its macro's clock with A_MEN or A_BIST_MEN and drives A_CLK
and A_BIST_CLK from that one gated clock. The BIST port carries memory BIST
only. A_BIST_EN comes from a CLK-domain register in the MBIST controller and
changes only after both memory enables have been low for a cycle. They stay low
for a cycle after, as the macro requires. An interlock holds the functional
logic off during that window, and a loss of the BIST selection stops the March
before A_BIST_EN falls.

The macro clocks were planned about 0.9 ns ahead of the mean flop clock
arrival, to cover an address and enable hold of up to 1.0 ns at the macro. The
two-lane chip is built with a lead of 0.633 to 0.693 ns (mean 0.659 ns, slow
corner after extraction, ``make check-chip`` on run signoff_04), so the planned
figure is corrected to the lead built. The slack at the macro pins, reported by
``make macro-pins`` per mode and corner, is what holds, and it is positive
everywhere; on the routed chip of signoff_04 before its final ECO repair it
read, in ns:

=================  ========  ============  ============  ============
Pins               Check     slow          typical       fast
=================  ========  ============  ============  ============
functional inputs  setup     3.618         6.120         7.485
functional inputs  hold      0.381         0.213         0.122
BIST inputs        setup     5.470         7.144         8.091
BIST inputs        hold      0.722         0.420         0.258
read data          setup     1.870         5.022         6.813
read data          hold      6.592         3.911         2.373
=================  ========  ============  ============  ============


Burst timing
------------

Latency runs from the last sample of a burst at the west pads to its first
soft word at the east pads. Without contention it is at most 4,298 cycles with
two lanes, which is the four-lane bound of 2,250 plus the 2,048 cycles that the
two longer refinement passes add, and at most 2,250 with four lanes. The
turnaround between passes is set by the lane pipeline drain, the lane
reduction, the estimate and its broadcast to the lanes.

The table is for the chip as built, with two lanes. Cycles count from the edge
that takes the last sample into the input registers, which is where the
bench's latency figure starts, and a turnaround counts the cycles without a
read between two passes, so that the built column adds up to the latency.

=============================================================  ==============  ==============
Step                                                           Budget, cycles  Built, cycles
=============================================================  ==============  ==============
Input pads to the last sample written and F final              4               9
Initial estimate, to the first read of refinement 1            72              77
Refinement 1                                                   2,048           2,048
Turnaround to the first read of refinement 2                   48              32
Refinement 2                                                   2,048           2,048
Turnaround to the first read of the output pass                48              40
First output read to the first soft word at the east pads      16              7
Total                                                          4,284           4,261
=============================================================  ==============  ==============

The built column comes from the ``test=workload`` bench run with the steps
traced, and its total is that run's ``latency_cycles`` figure. With four lanes
each refinement pass takes 1,024 read cycles and every other step is the same,
so the budget is 2,236 cycles and the built latency 2,213. The writer forms
each segment's frequency product with a serial radix-4 multiplier in 7 cycles,
which is why F is final 9 cycles after the last sample rather than 4. The
output step is 7 cycles: two of SRAM read latency, one each for the
derotation products and the pilot removal, two for the soft multiply and its
saturation, and one for the packer's output register.

The initial estimate is the longest step because it rotates the 16 coarse
correlations before adding them. Cycles may be moved between the initial
estimate and the two turnarounds, as long as the three together take at most
182 cycles (149 as built), which keeps the total within the bound at either
lane count.

The engine is busy for about 6,300 cycles per burst with two lanes (the
estimate, the three passes and the drain), and about 4,250 with four. The rated
burst interval is 6,656 cycles with two lanes, 4,096 samples and 2,560 idle
cycles, and 4,608 with four, 4,096 samples and 512 idle cycles. At either the
engine is free again before the next burst's last sample. A burst that
completes while the engine is busy waits for it, and its latency is then
outside the bound. The framing, drop and interrupt rules are given in the
interface specification (Clary-BDM interface, sections Sample input and
Interrupt).

The testbench prints ``FIGURE burst_interval_cycles N``, the shortest
start-to-start interval at which all workload bursts were accepted and output,
and ``FIGURE latency_cycles N``, the longest latency seen.


Clocks and modes
----------------

=============  ==================================  ==========================  ==================================
Clock          Source                              Period                      Domain
=============  ==================================  ==========================  ==================================
``clk``        port ``in_clk``                     10 ns, 40 ns in ``shift``   everything not listed below
``sck``        port ``spi_sck``                    40 ns                       SPI frame logic and its crossings
``tck``        port ``tck``                        100 ns                      TAP
``out_clk``    generated on port ``out_clk``,      as ``clk``                  east outputs are timed against it
               divide by 1 from ``clk``
=============  ==================================  ==========================  ==================================

SCK and TCK are asynchronous to CLK. The crossings are these:

* A register write crosses from SCK to CLK as held address and data, qualified
  by a toggle that two CLK flops synchronize.
* A register read sends a request toggle with a held address to CLK, only once
  the previous request has been answered. CLK loads a snapshot register and
  returns an acknowledge toggle through two SCK flops.
* The BIST selection and the run bit cross from TCK to CLK through two-flop
  synchronizers. Only the done bit crosses back, through two TCK flops, and the
  fail bits are held data qualified by it.
* The scan selection is static during test and is set by case analysis.
* The boundary cells of the clocked data pads (``in_i``, ``in_q`` and
  ``in_valid`` on ``clk``, ``spi_cs_n`` and ``spi_mosi`` on ``sck``) capture into
  TCK. These captures are timed against the clock edges with setup and hold,
  because a clocked port keeps its hold check and ``spi_mosi`` already spends
  16 ns of its budget outside the chip. The tightest pairs leave about 6 ns
  from ``clk`` and 4 ns from ``sck``, and hold delay is added on the capture
  branch only.
* The captures of the core's outputs, of ``rst_n`` and ``test_mode``, and of
  the clock pads ``in_clk`` and ``spi_sck`` into TCK are bounded to one CLK
  period, with no hold check.
* In ``extest`` the system inputs have no clock. Their boundary cells sample
  values that a board changed in Update-DR, and the core's registers take them
  with no synchronizer, because the core's state after boundary test is
  undefined and ``rst_n`` is pulsed before the next burst.
* ``rst_n`` releases through ``bdm_reset_sync`` in the CLK domain.

``out_clk`` is driven from the ungated ``clk`` net on the east branch of the
tree, ahead of the packer's clock gate, so it runs whenever ``in_clk`` runs,
including idle, reset and test. Its branch is balanced against the gated output
registers, so the clock at the ``out_clk`` pad input arrives with the clock at
those registers.

========  ==================  ===================================================  =======
Mode      Constraints         Case analysis                                        CLK
========  ==================  ===================================================  =======
func      functional          ``test_mode`` = 0                                    100 MHz
shift     scan shift          ``test_mode`` = 1, SCAN instruction selected         25 MHz
bist      memory BIST         ``test_mode`` = 1, MBIST instruction selected        100 MHz
extest    boundary test       EXTEST or CLAMP selected, scan and MBIST deselected  100 MHz
========  ==================  ===================================================  =======

In ``func``, ``shift`` and ``bist`` the instruction decode holds the boundary
multiplexers on the core's values, and in ``extest`` on the update flops. In
``extest`` ``out_clk`` is no clock, because its pad carries an update flop's
value. Every system input is asynchronous in that mode. It has no input delay,
a bound of one CLK period from the pin to every register that it reaches, and
no hold check. A board's drivers change in Update-DR, at least one and a half
TCK periods before the next Capture-DR, so a capture cannot miss them. The 20
outputs and the TAP's pads have 40% of the TCK period against ``tck``.

The ``shift`` mode does not hold the scan enable constant. The tester switches
``in_valid``, which is the scan enable while scan is selected, between shift and
capture, so the paths from ``in_valid`` to the scan-enable pin of every scan
flop and to the test enable of every clock gate are timed at 25 MHz, in setup
and in hold, in that mode. The capture cycles run at the same 25 MHz.


Resets
------

``rst_n`` asserts asynchronously and releases through the two flops of
``bdm_reset_sync`` in the CLK domain. While scan is selected, the CLK-domain
reset comes straight from the ``rst_n`` pad instead, because the synchronizer
flops are in the scan chains. BIST keeps the synchronized release.

SCK runs only inside a frame, so the SPI frame logic cannot release in step
with SCK. It is cleared asynchronously while ``rst_n`` is low or ``spi_cs_n``
is high, and leaves reset when ``spi_cs_n`` falls, before the first SCK edge.
A frame during which ``rst_n`` was low is discarded whole. The crossing flops of
the SPI (toggles and held data) are reset by ``rst_n`` only. ``trst_n`` resets
the TAP alone, and ``rst_n`` does not touch the TAP.

The MBIST interlock holds the writer, lanes, estimator and packer in their
reset state while BIST owns the memories. Each reset's effect alone and its
minimum length are given in the interface specification (Clary-BDM interface,
section Resets). No port accepts a transfer while the logic behind it is in
reset.


Test
----

Scan
~~~~

Scan is selected (``scan_sel``) when ``test_mode`` is high and the TAP holds the
SCAN instruction. Then the 16 west data pads are the scan inputs, ``in_valid``
is the scan enable, and the 16 east soft-output pads are the scan outputs.
``scan_en`` is ``scan_sel`` AND the ``in_valid`` pad, and every clock gate's test
enable follows ``scan_en``.

There are 16 chains of CLK-domain flops, stitched by location from west to
east. Chain k enters on ``in_i[k]`` for k = 0 to 7 and on ``in_q[k-8]`` for k = 8
to 15, and leaves on ``out_soft[k]``. The core's ``out_soft`` output, which
the boundary multiplexer passes to the pad outside EXTEST and CLAMP, is the
chain output while scan is selected and the functional output otherwise. In RTL the
core drives the chain outputs as zero, and the flow's stitch step connects the
chain ends. The tester holds ``rst_n`` high while shifting.

These flops are not scanned: the SCK-domain flops of ``bdm_spi`` (frame
counter, command and data shift registers, MISO shift register, the started
and discard flags, the flag that marks the frame's own read request, the
toggles and held address and data, and the acknowledge synchronizer) and the
TCK-domain flops of ``bdm_tap`` (controller state, instruction register and
decode, data shift register, run bit, done synchronizer, TDO and its enable)
and the 63 flops of the boundary-scan register. The SRAM macros are tested by
memory BIST.

Test access port
~~~~~~~~~~~~~~~~

The TAP implements the IEEE 1149.1 controller with the instructions BYPASS,
IDCODE, SAMPLE/PRELOAD, EXTEST and CLAMP, and the private instructions SCAN and
MBIST. HIGHZ is not offered, because every output pad is two-state. The codes
and data registers are given in the interface specification (Clary-BDM
interface, section Test access port). The IDCODE version is 2, since the part's
test function changed with the boundary-scan register.
The MBIST controller is the only embedded instrument. Following *DFT for
Advanced Nodes & Chiplets*, section "IJTAG — IEEE 1687 Instrument Networks",
an instrument is reached through the TAP by its own data register segment. With
a single instrument no segment insertion bit is needed, so the MBIST register
is selected directly by its instruction.

Boundary scan
~~~~~~~~~~~~~

The boundary-scan register has one cell for each of the 43 system signal pads
and sits at the chip top, in ``bdm_boundary`` (u_boundary), between the pads and
the core. The 23 input cells are observe-only. Each has one flop on the pad's
core-side signal, and the pad still drives the core directly, so a functional
input gains a load and no gate. The cells of ``in_clk`` and ``spi_sck`` observe
the pad's output ahead of the clock tree's root buffer. Each of the 20 output
cells has a capture flop, an update flop and a multiplexer (``bdm_pad_mux``, one
kit cell) in front of the pad. The multiplexer takes the update flop while
EXTEST or CLAMP is current. The boundary flops are TCK-domain flops like the
TAP's and are on no CLK scan chain. The cell order and bit numbers are given
in the interface specification (Clary-BDM interface, section Boundary-scan
register). They come from one table, ``rtl/boundary_cells.csv``, from which
``flow/boundary.py`` generates ``rtl/bdm_boundary.sv`` and the BSDL description
``views/clary_bdm.bsdl``.

While EXTEST or CLAMP is current the TAP's one-hot decode selects neither scan
nor BIST, whatever ``test_mode`` holds, and the core runs on whatever reaches its
inputs. The host pulses ``rst_n`` after boundary test and before the next burst.
SAMPLE/PRELOAD only adds a load to each input and captures the core's outputs,
so a burst stays bit-exact while it shifts.

The kit's input pad has no pull-up, so an undriven TMS, TDI or TRST* does not
read as 1, as IEEE 1149.1 requires of the part itself. This is a deviation from
the standard. The board must pull ``tms`` and ``tdi`` up and ``trst_n`` down, and
the pull-down holds the TAP in Test-Logic-Reset, with the outputs on the core,
unless a tester drives it. The all-zeros instruction is BYPASS, so a TDI held
low cannot load EXTEST.

Memory BIST
~~~~~~~~~~~

The March C- test runs on all eight macros in parallel through their BIST
ports at 100 MHz, with word backgrounds 0x0000 and 0xFFFF::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is 10 operations per address, 10,240 in all, one per cycle. BIST is
selected (``bist_sel``) when ``test_mode`` is high and the TAP holds the MBIST
instruction. When the synchronized selection rises, the functional logic is
held in its reset state with every A_MEN low, both enables stay low for a
cycle, A_BIST_EN rises, and after one idle cycle the controller is ready. The
March runs while the synchronized run bit is 1. Run = 0 or a loss of the
selection stops the March with A_BIST_MEN low. When the selection is lost,
A_BIST_EN falls after one idle cycle, and the functional logic is released
after another. Done is set one
cycle after the last compare is registered. Each macro has a sticky fail bit,
cleared when a March starts.


Pads
----

============  =====  ==========================================================
Edge          Pads   Contents
============  =====  ==========================================================
West          18     ``in_i[7:0]``, ``in_q[7:0]``, ``in_valid``, ``in_clk``
East          18     ``out_soft[15:0]``, ``out_valid``, ``out_clk``
North         15     ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
                     ``irq``, ``test_mode``, core VDD 3, core VSS 2, IOVDD 2,
                     IOVSS 2
South         15     ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``rst_n``,
                     core VDD 2, core VSS 3, IOVDD 2, IOVSS 2
============  =====  ==========================================================

Signal pads use sg13g2_IOPadIn for inputs, sg13g2_IOPadOut30mA for outputs and
sg13g2_IOPadTriOut30mA for ``tdo``. The pad cell of each port is listed in the
interface specification. Supply pads are sg13g2_IOPadVdd, sg13g2_IOPadVss,
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. A signal pad instance is named
u_pad_<port> (u_pad_in_valid), or u_pad_<port>_<bit> for a bus bit
(u_pad_in_i_3). Supply pads are named u_pad_vdd_n0 to u_pad_vdd_n2,
u_pad_vss_n0, u_pad_vss_n1, u_pad_iovdd_n0, u_pad_iovdd_n1, u_pad_iovss_n0 and
u_pad_iovss_n1 on the north edge, with the suffixes _s0 and up on the south
edge. Their supply pins are connected globally by the flow.

``in_clk`` is placed at the middle of the west edge and ``out_clk`` at the
middle of the east edge. The SPI pads are placed at the west end of the north
edge and the TAP pads at the west end of the south edge, next to their logic
and clear of the SRAM rows. The core supply pads are spread evenly along the
north and south edges. Every output pad drives 8 pF.


Port timing
-----------

Pad ports are timed against the clock at the pin.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Ports
     - Clock
     - Budget
   * - ``in_i``, ``in_q``, ``in_valid``
     - ``clk``
     - input delay 4.5 ns maximum, 1.0 ns minimum
   * - ``out_soft``, ``out_valid``
     - ``out_clk``
     - output delay 4.0 ns maximum, 0 ns minimum, into 8 pF
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - ``sck``
     - 40% of the period each way
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 40% of the period each way
   * - every system output, in ``extest``
     - ``tck``
     - 40% of the period, output delay 40 ns
   * - every system input, in ``extest``
     - none
     - maximum delay of one CLK period, 10 ns, to every register
   * - ``rst_n``, ``trst_n``, ``test_mode``, ``irq``
     - none
     - maximum delay of one CLK period, 10 ns

Every clock has 0.3 ns of setup uncertainty and 50 ps of hold uncertainty, and
timing is checked with 5% OCV.

Sample inputs
  The input registers see ``clk`` after the insertion delay L of the tree,
  while the data's pad delay matches the clock pad's. The earliest data
  arrives 1.0 ns after the clock edge at the pin, so hold needs an added delay
  of about 1.05 L + 0.05 - 1.0 ns. That is 2.2 ns at the slow corner for
  L = 3.0 ns and 2.7 ns at the 3.5 ns insertion limit. The chain is sized for
  the insertion actually built, and about 4 ns of setup slack remains.

Soft outputs
  The output registers and ``out_clk`` share the east branch of the tree, so
  the budget is 10 - 4.0 - 0.3 = 5.7 ns, less the skew between the data and
  clock pads. The output pad's rising edge is about 0.35 ns slower than its
  falling edge at the fast corner. A falling data bit would reach the pin
  before the forwarded rising clock edge, which is a hold violation of about
  0.35 + 0.05 = 0.4 ns. Each ``out_soft`` and ``out_valid`` path therefore has
  about 0.7 ns of delay at the fast corner after its register, sized by hand
  with the fast corner loaded. That leaves about 0.3 ns of hold margin, and
  setup keeps about 3 ns at the slow corner.

MISO
  With 40% of the 40 ns SCK period for the host, a bit launched on the falling
  SCK edge would have 20 - 16 - 0.3 = 3.7 ns for the SCK insertion, the flop
  and the pad, and the output pad alone takes about 3.9 ns into 8 pF. MISO is
  therefore launched on the rising edge one cycle ahead of the host's sampling
  edge, which gives 40 - 16 - 0.3 = 23.7 ns. Hold is met because the next bit
  leaves only after the SCK insertion, the flop and the pad.

TDO
  TDO changes on the falling TCK edge, as IEEE 1149.1 requires, and has
  50 - 40 - 0.3 = 9.7 ns for the path to the host's rising edge.

Boundary outputs
  In ``extest`` an update flop changes on the falling TCK edge and the host
  samples 40 ns before the next rising edge, which leaves 10 - 0.3 = 9.7 ns
  for the TCK tree, the update flop, the multiplexer and the pad. The
  multiplexer therefore stands at the pad, after the soft outputs' hold delay
  cells, so that the path holds no delay cell. In the other modes each output
  path gains the multiplexer, about 0.15 ns, against more than 2.4 ns of
  output slack. ``out_clk`` passes the same multiplexer as its data, but the
  sign-off gives no credit for buffers shared between a clock and its data
  through an output multiplexer. That takes about 0.12 ns of the soft outputs'
  hold margin at the fast corner, so their delay cells are sized again.


Floorplan
---------

The core is square, at 52% utilization of the routed chip counting cells and
macros. It is sized from the synthesized netlist (the floorplan stage reads
it) with the growth measured on the routed four-lane chip of run signoff_03.
There the synthesized cells with their scan flops (684,635 um2, counting
14.5 um2 more for each flop's scan twin) grew to 780,493 um2 routed through
the clock tree, repair and the ECO stage, a factor of 1.14. Spare cells add
about 1% more, so the factor used is 1.15. The macro is 236.8 um by 336.46 um,
or 79,674 um2. For the two-lane netlist of run synth_02 the core side follows::

    synthesized cells  42,792, 3,145 of them flops    =   507,217 um2
    scan flops         3,145 x 14.5 um2               =    45,602 um2
    routed cells       (507,217 + 45,602) x 1.15      =   635,743 um2
    macros             8 x 79,674 um2                 =   637,390 um2
    core               1,273,133 um2 / 0.52           = 2,448,332 um2
    side               sqrt(2,448,332 um2)            =     1,565 um

The side is rounded to the site and row grid, 1,564.80 um by 1,564.92 um, and
fixed at RTL freeze. The die adds, on every side, about 60 um for the core ring
and its clearance, 180 um of pad cells and 140 um for the bond pads and the seal
ring::

    die side  1,565 + 2 x (60 + 180 + 140)  = 2,327 um, 5.41 mm2
    pad edge  2,327 - 2 x (180 + 140)       = 1,687 um between the corner cells

The lanes' copies of the soft gain (42 flops more, release 1.1) raise the
synthesized area to 510,850 um2 with 3,187 flops, so the floorplan stage now
gives a core of 1,567.68 um by 1,568.70 um and a die of 2,331 um square,
5.43 mm2.

The boundary cells add about 130 flops and multiplexers and about 6,000 um2,
0.5% of the core's cells and macros, so the core grows by about 4 um a side and
the die to about 2,335 um square, 5.45 mm2. As built, the floorplan stage gives
a core of 1,572.96 um by 1,572.48 um and a die of 2,335 um square, 5.45 mm2.

The specification's die area goal is 5.5 mm2, which leaves room for about 4%
more routed cell area than the estimate. Each pad cell is 80 um wide. The east
and west edges hold 18 pads, 1,440 um, at a pitch of about 90 um, and the north
and south edges 15 pads, 1,200 um, at a pitch of about 112 um.

The SRAMs stand in two rows of four, flush with the north and south core edges
and 40 um apart. A row is 4 x 236.8 + 3 x 40 = 1,067 um wide, which leaves
about 500 um of the core width beside it, and the two rows take 673 um of the
core height, which leaves about 892 um between them. The north row is in R0
and the south row in MX, so every pin edge faces the middle of the core. From
west to east the north row holds bank 0 buffer 0, bank 0 buffer 1, bank 2
buffer 0 and bank 2 buffer 1, the banks of lane 0, and the south row the same
for banks 1 and 3, the banks of lane 1.

Lane 0 is placed below the north row and lane 1 above the south row, each
across the width of its row. The estimator and the MBIST controller fill a
strip along the horizontal centre line, across the full core width, at equal
distance from both lanes. The writer and the input registers fill a band along
the west edge, and the packer and the output registers a band along the east
edge. The SPI logic is in the north-west corner and the TAP in the south-west
corner. Placement regions hold each unit in its area, and soft blockages keep
the channels between macros free of logic. Each boundary cell is placed beside
its pad, in a narrow region along the core edge, and its multiplexer next to
the pad input. The register's two long TCK wires across the core, from the
north-west group to the east edge and from the east edge back to the TAP, are
buffered by repair.


Spare cells
~~~~~~~~~~~

Spare cells allow a logic change in the metal and via layers alone. They are
added after global placement, once the scan chains are stitched, and number 1%
of the logic cells counted at that point (tie cells aside), in clusters of ten:

==============  =====  ======================================================
Cell            Count  Use
==============  =====  ======================================================
sg13g2_inv_2    2      inversion, or a buffer as a pair
sg13g2_nand2_1  2      gating and small decodes
sg13g2_nor2_1   2      gating and small decodes
sg13g2_mux2_1   1      a select or a hold path
sg13g2_dfrbp_1  1      a register with reset, with Q and Q_N
sg13g2_tielo    2      hold the cluster's inputs low, at most eight each
==============  =====  ======================================================

Two tie cells are needed because the library limits a fanout to eight, and a
cluster has 16 inputs. Every input is tied low and every output is left open.
The flop's clock and reset are tied too, so it is on no clock tree and on no
scan chain, and it stays in reset until a change takes it.

The clusters stand on a grid over the core. Every grid point whose cluster box
(24 by 16 um) clears the macro halos, the channels between macros and a 10 um
margin inside the core edge holds one cluster. The grid is the smallest one
with columns and rows differing by at most one that gives enough free points,
so the spares are spread evenly over the standard-cell area. Cells beside the
macro rows are further from a cluster than cells in the open core.

The gates and tie cells are dont_touch, so that repair neither sizes, buffers
nor removes them. The flop is left free, since a dont_touch flop stops the
clock tree builder. Instances are named spare_<cluster>_<kind>, with the kinds
inv0, inv1, nand0, nand1, nor0, nor1, mux, flop, tie0 and tie1, and the tie
nets spare_<cluster>_tie0_lo and spare_<cluster>_tie1_lo. The placement stage
writes the count of each cell and the grid to ``reports/spares.txt``.

In the two-lane chip (run signoff_04) 46,714 logic cells give 47 clusters, and
the 8 by 9 grid, at a pitch of 195.7 by 173.9 um, has 48 free points, so 480
spare cells (1.03%) are placed: 96 each of the inverters, NAND2, NOR2 and tie
cells, and 48 each of the muxes and flops.


Clock tree
----------

The root is the ``in_clk`` pad at the middle of the west edge. A buffered trunk
runs east along the centre strip. The unit clock gates (u_cg_writer,
g_lane[0].u_cg and g_lane[1].u_cg, u_cg_estimator, u_cg_packer and u_cg_mbist) sit at
taps of the trunk near their units, all at the same trunk depth, and the
register file gates its own flops. Each macro has its own gate in its wrapper,
tapped so that the macro clocks lead the flops, by 0.68 ns on average in run signoff_05. The insertion
delay from the CLK pad is at most 3.5 ns at the slow corner, to the west input
registers and the east output registers alike. ``out_clk`` is taken from the
east branch ahead of the packer's gate. At least 90% of all flops sit behind
clock gates. The boundary cell of ``in_clk`` observes the pad's net ahead of the
root buffer, so it is no sink of the CLK tree. The TCK tree reaches the whole
pad ring, from the TAP in the south-west corner to the 43 boundary cells.


Power
-----

The core is fed only by the five VDD and five VSS pads on the north and south
edges. A core ring and grid on TopMetal1 and TopMetal2 carry the current,
Metal5 straps cross the macros' Metal4 supply pins, and signals use Metal1 to
Metal5. The SRAM macros are fed from the same VDD.

Static IR drop must stay within 2% per rail at 1.25 times full-load power. The
drop is linear in current, so the limit at full-load power is 2% / 1.25 = 1.6%,
and that is the limit used.

Idle standard-cell power is at most 15% of full load, and at one burst in four
slots at most 40%. Power is measured on the routed chip with activity from
three testbench runs: back-to-back bursts (``test=workload``), one burst in four
slots (``test=quarter``) and no bursts (``test=idle``). The unit clock gates and
the SRAM enables carry most of the saving.


Budgets
-------

======================  =====================================================
Item                    Budget
======================  =====================================================
Cells, whole chip       about 43,000 with two lanes (run synth_02), with the
                        specification's ceiling of 64,000
Core                    about 1,565 um square at 52% utilization of the
                        routed chip
Die                     about 2,335 um square, at most 5.5 mm2
Clock insertion         3.5 ns from the CLK pad, slow corner
SRAM clock lead         0.68 ns ahead of the mean flop arrival (signoff_05),
                        with positive slack at every macro pin
Static IR drop          1.6% per rail at full-load power
Latency                 4,298 cycles with two lanes, 2,250 with four
Burst interval          6,656 cycles with two lanes, 4,608 with four
Idle power              15% of full load
Quarter-load power      40% of full load
Flops behind gates      at least 90%
======================  =====================================================
