Release run of release 1.1
==========================

Release 1.1 recovers power in the idle and one-stream runs with no change of function (``runs/power_breakdown_1_0.rst``, ``runs/power_changes_1_1.rst``), and adds the repair stage's rounds and the ``ins_ready`` probe. Its layouts were built once, on a clean clone of 5011054 with ``build/`` linked to an empty folder and the lock beside the clone:

- ``make signoff TILE_THREADS=8 TOP_THREADS=8 THREADS=8 SIGNOFF_JOBS=6``: both levels from synthesis to GDS, the whole sign-off of each, the project's own checks, scan shift, the four-state reset check, flat timing and the GDS repeat;
- ``make build/handoff/power/summary.txt``, started once the top's layout was done: the hand-off's power simulation of both final netlists;
- ``make power-breakdown BREAKDOWN_WORK=build/power/handoff``: power by unit on those netlists (1,789 s);
- ``make ins-ready-probe PROBE_ENDPOINT='ins_ready[2]'`` on the tile.

Result of make signoff
----------------------

::

    signoff: tile-routed passed in 168 s
    signoff: top-routed passed in 378 s
    signoff: signoff-tile FAILED after 2202 s
    signoff: scan-shift passed in 19 s
    signoff: xcheck FAILED after 2 s
    signoff: flat-timing passed in 73 s
    signoff: gds-repeat passed in 10 s
    signoff: signoff-top FAILED after 3383 s
    signoff: own-checks passed in 4066 s
    signoff: 6 passed, 3 failed
    SIGNOFF FAIL vlsu_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vlsu_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Six of nine steps passed. The two sign-offs failed only at ``record``, because the figures had moved from release 1.0's as intended (tile power 4.416 to 4.315 mW and wire length 236,879 to 243,643 um; top setup slack 128.2 to 22.2 ps), and the top's ``levels`` failed because the tile's run had failed. The four-state reset check failed on the new gate assertions, which fired once at the clock edge where the synchronized reset rises (``runs/power_changes_1_1.rst``). Commit 0cf3a9c changes those assertions and nothing else, and synthesis of 0cf3a9c gives both levels' netlists byte for byte equal to those of this run (sha256 9740a78b2294 for the tile, fdcdfb88c315 for the top), so the layouts stand for it; ``make xcheck``, ``make unit`` and the bench of both levels pass at 0cf3a9c.

Sign-off at the release commit
------------------------------

On the same build, in a clean clone of 0cf3a9c, each level was signed off again with ``--record``, which wrote the new figures into ``runs/signoff.csv``; the renewed file is commit 6a253e7, release 1.1. The tile's run passed whole (``SIGNOFF PASS vlsu_tile: 27 passed``, 3,043 s). The top's run passed every check but ``levels``, which it reads at its start, when the tile's run had not yet written its report (``no run of its own has judged this GDS``, 4,099 s). Each level was then judged with the release bars (``signoff run signoff/LEVEL.toml --release --out build/signoff-release/LEVEL``), under which an open item fails and the figures are compared with the record, the top after the tile's record run had passed::

    SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``release: true`` (tile 2,999 s, top 3,608 s, side by side for most of their time). The top's ``levels`` read the tile's record run, and its ``record`` compared 18 of 18 figures with the renewed file.

====================================  ======================  ======================
figure                                vlsu_tile               vlsu_top
====================================  ======================  ======================
setup at SS, sign-off                 +40.4 ps                +22.2 ps
hold at FF, sign-off                  +23.7 ps                +15.3 ps
placed cells                          25,999                  30,865 (ceiling 32,000)
routed utilization                    53.76%
static drop at the workload           0.238%                  0.588%
power at the workload, sign-off       4.315 mW                45.32 mW
mutants, all and control              100% and 100%           96.7% and 100%
====================================  ======================  ======================

Flat timing of both levels: setup +38.8 ps at SS (``cmd_valid[2]`` into the stream's command count), hold +16.1 ps at FF. The own checks gave clock gating 98.2% and 98.1% with 8 of 8 root gates, SLVT 2.4% and 6.0%, tile utilization 53.76%, all 2,324 repeaters of the bank ports' paths in the strips, idle 4.0% and one stream 37.8% of 48.80 mW at the typical corner with all three release 1.1 targets named met, and a drop of both levels at 1.25 times full load of 1.03% (VDD) and 0.90% (VSS), with each tile taken at release 1.0's 4.41 mW. Scan shift passed through all 6 chains of the tile and all 52 of the top.

Power
-----

=========================  ===============  ===============  ==============
run                        release 1.0      release 1.1      target of 1.1
=========================  ===============  ===============  ==============
full load                  49.510 mW        48.798 mW        at most 49.5101 mW
one unit-stride stream     21.012 mW        18.425 mW        below 21.0120 mW
one stream of full load    42.4%            37.8%            at most 38%
idle                       3.490 mW         1.931 mW         below 3.4897 mW
idle of full load          7.0%             4.0%             at most 6%
=========================  ===============  ===============  ==============

Figures from the hand-off's power simulation of this build (``build/handoff/power/summary.txt``), which the own power check repeats on the same netlists and dumps. By unit (``runs/reports/power_breakdown_1_1.txt``), a tile draws 1,786 uW with one stream against 2,013 uW in release 1.0: the window's clock network 71 uW against 244 uW and the shared tree 157 uW against 259 uW, since the entry gates' clock pins stop when their group is not written, and the completion unit 67 uW against 126 uW. The top's command links draw 738 uW idle against 1,540 uW, since the fields stop at the mask; what remains is the ports' input buffers and the wires from them to the masks. The age-matrix blocks' clock network rose from 260 to 360 uW a tile with one stream, in part because the tree's buffers are now split differently between the shared tree and the units.

One stream meets its 38% by 0.2 points. The cost is on the command inputs: each ``cmd_valid`` now drives the 47 masks of its stream as well, and the top's thinnest setup path moved there (+22.2 ps at SS in sign-off, which keeps the flow's 20 ps margin).

Hand-off
--------

``make -j3 handoff`` wrote 137 files and the manifest in the release run's clone (464 s; the manifest names commit 5011054, whose layouts these are). Its power table is the one above, its drop of both levels at 1.25 times full load the own check's (VDD 1.03%, VSS 0.90%), and its view check, scan_en timing and clock insertion delays are those of the integration notes. The constraints resolved for each mode and corner read back with the same slack as the delivered ones at the worst endpoints:

=========  ======  ========  ==================  ==================
level      mode    corner    worst setup         worst hold
=========  ======  ========  ==================  ==================
vlsu_tile  func    slow      +39.9 ps            +57.6 ps
vlsu_tile  func    fast      +100.9 ps           +25.1 ps
vlsu_top   func    slow      +18.5 ps            +34.8 ps
vlsu_top   func    fast      +359.3 ps           +15.5 ps
vlsu_top   shift   slow      +683.1 ps           +37.2 ps
=========  ======  ========  ==================  ==================

These come from OpenSTA on the delivered SPEF. Sign-off extracts its own parasitics and reads the top's setup at +22.2 ps and its hold at +15.3 ps; OpenSTA's worst setup at the top, +18.5 ps at the slow corner, lies under the flow's 20 ps margin.

Not run or not checked here
---------------------------

``make signoff`` did not run whole on the release commit: its layouts, own checks, scan shift, flat timing and GDS repeat come from 5011054, its four-state reset check and both sign-offs from 0cf3a9c and the release commit on the same build, as above. The top's mutant survivor 18 stays in sign-off's draw. The tile's hold keeps +23.7 ps against the flow's 25 ps margin in sign-off, where the flow's timer reads 25.1 ps.
