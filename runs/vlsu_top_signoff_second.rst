Top: second whole sign-off
==========================

The second whole sign-off of ``vlsu_top`` ran at commit 5a11725 with ``--record``, 8 jobs and ``patience = 4``, in 46 minutes, and gave ``SIGNOFF PASS vlsu_top`` (29 checks passed; frozen, antenna, rebuilt and faults not applicable, record written). Its output is kept in ``runs/reports/vlsu_top_signoff_second.txt``. It followed the sixth whole sign-off of the tile, which passed on the same tile GDS and RTL (``runs/reports/vlsu_tile_signoff_sixth.txt``), so ``levels`` passed.

What changed since the first run
--------------------------------

Gate simulation. The first run failed every gate-level run at 3 ns on the tile assertion ``select_follows_grant`` (runs/vlsu_top_signoff_first.rst). A flag set by the first reset (commit e0c09b3) was not enough: run again by hand on the top's synthesized netlist (Verilator, the seed-1 start), the tile's reset read low at one edge and high at the next before the top's reset arrived through its three flops, and the next edge compared a select with the random grant from before that edge. The assertions are now armed once the tile has been held in reset at four edges in a row (commit cd34a8c). All 48 runs of the top's synthesized netlist (twelve runs, three random starts and all ones) then passed by hand, and ``gatesim`` passed 24 of 24 items in a run of that check alone and in this run. No logic reads the flags: the synthesized netlists of both levels are byte for byte those of the frozen RTL, and the tile's layout was kept.

DRC. The rerun after the GDS merge fix failed only V6.S.1-2-3, 9,717 markers in the spine. The grid's M2 to M7 connect had no cut pitch, so the generator drew V6 arrays of 66 nm pitch (34 nm spacing, via ``via6_7_544_36_1_8_66_66``) where the spine's M7 straps cross the M2 rails. With the 78 nm pitch of the M6 to M7 connects (commit 854150a) the array became ``via6_7_544_36_1_7_78_78`` (46 nm spacing). The top was laid out again from the grid stage on the same netlist (4 threads, about 8 minutes to GDS), and ``drc`` passed 3 of 3 items, first in a run of ``gatesim`` and ``drc`` alone and then in this run.

Figures
-------

==============================  ========================  ========================
figure                          first run                 second run
==============================  ========================  ========================
setup slack, SS                 +126.7 ps                 +103.9 ps
hold slack, FF                  +12.4 ps                  +12.5 ps
clock skew, port skew           36.5 ps, 20.3 ps          43.5 ps, 31.8 ps
placed cells of its own         29,996                    30,001
static drop, VDD / VSS          0.503% (tiles at 0 mW)    0.665% / 0.594%
power at the workload, TT       (not recorded)            45.18 mW
coverage, lines and branches    100%, 100%                100%, 100%
mutants, all and control        90.0%, 100%               90.0%, 100%
gate simulation                 0 of 24                   24 of 24
DRC                             failed                    passed
==============================  ========================  ========================

The same three mutants survived as in the first run: an age-matrix bit of tile 1 in rows 32 and up, a term of tile 3's free-entry prefix, and stream 1's clock-gate enable held open. They remain listed as open.

Own checks on the same layouts
------------------------------

``make flat-timing``: setup +75.9 ps at SS; hold +3.89 ps at FF from ``cmd_stride[12]`` into stream 0's command register, inside the top's own logic (the first run's +7.42 ps into a tile is now +5.97 ps); inside the tiles, flat timing equals the tile alone within 0.02 ps. ``make scan-shift``: 52 chains pass. ``make own-checks``: gated flops 98.2% (tile) and 98.1% (top), 8 of 8 root gates, SLVT 0.3% and 4.5%, idle 7.3% and one stream 41.3% of 49.18 mW at the typical corner, drop of both levels at 1.25 times the workload 1.16% (VDD) and 0.91% (VSS); tile utilization fails at 52.97% (runs/tile_outline_smaller.rst).
