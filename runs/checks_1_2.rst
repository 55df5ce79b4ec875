Checks ahead of release 1.2
===========================

These runs use copies of release 1.1's build (synthesis, both layouts and the tile's sign-off folder), with the flow and configuration at the commits named in each section. The machine was shared with other work, and these runs were held to four processors between them, so their times are longer than on a quiet machine.

Power step on more jobs
-----------------------

The own power check (``make own-power``) builds one simulation of the bench on both final netlists, runs the idle, one-stream and workload runs, and reports each in a timer session of its own. Release 1.1's release run gave it three jobs, and it took 4,005 s of the own checks' 4,066 s, the last step of ``make signoff``. From 895b8f6 ``make signoff`` runs the own checks alone after both sign-offs and the short checks, with ``CHECK_JOBS`` set to the processor count, and the three runs are simulated side by side as they were already reported.

Nothing in the reports follows the job count. The results are taken in the runs' order, not as the sessions finish, and each run's files carry the run's name alone. Every timer session keeps one thread whatever the count, and the simulation runs in one thread. The dumps carry no date. The job count reaches only the build folder: the generated C++ is grouped into one compile unit per job.

``make own-power CHECK_JOBS=4`` ran at 895b8f6 on the copied final netlists and parasitics of release 1.1 (``build/power/final``) in 3,793 s, against the release run's 4,005 s on three jobs. Its reports were compared with the release run's (``cmp``):

===================================  ===========================================
file                                 against the release run's
===================================  ===========================================
``reports/idle.figures.txt``         equal
``reports/one_stream.figures.txt``   equal
``reports/workload.figures.txt``     equal
``summary.json``                     equal
===================================  ===========================================

The timer logs, the three dumps, the cell models, the plain netlists and both renamed SPEF files are equal too, and so are the tables and verdicts that the check prints. The bench logs and the build folder differ only in the checkout's path and, in the build, in the number of compile units.

=====================  ================  ===========================
phase                  three jobs        four jobs (shared)
=====================  ================  ===========================
simulation build       1,801 s           1,999 s
three simulations      389 s, in turn    164 s, side by side
three timer sessions   1,801 s           1,616 s
whole check            4,005 s           3,793 s
=====================  ================  ===========================

The build's conversion to C++ runs mostly in one thread and each timer session in one, so more jobs shorten only the compilation and the simulations. One idle session was tried with three timer threads on the same inputs: it gave the same ``idle.figures.txt``, byte for byte, in 1,398 s, using 1.2 processors on average, so the walk over the cells stays in one thread and more threads would gain little. Only the idle run was tried.

Tile power in the top's drop
----------------------------

Release 1.1's top configuration gave each tile a fixed 4.41 mW (``power.macro_mw.vlsu_tile``), release 1.0's figure, in the top's power and drop analysis. The tile's own sign-off in release 1.1 measured 4.315 mW at the workload (``power_mw`` in its ``report.json``). Without the entry, sign-off takes a hardened block's power from that block's own run. The top's ir check does not name the figure in its report, but its drop script lists every instance's watts, and each tile there reads 0.004315365853752851 W, the tile's ``power_mw`` exactly.

The own drop check (``scripts/ir_levels.py``) now reads the tile's ``power_mw`` and fails when the top's run gave any tile another power. On the top's run with the fixed figure it fails::

    FAIL ir_drop_levels: the top's ir run gave 8 of its 8 tiles 4.410 mW, and the tile's own sign-off measured 4.315 mW; a fixed power.macro_mw in the top's configuration?

Both top runs were ``signoff run signoff/vlsu_top.toml --only ir -j 4`` on the copied layouts and the tile's copied sign-off, the first with the entry (``build/so/top_ir_before``, 677 s) and the second without it at 02fc81a (``build/so/top_ir``, 1,002 s). The first repeats the release run's figures exactly. ``make own-ir CHECK_IR_TOP=...`` read each. The first column's figures of both levels come from the check as it was before 02fc81a, since the new one fails there.

=========================================  ====================  ====================
figure                                     tiles at 4.41 mW      tiles at 4.315 mW
=========================================  ====================  ====================
top, VDD                                   0.588%, 4.12 mV       0.576%, 4.03 mV
top, VSS (a spine cell)                    0.543%, 3.80 mV       0.542%, 3.80 mV
bumps to the worst tile's pins, VDD, VSS   4.12, 3.42 mV         4.03, 3.34 mV
both levels at 1.25 times full load        1.03%, 0.90%          1.02%, 0.89%
=========================================  ====================  ====================

The worst tile stays ``u_tile4`` in the north row. The drop maps in ``doc/images/ir/`` were not redrawn.

Pre-release steps
-----------------

``make pre-release PRE_RELEASE_JOBS=4`` ran at cba92d0 on the copied layouts (tile at ``final``, top at ``9_eco``) and passed all five steps in 1,515 s, while the power simulation and a DRC draw shared the same four processors.

==========================  ========  ==========================================================
step                        seconds   result
==========================  ========  ==========================================================
``xcheck``                  3         ``XCHECK PASS``
``unit``                    275       tile, top, stream and stream pair pass, the mutant stopped
``locked-bench-tile``       415       lock, design and bench (15 of 15 items) pass
``locked-bench-top``        781       lock, design and bench (16 of 16 items) pass
``scan-shift``              40        ``SCAN PASS``, 6 chains in the tile and 52 at the top
==========================  ========  ==========================================================

With ``PRE_RELEASE_STEPS="xcheck scan-shift-tile" SCAN_BREAK=2`` the target counts the broken chain as a failed step and fails (1 passed, 1 failed).

DRC draws
---------

``make drc-seeds-tile DRC_SEEDS=101 SIGNOFF_JOBS=4`` ran the tile's DRC once more on the copied layout at cba92d0 (``build/drc-seeds/vlsu_tile-101``) and counted the windows against the release run's draw (the copied ``build/signoff/vlsu_tile``). It took 2,983 s at a lower priority than the power simulation and the pre-release steps on the same four processors, against 2,322 s for the release run's DRC on six. Its table (``build/drc-seeds/vlsu_tile.txt``)::

    vlsu_tile: die 105.984 x 70.740 um, 88 windows (11 x 8)

    draw        windows    new     so far   judged  stock (rules)  status
    release          36     36   36 (41%)        0     16220 (10)    pass
    seed-101         36     24   60 (68%)        0     16224 (10)    pass

    60 of 88 windows drawn over 2 draws, 28 never drawn

A window is placed by the layers that cover it in its own GDS (each file holds every shape that touches the window), on the die's grid of 11 by 8 windows. The release run's draw and that of the record run before it gave the same 36 windows at both levels, and the top's release draw placed its 162 windows on its 45 by 18 grid without a clash. The script fails on a folder without a report, a report whose drc note it cannot read, and a folder with fewer window files than the report counts, each seen on a doctored copy. The top was not drawn again: its DRC took 3,248 s on six processors in the release run, and the machine was not quiet.
