Top through global placement
============================

The top was floorplanned with two abutted rows of six placed tiles (row 0 in
R0 at the south, row 1 in MX at the north), a 7.56 um channel of 28 rows, a
west column for the framer, sequencer and register block and an east column
for the output stage, and placed globally with the tile's abstract and its
timing model from the placed tile.

The columns were sized by the tile's rule from the top's own cell area:
5,879 um2 of cells gave a west column of 70.0 um instead of the planned 30 um,
and 1,390 um2 an east column of 16.8 um. The framer's two FIFOs hold about
10,700 flops, so the plan's west column was far too small. The channel is
7.56 um rather than 8 um so that the mirrored row 1 keeps its pins on the M4
tracks. The outline is 1,069.2 by 186.84 um.

The global placer did not converge cleanly::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  379 overflow: 0.245 HPWL: 125394025

and two items of the floorplan check failed: one logic cell lay in the
channel keep-out, and the register block's flops sat at 49% of the die height
instead of the south end of the west column. A placement region that pinned
the register block to the south made the placer diverge (GPL-0307) in both
timing-driven and plain runs, so it was taken out again.

=====================  ===============
Figure                 Value
=====================  ===============
WNS at SS, no repair   -695 ps (``u_sequencer.words_q``)
Overflow               0.245
Floorplan check        2 items failed
=====================  ===============

The timing model of the placed tile has no clock tree. The session that
writes the views builds a trial tree that is not saved, which gives 220 to
350 ps of insertion; the routed tile's views are to replace these. The top's
placement is being reworked at the cause, and its detailed placement, clock
tree and routing have not been run.
