Release run of release 1.3
==========================

Release 1.3 gates each stream's ``cmd_ready`` with the stream's synchronized reset, so that no command is taken in a cycle in which the stream is in reset (Design review, R13), and lays the top out again with its global route stage narrowed (``runs/candidate_1_3.rst``). Its layouts were built once, on a clean clone of ff95ecb, the release commit, with ``build/`` linked to an empty folder and the lock beside the clone. ``make pre-release`` passed on bcd4eaf first, in the candidate's build (5 of 5 in 345 s); ff95ecb adds only its record.

- ``make signoff TILE_THREADS=8 TOP_THREADS=8 THREADS=8 SIGNOFF_JOBS=6``: both levels from synthesis to GDS, the whole sign-off of each (``record`` among its checks, against ``runs/signoff.csv`` of ff95ecb), the project's own checks, scan shift, the four-state reset check, flat timing and the GDS repeat.
- ``make build/handoff/power/summary.txt HANDOFF_POWER_JOBS=3``, started once the top's layout was done, and ``make -j3 handoff`` once the top's sign-off had passed, beside the own checks.
- ``signoff run signoff/LEVEL.toml --release --out build/signoff-release/LEVEL`` for each level beside the run: the tile's from the end of the layouts (``-j 4``), the top's once ``make signoff`` had signed off the tile (``-j 5``).
- The top's DRC on four more draws (seeds 101 to 104), each as the target's own command (``nice -n 10 signoff run signoff/vlsu_top.toml --only drc --seed N -j 2 --out build/drc-seeds/vlsu_top-N``), two at a time beside the run, and the table by ``scripts/drc_draws.py`` with the target's arguments. The tile's GDS is release 1.2's byte for byte, so its draws were not repeated.

