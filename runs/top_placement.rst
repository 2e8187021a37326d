Top through global placement
============================

First run
---------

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

Second run: fences by unit
--------------------------

The placer's divergence had a plain cause: all 29,204 movable cells started at
the core centre, inside the channel, with 400 um of tiles between them and
their columns, and the overflow stayed at 0.998 for 190 iterations before it
collapsed. The hard blockage in the channel also counted in full against any
fence, which is why the register block's region pushed the west side past
100% (GPL-0301) and diverged.

Each unit now has a fence for global placement, found from its registers'
input cones: the output stage (with the ``jet_*`` output registers) in the
east column, the register block in a 30-row strip at the south of the west
column, and the rest of the top's logic in the west column. Logic that feeds
both a west register and a tile input stays west, because the first attempt
sent the shared inverter of the core reset east and the reset then crossed
the die twice (-883 ps at ``u_tile_r0_c0/rst_in_n``). An earlier attempt that
put the output stage's read multiplexer west made repair insert 43,681
buffers to carry 1,920 FIFO bits across the die. The fences are removed after
global placement, and legalization then moves no cell more than 3.1 um. The
channel needs no blockage.

=========================  ====================  ====================
Figure                     First run             Fenced run
=========================  ====================  ====================
Overflow                   0.245, reverted       0.099, no divergence
Buffers from repair        --                    3,173 in 288 nets
WNS at SS, ideal clocks    -695 ps, no repair    +4.9 ps, TNS 0
WNS at FF, ideal clocks    --                    +314.5 ps
Floorplan check            2 items failed        pass
West and east columns      70.0 and 16.8 um      64.8 and 21.6 um
=========================  ====================  ====================

The row 0 FIFO sits next to the band pins of tile r0_c0 and the row 1 FIFO
next to those of r1_c0, and the register block beside the AHB pins.

Clock tree
----------

The trunk is built by script: the root at the middle of the array, a repeater
and two levels of buffers along the channel, each last buffer driving the
``clk`` pins of two tiles half a tile width away, so every tile pin sees the
same cells and wire. The column branches, the 192 clock-gate outputs and
``hclk`` are filled by the tree builder, and delay buffers bring the columns'
flops to the middle of the tiles' register window. The scan chains were
reordered to follow the clock-gate groups, which cut the hops between gate
branches from about 15,000 to 192 and the hold misses after the tree from
12,407 to 216; before that, hold repair stopped at 7,901 buffers (RSZ-0060).

With parasitics estimated from placement, after the clock stage's repair:

===============================  ====================  ====================
Figure                           SS                    FF
===============================  ====================  ====================
Tile ``clk`` pins                292.6 to 296.4 ps     219.5 to 222.4 ps
Top's flops, west and east mean  587.6 and 580.4 ps    402.6 and 395.1 ps
Insertion to any flop            607.6 ps              417.8 ps
Skew over every clk flop         87.3 ps               67.0 ps
Setup WNS after repair           +13.8 ps, TNS 0       +268 ps
===============================  ====================  ====================

Two budgets are missed on these estimates: the top's share of insertion is
about 296 ps against 245 ps (four buffer stages of about 45 ps each at SS and
64 ps in the port's driver), and the total insertion is 607.6 ps against
595 ps, with the placed tile's trial tree of 311 ps inside the tile. The
routed tile's views are to replace that trial tree. Hold repair left -42.8 ps
at an input register of the framer (``u_framer.g_stream[1].g_slot[0].pt[9]``),
and at FF the column flops arrive up to 31 ps after the tiles' window.

Global routing of the top was stopped after 10 minutes, still removing
overflow at its sixth iteration, so there is no overflow figure. Its log
showed the router dropping the double spacing of the clock-gate nets in the
west column (GRT-0273). Clock nets had been moved to M6 and M7 alone, where
the power straps already crowd the tracks, and are back on M4 to M7 for the
next run.
