ECO of the SRAM input slews
===========================

Run signoff_01 found two SRAM inputs over the macros' 0.595 ns slew limit at
the slow corner, u_sram_3_0 A_WEN at 0.665 ns and u_sram_2_1 A_BIST_ADDR[9] at
0.629 ns. Both are long nets from a small driver to a pin on the macro's edge.
The flow's own extraction read them 3% and 9% lower, so a repair to the limit
at the flow's figures would not have been enough.

``flow/eco.tcl`` is a stage of its own on the routed database (``make eco``,
5_3_eco). A separate OpenROAD session (``flow/eco_slews.tcl``) extracts the
routed wires and lists every macro input over 0.45 ns, about three quarters of
the limit. The separate session is needed because extraction rewrites the
router's patches, and the router then stops on the rewritten wires
(DRT-1010). Each listed pin gets an sg13g2_buf_4 on the row beside it, the
legalizer makes room, every net of a placed or moved cell is rerouted
incrementally, antennas are checked and fill cells are placed again. The
legalizer moved nothing while the other cells were locked, so it runs with
every cell free, and the cells that it moves are found by comparing locations.

The stage ran at commit 435a8d0 from a clean build folder through
``make check-chip`` (the whole flow from synthesis, about 22 minutes on eight
threads). The results before the stage equal those of route_01 exactly.

Report lines (``build/reports/eco_pins.txt``, ``build/logs/5_3_eco.log``)::

    u_core.u_sram_2_0.u_macro/A_BIST_EN                 0.716
    u_core.u_sram_2_1.u_macro/A_BIST_ADDR[9]            0.579
    u_core.u_sram_3_0.u_macro/A_WEN                     0.644
    ... 16 pins over 0.45 ns in all
    25 cells placed or moved, 46 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_01 and signoff_01
     - eco_01
   * - SRAM input slew over the limit, ``signoff --only electrical``
     - 2 pins (0.665 and 0.629 ns)
     - none
   * - func setup and hold, sign-off, slow and fast
     - +0.978 ns, +0.066 ns
     - +0.978 ns, +0.066 ns
   * - Router violations and antenna violations
     - 0 and 0
     - 0 and 0
   * - Standard-cell and macro area
     - 1,413,557 um2
     - 1,413,790 um2
   * - Stage run time
     - none
     - 134 s (detailed route 99 s)

``signoff run --only electrical,slack`` on this database passed every slew,
capacitance and fanout item and every slack item in all three modes. The other
sign-off checks were not run on this database. A_BIST_EN of u_sram_2_0
(0.716 ns) was not reported by sign-off before, since its pin limit is 1.0 ns.

.. image:: images/eco_01.png
   :width: 560
