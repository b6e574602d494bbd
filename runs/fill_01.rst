Fill density margins and fill coupling
======================================

``flow/seal_fill.py`` now writes its density table to
``build/reports/fill_density.txt``. Each fill layer has its global density and
its lowest and highest 800 um window against the limits that the script reads
from the kit's rule values (``sg13g2_tech_default.json``, overridden by
``sg13g2_tech_mod.json``, as the kit's density deck reads them), with the
margin in points to the nearer limit. The layout of signoff_03 had margins of
1.0 point on GatPoly, 2.9 on Activ and on Metal2 and 2.8 on the weakest Metal3
window.

Activ and GatPoly fill may not lie over a cell, and the filler cells of every
row carry their own Activ and GatPoly. The fill is therefore confined to the
0.99 mm2 between the seal ring, the bond pads, the pad ring and the core, 17%
of the die, and both layers must share it. A tile now pairs an Activ bar 4.8 um
wide with a GatPoly bar 4.4 um wide, 0.3 um apart, in a step of 10.11 x
10.42 um and then 10.11 x 5.22 um, with Activ squares and GatPoly bars in the
remainder. Every shape sits half of its own spacing rule (AFil.b, GFil.c)
inside its step box, so that tiles of different passes can abut. The bond pads
hold no front-end layer, so their clearance fell from 3.0 to 1.0 um. Metal2
squares are placed at a gap of 0.43 um instead of 0.5 um.

Metal3 keeps its sparse squares (1.5 um gap, 0.65 um clearance), since the pad
ring and the SRAM rows hold it near its maximum. A metal layer is now filled a
second time when one of its windows ends below 33% after the first fill, 8
points above the kit's minimum. The layer is then filled with the Metal2
pattern (0.43 um clearance, gaps and bars) inside the thin windows and with its
own pattern elsewhere. On
this layout that happened only on Metal3, in four windows in the middle of the
core, where the drawn Metal3 covers 12 to 17%.

Run fill_01 ran the script on a copy of ``final/clary_bdm_unfilled.gds`` of
signoff_03. It took 852 s. With the table added but the earlier patterns, the
script took 721 s on the same file and wrote a GDS identical to that of
signoff_03, which gives the figures before. Lines from
``reports/fill_density.txt``::

    layer       drawn  global  rule        limits   margin      min     max  lowest     window rule   limits   margin
    Activ       30.79   38.11  AFil.g/g1   35-55     +3.11    33.83   43.11  1200,1200  AFil.g2/g3    25-65     +8.83
    GatPoly     11.92   17.67  GFil.g      min 15    +2.67
    Metal3      33.83   51.64  M3.j/k      35-60     +8.36    34.00   59.93  800,800    M3Fil.h/k     25-75     +9.00

.. list-table:: Density in percent, margin to the nearer limit in points
   :header-rows: 1

   * - Layer
     - Global, signoff_03
     - Global, fill_01
     - Lowest and highest window, signoff_03
     - Lowest and highest window, fill_01
   * - Activ
     - 37.93 (+2.93)
     - 38.11 (+3.11)
     - 33.82, 42.81 (+8.82)
     - 33.83, 43.11 (+8.83)
   * - GatPoly
     - 15.95 (+0.95)
     - 17.67 (+2.67)
     - no window rule
     - no window rule
   * - Metal1
     - 42.77 (+7.77)
     - 42.77 (+7.77)
     - 33.32, 50.32 (+8.32)
     - 33.32, 50.32 (+8.32)
   * - Metal2
     - 37.92 (+2.92)
     - 38.41 (+3.41)
     - 30.37, 44.31 (+5.37)
     - 30.42, 44.92 (+5.42)
   * - Metal3
     - 49.92 (+10.08)
     - 51.64 (+8.36)
     - 27.78, 59.48 (+2.78)
     - 34.00, 59.93 (+9.00)
   * - Metal4
     - 52.01 (+7.99)
     - 52.01 (+7.99)
     - 35.82, 59.05 (+10.82)
     - 35.82, 59.05 (+10.82)
   * - Metal5
     - 52.19 (+7.81)
     - 52.19 (+7.81)
     - 37.36, 58.93 (+12.36)
     - 37.36, 58.93 (+12.36)
   * - TopMetal1
     - 47.96 (+22.04)
     - 47.96 (+22.04)
     - no window rule
     - no window rule
   * - TopMetal2
     - 42.63 (+17.63)
     - 42.63 (+17.63)
     - no window rule
     - no window rule

