Floorplan, clocks and power
===========================

Imbabura-LRJ is built from two rows of six abutted copies of the hardened tile
``lrj_tile`` and the top level ``lrj_top`` around them. Row 0 (sectors 0 to 5,
orientation R0) is the south row and row 1 (sectors 6 to 11, orientation MX)
the north row, so both rows face the channel between them with their north
edge. The framer, the sequencer and the register block fill a column at the
west end, and the output stage fills a column at the east end. The streams
enter in the west, pass through the six tiles of a row one cycle per tile
through abutted pins, and leave in the east. Nothing is routed between the
tiles of a row.

All sizes below are planned figures. The first synthesis fixes the tile
outline and K, and the top outline follows from it by the same rules.

Tile
----

Tile outline
~~~~~~~~~~~~

The tile is sized from the cell area of its scan netlist, ``A_scan``.
Placement, timing repair and the clock tree add 8 to 24% to that area on
ASAP7, and utilization is measured on the placed and routed tile (standard
cells, taps, buffers and clock tree over the core, with fill and decap left
out). The core is therefore sized as

.. math::

   A_{core} = \frac{1.15 \, A_{scan}}{0.52}, \qquad
   W = \sqrt{1.8 \, A_{core}}, \qquad H = W / 1.8

with the width W measured west to east. The utilization of 52% is low because
the minimum search is wire-bound.

=================================  ===============  ===================
Quantity                           Plan             First synthesis
=================================  ===============  ===================
Outline (W x H)                    124 x 69 um      163.728 x 89.640 um
Core area                          8,556 um²        14,588 um²
Scan netlist area                  about 3,870 um²  6,596 um²
Utilization target                 52%              52%
Expected routed utilization        49 to 56%        49 to 56%
=================================  ===============  ===================

