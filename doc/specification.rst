Imbabura-LRJ specification
==========================

Imbabura-LRJ reclusters small-radius jets into large-radius jets with the
anti-kT algorithm for the Level-1 correlator. Twelve identical hardened tiles
(``lrj_tile``) each cluster one 30-degree phi sector, so the array covers the
full ring. The top level (``lrj_top``) frames the two input streams, sequences
events, holds the AHB-Lite register block and merges the jets into one output
stream. The core clock ``clk`` runs at 900 MHz (period 1.111 ns) and the
fabric clock ``hclk`` at 200 MHz.

This document is the reference for the function, the arithmetic and the cycle
budgets. Ports, registers and reset behaviour are given in the interface
description. The model package ``lrj_model_pkg`` is the
executable form of the sections on arithmetic and function, and the RTL must
match it bit for bit.

Parameters
----------

=========  =====================================================  =====
Name       Meaning                                                Value
=========  =====================================================  =====
K          constituents per tile and event, ``lrj_pkg::K``        12, chosen by the first synthesis
S          cycles per clustering step                             16
B          exponent bias of the distance format                   36
N_WORDS    data words accepted per input stream and event         48
T_EVENT    minimum spacing of accepted events, in ``clk`` cycles  405
T_PAIR     pairing window of the two streams' last words          200
=========  =====================================================  =====

Data formats
------------

Constituent slot
~~~~~~~~~~~~~~~~

A constituent occupies a 40-bit slot.

=======  ======  =====================================================
Bits     Field   Meaning
=======  ======  =====================================================
15:0     pt      transverse momentum, unsigned, 0.25 GeV per LSB; 0 marks an empty slot
25:16    eta     pseudorapidity, two's complement, pi/720 per LSB
35:26    phi     azimuth local to the slot's sector, two's complement, pi/720 per LSB
39:36    sector  phi sector, 0 to 11
=======  ======  =====================================================

A sector spans local phi -60 to +59. Sector ``s`` is centred on global phi
``120 s`` (global phi counts 0 to 1439 around the ring), so a local phi ``p``
in sector ``s`` has the global phi ``(120 s + p) mod 1440``.

A stream word is 80 bits: slot 0 in bits 39:0 and slot 1 in bits 79:40.

Row stream control words
~~~~~~~~~~~~~~~~~~~~~~~~

Inside the array each row stream carries, per event, a header word, data
words and a trailer word. A word whose bits 39:36 read 15 is a control word.
The framer clears every input slot with a sector of 12 to 15, so data words
never look like control words.

=======  ==================  ==========================================
Bits     Header              Trailer
=======  ==================  ==========================================
7:0      event number        event number
8        0                   abort: the event is discarded
31:9     0                   0
35:32    1                   2
39:36    15                  15
55:40    jet threshold       0
71:56    R2, distance code   0
79:72    overlap band        0
=======  ==================  ==========================================

A tile ignores a control word of any other type. The overlap band is in local
phi units and lies between 0 and 240.

Jet stream words
~~~~~~~~~~~~~~~~

The tiles of a row pass one 64-bit jet stream from west to east. Each word is
a jet or a tile summary.

=======  =======================  ========================================
Bits     Jet (type 0)             Summary (type 1)
=======  =======================  ========================================
15:0     pt                       7:0 jets found, 15:8 constituents dropped
25:16    eta                      23:16 jets dropped, 25:24 zero
35:26    phi in the tile's frame  0
39:36    tile sector              tile sector
43:40    owner sector             0
48:44    constituent count        0
56:49    event number             event number
57       0                        1
63:58    0                        0
=======  =======================  ========================================

Output words
~~~~~~~~~~~~

The top's output word on ``jet_data`` is a jet while ``jet_last`` is low and
the event's trailer while it is high.

=======  ==========================  =========================================
Bits     Jet                         Trailer
=======  ==========================  =========================================
15:0     pt                          7:0 event number, 15:8 jets output
25:16    eta                         23:16 constituents dropped by the tiles
36:26    global phi, 0 to 1439       31:24 jets dropped by the tiles
40:37    sector                      63:32 zero
45:41    constituent count
53:46    event number
63:54    0
=======  ==========================  =========================================

The trailer's counts are sums over the twelve tiles, saturating at 255.

Arithmetic
----------

All arithmetic is exact integer arithmetic on the widths given. "Truncate"
means rounding toward zero.

Distance code
~~~~~~~~~~~~~

