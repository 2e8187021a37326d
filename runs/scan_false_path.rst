The scan_out false path in flat timing
======================================

Each tile's ``scan_out[i]`` leaves the lock-up latch ``scan_lockup_i``
through wire buffers and its port buffer. The abutted tile to the east takes
it on ``scan_in[i]`` and passes it through hold and input buffers to the SI
pin of the first SDFHx1 of chain i. The tile's functional constraints set a
false path to ``scan_out*``, because the next tile reads those ports only
through SI pins that ``scan_en`` deselects in functional mode. The first
check was meant to prove that exception in flat functional timing of the top,
where ``scan_en`` is held low and no path from a sending latch to the
receiving SI pin should then be timed.

What flat timing shows
----------------------

The first check traced every hop and passed only if none was timed. On the
netlists and SS parasitics of the sign-off runs of the tile (run 30) and the
top (run 31), the timer timed all 80 hops, so that check could never pass.
The kit's SDFH cells give SI three setup and three hold checks against CLK.
Two are conditioned on ``D * SE`` and ``!D * SE``, and one has no condition.
OpenSTA disables a conditioned check whose condition is 0 under case
analysis and keeps the unconditioned one. Every SDFH of the kit has the same
checks at SS, TT and FF. Removing the case analysis on ``scan_en`` gave
three times the paths and the same slacks:

====================================  ====================  =====================
Figure (SS, functional mode)          ``scan_en`` held low  Case analysis removed
====================================  ====================  =====================
Tile pairs found                      10                    10
Hops traced, latch Q to SI            80                    80
Setup and hold paths per hop          2 and 2               6 and 6
Worst setup slack of a hop            +30.1 ps              +30.1 ps
Worst hold slack of a hop             +731.4 ps             +731.4 ps
====================================  ====================  =====================

Setup slacks range from +30.1 to +177.9 ps and hold slacks from +731.4 to
+870.2 ps. Each hop is a half-cycle path, since the latch opens at the
falling edge. The exception therefore hides no hop from flat timing, and a
hop that a later layout broke would show there as a false miss.

The check
---------

``scripts/scan_hops.tcl`` replaces the first check and holds what was found.
It opens the flat top through ``timing_design.tcl``, as the flat timing
sessions do, and takes the chain count from the tile's setup. For each of
the 10 abutted pairs and 8 chains it requires the two hierarchical pins to
share one net of the top, and it traces back to the latch's Q and forward
to the single SI pin. A hop passes when it has at least one setup and one
hold path through Q to SI and none with negative slack. The check prints
CHECK PASS only when all 80 hops pass. A missing pair or chain, a hop that
cannot be traced, an untimed hop, a negative slack or a failed design read
gives CHECK FAIL and exit 1.

Runs
----

From the repository's root::

    LEVEL=top CORNER=ss \
      TILE_NETLIST=build/signoff/lrj_tile.full/layout/final.v \
      TILE_SPEF=build/signoff/lrj_tile.full/parasitics/SS.spef \
      TOP_NETLIST=build/signoff/lrj_top.full/layout/final.v \
      TOP_SPEF=build/signoff/lrj_top.full/parasitics/SS.spef \
      sta -no_init -no_splash -exit scripts/scan_hops.tcl

It took 7 min 31 s with a peak of 8.5 GB and exited with 0. Its 80 hop lines
equal those of the first check with ``scan_en`` held low::

    worst slack max 20.1
    worst slack min 30.9
    u_tile_r0_c0/scan_out[0] -> u_tile_r0_c1/scan_in[0]: u_tile_r0_c0/scan_lockup_0/Q to u_tile_r0_c1/entries[310]$_DFF_P_/SI: setup 2 (worst slack 146.6), hold 2 (worst slack 776.0)
    ...
    tile pairs 10 of 10, hops traced 80 and met 80 of 80
    FIGURE scan_hop_setup_slack_ps 30.1
    FIGURE scan_hop_hold_slack_ps 731.4
    CHECK PASS

Two runs were made on a copy of the top's netlist in which ``scan_in[3]`` of
``u_tile_r0_c2`` is tied low in place of ``\scan_chain[91]``. With the
sign-off SPEF the parasitics no longer matched the netlist, and the design
read stopped after 23 s::

    error: Warning 1651: build/signoff/lrj_top.full/parasitics/SS.spef line 2463522, u_tile_r0_c2 not connected to net scan_chain[91].
    CHECK FAIL

With a copy of the SPEF in which that pin is also removed from the net, the
session ran to the end (6 min 42 s) and exited with 1::

    u_tile_r0_c1/scan_out[3] -> u_tile_r0_c2/scan_in[3]: pair not found
    tile pairs 10 of 10, hops traced 79 and met 79 of 80
    CHECK FAIL

Not checked
-----------

That ``scan_in`` cannot reach any register while ``scan_en`` is low is a
functional property, which timing cannot show. The four-state reset
simulation checks it for the stimulus of its two benches (record Unknown scan
inputs in functional mode).

- Only SS was run. The FF slacks of the hops were not read.
- The untimed-hop and negative-slack branches were not seen to fail on a
  real design.
- Shift mode, in which the hops carry data, is timed by the sign-off command
  with the tiles as their Liberty views, not flat.
- The hops between the top's own chain segments and the first or last tile
  of each row are not checked.
- The check is not part of make or CI.
