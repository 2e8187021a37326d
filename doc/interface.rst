Imbabura-LRJ interface
======================

The block has two clock domains. The core domain on ``clk`` (900 MHz) holds
the framer, the sequencer, the twelve tiles and the output stage. The fabric
domain on ``hclk`` (200 MHz, asynchronous to ``clk``) holds the AHB-Lite
slave and its registers. Every input is sampled on the rising edge of its
clock and every output comes from a register, except ``hreadyout`` and
``hresp``, which are constant.

Top-level ports
---------------

=================  ====  =====  ======  =================================================
Port               Dir   Width  Clock   Meaning
=================  ====  =====  ======  =================================================
clk                in    1      clock   core clock
rst_n              in    1      clk     core reset, active low, synchronous
cons0_valid        in    1      clk     stream 0 word valid
cons0_last         in    1      clk     last word of the event on stream 0
cons0_data         in    80     clk     stream 0 word, two constituent slots
cons1_valid        in    1      clk     stream 1 word valid
cons1_last         in    1      clk     last word of the event on stream 1
cons1_data         in    80     clk     stream 1 word
jet_valid          out   1      clk     output word valid
jet_last           out   1      clk     the word is the event's trailer
jet_data           out   64     clk     jet or trailer word
scan_en            in    1      --      scan shift enable, static in functional mode
scan_in            in    16     clk     core scan chain inputs, 0 to 7 row 0, 8 to 15 row 1
scan_out           out   16     clk     core scan chain outputs
hclk               in    1      clock   fabric clock
hresetn            in    1      hclk    fabric reset, active low, synchronous
hsel               in    1      hclk    AHB-Lite slave select
haddr              in    12     hclk    byte address
htrans             in    2      hclk    transfer type
hwrite             in    1      hclk    write
hsize              in    3      hclk    transfer size
hwdata             in    32     hclk    write data
hready             in    1      hclk    previous transfer complete
hreadyout          out   1      hclk    always 1, no wait states
hresp              out   1      hclk    always 0, OKAY
hrdata             out   32     hclk    read data
hscan_in           in    1      hclk    fabric scan chain input
hscan_out          out   1      hclk    fabric scan chain output
=================  ====  =====  ======  =================================================

A stream's ``last`` and ``data`` are read only while its ``valid`` is high.
``jet_last`` and ``jet_data`` read 0 while ``jet_valid`` is low, and
``hrdata`` reads 0 outside the data phase of a read.
Stream 0 is meant to carry sectors 0 to 5 and stream 1 sectors 6 to 11, but
the framer routes each slot by its sector field, whichever stream it comes on.
The scan ports are inert in the RTL (``scan_out`` and ``hscan_out`` read 0)
and are connected when the chains are stitched.

Tile ports
----------

All tile ports are on ``clk``. Each pass-through output comes from exactly one
register, so every stream takes exactly one cycle per tile.

================  ====  =====  ===============================================
Port              Dir   Width  Meaning
================  ====  =====  ===============================================
clk               in    1      core clock
scan_en           in    1      scan shift enable
rst_in_n          in    1      core reset from the west, active low
rst_out_n         out   1      ``rst_in_n`` delayed by one cycle
sector_in         in    4      the tile's own sector, static
sector_out        out   4      ``sector_in + 1``, registered
cons_in_valid     in    1      row stream word valid
cons_in_data      in    80     row stream word
cons_out_valid    out   1      ``cons_in_valid`` delayed by one cycle, low after reset
cons_out_data     out   80     ``cons_in_data`` delayed by one cycle
jet_in_valid      in    1      jet stream word valid
jet_in_data       in    64     jet stream word
jet_out_valid     out   1      jet stream word valid, with this tile's words added
jet_out_data      out   64     jet stream word
scan_in           in    8      scan chain inputs
scan_out          out   8      scan chain outputs
================  ====  =====  ===============================================

