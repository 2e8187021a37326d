Hand-off folder
===============

``make handoff`` (mk/handoff.mk) copies the files that the sign-off runs
judged into ``build/handoff/`` with a ``MANIFEST`` and rebuilds nothing. None
of its sources is a prerequisite, so ``make signoff`` must run first. Before
it copies anything, it requires both sign-off verdicts to be PASS, and each
final database and GDS, the tile's LEF and Liberty, the tile's sign-off
report and each SDC to have the sha256 that the sign-off reports recorded.
Each final netlist must also be byte for byte the one that sign-off exported
from the judged database. The folder is built as ``build/handoff.partial``
and checked by ``scripts/handoff_check.py``, and only when the check passes
is the manifest written and the folder renamed.

Every source is a variable (``HANDOFF_TILE_FINAL``, ``HANDOFF_TILE_VIEWS``,
``HANDOFF_TOP_FINAL``, ``HANDOFF_TILE_SIGNOFF``, ``HANDOFF_TOP_SIGNOFF``,
``HANDOFF_SDC_DIR``, and ``HANDOFF_DIR`` for the output). ``HANDOFF_RUN``
names the run in the manifest and defaults to the short commit.

SPEF comes from the sign-off runs (``parasitics/{SS,TT,FF}.spef``), because
that extraction is the one that was signed off. ASAP7 has one rules set, so
the three corners of a level are one file, and the flow's ``final.spef`` is
the same apart from its date.

In this record ``$W`` stands for a scratch folder outside the repository,
``$S`` for ``$W/src`` and ``$B`` for the checkout's build folder.

Refusal on the build folder
---------------------------

Commit 4dd5bc0 and a views build in build/ (20:43 to 20:46) rewrote the
tile's SS and FF Liberty after the sign-off runs, and the same commit changed
``constraints/lrj_top.{func,shift}.sdc``. On build/ the target therefore
refuses::

    $ make handoff HANDOFF_DIR=$W/live HANDOFF_TILE_FINAL=$B/lrj_tile/final ... (every source at build/)
    handoff: $B/lrj_tile/views/lrj_tile_ss.lib is not the build/lrj_tile/views/lrj_tile_ss.lib that $B/signoff/lrj_top.full judged
    handoff: $B/lrj_tile/views/lrj_tile_ff.lib is not the build/lrj_tile/views/lrj_tile_ff.lib that $B/signoff/lrj_top.full judged
    handoff: constraints/lrj_top.func.sdc is not the constraints/lrj_top.func.sdc that $B/signoff/lrj_top.full judged
    handoff: constraints/lrj_top.shift.sdc is not the constraints/lrj_top.shift.sdc that $B/signoff/lrj_top.full judged
    handoff: not the files that sign-off judged; nothing handed off
    make: *** [mk/handoff.mk:57: handoff] Error 1

The target has no prerequisites, and ``make -n --debug=b handoff`` considers
no file but ``handoff`` and no makefile to remake. Make was therefore run only
with ``HANDOFF_DIR`` in ``$W``, and ``build/handoff`` was not written. The
folder was made from copies in ``$S``:

* the final databases, GDS and netlists, the sign-off reports, the SPEF and
  the exported netlists, copied from build/ at 21:00. They match the reports.
* the top's SDC files of commit 917cafb (``git show``).
* the tile's SS and FF Liberty, written again in ``$W/old`` from the tile's
  final database by ``flow/views.tcl`` and ``flow/views_liberty.py`` of commit
  917cafb. These scripts are unchanged since ba994ce. The files came out byte
  for byte the ones that the top's sign-off recorded (0da6fcdb..., 3707d90f...).

Command::

    make handoff HANDOFF_DIR=$W/out HANDOFF_TILE_FINAL=$S/lrj_tile/final HANDOFF_TILE_VIEWS=$S/lrj_tile/views \
      HANDOFF_TOP_FINAL=$S/lrj_top/final HANDOFF_TILE_SIGNOFF=$S/signoff/lrj_tile.full \
      HANDOFF_TOP_SIGNOFF=$S/signoff/lrj_top.full HANDOFF_SDC_DIR=$S/constraints HANDOFF_RUN='30 (tile) and 31 (top)'

The folder
----------

