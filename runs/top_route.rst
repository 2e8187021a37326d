Top clock trunk and routing
===========================

Trunk buffers at the tile columns
---------------------------------

The first trunk left 175 to 189 ps of slew at the tiles' ``clk`` pins, because
each second-level buffer drove four pins over two wires of half a tile width.
A probe of the placed top gave the arrivals along the trunk at SS::

    clock_root                   A arrival 55.3 slew 116.1
    clock_trunk_west_inner       Y arrival 235.4 slew 37.3
    u_tile_r0_c1/clk             arrival 296.4 slew 189.0

A buffer now sits in the channel between the two pins of each tile column, so
the second level drives one buffer input at each end of its wires. The
delay buffers that align the top's columns with the tiles' window now go in
only where they bring the arrival nearer the target (one had overshot the
east column by 24 ps).

The next clock-tree run then reported -543 ps of setup on
``u_output.east_rst_q``. Setup repair had removed four of the wire buffers
on the core reset's 1 mm run from the west column to the output stage, and the
last buffer drove 623 um of wire (2,447 ps of slew)::

    wire591/Y (BUFx24_ASAP7_75t_SL)   108.8 fF   90.0   1049.6
    u_output.east_rst_q$_DFF_P_/D              810.8   1860.3

The top's setup repairs now keep every buffer (``-skip_buffer_removal``).
Hold repair at the clock tree had stopped at -41.3 ps after ten passes on the
framer's input registers, whose reference for the port budget is an east
column register. With no pass limit it reaches the margin.

=================================  ==================  ==================
Figure, clock tree stage           First trunk         Column buffers
=================================  ==================  ==================
Tile ``clk`` pins, SS              292.6 to 296.4 ps   275.4 to 275.9 ps
Tile ``clk`` pins, FF              219.5 to 222.4 ps   190.5 to 191.0 ps
Insertion to any flop, SS          607.6 ps            594.2 ps
Skew over every clk flop, SS       87.3 ps             91.2 ps
Skew over every clk flop, FF       67.0 ps             83.5 ps
Setup WNS, SS                      +13.8 ps            +10.8 ps
Hold WNS, FF                       -41.3 ps            +10.0 ps
=================================  ==================  ==================

Arrivals are late arrivals with the 5% derates, with parasitics estimated
from placement and the placed tile's timing model. The top's share of the
insertion stays above the plan's 245 ps (275.6 ps with derates, about 262 ps
without). At FF the top's column flops arrive up to 50 ps after the tiles'
window, because their branches run on long channel wires whose delay scales
less between the corners than the tiles' buffers.

Global routing
--------------

A trial global route with a quarter of every layer held back overflowed in
the west column on M5, where the framer's FIFO data runs north and south,
and on one net over the tiles. The top now holds back 0.25 on M2 and M3,
0.2 on M4 and 0.1 on M5 to M7. After five congestion passes only one net
was left over capacity::

    M5              661936        258047           38.98%             0 /  1 / 157
    157 gcells, all of them net:clk, capacity 0

The clock climbs 93 um from its south pin, at the boundary of tiles r0_c2
and r0_c3, to the trunk's root in the channel. Only M7 is free over a tile,
but the router's guide for the net ran up on M5 inside the tile's
obstruction::

    555750 0 564300 570 M6
    563730 0 564300 90630 M5
    563730 90060 564300 90630 M4

Moving the pin and root 2.5 um east, allowing the clock on M2 to M7, and
routing the net as a signal all gave the same kind of guide (M3 or M5 over
the tile), and more congestion passes did not move it. The alternative router
(``-use_cugr``) ran the net straight up on M7 but left 6,189 overflows
elsewhere. The top's global route now runs ten congestion passes with
congestion allowed, fails if any net but ``clk`` overflows in either
congestion report, and then writes the guides, replaces the clock's guide by
a straight M7 run over the pin's column of gcells and a via stack at the
root, and reads them back.

The first full run of the stage stopped in the incremental route after the
repair, which does not take the first call's permission to leave congestion
(``GRT-0232 Routing congestion too high``); the incremental call now allows
it too. Its repair left one setup miss: the core reset's single-cycle run
from ``core_rst_q`` in the west column to ``u_output.east_rst_q`` in the east
column, about 1 mm, at -167 ps with global-route parasitics (+9.4 ps on
placement estimates). Hold was repaired to +10.0 ps.

The second full run of the stage (run 15) completed. Only ``clk`` overflowed
(159 on M5, 31 on M6, 9 on M4 and 1 on M7, all of them its climb), the
guide was replaced as planned and the router's check of the database found
the new guide::

    clock guide: 555750 0 556320 93480 M7, 555750 92910 556320 93480 M6, ...

The estimate of the clock net's parasitics then warns that GRT's own route
no longer reaches the root (``EST-0026 Missing route to pin clock_root/A``),
so the 93 um climb is left out of the stage's timing.

=================================  ==================
Figure, global route (run 15)      Value
=================================  ==================
Setup WNS, SS                      -64.2 ps, one endpoint (``u_output.east_rst_q``)
Setup WNS, FF                      +132.6 ps
Hold WNS, FF, after repair         -71.2 ps (``u_output.g_row[1].entry[25]``)
Cells of the top's own             42,916
=================================  ==================

Two misses remain for the next work on the top:

- The core reset's single-cycle run across the die. Repair cannot buffer it
  below about 1.2 ns with the layers that the router gives it. The interface
  description fixes the output stage's reset at two registers from
  ``rst_n``, so a pipeline stage would change a specified behaviour; the
  alternatives are a route on M6 and M7 for that net, or that interface
  change with its reason.
