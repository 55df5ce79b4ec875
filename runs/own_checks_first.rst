Own checks on the routed databases
==================================

The targets that sign-off does not measure were checked on the routed tile and top of commit b3e3ca4: clock-gated flops and SLVT share per level, a root gate of its own per tile, the routed tile's utilization, the idle and one-stream power of the block against full load, and the static drop of both levels added at 1.25 times full load. Each check is a target of ``make own-checks`` (Tools, Own checks) and prints one line with its figure and limit.

Inputs
------

The layouts of b3e3ca4 were copied into ``build/pnr/vlsu_tile`` and ``build/pnr/vlsu_top``, where the make files expect them.

=====  =================================================================================================
level  files
=====  =================================================================================================
tile   ``final.v``, ``final.def``, ``final.spef``, ``final.sdc``, ``final.gds``, ``10_finish.odb``, ``vlsu_tile.lef``, Liberty views of the three corners
top    ``final.v``, ``final.def``, ``final.spef``, ``final.sdc``, bump and feed-point tables (no GDS)
=====  =================================================================================================

Sign-off's ir check was run on each level alone, the tile with ``--only ir --out build/ir_tile`` and the top with ``--only ir --out build/ir_top``. The tile was run again with ``--only power,ir --out build/signoff/vlsu_tile``, because the top takes each tile's power from the tile's own run in that folder.

Results
-------

====================  =====  ===============================================  ================  ======
check                 level  figure                                           limit             result
====================  =====  ===============================================  ================  ======
flops behind gates    tile   98.2% of 3503                                    at least 92%      pass
flops behind gates    top    98.1% of 5162                                    at least 92%      pass
root gate per tile    top    8 of 8 tiles, each gate clocking its tile alone  every tile        pass
SLVT share            tile   0.3% of 25,816 cells                             at most 25%       pass
SLVT share            top    9.7% of 40,635 cells                             at most 25%       pass
utilization, routed   tile   53.22%                                           52.97 to 54.00%   pass
idle power            block  7.4% of full load (3.807 of 51.697 mW)           at most 15%       pass
one-stream power      block  42.2% of full load (21.819 of 51.697 mW)         at most 45%       pass
static drop, VDD      both   not measured, the top's ir check cannot run      at most 3%        fail
static drop, VSS      both   not measured, the top's ir check cannot run      at most 3%        fail
====================  =====  ===============================================  ================  ======

Cells are counted from the netlists without taps and fill, which have no Liberty view. A flop counts as gated when its clock pin traces back through buffers and inverters to a clock gate of the same level. The tile's own flops are counted in the tile, so the top's figure is for its 5162 own flops. A tile's root gate passes when the ``clk`` pin of that tile traces back to a clock gate whose output reaches, through buffers, that pin alone.

Utilization is the cell area of the routed DEF over the core area of its rows, with scan flops, clock tree, repair buffers and the 1028 taps counted, and fill and decap left out (3861.7 um2 of 26,844 cells over 7255.9 um2). The outline is the first on the row and track grids whose core holds 54%, so the routed tile may land below 54% by up to one outline step. The next smaller outline, 105.984 x 70.740 um, would put these cells at 54.3%, which sets the lower limit at 52.97%.

Power
-----

The bench ran on the top's ``final.v`` with every tile as the tile's ``final.v``, on cell models written from the typical Liberty, and the activity of ``vlsu_tb.dut`` was dumped over the same steady windows as in the placed estimate (Tile power at placement). Each run passed the bench. OpenSTA then linked both netlists, read the top's ``final.spef`` and the tile's ``final.spef`` once for each of ``u_tile0`` to ``u_tile7``, read the dump and summed the power of the top's own cells and of each tile. All 1,174,342 pins of the block took their activity from the dump. The clocks are virtual in the power run, so that every clock pin takes its dumped toggles and a clock that a gate has stopped draws nothing.

The corner is the typical one (0.7 V, 25 C). Sign-off's power check runs at the corner that ``[power]`` names and at the typical corner when it names none, as in both configurations, and its ir check uses that power. The specification's budgets also give the power ratios at the typical corner.

============  ==========  ===============  ==========  =============  ============
run           block (mW)  top's own (mW)   tiles (mW)  leakage (uW)   of full load
============  ==========  ===============  ==========  =============  ============
workload      51.697      12.081           39.616      147            100%
idle          3.807       2.732            1.075       170            7.4%
one_stream    21.819      5.277            16.542      167            42.2%
============  ==========  ===============  ==========  =============  ============

Each tile draws 4.94 to 4.96 mW at full load, 0.134 mW idle and 2.07 mW with one stream. The tiles alone are at 2.7% idle and 41.8% with one stream, against 3.0% and 33.2% on the placed tile. The clock tree, which did not exist at placement, is the likely cause: one unit-stride stream keeps every root gate open, so each tile's tree of 96 buffers toggles in every cycle as at full load. Sign-off's power check of the tile alone puts its clock network at 1.13 of 4.53 mW at full load. The top's own logic is at 22.6% idle and 43.7% with one stream, against 6.8% and 30.2% on its synthesized netlist without tree or wires. The one-stream ratio keeps 2.8 points of margin.