A distance is a 16-bit unsigned float: exponent code ``e`` in bits 15:10 and
mantissa ``m`` in bits 9:0, with a hidden one. For ``e > 0`` the value is
``(1 + m/1024) * 2^(e - B)`` with ``B = 36``. The code 0 is zero, and no other
code with ``e = 0`` is produced. The largest distance is 0xFFFE. The code
0xFFFF is never a distance: it marks a masked candidate. The format is
monotonic, so distances are compared as unsigned 16-bit integers.

Conversion of an unsigned integer ``n``: 0 gives 0. Otherwise
``E = floor(log2 n)``, ``e = E + B`` and ``m = floor(n * 2^(10 - E)) - 1024``
(the ten bits below the leading one, zero-filled on the right).

Product of two codes ``a`` and ``b``: if either is 0 the product is 0.
Otherwise ``P = (1024 + m_a) * (1024 + m_b)``. If ``P >= 2^21`` then
``m = floor(P / 2^11) - 1024`` and ``e = e_a + e_b - B + 1``, else
``m = floor(P / 2^10) - 1024`` and ``e = e_a + e_b - B``. A result with
``e <= 0`` is 0. A result with ``e > 63``, or equal to 0xFFFF, saturates to
0xFFFE. Note that the operands of a tile (weights up to 1.0, converted
integers below ``2^21``) keep every product's exponent at 57 or below, so
saturation is not reached from the ports.

Weight table
~~~~~~~~~~~~

The weight of a constituent is ``1/pt^2`` as a distance code, read from a
64-entry table indexed by the normalised pt. For ``pt >= 1`` let
``p = floor(log2 pt)`` and let ``f`` be the six bits below the leading one of
pt (zero-filled on the right when ``p < 6``). The table holds, for each
``f``, the conversion of ``q(f) = floor(2^34 / (64 + f)^2)``, which lies
between ``2^20`` and ``2^22`` inclusive and so needs 23 bits at ``f = 0``.
The weight is that code with
``22 + 2p`` subtracted from its exponent field. For ``pt = 1`` the weight is
1.0 (code ``B << 10``). A weight never underflows, since ``p <= 15``.

Reciprocal table
~~~~~~~~~~~~~~~~

The merge divides by the unsaturated 17-bit sum ``s = pt_i + pt_j``. Let
``r = floor(log2 s)`` and let ``g`` be the eight bits below the leading one
of ``s`` (zero-filled on the right when ``r < 8``). The 256-entry table holds
the 12-bit value ``R(g) = floor((2^20 - 1) / (256 + g))``, and
``1/s`` is taken as ``R(g) / 2^(12 + r)``.

Distances
~~~~~~~~~

For rows ``i`` and ``j`` of the working array, with eta and phi in the tile's
frame, ``deta = eta_i - eta_j`` and ``dphi = phi_i - phi_j`` (11 bits, signed)
and ``dR2 = deta^2 + dphi^2`` (21 bits, unsigned).

- Pair distance: ``d_ij = product(min(w_i, w_j), conversion(dR2))``, where the
  minimum compares the two weight codes as unsigned integers.
- Beam distance: ``d_iB = product(w_i, R2)``, with ``R2`` the header's code.

Merge
~~~~~

Rows ``i < j`` merge into row ``i``:

- ``s = pt_i + pt_j`` (17 bits); the stored pt is ``min(s, 65535)``.
- For ``x`` in eta and phi: ``delta = x_j - x_i`` (11 bits, signed),
  ``mag = floor(pt_j * |delta| * R(g) / 2^(12 + r))``, limited to ``|delta|``,
  and ``x_new = x_i + sign(delta) * mag``. The result depends only on
  differences, so two tiles whose frames differ by 120 units reach results
  that differ by exactly 120 units. The limit keeps ``x_new`` between ``x_i``
  and ``x_j``, because the truncated table can give a quotient slightly above
  the true one.
- The weight is looked up afresh from the stored pt.
- The row's sector is the sector of the harder row: that of row ``i`` when
  ``pt_i >= pt_j``, else that of row ``j``.
- The constituent count is the sum of the two counts.

Tile function
-------------

Capture
~~~~~~~

Every word of the row stream passes through the tile unchanged. Between a
header and a trailer, the tile captures constituents into a buffer of K
entries. A header opens capture: it empties the buffer, clears the dropped
count and latches the event number, threshold, R2 and band. Data words that
arrive while capture is closed are ignored.

