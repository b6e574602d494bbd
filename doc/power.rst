Clary-BDM power
===============

Power is measured on the routed chip at the typical corner (1.20 V, 25 C) with
the parasitics of the final extraction. The activity comes from three runs of
the testbench on the routed netlist: back-to-back bursts (``test=workload``),
one burst in four slots (``test=quarter``) and no bursts (``test=idle``). The
full-load and one-in-four windows each cover four slots of 6,656 cycles in
steady state, and the idle window covers three slots after reset and the
opening register reads. Standard-cell power leaves out the pads and the SRAM
macros, which are listed on their own. The figures are from ``make power``
(``tests/power/run.sh``) in ``make signoff`` on the two-lane chip of run
release_1_0. The build of signoff_04 gave the same figures to 0.001 mW.

=====================  =========  ===========  ======  =====
mW                     Full load  One in four  Idle    Limit
=====================  =========  ===========  ======  =====
Sequential             9.14       2.70         0.25
Combinational          5.49       1.48         0.01
Clock network          9.24       2.91         0.80
Standard cells         23.86      7.09         1.05
Share of full load     100%       29.7%        4.4%    40% and 15%
SRAM macros (8)        0.84       0.09         0.00
Pads                   31.09      18.19        13.91
Total                  55.78      25.37        14.97
=====================  =========  ===========  ======  =====

The unit clock gates stop most of the clock network between bursts: 2,982 of
the 3,006 flops on the core clock (99.2%) sit behind a gate, by
``make check-chip`` in the same run, the 48 unused spare flops apart. The
SRAMs draw only leakage when idle, since no memory or BIST enable is asserted
then (``make power`` checks every macro's enables over the idle window). The
forwarded clock keeps the ``out_clk`` pad at about 13.9 mW in every mode, which
is most of the idle total. Glitch power is not counted, because the simulation
has no delays.

The sign-off command's power check reads 51.2 mW in all over the whole
workload run (8.2 mW sequential, 4.5 mW combinational, 8.3 mW clock network,
0.7 mW SRAM, 29.6 mW pads), start-up and the last output pass included, where
the window above holds only steady state.

The four-lane chip of run signoff_03 drew 36.9 mW of standard cells at full
load, 28.3% of it at one burst in four and 2.9% idle. Two lanes do the same
work per burst over a longer interval, so the full-load figure falls with the
burst rate.

IR drop
-------

The static drop at full load was read by the sign-off command's ir check in run
release_1_0 (and the same in signoff_04), with VDD and VSS fed only at their five pads each.

======  =========  ===========  ==============================================
Rail    Drop, mV   Drop, %      Worst place
======  =========  ===========  ==============================================
VDD     2.74       0.228        clkbuf_3_1_0_u_core.g_lane[1].lane_clk at
                                (1046, 831) um
VSS     2.81       0.234        clkbuf_1_0_0_clk at (1025, 1168) um
======  =========  ===========  ==============================================

At 1.25 times full-load power the drop scales to 3.42 mV (0.285%) on VDD and
3.51 mV (0.293%) on VSS, against the limit of 1.6% per rail.
``flow/ir_map.py --scale 1.25`` draws the map from the run's ``ir`` folder, and
``make signoff`` runs it after the sign-off. The map shows the worst drop in
each 13.2 um square of the die, VDD on the left and VSS on the right, from blue
at no drop to red at 3.51 mV. The drop is largest in the middle of the core,
between the SRAM rows and farthest from the supply pads. The macros hold no
standard-cell pins and show black, apart from their supply straps.

.. image:: images/ir_map.png
   :width: 500