``cons_out_data`` is ``cons_in_data`` of the cycle before, whether valid or
not. ``jet_out_valid`` and ``jet_out_data`` are the inputs of the cycle
before, except in a cycle after ``jet_in_valid`` was low in which the tile
sends a word of its own. Both valids are low in a cycle after ``rst_out_n``
was low, so a tile in reset passes no word on. The tile's own words wait one
cycle longer, until its units are out of reset.

The top ties ``sector_in`` of the first tile of row 0 to 0 and of row 1 to 6,
and ``jet_in_valid`` of both first tiles to 0. A tile's own reset is its
registered ``rst_in_n``, so the reset reaches the tiles of a row one cycle
apart, just as the streams do.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. ``haddr[1:0]`` is
ignored. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are
high, so SEQ counts as NONSEQ and BUSY as IDLE. Writes with ``hsize`` other
than 2 (word) are ignored, and reads return the whole word. Bits outside a
register's field are ignored by a write and read as 0. An unmapped address
reads 0 and ignores writes, and so do writes to the read-only registers.
Every transfer completes with OKAY and no wait state. A read has no side
effect, and no register clears on a read.

=======  ===============  ====  ==========  ================================================
Offset   Name             Type  Reset       Contents
=======  ===============  ====  ==========  ================================================
0x000    ID               RO    0x4C524A31  block identifier
0x004    JET_THRESHOLD    RW    0x00000050  15:0 jet threshold in pt units (20 GeV)
0x008    R2               RW    0x0000CD2C  20:0 square of the clustering radius, in (pi/720)^2 units (R = 1.0)
0x00C    BAND             RW    0x00000078  7:0 overlap band in phi units; bits 7:0 of a write are taken, and a value above 240 stores 240
0x010    STATUS           RO    0           sticky flags since the core reset: 0 early event, 1 unpaired event, 2 words dropped beyond ``N_WORDS`` or misaligned, 3 words dropped at a full FIFO, a left-out event's included, 4 slot cleared
0x014    EVENTS_ACCEPTED  RO    0           15:0 accepted events, saturating
0x018    EVENTS_ABORTED   RO    0           15:0 unpaired and early events, saturating
0x01C    WORDS_DROPPED    RO    0           15:0 words dropped beyond N_WORDS, misaligned, or at a full FIFO, saturating
0x020    SLOTS_CLEARED    RO    0           15:0 input slots cleared for a sector of 12 to 15, saturating
=======  ===============  ====  ==========  ================================================

The RW registers are held in the fabric domain and copied to the core domain
through a handshake. The header of each event takes a snapshot of the core
domain's copy, converting R2 to the distance code. A write reaches the core
copy within 4 ``hclk`` cycles and 3 ``clk`` cycles after its data phase. A
header taken before that uses the old value, and one taken after uses the new
value. A second write while a copy is in flight is sent after it, so the last
written value always arrives.

The status registers (STATUS and the counters) are counted in the core domain.
The core domain sends a snapshot of all of them through a handshake, one
snapshot after another. A read returns the latest snapshot that has arrived,
so values read together were taken in the same ``clk`` cycle, and a read
while a counter moves returns either its value before or after the change,
never a torn value. A change is readable within 16 ``hclk`` cycles (80 ns).
A read in the cycle after a write to the same register returns the written
value. Only the AHB side writes the RW registers and only the core counts the
status registers, so a write never meets a hardware update on one register.

Resets
------

Each domain has its own synchronous reset, driven by the chip's reset
controller and deasserted in step with its own clock. A reset of one cycle
has the full effect. The other domain keeps
running while one is in reset. No port accepts a transfer while the logic
behind it is in reset.

