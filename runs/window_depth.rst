Tile: window depth
==================

The window depth sets the tile's size, and the plan asks for the legal depth (24 to 40) that brings the placed tile nearest 25,000 cells. The tile was synthesized with the project's flow at three depths (slow corner, RVT and LVT), and the 32-entry tile was also placed.

=====  ===================  =====  ===========  ==============
depth  synthesized cells    flops  clock gates  placed cells
=====  ===================  =====  ===========  ==============
24     11,649               1,887  88           not placed
32     16,190               2,631  124          18,188 (from an earlier netlist of 15,717)
40     21,173               3,503  168          25,303
=====  ===================  =====  ===========  ==============

Placement adds about 16 to 19% to the synthesized count (scan swap, taps, port buffers and timing repair), so 32 entries place at about 18,700 and 40 entries at 25,303, the nearest to 25,000. The depth was set to 40 (commit 5155bcf), the largest legal value. All twelve bench runs passed at 40 with 32.01 elements per cycle at unit stride. After clock tree and routing the 40-entry tile holds 25,881 placed cells (tile first sign-off), within the ceiling of 50,000.