The release run's GDS, DEF and databases are those of the candidate's build byte for byte: sha256 ``cd6022c295d7`` (tile GDS, release 1.2's), ``25c471a0d3e1`` (tile ``11_eco.odb``), ``b8ca4db80ca4`` (top GDS) and ``9ce17f013e8c`` (top ``9_eco.odb``).

Result of make signoff
----------------------

::

  signoff: tile-routed passed in 140 s
  signoff: top-routed passed in 291 s
  signoff: signoff-tile passed in 1474 s
  signoff: scan-shift passed in 26 s
  signoff: xcheck passed in 3 s
  signoff: flat-timing passed in 196 s
  signoff: gds-repeat passed in 29 s
  signoff: signoff-top passed in 3256 s
  signoff: own-checks on 15 jobs, 15 processors, no other step running
  signoff: own-checks passed in 2433 s
  signoff: 9 passed, 0 failed
  SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every step passed, in 7,303 s. The own checks' line says that no other step of ``make signoff`` ran beside them. The top's two last DRC draws, the landing checks' dry run on a clean clone of 7957858 and ``make handoff`` did. The own power check's figures equal those of the hand-off's power simulation, which ran beside the sign-offs on the same netlists.

Sign-off
--------

::

  SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  figures: ... synth_cells=21185 cell_area_um2=3828.3 power_mw=4.1429 setup_slack_ns=0.077674 hold_slack_ns=0.025056
  SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  figures: ... synth_cells=22386 cell_area_um2=4739.1 wire_length_um=3.583e+05 power_mw=43.081 setup_slack_ns=0.068644 hold_slack_ns=0.015231
  PASS  levels       1 of 1 items passed
  PASS  record       18 of 18 items passed

Under the release bars, on the same build::

  SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release: true`` with nothing open and nothing not run (tile 2,490 s, top 3,569 s). The top's ``levels`` read the tile's report of ``make signoff``, and each ``record`` compared every figure with ``runs/signoff.csv`` of ff95ecb, which the candidate's sign-off wrote and the release run reproduced.

=================================  ==========================  ==========================
figure                             release 1.2                 release 1.3
=================================  ==========================  ==========================
setup at SS, sign-off              tile +77.7, top +87.7 ps    tile +77.7, top +68.6 ps
hold at FF, sign-off               tile +25.1, top +16.0 ps    tile +25.1, top +15.2 ps
flat timing, setup and hold        +114.8 and +16.0 ps         +91.9 and +15.1 ps
synthesized cells, top             22,516                      22,386
cells, top, no taps                30,916, 442 spares          29,815, 442 spares
cell area, top                     4,804.5 um2                 4,739.1 um2
routed wire, top                   350,440 um                  358,304 um
static drop at full load           0.216%, 0.553%              0.216%, 0.570%
power at the workload, sign-off    4.143, 43.28 mW             4.143, 43.08 mW
mutants, all and control           tile 100/100, top 93.3/100  tile 100/100, top 93.3/100
coverage, lines and branches       100% at both levels         100% at both levels
signal nets open, router           0 of 26,278 and 34,481      0 of 26,278 and 33,541
=================================  ==========================  ==========================

The top's mutant check drew survivors 6 and 18 again, the same as in release 1.2; both are caught by ``make unit`` (``runs/mutant_survivor_6.rst``, ``runs/mutant_survivors.rst``).

Project checks
--------------

==============================  ======================================================================
check                           result
==============================  ======================================================================
utilization (tile)              54.20%, 3,858.1 um2 of cells with 1,020 taps, band 53.5 to 54.5%
spare cells                     tile 12 groups of 13 cells, reach 25.5 um of 27.4; top 34 groups, 28.8 um of 31.6; 300 and 850 inputs tied, 132 and 374 outputs open, no spare on another net
clock gating                    tile 98.2% of 3,527 flops, top 98.1% of 5,230, 8 of 8 root gates
SLVT share                      tile 1.9% of 26,238 cells, top 6.8% of 29,815
strips                          2,022 repeaters on the paths of 1,920 bank ports, all in the strips
power ratios                    idle 3.7%, one stream 37.5% of 46.418 mW, typical corner
release 1.1 power targets       all three MET (below)
drop of both levels, 1.25x      VDD 0.96%, VSS 0.84% (limit 3%), each tile at its sign-off's 4.143 mW
flat timing                     setup +91.9 ps at SS, hold +15.1 ps at FF; reset gate path +204.4 ps at SS, +93.2 ps hold at FF
scan shift                      6 chains of the tile, 52 of the top, 0 wrong bits
four-state reset                ``XCHECK PASS``
GDS repeat                      one hash, ``cd6022c295d7``
==============================  ======================================================================

Flat timing reads the tile's budgets as used: ``rst_n`` arrives 202.5 ps after the tile's mean register arrival (``u_tile6``, budget 215 ps), and ``u_tile0/ins_ready[3]`` needs 727.5 ps outside the tile (budget 740 ps). The path keeps +204.4 ps end to end at the slow corner. Release 1.2's top needed 749.7 ps there.

DRC
---

Sign-off's DRC runs the flow's deck on a draw of windows 10 um across, 36 of the tile's 88 and 162 of the top's 810, and does not judge the rules that the kit's own cells break. Four more draws of the top (``build/drc-seeds/``, by ``scripts/drc_draws.py``, 3,335 to 3,851 s each):

::

  vlsu_top: die 446.976 x 172.800 um, 810 windows (45 x 18)

  draw        windows    new     so far   judged  stock (rules)  status
  release         162    162  162 (20%)        0    139142 (17)    pass
  seed-101        162     65  227 (28%)        0    139093 (19)    pass
  seed-102        162     48  275 (34%)        0    137428 (19)    pass
  seed-103        162     46  321 (40%)        0    137587 (19)    pass
  seed-104        162     42  363 (45%)        0    136353 (18)    pass

  363 of 810 windows drawn over 5 draws, 447 never drawn

No draw found a judged marker. The five draws covered 363 of the top's 810 windows, and 447 were never drawn. The tile's GDS is release 1.2's, whose five draws covered 80 of its 88 windows with no judged marker (``runs/release_1_2.rst``); they were not run again.

Power
-----

==============  ===========  ===========  ==================  =====================
run             release 1.2  release 1.3  of full load, 1.3   target of 1.1
==============  ===========  ===========  ==================  =====================
full load       46.614 mW    46.418 mW    100%                at most 49.5101 mW
one stream      17.539 mW    17.418 mW    37.5%               below 21.0120 mW, at most 38%
idle            1.707 mW     1.724 mW     3.7%                below 3.4897 mW, at most 6%
==============  ===========  ===========  ==================  =====================

Figures from the hand-off's power simulation of this build (``build/handoff/power/summary.txt``, 2,489 s beside the sign-offs), at the typical corner on the final netlists of both levels with their parasitics. The own power check repeats them on the same netlists::

  MET power_target_one_stream vlsu_top: 37.5% of full load against at most 38%, 17.4182 mW against below 21.0120 mW, release 1.1 target, typical corner
  MET power_target_idle vlsu_top: 3.7% of full load against at most 6%, 1.7238 mW against below 3.4897 mW, release 1.1 target, typical corner
  MET power_target_workload vlsu_top: 46.4182 mW against at most 49.5101 mW, release 1.1 target, typical corner

Each tile draws 4.44 to 4.47 mW at full load (release 1.2: 4.44 to 4.46 mW), and the top's own logic 10.78 mW (11.00). The power by unit was not taken on this build.

Hand-off
--------

``make -j3 handoff`` wrote 137 files and the manifest in the release run's clone (337 s after the power simulation above, beside the own checks; the manifest names commit ff95ecb). Its power table is the one above, its drop of both levels at 1.25 times full load the own check's (VDD 0.96%, VSS 0.84%), and its view check, ``scan_en`` timing and clock insertion delays are those of the integration notes. The constraints resolved for each mode and corner read back with the same slack as the delivered ones at the worst endpoints:

=========  ======  ========  ==================  ==================
level      mode    corner    worst setup         worst hold
=========  ======  ========  ==================  ==================
vlsu_tile  func    slow      +77.7 ps            +52.4 ps
vlsu_tile  func    fast      +167.2 ps           +25.1 ps
vlsu_top   func    slow      +68.1 ps            +31.0 ps
vlsu_top   func    fast      +350.2 ps           +15.2 ps
vlsu_top   shift   slow      +675.8 ps           +48.7 ps
=========  ======  ========  ==================  ==================

These come from OpenSTA on the delivered SPEF, and every end keeps the flow's margins: 20 ps of setup at the slow corner, and 25 ps (tile) and 15 ps (top) of hold at either corner. Sign-off extracts its own parasitics and reads the top's setup at +68.6 ps.

Pictures
--------

The routed top of this run is ``doc/images/vlsu_top_routed.png`` (written by the layout flow), and the drop maps of both levels are in ``doc/images/ir/`` (from the hand-off). The routed tile's picture is release 1.2's, and equals this run's byte for byte. The top's picture by unit, ``doc/images/vlsu_top_units.png``, was drawn from this run's layout (``make top-unit-picture``).

.. image:: ../doc/images/vlsu_top_routed.png
   :alt: routed top of release 1.3

.. image:: ../doc/images/vlsu_top_units.png
   :alt: routed top of release 1.3 by unit, with the spare groups framed

Not run or not checked here
---------------------------

- The top's DRC draws ran as the target's own command, two at a time and niced, not from the target's loop, and the table was written with the target's arguments by hand. The tile's draws are release 1.2's, on the same GDS.
- The dry runs of the change stage and the power by unit were not run on this build. The tile's dry run used release 1.2's tile database, which is this one; the top's used release 1.2's top.
- Sign-off's mutant draw at the top keeps survivors 6 and 18, both caught by ``make unit``.
- DRC left 8 of the tile's windows (release 1.2's draws) and 447 of the top's unchecked over five draws, and no check extracts devices.