=================================  ===============  ============  =======================================
File                                         Bytes  sha256        From
=================================  ===============  ============  =======================================
lrj_tile/lrj_tile.gds                   83,592,102  55ccd326a3c7  build/lrj_tile/final/final.gds
lrj_tile/lrj_tile.lef                      111,723  3b75b03bf87a  build/lrj_tile/views/lrj_tile.lef
lrj_tile/lrj_tile_ss.lib                   359,701  0da6fcdb3b2e  build/lrj_tile/views/lrj_tile_ss.lib
lrj_tile/lrj_tile_tt.lib                   358,648  58561a294255  build/lrj_tile/views/lrj_tile_tt.lib
lrj_tile/lrj_tile_ff.lib                   357,945  3707d90fe55d  build/lrj_tile/views/lrj_tile_ff.lib
lrj_tile/lrj_tile.v                      6,286,852  bb8458ddf90c  build/lrj_tile/final/final.v
lrj_tile/lrj_tile_{ss,tt,ff}.spef   3 x 85,648,053  2cb30057d1f6  build/signoff/lrj_tile.full/parasitics/
lrj_tile/lrj_tile.func.sdc                   2,392  a52a1a37c88e  constraints/
lrj_tile/lrj_tile.shift.sdc                  2,165  14fd0862d972  constraints/
lrj_top/lrj_top.gds                    247,352,406  a8bfe110cf48  build/lrj_top/final/final.gds
lrj_top/lrj_top.v                        7,154,201  71395d0e65e3  build/lrj_top/final/final.v
lrj_top/lrj_tile.v                       6,286,852  bb8458ddf90c  build/lrj_tile/final/final.v
lrj_top/lrj_top_{ss,tt,ff}.spef    3 x 124,150,453  823c828c4c3a  build/signoff/lrj_top.full/parasitics/
lrj_top/lrj_top.func.sdc                     2,264  a4fb1869040f  constraints/ of commit 917cafb
lrj_top/lrj_top.shift.sdc                    2,218  259c2950f354  constraints/ of commit 917cafb
handoff_check.log                              400  b810bc2689da  the own check's output
MANIFEST                                     2,492  (none)        header and sha256sum lines
=================================  ===============  ============  =======================================

The From column gives each file's default source, and in this run each file
came from its copy in ``$S``. The folder holds 21 files and 981 MB, from the
databases of runs 30 (tile) and 31 (top). In the folder,
``sha256sum -c MANIFEST`` passes. The manifest's header::

    # lrj hand-off, made by make handoff at 2026-12-22T21:18:47Z
    # commit 264462c60e3ae83b62690ec86765703236865f90, tree not clean (15 paths changed or untracked)
    # run 30 (tile) and 31 (top)
    # from $W/src/lrj_tile/final $W/src/lrj_tile/views $W/src/lrj_top/final $W/src/constraints
    # sign-off $W/src/signoff/lrj_tile.full: PASS
    # sign-off $W/src/signoff/lrj_top.full: PASS
    # SPEF at SS TT FF: the sign-off runs' extraction, one rules set for ASAP7
    # own check: CHECK PASS (handoff_check.log)
    # in this folder, sha256sum -c MANIFEST checks each file below

The own check in the target (32 s for the whole target)::

    gds: lrj_tile and the 147 cells under it, 554583 shapes and 899299 instances, compared with the copy in lrj_top: 0 differences; placed 12 times
    netlist: lrj_tile (16 ports) from lrj_tile/lrj_tile.v; lrj_top instantiates it 12 times: u_tile_r0_c0 u_tile_r0_c1 u_tile_r0_c2 u_tile_r0_c3 u_tile_r0_c4 u_tile_r0_c5 u_tile_r1_c0 u_tile_r1_c1 u_tile_r1_c2 u_tile_r1_c3 u_tile_r1_c4 u_tile_r1_c5
    CHECK PASS

Bad inputs to the own check
---------------------------

Two bad inputs were made in ``$W/bad`` from the folder's copies by a scratch
script outside the repository:

* one M2 (20/0) shape of ``lrj_tile`` in the top's GDS moved 36 nm east
  (``path (0,356400;654912,356400) w=72 ... props={1=>VDD} -> path (144,356400;655056,356400) ...``)
* in the top's netlist, ``lrj_tile u_tile_r1_c5`` renamed to
  ``lrj_tile_v2 u_tile_r1_c5``.

