Release run of release 1.2
==========================

Release 1.2 puts spare cells into the base layers of both levels (Specification, Spare cells), adds the metal-only change stage (Specification, Metal-only changes), restores the margins that release 1.1 kept less of than the flow's, and proves every compare point of the tile's equivalence. Its layouts were built once, on a clean clone of d0c25b8, the release commit, with ``build/`` linked to an empty folder and the lock beside the clone. ``make pre-release`` passed on d0c25b8 first, in the candidate's build (5 of 5 in 271 s), so no step of the release run ran there for the first time.

- ``make signoff TILE_THREADS=8 TOP_THREADS=8 THREADS=8 SIGNOFF_JOBS=6``: both levels from synthesis to GDS, the whole sign-off of each (``record`` among its checks, against ``runs/signoff.csv`` of d0c25b8), the project's own checks, scan shift, the four-state reset check, flat timing and the GDS repeat.
- ``make build/handoff/power/summary.txt HANDOFF_POWER_JOBS=3``, started once the top's layout was done, and ``make handoff`` after ``make signoff``.
- The DRC of each level on four more draws (seeds 101 to 104). The tile's came from ``make drc-seeds-tile SIGNOFF_JOBS=2``, started once the tile's layout was done. The top's first draw came from ``make drc-seeds-top SIGNOFF_JOBS=2``. Its first draw took 89 minutes beside the run, so the target's loop was stopped after it had started seed 101, and seeds 102 to 104 ran side by side as the target's own command (``signoff run signoff/vlsu_top.toml --only drc --seed N -j 2 --out build/drc-seeds/vlsu_top-N``). The top's table was then written by ``scripts/drc_draws.py`` with the target's arguments.
- ``signoff run signoff/LEVEL.toml --release --out build/signoff-release/LEVEL`` for each level, beside the run, after ``make signoff`` had signed off the tile.

The release run's databases, DEF, netlists and GDS are those of the release candidate's build byte for byte (``runs/candidate_1_2.rst``): sha256 ``cd6022c295d7`` (tile GDS), ``25c471a0d3e1`` (tile ``11_eco.odb``), ``9d09ae621995`` (top GDS) and ``7260d3e51ac5`` (top ``9_eco.odb``). The dry runs of the change stage, made on copies of the candidate's databases, therefore ran on the release's.

Result of make signoff
----------------------

::

  signoff: tile-routed passed in 188 s
  signoff: top-routed passed in 475 s
  signoff: signoff-tile passed in 2220 s
  signoff: scan-shift passed in 21 s
  signoff: xcheck passed in 2 s
  signoff: flat-timing passed in 109 s
  signoff: gds-repeat passed in 17 s
  signoff: signoff-top passed in 4066 s
  signoff: own-checks on 15 jobs, 15 processors, no other step running
  signoff: own-checks passed in 2597 s
  signoff: 9 passed, 0 failed
  SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every step passed, in 9,072 s. The own checks' line says that no other step of ``make signoff`` ran beside them; the top's run under the release bars and three of the top's DRC draws did. The own power check's reports equal those of the candidate's run byte for byte (``build/power/final/reports/``), so the load beside it changed its time alone.

Sign-off
--------

::

  SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  figures: ... synth_cells=21185 cell_area_um2=3828.3 power_mw=4.1429 setup_slack_ns=0.077674 hold_slack_ns=0.025056
  PASS  record       17 of 17 items passed
  SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: ... synth_cells=22516 cell_area_um2=4804.5 power_mw=43.284 setup_slack_ns=0.087719 hold_slack_ns=0.016006
  PASS  levels       build/signoff/vlsu_tile/report.json says PASS
  PASS  record       18 of 18 items passed

Under the release bars, on the same build::

  SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release: true`` with nothing open and nothing not run (tile 3,372 s, top 2,809 s). The top's ``levels`` read the tile's report of ``make signoff``, and each ``record`` compared every figure with ``runs/signoff.csv`` of d0c25b8, which the release run reproduced.

=================================  ==========================  ==========================
figure                             release 1.1                 release 1.2
=================================  ==========================  ==========================
setup at SS, sign-off              tile +40.4, top +22.2 ps    tile +77.7, top +87.7 ps
hold at FF, sign-off               tile +23.7, top +15.3 ps    tile +25.1, top +16.0 ps
flat timing, setup and hold        +38.8 and +16.1 ps          +114.8 and +16.0 ps
tile ``rtl`` compare points        6 on random runs            all proved
placed cells, tile, no taps        25,999                      26,238, 156 spares among them
cells, top, no taps                30,865                      30,916, 442 spares among them (ceiling 32,000)
routed utilization, tile           53.76%                      54.20%
static drop at full load           0.238%, 0.588%              0.216%, 0.553%
power at the workload, sign-off    4.315, 45.32 mW             4.143, 43.28 mW
mutants, all and control           tile 100/100, top 96.7/100  tile 100/100, top 93.3/100
coverage, lines and branches       100% at both levels         100% at both levels
signal nets open, router           0 of 26,206 and 34,896      0 of 26,278 and 34,481
=================================  ==========================  ==========================

