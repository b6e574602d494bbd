Fill in timing
==============

The metal fill is drawn by ``flow/seal_fill.py`` in the GDS alone, after the
routed database has been written. This run asked whether the sign-off's
extraction would see the fill if it were moved into the database, measured the
fill's coupling on every endpoint of the two-lane chip, and fixed the paths
that it took below zero.

Fill objects and the sign-off's extraction
------------------------------------------

The build was a clean rebuild of commit 577f45d on this machine. Its synthesis
gave 43,019 cells against the 42,993 of release_1_0, so the layout differs
from release_1_0, and the sign-off read +0.028 ns of setup slack in func at
the slow corner (release_1_0: +0.123 ns) and +0.045 ns of hold slack at the
fast corner.

``tests/fill/objects.tcl`` read the metal fill of ``final/clary_bdm.gds``
(Metal1 to TopMetal2, purpose 22) with ``flow/fill_shapes.py`` and wrote it
into a copy of ``final/clary_bdm.odb`` as fill objects (``dbFill``), which
the DEF writes as FILLS and the platform's layer map streams back to purpose
22. A second copy, from ``tests/fill/platform_fill.tcl``, holds the fill that
``density_fill`` draws from the platform's own rules (``fill.json``)::

    layer         boxes  objects     area um2      platform fill objects
    Metal1       105565   105565     843862.0       2382
    Metal2       168461   168461    1261841.8      19169
    Metal3       136236   136236     937456.0      20013
    Metal4       119999   119999     987617.5      30802
    Metal5       152612   152612    1370722.2      55038
    TopMetal1     10798    10798     691072.0      12150
    TopMetal2     10671    10671     682944.0      11892

The sign-off ran its parasitics and slack checks on each copy with its own
``--out`` (``signoff run signoff/clary_bdm.toml --only parasitics,slack -D
final=COPY``), and once on the finished database. Its layout export of the
first copy still held all 704,342 fill objects. The sign-off extracts once, with
the kit's ``IHP_rcx_patterns.rules`` and its own cut resistances, and scales
the capacitance by 1.12 for the slow corner (maximum RC) and by 0.88 for the
fast corner (minimum RC), leaving the resistance as extracted. Its SPEF of every
corner was the same file, byte for byte apart from the date, for all three
databases:

.. list-table:: Sign-off parasitics at the typical corner, in pF
   :header-rows: 1

   * - Net
     - No fill
     - GDS fill as objects
     - Platform fill objects
     - GDS fill as grounded metal
   * - All 49,054 nets
     - 371.252
     - 371.252
     - 371.252
     - 420.176
   * - ``clk`` (pad to root buffer)
     - 0.13917
     - 0.13917
     - 0.13917
     - 0.16046
   * - ``clknet_leaf_5_clk``
     - 0.11048
     - 0.11048
     - 0.11048
     - 0.13115
   * - ``u_core.g_lane[0].u_lane.soft_gain[7]``
     - 0.00432
     - 0.00432
     - 0.00432
     - 0.00603
   * - ``net3492`` (a soft-gain fan-out net)
     - 0.02054
     - 0.02054
     - 0.02054
     - 0.02540

OpenRCX reads wires, vias and special wires, and no fill object. The same
holds for the flow's own extraction: a single Metal4 fill object over the
whole core left the SPEF of the routed database unchanged. The sign-off
therefore cannot see the fill, whether it lies in the GDS or in the database,
and the fill stays in the GDS. The project's fill timing check stands in for
the sign-off's timing with fill. No sign-off check failed, so no item is
pending. The last column comes from the fill timing check, which adds the
same boxes as one grounded special net.

Fill timing check
-----------------