The first synthesis at K = 12 fixed the outline, and later netlists keep it
(``outline_width`` and ``outline_rows`` in the tile's setup). The tile is 330 rows high
plus one empty row at the south and north edges, which keeps the outer power
rails inside the die. Its height is 4 rows modulo 8 and its width a multiple
of 0.432 um, so that the pins of abutted and mirrored tiles stay on the top's
M4 and M5 tracks.

The expected range follows from the growth of 8 to 24% against the 15% that
the sizing allows. The final outline is rounded up to whole rows (0.270 um) and
sites (0.054 um).

Placement
~~~~~~~~~

The pass-through band runs along the south edge and holds the stream
registers, the jet insertion and the reset and sector registers. Its registers
sit near the east edge, so every west input crosses most of the tile before its
register (see Hold between tiles). The capture buffer sits above the band. The
distance array and the minimum tree fill the middle, and the distance units
sit in a column beside the working array. The scan chains are stitched by
location from the west edge to the east edge.

Tile pins
~~~~~~~~~

Every pass-through output leaves the east edge at exactly the offset and on
the layer of its input on the west edge, so abutted tiles connect pin to pin.
The pin shapes reach the tile boundary, so that the shapes of two neighbours
touch.

===========  ================================================================  =====  =====
Edge         Pins                                                              Count  Layer
===========  ================================================================  =====  =====
West         ``cons_in_valid``, ``cons_in_data[79:0]``, ``jet_in_valid``,       159    M4
             ``jet_in_data[63:0]``, ``rst_in_n``, ``sector_in[3:0]``,
             ``scan_in[7:0]``
East         ``cons_out_*``, ``jet_out_*``, ``rst_out_n``,                      159    M4
             ``sector_out[3:0]``, ``scan_out[7:0]``
North        ``clk``, ``scan_en`` at the middle of the edge                     2      M5
===========  ================================================================  =====  =====

The west and east pins fill the band from the south edge upwards. At two M4
tracks per pin (0.096 um) the 159 pins of an edge span about 15.3 um. The
south edge has no pins.

Top
---

Top outline
~~~~~~~~~~~

===============================================  ==========  ================
Quantity                                         Plan        Floorplan
===============================================  ==========  ================
West column (framer, sequencer, register block)  30 um       140.400 um
Six tiles                                        6 x 124 um  6 x 163.728 um
East column (output stage)                       15 um       25.056 um
Width                                            790 um      1,147.824 um
Two tile rows                                    2 x 69 um   2 x 89.640 um
Channel                                          8 um        7.56 um
Height                                           148 um      186.84 um
===============================================  ==========  ================

Both columns are sized from 1.15 times the cell area of the units fenced
into them, the east column at 45% utilization and the west column at 24%.
The framer's flop FIFOs make the west column wire-bound: at 45% it carried
about 2.7 times the tile's wire per area and did not route. The framer's two 64-word FIFOs hold about 10,700 flops, so the west
column is more than twice the planned width. The channel is 28 rows, the
nearest height that keeps the mirrored row's pins on the M4 tracks.

The width is 30 + 744 + 15 = 789 um, rounded to 790 um. The rows and the
channel take 146 um of the 148 um height. The channel may widen to its limit of
10 um within that height, and otherwise 1 um is left at the north and south
edges. The register block sits at the south end of the west column, beside the
AHB pins. The channel holds the clock trunk, the ``scan_en`` buffers and the
top's own grid.

Top pins
~~~~~~~~

=====  ==================================================================  =====
Edge   Pins                                                                Layer
=====  ==================================================================  =====
West   ``cons0_*`` and ``scan_in[7:0]`` in the south half, ``cons1_*``     M4
       and ``scan_in[15:8]`` in the north half, ``rst_n``, ``scan_en``
East   ``jet_valid``, ``jet_last``, ``jet_data[63:0]`` in the middle,      M4
       ``scan_out[7:0]`` in the south half, ``scan_out[15:8]`` in the
       north half
South  ``hclk``, ``hresetn``, the AHB-Lite ports, ``hscan_in`` and          M5
       ``hscan_out`` along the west column
South  ``clk`` at the middle of the tile array                             M7
=====  ==================================================================  =====

``clk`` sits under the root of the trunk at the middle of the tile array
(x = 558.6 um in the first floorplan), 2.3% of the width from the middle of
the die, because the west column is wider than the east one. It lies over a
tile of row 0, which uses every layer up to M6, so ``clk`` enters on M7.

Clocks
------

Core clock
~~~~~~~~~~

``clk`` enters on the south edge under the middle of the tile array and
climbs on M7 to the channel. There it drives a balanced trunk along the
channel: the root, a repeater and two levels of buffers, each last buffer
driving the ``clk`` pins of the two tiles of its column from half a tile width
away. The inner second-level buffers drive two tile columns and the outer ones
one tile column and a column's branch, so the pins are not matched by
construction: they spread over 24.7 ps at SS on run 31. Two balanced trunks
did not bring them to 15 ps (record Clock at the tile pins and hold at the
top), so the budget below takes the measured spread and the measured share
with a margin, and the tiles' hop constraints were re-closed on them.
Branches from the trunk feed the west and east
columns, whose flops get delay buffers that bring them to the middle of the
tiles' register window. The M7 via
stacks that join the top's M8 straps to the tiles' M6 pins are kept out of the
climb's lane over r0_c2.

The skew through the top counts the tiles' registers and the top's own. The
top's own registers must therefore arrive inside the window of the tiles'
registers, which means that the top's tree delays them by about the tile's
insertion.

==============================================  ======  ======
Quantity                                        Budget  Limit
==============================================  ======  ======
Insertion in the tile                           250 ps  275 ps
Insertion from ``clk`` to the tile clock pins   300 ps  320 ps
Insertion from ``clk`` to any register          550 ps  595 ps
Skew in the tile                                70 ps   80 ps
Arrival spread over the twelve tile clock pins  30 ps   30 ps
Skew over every ``clk`` register                100 ps  100 ps
==============================================  ======  ======

The requirements give the tile 350 ps of insertion and the whole design
595 ps. The split above gives the tile 275 ps of the 595 ps and the top the
other 320 ps, so the total holds with either level at its own limit. It
follows the measured figures: the tile's insertion was 238.8 ps at SS
(run 30, the project's clock check, each arrival midway between early and
late), and the top's share 298.9 ps with the twelve pins spread over 24.7 ps
(run 31). A plan of 245 ps for the top and 15 ps of spread, with the tile at
its full 350 ps, was not met by the top's trunk. The tile's hop constraints
take the pins as matched to 30 ps (``pin_match``), the project's clock check
bounds the tile's insertion, the top's share and the spread by the limits
above, and the limits hold at every corner; the slow corner binds the
insertion. The skew limit of 100 ps counts the top's own registers too, which
must therefore fall within the tiles' register window.

Fabric clock
~~~~~~~~~~~~

``hclk`` has its own small tree in the west column and clocks only the register
block and its side of the synchronizers.

Hold between tiles
~~~~~~~~~~~~~~~~~~

Every hop between abutted tiles is a register-to-register path of one cycle
across two clock branches, and the top cannot add a buffer between the tiles.
The hold requirement at the fast corner (0.77 V) is built up below for the
scan flop SDFHx1. The tile insertion at FF is taken as 150 ps (153.1 ps on
run 30, the project's clock check).

===================================================  ======
Term                                                 At FF
===================================================  ======
Hold time of the capturing flop                      9 ps
Hold uncertainty                                     8 ps
Mismatch of the two tile clock pins                  30 ps
Derate, 5% of about 150 ps on each branch            15 ps
Derate on the trunk between the two taps             2 ps
Required data arrival after the clock edge           64 ps
Clock-to-Q of the launching flop                     35 ps
Delay that the path between the flops must add       29 ps
===================================================  ======

A pass-through input's register sits near the east edge of the receiving
tile, so the wire from the west pin crosses most of the tile and needs at
least one repeater, which alone takes about 20 ps at FF; the tile's hold
repair adds the rest, as it does for any other register that samples a west
input directly. The tile's constraints give each hop input a minimum input
delay of 0 ps (30 ps earliest arrival less 30 ps of pin mismatch), so the
tile's own sign-off holds every hop input to this requirement.

A scan chain cannot meet it, because the last flop of one tile and the first
flop of the next sit a few microns apart. Each ``scan_out`` therefore leaves
through a DLLx1 lock-up latch, transparent while ``clk`` is low. The latch
moves the launch to the falling edge, which gives the next tile half a period of
hold margin (5 ns in shift) and costs the same half period of setup.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. Every input is
driven by a BUFx4_ASAP7_75t_R, every output drives 10 fF, and every minimum
delay is 0.

========  ==========================  =====  ========  ==================  ===========
Mode      Ports                       Clock  Period    Delay               Left inside
========  ==========================  =====  ========  ==================  ===========
func      ``cons0_*``, ``cons1_*``    clk    1.111 ns  500 ps in           578 ps
func      ``jet_*``                   clk    1.111 ns  445 ps out          633 ps
func      AHB-Lite ports              hclk   5 ns      2.25 ns in and out  2.717 ns
shift     every port                  both   10 ns     2.0 ns in and out   7.967 ns
========  ==========================  =====  ========  ==================  ===========

The time left inside is the period less the port delay and the 33 ps setup
uncertainty.

Power
-----

The tile and the top each have their own grid, and the tile's grid reaches the
top only through its M6 straps.

=====  ========  ===============================================================
Level  Layer     Use
=====  ========  ===============================================================
Tile   M1, M2    rails along the standard-cell rows
Tile   M5        vertical straps
Tile   M6        horizontal straps, which are the tile's supply pins
Top    M1 to M6  own grid in the west column, the east column and the channel
Top    M7        vias from the M8 straps down to the tiles' M6 pins
Top    M8        horizontal straps over the tiles' M6 pins, mirrored in row 1
Top    M9        vertical straps that carry the bump sources
=====  ========  ===============================================================

The top is fed at a bump pattern with each rail's bumps 50 um apart, which
sign-off takes as power sources on M9 rather than at every strap. Each source
must land on an M9 strap of its own rail. Over the 1,147.824 x 186.84 um
outline the pattern gives four rows of 22 VDD bumps and four rows of 22 VSS
bumps, the VSS columns offset by 25 um. ``flow/lrj_top/bumps.tcl`` writes
them from the top's grid into ``signoff/lrj_top.power.toml``, which the top's
sign-off configuration includes.

The static IR drop of the tile is measured from its own M6 pins and that of the
top from the bumps to those pins. The two drops add, so the limit of 3% per
rail is split between the levels.

=====  =====  ==============
Level  Limit  At TT (0.70 V)
=====  =====  ==============
Tile   1%     7 mV
Top    2%     14 mV
Sum    3%     21 mV
=====  =====  ==============

Routing layers
--------------

=====  ===============  ==================
Level  Signals          Supplies
=====  ===============  ==================
Tile   M2 to M6         up to M6
Top    M2 to M7         up to M9
=====  ===============  ==================

M8 and M9 carry only power. Over the tiles the top routes on M7 alone, which
the clock climb and the power vias share.

Scan
----

=========================  =====  ===========================================  ==========================
Chains                     Count  Ports                                        Length
=========================  =====  ===========================================  ==========================
Tile                       8      ``scan_in[7:0]`` west, ``scan_out[7:0]``     700 to 875 flops
                                  east                                         (K from 12 to 16)
Top, core clock            16     ``scan_in[15:0]``, ``scan_out[15:0]``        six tile chains and the
                                  (0 to 7 row 0, 8 to 15 row 1)                top's segments
Top, fabric clock          1      ``hscan_in``, ``hscan_out``                  every ``hclk`` flop
=========================  =====  ===========================================  ==========================

Each core chain of the top starts with a segment of west-column flops, runs
through the same-numbered chain of the six tiles of its row and ends with a
segment of east-column flops. A DLLx1 lock-up latch joins the west segment to
the first tile. The latch on the last tile's ``scan_out`` joins that tile to
the east segment. The fabric chain stays in the west column and never meets a
core chain.

The top's segments are ordered after global placement, flops behind one
clock gate together. A framer FIFO word's 80 flops lie one in each bit's
slice of the FIFO, so within a clock branch the order takes columns as wide
as the branch's mean flop spacing and is then shortened by exchanging hops.
The hops between the west column's flops total about 144,000 um (run 23),
against 332,000 um in columns 2 um wide.

Shift runs at 100 MHz on both clocks with ``scan_en`` high. Every clock gate is
an ``lrj_clock_gate`` whose test enable is ``scan_en``, so the gates pass the
clock during shift.