Static drop
-----------

The tile's ir check passes at the workload's power, with its feed points at the crossings of the top's M7 straps:

::

    drop/VDD  0.26343 % (at most 0.6), 1.84 mV at clkbuf_leaf_20_clk (68.31, 16.47)
    drop/VSS  0.269 % (at most 0.6), 1.88 mV at u_matcher.g_bank[1].u_gate.u_cell (42.714, 34.02)

The top's ir check stops before it solves anything:

::

    ERROR ir  0 of 1 items passed, 183 s
      error run: yosys exited with 1: .../ir_top/layout/final.v:155991: ERROR: Cannot add cell
      `\scan_en_tree_0' because a signal with the same name was already created at .../final.v:41870

The top's ``scan_en`` buffer tree (``flow/top/cts.tcl``) names each buffer and its output net alike, and the routed netlist carries 546 such pairs. Sign-off's gate-level flatten refuses them, so the top has no drop at its tiles' pins and ``own-ir`` fails. Naming the nets apart (for example ``scan_en_tree_N_net``) in the tree's script mends it, after the top is taken again from its clock tree.

To try the addition, the top's ir check was also run on a copy of its ``final.def`` whose 546 nets were renamed, once without the tile's run and once after the tile's power and ir run into ``build/signoff/vlsu_tile``. Both runs passed the top's own 1.8% (3.08 mV on VDD, 3.75 mV on VSS, at spine clock buffers), but the top's ``power/instances.tsv`` gave every tile 0 W in both, so the drop at the tiles' pins (0.15 mV) is not the workload's. ``own-ir`` fails on such a run, and no sum is given here.

Misses
------

The static drop of both levels added could not be measured, because the top's ir check does not run on the routed top, and ``own-ir`` fails. The row for it is::

    ir_drop_levels   not measured: the top's sign-off ir check stops in its gate-level flatten on 546 scan_en tree nets named like their buffers; the tile alone is at 0.27% of the supply at the workload

Every other check passes on these inputs.

Failure on bad inputs
---------------------

Every check was run on a bad input and failed.

=================  ==================================================================  ============================================================
check              bad input                                                           line printed
=================  ==================================================================  ============================================================
own-figures        the top's netlist with ``u_tile3.clk`` on ``u_tile2``'s net         ``FAIL root_gates vlsu_top: 6 of 8 blocks with a root gate ...``
own-figures        the top's netlist cut in half, with a statement it cannot read      ``FAIL netlist_figures vlsu_top: unparsed statement ...``
own-utilization    the routed DEF with every row widened to 2100 sites                 ``FAIL tile_utilization vlsu_tile: 49.27% ... limit 52.97 to 54.00%``
own-utilization    the routed DEF cut short                                            ``FAIL tile_utilization: ... is cut short``
own-power          a tile SPEF that does not exist                                     ``FAIL power_ratio: no parasitics ...``
own-ir             the top of b3e3ca4, whose ir check ended in an error                ``FAIL ir_drop_levels: ... the ir check did not run to an answer (error)``
own-ir             a top run made without the tile's own run, every tile at 0 W        ``FAIL ir_drop_levels: the top's ir run gave u_tile0, ... no power``
=================  ==================================================================  ============================================================

Run times
---------

All runs were on at most four threads of a shared machine.

=====================================================  =============  =======
step                                                   time           threads
=====================================================  =============  =======
``own-figures``, both levels                           44 s           1
``own-utilization``                                    1 s            1
``own-ir``                                             under 1 s      1
``own-power``: simulation build (Verilator and C++)    34 min         3
``own-power``: workload, idle, one_stream simulations  7 min          1
``own-power``: the three reports, side by side         34 min         3
sign-off ir of the tile (``--only ir``)                32 min         4
sign-off power and ir of the tile                      73 min         1
sign-off ir of the top, to the error                   3 min          3
sign-off ir of the top's renamed copy                  16 to 19 min   1 to 2
=====================================================  =============  =======

A first build of the simulation inlined the tile's netlist into all eight instances and wrote 818 MB of C++, whose compile at the default optimization would have taken hours. It was stopped, and the tile is now compiled once for its eight instances and without optimization. A first report script asked the timer for four reports of the whole block, and the first had not finished after 26 minutes. It was stopped, and the script now asks once for the power of each of the top's cells and tiles.

Not checked
-----------

- ``make own-checks`` was run whole with ``own-figures``, ``own-utilization`` and ``own-ir``. ``own-power`` was run on its own with the same script, because a fresh run takes about 75 minutes.
- The sum of both levels' static drop, and the maps of it, since the top's ir check does not run. Sign-off's ir check writes tables of voltage and current and no pictures, so ``own-ir`` draws a map of each level per rail when both levels' results are complete. None is committed.
- Why the top's ir check gives the tiles no power with the tile's own run of power and ir beside it.
- Power at the slow and fast corners, glitches (the simulation has no delays), seeds other than 1, and sign-off's own extraction (the layouts' own ``final.spef`` files were read). The bench's random completion tags on idle bank ports still toggle the tiles' input buffers in the idle run.