``tests/fill/run.sh`` (a step of ``make signoff``, for the chip and for the
ECO copy) reads the metal fill of the finished GDS and fails if any of Metal1
to TopMetal2 holds none. It extracts the finished database twice as the
sign-off does, without and with the fill as grounded metal, writes a slow
SPEF (capacitance 1.12 times) and a fast SPEF (0.88 times) of each, and times
every endpoint of func, shift and bist, setup at the slow corner and hold at
the fast corner, in one session for each mode, corner and SPEF (twelve in
all). It fails on an endpoint below zero with fill, on endpoint sets that
differ between the two SPEFs, on a fill that adds no capacitance, on a
session that stops and on a line that it cannot read. Given the sign-off's
report, it also fails where its worst slack without fill differs from the
sign-off's by more than 2 ps. It takes about 100 s on six threads.

Grounded fill bounds the load from above, since a floating square between a
wire and the layer below adds less than a grounded one. The coupling that a
floating shape passes from one signal net to another is not modelled.

On the rebuild of 577f45d its worst slack without fill equalled the sign-off's
in every mode (+0.0281 ns setup, +0.0451 ns hold), and the fill took setup
below zero at 11 endpoints in func and bist::

    net capacitance at nominal  371.252 pF, with fill 420.176 pF (+13.18%)
    rise by net  median +7.98%, 90th percentile +20.42%, largest +92.17%

    mode  check corner endpoints      worst  with fill   change     mean  largest negative
    func  setup slow       9807     0.0281    -0.4784  -0.5065  -0.2743  -1.1586       11
    func  hold  fast       9705     0.0451     0.0496  +0.0045  +0.0477  -0.0425        0
    shift setup slow      12839     2.2781     0.9892  -1.2889  -0.4285  -1.2940        0
    shift hold  fast       9733     0.0451     0.0496  +0.0045  +0.0539  -0.0425        0
    bist  setup slow       9807     0.0281    -0.4784  -0.5065  -0.2743  -1.1586       11
    bist  hold  fast       9705     0.0451     0.0496  +0.0045  +0.0477  -0.0425        0

