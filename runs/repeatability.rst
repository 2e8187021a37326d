Repeatability of the tile's build
=================================

Runs 27 and 30 built the tile from the same commit at the same thread counts
on two machines, and their setup slack at SS differed by 5.5 ps (+9.1 and
+3.6 ps). Run 27's databases were gone, so the tile was built again from
commit 917cafb, whose flow files for the tile equal run 30's, in a clone
outside the project's folder on the machine of this session, with
``make THREADS=8``, and each stage was compared with run 30's database,
still in the build folder. The rebuild was stopped in its detailed route
once the first differing stage was known.

Cause
-----

A database file holds more than the design, and the two builds' ``.odb``
files differed from the floorplan on. Each stage was therefore written out
as DEF and Verilog and compared. The synthesized and scan netlists were
equal byte for byte, and so were the netlists written after global
placement and placement. The DEFs were equal through global placement but
for one section, the member order of the ``band_registers`` group, and
differed from the placement stage on::

    stage       DEF lines that differ (groups left out)
    floorplan   0
    pdn         0
    global      0
    place       48
    cts         2,452
    groute      11,677

At the placement stage, the band's registers had taken each other's legal
sites, for example ``cons_out_data[14]$_DFF_P_`` at ``( 151794 2160 ) S`` in
the rebuild and ``( 151794 2430 ) FN`` in run 30. Everything later follows
from that.

The tile's floorplan script put the band's registers into their group in the
order of ``lsort -unique`` over their odb handles, whose text holds memory
addresses, so the order followed the machine and the session's memory, and
the legalizer visits a group's members in that order. The top's floorplan
sorted its fenced cells the same way.

Fix
---

Both floorplan scripts add their members in the order of the instances'
names (commit 21ffebd). The fixed flow was then built twice to global
routing, in two clones side by side on the same machine at 8 threads, and
every stage's DEF and netlist were equal. ``scripts/stage_hashes`` writes
each saved stage of a block as DEF and Verilog in a session of its own and
prints their SHA-256, so the next comparison takes a few minutes::

    floorplan   def d426a3d5be92e476...  verilog af1cec548d7985b4...
    pdn         def 199740a67f254645...  verilog af1cec548d7985b4...
    global      def 09ee199a2ea7f0a7...  verilog ee352bf978ab27a4...
    place       def c381dc85d779cfd8...  verilog 4f8d1ed97e4cc98f...
    cts         def c14283dc115887f4...  verilog 45b1f59de30ffaa1...
    groute      def f2cbcd9f85ab462d...  verilog 591802b80ec0fd43...

A third build, from commit 7659215 in a fresh clone while the top's
detailed route ran beside it on 14 threads, gave the same hashes at every
stage through global routing (the tile's functional constraints had changed
only in a comment since).

Not shown
---------

Both fixed builds ran on one machine, so a second machine was not compared,
and neither reached detailed routing, whose result follows its pinned
thread count (14). The fix changes the tile's placement, so the tile of
runs 30 to 32 is no longer what the flow builds; the tile is closed again on
the fixed flow in its own run.
