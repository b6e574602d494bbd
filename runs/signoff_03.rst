Release run with SRAM input diodes
==================================

The kit's antenna deck, run with a diode counted only where it joins the gate
below the metal checked, found 74 markers at 16 gates inside the SRAMs on the
layout of signoff_02, at cumulative ratios of 242 to 253 against 200 (Ant.b on
Metal3 to TopMetal2)::

    Ant.b_Metal3 ('1355.025', '1757.45') {'m2_ratio': 76.9, 'm3_ratio': 171.9, 'sum_m1_m3': 249.7}
    Ant.b_Metal4 ('1631.985', '1757.45') {'m3_ratio': 171.9, 'sum_m1_m4': 252.7}

Every marker lies up to 46 um inside a macro, behind its address, enable and
data pins. The macro's abstract carries no antenna figures, so neither the
router's check nor the sign-off's antenna check sees these gates, and their
nets had no diode that the deck counts for them. The ECO stage now places an sg13g2_antennanp
beside each of the 752 macro inputs and reroutes their nets with the buffers
of eco_01.

``make signoff THREADS=8`` then ran in the checkout of signoff_02, updated to
commit 01ddb14, so that only the ECO stage and what follows it ran again. The
antenna check (``tests/antenna/run.sh``, committed after the run had started)
was run by hand on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_02
     - signoff_03
   * - Markers of the stricter antenna deck
     - 74 at 16 gates
     - none (935 s)
   * - ECO stage
     - 16 buffers, 46 nets rerouted, 163 s
     - 16 buffers and 752 diodes, 582 nets rerouted, 177 s
   * - func setup and hold, flow, slow and fast corners
     - +1.241 ns, +0.063 ns
     - +1.268 ns, +0.062 ns
   * - func setup and hold, sign-off
     - +0.978 ns, +0.066 ns
     - +1.007 ns, +0.062 ns
   * - Standard-cell and macro area
     - 1,413,790 um2, 50.9% of the core
     - 1,417,883 um2, 51.1% of the core
   * - Clock insertion, SRAM lead
     - 2.973 ns, 0.772 ns
     - 2.954 ns, 0.767 ns
   * - Standard-cell power, full load, one in four, idle
     - 36.89, 10.43, 1.06 mW
     - 36.91, 10.43, 1.06 mW (28.3% and 2.9%)

Every own script of ``make signoff`` passed: scan shift (16 chains), four-state
simulation, MBIST on the netlist with a fault in each SRAM, clock insertion,
utilization, clock gates (3,535 of 3,559 CLK flops), pinout, signal layers,
power and idle SRAM enables.

The whole sign-off run ended SIGNOFF OPEN: 28 checks passed and routing stayed
open on its tool row, the bond pads counted above Metal5. The record check
passed its 17 items against runs/signoff.csv from signoff_02, and DRC found no
marker with fill and seal ring (2,900 s, slower than before because the
antenna check ran beside it)::

    PASS  lvs          25 of 25 items passed, 1335 s
    PASS  drc          3 of 3 items passed, 2900 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN clary_bdm (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
    every step of make signoff ran and passed

The lock check is not applicable in this checkout, which has no locked copy
beside it, and it passes in ``make test``. The run took 61 minutes from the ECO
stage, 13 of them in the finish stage and 48 in the own scripts and the whole
sign-off.

.. image:: images/signoff_03.png
   :width: 560
