Power by unit on the release 1.0 netlists
=========================================

Release 1.0 meets the power budgets with one unit-stride stream at 42.4% of full load (21.01 of 49.51 mW) and idle at 7.0% (3.49 mW), both at the typical corner. The breakdown below finds where the power of those two runs goes and which units spend more than their traffic asks for. It was made on the own power check of the release run of 3ff8ac3: the final netlists of both levels, their extracted parasitics and the activity of the bench's ``idle``, ``one_stream`` and ``workload`` runs (the same dumps that gave the release figures).

Method
------

``make power-breakdown`` reads each run in one timer session (``scripts/power_breakdown.tcl``, which first reads the design exactly as the own power check does) and writes the internal, switching and leakage power of every one of the 237,226 leaf cells, and whether it belongs to a clock network. ``scripts/power_breakdown.py`` then sorts the cells into units:

- registers and clock gates by their names, which keep the RTL's hierarchy;
- logic by the registers, gates and ports that it feeds, shared evenly where it feeds several units, and logic that feeds only output ports by the units that drive it;
- clock buffers by the units whose registers they clock; those that clock several units form the level's clock tree.

A tile's figures are the mean of its eight instances, which differ by less than 0.5%. For each unit, the one-stream power is set against its idle power plus a quarter of its increment from idle to full load, which is what a quarter of the full-load traffic would cost (one unit-stride stream puts one element a cycle into each tile, a quarter of what a tile admits at full load). The sums equal the own check's totals (21.012, 3.490 and 49.510 mW). The whole table is ``runs/reports/power_breakdown_1_0.txt``.

Tile, per instance
------------------

==========================  =========  ==========  =========  ==========  ==========
unit                        idle (uW)  one (uW)    full (uW)  expected    over
==========================  =========  ==========  =========  ==========  ==========
age matrix                  4.1        379.1       1073.7     271.5       107.6
window                      3.2        237.1       925.8      233.9       3.2
bank ports                  0.8        138.8       508.5      127.7       11.0
reorder buffers             1.1        119.9       463.2      116.6       3.2
matcher                     0.4        120.7       378.2      94.8        25.9
completion                  95.8       126.2       181.0      117.1       9.1
insertion ports             0.6        19.0        50.0       13.0        6.0
age matrix clock            0.8        260.3       392.8      98.8        161.5
window clock                2.6        243.7       325.1      83.2        160.5
clock tree (shared)         0.1        258.8       258.8      64.8        194.0
matcher clock               0.3        54.4        116.3      29.3        25.1
other units' clocks         0.1        54.9        140.7      35.3        19.6
sum                         110.1      2012.9      4814.2
==========================  =========  ==========  =========  ==========  ==========

Reading:

- The tile's clock network is 872 uW of its 2,013 uW with one stream, and 71% of its full-load figure. The tile's root gate is open in every cycle of that run, so every buffer of the tree and the clock pin of each of the 168 gates toggles in every cycle, whatever the gates pass on. The shared tree (259 uW) is the same at full load.
- Window clock: the 40 entry gates hang on the free-running tile clock, and one of them opens a cycle with one stream. Their clock pins and the buffers that feed only them draw about 217 uW of the 244 uW whatever is written (the figure less a third of the step from one stream to full load). These are gates clocked with nothing to load.
- Age matrix clock: each admission opens the 19 four-by-four blocks of its row and column groups, and the 100 block gates' clock pins toggle in every cycle. A finer or coarser block costs more in flops clocked or in gate pins than it saves, so the matrix is left as it is (its 108 uW over the expected figure in the flops is the same cause: a written entry's row and column cross every group).
- Matcher: the bank's grant register is clocked one cycle more after each grant to clear it (26 uW over, and 25 uW in its gates).
- Completion: 96 of its 126 uW with one stream are spent idle. The scratchpad drives random tags on the 56 ``bank_cpl_tag`` bits of a tile whenever their valid is low (the bench does so in every run), and the tile's input buffers, the wires to the tag registers and the registers' data pins toggle with them, behind a closed valid.

Top
---

