Release run with seal ring and fill
===================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was run on a clean checkout
of commit 38a7c71 with an empty build folder. The flow stages ran first
(``make eco`` from synthesis, then finish and views), and the results up to
the ECO equal those of eco_01 exactly, the routed database included. The
target then ran every own script and the whole sign-off on the result, and
wrote runs/signoff.csv.

=====================  ========  ==============================================
Step                   Time, s   Result
=====================  ========  ==============================================
Synthesis to route     1,195     as eco_01
ECO                    163       16 buffers, 0 router violations
Finish                 618       GDS with seal ring and fill, 10 minutes of it
                                 in flow/seal_fill.py
Views and their check  93        every view read back
Scan shift             43        SCAN PASS, 16 chains of 222 and 223 flops
Four-state             about 10  XCHECK PASS, no unknown control output
MBIST on the netlist   64        MBIST PASS, 9 Marches, 8 with a fault
Chip checks            16        insertion 2.97 ns, 50.9%, 99.3% gated, pinout
Signal layers          3         LAYERS PASS
Power                  182       28.3% and 2.9% of full load, POWER PASS
Whole sign-off         about     SIGNOFF FAIL, see below
                       2,260
=====================  ========  ==============================================

Verdicts of the whole sign-off run (``build/signoff/whole/report.json``):

===========  =======  ===================================================
Check        Verdict  Note
===========  =======  ===================================================
design       PASS
bench        PASS     16 of 16 items
coverage     PASS     99.2% of lines, 98.7% of branches
mutants      PASS     93.3%, control 90.0%, four survivors as before
gatesim      PASS     22 of 22 items
size         PASS     53,030 cells by this count
equiv        PASS
rtl          PASS
structure    PASS
crossings    PASS
placement    PASS
macros       PASS
grid         PASS
routing      open     top_layer counts the 48 bond pads (tool row)
antenna      PASS
power        PASS     68.3 mW in all, 31.0 mW of standard cells
ir           PASS     0.35% on VDD and 0.36% on VSS
drc          PASS     no marker, in 2,254 s
lvs          PASS     25 of 25 items, on the filled GDS
corners      PASS
parasitics   PASS
slack        PASS     63 of 63 items; func +0.978 ns setup, +0.066 ns hold
clocks       PASS
electrical   PASS     28 of 28 items
sdc          PASS
constrained  PASS
exceptions   PASS
goals        PASS     interval 4,608, latency 2,214 cycles
record       FAIL     only the stale pending row, removed since
lock         N/A      the clean checkout has no locked copy beside it
===========  =======  ===================================================

The record check failed only because signoff/pending still held the row for a
missing runs/signoff.csv, which the run itself wrote::

    fail pending/*: nothing fails under the pending row clary_bdm:record: remove the row
    note: 15 figures were written to runs/signoff.csv, not compared

With that row removed, the verdict of these results is SIGNOFF OPEN, with the
routing tool row as the only open check. The lock check compares the project
with the locked files, which lie beside the working checkout only, and it
passes there in ``make test``. DRC ran with the kit's pad cells, SRAMs and bond
pads as black boxes and left out 879 markers where a bond pad meets its pad
cell::

    PASS  drc          3 of 3 items passed, 2254 s
            note: not counted: 879 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Fill densities from flow/seal_fill.py (global, then the lowest and highest
800 um window)::

    layer         drawn   filled  min 800  max 800
    Activ         30.8%    37.9%    33.8%    42.8%
    GatPoly       11.9%    16.0%    13.0%    25.4%
    Metal1        27.2%    42.8%    33.3%    50.3%
    Metal2        16.3%    38.0%    30.4%    44.4%
    Metal3        33.8%    49.9%    27.8%    59.5%
    Metal4        32.7%    52.0%    35.8%    59.0%
    Metal5        29.8%    52.2%    37.3%    58.9%
    TopMetal1     35.0%    48.0%    35.4%    54.1%
    TopMetal2     29.6%    42.6%    35.6%    47.2%

The seal ring's EdgeSeal ring is 4.2 um wide, with its inner edge 36.4 um from
the die edge, and the bond pads start 70 um in.

Not run here: the kit's antenna deck in its stricter form. The picture shows
the routed layout from the DEF, without fill and seal ring.

.. image:: images/signoff_02.png
   :width: 560
