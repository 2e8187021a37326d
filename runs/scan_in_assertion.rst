Unknown scan inputs in functional mode
======================================

The tile's functional constraints set a false path to ``scan_out*``. Flat
timing cannot prove it, because the kit's SDFHx1 keeps a setup and hold check
on SI that no condition on SE removes (record The scan_out false path in flat
timing). The reason for the false path is functional. With ``scan_en`` low
every scan flop takes D, so whatever one tile's ``scan_out`` carries never
reaches a register of the next tile. The four-state reset simulation
(``scripts/reset_check``) now asserts this on the RTL and on the netlists of
runs 30 and 31.

Cell model
----------

The kit's SDFHx1 model computes the next QN as the sum of products
``!D & !SE | !D & !SI | SE & !SI`` and clocks it through the ``altos_dff``
primitive. With SE at 0 and SI unknown this reduces to ``!D`` exactly, so the
model does not pass X from SI in functional mode, and no model of the
project's own was needed. The primitive gives X at a clock edge whose data is
X, and the latch primitive of ICGx1 and DLLx1 keeps a value only when it does
not change, so the models do not hide an unknown either.

In run 30's tile netlist each ``scan_in`` bit reaches exactly one SI pin,
through buffers only (chain 0 starts at ``entries[310]``, chain 3 at
``u_merge.eta_b[4]``). In run 31's top netlist the sixteen ``scan_in`` bits
reach SI pins of the framer's row FIFO entries and ``hscan_in`` reaches
``u_regs.status_q[62]``, a bit of the status snapshot.

Testbenches
-----------

Both benches hold ``scan_en`` at 0 and every scan input at X from time 0, and
drive the other inputs a quarter period after the clock edge. From the end of
reset to the end of the run every output other than ``scan_out`` and
``hscan_out`` is sampled at each falling edge of ``clk`` and must be known.

=====  ===============================================  ==================================================
Bench  Traffic                                          Also required
=====  ===============================================  ==================================================
Tile   two events on the row stream (header with        at least one jet word of the tile's own
       R2 = 52524, threshold 20 and band 120, 16
       constituents of sectors 2 to 4, trailer), 300
       idle cycles of random data after each, and
       upstream jet words in a quarter of the cycles
Top    two events of 8 words on each stream, closed     two trailers and at least one jet word
       468 cycles apart, and the RW registers
       written with their reset values and all nine
       registers read, over and over; every tile's
       ``scan_in`` is forced to X, so each hop
       between abutted tiles carries X
=====  ===============================================  ==================================================

Runs
----

The netlists were scratch copies, outside the repository, of
``build/signoff/lrj_tile.full/layout/final.v`` (run 30) and
``build/signoff/lrj_top.full/layout/final.v`` (run 31) with the same MD5
sums. The full top, all twelve tiles at gate level, did not fit in the 6 GB
allowed for the run. Icarus stopped compiling it with ``std::bad_alloc`` at
6.0 GB, and the check printed ``reset_check: the simulation does not build``.
The top netlist was therefore run twice, each time with the six tiles of one
row at gate level and the other row from the RTL. In a copy the tile
netlist's module was renamed ``lrj_tile_gates`` and those six instances
pointed at it. Together the two runs put every tile instance at gate level
once.

::

    scripts/reset_check tile
    scripts/reset_check top
    scripts/reset_check tile lrj_tile.final.v
    scripts/reset_check top lrj_top.row0_gates.v lrj_tile_gates.v rtl/lrj_pkg.sv ... rtl/lrj_tile.sv
    scripts/reset_check top lrj_top.row1_gates.v lrj_tile_gates.v rtl/lrj_pkg.sv ... rtl/lrj_tile.sv

===========================  =======  ================================================================  ===========
Design                       Verdict  Closing lines                                                     Peak, time
===========================  =======  ================================================================  ===========
Tile RTL                     pass     cycles 657, own jet words 9, checksum 221d2c0a74598a6b            0.06 GB, 2 s
Tile, run 30 netlist         pass     cycles 657, own jet words 9, checksum 221d2c0a74598a6b            0.83 GB, 20 s
Top RTL                      pass     cycles 1017, jet words 23, trailers 2, register reads 86,         0.2 GB, 28 s
                                      checksum b0399444e261ecf2
Top, run 31, row 0 gates     pass     same as the top RTL                                               5.35 GB, 170 s
Top, run 31, row 1 gates     pass     same as the top RTL                                               5.35 GB, 150 s
Top, run 31, all gates       FAIL     the simulation does not build (6 GB limit)                        6.0 GB, 36 s
===========================  =======  ================================================================  ===========

The netlists gave the RTL's word counts and checksums. A separate session of
the top with only ``u_tile_r0_c1`` at gate level printed the SI nets of that
tile's eight chain heads as X throughout, and their QN outputs known
(``00011111``) from 700 ns on, so the forced X reaches the SI pins while the
flops load from D.

Bad inputs
----------

Each bad input was a copy of a netlist with the SE pin of one chain head tied
to ``1'b1``, made in a scratch folder. The benches before this change drove
the scan inputs with 0 and sent no traffic, and passed both copies.

====================================================  ==========================  ======================================================
Bad input                                             Bench before                Bench now
====================================================  ==========================  ======================================================
Tile netlist, SE of ``entries[310]`` tied high        RESET CHECK PASS            FAIL: 412 cycles with an unknown control output, exit 1
Top netlist (RTL tiles), SE of                        RESET CHECK PASS            FAIL: 42 cycles with an unknown control output, exit 1
``u_regs.status_q[62]`` tied high
====================================================  ==========================  ======================================================

The tile's first unknown came at cycle 86, after the first event was
captured::

    unknown control output at cycle 86: cons_out_valid=0 jet_out_valid=x rst_out_n=1 sector_out=0100 jet_out_data=XXXXxxXxxxxxxxxx

The top's came with the first read of EVENTS_ACCEPTED::

    unknown control output at cycle 51: jet_valid=0 jet_last=0 hreadyout=1 hresp=0 jet_data=0000000000000000 hrdata=0000X000

What is not shown
-----------------

The assertion covers functional mode with ``scan_en`` held at 0, on the
netlists of runs 30 and 31 and the kit's cell models. It holds for the
stimulus of these two benches, not for every input sequence, and a register
is seen only where its value reaches an output during the run. The
simulation has no delays, so it says nothing about the timing of SI. That the
deselected SI of a real SDFHx1 cannot disturb it near the clock edge rests on
the cell as the kit describes it. The RTL runs are trivially clean for this
purpose, because the chains are stitched after synthesis. The top was not
simulated with all twelve tiles at gate level at once. ``check-reset-top`` in
``make signoff`` does that and needs more than 6 GB to compile.