Each slot of a data word is examined, slot 0 before slot 1. A slot is a
candidate when its pt is not 0 and its sector ``s`` lies within two sectors of
the tile's own sector ``t`` around the ring. With ``d`` the ring difference
``s - t`` mapped to -6 to +5, the slot's phi in the tile's frame is
``phi + 120 d``. A candidate is captured when that phi lies between
``-60 - band`` and ``59 + band``. Its eta is kept as is, and its weight is
computed from its pt. A constituent whose sector is the tile's own is an own
constituent, and the others are band constituents.

Captured constituents fill the buffer in arrival order. When the buffer is
full, an own constituent evicts the most recent band entry: the entries after
it move down one place and the new constituent is appended. A band
constituent that finds the buffer full, or an own constituent that finds no
band entry, is refused. The dropped count (8 bits, saturating) counts every
refused and every evicted constituent.

A trailer closes capture. Without the abort bit it hands the buffer and the
event's parameters to the clustering engine. With the abort bit the event is
discarded and the tile sends nothing for it. The engine must be idle when a
trailer without the abort bit arrives. The sequencer's spacing of accepted
events guarantees this, and the tile's behaviour is not defined otherwise. A
header, data words and an abort trailer that arrive while the engine is busy
leave its event undisturbed.

Clustering
~~~~~~~~~~

The working array has K rows. Row ``n`` holds the ``n``-th captured
constituent (pt, eta and phi in the tile's frame, weight, sector, constituent
count 1) and is active. Rows beyond the captured count are inactive.

The candidates are numbered: beams ``0`` to ``K-1`` (beam ``i`` belongs to
row ``i``), then the ``K(K-1)/2`` pairs ``(i, j)`` with ``i < j`` in
row-major order: ``(0,1), (0,2), ..., (0,K-1), (1,2), ...``. A beam is
active while its row is; a pair while both rows are. An inactive candidate
reads 0xFFFF.

The engine runs exactly K steps. Each step finds the smallest candidate, with
ties going to the lowest number.

- Winner 0xFFFF: an empty step, which changes nothing.
- Winner pair ``(i, j)``: the rows merge into row ``i``, row ``j`` becomes
  inactive, and the distances of row ``i`` (its beam and every pair that
  contains ``i``) are recomputed.
- Winner beam ``i``: row ``i`` becomes inactive. If its pt is above the
  threshold (``pt > threshold``) it is a jet: an owned jet when its sector is
  the tile's own sector, else a band jet.

K steps are always enough, since each non-empty step removes one active row.

Jet output
~~~~~~~~~~

The tile sends at most four jets for an event. Owned jets take the four
places first, in the order in which they are found. Band jets wait in a
queue of four, earliest kept, and fill the places that owned jets leave free
once the last step is done. An owned jet is sent as soon as it is found. The
band jets follow the last step, in the order in which they were found, and
the summary word comes last. Jets found counts every jet of the event, owned
and band. Jets dropped counts those that were not sent.

A tile inserts a word into the jet stream only in a cycle whose incoming jet
word is not valid, so words from tiles further west pass unchanged and a
tile's own words wait for a free cycle. Owned jets wait in their places, so
none is lost however long the incoming stream stays busy.

A trailer counts only while capture is open, so a trailer with no header
before it starts nothing. The engine takes the event's parameters while the
trailer is in the first capture stage, so a header directly behind the
trailer cannot overwrite them.

Top function
------------

Framer and sequencer
~~~~~~~~~~~~~~~~~~~~

Row 0 carries sectors 0 to 5, and row 1 sectors 6 to 11. A row receives every
constituent of its own sectors and of the two sectors on either side of them:
sectors 10, 11, 0 to 5, 6 and 7 for row 0, and sectors 4, 5, 6 to 11, 0 and 1
for row 1. A slot is eligible for a row when its pt is not 0 and its sector
is in that set.

Every input slot whose sector is 12 to 15 is cleared to zero and counted.
For each input word the framer sends, to each row, a copy of the word with
the slots that are not eligible for that row cleared to zero. A copy with no
eligible slot is not sent. The copies are sent in one global order: input
cycle first, then stream 0 before stream 1. Both rows therefore see shared
constituents in the same relative order, which makes both tiles break ties
the same way.

An event opens with the first valid word on either stream while no event is
open. The framer then sends a header to both rows, with the next event number
(8 bits, counting every opened event from 0 after a core reset) and the
current configuration. Each stream's part of the event ends with its word
that has ``last`` set. The event closes when both parts have ended:

