Integration notes
=================

Imbabura-LRJ is handed over as one hardened block, ``lrj_top``. It contains
twelve instances of one hardened tile, ``lrj_tile``, in two abutted rows of
six, a west column with the framer, the sequencer and the register block, and
an east column with the output stage. All twelve instances use the same GDS,
LEF and Liberty views, and no tile is changed for its place in the array. The
block runs on the core clock ``clk`` (900 MHz) and the fabric clock ``hclk``
(200 MHz, asynchronous) in ASAP7. Its outline is 1,147.824 x 186.84 um and
the tile's 163.728 x 89.640 um.

Each figure below names its run. The tile handed off is run 36 and the top
handed off is run 38, built on it (record Short core resets). Figures of
earlier runs are named where they stand and were not measured again on runs
36 and 38: runs 30 and 33 are earlier tiles, and runs 31, 32 and 34 earlier
tops on the same floorplan and clock trunk.
The ports, the registers and what each reset does are specified in
Imbabura-LRJ interface and are not repeated here.

Hand-off
--------

``make handoff`` puts the hand-off views of both levels into
``build/handoff/``. It copies the files that the sign-off runs judged and
rebuilds nothing, so ``make signoff`` must have run first. Before it copies
anything, it checks the following:

- Both sign-off verdicts are PASS.
- Each final database and GDS, the tile's LEF and Liberty views, the tile's
  sign-off report and each SDC file has the sha256 that the sign-off reports
  recorded.
- Each final netlist is byte for byte the one that sign-off exported from the
  judged database.

A single mismatch stops the target, and nothing is handed off. The folder is
built as ``build/handoff.partial`` and checked by
``scripts/handoff_check.py``, which compares the tile cell inside the top's
GDS with the tile's GDS cell by cell and counts its twelve placements and the
twelve instances in the top's netlist. Only when that check passes is
``MANIFEST`` written and the folder renamed. ``sha256sum -c MANIFEST`` in the
folder checks every file.

==================================  =========================================================
File                                Contents
==================================  =========================================================
``lrj_tile/lrj_tile.gds``           tile layout
``lrj_tile/lrj_tile.lef``           tile abstract
``lrj_tile/lrj_tile_ss.lib``,       tile timing models at SS, TT and FF
``_tt.lib``, ``_ff.lib``
``lrj_tile/lrj_tile.v``             tile final netlist
``lrj_tile/lrj_tile_ss.spef``,      tile parasitics
``_tt.spef``, ``_ff.spef``
``lrj_tile/lrj_tile.func.sdc``,     tile constraints by mode
``lrj_tile.shift.sdc``
``lrj_top/lrj_top.gds``             top layout, with the tile cell placed twelve times
``lrj_top/lrj_top.v``               top final netlist, tiles as instances of ``lrj_tile``
``lrj_top/lrj_tile.v``              tile final netlist, for flat analysis
``lrj_top/lrj_top_ss.spef``,        top parasitics, tile interiors excluded
``_tt.spef``, ``_ff.spef``
``lrj_top/lrj_top.func.sdc``,       top constraints by mode
``lrj_top.shift.sdc``
``handoff_check.log``               output of the hand-off check
``MANIFEST``                        header and one sha256 line per file
==================================  =========================================================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, and FF at 0.77 V and 0 C. ASAP7 has one set of extraction
rules, so the three SPEF files of a level are one extraction under three
names. The hand-off holds no abstract or timing model of ``lrj_top``. The
chip's floorplan takes the top's outline and pins from its GDS, and the
chip's timing reads the top's netlist either with the tile views or flat
(section Tile timing models).

The target refuses on the build folder whenever a view or SDC file has
changed after the sign-off run that judged it. It refused so after run 31,
when the tile views and the top's SDC were changed (record Liberty views
against flat timing), and the hand-off of runs 30 and 31 (21 files, 981 MB)
was made from copies of the judged files (record Hand-off folder).

