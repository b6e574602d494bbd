Two-lane chip with unit fences: setup missed
============================================

The first two-lane chip with the unit fences, the spare cells and the
SRAM read registers at their pins was built from synthesis to GDS at commit
c2169b6, with the constraint check's exemption for the spare flops' clock pins
(committed in 579bd10). Placement, the clock tree and global routing came out
close, and extraction after the ECO stage missed setup in ``func`` at the slow
corner::

    stage            slow setup  slow hold  fast hold
    placement          +0.001
    clock tree         +0.044     +0.042     +0.040
    global route       -0.128     +0.248     +0.056
    finish             -0.601     +0.163     +0.028   (TNS -7.612 ns)

Every failing endpoint was a derotator product register of a lane, and every
path started at ``u_core.u_estimator.ctx_buf_reg``, the buffer select that the
estimator sets when it takes a buffer. With the lanes fenced in their bands
below the north row and above the south row, the select crossed about 400 um
from the centre strip through three ``sg13g2_buf_1`` fan-out buffers (0.72 ns
slew on the last) before the read-data multiplexer, and reached the
multiplier's inputs 1.75 ns after its clock edge. The capture clock of the
lane's gate arrived 0.47 ns before the estimator's. An extraction of the
routed database before the ECO stage read -0.394 ns on the same path, so the
cells that the ECO stage moved to make room at the macro pin edges took the
rest.

Unfenced, the same RTL had met setup by +1.441 ns at the finish stage (a
development build of commit 0dc239a), which is where the fences' cost shows.

Fix: each lane loads its own copy of the select at ``pass_start`` (commit
579bd10). The select does not change from the take to the end of the output
pass, so the copy is exact, and the path from the estimator ends at a flop that
has the whole cycle. All bench runs pass at both lane counts with the change.
The next build is signoff_04.

Not run on this chip: the sign-off, the own scripts and the views.