- Normally both ``last`` words come within ``T_PAIR`` cycles of each other,
  in either order or in the same cycle. The framer sends a trailer.
- If the second ``last`` does not come within ``T_PAIR`` cycles of the
  first, the event closes ``T_PAIR`` cycles after the first ``last`` with an
  abort trailer, and is counted as unpaired. The stream that has not ended
  continues with the next event.
- An event that closes less than ``T_EVENT`` cycles after the previous
  accepted event closed, one left out of the rows included, is closed with an
  abort trailer and counted as early. Closing time is the cycle of the later ``last``.

Only the first ``N_WORDS`` words of each stream's part are sent; later words
are dropped and counted, though their ``last`` still ends the part. A word on
a stream whose part has ended while the event is still open, its closing
cycle included, is dropped and counted as misaligned.

Each row has a FIFO of 64 words between the framer and the row's first tile.
The depth holds an event of ``N_WORDS`` words on each stream that are all
eligible for both rows, sent back to back, when the previous event's words
have left the FIFO. A word is written only while its FIFO holds at most 62
words, counting the words written earlier in the same cycle. A word counts
from the cycle in which it is written until the cycle before it is on the
first tile's ``cons_in``. When a header
finds either row's FIFO above that level, the whole event (header, copies and
trailer) is left out of both rows, because a trailer lost in one row alone
would make the output stage pair different events from the two rows. Every
row word that is not written counts as a dropped word.

The rules of the sequencer in detail:

- Every valid word of a stream's part counts toward ``N_WORDS``, whether it
  has an eligible slot or not.
- An event is paired when the second ``last`` comes at most ``T_PAIR``
  cycles after the first. Otherwise it closes with an abort in the cycle
  ``T_PAIR`` after the first ``last``. A word of the unfinished stream in
  that cycle still belongs to the aborted event.
- An unpaired event counts only as unpaired, never also as early. Aborted
  events do not restart the ``T_EVENT`` spacing, and the first close after a
  core reset is never early.
- Slots with a sector of 12 to 15 are counted on every valid input word,
  including words that are then dropped.
- The header takes the core domain's copy of the configuration in the cycle
  in which it is written into the row FIFOs.

Output stage
~~~~~~~~~~~~

Each row's jet stream leaves the row's last tile into a FIFO of 32 words.
A jet whose owner sector differs from its tile sector is dropped: it is a
copy that a neighbouring tile owns. Kept jets leave on ``jet_*`` with the
global phi, taken from both rows in turn, so their order within an event is
free. A summary word is consumed and added to the event's counts. Once the
summary words of all six tiles of both rows have arrived and every kept jet
of the event has left, the output stage sends the event's trailer with
``jet_last`` high.

Clustering over the full ring
-----------------------------

The reference model also clusters every event over the whole ring, with the
arithmetic above and without tiles. Its rows are the constituents that the
framer passes (after slot clearing and the ``N_WORDS`` limit) in the global
order, with global phi. A phi difference is wrapped to -720 to 719, and a
merged phi is the offset result from the lower-numbered row taken modulo 1440.
Candidates are numbered and ties broken as in a tile, with ``N`` rows and
``N`` steps for ``N`` constituents, and the same threshold applies. Each jet
is given as an output word, with the sector of its row.

Agreement condition
~~~~~~~~~~~~~~~~~~~

The kept jets of an event equal the full-ring jets as a multiset, so every
jet is output exactly once, when all of the following hold:

- Isolation. The constituents are joined into groups: starting from single
  constituents, any two groups whose bounding boxes in eta and phi lie closer
  than the radius are joined, until no such pair is left. Two boxes lie closer
  than the radius when ``gap_eta^2 + gap_phi^2 < R2``, with the gaps measured
  between the boxes (phi around the ring) and ``R2`` the register value. Every
  group must span less than 720 units of phi.
- Coverage. Every group that holds a constituent of sector ``t`` lies wholly
  inside the capture window of tile ``t``. This holds whenever the band is at
  least the phi width of every group.
- Capacity. At most K constituents lie inside the capture window of any tile,
  so no tile refuses or evicts a constituent.
- Places. The full ring finds at most four jets of each sector.

Words dropped at a full row FIFO are outside the condition. The model
function ``agreement_holds`` evaluates the condition for one event.

