Timing exceptions narrowed to the crossing registers
====================================================

Every mode's SDC sources ``constraints/clary_bdm_ports.tcl``, which holds all
path exceptions of the chip: a bound on the asynchronous inputs, a bound on
irq, and bounds on the crossings between clk and sck or tck, each with a hold
false path. The mode files hold only case analysis. Run signoff_03 recorded 19
exceptions and 8,796 excepted endpoints of 38,003 timed (23%), but its report
gives no count for each exception.

``flow/exception_table.py`` writes that table. It reads the exception lines of
every mode's SDC, with the comment that gives each one's reason, and the
exceptions and constrained sections of a sign-off report.json. One OpenROAD
session for each mode (``flow/exception_paths.tcl``) reads the routed database
and SPEF at the slow corner, holds back the path exceptions as the sign-off's
audit does, and counts the endpoints of each one with the delay limits in
force and the false paths not. The script fails on an exception line that it
cannot parse, on a missing report section, on a report made from other SDC
files, when its total differs from the report's, and on a crash or time-out of
a session. Its counts equal the audit's own for every exception in every mode.

Changes
-------

The reset bound named ``rst_n``, ``trst_n`` and ``test_mode`` with no ``-to``.
It therefore also ended at four pins without a check in each mode: the bond
pads of rst_n and trst_n, antenna diodes, and in func and bist an input of the
reset bypass that case analysis blocks. The bound and its hold false path now
end at the registers' asynchronous pins (``all_registers -async_pins``), which
are 141 pins in func and bist and 3,698 in shift, where rst_n reaches every
CLK flop through the bypass. test_mode was dropped, because every mode holds it
by case analysis and its bound covered no path.

The four clock-pair bounds and their hold false paths named whole clocks, so a
new path between the clocks would have been bounded without a reason. They now
start at the registers of the crossing lists in ``signoff/clary_bdm.toml``
(``-from`` the registers, ``-to`` the capture clock), one pair of lines for each
direction. They cover the same endpoints as before, because every path between
clk and sck or tck starts at one of those registers. The script shows this by
taking every ``set_max_delay`` as a false path and searching every pair of
clock families, with the hold false paths in force. No setup or hold check is
left in any mode.

Each exception now has its own comment, one sentence giving the action and the
reason. The test_mode case analysis of func and bist got one too. Clocks,
periods, uncertainty, derates and port budgets are unchanged.

.. list-table:: Before and after, on the routed database of signoff_03
   :header-rows: 1

   * - Figure
     - signoff_03
     - exceptions_01
   * - Exceptions
     - 19
     - 19
   * - Excepted endpoints, func, shift, bist
     - 566, 7,664, 566
     - 558, 7,656, 558
   * - Excepted endpoints, all modes
     - 8,796
     - 8,772
   * - Timed endpoints
     - 38,003
     - 37,991
   * - Reset bound, func, shift, bist
     - 145, 3,702, 145
     - 141, 3,698, 141
   * - Crossing bounds, func, shift, bist
     - 137, 129, 137
     - 137, 129, 137
   * - Setup and hold slack, all modes and corners
     - +1.007 ns, +0.062 ns
     - +1.007 ns, +0.062 ns

The signoff_03 column per exception comes from the script run on the report and
the SDC of signoff_03. The twelve timed endpoints fewer are the pins without a
check, which only the old bound made endpoints.

Runs
----

The six timing groups of the sign-off ran on the database, netlist and GDS of
signoff_03 in a copy of the checkout with the new constraints
(``signoff run signoff/clary_bdm.toml --only
exceptions,constrained,sdc,slack,corners,clocks -j 4``), with its report in
build/signoff/exceptions_01 of the copy. The copy also held
uncommitted work on the RTL, the floorplan scripts and the goals, which these
groups do not read. Every check passed::

    PASS  slack        63 of 63 items passed, 156 s
    PASS  corners      15 of 15 items passed, 156 s
    PASS  clocks       33 of 33 items passed, 247 s
    PASS  constrained  26 of 26 items passed, 247 s
            note: timed by set_max_delay alone, with no port budget: irq, rst_n, trst_n
    PASS  exceptions   3 of 3 items passed, 247 s
    PASS  sdc          34 of 34 items passed, 248 s
    figures: period_ns=10 setup_slack_ns=1.0072 hold_slack_ns=0.062452 timed_endpoints=37991 exceptions=19 excepted_endpoints=8772 max_delays_ns=10

