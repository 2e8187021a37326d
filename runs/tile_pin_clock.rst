Clock at the tile pins and hold at the top
==========================================

The tile's hop constraints take the twelve tile clock pins as matched to
15 ps, and the specification's clock budget leaves the top 245 ps of
insertion to those pins (595 ps through the top less the tile's 350 ps). On
run 31's routed top the pins spread over 24.7 ps at SS and 19.5 ps at FF,
and the top's share was 298.9 ps at SS (arrivals midway between early and
late, as the clocks check now reads them). Flat timing passed, but the
tile's constraints were kinder than the top that used them. Hold at FF was
+0.9 ps, at the D pin of the lock-up latch ``scan_lockup_6``.

Cause
-----

The late arrivals at SS on run 31's final database, with the flow's
extraction and the 5% derates, read the trunk stage by stage::

    clk (in)                    27.4
    clock_root                  57.7
    clock_trunk_west_0         103.1
    clock_trunk_west           157.1
    clock_trunk_west_outer     189.9   feeds tile column 0 and the west column
    clock_branch_west          218.5
    clock_column_west          260.7   then 7 or 8 stages to the framer's flops
    tile pins       c0 291.7   c1 302.8   c2 307.9   c3 309.0   c4 317.0   c5 296.1

Three things made the spread and the share:

- The trunk was not balanced where it looked balanced. Each inner
  second-level buffer drove two tile-column buffers p/2 away on either side
  (24.2 fF), while each outer one drove its tile-column buffer and the
  column branch side by side p/2 away (11.3 fF). The outer tile columns (c0,
  c5) arrived 11 to 21 ps before the inner ones.
- The columns' trees were deeper than a tile pin's branch. The west column's
  gated flops sit 7 or 8 stages below the column's buffer (tree levels, the
  framer's clock gates and each gate's own subtree), 220 to 260 ps at SS.
  Taken from the outer second-level buffer, they arrived 99 ps after the
  middle of the tiles' window, so the clock script delayed every tile pin by
  three delay buffers, about 70 ps at SS, until the window met them. That
  put the share above its budget.
- The delay buffers sat p/2 from the buffer that drove them, on wires of
  unequal length, which added a few picoseconds of spread of their own.

The climb over ``r0_c2`` from the south pin to the root is common to every
pin and adds nothing to the spread.

On the same database at FF, the lock-up latch ``scan_lockup_6`` at the end of
a west-column chain hung on a leaf of the column's free flops, which the
tree reached 62 ps after the framer's gated flop that feeds the latch
(349.0 against 287.2 ps), so the latch closed late against data launched at
the same edge. Hold repair works to a margin of 10 ps before detailed
routing, and the routed layout kept +0.9 ps of it.

Run 32
------

Run 32 rebuilt the top from its floorplan on run 30's tile with the views of
the record Liberty views against flat timing, with these changes to the
top's clock script (commits 4dd5bc0 and 264462c):

- each outer second-level buffer got a balance load, a tile-column buffer
  that drives nothing, p/2 on the other side, so both second-level nets
  carried two equal loads on equal wires;
- the columns were fed from a root of their own beside the trunk's, through
  two BUFx16f repeaters along the channel, and aligned to the tiles' window
  by delay buffers in front of each column's tree as before;
- the tile pins were no longer delayed;
- each lock-up latch was clocked from the net of the flop that feeds it.

The tile's build stamps were carried over by hand, so that make did not
rebuild the tile after the floorplan fix of the record Repeatability of the
tile's build. The detailed route was killed once by the kernel for lack of
memory, beside other sessions, and was run again alone. Late arrivals at the
tile pins at SS on the routed database, with the flow's extraction and
derates::

    c0 269.0   c1 270.1   c2 276.6   c3 245.3   c4 239.5   c5 245.7

The balance load worked within each side (7 ps), but the west half of the
trunk arrived about 30 ps after the east half. Its first two stages took
51.9 and 59.9 ps against the east's 38.2 and 53.9 ps (rising), with 15% more
capacitance on the west's first net, so the two sides' wires were routed
differently near the root, where the clock's climb and the two roots share
the channel. Flat timing at SS (midway between early and late, as the clocks
check reads it) gave:

==================================  =============  ==============
Figure                              Run 31         Run 32
==================================  =============  ==============
Top's share to the tile pins        298.9 ps       260.4 ps
Tile pin spread                     24.7 ps        35.9 ps
Insertion through the top           520.0 ps       502.2 ps
Skew over every clk register        82.3 ps        101.8 ps
Latest register                     tile r1_c4     ``scan_lockup_8``
Earliest register                   framer         tile r1_c4
==================================  =============  ==============

The share and spread of run 32 are read from the late and early arrivals of
the routed database in a session by hand (SS, flow extraction), not from
the clocks check. Run 32
missed the specification's skew limit of 100 ps through the top. The
re-clocked lock-up latches, now on the framer's gated nets, were the latest
registers (up to 502.2 ps), and the east tiles the earliest. The west
column, on its own root, still arrived 28.7 ps after the tiles' window (the
flow's clock report at the routed stage), because its gated flops sit 7 or
8 stages deep.