A merge always lands between its two rows in eta and in phi, so the axes of a
group stay inside its box. For rows of two different groups, the pair
distance is then at least the beam distance of the row with the smaller
weight code, because the conversion and the product are monotonic. That beam
has the lower candidate number, so a pair across groups never wins, and each
group clusters as it would alone, in the same relative order in a tile and in
the ring. Coverage and capacity give tile ``t`` every group that can yield an
owned jet, complete and in order, so it finds those jets as the ring does,
with phi shifted by ``120 t``. A group that tile ``t`` holds only in part has
no constituent of sector ``t`` and yields band jets only, which the output
stage drops.

The condition is sufficient, not necessary. Outside it the results can
differ: a group cut by a window edge or by a full buffer is clustered
differently by its owner, and a tile with more than four owned jets sends
only the first four that it finds.

Model test
~~~~~~~~~~

The model test runs ``top_event`` against the full ring on the cases below,
with pt in GeV and phi as global phi in pi/720 units. Every comparison also
checks that the constituent counts of all finalized rows add up to the
number of constituents. The test ends with the line ``N passed, M failed``
and fails on any miss.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Case
     - Input
     - Result checked
   * - Owned jet first
     - Band 120. Two isolated 200 GeV constituents in each of sectors 0 and 2,
       and one 50 GeV constituent in sector 1.
     - Equal to the ring. The 50 GeV jet appears once, and tile 1 sends it
       and drops one band jet.
   * - Edge pair
     - Two 25 GeV constituents at phi 55 (sector 0) and 65 (sector 1).
     - One jet, with the same pt, eta and global phi in tiles 0 and 1.
   * - Edge sweep
     - Pairs within 30 units of each of the twelve sector edges, four pt
       pairs, random eta.
     - Same jet in both tiles, exactly one owner, one output jet.
   * - Equal distances
     - Band 240, ``R2`` 40000. 100 GeV at phi 720, 20 GeV at 530 and 910,
       in two arrival orders.
     - One 120 GeV jet, at phi 688 or 751 as the order decides.
   * - Hardest sector owns
     - Band 240, ``R2`` 40000. 400 GeV at phi -150, 10 GeV at 20 and 50 GeV
       at 130, at all twelve rotations and mirrored.
     - Inside the condition, equal to the ring, the 50 GeV jet once.
   * - Eviction
     - Band 240. K constituents of 0.5 GeV in sectors 0, 1, 3 and 4, then
       100 GeV in sector 2.
     - One jet, and tile 2 counts one dropped constituent.
   * - Small events
     - No constituent, one, one at the threshold, K in one jet, K isolated
       jets in one tile, and a pt 1 pair at maximum separation with
       ``R2 = 2^21 - 1``.
     - Trailer only, one jet, none, one jet of K, the first four kept with
       ``K - 4`` counted as dropped, one merged jet.
   * - Saturated pt
     - Two 65535 pt constituents at eta 300, phi 480 and 490.
     - One jet of pt 65535 at eta 300 and phi 485.
   * - Sectors 12 to 15
     - Five input slots with sectors 12 to 15, two of them all ones.
     - Five slots cleared and counted, no control word inside an event.
   * - Framer
     - Words on both streams in one cycle, 50 words on one stream, an abort
       trailer.
     - Stream 0 first, two words dropped, no tile output.
   * - Arithmetic
     - Every 21-bit conversion, every pt weight, 100,000 random products.
     - Truncation and monotonicity, weights within the table's precision.
   * - Random
     - 300 events of one to eight groups inside the condition, shuffled over
       both streams.
     - Equal to the ring.

Cycle budgets
-------------

A step takes S = 16 cycles on a fixed schedule, whatever its outcome. The
next search starts after the write, so the loop needs no forwarding.

=========  ======  ========================================================
Phases     Cycles  Work
=========  ======  ========================================================
0 to 2     3       masked leaves and the comparator tree, registered after
                   levels 2 and 5 and at the root
3          1       winner decoded to ``(i, j)`` or ``(i, beam)``, rows read
4 to 10    7       finalize test (a jet is queued at the end of phase 4);
                   pt sum, reciprocal and weight, weighted eta and phi,
                   row ``i`` written and ``j`` made inactive
11 to 15   5       row ``i`` against every column, distances written
=========  ======  ========================================================

The plan's two spare cycles went to the merge, so the step has none left.
An owned jet appears on the tile's ``jet_out`` in phase 6 of its step when
the stream is free, so jets of successive steps leave 16 cycles apart.