==========================  =========  ==========  =========  ==========  ==========
unit                        idle (uW)  one (uW)    full (uW)  expected    over
==========================  =========  ==========  =========  ==========  ==========
slices                      86.0       777.6       2925.4     795.8       -18.2
pending buffers             8.5        353.2       1926.4     488.0       -134.8
retire unit                 8.6        311.5       1259.6     321.3       -9.8
command links               1539.6     1386.2      308.4      1231.8      154.4
address generators          6.8        98.0        534.5      138.7       -40.7
steering                    1.5        50.0        193.9      49.6        0.3
control port                5.9        44.4        161.7      44.9        -0.4
pin repeaters (bank ports)  195.7      208.2       220.9      202.0       6.3
ports and ties              2.2        176.7       928.8      233.8       -57.2
clock tree (shared)         479.6      587.5       981.5      605.0       -17.5
slices clock                87.4       590.7       719.5      245.4       345.3
command links clock         106.0      107.3       128.0      111.5       -4.2
pending buffers clock       27.9       89.3        256.8      85.2        4.2
address generators clock    15.8       45.1        122.4      42.5        2.6
other clocks                27.0       72.0        314.7      99.0        -27.0
other                       10.5       10.7        13.7       11.4        -0.6
sum                         2609.0     4908.6      10996.3
==========================  =========  ==========  =========  ==========  ==========

Reading:

- Command links draw 1.54 mW idle, five times their full-load figure. The core drives random fields on ``cmd_base``, ``cmd_stride`` and ``cmd_last`` while ``cmd_valid`` is low, and each of those 188 bits fans out to the eight entries of its stream's command store. These are data toggling behind a closed valid.
- Slices clock: the eight root gates pass the clock to every tile in every cycle of the one-stream run, as the tiles must be clocked. The capture gate and its 25 registers follow the root gate. This is the cost of clocking the tiles at all, not of a gate wider than its data needs.
- Command links clock, pending buffers clock and address generators clock: the command store's 32 entry gates, the pending lanes' 64 gates and the generators' 8 gates hang on the free-running clock, so their clock pins toggle in every idle cycle (150 uW idle together) although none of them can open while the stream holds no command. These are gates clocked with nothing to load.

Nets that switch in the idle top
--------------------------------

Outside the clock network, the top's cells draw 1.87 mW idle (0.96 mW of it switching). Traced back through buffers to what drives them:

======================================================  ==========  =====
driven by                                               power (uW)  cells
======================================================  ==========  =====
``cmd_stride`` ports, buffer trees to the command store  516.9       391
``cmd_base`` ports, buffer trees to the command store    516.3       391
``cmd_last`` ports, buffer trees to the command store    196.4       134
``bank_cpl_tag`` ports, strip repeaters to the tiles     195.7       543
command store registers, data pins (four streams)       307.1       1648
slice registers                                         84.4        824
other logic and registers                               48.4
======================================================  ==========  =====

Nine tenths of it is driven from input ports whose valid is low: the command fields and the completion tags, which the bench drives at random in every cycle while the valid is low. The command store's registers draw on their data pins from the same fields, with their clocks stopped.

Changes taken from this
-----------------------

==========================================================  =============================  ==========================
cause                                                       change                         runs it is for
==========================================================  =============================  ==========================
command fields toggling behind a low ``cmd_valid``           fields masked with the valid   idle, one stream
completion tags toggling behind a low valid                 tags masked with the valid     idle, one stream
window entry gates clocked with nothing to load             a gate per group of four ahead  one stream
                                                            of the entry gates
stream gates on the free-running clock                      on the stream's control clock  idle, one stream
==========================================================  =============================  ==========================

Not changed: the age matrix blocks (see above), the matcher's clearing cycle (about 50 uW a tile, which would need a separate valid bit per bank and a change to the bank ports), the tiles' shared clock tree and the root gates, which follow from clocking the tiles in every cycle that they hold or receive an element, and the top's strip repeaters on ``bank_cpl_tag`` (196 uW idle), since a mask there would put logic on the bank ports' paths in the strips.
