Clary-BDM power
===============

Power is measured on the routed chip at the typical corner (1.20 V, 25 C) with
the parasitics of the final extraction. The activity comes from three runs of
the testbench on the routed netlist: back-to-back bursts (``test=workload``),
one burst in four slots (``test=quarter``) and no bursts (``test=idle``). The
full-load and one-in-four windows each cover four slots of 4,608 cycles in
steady state, and the idle window covers three slots after reset and the
opening register reads. Standard-cell power leaves out the pads and the SRAM
macros, which are listed on their own. The figures are from ``make power``
(``tests/power/run.sh``) in run signoff_03.

=====================  =========  ===========  ======  =====
mW                     Full load  One in four  Idle    Limit
=====================  =========  ===========  ======  =====
Sequential             12.17      3.53         0.25
Combinational          8.45       2.23         0.01
Clock network          16.29      4.68         0.81
Standard cells         36.91      10.43        1.06
Share of full load     100%       28.3%        2.9%    40% and 15%
SRAM macros (8)        2.13       0.19         0.00
Pads                   38.73      20.09        13.91
Total                  77.76      30.72        14.98
=====================  =========  ===========  ======  =====

The unit clock gates stop most of the clock network between bursts, and the
SRAMs draw only leakage when idle, since no memory or BIST enable is asserted
then. The forwarded clock keeps the ``out_clk`` pad at about 13.9 mW in every
mode, which is most of the idle total. Glitch power is not counted, because
the simulation has no delays.

The sign-off command's power check reads 31.0 mW of standard cells (68.3 mW in
all) over the whole workload run, start-up and the last output pass included,
where the window above holds only steady state.

IR drop
-------

The static drop at full load was read by the sign-off command's ir check in run
signoff_03, with VDD and VSS fed only at their five pads each.

======  =========  ===========  =====================================
Rail    Drop, mV   Drop, %      Worst place
======  =========  ===========  =====================================
VDD     4.18       0.35         clkbuf_1_1_0_clk at (1478, 1209) um
VSS     4.36       0.36         clkbuf_0_clk_regs at (1207, 1214) um
======  =========  ===========  =====================================

At 1.25 times full-load power the drop scales to 0.44% and 0.45%, against the
limit of 2%. The map shows the worst drop in each 9.2 um square of the core,
VDD on the left and VSS on the right, from blue at no drop to red at 4.36 mV.
The drop is largest in the middle of the core, between the SRAM rows and
farthest from the supply pads. The macros hold no standard-cell pins and show
black, apart from their supply straps. ``flow/ir_map.py`` draws it from the run's ``ir`` folder.

.. image:: images/ir_map.png
   :width: 500