After a trailer on ``cons_in`` in cycle T, the tile takes the event's
parameters at T + 2, loads the working array at T + 3 and fills the distance
array row by row in K + 5 cycles, so step 0 starts at T + K + 9. Its summary
word follows the last step, 17 K + 10 cycles after the trailer plus one cycle
for each band jet. The tile is therefore busy for about 17 K + 10 cycles of
each event, 214 cycles at K = 12 and 282 at K = 16, against the event period
of 405 cycles.

From an event's last input word to its trailer on ``jet_*`` the budget is
about 3 cycles of framer, up to 50 cycles for the row FIFO to drain, 1 cycle
into the row and 5 more hops to its last tile, 17 K + 10 cycles in the last
tile with its four band jets, up to 25 cycles for the band jets and summaries
of the tiles further west to pass, and up to 50 cycles for the output stage.
That is ``144 + 17 K`` cycles, 348 at K = 12 and 416 at K = 16, against the
limit of 450. Within that budget the trailer's cycle is exact. It follows
from the cycles of the input words and from the configuration that the
event's header takes, by the rules below. Cycles are counted at rising edges of
``clk``, and an input word belongs to the cycle of the edge that samples it
and an output word to the cycle of the edge that launches it.

- Framer. A row word is written into its row FIFO in the cycle after the
  input cycle that it comes from. For the header that is the event's first
  word, for a copy its input word, and for the trailer the close (the cycle
  of the later ``last`` word, or ``T_PAIR`` cycles after the first one). Words
  written in one cycle go in the order header, stream 0, stream 1, trailer.
  The FIFO passes one word a cycle, so a word written in cycle ``w`` is on the
  first tile's ``cons_in`` in cycle ``w + 2`` or in the cycle after the row's
  previous word, whichever is later, and each further tile sees it one cycle
  later. The words of aborted events take their places too.
- Tile. With its trailer on ``cons_in`` in cycle ``T``, a tile offers each
  owned jet that it sends from cycle ``T + K + 14 + 16 n``, where ``n`` (0 to
  K - 1) is the step that found the jet, and its band jets and summary from
  ``T + 17 K + 9``, in the order owned jets, band jets, summary. It sends its
  oldest offered word in the first cycle that is not before the word's offer,
  comes after the cycle of its previous word and has ``jet_in_valid`` low. The
  word is on ``jet_out`` in the next cycle.
- Output stage. A summary, or a jet that the output stage keeps, on the last
  tile's ``jet_out`` in cycle ``a`` can leave the row's FIFO from cycle
  ``a + 2``, in the row's order. In each cycle the output stage consumes the
  summary at the head of each row and takes the jet at the head of one row,
  which is on ``jet_*`` in the next cycle. When both rows have a jet at their
  heads, the row that did not send the previous jet goes first, row 0 after a
  core reset. A row whose six summaries of the event have been consumed takes
  nothing more before the trailer, which is on ``jet_*`` two cycles after the
  cycle in which the later row's sixth summary is consumed.

Accepted events are far enough apart that the words of two events never meet
in a jet stream. The same rules fix the cycle of every jet, but the jets'
order within an event stays free for a consumer (section Output stage), so
the trailer's cycle is the one that is checked. The model computes it with
``framer_timing``, ``top_event_timed`` and ``output_stage``, and the top bench
checks it for every event that no core reset cuts.

Planned size
------------

The design is sized at K = 12, the lowest value of the accepted range.
``flow/units.tcl`` maps every module on its own with the flow's synthesis
settings. Its counts of each unit at that K are given for the frozen RTL
(record Planned size) and, for the tile, for the first synthesis (run 1).
The flat synthesis of a whole level differs from the sum of its units,
because it optimizes across their boundaries and adds tie cells and port
buffers. The rows for the whole level give that flat count (runs 1, 30 and
31).

======================  ======================  ==========  ==========
Tile unit               Module                  Run 1       Frozen RTL
======================  ======================  ==========  ==========
Stream                  ``lrj_tile_stream``     443         443
Capture                 ``lrj_capture``         4,163       4,144
Working array           ``lrj_cluster_array``   3,176       3,179
Distance array          ``lrj_dist_array``      4,110       4,032
Distance units (12)     ``lrj_dist_unit``       20,232      20,807
Minimum tree            ``lrj_min_tree``        6,150       6,450
Merge                   ``lrj_merge``           6,335       8,427
Step control            ``lrj_step_ctrl``       641         636
Jet queue               ``lrj_jet_queue``       1,110       1,673
Clock gates (102)       ``lrj_clock_gate``      not listed  102
Tile level              ``lrj_tile``            not listed  64
Sum of the units                                46,360      49,957
Whole tile, flat                                43,231      47,264
======================  ======================  ==========  ==========