Every SDC file sources ``/opt/signoff/sdc.tcl``, a Tcl file of the sign-off
command, and gives every port delay as ``{*}[at_mean_arrival CLOCK]``. Once
the clock tree exists, ``at_mean_arrival`` returns ``-clock CLOCK
-reference_pin PIN`` for the register whose clock arrives nearest the mean of
all registers, so each port budget counts from the mean clock arrival. The
file is written for OpenROAD and OpenSTA, and the hand-off does not carry it.
The chip team must have it or replace each call, either by ``-clock CLOCK
-reference_pin`` with a register clock pin of its own choice, or by ``-clock
CLOCK`` with the mean arrival of section Clocks added to each delay. The
flow's final stage also writes the top's functional constraints with the
reference pins resolved (``build/lrj_top/final/final.sdc``, by ``write_sdc``).
That file is not part of the hand-off, holds no shift mode and was not read by
sign-off.

Physical integration
--------------------

The pin edges and layers of both levels are given in Floorplan, clocks and
power, section Top pins and section Tile pins. ``clk`` is an M7 pin on the
south edge under the middle of the tile array (x = 631.568 um in run 38). The
top routes signals on M2 to M7, with M7 alone over the tiles, and M8 and M9
carry power across the whole outline, so the chip must route no signal across
the block on M1 to M9.

The tiles of a row are placed side by side at a pitch of exactly the tile
width, in the orientation of their row (R0 for row 0 in the south, MX for row
1 in the north). Every pass-through output on the east edge meets its input on
the west edge of the next tile at the same offset and on the same layer. The
top's database draws one wire over each of the 1,590 abutted pin pairs,
exactly covering the two pin shapes, so that extraction sees the net. The top
connects the tiles as below.

=================================  ===========================================================
Tile pins                          At the top
=================================  ===========================================================
``clk`` (north, M5)                column buffer ``clock_tile_C`` of the trunk, between the
                                   column's two tiles
``scan_en`` (north, M5)            ``scan_en`` through buffers in the channel
``cons_in_*``, ``rst_in_n``        framer row FIFO and core reset pipeline (c0), the
(west, M4)                         previous tile (c1 to c5)
``jet_in_*`` (west, M4)            tied low (c0), the previous tile (c1 to c5)
``sector_in`` (west, M4)           tied to 0 in row 0 and 6 in row 1 (c0), the previous tile
``scan_in`` (west, M4)             west-column chain segment through a lock-up latch (c0),
                                   the previous tile
``cons_out_*``, ``sector_out``     open (c5)
(east, M4)
``jet_out_*`` (east, M4)           output stage (c5)
``rst_out_n`` (east, M4)           reset of the row's side of the output stage (c5)
``scan_out`` (east, M4)            east-column chain segment (c5)
=================================  ===========================================================

Every pass-through output comes from one register (151 outputs, run 36), and
every ``scan_out`` leaves through a DLLx1 lock-up latch inside the tile.

Clocks
------

Core clock
~~~~~~~~~~

``clk`` climbs on M7 from its pin to the channel between the rows. There a
root buffer drives a trunk of SLVT buffers to both sides (a repeater at 3p/4
and a first level at 3p/2 from the middle, where p is the tile width), and
each first level drives two second-level buffers at p and 2p. Each tile column
has one buffer between its two tiles, which drives both ``clk`` pins. The
inner second-level buffer drives two tile columns and the outer one drives
one tile column and the branch to its side's column of the top. The column
trees are deeper than a tile's, so every tile pin is delayed alike by delay
buffers in front of each tile column's buffer until the tiles' register
window meets the west column, and the columns are then aligned to that
window, the west column at SS and the east column at FF. The lock-up latches
of the top hang on leaves that the tree builder chooses. This is the trunk of
``flow/lrj_top/clock.tcl`` and ``flow/lrj_top/cts.tcl`` as committed, and
that of the tops of runs 31, 34, 37 and 38. A trunk balanced by construction was tried in run 32 and not kept
(record Clock at the tile pins and hold at the top).

The constraints drive ``clk`` and ``hclk`` from a BUFx4_ASAP7_75t_R, as every
input. The port budgets count from the mean clock arrival over all registers,
which the sign-off command measured on run 38 as follows.

======  ========  ========  ========
Clock   SS        TT        FF
======  ========  ========  ========
clk     460.0 ps  363.4 ps  311.8 ps
hclk    117.3 ps  87.4 ps   71.2 ps
======  ========  ========  ========