The top's mutant check drew two survivors. Survivor 18 is release 1.1's (stream 1's control clock gate held open). Survivor 6, a term of tile 3's free-entry prefix tree, changes the insertion unit's writes: the locked bench reaches it in nine runs, but without assertions the duplicate entry is granted with its original and the bank port sees one request. The candidate's record read it as power-only, which was wrong. A unit test added after this run catches it (``runs/mutant_survivor_6.rst``).

Project checks
--------------

==============================  ======================================================================
check                           result
==============================  ======================================================================
utilization (tile)              54.20%, 3,858.1 um2 of cells with 1,020 taps, band 53.5 to 54.5%
spare cells                     tile 12 groups of 13 cells, reach 25.5 um of 27.4; top 34 groups, 28.9 um of 31.6; 300 and 850 inputs tied, 132 and 374 outputs open, no spare on another net
clock gating                    tile 98.2% of 3,527 flops, top 98.1% of 5,230, 8 of 8 root gates
SLVT share                      tile 1.9% of 26,238 cells, top 6.0% of 30,916
strips                          1,932 repeaters on the paths of 1,920 bank ports, all in the strips
power ratios                    idle 3.7%, one stream 37.6% of 46.613 mW, typical corner
release 1.1 power targets       all three MET (below)
drop of both levels, 1.25x      VDD 0.96%, VSS 0.84% (limit 3%), each tile at its sign-off's 4.143 mW
flat timing                     setup +114.8 ps at SS, hold +16.0 ps at FF; reset gate path +175.1 ps at SS, +91.6 ps hold at FF
scan shift                      6 chains of the tile, 52 of the top, 0 wrong bits
four-state reset                ``XCHECK PASS``
GDS repeat                      one hash, ``cd6022c295d7``
==============================  ======================================================================

Flat timing also reports what the top spends of the tile's budgets on its one path without a flop: ``rst_n`` arrives 188.0 ps after the tile's mean register arrival (``u_tile5``, budget 215 ps), and ``u_tile1/ins_ready[2]`` needs 749.7 ps outside the tile (budget 740 ps). The top of release 1.2 therefore spends 9.7 ps more than the tile's output budget gives it. The path keeps +175.1 ps end to end, and the top's sign-off times it through the tile's views, so no check fails, but the specification asks for the budgets to be set anew when a top spends more than them (Specification, Timing budgets). That needs the tile laid out again and both levels signed off again, and was not done.

DRC on five draws
-----------------

Sign-off's DRC runs the flow's deck on a draw of windows 10 um across, 36 of the tile's 88 and 162 of the top's 810, and does not judge the rules that the kit's own cells break. Four more draws of each level (``build/drc-seeds/``, by ``scripts/drc_draws.py``):

::

  vlsu_tile: die 105.984 x 70.740 um, 88 windows (11 x 8)

  draw        windows    new     so far   judged  stock (rules)  status
  release          36     36   36 (41%)        0     16313 (12)    pass
  seed-101         36     23   59 (67%)        0     15389 (13)    pass
  seed-102         36     11   70 (80%)        0     16463 (13)    pass
  seed-103         36      4   74 (84%)        0     16387 (13)    pass
  seed-104         36      6   80 (91%)        0     16059 (13)    pass

  80 of 88 windows drawn over 5 draws, 8 never drawn

  vlsu_top: die 446.976 x 172.800 um, 810 windows (45 x 18)

  draw        windows    new     so far   judged  stock (rules)  status
  release         162    162  162 (20%)        0    136068 (19)    pass
  seed-101        162     66  228 (28%)        0    137185 (19)    pass
  seed-102        162     52  280 (35%)        0    134627 (18)    pass
  seed-103        162     45  325 (40%)        0    135823 (19)    pass
  seed-104        162     40  365 (45%)        0    134303 (18)    pass

  365 of 810 windows drawn over 5 draws, 445 never drawn

No draw found a judged marker. The five draws covered 80 of the tile's 88 windows and 365 of the top's 810. The rest of each die was never drawn.

Power
-----

==============  ===========  ===========  ===========  ==================  =====================
run             release 1.0  release 1.1  release 1.2  of full load, 1.2   target of 1.1
==============  ===========  ===========  ===========  ==================  =====================
full load       49.510 mW    48.798 mW    46.614 mW    100%                at most 49.5101 mW
one stream      21.012 mW    18.425 mW    17.539 mW    37.6%               below 21.0120 mW, at most 38%
idle            3.490 mW     1.931 mW     1.707 mW     3.7%                below 3.4897 mW, at most 6%
==============  ===========  ===========  ===========  ==================  =====================

Figures from the hand-off's power simulation of this build (``build/handoff/power/summary.txt``, 4,224 s beside the sign-offs), at the typical corner on the final netlists of both levels with their parasitics. The own power check repeats them on the same netlists::

  MET power_target_one_stream vlsu_top: 37.6% of full load against at most 38%, 17.5391 mW against below 21.0120 mW, release 1.1 target, typical corner
  MET power_target_idle vlsu_top: 3.7% of full load against at most 6%, 1.7070 mW against below 3.4897 mW, release 1.1 target, typical corner
  MET power_target_workload vlsu_top: 46.6135 mW against at most 49.5101 mW, release 1.1 target, typical corner

Each tile draws 4.44 to 4.46 mW at full load (release 1.1: 4.72 mW), and the top's own logic 11.00 mW (11.04). Power by unit on the same netlists is in ``runs/reports/power_breakdown_1_2.txt``, taken on the candidate's build, whose netlists are these and whose parasitics differ from these only in the SPEF's date line.

Hand-off
--------

``make -j3 handoff`` wrote 137 files and the manifest in the release run's clone (283 s after the power simulation above; the manifest names commit d0c25b8). Its power table is the one above, its drop of both levels at 1.25 times full load the own check's (VDD 0.96%, VSS 0.84%), and its view check, ``scan_en`` timing and clock insertion delays are those of the integration notes. The constraints resolved for each mode and corner read back with the same slack as the delivered ones at the worst endpoints:

=========  ======  ========  ==================  ==================
level      mode    corner    worst setup         worst hold
=========  ======  ========  ==================  ==================
vlsu_tile  func    slow      +77.7 ps            +52.4 ps
vlsu_tile  func    fast      +167.2 ps           +25.1 ps
vlsu_top   func    slow      +88.1 ps            +31.4 ps
vlsu_top   func    fast      +356.3 ps           +16.0 ps
vlsu_top   shift   slow      +681.1 ps           +40.4 ps
=========  ======  ========  ==================  ==================

These come from OpenSTA on the delivered SPEF, and every end keeps the flow's margins: 20 ps of setup at the slow corner, and 25 ps (tile) and 15 ps (top) of hold at either corner. Sign-off extracts its own parasitics and reads the top's setup at +87.7 ps.

Pictures
--------

The routed layouts of this run are ``doc/images/vlsu_tile_routed.png`` and ``doc/images/vlsu_top_routed.png`` (written by the layout flow), and the drop maps of both levels are in ``doc/images/ir/`` (from the hand-off). The pictures by unit, ``doc/images/vlsu_tile_units.png`` and ``doc/images/vlsu_top_units.png``, were drawn again from this run's layouts (``make tile-unit-picture top-unit-picture``) and equal the committed ones byte for byte.

.. image:: ../doc/images/vlsu_top_routed.png
   :alt: routed top of release 1.2

.. image:: ../doc/images/vlsu_tile_units.png
   :alt: routed tile of release 1.2 by unit, with the spare groups framed

.. image:: ../doc/images/vlsu_top_units.png
   :alt: routed top of release 1.2 by unit, with the spare groups framed

Not run or not checked here
---------------------------

- The own checks ran beside the top's run under the release bars and three of the top's DRC draws, not alone as the step's line says; their reports equal the candidate's byte for byte.
- The top's DRC draws 102 to 104 ran as the target's own command, side by side, not from the target's loop, and its table was written with the target's arguments by hand.
- The dry runs of the change stage and the power by unit were not run again on this build. They ran on the candidate's build, whose databases and netlists are these byte for byte.
- The top spends 9.7 ps more than the tile's ``ins_ready`` output budget (Project checks, above). The budgets were not set anew.
- DRC left 8 of the tile's windows and 445 of the top's unchecked over five draws, and no check extracts devices.
- Sign-off's mutant draw at the top keeps survivors 6 and 18. Survivor 6 is caught by a unit test written after the release commit (``runs/mutant_survivor_6.rst``), survivor 18 by the link's assertion in ``make unit``.