Output::

    $ $PYTHON_EXE scripts/handoff_check.py $W/out/lrj_tile/lrj_tile.gds $W/bad/lrj_top.gds $W/out/lrj_tile/lrj_tile.v $W/out/lrj_top/lrj_top.v
    gds: lrj_tile and the 147 cells under it, 554583 shapes and 899299 instances, compared with the copy in lrj_top: 1 differences; placed 12 times
    netlist: lrj_tile (16 ports) from $W/out/lrj_tile/lrj_tile.v; lrj_top instantiates it 12 times: u_tile_r0_c0 ... u_tile_r1_c5
    error: gds: cell lrj_tile layer 20/0: the shapes differ (253983 in the tile's GDS, 253983 in the top's)
    CHECK FAIL
    exit 1

    $ $PYTHON_EXE scripts/handoff_check.py $W/out/lrj_tile/lrj_tile.gds $W/out/lrj_top/lrj_top.gds $W/out/lrj_tile/lrj_tile.v $W/bad/lrj_top.v
    gds: lrj_tile and the 147 cells under it, 554583 shapes and 899299 instances, compared with the copy in lrj_top: 0 differences; placed 12 times
    netlist: lrj_tile (16 ports) from $W/out/lrj_tile/lrj_tile.v; lrj_top instantiates it 11 times: u_tile_r0_c0 ... u_tile_r1_c4
    error: netlist: $W/bad/lrj_top.v instantiates lrj_tile 11 times, expected 12
    CHECK FAIL
    exit 1

    $ $PYTHON_EXE scripts/handoff_check.py ... $W/bad/truncated.gds ...     (the top's GDS cut to 1 MB)
    error: cannot read: RuntimeError: Unexpected end-of-file (position=999998, record number=79667, cell=BUFx5_ASAP7_75t_L), in file: $W/bad/truncated.gds in Layout.read
    CHECK FAIL
    exit 1

    $ $PYTHON_EXE scripts/handoff_check.py ... $W/bad/missing.v
    error: cannot read: FileNotFoundError: [Errno 2] No such file or directory: '$W/bad/missing.v'
    CHECK FAIL
    exit 1

Given a source folder whose ``final.gds`` is the moved-shape GDS, the target
stops before it copies anything and leaves no folder behind::

    handoff: $W/src_bad/lrj_top/final/final.gds is not the build/lrj_top/final/final.gds that $W/src/signoff/lrj_top.full judged
    handoff: not the files that sign-off judged; nothing handed off
    make: *** [mk/handoff.mk:57: handoff] Error 1

Resolved SDC
------------

The SDC files count each port budget from the mean clock arrival through
``at_mean_arrival``, a helper that the chip team does not have. The target
therefore also writes one resolved SDC for every level, mode and sign-off
corner beside each mode's SDC (``lrj_tile.func.ss.sdc`` and so on, 12 files).
``scripts/handoff_sdc.tcl`` runs twice for each of them:

* In OpenROAD it reads the kit's Liberty of the corner (and the tile's view
  of that corner for the top), the level's final database and the folder's
  SPEF of that corner. It then sets ``::clock_tree_built`` to 1, reads the
  mode's SDC as the flow does and writes it out with
  ``write_sdc -no_timestamp``. Each budget then counts from the register
  nearest the mean, which is named by ``-reference_pin``, and every clock is
  propagated.
* A fresh ``sta`` reads the kit's own Liberty, the folder's netlist and the
  resolved SDC. The check fails if the file names ``source``,
  ``at_mean_arrival``, ``mean_clock_arrival`` or ``clock_arrival``, if
  ``read_sdc`` stops or prints any warning or error, or if a clock is missing
  or ideal. Each file ends in ``CHECK PASS`` or ``CHECK FAIL`` in
  ``handoff_sdc.log``, and the first failure stops the target before the
  manifest is written.

Times are in ps and loads in fF, the units of the ASAP7 Liberty, because
``write_sdc`` writes no ``set_units``.

One file per corner
~~~~~~~~~~~~~~~~~~~

The register nearest the mean is not the same at SS, TT and FF, so a file of
one corner would move the budgets at another. The offsets below are each
reference pin's clock arrival minus the mean arrival of a corner, in ps. They
were printed by a probe session on the databases of runs 30 and 31 that read
the same inputs as the script and called the helper's own procedures. The
probe is not part of the project.

==================  ==========================================================  =====  =====  =====
Level, mode, clock  Reference pin, chosen at                                       SS     TT     FF
==================  ==========================================================  =====  =====  =====
top, func, clk      SS: ``u_framer.g_row[0].g_bank[1].g_entry[1].entry_q[34]``  +0.00  +0.48  +1.07
top, func, clk      TT: ``u_regs.status_shadow_q[1]``                           -6.26  +0.00  +3.58
top, func, clk      FF: ``cons_data_chain[492]``                                -8.40  -3.09  -0.00
top, func, hclk     SS: ``u_regs.r2_q[7]``                                      -0.01  +0.23  +0.40
top, func, hclk     FF: ``hrdata[16]``                                          -0.53  -0.22  -0.01
tile, shift, clk    SS: ``g_unit[5].u_dist_unit.product_exponent[2]``           +0.01  +1.15  +1.70
tile, shift, clk    FF: ``u_dist_array.g_candidate[61].distance[6]``            +7.10  +2.42  -0.00
==================  ==========================================================  =====  =====  =====

