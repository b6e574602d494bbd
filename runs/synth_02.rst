Two-lane synthesis
==================

The RTL with LANES = 2 was synthesized flat with ``make synth`` at commit
e774e95 (the RTL of commit 930fc5d), with every bench run passing at both lane
counts. The counts are from ``build/reports/synth_units.txt``. A lane row
holds the lane and its clock gate. The total is the flat netlist's count of
standard cells, pads aside, which is 16 below the sum of the unit rows because
flattening merges a few constant and buffer cells.

=========================  ======  =====  ===========  ===============
Unit                       Cells   Flops  Plan, cells  synth_01, cells
=========================  ======  =====  ===========  ===============
u_estimator                13,370    892        6,000           13,828
g_lane[0], g_lane[1]        9,979    413        4,500     7,383 to 7,604
                           10,386    413
u_writer                    6,677    954        2,500            6,719
u_regs and u_spi              972    195        2,000              972
u_tap and u_mbist             548    117        1,700              551
u_sram, each                   61     18          125               61
u_packer                       68     17          800               85
u_core, unit gates, reset     320      2          500              388
Total                      42,792  3,145       32,000           52,982
=========================  ======  =====  ===========  ===============

Two lanes remove about 15,000 cells of the four-lane count, but each lane
grew by about 2,500 cells. The second soft multiplier, which a lane needs once
it reads every cycle of the output pass, takes about 2,000 of them, twice the
plan's figure, and the bank selection of the read data and the wider segment
accumulators the rest. The same RTL at LANES = 4 gives 61,246 cells.

The total stays well above the first plan's 32,000, mainly because the
estimator and the lanes are two to three times their planned size. The
specification now plans about 43,000 cells and derives the core from the
synthesized area instead of a figure per cell. Nothing was padded and no
function was cut. 3,004 of the 3,145 flops (95.5%) are behind clock gates in
the synthesized netlist.

The floorplan stage sized the core from this netlist (``floorplan_size.txt``)::

    standard cells             507217 um2 (3145 flops)
    scan flops                  45602 um2 (14.5 um2 a flop)
    tree, repair, spares   x 1.150
    routed cells               635743 um2
    macros                     637390 um2 (8)
    core at 52%              2448332 um2, side 1564.7 um
    core                   1564.80 x 1564.92 um at (380.16, 381.78)
    die                    2327 x 2327 um (core + 2 x 380)

The die of 5.41 mm2 lies within the specification's goal of 5.5 mm2.