- Hold from the tiles' jet outputs into the output stage's FIFO at FF. The
  stage was timed with the routed tile's views, whose fast clock-to-output is
  shorter than the placed tile's, and the east column's flops arrive up to
  50 ps after the tiles' registers at FF. Hold repair stopped at 78 buffers
  with -71.2 ps left.

Detailed routing of the top was started from this database on eight threads
and stopped by hand during its first pass, so that the machine was free for
the tile's sign-off and CI::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 17482 violations.
        elapsed time = 00:10:43, memory = 13461.45 (MB).

At that rate the first pass alone takes about 55 minutes, twice the tile's
27 minutes, with far more markers. The misses above are to be closed first, and the
router's markers in the west column read, before the top is routed again.

Global route on provisional tile views (runs 17 and 18)
-------------------------------------------------------

While the tile was rebuilt from the committed files (run 16), the top's
stages from scan insertion to global routing were run on views written from
the rebuilt tile's clock-tree database: its abstract with every layer from
M1 to M6 obstructed over the whole block, as the routed tile's abstract is,
and Liberty views at SS and FF, each in a session of its own, timed with
placement estimates. The script that wrote them is a scratch copy of
``flow/views.tcl`` and is not in the repository. These runs judge the
top's changes only; the top's own results are built on the routed tile's
views.

Run 17 fixed the core reset register and the output stage's copy of it in
the channel's middle row and was otherwise the flow of commit 023137b. Its
global-route stage ended with the reset path at -92.6 ps at SS, and its hold
repair stopped at -25.8 ps after 45 minutes and four buffers. The stage's own
report does not expand the clock paths, so the database was routed again in
a session of its own with the stage's options and timed there::

    u_output.east_rst_q setup, SS                  -192.4 ps
    west column flops, mean late arrival at SS      688.6 ps
    east column flops, mean late arrival at SS      631.9 ps
    tile clk pins, late arrival at SS               328.1 ps
    core_rst_q clock-to-output to the east run      242 ps (five buffers and the shared inverter)
    each of the run's eight stages, about 122 um    109 to 111 ps, 180 ps of slew at the next input
    the run's nets                                  all on M2

The same session with ``-resistance_aware -critical_nets_percentage 10``
put the clock trunk's runs along the channel on M6, and the tile pins' clock
arrived at 283.7 ps; the reset path came to -46.3 ps, with only its first and
last stages moved to M6. A third session with the clock nets held to M6 and
M7 disabled the non-default rule of many framer clock nets to relieve
congestion and had not finished its congestion passes after about 20
minutes; it was stopped.

Commit 3e0000f then changed four things, each from a figure above:

- the east run of the core reset gets an inverter of its own beside the
  register, fixed there and not resized, so that it no longer starts at the
  end of the west column's reset tree;
- repair after the clock tree keeps repeaters within 60 um
  (``repair_design -max_wire_length``);
- global routing assigns layers by resistance for the most critical tenth
  of the nets;
- each column's branch leaves its outer second-level trunk buffer outward
  to the array's edge with one buffer less on the way, and the east column,
  which captures the tiles' jet outputs, is aligned with the tiles' window at
  FF instead of SS.

Run 18 is that commit on the same provisional views. The clock tree stage's
alignment report::

    ss: tile pins 275.4 ps, tile insertion 172.2 to 226.1 ps, target 474.5 ps
    ff: tile pins 168.7 ps, tile insertion 110.6 to 147.8 ps, target 297.9 ps
    west column: 0 delay buffers, mean max arrival 505.8 ps
    east column: 2 delay buffers, mean min arrival 303.4 ps

On placement estimates the reset path had +132.9 ps at the clock tree stage.
At global route setup repair took 78 endpoints from -54.1 ps (the framer's
clock-gate enables) to +7.0 ps, and hold repair took 209 endpoints from
-28.8 ps to +10.0 ps with 342 buffers. Only the clock's climb overflowed
(186 gcells). The stage's report:

=================================  ==================
Figure, global route (run 18)      Value
=================================  ==================
Setup WNS, SS                      +20.5 ps (``u_output.east_rst_q``)
Setup WNS, FF                      +256.4 ps
Hold WNS, FF, after repair         +10.0 ps
Cells of the top's own             42,370
=================================  ==================

The top's clock reports were made at the clock tree and global-route
stages. The global-route report was timed in a session of its own, where
the estimate lacks the router's routes, so it gave arrivals that no stage
saw; the reports are now made at the clock tree stage and on the routed
database's extracted parasitics. Run 18's clock tree stage, at SS with the
5% derates: tile clk pins 271.6 to 276.0 ps, the tiles' flops 443.8 to
502.1 ps by their model, the west column's flops 490.2 to 533.2 ps and the
east column's 506.8 to 531.7 ps, insertion to any flop 533.2 ps and skew
89.4 ps.

A detailed route of run 18's database on six threads, with a report of the
markers after each pass, was stopped at 20% of its first pass after about
35 minutes::

    Completing 20% with 26366 violations.

so where the markers lie is not known yet. Two things were read off the
databases instead, and are the first to judge before the top is routed
again:

- The west column holds 6,666 um2 of cells in its 12,107 um2 (55%), but
  in 10 um windows 20 to 60 um from the west edge the cells fill 84 to 94%
  of the area, and the east column's densest window 81%.
- The tile's abstract, written with whole-layer obstructions, covers the
  block's own edge pins on M4 and M5 with the obstruction of the same layer.
  That is so in the provisional abstract and in one written from run 16's
  routed database, in a session of its own, with the flow's options.

Detailed routing of the west column (crops of run 18)
-----------------------------------------------------