Core reset (``rst_n`` low) empties the framer, the row FIFOs, the tiles and
the output stage, and clears the event number and the status counters. The
core domain's copy of the configuration is not cleared and holds the values
last written. ``jet_valid`` is low from the third rising edge of ``clk``
after ``rst_n`` is sampled low, because the reset reaches the output stage
through two registers, and stays low until the first jet or trailer of a new
event. Up to that cycle ``jet_*`` may still carry words of the event that
the reset cut, and those words are correct. The stream ports accept a word at
the first rising edge of ``clk`` at which ``rst_n`` is sampled high. The reset reaches the
tiles of a row one cycle per tile, and the output stage's side of each row
leaves reset together with the last tile of that row, so words that follow
the reset wave always find the logic out of reset.

The fabric domain works on through a core reset. Transfers complete, the RW
registers keep their values, and a write made during the reset reaches the
core copy, because the copy and its handshake take only the fabric reset.
The status registers read the latest snapshot that has arrived, so they show
the counts from before the reset until a snapshot taken in or after it
arrives, within 16 ``hclk`` cycles. The status handshake also takes only the fabric reset, so
a core reset never cuts a snapshot in flight.

Fabric reset (``hresetn`` low) returns the RW registers to their reset values
in both domains, and empties the status snapshot. The core domain works on.
The core copy of the configuration takes the reset values through a register
on ``hclk`` and a two-flop synchronizer, within 4 ``clk`` cycles of the edge
of ``hclk`` that samples ``hresetn`` low, and a header written before then
takes either the old or the reset values. Events in flight keep the
configuration they took at their header. A write whose data phase ends at an
edge that samples ``hresetn`` low is lost, while a read in that data phase has
already returned its data. The AHB slave accepts a transfer whose address
phase is sampled at the first rising edge of ``hclk`` at which ``hresetn`` is
high, because the address-phase and response registers take ``hresetn``
directly, with no register in between. The core copy leaves the reset along
the same path one ``hclk`` cycle ahead of the copy of a write made in that
first transfer, so that write reaches the core copy.

Each reset acts on its own domain alone, so the two may come in either order
or overlap.

Concurrent events
-----------------

=====================================================  ===================================================
Case                                                   Outcome
=====================================================  ===================================================
AHB write to a parameter as a header takes it          the header keeps the old value (section
                                                       Registers)
Register write during an event                         the event keeps the configuration of its header
Second write while a configuration copy crosses        sent after it, so the last written value arrives
Read in the data phase of a write to that register     the written value
AHB write and a hardware update on one register        cannot meet, because a write to a status register
                                                       or to ID is ignored
Status read while a flag or counter is set             the count goes on, because no register clears on
                                                       a read
Status read while a counter moves                      value before or after the change (section
                                                       Registers)
Words on both streams in one cycle                     stream 0's word comes first in both rows
Both streams' ``last`` words in one cycle              a normal close, with stream 0's word first
Second ``last`` more than ``T_PAIR`` after the first   abort trailer, counted as unpaired, and the late
                                                       stream's words go to the next event
An extra ``last`` on one stream                        that stream's later words in the event are dropped
                                                       as misaligned
Close within ``T_EVENT`` of the last accepted close    abort trailer, counted as early, and no output
A copy finds more than 62 words in its row FIFO        counting the words written before it in the same
                                                       cycle, the copy is dropped and counted (STATUS bit
                                                       3), and the trailer always finds room
A header finds more than 62 words in a row FIFO        the event is left out of both rows, with no output
                                                       and no trailer. Its words count as dropped, and the
                                                       event still counts as accepted, early or unpaired
A tile's jet meets an occupied jet slot                the tile waits for the next free cycle
Both rows' jets reach the output stage in one cycle    taken in turn, and the order within an event is
                                                       free
A summary heads one row and a jet the other            both are taken in the same cycle
Core reset while a copy or a snapshot crosses          the configuration copy reaches the core copy, and
                                                       the snapshot arrives with the counts from before
                                                       the reset
Fabric reset at the end of a write's data phase        the write is lost
Header while a fabric reset crosses to the core        the header takes the old or the reset values
Core and fabric resets together, in either order       each resets its own domain, and the order is free
=====================================================  ===================================================