The check failed there, as it should. It also failed, as it should, on a copy
of that GDS with its Metal3 fill removed (``no fill on Metal3``, and with 0.1
ns less loss, 6 endpoints below zero). While it was written, a timing session
that stopped (the build folder was not passed to it) and a table line that it
could not read (an output check's two-word role) each stopped it before its
summary.

Cause
-----

The endpoints below zero were of three kinds:

==================================================================  ========  =========
Endpoint with fill                                                  No fill   With fill
==================================================================  ========  =========
``u_core.g_lane[0].u_lane.g_soft[0].product_ll[16]_reg/D``          +0.0281   -0.4784
``u_core.g_lane[0].u_lane.g_soft[1].product_ll[16]_reg/D``          +0.1547   -0.4650
``u_core.u_estimator.seg_sum_im[25]_reg/D``                         +0.3599   -0.3943
``u_core.g_lane[0].u_lane.g_soft[0].product_hl[16]_reg/D``          +0.1838   -0.3837
``u_core.g_lane[0].u_lane.product_ic[16]_reg/D``                    +0.1545   -0.1012
==================================================================  ========  =========

The soft products start at ``u_core.u_estimator.soft_gain[*]_reg`` in the
estimator's fence and cross about 360 um into lane 0. The gain reaches the
lane through three ``sg13g2_buf_1`` fan-out buffers, each driving 0.10 to
0.16 pF with a slew of up to 1.0 ns. The estimator's ``seg_sum`` paths start
at ``u_core.u_mbist.func_hold_reg`` and pass two chains of ``sg13g2_buf_1``
fan-out buffers with slews of up to 1.8 ns with fill. Both kinds are long
wires behind the smallest buffer, whose delay follows the load, and the fill
adds 10 to 25% to such a load. The path to ``product_ic`` stays inside lane 0.

Fixes
-----

Each lane keeps its own copy of the soft gain, loaded at ``pass_start`` (in
``rtl/bdm_lane.sv``). The estimator sets the gain in the update before the
output pass, and the turnaround to that pass waits for the division, so the
gain holds from the output pass's ``pass_start`` until the next burst's
update, and the copy is exact. Outside the output pass the soft operands are
zero, so the products do not depend on the gain. This is the fix of
runs/route_02.rst for the buffer select, and all 17 bench runs passed with it.

The ECO stage now repairs on parasitics that include the fill. A new stage,
``flow/route_fill.tcl`` (``5_2_fill``), draws the seal ring and fill on the
routed layout with ``flow/seal_fill.py`` and writes its metal fill as boxes.
``flow/eco_slews.tcl`` extracts the routed database with the sign-off's rules
and cut resistances, those boxes as grounded metal, and the sign-off's
capacitance scales (it had used 1.02 and 0.98 on the resistance, which the
sign-off does not apply), and ``flow/eco.tcl`` repairs on those SPEFs. The
finish stage fills the final layout again, which differs from the routed one
only around the nets that the ECO stage reroutes.

Results
-------

Each build ran from the stage that changed, and each row is the fill timing
check on its finished chip. ``no fill`` is the check's extraction without fill,
which equals the sign-off's, and the flow's figure is the finish stage's own
extraction (platform rules, no fill, one SPEF for both corners):

.. list-table:: Worst slack in ns, setup at the slow corner and hold at the fast corner
   :header-rows: 1

   * - Build
     - Flow, setup
     - Func setup, no fill
     - Func setup, fill
     - Shift recovery, fill
     - Hold, no fill
     - Hold, fill
   * - Rebuild of 577f45d
     - +0.480
     - +0.028
     - -0.478 (11 below zero)
     - +0.989
     - +0.045
     - +0.050
   * - Lane gain copy, repair with fill at a 0.1 ns margin
     - +0.463
     - -0.078
     - -0.300 (11)
     - -0.155 (8)
     - +0.034
     - +0.050
   * - Reset trees to buf_4, 0.5 ns margin, no pin swaps
     - +0.608
     - +0.082
     - -0.123 (2)
     - +1.964
     - +0.034
     - +0.050
   * - Slews held to 1.0 ns in the ECO repair
     - +0.908
     - +0.465
     - +0.153
     - +2.177
     - +0.028
     - +0.050

The first build moved the worst path into lane 1's derotator
(``read_buffer_reg`` to ``product_is[16]_reg``). The ECO stage's repair,
which began at -0.792 ns with fill and ended at +0.107 ns, upsized a load of
``u_core.g_lane[1].u_lane._10940_``, a ``sg13g2_nand3_1`` that drives 600 um
of wire, and the rerouting of that load's nets raised the wire from 0.146 to
0.185 pF, where the gate's slew is 2.5 ns and its delay follows the load
steeply. In shift mode, where ``rst_n`` reaches the flops' resets directly
under a 10 ns bound, the reset tree's ``sg13g2_buf_1`` stages took 1.2 ns more
with fill, and the ECO session, which times func alone, could not see it. The
second build resized 92 of the 556 reset-tree buffers and repaired to a 0.5 ns
margin, and the same gate still lost 0.5 ns to rerouting. The third held every
slew to 1.0 ns in the ECO session's repair (260 cells resized and 282 buffers
in 398 nets), which took that gate and the other single-drive gates on long
nets off the worst paths. The ECO stage then placed, moved or resized 2,213
cells and rerouted 2,905 nets, and the design area rose from 1,276,534 to
1,283,177 um2 (0.5%).

The worst path with fill of the third build is
``u_core.u_writer.product_re[3]_reg/D`` in func at +0.153 ns, which loses
0.312 ns to the fill. The hold slack without fill fell from +0.045 to
+0.028 ns, and with fill it stays +0.050 ns.

Fill spacing to signal wires and keep-outs around clock nets were not tried.
The paths that lost most were driven by single-drive cells, and a repair that
sees the fill treats that cause on every such net.

Not run in this record: the sign-off and the own scripts on the three builds
of the fixes. The release run (runs/release_1_1.rst) ran them on the last.
