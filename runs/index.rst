Runs
====

Each row is a run of the flow that decided something. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 33 ps of setup uncertainty;
before the clock tree the clocks are ideal. Area is the standard-cell area of
the stage's database. A dash means the stage does not give the figure.

=====  ========  ================  ==========  ===========  =====  ========  ======  ==========  ======================================
Run    Level     Stage reached     WNS (ps)    TNS (ps)     Hold   Overflow  DRC     Area (um2)  Record
=====  ========  ================  ==========  ===========  =====  ========  ======  ==========  ======================================
1      lrj_tile  synthesis, K 12   --          --           --     --        --      6,167       First synthesis and the choice of K
2      lrj_tile  placement         -161        not kept     --     --        --      not kept    Tile placement at the slow corner
3      lrj_tile  placement         -1.6        -4.5         --     --        --      6,935       Tile placement at the slow corner
4      lrj_top   global placement  -695        not kept     --     0.245     --      not kept    Top through global placement
5      lrj_tile  clock tree        -21.6       -545.6       -17.4  --        --      7,407       Tile clock tree and routing
6      lrj_tile  global route      -26.1       -742.2       +14.3  0         --      7,607       Tile clock tree and routing
7      lrj_tile  detailed route    --          --           --     --        1,795   --          Tile clock tree and routing
8      lrj_top   placement         +4.9        0            --     0.099     --      not kept    Top through global placement
9      lrj_top   clock tree        +13.8       0            -42.8  --        --      not kept    Top through global placement
10     lrj_tile  global route      -7.7        -35.2        +15.0  0         --      7,603       Tile clock tree and routing
11     lrj_tile  detailed route    -6.3        -52.7        +10.8  --        0       7,603       Tile clock tree and routing
12     lrj_tile  final, sign-off   +14.7       0            +10.8  --        0       7,555       Tile clock tree and routing
13     lrj_top   clock tree        +10.8       0            +10.0  --        --      not kept    Top clock trunk and routing
14     lrj_tile  ECO, sign-off     +14.8       0            +13.9  --        0       7,576       Tile clock tree and routing
15     lrj_top   global route      -64.2       -64.2        -71.2  159 (1)   --      not kept    Top clock trunk and routing
16     lrj_tile  detailed route    +8.5        0            --     0         0       7,593       Tile clock tree and routing
17     lrj_top   global route      -92.6       -92.6        -25.8  179 (1)   --      not kept    Top clock trunk and routing
18     lrj_top   global route      +20.5       0            +10.0  262 (1)   --      not kept    Top clock trunk and routing
19     lrj_tile  ECO, sign-off     +9.9        0            +14.1  --        0       7,565       Tile clock tree and routing
20     lrj_top   global route      +85.1       0            +10.1  310 (1)   --      not kept    Top clock trunk and routing
21     lrj_top   global route      +116.6      0            +10.1  361 (1)   --      not kept    Top clock trunk and routing
22     lrj_top   global route      +52.0       0            +10.0  196 (1)   --      not kept    Top clock trunk and routing
22     lrj_top   detailed route    --          --           --     --        30,580  --          Top clock trunk and routing
23     lrj_top   global route      +60.1       0            +10.0  224 (1)   --      not kept    Top clock trunk and routing
24     lrj_top   ECO, final        +33.9       0            +1.4   --        0       8,902       Top clock trunk and routing
25     lrj_top   ECO, sign-off     +33.9       0            +0.3   --        0       8,902       Top clock trunk and routing
26     lrj_top   clock tree        +7.6        0            --     --        --      not kept    Top clock trunk and routing
27     lrj_tile  ECO, sign-off     +9.1        0            +14.4  --        0       7,565       Tile clock tree and routing
28     lrj_top   ECO, sign-off     +29.9       0            +1.4   --        0       8,896       Top clock trunk and routing
29     lrj_top   ECO, sign-off     +32.1       0            +2.5   --        0       8,897       Top clock trunk and routing
30     lrj_tile  ECO, sign-off     +3.6        0            +12.9  --        0       7,567       Sign-off from a clean checkout
31     lrj_top   ECO, sign-off     +30.7       0            +0.9   --        0       8,896       Sign-off from a clean checkout
32     lrj_top   final, sign-off   +19.6       0            +1.7   --        0       8,922       Clock at the tile pins and hold at the top
33     lrj_tile  ECO, sign-off     +4.7        0            +9.1   --        0       7,571       Sign-off run of release 1.0
34     lrj_top   ECO, sign-off     +5.0        0            +1.5   --        0       8,899       Sign-off run of release 1.0
35     lrj_tile  ECO, sign-off     +5.0        0            +8.6   --        0       7,590       Short core resets
36     lrj_tile  ECO, sign-off     +13.1       0            +13.4  --        0       7,579       Short core resets
37     lrj_top   ECO, sign-off     +10.2       0            +8.1   --        0       8,897       Short core resets
38     lrj_top   ECO, sign-off     +10.2       0            +8.1   --        0       8,897       Short core resets
=====  ========  ================  ==========  ===========  =====  ========  ======  ==========  ======================================