The script then ran on that report in about 30 s (three sessions of one
thread)::

    exception_table: 19 exceptions, 8772 excepted endpoints (func 558, shift 7656, bist 558), table in build/reports/exception_table.rst
    exception_table: PASS

No CLK-to-CLK path is under an exception. For each path exception and mode,
with no exception in force, the script keeps only the paths that clk or out_clk
launches and clk or out_clk captures, and searches them. An exception whose
``-from`` holds only objects that neither clock launches (rst_n, trst_n, the
SCK and TCK registers), or whose ``-to`` names only sck or tck, has none, and
irq's bound and hold false path were searched. An object that two clocks launch
or capture would stop the check, and none was found. The result is 0 in every
mode, with the old constraints and with the new ones.

Each check of the script was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``-to`` misspelt ``-too`` on the irq hold false path
     - unparsed exception line, set_false_path has no option -too
   * - report.json without the excepted endpoint figure
     - no section checks.exceptions.figures.excepted_endpoints
   * - report of signoff_03 with the new constraints
     - made from another constraints/clary_bdm_func.sdc
   * - a false path from ``u_wr_sync.meta_reg`` to ``u_wr_sync.q_reg``
     - q_reg/D covered, launched and captured by clk, min and max in every mode
   * - ``wr_data[*]_reg`` left out of the sck to clk registers
     - 92 setup and 92 hold checks from sck to clk left in every mode

In the last case the endpoint counts did not change (8,772), because wr_addr
reaches the same registers, so only the search between clock families saw the
gap. An early version of the session crashed (signal 11) when it asked the
timer for clocks while holding path ends, and the script failed on it. The
ends are now read out first.

Not run and weaknesses
----------------------

The whole sign-off, the crossings check and the record check were not run.
runs/signoff.csv still holds 8,796 excepted endpoints, and the record check
holds that figure to the exact count, so it will fail until a run with
``--record`` writes 8,772. The 37,991 timed endpoints lie within its 2% of
38,003. No flow stage ran with the new constraints. All three modes were read
without a warning on ``build/1_synth.v`` in OpenSTA, where the crossing
registers have the same names.

The crossing registers are named by instance. A rename in u_spi, u_regs,
u_mbist or u_tap leaves a name that matches nothing, which the sign-off's sdc
check and ``flow/view_sdc.tcl`` reject. The lane cells are not named.

A new crossing from any other register would be timed against the clock edges.
The sign-off's constrained check accepts a timed crossing, so only
``flow/exception_table.py`` reports it, and no make target runs the script yet.

The crossing from the TAP's MBIST instruction register to
``u_mbist.u_sel_sync`` is held constant by case analysis in every mode, so no
mode times it and no exception names it.

The table counts endpoints at the slow corner only, as the sign-off does.
Case analysis lines are listed but not counted. The CLK-to-CLK check relies on
OpenSTA's matching of ``-from`` and ``-to`` objects, each sorted by the clocks at
its clock pins or input delays, and proves nothing beyond it.

Exception table
---------------

The text below was written by ``flow/exception_table.py`` on the report of
this run, as its first line says.

.. generated by: python3 flow/exception_table.py --report build/signoff/exceptions_01/report.json --out build/reports/exception_table.rst

