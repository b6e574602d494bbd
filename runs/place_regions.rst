Unit regions in global placement
================================

The floorplan records one region for each unit (``flow/regions.tcl``). Run
place_regions looked for a way to make the global placer of OpenROAD 26Q2 keep
the units in them, first on the four-lane chip (``2_3_pdn.odb`` of
signoff_03) and then on the two-lane chip. Every run used four threads, with
at most two runs at a time on a shared machine, so the run times are
indicative only. The four-lane candidates ran the stage scripts of commit
8057807 with an experiment script in place of ``flow/global_place.tcl``. The
two-lane runs used the working tree on top of commit b8c812b.

Cause
-----

The placer builds one placement region for each ``dbGroup`` that belongs to a
``dbRegion`` and confines the group's cells to the region's box. A cell that
is only a member of the region (``dbRegion addInst``, which is all that the
floorplan wrote) is placed with the top level, so the regions of place_01 had
no effect. The region type is not read, and every group region is closed to
the top-level cells, so INCLUSIVE and EXCLUSIVE behave alike.

Each group also counts every placement blockage of the block as its own fixed
area, although the macro halos and the channel blockages lie outside its box.
Region area less fixed area is then negative, the target density follows
(GPL-0302 raises it to the utilization), and the first step diverges. From the
strip's region, four lanes::

    [INFO GPL-0015] Region area:                376478.535 um^2
    [INFO GPL-0017] Fixed instances area:       755944.358 um^2
    [INFO GPL-0019] Utilization:                   -69.119 %
    [INFO GPL-0023] Placement target density:      -0.6900
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

With the blockages opened, groups hold their units, but timing-driven
placement stops in the placer's own ``repair_design``. Cells pulled towards
another unit line up along the fence edge, and the buffering of their nets
finds no option, apparently because their loads sit too close together to be
split within the library's fanout limit of 8::

    [CRITICAL RSZ-2008] buffering pin u_core.u_reset_sync._8_/Y: wire step options empty
    [CRITICAL RSZ-2008] buffering pin u_core.u_regs._804_/Y: wire step options empty
    [CRITICAL RSZ-2008] buffering pin u_core.u_lane2._11472_/Y: wire step options empty

The second message came with the reset nets held, also with the timing
iterations moved to 40% and 20% overflow and with a design fanout limit of
1000, which does not lift the library's limit. The third came without the SPI
fence.

Mechanisms tried
----------------