The thinnest margins are now GatPoly (+2.67), Activ (+3.11) and the global
Metal2 density (+3.41). GatPoly and Activ cannot gain much more from the
pattern, because the tiles already cover 78% of the area open to them, against
86% for an infinite field of the first tile. Metal2 is short of fill because the
pad ring and the SRAMs, 35% of the die, take no Metal2 fill, and the core
leaves only the channels between wires.

The script failed, as it should, on an empty die of 600 um. Its table showed
Metal1 and Metal2 over their 60% maximum (-1.79 and -3.40 points), and no GDS
was written.

DRC
---

The kit's whole DRC deck ran once on the GDS of fill_01 with
``run_drc.py --density_thr=2`` (two threads): the main deck with every table,
offgrid and angle included, in 65 minutes, the density deck in 8 minutes and
the extra rules (``sg13g2_maximal.drc``) in 143 minutes. The density deck
found no marker, and its global figures equal those of the table above. No
rule of a fill layer was broken in either deck (AFil, GFil, M1Fil to M5Fil,
TM1Fil and TM2Fil, with the widths, spaces and end caps of the extra rules).
Before that, the main deck's fill tables alone passed in 8 minutes.

The deck reported 1,511 markers on drawn layers, which the fill does not
write. Every layer other than the fill layers is identical in the GDS of
signoff_03 and of fill_01 (48 layers compared by shape count, area and
extent), so these markers were in signoff_03 too:

=====================  =======  ================================================
Rule                   Markers  Place
=====================  =======  ================================================
Pad.fR_M2 to _TM2      879      metal exit where each bond pad meets its I/O cell
Pad.kR                 576      TopVia2 under the opening, in the kit's bond pad
metal1_pin_Offgrid     52       pins in the kit's clamp and SRAM driver cells
Pad.d1R                4        pad opening to Activ (recommended 11.2 um)
=====================  =======  ================================================

The sign-off's DRC takes the kit's pads, bond pads and SRAMs as black boxes. It
noted the 879 Pad.fR markers in signoff_02 and did not report the others.

Coupling of the fill
--------------------

Neither the flow's timing nor the sign-off's sees the fill. Both extract the
routed database, and the fill exists only in the GDS. ``flow/fill_timing.tcl``
measures its effect once on a finished build. The metal fill of
``final/clary_bdm.gds`` (Metal1 to TopMetal2, layer purpose 22) is read by
``flow/fill_shapes.py`` and added, in memory, to the final database as the
boxes of one grounded special net. OpenRCX treats such a net as it treats the
power grid, so each signal net gets the fill's capacitance as ground
capacitance. The extraction runs with the finish stage's rules and settings.
With no fill boxes, the same session reproduced the flow's SPEF of signoff_03
exactly (363.832 pF in all, no net different). Func is then timed in one-corner
sessions as ``flow/corner_timing.tcl`` does, setup at the slow corner and hold
at the fast corner, once with the flow's SPEF and once with the SPEF with fill.
The figures are taken at the worst 100 endpoints of the flow's SPEF::

    BUILD=build THREADS=2 PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
        SDC_FILE=constraints/clary_bdm_func.sdc openroad -no_init -exit flow/fill_timing.tcl

