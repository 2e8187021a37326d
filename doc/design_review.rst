Design review
=============

The plan of Imbabura-LRJ was reviewed before any design work began. The
reviewers had no part in the plan and were given only the requirements and the
plan. They worked concrete cases through it, recomputed its budgets and
reported only faults that they could show with a failing case. Each finding was
fixed in the plan before the specification was written from it, and each one
names the test or run that covers it.

The model shares the tiles' sectorized arithmetic, so a bench that compares the
RTL against the model alone would pass on DR-1 to DR-5. The model therefore
also runs anti-kT over the full ring with the same arithmetic, and the model
test compares the two results.

A status names the run that last ran the test, by its number in the table of
runs and the title of its record. The benches and the gate-level runs of the
sign-off command ran in the whole sign-off runs of the tile (runs 30 and 36)
and the top (runs 31 and 38), on the RTL and on the synthesized and final
netlists. The model
test runs in CI. The bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Band 120. Tile 1 sees two 200 GeV pairs in sectors 0 and 2, all far
       apart, and one 50 GeV constituent of its own sector. Four band jets
       fill the queue and the 50 GeV jet is dropped. The output stage then
       drops the four band jets as copies, so the 50 GeV jet is lost.
     - serious
     - The tile decides ownership. Owned jets take the four queue places
       first and replace queued band jets.
     - Top bench case with these constituents. The 50 GeV jet appears exactly
       once.
     - covered by top bench ``directed`` in run 31 (Sign-off from a clean
       checkout), model test
   * - DR-2
     - Two 25 GeV constituents at phi 115 (sector 0) and 125 (sector 1).
       Tile 0 rounds the merged axis to local 59 and tile 1 to local -60, and
       both keep the jet. About 0.2% of pairs within 30 units of a sector edge
       were kept twice or not at all.
     - serious
     - The merge is computed as an offset from row i, so frames 120 units
       apart give results exactly 120 units apart. Ownership no longer
       depends on the axis (DR-4).
     - Top bench case with this pair gives one jet. The model test checks
       pairs near every edge for identical axes in both frames.
     - covered by tile bench ``sectors`` in run 30, top bench ``directed`` in
       run 31 (Sign-off from a clean checkout), model test
   * - DR-3
     - Band 240. X (100 GeV, phi 720) lies at equal distance from A and B
       (20 GeV, phi 530 and 910). Tile 5 numbers them A, X, B and tile 6 X,
       B, A, so the tiles merge X with different partners and X is output
       twice or lost.
     - serious
     - The framer sends every constituent to both rows in one global order.
       Shared constituents keep their relative order, and every tile breaks
       a tie the same way.
     - Top bench case with these three gives one 120 GeV jet.
     - covered by top bench ``directed`` in run 31 (Sign-off from a clean
       checkout), model test
   * - DR-4
     - Band 240, R 200. E (400 GeV, phi -150), D (10 GeV, phi 20) and J
       (50 GeV, phi 130). Tile 0 keeps E+D outside its sector and drops J by
       its axis. Tile 1 cannot see E, merges D and J to an axis in sector 0
       and drops it. J is lost.
     - serious
     - A jet belongs to the tile of its hardest constituent's sector. Each row
       carries that sector, and a merged row takes it from the harder row.
     - Top bench case with these three, in which J appears once. The model
       test compares against anti-kT over the full ring.
     - covered by top bench ``directed`` in run 31 (Sign-off from a clean
       checkout), model test
   * - DR-5
     - Band 240. Soft band constituents fill tile 2's buffer of K entries
       before a 100 GeV constituent of its own sector arrives. Tile 2 refuses
       it, tiles 3 and 4 find the jet, and the output stage drops both
       copies.
     - serious
     - When the buffer is full, an own constituent evicts the most recent
       band entry and arrival order is kept.
     - Tile bench case with this order checks the eviction in the summary's
       dropped count. Top bench case checks that the 100 GeV jet appears once.
     - covered by tile bench ``directed`` in run 30 and top bench ``directed``
       in run 31 (Sign-off from a clean checkout), model test
   * - DR-6
     - One constituent, K 16. Once it is finalized in step 1 every candidate
       is masked and reads 0xFFFF, all 136 tie, beam 0 wins and the stale row
       is finalized again in steps 2 to 16. With no constituents the array
       holds old or unknown data.
     - serious
     - 0xFFFF is reserved for a masked candidate and real distances saturate
       at 0xFFFE. A step whose winner is 0xFFFF is empty and writes nothing.
     - Tile bench cases with 0, 1 and K constituents, and one with saturated
       distances. Four-state reset simulation with no unknown on the jet
       outputs.
     - covered by tile bench ``directed`` in run 30, and the four-state reset
       check on the final netlists of runs 30 and 31 (Sign-off from a clean
       checkout)
   * - DR-7
     - Band 240, 60 dense words per stream, S 20. About 40 words of copies
       follow a row's own words and the trailer leaves the framer 40 cycles
       late, for 91 + 320 + 40 = 451 cycles. The copy FIFOs would need 6,880
       flops.
     - serious
     - At most 48 words per input stream and event are accepted, and later
       words are dropped and counted. S is fixed at 16. The budget is now
       144 + 17 K cycles (see R2-1).
     - Top bench worst-case run with 48 dense words per stream, band 240 and
       K jets per tile. ``latency_cycles`` must be at most 450.
     - covered by top bench ``worst_case`` in run 31 (Sign-off from a clean
       checkout), 289 cycles
   * - DR-8
     - ``hresetn`` is released synchronously and the manager starts a write in
       the next cycle. A reset synchronizer holds the register block in reset
       for two more cycles while ``hreadyout`` is high, so the write completes
       with OKAY and is lost.
     - serious
     - Each domain takes its own reset directly as a timed synchronous input.
       Only the copy that enters the other domain passes a synchronizer.
     - Top bench case with an AHB write and read in the first cycle after
       ``hresetn`` rises, and a stream word in the first cycle after ``rst_n``
       rises.
     - covered by top bench ``core_reset`` and ``fabric_reset`` in run 31
       (Sign-off from a clean checkout)
   * - DR-9
     - Shift mode at FF. The last scan flop of r0_c2 drives the first scan
       flop of r0_c3 over about 2 um on another clock branch. Its clock-to-Q
       of about 40 ps is short of the 49 ps that hold, uncertainty, derate and
       pin mismatch need, and the top cannot add buffers between abutted
       tiles.
     - serious
     - A DLLx1 lock-up latch on every tile ``scan_out``, and between the top's
       chain segments and the tiles.
     - Sign-off timing in shift mode at the fast corner at both levels. Scan
       shift simulation through every chain of the routed top.
     - covered. The sign-off command times shift mode at SS, TT and FF at the
       tile (run 30, hold +12.9 ps at FF) and at the top, which times each hop
       between tiles through the tile's Liberty views (run 31, hold +0.9 ps at
       FF). The scan shift passes through all 17 chains of run 31's final
       netlists (85,626 flops). Both runs are in Sign-off from a clean
       checkout. Shift mode has not been timed flat. In functional mode the
       flat top still times all 80 hops between tiles, which the tile's false
       path to ``scan_out`` leaves out, because the kit's scan flops keep an SI
       check that ``scan_en`` held low does not disable. The hops meet by +30.1
       ps of setup at SS, so the exception hides no hop, and the scan hop check
       holds them found and met (record The scan_out false path in flat
       timing). The four-state reset runs drive every scan input unknown with
       ``scan_en`` low on run 30's and run 31's netlists, and no output is left
       unknown, which backs the false path in functional mode (record Unknown
       scan inputs in functional mode)
   * - DR-10
     - The plan's own stores need 4,584 flops before the 1,920 pipeline flops
       of the distance units. The tile has about 7,000 flops and 33,000 cells
       at K = 16, not 4,700 and 26,000, and both outlines were 45% small.
     - serious
     - Counts redone unit by unit, with a tile of about 124 x 69 um and a top
       of about 790 x 148 um. K is set by the first synthesis to the value
       whose cell count comes nearest 26,000.
     - First synthesis run, recording the cell count per unit and the chosen
       K.
     - covered. Run 1 (First synthesis and the choice of K) chose K = 12, the
       lowest value allowed. The tile still synthesizes to 47,264 cells in a
       163.7 x 89.6 um outline (run 30, Sign-off from a clean checkout), so the
       cell estimate stays open
   * - DR-11
     - A three-cycle core reset during a jet burst. The output stage leaves
       reset before the reset wave reaches c5, takes the old jets and summary
       words, and misframes every later event.
     - minor
     - Each row's side of the output stage is reset by that row's last
       ``rst_out_n``, and the merge and output register stay in reset until
       both rows' sides have been reset. A tile sends its own words only
       once its units are out of reset, so a reset of one cycle leaves no
       word of the cut event in a jet queue.
     - Top bench cases with core resets of 1 to 4 cycles while jets leave
       and ahead of a trailer, with the next event at the first edge with
       ``rst_n`` high, and a power-up with a one-cycle reset. Tile bench
       case with a one-cycle reset while the jet queue holds words.
     - covered by tile bench ``short_reset`` in run 36 and top bench
       ``core_reset`` in the bench runs of record Short core resets
   * - DR-12
     - Two constituents of pT 65535 at eta 300 merge. The saturated sum halves
       the reciprocal, and eta becomes 600, which wraps to -424.
     - minor
     - The reciprocal takes the unsaturated 17-bit sum. Only the stored pT
       saturates.
     - Tile bench case that merges saturated pT.
     - covered by tile bench ``directed`` in run 30 and top bench ``directed``
       in run 31 (Sign-off from a clean checkout)
   * - DR-13
     - An empty input slot padded with ones reads sector 15, so every tile of
       the row takes it as a control word and may start clustering a partial
       event.
     - minor
     - The framer clears and counts every input slot whose sector is 12 to 15.
     - Top bench case with sectors 12 to 15 in input slots, checking the
       SLOTS_CLEARED count.
     - covered by top bench ``directed`` in run 31 (Sign-off from a clean
       checkout)
   * - DR-14
     - The core was sized at 52% of the netlist area. Placement, repair and
       the clock tree add 8 to 24% on ASAP7, so the routed tile would measure
       56 to 64%.
     - minor
     - Utilization is measured on the placed and routed tile, and the core is
       sized from 1.15 times the scan netlist's cell area.
     - Utilization script on the final tile database.
     - covered, 52.20% on the routed tile of run 30, by the utilization check
       and the sign-off command (Sign-off from a clean checkout)
   * - DR-15
     - 80 ps of skew in the tile and 20 ps between tile clock pins use the
       whole 100 ps through the top, which leaves nothing for the top's own
       port registers at the two ends of the trunk.
     - minor
     - Tile skew at most 70 ps, tile clock pins matched to 15 ps, and 15 ps
       left for the top's own registers.
     - Clock insertion and skew scripts at the tile and through the top.
     - covered, with the pin matching restated. The tile has 209.3 ps and
       39.0 ps at SS by the sign-off command (run 36, Short core resets), and
       through the top the clock check gives 511.4 ps and 90.6 ps at SS over
       all 85,553 registers (run 38, Short core resets). On run 37, before
       the ECO stage swapped one branch clock buffer, a flop hung on that
       branch buffer took the skew to 109.7 ps at SS and the check failed.
       The tile clock pins are matched to 24.7 ps at SS on runs 31 and 38,
       not to the plan's 15 ps. A
       trunk balanced by construction (run 32) routed its two halves 30 ps
       apart and broke the 100 ps skew limit, so run 31's trunk stays, the
       tile's hop constraints take the pins as matched to 30 ps, the tile was
       closed again on them (run 33), and the clocks check bounds the spread
       by 30 ps and the top's share of the insertion by 320 ps (record Clock
       at the tile pins and hold at the top, section Restated budget)

