..
   Written by flow/power_note.py from the reports of run release_1_4; make signoff writes it again under build/.

Clary-BDM power
===============

Power is measured on the routed chip at the typical corner (1.20 V, 25 C) with
the parasitics of the final extraction. The activity comes from three runs of
the testbench on the routed netlist: back-to-back bursts (``test=workload``),
one burst in four slots (``test=quarter``) and no bursts (``test=idle``). The
full-load and one-in-four windows each cover four slots of 6,656 cycles in
steady state, and the idle window covers three slots after reset and the
opening register reads. Standard-cell power leaves out the pads and the SRAM
macros, which are listed on their own. The figures are from
``tests/power/run.sh`` in ``make signoff`` on the chip of run release_1_4.

=====================  =========  ===========  ======  =====
mW                     Full load  One in four  Idle    Limit
=====================  =========  ===========  ======  =====
Sequential             9.38       2.79         0.28
Combinational          5.36       1.44         0.01
Clock network          9.84       3.21         1.00
Standard cells         24.57      7.44         1.29
Share of full load     100%       30.3%        5.2%    40% and 15%
SRAM macros (8)        0.84       0.09         0.00
Pads                   31.14      18.22        13.94
Total                  56.54      25.75        15.23
=====================  =========  ===========  ======  =====

The unit clock gates stop most of the clock network between bursts: 3,059 of
the 3,083 flops on the core clock (99.2%) sit behind a gate, by
``tests/chip/run.sh`` in the same run, the 48 unused spare flops apart. The
SRAMs draw only leakage when idle, since no memory or BIST enable is asserted
then (``tests/power/run.sh`` checks every macro's enables over the idle window).
The forwarded clock keeps the ``out_clk`` pad busy in every mode, which is most
of the idle total. Glitch power is not counted, because the simulation has no
delays.

The sign-off command's power check reads 51.78 mW in all over the whole
workload run (8.4 mW sequential, 4.4 mW combinational, 8.7 mW clock
network, 0.7 mW SRAM, 29.7 mW pads), start-up and the last output pass
included, where the full-load window above holds only steady state.

IR drop
-------

The sign-off command's ir check reads the static drop at the power of its
workload run, with VDD and VSS fed only at their five pads each. That power
holds 22.12 mW in the standard cells and SRAMs, and the full-load window
25.41 mW, 1.149 times as much. The drop is linear in current, so the
full-load figures below are the sign-off's scaled by 1.149, which assumes
the same spread of current over the die in both. The requirement's 2% at 1.25
times full load is met when full load stays within 1.6%.

======  ==============  ================  ================  ====================
Rail    Worst pin, um   Sign-off          Full load         1.25 x full load
======  ==============  ================  ================  ====================
VDD     (917, 1172)     2.99 mV, 0.249%   3.43 mV, 0.286%   4.29 mV, 0.358%
VSS     (1304, 1168)    2.85 mV, 0.238%   3.28 mV, 0.273%   4.09 mV, 0.341%
======  ==============  ================  ================  ====================

The limits are 1.6% at full load and 2% at 1.25 times full load. The map shows
the worst drop at full load in each square of the die, VDD on the left and VSS
on the right, from blue at no drop to red at 3.43 mV
(``flow/ir_map.py --scale 1.149`` on the sign-off's ``ir`` folder). The
macros hold no standard-cell pins and show black, apart from their supply
straps.

.. image:: images/ir_map.png
   :width: 500
