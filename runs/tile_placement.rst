Tile placement at the slow corner
=================================

The tile was placed at K = 12 with scan flops, clock gates, 5% derates and
33 ps of setup uncertainty, with ideal clocks, and timed at SS and FF. The
target for this stage was a worst slack no worse than -56 ps (5% of the
period).

The first run on the full RTL missed by 161 ps. Two paths set it.

- The merge's product of the reciprocal and ``pt_j * |delta|`` (``u_merge.recip``
  to ``eta_low``) was 38 cells deep, with a ripple carry of 20 MAJ cells and
  180 ps of buffering on ``recip``. Synthesis now builds Booth multipliers and
  Kogge-Stone carries (``synth -booth`` with the Kogge-Stone carry map), which
  removed the ripple.
- The pass-through outputs missed their budget by 136 ps because the placer
  had pulled their registers west toward the capture logic. They now sit in a
  fixed region at the east end of the pass-through band, as the plan asks, so
  the wire to the east pins is short and the west-to-east wire gives the
  inputs their hold margin.

A second short repair after legalization recovered the last 30 ps.

=====================  ==========  ==========
Figure                 First run   Final run
=====================  ==========  ==========
WNS at SS              -161 ps     -1.6 ps
TNS at SS              n/a         -4.5 ps
Setup WNS at FF        n/a         +60 ps
Utilization            n/a         48.2%
SLVT share             n/a         2.7%
=====================  ==========  ==========

The figures of the first run other than its worst slack were not kept. The
remaining misses are two outputs (``jet_out_data[48]`` and
``cons_out_data[3]``), each about 1 ps short: the scan flop has only a QN
output, so an inverter and the port buffer follow the register. The worst
internal path runs from a candidate's live flag in the distance array into
the second level of the minimum tree, 29 cells deep, with +1.2 ps of slack.

Not checked at this stage: hold (no clock tree yet), routing, and every
figure of the sign-off command other than the early checks, which passed on
the tile's global placement (lock, taps, sdc, constrained, exceptions).