The project's clock check gives the insertion and skew over every ``clk``
register. It takes each arrival midway between its early and late figures,
so without the 5% derate. The tile's limit is its share of 275 ps of the
595 ps, which is tighter than the 350 ps that the requirements give the
tile alone (section Clock at the tile pins).

On run 37, the same top before its ECO stage, the skew at SS was 109.7 ps,
over the limit, because the tree builder had hung one flop of the west
column, ``cons_data_chain[1118]``, directly on a branch buffer, and it
arrived 32 ps before any other register. The ECO stage of run 38 swaps that
buffer for its RVT twin of the same footprint (``flow/lrj_top/eco_clock.tcl``),
which delays its 174 registers by about 19 ps at SS and changes no wire.

================================  ======  ========  ========  =====
Figure                            Limit   SS        FF        Run
================================  ======  ========  ========  =====
Insertion in the tile             275 ps  229.9 ps  142.7 ps  36
Skew in the tile                  80 ps   39.0 ps   26.6 ps   36
Insertion through the top         595 ps  511.4 ps  343.6 ps  38
Skew over every ``clk`` register  100 ps  90.6 ps   59.6 ps   38
================================  ======  ========  ========  =====

Clock at the tile pins
~~~~~~~~~~~~~~~~~~~~~~

The tile's constraints and views rest on three assumptions about its clock
pin. Its neighbour's clock pin arrives within 30 ps of its own (``pin_match``
in the tile's constraints), the clock slew at the pin is 20 ps at SS, 15 ps at
TT and 13 ps at FF (``flow/views.tcl``), and its own insertion is that of its
views (min and max clock tree path). The top's share of the insertion is
budgeted at 320 ps, the whole limit of 595 ps less the tile's share of
275 ps (Floorplan, clocks and power, section Core clock). The
figures below take each arrival midway between early and late.

=============================================  ===========  ==============  ==============  ==============  ===
Figure                                         Budget (ps)  SS (ps)         TT (ps)         FF (ps)         Run
=============================================  ===========  ==============  ==============  ==============  ===
Arrival at the twelve tile clock pins          320          274.1 to 298.8  218.2 to 239.9  188.5 to 208.0  38
Spread over the twelve pins                    30           24.7            21.7            19.5            38
Most a pin arrives after its west neighbour    30           11.1            9.2             7.9             38
Most a pin arrives before its west neighbour   30           20.4            17.7            15.7            38
Clock slew at the pins                         see above    20.2 to 20.9    15.3 to 15.9    13.0 to 13.7    38
Insertion inside the tile, from the views                   170.6 to 218.5  130.0 to 166.4  107.8 to 139.4  36
=============================================  ===========  ==============  ==============  ==============  ===

The figures of run 38 come from ``make clock-report``
(``scripts/tile_pin_report.tcl`` and ``scripts/clock_report.py``), which
times the top with the tile views of each corner, as the Liberty check's
session does; the clocks check reads the same session at SS and FF. The
slew is the rising slew, early and late. Runs 31 and 34, on the same trunk,
gave the same arrivals within 0.3 ps.

The top's own registers must fall inside the window of the tiles' registers,
because the skew limit counts all of them. In run 38, measured against the
mean of the tiles' registers (``make clock-report``):

================================================  ========================  ========================
Registers                                         SS                        FF
================================================  ========================  ========================
Tiles (70,572)                                    447.7 to 511.4 ps,        297.6 to 343.6 ps,
                                                  mean 478.2 ps             mean 322.0 ps
West column (11,213)                              420.8 to 504.4 ps,        284.1 to 339.8 ps,
                                                  mean 27.6 ps earlier      mean 15.4 ps earlier
East column (3,768)                               480.0 to 505.9 ps,        321.3 to 341.3 ps,
                                                  mean 9.6 ps later         mean 5.3 ps later
================================================  ========================  ========================

Fabric clock
~~~~~~~~~~~~

``hclk`` enters on the south edge of the west column and has its own tree
there, which clocks only the register block and its side of the
synchronizers. Its skew was 19.0 ps at SS in run 31.

Hops between tiles
------------------

