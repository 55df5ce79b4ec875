Release run on 3ff8ac3 (release 1.0)
=====================================

Commit 3ff8ac3 is release 1.0. On one clean clone of it, with ``build/`` linked to an empty folder and the lock beside the clone, these ran:

- ``make signoff TILE_THREADS=8 TOP_THREADS=8 THREADS=8 SIGNOFF_JOBS=6``: both levels from synthesis to GDS, the whole sign-off of each, the project's own checks, scan shift, the four-state reset check, flat timing and the GDS repeat;
- ``make build/handoff/power/summary.txt``, started once the top's layout was done and run beside the tile's sign-off: the hand-off's power simulation of both final netlists (3,778 s), without reuse of an earlier simulation;
- ``make -j3 handoff``, started once the top's sign-off was done and run beside the own checks: the rest of the hand-off folder (343 s).

The landing's checks ran on a second clean clone of 3ff8ac3 with an empty home folder (``.ci/run``): 9 passed, 0 failed, in 1,165 s.

Between the closing run's commit db9510c and 3ff8ac3 the commits change documents, records and the hand-off scripts, and no input of either layout. Both levels' final netlists, SPEF and GDS of this run have the same sha256 as the closing run's (tile 67010ee26c11, eab3e6abcae3, 167154f0211b; top c501b766c283, 5cd43d4b7d8f, dcf617554be5, first 12 digits), and every figure below equals the closing run's (``runs/closing_run.rst``).

Result
------

::

    signoff: tile-routed passed in 176 s
    signoff: top-routed passed in 431 s
    signoff: signoff-tile passed in 2235 s
    signoff: scan-shift passed in 24 s
    signoff: xcheck passed in 2 s
    signoff: flat-timing passed in 101 s
    signoff: gds-repeat passed in 10 s
    signoff: signoff-top passed in 3325 s
    signoff: own-checks passed in 3912 s
    signoff: 9 passed, 0 failed
    SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level was then judged once more with the sign-off command's release bars, under which an open item fails: ``signoff run signoff/LEVEL.toml --release -j 5 --out build/signoff-release/LEVEL`` on the same build, the two levels side by side and beside the own checks (tile 2,814 s, top 3,694 s). Both gave the same verdicts and figures, and both reports say ``release: true``::

    SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check (18 of 18 items) compared this run's figures with ``runs/signoff.csv`` and passed, as did ``levels``. Excerpts of both sign-off reports, the release runs, flat timing, scan shift, the own checks, the hand-off and the landing checks are in ``runs/reports/release_1_0.txt``.

====================================  ======================  ======================
figure                                vlsu_tile               vlsu_top
====================================  ======================  ======================
setup at SS, sign-off                 +48.9 ps                +129.8 ps
hold at FF, sign-off                  +23.0 ps                +12.9 ps
placed cells                          25,907                  29,970 (ceiling 32,000)
routed utilization                    53.86%
static drop at the workload           0.271%                  0.588%
power at the workload, sign-off       4.416 mW                45.37 mW
mutants, all and control              100% and 100%           96.7% and 100%
====================================  ======================  ======================

Flat timing of both levels: setup +51.1 ps at SS, hold +13.9 ps at FF. The own checks gave clock gating 98.2% and 98.1% with 8 of 8 root gates, SLVT 1.5% and 6.0%, tile utilization 53.86%, all 2,029 repeaters of the bank ports' paths in the strips, idle 7.0% and one stream 42.4% of 49.51 mW at the typical corner, and a drop of both levels at 1.25 times full load of 1.07% (VDD) and 0.90% (VSS). Scan shift passed through all 6 chains of the tile and all 52 of the top, and the four-state reset check passed. ``make signoff`` took 9,648 s (2 h 41 min) from start to end.

Hand-off
--------

``make handoff`` wrote 137 files and the manifest, all with commit 3ff8ac3. Its tables equal those that the integration notes give: power by level and run (the block draws 49.510 mW in the workload, 3.490 mW idle and 21.012 mW with one stream, at the typical corner), the drop of both levels at 1.25 times full load (VDD 1.07%, VSS 0.90%; the four maps are the same files, byte for byte, as ``doc/images/ir/``), the top's view against its own timing at 24 port checks, and the timing of ``scan_en`` at three corners. The top's abstract has 2,344 signal pins with VDD and VSS on M9, and each level's views were read back at every corner in ``func`` and at slow in ``shift``.

The constraints resolved for each mode and corner read back with the same slack at the same worst endpoints as the delivered ones:

=========  ======  ========  ==================  ==================
level      mode    corner    worst setup         worst hold
=========  ======  ========  ==================  ==================
vlsu_tile  func    slow      +48.8 ps            +55.9 ps
vlsu_tile  func    fast      +101.2 ps           +24.0 ps
vlsu_top   func    slow      +132.5 ps           +27.1 ps
vlsu_top   func    fast      +378.9 ps           +15.7 ps
vlsu_top   shift   fast      +714.1 ps           +17.5 ps
=========  ======  ========  ==================  ==================

These come from OpenSTA on the delivered SPEF. Sign-off extracts its own parasitics and reads +12.9 ps of hold at the top and +23.0 ps in the tile.

Not run or not checked here
---------------------------

The top's mutant survivor 18 stays (``runs/mutant_survivors.rst``). The hold ends below the flow's margin, and the tile's ``ins_ready`` setup in the flow's timer, stay as the closing run left them (``runs/closing_run.rst``), since the layouts are the same.