Runs 1 to 4 used the RTL of commits 0c496d4 to ddbe682 (K = 12), and runs 5
to 7 that of commit 74d77ad. Run 4 timed the top before any repair, with the
placed tile's abstract and timing model. Hold is the worst hold slack at FF.
Run 7 gives the router's markers after its third pass; it was stopped there.
Runs 8 and 9 used commit 74d77ad's RTL with the top's fences and trunk.
Runs 10 to 13 used the same RTL, which is frozen. Run 11 is timed with the
router's extraction at the first hop budget of 180 ps, and run 12 by the
sign-off command at 200 ps. Run 12's DRC count leaves out the markers of the
rules that stock blocks break too. Run 14 is the tile's final database after
the ECO stage, judged by the sign-off command. Run 20 is the top with its
columns at 45% on run 19's views; its overflow is again the clock's climb.
Run 21 is run 20's placement with the tile pins delayed in the clock tree.
Run 22 has the west column at 24% utilization; its second row is the markers after the first pass of its detailed route, which was stopped in the second pass. Run 23 is run 22's floorplan with the scan chains ordered for short hops. Run 24 is run 23's global-route database routed to its end; its figures are the flow's final report, with the router's extraction, and its area is that of the top's own cells, fill and taps aside. Run 25 is run 24's routed database through the ECO stage with the wires between abutted tiles, timed by the sign-off command, which times the tiles by their Liberty views. Run 26 is the top rebuilt on the tile views that carry the routed tile's parasitics, with its M8 and M9 strap pairs 1.2 um apart; the machine was shut down during its global route. Run 27 is the tile rebuilt from the committed files on another new machine, its detailed routes on 14 threads, judged by the sign-off command. Run 15's overflow is that of one
net, the clock's climb over a tile, whose guide the stage replaces; it was
timed with the routed tile's views before its ECO stage. Run 16 rebuilt the
tile from the committed files on a new machine; its figures are those of
the routed database at the start of its ECO stage, whose hold misses that
stage repairs. Runs 17 and 18 were timed with provisional tile views written
from run 16's clock-tree database, and their overflow is again that of the
clock's climb alone. Run 19 is the rebuilt tile's final database after its
ECO stage, judged by the sign-off command. Run 28 is the top rebuilt on run 27's tile and views, timed by the sign-off command; its area is that of the top's own cells. Run 29 is the top rebuilt from its scan stage on new views of run 27's tile, whose setup and hold figures carry the derates, timed by the sign-off command. Run 30 is the tile rebuilt by ``make signoff`` in a new checkout on a new machine, with an empty build folder, judged by the sign-off command. Run 31 is the top built after it in the same run, on its views, timed by the sign-off command; its area is that of the top's own cells. Run 32 is the top rebuilt from its floorplan on run 30's tile, with the late-delay views, the model's early derate and a trunk balanced by construction, judged by the sign-off command on its database before the ECO stage; the trunk was not kept. Run 33 is the tile rebuilt by ``make signoff`` in a new checkout on a new machine, with an empty build folder and the tile's constraints on the restated clock budget, judged by the sign-off command. Run 34 is the top built after it in the same run, on its views, timed by the sign-off command; its area is that of the top's own cells. Runs 35 and 36 are the tile rebuilt from an empty build folder with the RTL mended for short core resets, judged by the sign-off command; run 35's outline was sized from its netlist and missed the die-area goal, and run 36 has the outline fixed at the RTL freeze. Run 37 is the top built on run 36's tile and views, judged by the sign-off command; its area is that of the top's own cells, and the project's clock check failed on it. Run 38 is run 37's routed database through the ECO stage with one branch clock buffer swapped for its RVT twin, judged by the sign-off command.

``runs/signoff.csv`` holds the figures of each level's last whole sign-off
run. It is written by the sign-off command (``signoff run
signoff/lrj_tile.toml --record``), and later runs compare their figures
against it.

Records of work that is not a run of the flow: Liberty views against flat
timing, Repeatability of the tile's build, Planned size, Hand-off folder,
Output timing and concurrent cases, The scan_out false path in flat timing,
Unknown scan inputs in functional mode, and The project's own checks on bad
inputs.
