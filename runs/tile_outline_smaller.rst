Tile: two smaller outlines tried
================================

The routed tile of the frozen RTL fills 52.97% of its core on the 107.136 x 71.280 um outline, and the project's utilization check (``make own-utilization``) asks for 52.97 to 54.00%: at most the target of 54% (Requirements, R6), and no lower than the target scaled by the next smaller outline's core. It fails by a few thousandths of a point. Two smaller outlines were laid out through routing and finish on the same synthesized netlist, in a separate work tree at commit 5a11725 with uncommitted settings, 8 threads, to see whether one of them lands in the window. Neither was taken.

Runs
----

``smaller_step``: ``tile_growth`` 0.139 in place of 0.147, the growth that the present outline measured (13.9%). The sizing rule then gives the next smaller outline on its grid, 105.984 x 70.740 um. The feed points of the tile's drop analysis were derived again for it.

``wider``: as ``smaller_step``, and ``tile_aspect`` 1.5064 in place of 1.5, which gives 106.560 x 70.740 um, an outline that the sizing rule does not reach (it widens only by adding rows). The floorplan check fails it on the aspect setting, which the specification sets at 1.5.

=============================  ===================  ===================  ===================
figure (flow's own reports)    present outline      smaller_step         wider
=============================  ===================  ===================  ===================
outline                        107.136 x 71.280     105.984 x 70.740     106.560 x 70.740
cells, taps included           27,010               26,760               26,705
cell area                      3,843.1 um2          3,851.6 um2          3,821.7 um2
core area                      7,255.9 um2          7,117.8 um2          7,158.5 um2
utilization, routed            52.97%               54.11%               53.39%
own check's window             52.97 to 54.00%      53.30 to 54.00%      53.27 to 54.00%
setup WNS, SS                  +86.4 ps (sign-off)  +46.9 ps             +94.5 ps
hold WNS, FF                   +21.8 ps (sign-off)  +19.4 ps             +21.0 ps
router violations after route  0                    0                    0
=============================  ===================  ===================  ===================

Diagnosis
---------

The cell area that layout adds is not the same on every outline: on the denser 105.984 um outline repair and the tree took 0.2% more area than on the present one, which puts it over 54%. The check's window assumes the same area on both, so no outline of the sizing rule lands inside it for this netlist: the present one is 0.007 points under the window (52.965% against 52.972%), the next one 0.11 points over the target. The 106.560 um outline would pass the check, but only by leaving the sizing rule and the specified aspect, and its window would then be set by an outline that the rule does not give either.

Outcome
-------

The outline stays at 107.136 x 71.280 um, and the miss stays in the pending list with these figures. Making the sizing rule step through every width within the aspect tolerance, with the growth measured at the target density (14.2% on ``smaller_step``), would choose 106.560 x 70.740 um; that means a new tile and top floorplan and both whole sign-offs, and was not done.