Four lanes, database of signoff_03. The share is the part of a unit's cells
whose centre lies inside its region after global placement, with the lanes as
the range over the four. WNS and the slack of the ``clk`` group are at the end
of ``flow/place.tcl`` (the flow's repair and legalization, committed version)
at the slow corner. The out_soft outputs, timed against the ideal ``out_clk``,
make up the rest of the WNS.

.. list-table::
   :header-rows: 1

   * - Mechanism
     - SPI
     - TAP
     - Writer
     - Packer
     - Lanes
     - Strip
     - Placer, s
     - WNS, ns
     - clk, ns
   * - Regions without groups (flow of signoff_03)
     - 0
     - 0
     - 81
     - 100
     - 12 to 49
     - 31
     - 153
     - -0.001
     - +1.256
   * - No regions, untimed (control)
     - 0
     - 0
     - 76
     - 84
     - 15 to 49
     - 29
     - 51
     - -0.227
     - +0.006
   * - Groups, blockages as they are
     - GPL-0304
     -
     -
     -
     -
     -
     - 4
     -
     -
   * - Groups, blockages opened, timing driven
     - RSZ-2008
     -
     -
     -
     -
     -
     -
     -
     -
   * - Groups, untimed
     - 99.9
     - 100
     - 100
     - 100
     - 100
     - 100
     - 48
     - -0.395
     - +0.023
   * - Groups, untimed, routability off
     - 99.9
     - 100
     - 100
     - 100
     - 100
     - 100
     - 116
     - -0.426
     - -0.426
   * - Groups but the packer, untimed
     - 99.9
     - 100
     - 100
     - 0
     - 100
     - 100
     - 127
     - -1.117
     - +0.040
   * - Groups on TAP, writer and packer, timed
     - 88
     - 100
     - 100
     - 100
     - 9 to 41
     - 35
     - 347
     - -0.110
     - +0.786
   * - Groups on SPI, TAP, writer and packer, timed
     - RSZ-2008
     -
     -
     -
     -
     -
     -
     -
     -
   * - Groups on TAP and writer, timed
     - 63
     - 100
     - 100
     - 41
     - 16 to 43
     - 38
     - 216
     - -0.023
     - +1.114
   * - Groups, timed, every net held
     - 99.9
     - 100
     - 100
     - 100
     - 100
     - 100
     - 89
     - -0.391
     - -0.001
   * - Groups untimed, then a timed pass without them
     - 25
     - 0
     - 74
     - 60
     - 38 to 42
     - 56
     - 584
     - +0.008
     - +0.945
   * - Seeded at the region centres, timed
     - 0
     - 0
     - 66
     - 100
     - 12 to 39
     - 26
     - 173
     - +0.014
     - +0.940
   * - Partial blockages (30%) outside the regions, timed
     - 0
     - 0
     - 78
     - 100
     - 22 to 59
     - 28
     - 133
     - +0.013
     - +0.762
   * - Groups untimed, repair, groups timed with every net held, packer free
       (default net weights, channel rows kept)
     - 99.9
     - 100
     - 100
     - 28
     - 100
     - 100
     - 204
     - +0.007
     - +0.075

The untimed runs show that the fences themselves cost little. Without timing
the ``clk`` slack falls from +1.256 to +0.006 ns with or without them, and the
weights of a timed pass are what the fences took away. A fence on the packer
stops its cells at the initial placement, because its band is filled to 6% and
reaches the overflow target at once (``Region 'packer' placement finished at
iteration 4``), and the out_soft registers then stay away from their pads.
After the repair pass the same fence diverged (GPL-0307). Holding every net
lets the timed pass run, but on a netlist without buffers its slacks are those
of unbuffered fanouts and its weights gain nothing. A timed pass without the
fences, seeding and partial blockages keep timing but hold no unit. The placer
has no command for net weights of its own, so that candidate was not run. A
target density of 0.75 in the timed pass of the last mechanism gave +0.012 and
+0.084 ns, no gain.

The mechanism
-------------

``flow/global_place.tcl`` now turns every region but the packer's into a group
for global placement only. Ties and repair buffers join the group whose box
they stand in. The blockages are opened for the placer and restored after it,
and the rows under the macro channels are taken out instead (534 rows). That
keeps the top-level cells out of the channels, where 126 cells ended without it
and 1 with it. A first untimed pass places the units in their fences, ``repair_design``
buffers that placement, and a timed pass with every net held and net weights
up to 4 places the chip again. The groups are then dissolved, so repair,
legalization and the clock tree see the regions as records only. The stage
writes ``3_1_global.def`` and the unit picture ``3_1_global_units.png``
(``flow/unit_image.py``). ``flow/check_floorplan.tcl`` now fails when a fenced
unit keeps less than 95% of its cells inside its region. It passed on the
fenced four-lane placement (99.4 to 100%) and failed on the unfenced placement
of the signoff_03 flow (0 to 81%).

Two lanes
---------

The two-lane netlist was synthesized from commit 0dc239a with
``flow/synth.tcl`` in a private build, because the netlist of the main build
was still the four-lane one. ``make place`` then ran with the floorplan of the
working tree, whose ``flow/place.tcl`` also moves the SRAM read registers to
their macro pins. The core is 1,564.8 um square. The regions, from
``reports/floorplan_regions.txt``::

    spi         972 cells     22102 um2 needed  box   380.2  1746.2   580.6  1946.7  density 0.55
    tap         253 cells      6133 um2 needed  box   380.2   381.8   485.8   487.4  density 0.55
    writer     6678 cells    124939 um2 needed  box   380.2   497.4   563.5  1736.2  density 0.55
    packer       69 cells      1869 um2 needed  box  1925.0   381.8  1945.0  1875.5  density 0.06
    lane0      9977 cells    131619 um2 needed  box   573.5  1401.8  1915.0  1580.2  density 0.55
    lane1     10380 cells    135108 um2 needed  box   573.5   748.2  1915.0   931.4  density 0.55
    strip     13667 cells    196168 um2 needed  box   573.5  1031.3  1915.0  1297.2  density 0.55

Share inside after ``flow/place.tcl``, from ``reports/check_floorplan.txt``,
and timing at the same point:

.. list-table::
   :header-rows: 1

   * - Global placement
     - SPI
     - TAP
     - Writer
     - Packer
     - Lane 0
     - Lane 1
     - Strip
     - 3_1_global, s
     - WNS, ns
     - clk, ns
     - Area, um2
   * - Committed script, no groups
     - 0
     - 0
     - 76.9
     - 66.7
     - 42.4
     - 38.5
     - 32.1
     - 140
     - +0.004
     - +1.058
     - 1,215,409
   * - Groups, default net weights
     - 100
     - 100
     - 99.7
     - 55.1
     - 99.3
     - 99.3
     - 99.7
     - 146
     - -0.005
     - -0.005
     - 1,221,142
   * - Groups, net weights up to 4
     - 100
     - 100
     - 99.7
     - 56.5
     - 99.3
     - 99.1
     - 99.8
     - 146
     - +0.001
     - +0.069
     - 1,221,021

The fenced units had all their cells inside after global placement. The miss
of the default weights was an estimator path of 54 cells
(``mul_rotate_reg`` to ``product0[24]_reg``) spread along the strip. With the
higher weight the worst endpoint is ``out_soft[14]``. The stage log::

    ties in fences: 2 of 266
    channel rows taken out: 534
    repair buffers in fences: 3485 of 3765

The same scripts on the four-lane database gave +0.121 ns on ``clk`` and
-0.041 ns on out_soft[12] at the end of ``flow/place.tcl`` of the working tree.

.. image:: images/place_regions.png
   :width: 640

What failed or went unchecked
-----------------------------

- The fences keep the WNS but not the margin. The ``clk`` slack at placement
  is +0.069 ns against +1.058 ns without fences, because the placer's own
  repair, which sized the deep paths in the unfenced run, must be held off.
  The long writer band and centre strip spread their deep multiplier paths.
- The packer is not fenced and keeps 56.5% of its cells in its band.
- The fences are filled to 0.57 to 0.76 in the timed pass, above the 0.55 of
  the top level, and the placer's congestion estimate rose from 1.016 to 1.036.
  Nothing was routed and the clock tree was not built.
- ``repair_design`` between the passes is exposed to RSZ-2008 like the
  placer's own repair. It did not occur in these runs.
- ``flow/check_floorplan.tcl`` fails on both two-lane placements on the scan
  chains check, with fences (chains 3, 6 and 9 step 149 to 181 um west) and
  without (chains 6 to 9, 148 to 299 um). The unit regions check passed with
  fences and failed without.
- The two-lane runs used a netlist of this run's own synthesis, not one from
  the main build.
- The four-lane table used one run per mechanism, and the run times include
  the load of a second run.