The tile's means in shift mode equal those in func mode at SS and FF (220.92
and 138.77 ps), and both modes choose the same pins.

The clock gates in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first resolved shift files of the tile named other reference pins than
the sign-off sessions had read (``timing/shift/CORNER/effective.sdc`` of the
tile's sign-off run), at all three corners. In the session only part of the
tile's registers had a clock arrival in shift mode::

    PROBE func registers 5881 of 5881
    PROBE shift registers 3229 of 5881

The kit's clock gates (``ICGx1_ASAP7_75t_R``, 102 in the tile and 192 in the
top) time the falling ``CLK`` to ``GCLK`` arc only
``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 by case
analysis, OpenSTA loses the clock behind every gate, and the mean moves to
that of the ungated registers. The script now reads each corner's sequential
Liberty from a temporary copy without that condition, and it stops if a file
has no such arc. The fresh ``sta`` still reads the kit's own files, because
it only reads the constraints. The flow never times shift mode, so its own
sessions are not affected, and in func mode the condition changes nothing
(the same pins before and after).

==================================  ==========================  ==========================
Tile, shift, SS                     kit's sequential Liberty    copy without the condition
==================================  ==========================  ==========================
registers with a clock arrival      3,229 of 5,881              5,881 of 5,881
mean clock arrival                  228.18 ps                   220.92 ps
reference pin                       ``u_step_ctrl.phase[0]``    ``g_unit[5].u_dist_unit.``
                                                                ``product_exponent[2]``
same pin as the sign-off session    no (7.25 ps off the mean)   yes
==================================  ==========================  ==========================

With the copy, all 12 files match the constraints that the sign-off sessions
recorded, line by line once ns and pF are taken as ps and fF (985 and 976
lines for the tile, 1,095 and 1,096 for the top). The tile was compared with
its sign-off files of 15:21 and again with those of a sign-off run at 22:16,
and the top with those of 17:46.

The run
~~~~~~~

This run used a second scratch folder as ``$W``, with ``$S`` a copy of the
earlier ``$S`` made by ``cp -a``. The target was run on it with
``THREADS=2`` and ``HANDOFF_DIR=$W/out``, and every other variable as in the
command above. It took 11 min 13 s, against 32 s without the resolved SDC.
Each OpenROAD session took 30 to 38 s and 1.2 GB for the tile, and 52 to
67 s and 1.8 GB for the top. The folder holds 33 files and 938 MB, and
``sha256sum -c MANIFEST`` passes. From the manifest and
``handoff_sdc.log``::

    # resolved SDC at SS TT FF: 12 read back by sta without a warning (handoff_sdc.log)
    lrj_tile.func.ss.sdc: 985 lines, 1 clocks
    CHECK PASS
    ...
    lrj_top.shift.ff.sdc: 1096 lines, 2 clocks
    CHECK PASS

=====================================  =======  ============  ===========================
File                                     Bytes  sha256        Reference pin of clk
=====================================  =======  ============  ===========================
lrj_tile/lrj_tile.func.ss.sdc          148,027  bc5ba8a287d1  ``g_unit[5]...``
lrj_tile/lrj_tile.func.tt.sdc          128,947  950a5135bd80  ``entries[67]``
lrj_tile/lrj_tile.func.ff.sdc          147,391  a665d05cd70a  ``u_dist_array...[61]...``
lrj_tile/lrj_tile.shift.ss.sdc         147,904  d9ef3f1761b9  ``g_unit[5]...``
lrj_tile/lrj_tile.shift.tt.sdc         128,824  7c6b6963a177  ``entries[67]``
lrj_tile/lrj_tile.shift.ff.sdc         147,268  9e043a47ba07  ``u_dist_array...[61]...``
lrj_top/lrj_top.func.ss.sdc            165,531  0ce527b4d54b  ``u_framer...entry_q[34]``
lrj_top/lrj_top.func.tt.sdc            155,747  369b866ce4f2  ``u_regs.status_shadow_q[1]``
lrj_top/lrj_top.func.ff.sdc            149,039  d79a4b4ddeb5  ``cons_data_chain[492]``
lrj_top/lrj_top.shift.ss.sdc           165,838  29fdc5a304f8  ``u_framer...entry_q[34]``
lrj_top/lrj_top.shift.tt.sdc           156,054  bfb8b1fcc87b  ``u_regs.status_shadow_q[1]``
lrj_top/lrj_top.shift.ff.sdc           149,346  de72560a5954  ``cons_data_chain[492]``
handoff_sdc.log                            642  2e0d3678206a
=====================================  =======  ============  ===========================