Every pass-through signal runs from a register in one tile to a register in
the next, in one cycle, across two branches of the trunk, and the top can add
no cell between abutted tiles. The tile was closed alone against the hop
budgets below, which ``constraints/lrj_tile.func.sdc`` sets from the mean
clock arrival. Each side of a hop meets its half on its own, so any two
copies of the tile meet the hop as long as their clock pins are matched as
assumed.

==================================================  ==========================  ======================================
Budget                                              Value                       In the tile's constraints
==================================================  ==========================  ======================================
Latest arrival at an output pin, SS                 200 ps (``hop_latest``)     output delay max 1111 - 200 = 911 ps
Earliest arrival at an output pin, FF               30 ps (``hop_earliest``)    output delay min -30 ps
Clock pin matching between neighbours               30 ps (``pin_match``)       input delay max 230 ps, min 0 ps
==================================================  ==========================  ======================================

In the tile's own sign-off (run 36) the outputs met the latest arrival with
+13.1 ps of setup slack at SS (``cons_out_data[41]``) and the earliest with
+20.9 ps of hold slack at FF (``jet_out_data[63]``). The inputs met the
earliest arrival with +20.0 ps of hold slack at FF (``cons_in_data[19]``).

Hold across a hop depends on matched arrival. The launching register's clock
follows one tile's pin and the capturing register's clock the other's, and the
path between them is the launching tile's output stage, a few microns at the
shared edge and the receiving tile's input path. A capturing pin that arrives
after the launching pin takes the difference off the hold margin one for one,
and the top cannot pad the path. The receiving tile's input path therefore
crosses most of the tile before its register, which gives the margin
(Floorplan, clocks and power, section Hold between tiles). A capturing pin
that arrives first takes the difference off the setup margin in the same way.

When the tile pins are matched worse than 30 ps, the tile's budgets no longer
cover the hop, and flat timing is the check. In run 31 the worst hop met with
+156.7 ps of setup slack at SS (``sector_out[0]``, ``u_tile_r1_c4`` to
``u_tile_r1_c5``) and +34.3 ps of hold slack at FF (``cons_out_data[6]``,
``u_tile_r1_c3`` to ``u_tile_r1_c4``). Both were read from flat timing
sessions with clock reconvergence pessimism removal off, and the FF figure
leaves out the wire between the two tiles' port buffers, so both are a little
pessimistic.

Tile timing models
------------------