======================  ======================  ==========
Top unit                Module                  Frozen RTL
======================  ======================  ==========
Framer                  ``lrj_framer``          19,947
Sequencer               ``lrj_sequencer``       253
Register block          ``lrj_regs``            1,571
Output stage            ``lrj_output``          7,132
Synchronizers (5)       ``lrj_sync``            20
Clock gates (192)       ``lrj_clock_gate``      192
Top level               ``lrj_top``             2
Sum of the units                                29,117
Whole top, flat                                 29,359
======================  ======================  ==========

The synthesized counts below are those of the flow's flat synthesis and the
placed counts those of the final database, in run 30 for the tile and run 31
for the top. All levels means twelve tiles and the top's own cells.

==========  ========  ===========  =======  =================
Level       Estimate  Synthesized  Placed   Placed / estimate
==========  ========  ===========  =======  =================
Tile        26,000    47,264       55,338   2.128
Top's own   14,000    29,359       38,873   2.777
All levels  326,000   596,527      702,929  2.156
==========  ========  ===========  =======  =================

The design places 2.156 times the requirements' estimate, and two choices make
most of the difference. In the tile, twelve distance units work in parallel,
one for each column of the working array, so that the merged row is compared
with every column within the five cycles of the step's distance phase. Each
unit holds two 11-bit squares, the 21-bit conversion to the distance code and
an 11 by 11-bit mantissa product, about 1,730 cells, and the twelve make up
42% of the sum of the tile's units. The estimate was made before the
arithmetic was fixed bit for bit. In the top, the framer has a 64-word FIFO of
80 bits for each row, sized to hold the worst-case event given under Framer
and sequencer, which a 32-word FIFO could not. These two FIFOs take 10,240
flops and the output stage's two 32-word FIFOs of 64 bits another 4,096, of
the top's 15,150 flops. Placement, the clock tree and repair then add 8,074
cells to the tile and 9,514 to the top, 98% of them buffers.

Nothing is padded to reach a size and no function is cut to approach the
estimate. Area recovery is left to a later release. Fewer distance units,
each used twice in a step that stays within the limit of 22 cycles, or
denser storage for the FIFOs would be the first candidates.

The locked sign-off configuration gives a planned size of 52,000 cells for
the tile and 28,000 for the top's own, counted on the synthesized netlist
without buffers and ties, and the sign-off command allows 1.5 times that.
The tile's 47,250 and the top's 29,166 such cells pass (runs 30 and 31). The
top's count lies 4.2% above its planned figure, which stays as locked.

The placed counts of runs 30 and 31 in the table above are the planned placed
size. Each count must lie within 2% of its plan either way, and every cell
must be placed. Rebuilds of the frozen RTL placed 55,076 to 55,355 cells in a
tile (runs 12, 14, 27 and 30) and 38,873 to 38,876 in the top (runs 28, 29 and
31), a spread of 0.5% at most, while one distance unit more or less moves the
tile by about 3%. The project's own check ``cells`` holds the final databases
to these bands and prints the requirements' estimate beside the plan.

RTL freeze
----------

The RTL is frozen at commit 74d77ad. From then on a change to ``rtl/`` or to
``lrj_pkg`` needs a reason from a report, a review finding or a failing test,
and the reason is written in the change's commit message.

The freeze fixes the outlines, which follow from the tile's utilization of
52% (core area 1.15 times the scan netlist's cell area over 0.52).

======  ==============  ===============  =========================================
Block   Width           Height           Note
======  ==============  ===============  =========================================
Tile    163.728 um      89.640 um        core equals die, 330 rows, aspect 1.83
Top     1,147.824 um    186.84 um        two rows of six tiles, 7.56 um channel
======  ==============  ===============  =========================================

The top's width is the west column (140.400 um), six tiles and the east
column (25.056 um). Its height is two tile rows and the channel. The
columns were first sized at the tile's 52%, which gave a width of
1,068.768 um. After the freeze they were widened because the west column
did not route, the east column to 45% and the west column to 24%. The RTL
did not change.