.. table:: Exceptions and the endpoints they cover

   ======================  ========  ========  ========  ===================================================================================
   Site                    func      shift     bist      Command
   ======================  ========  ========  ========  ===================================================================================
   clary_bdm_ports.tcl:43  141       3698      141       ``set_max_delay 10.0 -ignore_clock_latency -from $async_resets -to $cleared``
   clary_bdm_ports.tcl:45  141       3698      141       ``set_false_path -hold -from $async_resets -to $cleared``
   clary_bdm_ports.tcl:48  1         1         1         ``set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]``
   clary_bdm_ports.tcl:50  1         1         1         ``set_false_path -hold -to [get_ports irq]``
   clary_bdm_ports.tcl:62  110       110       110       ``set_max_delay 10.0 -ignore_clock_latency -from $sck_to_clk -to [get_clocks clk]``
   clary_bdm_ports.tcl:64  110       110       110       ``set_false_path -hold -from $sck_to_clk -to [get_clocks clk]``
   clary_bdm_ports.tcl:68  17        17        17        ``set_max_delay 10.0 -ignore_clock_latency -from $clk_to_sck -to [get_clocks sck]``
   clary_bdm_ports.tcl:70  17        17        17        ``set_false_path -hold -from $clk_to_sck -to [get_clocks sck]``
   clary_bdm_ports.tcl:74  9         1         9         ``set_max_delay 10.0 -ignore_clock_latency -from $clk_to_tck -to [get_clocks tck]``
   clary_bdm_ports.tcl:76  9         1         9         ``set_false_path -hold -from $clk_to_tck -to [get_clocks tck]``
   clary_bdm_ports.tcl:79  1         1         1         ``set_max_delay 10.0 -ignore_clock_latency -from $tck_to_clk -to [get_clocks clk]``
   clary_bdm_ports.tcl:81  1         1         1         ``set_false_path -hold -from $tck_to_clk -to [get_clocks clk]``
   clary_bdm_bist.sdc:15   not read  not read  held      ``set_case_analysis 1 [get_ports test_mode]``
   clary_bdm_bist.sdc:18   not read  not read  held      ``set_case_analysis 1 [get_pins u_core.u_tap.instr_mbist_reg/Q]``
   clary_bdm_bist.sdc:19   not read  not read  held      ``set_case_analysis 0 [get_pins u_core.u_tap.instr_scan_reg/Q]``
   clary_bdm_func.sdc:15   held      not read  not read  ``set_case_analysis 0 [get_ports test_mode]``
   clary_bdm_shift.sdc:16  not read  held      not read  ``set_case_analysis 1 [get_ports test_mode]``
   clary_bdm_shift.sdc:19  not read  held      not read  ``set_case_analysis 1 [get_pins u_core.u_tap.instr_scan_reg/Q]``
   clary_bdm_shift.sdc:20  not read  held      not read  ``set_case_analysis 0 [get_pins u_core.u_tap.instr_mbist_reg/Q]``
   ======================  ========  ========  ========  ===================================================================================

.. table:: Written reasons

   ======================  ==============================================================================================================================================================
   Site                    Reason
   ======================  ==============================================================================================================================================================
   clary_bdm_ports.tcl:43  bound rst_n and trst_n to one clk period from the pin to the flops they clear, because the board gives them no clock
   clary_bdm_ports.tcl:45  cut the hold and removal checks of the same paths, because a pin with no clock has no edge to hold against
   clary_bdm_ports.tcl:48  bound irq to one clk period to the pin, because the host reads it without a clock
   clary_bdm_ports.tcl:50  cut the hold check of irq, because the host samples it with no clock
   clary_bdm_ports.tcl:62  bound the SPI toggles and the address and data held beside them to one clk period, because clk takes them through two flops or only on the synchronized toggle
   clary_bdm_ports.tcl:64  cut the hold check of the same sck to clk crossings, because sck is asynchronous to clk
   clary_bdm_ports.tcl:68  bound the acknowledge toggle and the read snapshot to one clk period, because sck loads the snapshot only after the toggle has crossed two flops
   clary_bdm_ports.tcl:70  cut the hold check of the same clk to sck crossings, because clk is asynchronous to sck
   clary_bdm_ports.tcl:74  bound BIST done and the fail bits to one clk period, because the TAP takes done through two flops and the fail bits only with the synchronized done
   clary_bdm_ports.tcl:76  cut the hold check of the same clk to tck crossings, because clk is asynchronous to tck
   clary_bdm_ports.tcl:79  bound the BIST run bit to one clk period, because clk takes it through two flops
   clary_bdm_ports.tcl:81  cut the hold check of the same tck to clk crossing, because tck is asynchronous to clk
   clary_bdm_bist.sdc:15   hold test_mode high, because memory BIST runs only under the TAP in test mode
   clary_bdm_bist.sdc:18   the TAP decodes MBIST into this register, and a second selection never coexists with it
   clary_bdm_bist.sdc:19   the TAP decodes MBIST into this register, and a second selection never coexists with it
   clary_bdm_func.sdc:15   hold test_mode low, because functional mode runs with scan and BIST deselected
   clary_bdm_shift.sdc:16  scan shift at 25 MHz, with the TAP holding SCAN and the scan enable (in_valid) left free, so that the change between shift and capture is timed
   clary_bdm_shift.sdc:19  the TAP decodes SCAN into this register, and a second selection never coexists with it
   clary_bdm_shift.sdc:20  the TAP decodes SCAN into this register, and a second selection never coexists with it
   ======================  ==============================================================================================================================================================