Bad inputs to the SDC check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bad input replaced ``lrj_tile/lrj_tile.func.ss.sdc`` in a copy of the
folder (``$W/bad/NAME``, with the tile's netlist beside it):

* ``helper``: the source SDC, which sources the helper.
* ``port``: the resolved file with ``cons_in_data[0]`` renamed to
  ``cons_in_data[99]``.
* ``ideal``: the resolved file without its ``set_propagated_clock`` line.
* ``missing``: no file.

Output, shortened where marked::

    $ HANDOFF_LEVEL=lrj_tile HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_FOLDER=$W/bad/helper sta -no_splash -exit scripts/handoff_sdc.tcl
    error: $W/bad/helper/lrj_tile/lrj_tile.func.ss.sdc names source: source /opt/signoff/sdc.tcl
    error: $W/bad/helper/lrj_tile/lrj_tile.func.ss.sdc names at_mean_arrival: set_input_delay {*}[at_mean_arrival clk] -max [expr {$hop_latest + $pin_match}] $hop_inputs
    ... (5 more lines that name at_mean_arrival)
    error: $W/bad/helper/lrj_tile/lrj_tile.func.ss.sdc leaves clock clk ideal
    lrj_tile.func.ss.sdc: 46 lines, 1 clocks
    CHECK FAIL
    exit 1

    $ ... HANDOFF_FOLDER=$W/bad/port ...
    error: $W/bad/port/lrj_tile/lrj_tile.func.ss.sdc read_sdc: Warning 366: lrj_tile.func.ss.sdc line 12, port 'cons_in_data[99]' not found.
    ... (lines 13 and 903 alike)
    CHECK FAIL
    exit 1

    $ ... HANDOFF_FOLDER=$W/bad/ideal ...
    error: $W/bad/ideal/lrj_tile/lrj_tile.func.ss.sdc leaves clock clk ideal
    CHECK FAIL
    exit 1

    $ ... HANDOFF_FOLDER=$W/bad/missing ...
    Error: handoff_sdc.tcl, 102 couldn't open "$W/bad/missing/lrj_tile/lrj_tile.func.ss.sdc": no such file or directory
    exit 1

The writing half stops as well when the kit's sequential Liberty has no
clock gate arc under that condition (run from a folder whose ``build/kit``
held copies without it)::

    Error: handoff_sdc.tcl, 102 build/kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib: no clock gate arc under that condition
    exit 1

A first version of the check read the file inside OpenSTA's
``with_output_to_variable``, which runs its body in a scope of its own. There
the file's variable was unknown, the error was swallowed, and a file with a
missing port passed. The check now captures the output itself and also
requires a clock, which catches a read that did nothing.

Not run
-------

* ``make handoff`` with its defaults, into build/handoff. It would refuse as
  shown above until the top is rebuilt on the new views and SDC and signed
  off again.
* A failing own check inside the target. The sign-off guard stops every bad
  source first, so the path that leaves ``HANDOFF_DIR.partial`` without a
  manifest was only read, never run.
* A failing resolved-SDC check inside the target. The loop stops at the
  first failing session (``bash -e`` with ``pipefail``, tried with ``false``
  in its place), so the folder stays ``.partial``, but that path was not run
  with the target.
* Any per-corner extraction (see the SPEF paragraph above), and any session
  that reads the hand-off files together (LEF, Liberty, netlists, SPEF and SDC
  in an STA).
* Any timing with the resolved SDC. The fresh ``sta`` reads the constraints
  and does not time the design, so slacks under these files were not
  compared with the sign-off slacks.

The SDC files of each mode ``source /opt/signoff/sdc.tcl`` and call its
``at_mean_arrival`` and OpenSTA's ``sta::`` commands, so they cannot be read
outside OpenROAD or OpenSTA with that file, which the hand-off does not
carry. The first folder of 21 files held no SDC written by ``write_sdc``
either. The manifest's commit is the checkout's commit at hand-off time, not
necessarily the one that built the databases, and ``HANDOFF_RUN`` names that
run.