A second detailed route of run 18's database, on six threads with a report
after each pass, reached 40% of its first pass after about 70 minutes::

    Completing 10% with 26366 violations.   elapsed 00:15:56
    Completing 20% with 26366 violations.   elapsed 00:16:12
    Completing 30% with 28318 violations.
    Completing 40% with 48172 violations.

It was stopped, and two crops of the same database were routed in sessions
of their own (scratch scripts, not in the repository):

- Tiles c0 and c1 of both rows alone, with the top's grid: the 320 nets
  between abutted pins got no guides from the global router and no wires or
  markers from the detailed router, so abutment is not the cause.
- The west column with tile column 0 (x up to 228.5 um), every other cell,
  tile and port removed and the grid built again: pin access took 8 minutes,
  and the first pass reported 0 markers at 20% (10 minutes) and 19,167 at
  30% (30 minutes). It had not reached 40% after 55 minutes and was stopped.

The west column alone thus gives most of the markers. Its placement was
uneven: the density map of run 18 in 5.4 um windows showed the strip along
the west edge nearly empty (2 to 20%) and windows at x 21.6 to 27 and 43.2
to 54 um at 90 to 100%, packed with the framer's flops, its clock-gate
buffers (BUFx12) and repair buffers.

The top's columns are now sized at 45% utilization instead of 52%, global
placement aims at a density of 0.50 instead of 0.60, and every cell keeps a
site clear on each side in global placement and in every legalization. The
west column widens from 64.8 to 74.736 um and the east column from 21.6 to
25.056 um, so the outline becomes 1,082.160 x 186.84 um. On the provisional
views the placed west column then ranges from 36 to 60% in 5.4 um windows
away from its edges, and the placed design has +4.3 ps of setup at SS.

The top on the routed tile's views (run 20)
-------------------------------------------

Run 20 is the flow of commit 5fe41f4 from synthesis to global routing, on
the views written from run 19's final tile, six threads. The routed tile's
Liberty gives a clock insertion 45 ps lower than the provisional views
written from its clock-tree database, so the column targets moved down::

    ss: tile pins 268.4 ps, tile insertion 126.8 to 176.9 ps, target 420.3 ps
    ff: tile pins 165.0 ps, tile insertion 79.3 to 110.8 ps, target 260.1 ps
    west column: 0 delay buffers, mean max arrival 519.7 ps
    east column: 0 delay buffers, mean min arrival 281.9 ps

The west column is thus 99 ps behind the tiles' window at SS, and the east
column 22 ps behind it at FF. Since the alignment only adds delay, neither
column could be moved. Timing at global route is still positive:

==============================  ====================  ==================================
Figure, global route            Run 18 (provisional)  Run 20
==============================  ====================  ==================================
Setup WNS, SS                   +20.5 ps              +85.1 ps (``u_output.east_rst_q``)
Setup WNS, FF                   +256.4 ps             +351.5 ps
Hold WNS, FF, after repair      +10.0 ps              +10.1 ps (193 buffers)
Overflow, gcells (clock climb)  186                   192
Cells of the top's own          42,370                43,119
==============================  ====================  ==================================

Global routing took 17.5 minutes, and its only overflow is again the
clock's climb. Detailed routing started at 21:04 on seven threads.

Run 20's clock tree report at SS, with the 5% derates on placement
estimates::

    tile clk pins                   264.8    267.6    269.0
    tile flops, from the model      391.6             445.9
    west column flops (11141)       501.8    520.9    537.4
    east column flops (3822)        473.6    480.7    507.3
    top's flops outside the tiles' window: 0.0 early, 91.5 late
    insertion to any flop 537.4, skew over every clk flop 145.8

The skew is over the limit of 100 ps. The columns' branches cannot be made
earlier, since the west column's tree under the framer's clock gates is
deeper than a tile pin's branch, so the clock tree stage now delays every
tile pin alike: one delay buffer at a time in front of each tile column's
buffer, until the middle of the tiles' window at SS reaches the west
column's mean arrival. Run 21, that change on run 20's placed database::

    tile pins: 4 delay buffers each, west column mean max arrival 519.7 ps
    ss: tile pins 358.7 ps, target 510.6 ps
    ff: tile pins 216.1 ps, target 311.1 ps
    west column: 0 delay buffers, mean max arrival 517.5 ps
    east column: 2 delay buffers, mean min arrival 305.8 ps

    tile clk pins                   356.0    358.9    360.7
    tile flops, from the model      482.8             537.6
    west column flops (11141)       499.6    518.8    535.3
    east column flops (3822)        517.6    524.7    551.7
    top's flops outside the tiles' window: 0.0 early, 14.1 late
    insertion to any flop 551.7, skew over every clk flop 68.9

The top's share to the tile pins is now 359 ps at SS against the plan's
245 ps, within the limit of 595 ps for the whole insertion. Setup at the
clock tree stage is +20.4 ps at SS. At global route run 21 has +116.6 ps of
setup at SS and +344.4 ps at FF, and +10.1 ps of hold at FF after 489 hold
buffers (193 in run 20); only the clock's climb overflows (192 gcells).

Run 20's detailed route, on seven threads, reported 16,244 markers at 10%
of its first pass after 12 minutes, and had not reached 30% after 40
minutes. Pin access now took 13 seconds, against 13 minutes on run 18,
which the padding explains. Two more crops of run 20 were routed:

- Tile column 0 with only the top's cells on its west pins (321 cells):
  0 markers after four passes, so the abstract's obstructions over the edge
  pins do not stop the router.
- The channel between the tiles of column 1: 109 cells and 8 nets, which
  is not where the markers come from.