Second review
-------------

A second review of the plan found four more cases. Their fixes are in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R2-1
     - Band 240, both streams carry 48 words back to back, and every stream 1
       word has a constituent in sector 6, 7, 10 or 11. Row 0 must then carry
       48 own words, 48 copies and a header at one word per cycle, so about 49
       words are still waiting after 48 cycles. Up to 48 words of copies can
       join a row, not 32, and the 32-word row FIFO overflows.
     - serious
     - Row FIFOs of 64 words. The latency budget counts 50 cycles of drain,
       for 144 + 17 K cycles in all (348 at K = 12).
     - Top bench worst-case run.
     - covered by top bench ``worst_case`` in run 31 (Sign-off from a clean
       checkout)
   * - R2-2
     - A core reset that ends between the two streams' last words of an
       event. The ports carry no event number, so the framer pairs the wrong
       events from then on.
     - serious
     - A pairing window of T_PAIR = 200 cycles. An event whose second last
       word does not arrive within it is aborted as unpaired, so the partial
       event after the reset is discarded and the events after it are clean.
     - Top bench core reset run.
     - covered by top bench ``core_reset`` in run 31 (Sign-off from a clean
       checkout)
   * - R2-3
     - The minimum event spacing had no reference point, so a trailer could
       reach a tile whose engine was still busy.
     - serious
     - T_EVENT = 405 cycles between the closes of accepted events, where an
       event closes at the later of its two last words. An event that closes
       sooner is aborted and counted as early.
     - Top bench case with an early event.
     - covered by top bench ``misaligned`` in run 31 (Sign-off from a clean
       checkout)
   * - R2-4
     - A fabric reset that is pipelined inside the register block loses an
       AHB transfer in the first cycle after the reset.
     - serious
     - The AHB address-phase and response registers take ``hresetn``
       directly.
     - Top bench DR-8 case.
     - covered by top bench ``fabric_reset`` in run 31 (Sign-off from a clean
       checkout)

Not reviewed
------------

Neither review reached the static IR drop at the real power density, the 10 ps
match of the tile's Liberty against flat timing, or the logic depth of the
merge multiplies. Runs 30 and 31 (Sign-off from a clean checkout) measured the
drop at 0.27% in the tile and 1.52% at the top, within 1% and 2%. The same
runs found one of 7,356 boundary figures of the tile's Liberty 10.08 ps off
flat timing, so the match is still open. The merge's product was 38 cells deep
at the first placement and is now built from Booth multipliers (runs 2 and 3,
Tile placement at the slow corner), and the routed tile meets timing with +3.6 ps
at SS (run 30). Recovery from a missing ``cons0_last`` or ``cons1_last`` is
covered only while the other stream still ends its part, through the pairing
window of R2-2. An event that loses both stays open until the next core
reset.
