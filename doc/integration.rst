Integration notes
=================

Imbabura-LRJ is handed over as one hardened block, ``lrj_top``, which contains
twelve instances of one hardened tile, ``lrj_tile``, in two abutted rows of
six. All twelve instances use the same GDS, LEF and Liberty, and no tile is
changed for its place in the array. The block runs on the core clock ``clk``
(900 MHz) and the fabric clock ``hclk`` (200 MHz, asynchronous) in ASAP7.

Every figure below that is not yet measured is the plan's figure, derived in
Floorplan, clocks and power.

Hand-over
---------

None of these files is committed. The Makefile builds them from a clean
checkout into ``build/``.

===============  =======  ===============================================
View             Level    File
===============  =======  ===============================================
GDS              tile     ``build/lrj_tile/final/final.gds``
LEF abstract     tile     ``build/lrj_tile/views/lrj_tile.lef``
Liberty, SS      tile     ``build/lrj_tile/views/lrj_tile_ss.lib``
Liberty, TT      tile     ``build/lrj_tile/views/lrj_tile_tt.lib``
Liberty, FF      tile     ``build/lrj_tile/views/lrj_tile_ff.lib``
GDS              top      ``build/lrj_top/final/final.gds``
Scan netlist     top      ``build/lrj_top/synth/scan.v``
Final netlist    both     set by the hand-off target
SPEF             both     set by the hand-off target
Constraints      both     ``constraints/NAME.func.sdc``,
                          ``constraints/NAME.shift.sdc``
===============  =======  ===============================================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, and FF at 0.77 V and 0 C. Each tile Liberty view is written in
a session that loads only its own corner, from constraints without a driving
cell on ``clk``. A view written otherwise would carry the slow clock-to-output
times or the clock driver's delay in every arc. The boundary timing of each
view must lie within 10 ps of flat timing.

Tile
----

Abutment
~~~~~~~~

The tiles of a row are placed side by side at a pitch of exactly the tile
width, all in the orientation of their row (R0 for row 0 in the south, MX for
row 1 in the north). Every pass-through output on the east edge meets its input
on the west edge of the next tile, at the same offset and on the same layer,
so the rows need no routing. The top connects only the west pins
of c0 and the east pins of c5 in each row, and the north pins of every tile.

Pins
~~~~

=================  ====  =====  =====  =====  ===================================================
Pin                Dir   Width  Edge   Layer  At the top
=================  ====  =====  =====  =====  ===================================================
clk                in    1      north  M5     tap of the column in the channel
scan_en            in    1      north  M5     ``scan_en`` through the channel buffers
cons_in_valid      in    1      west   M4     row FIFO of the framer (c0)
cons_in_data       in    80     west   M4     row FIFO of the framer (c0)
jet_in_valid       in    1      west   M4     tied low (c0)
jet_in_data        in    64     west   M4     tied low (c0)
rst_in_n           in    1      west   M4     core reset pipeline (c0)
sector_in          in    4      west   M4     tied to 0 in row 0 and 6 in row 1 (c0)
scan_in            in    8      west   M4     west-column chain segment through a lock-up latch (c0)
cons_out_valid     out   1      east   M4     open (c5)
cons_out_data      out   80     east   M4     open (c5)
jet_out_valid      out   1      east   M4     output stage (c5)
jet_out_data       out   64     east   M4     output stage (c5)
rst_out_n          out   1      east   M4     reset of the row's side of the output stage (c5)
sector_out         out   4      east   M4     open (c5)
scan_out           out   8      east   M4     east-column chain segment (c5)
=================  ====  =====  =====  =====  ===================================================

Every pass-through output comes from one register, and every ``scan_out``
leaves through a DLLx1 lock-up latch inside the tile.

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge on M7 and reaches the tiles
through the trunk in the channel. ``hclk`` enters on the south edge of the
west column and has its own tree there. The insertion and skew budgets of
both levels are given in Floorplan, clocks and power, section Core clock.

Each domain has its own synchronous, active-low reset, which the chip's reset
controller must deassert in step with that domain's clock. ``rst_n`` is
registered in the top and reaches the tiles of a row one cycle per tile, like
the streams. Each row's side of the output stage takes the ``rst_out_n`` of
the row's last tile. ``hresetn`` goes directly to the AHB address-phase and
response registers, so the slave accepts a transfer in the first cycle after
the reset. Only the copy of a reset that enters the other domain passes a
synchronizer. Both ports are timed inputs.

Power
-----

The block has one supply pair, VDD and VSS. The tiles' M6 straps are joined to
the top's M8 straps through M7 vias, and the top's M9 straps carry the feed.
The chip must place each rail's bumps over the block at most 50 um apart, on
M9 straps of that rail. The static IR drop is held to 1% in the tile and 2% in
the top, 3% in all.

Scan
----

The block has 16 core chains (``scan_in[15:0]`` to ``scan_out[15:0]``, 0 to 7
through row 0 and 8 to 15 through row 1) and one fabric chain (``hscan_in`` to
``hscan_out``). Shift runs at 100 MHz on both clocks with ``scan_en`` high, and
every clock gate passes the clock while ``scan_en`` is high. ``scan_en`` must
be held low in functional operation.

Constraints
-----------

Each level has one constraint file per mode. Both modes use a setup
uncertainty of 33 ps, a hold uncertainty of 8 ps and a derate of 5% early and
late on cells and nets, and both time port delays from the mean clock arrival
at the registers.

=====  =================================  ================================  =======  ====================================
Mode   File                               Clocks                            scan_en  Ports
=====  =================================  ================================  =======  ====================================
func   ``constraints/lrj_top.func.sdc``   ``clk`` 1.111 ns, ``hclk`` 5 ns   0        streams 500 ps in, ``jet_*`` 445 ps
                                                                                     out, AHB-Lite 2.25 ns in and out
shift  ``constraints/lrj_top.shift.sdc``  ``clk`` and ``hclk`` 10 ns        1        every port 2.0 ns in and out
=====  =================================  ================================  =======  ====================================

In functional mode ``rst_n`` takes the budget of the stream ports (500 ps) and
``hresetn`` that of the AHB-Lite ports (2.25 ns). Paths between ``clk`` and
``hclk`` run only through the handshake synchronizers. They carry a maximum
delay of 1.111 ns without clock latency and no hold check. The tile has the
same two modes in ``constraints/lrj_tile.func.sdc`` and
``constraints/lrj_tile.shift.sdc``.

Open items
----------

- The first synthesis fixed K at 12. The RTL freeze fixed the tile outline
  at 163.728 x 89.640 um and the top's at 1,068.768 x 186.84 um, which
  replace the plan's 124 x 69 um and 790 x 148 um. The top's columns were
  widened after the freeze, to an outline of 1,147.824 x 186.84 um.
- Clock insertion and skew, utilization, IR drop and the match of the tile
  Liberty against flat timing are not yet measured.
- The file names of the final netlists and SPEF are set when the Makefile's
  hand-off target lands.
- An event whose streams both lose their last word stays open until the next
  core reset, because the pairing window starts only at a last word.