The west column is wire-bound well beyond the tile. Global routing of run
18's crop gave 652,000 um of wire, nearly all in the west column's
12,100 um2, about 53 um per um2, against 19.5 um per um2 in the tile
(286,000 um over 14,677 um2), which routes clean in seven passes. The
framer's two 64-word FIFOs of 80-bit words are built of flops with a
64-way read multiplexer for every bit, whose wires cross the whole column.
Widening the column to 45% lowered the cell density but not the wire count.
The next floorplan gives the west column the area that its wiring needs,
about twice the present width, and is still to be run.

West column at 24% (run 22)
---------------------------

Run 22 gives the west column its own utilization of 24% (140.4 um wide; the
east column stays at 45%), places at a density of 0.30, and is otherwise
run 21's flow, from the floorplan on, with fourteen threads for global and
detailed routing. Two fixes were needed on the way:

- Repair after placement stopped with RSZ-3006 on the core reset register's
  net, whose loads now spread over the wider column: it could not buffer in
  front of the fixed east inverter. The register's other loads now hang off
  a buffer fixed beside it, so that the register's own net stays short.
- The clock's guide replacement required the trunk's root in the clock
  pin's column of gcells, which the wider column moved it out of. The guide
  now spans the gcells from the pin's column to the root's.

In 5.4 um windows the placed west column ranges from 21 to 26% on average
and at most 39%. The tile pins take five delay buffers each (380.4 ps at
SS). Global routing reported a demand of 1,543,471 against 1,363,439 in run
20, spread over the wider column, and overflows only on the clock's climb.

=================================  ================  ================
Figure                             Run 20            Run 22
=================================  ================  ================
Setup WNS at global route, SS      +85.1 ps          +52.0 ps
Hold WNS at global route, FF       +10.1 ps          +10.0 ps (272 buffers)
Markers at 10% of the first pass   16,244 (12 min)   7,444 (5 min)
Threads of the detailed route      7                 14
=================================  ================  ================

The markers early in the first pass fell by more than half for about the
same processor time, but the route has not been run to its end, so whether
the top converges at this floorplan is still open. The route was stopped at
the end of the session.

First pass of run 22's detailed route, and the scan order (run 23)
------------------------------------------------------------------