Each Liberty view is written from the routed tile and its final parasitics,
in a session that loads only its own corner. The clock pin takes the slew of
section Clock at the tile pins, and no driving cell. Each setup and hold
figure of a data input is timed with the constraints' derates and is a table
over the data pin's transition (5 to 160 ps). Each clock-to-output arc keeps
the late delay that ``write_timing_model`` gives it, so the top's late derate
of 1.05 on the model gives flat timing's late arrival. The tile's early delays
are shorter, because the kit's early pin capacitances are about three quarters
of the late ones, and one table cannot hold both. The top's constraints
therefore give the tile instances an early cell derate of 0.91 in place of
0.95. The Liberty step reports the smallest ratio of early to late delay over
every output, and 0.95 times that ratio bounds the derate (run 36's tile):

======  =====================================  ============================
Corner  Smallest early to late ratio           Largest early derate allowed
======  =====================================  ============================
SS      0.9578 (``cons_out_data[18]``, rise)   0.9099
TT      0.9602 (``cons_out_data[18]``, rise)   0.9122
FF      0.9616 (``cons_out_data[18]``, rise)   0.9136
======  =====================================  ============================

At SS the bound is 0.0001 under the derate of 0.91, so the model's early
arrival at ``cons_out_data[18]`` can be later than flat timing's by less
than 0.05 ps (its delay is 328 to 467 ps). Run 33's tile allowed 0.9123 at
SS.

Each view's ``comment`` line names how its clock-to-output tables were made,
and a view for use with the derate of 0.91 must say "at the late delay".

The specification requires the views' boundary timing within 10 ps of flat
timing. The project's Liberty check compares the two at the points that both
sessions time alike: at the top's own loads for the tiles' outputs, at the
top's own drivers for the tiles' inputs, and by slack for the hops between
abutted tiles. It reads both sessions with clock reconvergence pessimism
removal off.

Run 38, the top handed off, gave the figures below, each as model minus
flat (the project's Liberty check in ``make signoff``; run 37 gave the same
figures). The model is pessimistic where a late arrival or a hold required
time is positive, and where an early arrival, a setup required time or a
slack is negative.

==================================  ===================  ===================  ===================
Figure                              SS                   TT                   FF
==================================  ===================  ===================  ===================
Late arrival at an output (136)     -0.25 to +2.82 ps    -0.31 to +2.24 ps    -1.35 to +1.90 ps
Early arrival at an output (136)    -7.93 to +1.96 ps    -5.34 to +0.68 ps    -4.40 to +0.03 ps
Setup required at an input (180)    +1.28 to +1.62 ps    +1.21 to +1.26 ps    +1.08 to +1.13 ps
Hold required at an input (180)     +0.30 to +0.74 ps    +0.43 to +0.74 ps    +0.51 to +0.77 ps
Setup slack of a hop (1,590)        -2.75 to +1.37 ps    -1.96 to +1.15 ps    -1.53 to +1.05 ps
Hold slack of a hop (1,590)         -7.85 to +2.47 ps    -5.43 to +1.06 ps    -4.44 to +0.08 ps
Largest error                       7.93 ps              5.43 ps              4.44 ps
==================================  ===================  ===================  ===================

The models are thus optimistic by at most 1.62 ps for setup and 2.47 ps for
hold, both at SS, and otherwise pessimistic for hold by up to 7.93 ps,
which a margin-critical hold path between tiles should be timed flat to
recover. A flat analysis reads ``lrj_top.v`` and ``lrj_tile.v``, with the
top's SPEF and the tile's SPEF read once under each tile instance. OpenSTA
derates a hierarchical instance only through its leaf cells, so the
constraints' line ``set_timing_derate -early 0.91 -cell_delay [get_cells
u_tile_r*_c*]`` changes nothing in a flat OpenSTA session. A tool that passes
an instance derate down to the cells inside must leave that line out of a
flat analysis, or every early path inside the tiles is derated twice.

Time the block flat instead of with the views in these cases:

- A path into, out of or between tiles has less than 10 ps of slack by the
  views.
- The clock slew at the tile pins, or the tile's clock tree, differs from
  what the views were written with (section Clock at the tile pins).
- The timer is not OpenSTA, because the views were written and compared with
  OpenSTA alone.

Constraints
-----------

Each level has one constraint file per mode. Both modes use a setup
uncertainty of 33 ps, a hold uncertainty of 8 ps and a derate of 0.95 early
and 1.05 late on cells and nets, with the tile instances' early cell derate
of 0.91 at the top. Every input is driven by a BUFx4_ASAP7_75t_R and every
output drives 10 fF. Port delays count from the mean clock arrival, and every
minimum delay is 0.

=====  ===========================  ========================  ============================================  ==================
Mode   Clocks                       Held constant             Ports                                         Delay
=====  ===========================  ========================  ============================================  ==================
func   ``clk`` 1.111 ns,            ``scan_en`` 0             ``cons0_*``, ``cons1_*``, ``rst_n``,          500 ps in
       ``hclk`` 5 ns                                          ``scan_in``
func                                                          ``jet_*``, ``scan_out``                       445 ps out
func                                                          AHB-Lite ports, ``hresetn``, ``hscan_in``,    2.25 ns in and out
                                                              ``hscan_out``
shift  ``clk`` and ``hclk`` 10 ns   ``scan_en`` 1,            every port                                    2.0 ns in and out
                                    ``hresetn`` 1
=====  ===========================  ========================  ============================================  ==================

Paths between ``clk`` and ``hclk`` run only through the handshake
synchronizers. In both modes they carry a maximum delay of 1.111 ns without
clock latency and no hold check. The tile has the same two modes. Its
functional mode sets the hop budgets of section Hops between tiles and a
false path to ``scan_out``. Its shift mode keeps the hop budgets on the
pass-through ports and gives the scan ports the budgets of section Scan.

The timing of the top as handed off:

======================  ===================  ===================  =====
Figure                  Sign-off command     Flat timing          Run
======================  ===================  ===================  =====
Setup WNS, SS           +10.2 ps             +10.3 ps             38
Hold WNS, FF            +8.1 ps              +8.1 ps              38
======================  ===================  ===================  =====

The sign-off command times the tiles by their views. In run 38 the worst
setup path at SS is the scan hop from ``u_tile_r1_c4/scan_out[2]`` to
``u_tile_r1_c5/scan_in[2]``, which functional timing at the top still times,
and the worst hold path at FF, in both modes, ends at the SI
pin of a framer flop (``entry_q[68]`` of row 0, bank 2, entry 10). In runs
31 to 34 the worst hold path ended at the lock-up latch ``scan_lockup_6``,
with about +1 ps. The tile alone met setup with +13.1 ps at SS and hold with +13.4 ps
at FF (run 36).

Resets
------

Each domain has its own synchronous, active-low reset, ``rst_n`` on ``clk``
and ``hresetn`` on ``hclk``. No flop of the block has an asynchronous reset,
because no ASAP7 scan flop has one, so each clock must run while its reset is
asserted. The chip's reset controller must assert and deassert each reset in
step with its own clock, within the input budget of its mode (500 ps for
``rst_n`` and 2.25 ns for ``hresetn`` in functional mode).

``rst_n`` is registered once in the top and reaches the tiles of a row one
cycle per tile, like the streams. Each row's side of the output stage takes
the ``rst_out_n`` of the row's last tile, so it leaves reset with that tile.
The merge and the output register stay in reset until both rows' sides have
been reset, so a core reset of one cycle also clears the output stage.
``hresetn`` goes directly to the AHB-Lite address-phase and response
registers, so the slave accepts a transfer in the first cycle after the
reset. Only the copy of a reset that enters the other domain passes a
synchronizer. The two resets may come in either order or overlap, and each
leaves the other domain running. During scan shift ``hresetn`` must be held
high, because the shift constraints hold it so.

What each reset clears, the first cycle in which each port accepts again and
the outcome of a request that meets a reset are given in Imbabura-LRJ
interface, section Resets and section Concurrent events.

Scan
----

The block has 16 core chains on ``clk`` and one fabric chain on ``hclk``. A
core chain starts with a segment of west-column flops, passes a lock-up latch
of the top, runs through the same-numbered chain of the six tiles of its row
and ends with a segment of east-column flops. The fabric chain stays in the
west column and never meets a core chain.

==============  ================================  ======  ===================  ============================
Chains          Ports                             Clock   Flops                Contents
==============  ================================  ======  ===================  ============================
Core 0 to 7     ``scan_in[7:0]``,                 clk     5,339 to 5,345       6 x 734 or 735 in row 0, and
                ``scan_out[7:0]``                                              935 or 936 west and east
Core 8 to 15    ``scan_in[15:8]``,                clk     5,339 to 5,346       the same through row 1
                ``scan_out[15:8]``
Fabric          ``hscan_in``, ``hscan_out``       hclk    187                  every ``hclk`` flop
Tile            ``scan_in[7:0]``,                 clk     734 (chains 0 to 6)  5,873 flops in all
                ``scan_out[7:0]``                         and 735 (chain 7)
==============  ================================  ======  ===================  ============================

A tile's chains are cut from its flops in order from south to north, and each
runs in columns from west to east. The top's segments keep the flops of one
clock branch together, take the branches from south to north, run in columns
as wide as a branch's mean flop spacing and are then shortened by exchanging
hops within each branch of up to 1,000 flops. Every scan flop is an SDFHx1,
which has only an inverting output, so each flop inverts the shifted bit.

==================================  ==========================  ============================================
Lock-up latch (DLLx1_ASAP7_75t_R)   Place                       Clock
==================================  ==========================  ============================================
``scan_lockup_0`` to ``_7``         each tile, after the last   a leaf of the tile's clock tree
in each tile                        flop, driving ``scan_out``
``scan_lockup_0`` to ``_15``        the top, after each west    a leaf that the tree builder chooses
in the top                          segment
==================================  ==========================  ============================================

