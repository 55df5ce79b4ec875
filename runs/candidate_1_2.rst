Release 1.2 candidate: layouts and whole sign-offs
==================================================

Release 1.2 adds spare cells to both levels, a metal-only change stage, and the fixes of the margins that release 1.1 kept less of than the flow's. Both levels were laid out again in one build folder from the flow of commit a073fe7 (tile) and a7948d5 (top), at 8 threads, and signed off whole with ``--record``. Later commits up to the one that carries this record change tests, records, pictures and documents, not the RTL, constraints or layout scripts. This is not the release run: ``make signoff`` and ``make handoff`` have not been run on a clean clone of the release commit.

What changed for the layout
---------------------------

The first layout with the spares, the new insertion logic (``runs/tile_rtl_proof.rst``) and the tile's new budgets on ``rst_n`` and ``ins_ready`` (``runs/ins_ready_budget.rst``) routed the tile at 3,901.1 um2 (54.81%), over the utilization band of 53.5 to 54.5%. Three changes of the layout flow, none of the logic, took it back:

==================================================================  ============  ===========  ==========  ==========
tile layout                                                         cell area     utilization  setup, SS   hold, FF
==================================================================  ============  ===========  ==========  ==========
spares, new insertion logic, new budgets                            3,901.1 um2   54.81%       +72.4 ps    +25.1 ps
the kit's hold buffers after the tree (12a209d)                     3,871.7 um2   54.40%       +67.3 ps    +21.5 ps
a repair round may spend setup above its margin on hold (a26acf6)   3,875.9 um2   54.45%       +54.7 ps    +25.1 ps
inputs' hold taken 5 ps early (81978e3)                             3,880.9 um2   54.52%       +72.4 ps    +25.1 ps
slack beyond the margin given back as area (a073fe7)                3,858.1 um2   54.20%       +46.9 ps    +25.1 ps
==================================================================  ============  ===========  ==========  ==========

Slack in the table is the flow's timer at the end of the repair stage. The repair stage of the second row undid its one round three times, because setup fell from 67.3 to 54.7 ps while hold rose to the margin, and the rule then kept only rounds in which no worst slack fell; a round is now kept while each worst slack stays above its margin.

The input allowance came from the first whole tile sign-off on these layouts, which passed but read hold at +22.4 ps at FF on ``bank_cpl_tag[52]``, ``ins_addr[39]`` and ``scan_in[5]``, where the repair stage read 25.1 ps. Layout loads both corners, and the port budgets then count from one register that suits both corners' mean arrival; sign-off times each corner alone. The top got the same kind of allowance, 6 ps on its inputs on ``clk`` (a7948d5), because flat timing, whose mean arrival takes in the tiles' registers, read ``cmd_stride[10]`` at +11.2 ps against the top's 15 ps margin.

The tile's layout is the same at 3 and 8 threads, and a layout run again after changes that only added settings gave the same ``final.def``, ``final.v`` and GDS, byte for byte.

Sign-off
--------

::

  SIGNOFF PASS vlsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=21185 cell_area_um2=3828.3 power_mw=4.1429 setup_slack_ns=0.077674 hold_slack_ns=0.025056
  PASS  rtl          5 of 5 items passed
  PASS  mutants      2 of 2 items passed   (100 % of 30, 100 % of 20 control)
  SIGNOFF PASS vlsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=22516 cell_area_um2=4804.5 power_mw=43.284 setup_slack_ns=0.087719 hold_slack_ns=0.016006
  PASS  levels       build/signoff/vlsu_tile/report.json says PASS
  PASS  mutants      93.333 % (at least 85), 28 of 30 caught; 100 % (at least 70), 20 of 20 caught

=========================  ===================  ===================  =====================
figure                     release 1.1          candidate, tile      candidate, top
=========================  ===================  ===================  =====================
setup at SS, func          tile +40.4, top +22.2  +77.7 ps           +87.7 ps
hold at FF                 tile +23.7, top +15.3  +25.1 ps           +16.0 ps
flow's margins kept        no (tile hold)       yes (20 and 25 ps)   yes (20 and 15 ps)
``rtl`` compare points     6 on random runs     all proved           all proved
mutants, all and control   100/100, 96.7/100    100% and 100%        93.3% and 100%
static drop at full load   0.238%, 0.588%       0.216%               0.553% (tiles at 4.143 mW)
workload power, TT         4.315, 45.32 mW      4.143 mW             43.28 mW
=========================  ===================  ===================  =====================

The tile's ``rtl`` check carries no note of points resting on random runs. The top's mutant check draws two survivors. Survivor 18 is release 1.1's (stream 1's control clock gate held open). Survivor 6 is new: in tile 3's insertion unit, the term ``low[0] & high[0]`` of a prefix node stuck at 0, in the logic of ``g_group[1].below``. Read from the RTL, that node then counts one free entry too few below entry 4, which only widens the age-matrix group gate's enable of the second group, so no output changes; no test was written for it yet, and the tile's own mutant check did not draw it.

Project checks on the same layouts
----------------------------------

==============================  ======================================================================
check                           result
==============================  ======================================================================
utilization (tile)              54.20%, 3,858.1 um2 of cells with 1,020 taps, band 53.5 to 54.5%
spare cells                     tile 12 groups, reach 25.5 um of 27.4; top 34 groups, 28.9 um of 31.6
clock gating                    tile 98.2% of 3,527 flops, top 98.1% of 5,230, 8 of 8 root gates
SLVT share                      tile 1.9%, top 6.0%
strips                          1,940 repeaters on the bank ports' paths, all in the strips
drop of both levels, 1.25x      VDD 0.96%, VSS 0.84% (limit 3%)
flat timing                     setup +114.8 ps at SS, hold +16.0 ps at FF; tile alone +25.07 ps
scan shift                      52 chains, 0 wrong bits
four-state reset                ``XCHECK PASS``
GDS repeat                      one hash
==============================  ======================================================================

Not run here
------------

The own power check on these layouts passed with every release 1.1 target met (``runs/power_1_2.rst``). ``make pre-release`` ran on the candidate at 6692269 in the same build, whose latest layouts are these::

  pre-release: 6692269, 15 jobs a step
  pre-release: xcheck passed in 1 s
  pre-release: unit passed in 103 s
  pre-release: locked-bench-tile passed in 121 s
  pre-release: locked-bench-top passed in 131 s
  pre-release: scan-shift passed in 16 s
  pre-release: 5 passed, 0 failed

``make signoff`` and ``make handoff`` on the release commit, the DRC of each level on four more draws, and the release bars were not run.