Run 22's global-route database was routed in detail on six threads. The
first pass took 2 h 15 min (12 h 58 min of processor time, against 3 h 18 min
for the tile's first pass) and ended with 30,580 markers, against 12,723 on
the tile::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    261      0    775      0    438      0   1068      0
    EOL                  0    737      0    235      0    184      0    190      0     96      0     26
    Metal Spacing      203    347      0   3225      0    565      0   1276      0   1232      0    479
    Recheck             11   2357      0   1834      0    867      0    615      0    334      0     46
    Short                0    900     71    595     13    244    103    894    101   1351     89    989
    eolKeepOut           0   4395      0    782      0    966      0   1067      0    501      0    118
    Total wire length = 887445 um.

The progress lines showed the time spent between 20% and 30% and between
70% and 100% of the pass, over an hour each. The route was stopped in its
second pass. The processor time follows the wire: 887,000 um on 43,000 cells,
about 20 um a cell against 5.2 um in the tile.

Where that wire lies was read from run 22's databases:

- The framer's FIFO flops are placed in bit slices. Each bit's 64 flops lie
  within about 8 x 15 um, and each word's 80 flops, one in each slice, spread
  over about 105 x 79 um. The read multiplexers and write data are thus
  local, and the nets of a word (its gated clock) cross the column.
- The scan chains follow clock branches, so each word's 80 flops follow each
  other. Ordered in columns 2 um wide, alternating up and down, the hops
  between them averaged 31.5 um: 332,060 um of hops in the west column and
  63,099 um in the east column, as measured from each scan input to its
  driver, against 869,000 um of global-route guides in all.

The order within a clock branch now takes columns as wide as the mean
spacing of the branch's flops, and then exchanges hops (2-opt) in branches of
up to 1,000 flops. The order of the branches is unchanged, so a hop between
two gated branches stays as rare as before. On the same placement the hops
fell to 143,772 um in the west column and 28,986 um in the east column.

Run 23 is that change on run 22's floorplan, from global placement on:

=================================  ================  ================
Figure, global route               Run 22            Run 23
=================================  ================  ================
Wire length                        986,642 um        761,448 um
Demand, all layers                 1,543,471         1,154,734
Demand on M5                       328,467           48,306
Setup WNS, SS                      +52.0 ps          +60.1 ps
Hold WNS, FF, after repair         +10.0 ps (272)    +10.0 ps (220)
Overflow, gcells (clock climb)     196               224
Cells of the top's own             45,033            43,969
=================================  ================  ================

The detailed route of run 23 runs on fourteen threads.

Run 23's detailed route converged over its first three passes on fourteen
threads:

========  ==========  ===========================
Pass      Markers     Elapsed
========  ==========  ===========================
1         22,842      45 min (9 h 8 min processor)
2         2,948       72 min
3         1,606       56 min
4         751 at 50%  19 min, then stopped
========  ==========  ===========================

The first pass's wire was 661,863 um (887,445 um in run 22). In the fourth
pass the kernel's out-of-memory handler stopped the router (30 GB resident)
when the continuous-integration jobs were started beside it by mistake, so the
route has no end and no database; the stage is to be run again from run 23's
global-route database, alone on the machine.

Detailed route to its end, ECO and final database (run 24)
----------------------------------------------------------

Run 24 is run 23's global-route database routed in detail again from the
start, on fourteen threads with nothing else on the machine but a single-thread
probe of the sign-off command's DRC in its first hour. The router repeated
run 23's passes marker for marker and ended with none:

========  ==========  ==================================
Pass      Markers     Elapsed (processor)
========  ==========  ==================================
1         22,842      40 min (8 h 1 min)
2         2,948       61 min (11 h 43 min)
3         1,606       55 min (9 h 16 min)
4         30          31 min (4 h 29 min)
5         2           15 min (21 min)
6         2           under 1 s
7         0           13 min (2 h 47 min)
========  ==========  ==================================

The last two markers, one metal spacing on M3 and one on M4, stayed through
two passes and went in the seventh (the router's stubborn-tiles pass). The
route took 3 h 35 min (36 h 37 min of processor time) with a peak of 31.4 GB,
661,050 um of wire and 639,488 vias. The antenna check found no violation,
so the stage made no repair. The router's progress lines name no cause for
the passes' length; the wire per cell of the west column (run record above)
remains the reading.

The ECO stage timed the routed database with the router's extraction: setup
+33.9 ps at SS and +330.7 ps at FF, no slew or capacitance miss and no hold
miss, so it repaired nothing. The final stage added fill and wrote the
hand-off files; its report gives hold +1.4 ps at FF (a lock-up latch's input,
``scan_lockup_6/D``) and +22.1 ps at SS. The GDS was streamed and its copies
of the tile's standard cells shared with the top's (94 renamed copies).

The routed clock tree, from ``flow/lrj_top/clock_report.tcl`` on the route
database with its extraction (late arrivals with 5% derates):

============================  =============  =============
Figure                        SS             FF
============================  =============  =============
Tile clock pins               330.4 to 355.8 225.6 to 245.7
Tile clock pin spread         25.3 ps        20.0 ps
West column flops (11,141)    465.3 to 501.1 317.4 to 352.6
East column flops (3,822)     492.2 to 516.2 328.4 to 349.0
Insertion to any flop         532.6 ps       356.5 ps
Skew over every clk flop      75.4 ps        51.5 ps
============================  =============  =============

Insertion and skew through the top are within 595 ps and 100 ps. The tile
clock pins are matched to 25.3 ps at SS, against the plan's 15 ps, and the
top's share to them is 330 to 356 ps, against the plan's 245 ps.

A probe of the sign-off command's DRC (``--only drc`` with one core, on a GDS
streamed from run 23's global-route database) showed how the command treats
the top: it cuts the die into 2,185 windows of about 10 um and runs the deck
on a fifth of them, 437, each in 1 to 3 minutes. The probe was stopped after
ten windows. In the markers of the nine windows that had ended, read from
their result files, each M8 and M9 strap pair of the supply grid (1.6 um
straps with 0.8 um between VDD and VSS) breaks the long-edge spacing rules
M8.S.8 and M9.S.8, which ask for 1 um. The command counts those rules among
the ones that stock blocks break and does not judge them; the pair is to be
drawn 1 um apart when the top is next built from its power stage.

First whole sign-off run of the top (run 24)
--------------------------------------------

``signoff run signoff/lrj_top.toml -j 13 --record`` on run 24's final
database and GDS, started with every ``lrj_top`` row taken out of
``signoff/pending``, so that each check reports as it stands. A first start
of the run showed that the configuration listed neither the top's constant
outputs and unread inputs nor the register block's crossings; it was stopped,
the entries were added (structure and crossings then passed in runs of those
checks alone), and the run was started again. Its checks, as they reported:

==============  ======  ===========================================================
Check           Result  Reading
==============  ======  ===========================================================
lock            pass
size            pass    cells inside the tile are not counted
design          pass
structure       pass    16 lock-up latches, 19 constant outputs, 14 unread inputs listed
crossings       pass    four entries: handshake synchronizers, the fabric reset, two qualified transfers
placement       pass
bench           pass    16 items
coverage        pass
gatesim         pass    24 items
grid            pass
equiv           fail    16 of 1,956 macro inputs differ: the first tiles' ``scan_in``
rtl             fail    the same 16, and 169 registers and 3 outputs behind them
lvs             pass    metal and vias traced to the cells' pins; the tile's inside not checked
mutants         pass    survivors 22 and 91, as listed in the README
electrical      pass
parasitics      fail    1,590 of 40,314 loaded nets without parasitics at each corner
corners         pass
slack           pass    setup +33.9 ps at SS, hold +0.3 ps at FF (func)
macros          pass
exceptions      pass
clocks          pass
constrained     pass
sdc             pass
power           pass    each tile counts with the 8.877 mW of its own run
ir              pass    static, VDD and VSS each fed at 88 points
drc             pass    437 of 2,185 windows; 308,545 markers in 18 stock rules, not judged
routing         pass    non-default-rule nets held to the LEF's spacing
levels          pass    the tile's whole run says PASS
goals           pass
frozen, antenna n/a     nothing frozen; the kit has no antenna rules
faults, record  n/a     no fault listed; 15 figures written to ``runs/signoff.csv``
==============  ======  ===========================================================

The verdict was SIGNOFF FAIL: 26 checks passed, and equiv, rtl and
parasitics failed. The run took 85 minutes on 13 cores, most of it the DRC.
Its figures include 110.6 mW of power with the tiles, 661,050 um of wire
and 8,902.3 um2 of the top's own cell area.

The slack is the command's own: in ``func`` setup +33.9 ps at SS, +264.4 ps
at TT and +330.7 ps at FF, and hold +22.2, +8.1 and +0.3 ps. The worst hold
path runs from ``scan_in[15]``, whose input delay follows the clock tree, to
a FIFO flop's scan input in the west column.

Two of the misses had a cause in the configuration or the layout:

- equiv and rtl: the flow feeds the first tile of each row its scan inputs
  from the lock-up latches, where the RTL ties them low. The tiles do not
  read them while ``scan_en`` is low, so the configuration's ``[[inserted]]``
  entry now holds those pins low as well; with it, both checks passed in a
  run of the two alone (``--only equiv,rtl``). Every difference of the rtl
  check came through those pins.
- parasitics: the nets between abutted tiles join two pins that touch at
  the shared edge, so the router gave them no wire and the extraction no
  parasitics. The top's ECO stage now draws one wire on each such net that
  covers its two pins exactly (``flow/lrj_top/abutment.tcl``). Tried on run
  24's routed database, it drew 1,590 wires, each equal to the union of its
  pins in the written DEF, and the extraction then annotated all 40,314
  loaded nets. The final database has not been rebuilt with it at this
  point.

Abutment wires and the second whole sign-off run (run 25)
---------------------------------------------------------

Run 25 is run 24's routed database through the ECO stage with the abutment
wires: the stage drew 1,590 wires and again repaired nothing, and the final
stage, the GDS and the picture were made again. The flow's final report is
unchanged (setup +33.9 ps at SS, hold +1.4 ps at FF). The whole sign-off run
was started again with the ``lrj_top:parasitics`` row taken out of
``signoff/pending`` (``signoff run signoff/lrj_top.toml -j 12 --record``).

The project's own checks on run 25's final netlists, in sta sessions of one
level and corner each (the tile's netlist and parasitics from its whole
sign-off run; the top's from whichever of the flow's and the sign-off run's
extraction was newer when the session began, which the sessions do not
record):

==============  ======  ======================================================================
Check           Result  Figures
==============  ======  ======================================================================
cells           pass    702,564 placed cells at all levels, 2.155 times the estimate (reported, not bounded)
slvt            pass    4.42% of the tile's cells, 8.41% of the top's own, 4.64% at all levels
reset (top)     pass    four-state run of the final netlists
scan shift      pass    17 chains, 85,626 flops, on run 24's final netlist (run 25 changed no cell)
clocks          fail    through the top: skew 124.6 ps at SS against 100 ps, insertion 562.1 ps
flat timing     fail    hold -7.0 ps at FF and -1.6 ps at SS; setup +20.4 ps at SS
liberty match   fail    6,949 of 7,356 boundary figures off by more than 10 ps at SS, up to 174.5 ps
==============  ======  ======================================================================

The flow's clock report (run 24) gave 75.4 ps of skew over the top's own
registers and the tiles' from their model; the flat check counts every
register inside the tiles, and finds 124.6 ps between a framer flop
(``u_framer.data_q[0][8]``) and a jet-queue flop of ``u_tile_r1_c4``. The
flat hold miss runs from the west column's last consumer-stream register into
the first register of ``u_tile_r1_c0``, whose clock arrives 88 ps later; the
sign-off command, which times the tile by its Liberty view, found hold +0.3
ps. The flat sessions also report 2,618 drivers without parasitics, not yet
traced. The Liberty misses are large and systematic (the tile's
``scan_out`` arrivals 100 to 175 ps later flat than in the model), so the
views or the check's comparison need to be read before the top's tree or
hold margins are changed; that has not been done.

The second whole run gave SIGNOFF PASS: 29 checks passed, and frozen,
antenna, rebuilt, faults and record had nothing to judge (the last wrote its
15 figures to ``runs/signoff.csv``). Parasitics now annotates every loaded
net, and equiv and rtl pass with the tiles' scan inputs held. Its figures:
setup +33.9 ps at SS and hold +0.3 ps at FF in both modes, static IR drop
1.49% on VDD and 1.29% on VSS (against 2%, at the tile-pin clock buffers of
the middle of the array and the east column), clock skew 72.1 ps over the
top's own registers, 110.6 mW, 661,279 um of wire and no DRC marker outside
the stock rules in 437 windows. The run took 75 minutes on 12 cores. The own
check of the IR split, run afterwards on the two whole runs' reports, gives
0.26% and 0.30% for the tile and 1.49% and 1.29% for the top, 1.76% and
1.59% in all (check passes).

The tile's views without wires (run 26)
---------------------------------------

The views stage extracted the routed tile's parasitics in its own session
but read none of them into a timing corner, so ``write_timing_model`` wrote
every arc from pin loads alone: a session on run 19's final database listed
all 55,462 drivers as unannotated. With the final stage's SPEF read, the
clock-to-output of ``cons_out_valid`` at SS came to 335.5 ps against the
view's 260.4 ps, and the tile's clock tree path to 221.3 ps (longest) and
167.3 ps (shortest) against 176.9 and 126.8 ps. The top's clock tree, which
balances its own registers against the tile insertion read from those views,
therefore clocked them about 77 ps early against the tiles' registers: that
is the 124.6 ps of flat skew and the -7.0 ps of flat hold of run 25.

The views stage now reads the final stage's SPEF and stops on any driver
that has a load but no parasitics (the tile's 168 clock-tree dummy loads
drive nothing); the flat sessions count such drivers, and the flat timing
check fails on any. With views rewritten so, the model sessions on run 25's
top gave setup +33.9 ps and hold +18.5 ps at SS and hold +0.3 ps at FF, and
the Liberty check's largest difference fell from 174.5 to 41.9 ps at SS
(3,210 figures over 10 ps) and from 100.7 to 28.5 ps at FF (2,338).

The top's M8 and M9 strap pairs are now drawn 1.2 um apart (0.8 um before),
above the 1 um that the deck asks next to a long edge; a probe of the power
stage showed the gaps at 1.2 um and the grid connected, and the bump sources
of the sign-off configuration were written again from that grid.

Run 26 rebuilt the top on those views and that grid. Its clock tree stage
put three delay buffers on each tile pin (five before), for 341.9 ps at the
tile pins at SS against the 536.2 ps that the west column's mean arrival
asks, and ended with +7.6 ps of setup at SS. The machine was shut down during
its global route, and the build folder with it.

Pin slack properties and the Liberty check
------------------------------------------

The Liberty check compares required times at the tile inputs, which the
flat session read as each input leaf's arrival plus its slack property. In
a flat session on run 25, those properties were 45 to 56 ps more optimistic
than the slack of the worst path through the same pin
(``u_tile_r0_c3/input87/A``: 792.8 ps by property, 747.6 ps by path search);
on the tile alone and in the model session the two agreed.

A probe of the flat top on run 28's clock-tree database (its placement
estimates, the routed tile's netlist and parasitics at SS) compared both on
60 input leaves of ``u_tile_r0_c3``, setup and hold at both edges: 5 of
the 240 figures, on 2 leaves, differed by more than 1 ps, by 10.6 to 56.4
ps, the properties being optimistic each time (``input81/A``, rise, hold required 390.1 ps by property, 440.9 ps
by path). With clock reconvergence pessimism removal off, the properties and
the path search agreed on all 40 figures compared (10 leaves), within 0.1 fs, and the
difference at ``input81/A`` was the removal's credit: 11.1 ps on the worst
path, 61.8 ps in the property. Path search took about 0.7 s a query, some
90 minutes a session for every input leaf of twelve tiles at both edges and
both delays.

``scripts/timing_reports.tcl`` therefore reads the boundary figures with the
removal off, in the model and flat sessions alike: a path into or out of a
tile leaves the common clock path ahead of the tile's clock pin in both, so
the credit is the same on both sides of the comparison. Its worst slacks
keep the removal on, as the sign-off command does, and are now the worse of
the timer's endpoint slack and the worst path's slack; both are written to
the summary.

Rebuild on a new machine (run 28)
---------------------------------

Run 28 built the top from the committed files on run 27's tile and views
(``make top``), alone on the machine apart from the tile's sign-off run
during its first 20 minutes. It repeated run 26 up to the clock tree to the
figure (``cts_alignment.rpt``: three delay buffers on each tile pin, 341.8
ps at the tile pins at SS against the west column's 535.9 ps; setup +7.6 ps
at SS). The stages took 2 h 34 min in all::

    synthesis to placement   6 minutes
    clock tree               9 minutes
    global route             12 minutes  overflow 224, again the clock's climb alone; setup +65.6 ps SS
    detailed route           2 h 0 min   14 threads, 19 h 52 min of processor time, 31.4 GB peak
    ECO, final, GDS          5 minutes   no timing miss to repair; 1,590 abutment wires

The detailed route's markers after each of its eight passes were 22,725,
3,005, 1,755, 57, 3, 2, 2 and 0, for 660,782 um of wire (run 24: seven
passes, 661,050 um, 3 h 35 min). The final database has +29.9 ps of setup
at SS and +263.0 ps at FF, and hold +23.0 ps at SS and +1.4 ps at FF, by
the flow's extraction with the tiles timed by their views.

The routed clock (``flow/lrj_top/clock_report.tcl``, late arrivals with the
5% derates, the tiles' registers from the model):

========================  ===================  ===================
Figure                    SS                   FF
========================  ===================  ===================
tile clock pins           291.5 to 316.9 ps    200.3 to 220.5 ps
tile registers            458.1 to 538.4 ps    308.3 to 367.0 ps
west column registers     465.1 to 501.3 ps    317.2 to 352.8 ps
east column registers     513.3 to 538.2 ps    342.2 to 363.2 ps
insertion, skew           538.4 ps, 80.3 ps    367.0 ps, 58.7 ps
========================  ===================  ===================

The top's share of the insertion to the tile pins fell from 330 to 356 ps
(run 24) to 291.5 to 316.9 ps, still above the plan's 245 ps, and the tile
pins are matched to 25.4 ps against the plan's 15 ps.

The project's own checks on run 28's final netlists, in sta sessions of one
level and corner each, with the tile's netlist and parasitics from its whole
sign-off run (run 27) and the top's from the flow's final stage. The sessions
were started by hand with the commands of ``mk/checks.mk``, not through
make:

==============  ======  ======================================================================
Check           Result  Figures
==============  ======  ======================================================================
cells           pass    702,523 placed cells at all levels, 2.155 times the estimate (reported, not bounded)
slvt            pass    4.46% of the tile's cells, 8.40% of the top's own, 4.68% at all levels
clocks          pass    through the top, over all 85,551 clk registers: 520.6 ps and 83.4 ps at SS, 354.1 ps and 55.6 ps at FF; the tile alone 239.3 ps and 46.9 ps at SS
flat timing     pass    setup +17.0 ps at SS, hold +1.4 ps at FF (+30.5 ps at SS); no loaded driver without parasitics
liberty match   fail    3,250 of 7,356 boundary figures off by more than 10 ps at SS, up to 41.4 ps; 2,398 at FF, up to 25.9 ps
reset (top)     pass    four-state run of the final netlists
scan shift      pass    17 chains, 85,626 flops, on run 28's final netlists
ir split        pass    tile 0.26% (VDD) and 0.27% (VSS), top 1.52% and 1.29%, in all 1.78% and 1.56%
==============  ======  ======================================================================

The views' parasitics closed the flat skew and hold misses of run 25. The
flat worst setup path runs inside ``u_tile_r0_c0`` (+9.1 ps in the tile's
own sign-off, which clocks its inputs and outputs from the port budgets),
and the flat worst hold path ends at a scan lock-up latch of the top, as the
flow's report does. The flat sessions' 2,618 unannotated drivers (168 in each tile, 602 in the
top) are the clock trees' dummy loads and the top's unread inputs, none with
a load.

The Liberty check's misses are systematic, by port and kind (SS):

===========================  ===================  ==============================
Tile ports                   Figure               Model minus flat
===========================  ===================  ==============================
``sector_in``                setup required       +36.3 to +41.4 ps
``cons_in_data``             setup required       +8.3 to +38.5 ps
``jet_in_data``              setup required       +11.9 to +17.2 ps
every input                  hold required        -24.2 to +4.1 ps
every output                 early arrival        +5.5 to +11.3 ps
every output                 late arrival         -4.2 to -0.5 ps
===========================  ===================  ==============================

The model is thus optimistic at every input, by more on ports with long
paths inside the tile, and its early output arrivals are late, while its late
output arrivals agree. That pattern follows the on-chip-variation derates
(5%) more than the wires: the early derate of the capture clock and the data
appears not to be taken into the model's arcs. This was reasoned from the
figures; the probe below found that the derates alone do not explain it.

A probe on the tile alone (its netlist and parasitics from run 27's whole
sign-off run, SS, the tile's constraints, reconvergence removal off) read the
setup required time at two input leaves with the constraints' 5% derates and
with the derates set to 1, against the views' setup arcs (required time =
1,111 ps less the arc less the 33 ps of setup uncertainty, from the clock
pin's arrival):

=====================  ===========  ===========  ==========
Input leaf, fall       derated      no derate    SS view
=====================  ===========  ===========  ==========
``sector_in[0]``       548.8 ps     594.7 ps     573.2 ps
``jet_in_data[0]``     1,147.6 ps   1,165.0 ps   1,143.5 ps
=====================  ===========  ===========  ==========

The view is 24.4 ps optimistic at ``sector_in[0]`` and 4.1 ps pessimistic at
``jet_in_data[0]`` against the tile alone, while against the flat top both
ports' views are optimistic (by 36 to 41 ps and 12 to 17 ps). The derates
alone therefore do not explain the misses, and the clock's arrival and slew
at each tile's clock pin in the flat top, which the views take as ideal,
have not been compared yet.

The top's whole sign-off run on run 28 (``signoff run signoff/lrj_top.toml
-j 8 --record``, 46 minutes beside the own checks) gave SIGNOFF PASS with 29
checks passed, and frozen, antenna, rebuilt, faults and record with nothing
to judge: setup +29.9 ps at SS and hold +1.4 ps at FF, static IR drop 1.52%
on VDD, clock skew 72.5 ps over the top's own registers, 110.6 mW, 661,012
um of wire, and no DRC marker outside the stock rules in 437 windows
(307,893 markers in 16 stock rules, against 18 rules on run 25; none of them
M8.S.8 or M9.S.8). Its figures replace run 25's in ``runs/signoff.csv``.

A second probe traced the setup path into ``u_tile_r0_c1/sector_in[0]`` in
the flat top and in the model session (SS, reconvergence removal off). The
clock reaches the tile's clock pin within 1.5 ps alike in both. Flat, the
capture register's clock arrives 200.5 ps after the tile pin (early derate)
and the data takes 728.4 ps from the input leaf (late derate) with a 16.6 ps
setup time, which is a setup arc of 546.1 ps; the view's arc is 504.9 ps.
With the tile alone, the same input's arc came to 483.3 ps without derates
and 529.2 ps with them, and the view's 504.9 ps fits the late derate taken
on the capture clock as well as on the data (506.6 ps), where flat timing
takes the early one on the capture clock. That accounts for about 21 ps (a
tenth of the tile's clock latency); the remaining 17 ps lies between the
tile alone and the flat top (the input's slew and the clock pin's slew,
which the view session sets from the constraints). This is one path, read
and reasoned by hand; the views have not been changed.

``make signoff`` on the built layouts
-------------------------------------

``make signoff THREADS=12`` was then run on runs 27 and 28 as built. It wrote
the tile's views again (their inputs' stamp had changed; the files came out
byte-identical), streamed the top's GDS again, ran both whole sign-off runs
and every own check, in 1 h 31 min. The flat and tile timing sessions that
make found up to date were those run by hand above, on the same files. Its
summary (``build/signoff/summary.txt``)::

    layout lrj_tile              BUILD PASS
    layout lrj_top               BUILD PASS
    signoff lrj_tile.full        SIGNOFF NO VERDICT
    signoff lrj_top.full         SIGNOFF NO VERDICT
    check cells                  CHECK PASS
    check utilization            CHECK PASS
    check slvt                   CHECK PASS
    check clocks                 CHECK PASS
    check passthrough            CHECK PASS
    check flat-timing            CHECK PASS
    check liberty-match          CHECK FAIL
    check ir-split               CHECK PASS
    check reset-tile             CHECK PASS
    check reset-top              CHECK PASS
    check scan-shift-tile        CHECK PASS
    check scan-shift-top         CHECK PASS

Both sign-off runs ended with SIGNOFF PASS (the tile with 28 checks passed,
the top with 30, record among them, against the figures recorded above),
but the summary's reading of their last line wanted the line to be only
``SIGNOFF`` and a word, while the command writes the level and its counts
after them, so it wrote NO VERDICT and the target failed. The reading now
takes the line's first two words; tried on both logs it gives SIGNOFF PASS,
and NO VERDICT on an empty log and on a line of another form. The target has
not been run again with it.