Hold at FF moved from the latch to ``scan_out[15]`` (+0.7 ps), whose east
column flop launches 54 ps before the mean clock arrival that the port's
budget refers to. An ECO stage that also repairs hold short of the 10 ps
margin was tried on run 32's routed database. It inserted 33 hold buffers,
but its detailed route, on eight threads beside CI, stopped twice on
DRT-1231 (no access point, on ``u_output.g_row[0].g_entry[16].entry_q[14]``
and ``u_framer.word_valid[0]``, both at their SE pins) after 16 and 55
minutes, and the third attempt was stopped to leave time for sign-off. Run
32 was therefore judged on its database before the ECO stage, and the ECO
stage repairs misses alone again.

Sign-off of run 32
------------------

The sign-off command judged run 32's database before the ECO stage. It
failed the clock slew at the re-clocked lock-up latches (86.3 ps at
``scan_lockup_8/CLK`` at TT, against 60 ps, 5 of 15,166 pins), since each
now hangs on a framer leaf net far from its place. It also failed levels and
record at first, because the top's make had streamed the tile's GDS again
from the same DEF, which gives new bytes. The tile's sign-off command was
then run again on that GDS (SIGNOFF PASS, 28 checks), and the top's levels,
power and record checks run alone passed (110.72 mW). Setup was +19.6 ps at
SS and hold +1.7 ps at FF.

The project's own checks on run 32, run by hand with the check targets'
recipes on its sign-off netlist and parasitics (make would have rebuilt the
tile, whose stamps follow later commits):

===================  ======================================================
Check                Result
===================  ======================================================
Liberty match        pass at SS, TT and FF, largest error 8.25 ps
Clocks               fail: skew 101.8 ps at SS through the top; share
                     260.5 ps, spread 35.8 ps at SS and 32.1 ps at FF
Flat timing          fail: setup +19.3 ps at SS; hold -22.2 ps at FF
                     (TNS -1,684.9 ps), from the scan inputs to the framer
Cells                pass, 703,266 placed (top's own 39,210)
Utilization, SLVT,   pass
pass-through, IR
Reset, tile and top  pass
Scan shift           pass, tile 8 chains of 5,873 flops, top 17 chains of
                     85,626 flops
===================  ======================================================

The flat hold miss follows from the misaligned clock: the port budgets count
from the mean clock arrival, which is taken over the top's own registers by
the sign-off command, where the tiles are macros, and over every register in
the flat session. With the tiles some 80 ps before the west column, the two
means parted by that much, and the scan inputs' hold to the framer's flops,
+1.7 ps by the sign-off command, was -22.2 ps flat.

Decision
--------

The committed top clock script is run 31's again (commit 99756fe), since
that construction meets the skew limit, and so is the ECO stage. Hold at FF
on the top therefore stays at about +1 ps, at the lock-up latch whose leaf
the tree builder chooses. Clocking the latch from its feeding flop's net
cures the hold but makes the latch one of the latest registers, and a hold
margin repair after routing costs an ECO route of the top, which took over
an hour here; neither is kept. The top's share and the pin spread therefore stay open, with two
attempts recorded: delaying the tile pins to the west column (run 31) and
the balanced trunk with the columns on their own root (run 32). A third
needs both a faster west column tree (its gated flops 7 or 8 stages below
the column's buffer) and trunk wires routed alike on both sides of the
root, or else the tile's hop budget restated from the measured spread and
the tile closed again on it.

The clocks check was seen to fail on run 31 (share 298.9 ps and spread
24.7 ps at SS, spread 19.5 ps at FF), which are the figures the next clean
build is expected to repeat.

Restated budget
---------------

The third attempt restates the budget from the measured figures and closes
the tile again on it, since neither trunk matched the pins to 15 ps without
breaking the skew limit through the top (commit 5008ab4):

- The tile's hop constraints, in both modes, take the tile clock pins as
  matched to 30 ps (``pin_match``), the spread of run 31's trunk (24.7 ps at
  SS, 19.5 ps at FF) with 5 ps to spare. Each hop input's latest arrival is
  thus 230 ps after the mean clock arrival at SS, and its earliest 0 ps at
  FF, where it was 215 ps and 15 ps.
- The insertion of 595 ps through the top is split into 275 ps inside the
  tile and 320 ps from ``clk`` to the tile clock pins. The tile measured
  238.8 ps at SS (run 30) and the top's share 298.9 ps (run 31), each
  arrival midway between early and late, so both shares keep some 20 to
  35 ps of margin, and the total holds with either level at its limit. The
  tile keeps its own limit of 350 ps from the requirements, which the
  tighter share of 275 ps now bounds.
- The clocks check bounds the same figures: the tile's insertion by 275 ps,
  the top's share by 320 ps and the spread by 30 ps, at SS and FF. The
  floorplan description's clock budget table and the integration notes state
  them.

Run 33 (record Sign-off run of release 1.0) rebuilt the tile on these
constraints from an empty build folder. The tighter hold budget on the hop
inputs cost hold margin, not a miss: the sign-off command gave +9.1 ps at FF
at ``cons_in_data[28]``, where run 30 had +12.9 ps, and setup +4.7 ps at SS.
The top of the same run (run 34), built on run 33's tile with the trunk of
run 31, gave at the tile pins (``make clock-report``, each arrival midway
between early and late) a share of 274.3 to 299.0 ps and a spread of
24.7 ps at SS, and 19.5 ps of spread at FF, within 0.1 ps of run 31 and
within the restated budget of 320 ps and 30 ps.