It writes ``build/fill_timing/fill_timing.txt``, a table of the 200 endpoints
and each session's path reports, and takes about 3 minutes on one thread. Run
fill_01 ran it on the netlist and SPEF of signoff_03 twice, with that run's
fill and with the fill_01 fill. Lines from ``fill_timing.txt`` for the fill_01
fill::

    net capacitance  total 363.832 pF, with fill 418.244 pF (+14.96%)
    rise by net      median +11.47%, 90th percentile +25.38%, largest +88.11%

    slow setup, worst 100 endpoints of the flow's SPEF
      worst slack      1.2685 ns, with fill 1.0477 ns (-0.2208)
      100th slack      1.9124 ns, with fill 1.7419 ns
      change at the 100  mean -0.1583 ns, best +0.0003 ns, worst -0.4568 ns at u_core.u_lane1.product_ll[16]_reg/D

    fast hold, worst 100 endpoints of the flow's SPEF
      worst slack      0.0622 ns, with fill 0.0604 ns (-0.0018)
      100th slack      0.1306 ns, with fill 0.1353 ns
      change at the 100  mean +0.0059 ns, best +0.0337 ns, worst -0.0093 ns at u_core.u_mbist.bist_clear_reg/SCD

.. list-table:: Func slack at the worst 100 endpoints, flow's SPEF against SPEF with fill
   :header-rows: 1

   * - Figure
     - No fill
     - Fill of signoff_03
     - Fill of fill_01
   * - Net capacitance in all
     - 363.83 pF
     - 413.96 pF (+13.8%)
     - 418.24 pF (+15.0%)
   * - Rise by net, median and 90th percentile
     - none
     - +10.4%, +23.3%
     - +11.5%, +25.4%
   * - Worst setup slack, slow corner
     - +1.268 ns
     - +1.072 ns
     - +1.048 ns
   * - Setup slack change, mean and worst
     - none
     - -0.145, -0.431 ns
     - -0.158, -0.457 ns
   * - Worst hold slack, fast corner
     - +0.062 ns
     - +0.061 ns
     - +0.060 ns
   * - Hold slack change, mean and worst
     - none
     - +0.005, -0.009 ns
     - +0.006, -0.009 ns

The largest setup loss is on the multiplier paths from the estimator's
registers into the lanes, which are about 7 ns long and cross the middle of the
core. On the path to ``u_lane1.product_ll[16]_reg/D``, the launch clock arrives
0.111 ns later, the capture clock 0.080 ns later and the data 0.416 ns later.
The clock buffers and the data nets on it gain up to a quarter of their load,
for example::

       Cap     Slew    Delay     Time   Description          (no fill)
     0.155    0.977    0.998    3.659 ^ u_core.u_estimator.soft_gain[5]_reg/Q (sg13g2_sdfrbpq_1)
       Cap     Slew    Delay     Time   Description          (fill of fill_01)
     0.174    1.094    1.083    3.855 ^ u_core.u_estimator.soft_gain[5]_reg/Q (sg13g2_sdfrbpq_1)

The hold figures hardly move, because the fill slows the clock and the data
paths alike. The sign-off's setup slack of signoff_03 (+1.007 ns, with its own
extraction at the slow corner's RC) was not measured with fill. A fall of about
the same 0.22 ns would leave it near +0.8 ns. The fill of fill_01, denser on
Metal2 and Metal3, costs 0.024 ns of worst setup slack more than that of
signoff_03.

The fill floats in silicon, and the method grounds it. A floating square
between a wire and the layer below adds less than a grounded one, so the
figures are a bound on the load rather than its value. The coupling that a
floating fill shape passes from one signal net to another is not modelled.
The kit's extraction rules (``IHP_rcx_patterns.rules``, which the flow reads
as ``rcx_patterns.rules``) give, for a Metal2 wire over Metal1, 0.088 fF/um
with a neighbour 0.42 um away on each side against 0.058 fF/um with the
neighbours 1.68 um away, so a wire flanked by fill along its whole length gains
about half of its capacitance. The largest rise by net (+88%) is of that kind. Both corners
use the one SPEF, as in the flow, so the fast corner's figures carry no
minimum-RC scaling.

``flow/fill_timing.tcl`` failed, as it should, on a build whose GDS had no fill
(``flow/fill_shapes.py`` stops on it).

Not run here: the sign-off command on the new GDS (its DRC, LVS and every
other check), the kit's antenna deck, and the timing of the shift and bist
modes with fill. The fill was not put into the finish stage of a build, so
``make finish`` with the new script has not run; the script itself was run
again after its last edit and wrote the same GDS. The two-lane chip has not
been filled.