Each latch is transparent while ``clk`` is low, so the bit is launched at the
falling edge. That gives the next flop half a period of hold margin and costs
half a period of setup.

The chain lengths are those of the scan shift simulation, which passed
through all 17 chains of the top's final netlists (run 38, 85,628 flops) and
the 8 chains of the tile (run 36). Run 31's chains held 699 or 700 west-column
and 235 or 236 east-column flops; run 38's split between the two columns
was not read.

Shift runs at 100 MHz on both clocks with ``scan_en`` high and ``hresetn``
high. Every clock gate takes ``scan_en`` as its test enable, so the gates pass
the clock during shift. At the tile, a scan output must reach its pin from
5,000 to 5,600 ps after the mean clock, half a period after the rising edge
through the latch, and a scan input allows the same window with 30 ps of pin
matching on either side. The pass-through ports keep their functional hop
budgets. Shift-mode timing of the top met with +921.0 ps of setup at SS and
+8.1 ps of hold at FF (run 38).

Both modes hold ``scan_en`` constant, so its switching is not timed. It must
be held low in functional operation, and a test program must let it settle
between a change and the next ``clk`` edge. No capture-mode constraints or
test patterns are part of the hand-off. In a flat functional analysis the 80
hops from each tile's ``scan_out`` latch to the next tile's first SI pin are
still timed, because the SDFH cells keep an unconditioned SI check whatever
``scan_en`` is (record The scan_out false path in flat timing). They met
with +30.1 ps of setup at SS in run 31, and a miss there would be false,
because SI is deselected in functional mode.

Power
-----

The block has one supply pair, VDD and VSS, and each level has its own grid.

=====  ========  =========================================================================
Level  Layer     Use
=====  ========  =========================================================================
Tile   M1, M2    rails along the standard-cell rows
Tile   M5        vertical straps
Tile   M6        horizontal straps (0.288 um at 4.32 um pitch), the tile's supply pins
Top    M1 to M6  own grid in the west column, the east column and the channel
Top    M7        vias from the M8 straps down to the tiles' M6 pins
Top    M8        horizontal straps, 1.6 um wide in pairs 1.2 um apart, 25 um pitch
Top    M9        vertical straps of the same size, the block's supply pins
=====  ========  =========================================================================

The chip must place each rail's bumps over the block at most 50 um apart, on
M9 straps of that rail. Sign-off feeds the top at 88 VDD and 88 VSS points in
four rows of 22, the VSS columns offset by 25 um, written from the top's grid
by ``flow/lrj_top/bumps.tcl``.

The tile's static IR drop is measured from its own M6 pins and the top's from
the bumps to those pins. The two drops add, so the specification's 3% per rail
is split into 1% for the tile and 2% for the top. Both are static at TT
(0.70 V), with the activity of the benches' workload runs: 8.875 mW a tile
and 110.6 mW for the whole block. The drop in the chip's own supply up to the
bumps is not counted.

=====  =====  ================  ================  ==========
Level  Limit  VDD               VSS               Run
=====  =====  ================  ================  ==========
Tile   1%     0.249% (1.75 mV)  0.272% (1.90 mV)  30
Top    2%     1.523% (10.7 mV)  1.289% (9.02 mV)  31
Sum    3%     1.772%            1.561%            30 and 31
=====  =====  ================  ================  ==========

Registers
---------

The register block is an AHB-Lite slave on ``hclk`` with a 12-bit byte
address, no wait states and OKAY on every transfer. HBURST and HPROT are not
ports. The register map, the crossing of each register into the core domain
and the outcome of every pair of requests that can meet on one register are
given in Imbabura-LRJ interface, section Registers and section Concurrent
events.

Open items
----------

- The top's hold margin at FF is thin (section Constraints).
- The ECO stage's clock fix names one branch buffer of run 38's clock tree
  (section Core clock). A rebuild whose tree differs stops in that stage
  with an error, and the clock check must find the fix again.
- The SS view of run 36's tile allows an early derate of 0.9099, under the
  0.91 of the constraints (section Tile timing models).
- An event whose two streams both lose their ``last`` word stays open until
  the next core reset, because the pairing window starts only at a ``last``
  word.
