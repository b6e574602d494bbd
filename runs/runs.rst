Runs
====

Each row is one run of the flow from a clean build folder, at the commit named.
WNS and TNS are for setup in ``func`` at the slow corner (1.08 V, 125 C) with
5% OCV derates and 0.3 ns uncertainty. Hold is the worst of
the slow and fast corners. Overflow is from global routing. The DRC count
is the router's own check for the flow runs and the kit's deck for sign-off
(min-area, width and spacing markers, density rules apart).

==========  =======  =========  =======  =======  ======  ========  ======  ===============  ==============
Run         Commit   Stage      WNS, ns  TNS, ns  Hold    Overflow  DRC     Area, um2        Record
==========  =======  =========  =======  =======  ======  ========  ======  ===============  ==============
synth_01    e771461  synthesis  n/a      n/a      n/a     n/a       n/a     630,985 (cells)  synth_01.rst
place_01    4c6e93f  placement  -0.001   -0.001   \-      \-        \-      1,351,663        place_01.rst
route_01    3e04b05  routed     +1.241   0        +0.063  0         0       1,413,557        route_01.rst
signoff_01  3e04b05  sign-off   +0.978   0        +0.066  0         55,585  1,413,557        signoff_01.rst
eco_01      435a8d0  ECO        +1.241   0        +0.063  0         0       1,413,790        eco_01.rst
signoff_02  38a7c71  sign-off   +0.978   0        +0.066  0         0       1,413,790        signoff_02.rst
signoff_03  01ddb14  sign-off   +1.007   0        +0.062  0         0       1,417,883        signoff_03.rst
==========  =======  =========  =======  =======  ======  ========  ======  ===============  ==============

The area counts standard cells and macros (48.7% of the core placed, 51% routed).

Two-lane runs:

============  =======  =========  =======  =======  ======  ========  ======  ===============  ==============
Run           Commit   Stage      WNS, ns  TNS, ns  Hold    Overflow  DRC     Area, um2        Record
============  =======  =========  =======  =======  ======  ========  ======  ===============  ==============
synth_02      e774e95  synthesis  n/a      n/a      n/a     n/a       n/a     507,217 (cells)  synth_02.rst
route_02      c2169b6  routed     -0.601   -7.612   +0.028  0         0       1,274,847        route_02.rst
signoff_04    2575174  sign-off   +0.031   0        +0.051  0         0       1,276,610        signoff_04.rst
release_1_0   59bd44f  sign-off   +0.123   0        +0.051  0         0       1,276,614        release_1_0.rst
release_1_1   f3805c3  sign-off   +0.465   0        +0.028  0         0       1,283,177        release_1_1.rst
bscan_01      ff8a5eb  sign-off   +0.291   0        +0.013  0         \-      1,295,330        bscan_01.rst
release_1_2   ff8a5eb  sign-off   +0.291   0        +0.013  0         0       1,295,335        release_1_2.rst
release_1_2b  ab9fd6c  sign-off   +0.291   0        +0.013  0         0       1,295,335        release_1_2.rst
signoff_05b   1332530  sign-off   +0.664   0        +0.033  0         0       1,293,236        signoff_05.rst
release_1_3   0008932  sign-off   +0.664   0        +0.033  0         0       1,293,236        release_1_3.rst
release_1_4   222656b  sign-off   +0.539   0        +0.047  0         0       1,293,192        release_1_4.rst
============  =======  =========  =======  =======  ======  ========  ======  ===============  ==============

signoff_04 ran the sign-off in parts in the working build. release_1_0,
release_1_1, release_1_2 and release_1_2b are release runs from a clean
checkout. bscan_01 is the boundary-scan chip rebuilt from its ECO stage after
the first whole sign-off; its row gives the sign-off's slack, placement and
routing checks on that rebuild, whose DRC was not run. The chip's sign-off of
release_1_2 failed on the rebuilt check alone, on the area entry of the
committed Liberty views, and the ECO copy's passed. release_1_2b, of the
commit that holds the views of that build, signed off both with SIGNOFF PASS
and built byte-equal products (release_1_2.rst). signoff_05 is a ``make
signoff`` with the release bars from a clean checkout of 68c0a85, the chip with
the repaired RTL of commit 8235e04, in a copy of a build folder whose flow
stages had been built from an empty folder, so that make rebuilt no stage. It
failed the chip's rebuilt check on stale Liberty views and one gate-level run of
the ECO copy. signoff_05b is the chip's whole sign-off again on the same build
at 1332530, which adds those views, and passed (signoff_05.rst).
release_1_3 is the release run of that chip with the corrected ECO example: the
flow from an empty build folder in a fresh clone at 4eb9236, then ``make
signoff`` with the release bars at 0008932, which adds only records, in the
same clone; both sign-offs passed, and the build was byte-equal to that of
signoff_05 (release_1_3.rst). release_1_4 is the release run of the chip with its
core rings 5 um apart and the fourth listed antenna diode: the flow from an
empty build folder in the working checkout, again from its ECO stage after the
strict antenna deck found one gate, then ``make signoff`` with the release
bars in a fresh clone of 222656b on a copy of that build folder; both
sign-offs passed (release_1_4.rst). runs/signoff.csv holds the figures of the chip and
the ECO copy of release_1_4, recorded from its build before its sign-off. With the metal fill as grounded metal,
release_1_1 has +0.153 ns of setup and +0.050 ns of hold slack
(``tests/fill/run.sh``). The release run of release_1_1 was repeated on a
freshly installed machine from commit 809f59d, which adds only records to
f3805c3: the same verdicts, figures and product checksums (release_1_1.rst,
section Repeat on a second machine).

Records of runs that are not flow runs: place_regions.rst (the unit fences),
exceptions_01.rst (the exception table), fill_01.rst (fill density and fill
timing), fill_02.rst (the sign-off's extraction and the fill, the fill timing
check and its fixes), eco_metal_01.rst, eco_metal_02.rst and eco_metal_03.rst
(the metal-only ECO example on the four-lane chip, the two-lane chip and in
``make signoff`` with its whole sign-off).