.. table:: Kinds of endpoint

   ======================  ====  =====  ====  ==================
   Site                    func  shift  bist  Endpoint
   ======================  ====  =====  ====  ==================
   clary_bdm_ports.tcl:43  2     3559   2     async reset (clk)
   clary_bdm_ports.tcl:43  79    79     79    async reset (sck)
   clary_bdm_ports.tcl:43  60    60     60    async reset (tck)
   clary_bdm_ports.tcl:45  2     3559   2     async reset (clk)
   clary_bdm_ports.tcl:45  79    79     79    async reset (sck)
   clary_bdm_ports.tcl:45  60    60     60    async reset (tck)
   clary_bdm_ports.tcl:48  1     1      1     output port (none)
   clary_bdm_ports.tcl:50  1     1      1     output port (none)
   clary_bdm_ports.tcl:62  110   110    110   flop data (clk)
   clary_bdm_ports.tcl:64  110   110    110   flop data (clk)
   clary_bdm_ports.tcl:68  17    17     17    flop data (sck)
   clary_bdm_ports.tcl:70  17    17     17    flop data (sck)
   clary_bdm_ports.tcl:74  9     1      9     flop data (tck)
   clary_bdm_ports.tcl:76  9     1      9     flop data (tck)
   clary_bdm_ports.tcl:79  1     1      1     flop data (clk)
   clary_bdm_ports.tcl:81  1     1      1     flop data (clk)
   ======================  ====  =====  ====  ==================

.. table:: Paths launched and captured by clk or out_clk

   ======================  ====  =====  ====  ==========================
   Site                    func  shift  bist  How decided
   ======================  ====  =====  ====  ==========================
   clary_bdm_ports.tcl:43  0     0      0     no start in clk or out_clk
   clary_bdm_ports.tcl:45  0     0      0     no start in clk or out_clk
   clary_bdm_ports.tcl:48  0     0      0     searched
   clary_bdm_ports.tcl:50  0     0      0     searched
   clary_bdm_ports.tcl:62  0     0      0     no start in clk or out_clk
   clary_bdm_ports.tcl:64  0     0      0     no start in clk or out_clk
   clary_bdm_ports.tcl:68  0     0      0     no end in clk or out_clk
   clary_bdm_ports.tcl:70  0     0      0     no end in clk or out_clk
   clary_bdm_ports.tcl:74  0     0      0     no end in clk or out_clk
   clary_bdm_ports.tcl:76  0     0      0     no end in clk or out_clk
   clary_bdm_ports.tcl:79  0     0      0     no start in clk or out_clk
   clary_bdm_ports.tcl:81  0     0      0     no start in clk or out_clk
   ======================  ====  =====  ====  ==========================

.. table:: Checks left between clock families once every limit is taken as a false path

   =====  ====  =====  ====  ======================================================================================================================================
   Check  func  shift  bist  Clock pairs
   =====  ====  =====  ====  ======================================================================================================================================
   hold   0     0      0     clk to sck, clk to tck, out_clk to sck, out_clk to tck, sck to clk, sck to out_clk, sck to tck, tck to clk, tck to out_clk, tck to sck
   setup  0     0      0     clk to sck, clk to tck, out_clk to sck, out_clk to tck, sck to clk, sck to out_clk, sck to tck, tck to clk, tck to out_clk, tck to sck
   =====  ====  =====  ====  ======================================================================================================================================

.. table:: Totals

   =====================================  ==============
   Figure                                 Value
   =====================================  ==============
   Excepted endpoints, func, shift, bist  558, 7656, 558
   Excepted endpoints, all modes          8772
   Excepted endpoints in report.json      8772
   Timed endpoints in report.json         37991
   Share of timed endpoints               23.1%
   Exceptions, table and report.json      19, 19
   report.json reasons                    pass
   report.json paths                      pass
   report.json blanket                    pass
   report.json crossings/func             pass
   report.json crossings/shift            pass
   report.json crossings/bist             pass
   =====================================  ==============
