First synthesis and the lane count
==================================

The whole RTL was synthesized flat with ``make synth`` (yosys with read_slang,
slow-corner Liberty, fine-grain clock gates from the register enables) at commit
e771461, with the bench passing every run on the same RTL. The counts below are
from ``build/reports/synth_units.txt``, which the synthesis step writes.

====================  ==============  =====  ===========
Unit                  Cells           Flops  Plan, cells
====================  ==============  =====  ===========
u_estimator           13,828            892        6,000
u_lane0 to u_lane3    7,383 to 7,604    346        4,500
u_writer              6,719             954        2,500
u_regs and u_spi      972               195        2,000
u_tap and u_mbist     551               117        1,700
u_sram, each          61                 18          125
u_core and pads       439                 0          500
Total                 52,982          3,700       32,000
====================  ==============  =====  ===========

The sign-off size check counts 52,970 logic cells (buffers and ties aside)
against its bar of 96,000. The synthesis count gave 3,559 of the 3,700 flops
(96.2%) behind clock gates, but it counts every flop on the CLK net, the 24
ungated ones included. The clock-gate check of ``make check-chip``, which
traces each clock pin back to a gate, finds 3,535 (95.5% of all flops) on the
routed chip of eco_01.

The plan sets LANES to 4 or 2, whichever comes nearest the estimate of 32,000
cells. Two lanes would remove about 15,000 cells and give about 38,000, which is
nearer. LANES stays at 4 for two reasons. The specification's locked goals hold
the burst interval to 4,608 cycles and the latency to 2,250, and with two lanes
both grow by 2,048 cycles (6,656 and about 4,260), so a two-lane chip misses
both. The RTL is also written for four lanes only. The excess over the estimate
comes mainly from the mapping: the lanes and the estimator have their area near
the plan (a lane is 83,800 um2 against 4,500 cells at 20 um2), but the delay
script of ABC uses many small cells. The cell count is listed as an open item in
signoff/pending.

Not checked here: the two-lane count is an estimate from the unit table, not a
synthesis run.
