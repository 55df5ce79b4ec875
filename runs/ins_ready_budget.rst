Tile budgets on the rst_n to ins_ready path
===========================================

The tile's ``ins_ready`` is its registered promise gated by ``rst_n`` (Interface, Tile interface), the tile's only path from an input to an output. With 250 ps of input budget on ``rst_n`` and 800 ps of output budget on ``ins_ready``, the path kept +9.0 ps of setup in the flow's timer on release 1.1's tile against the flow's 20 ps margin, and the repair stage could not lift it. The path stays, since the tile's unit test checks ``ins_ready`` against a falling-edge ``rst_n`` within the half cycle. Its two budgets are now set from what the routed top spends (Specification, Timing budgets).

Measurement
-----------

``scripts/flat_timing.tcl`` now times the path through each tile instance and gives, per tile, the end-to-end slack and the two figures that the tile's budgets stand for. Both count from the mean clock arrival at the tile's own registers, the reference of the tile's budgets (``at_mean_arrival``), taken midway between early and late arrival over every register of that instance:

- ``rst_n``: the arrival at the first pin inside the tile, launched by the slice's tile-reset flop, minus the mean;
- ``ins_ready``: the mean plus the period, less the setup uncertainty, less the latest time at which the output may leave the tile's output buffer (its arrival plus the slack of the worst path through the tile pin).

Reading ``rst_n`` inside the tile and ``ins_ready`` at its output buffer counts the tile's own port wires as outside, which errs toward a larger budget figure. The layouts were release 1.1's (commit 6a253e7, copies of its release run's ``build/pnr``), with both levels' extractions from their sign-off (``parasitics/SS.spef`` of each level's release sign-off, OpenROAD's extractor, as the repair stage now extracts). ``R`` stands for the release's build folder::

    make flat-timing FLAT_OUT=build/study/flat_r11 FLAT_THREADS=2 \
      FLAT_TOP_NETLIST=$R/pnr/vlsu_top/final.v FLAT_TOP_SPEF=$R/signoff-release/vlsu_top/parasitics/SS.spef \
      FLAT_TILE_NETLIST=$R/pnr/vlsu_tile/final.v FLAT_TILE_SPEF=$R/signoff-release/vlsu_tile/parasitics/SS.spef

At the slow corner (``build/study/flat_r11/func_slow.rpt``, in ps):

========  =========  =========  ==============  ==================  ==================  ==========================
tile      setup      hold       insertion       rst_n after mean    rst_n after pin     ins_ready outside (worst)
========  =========  =========  ==============  ==================  ==================  ==========================
u_tile0   +245.61    +201.24    179.05          142.66              321.72              718.70 (``ins_ready[1]``)
u_tile1   +227.14    +222.57    178.97          165.91              344.88              690.31 (``ins_ready[2]``)
u_tile2   +227.31    +231.03    179.08          190.05              369.13              680.47 (``ins_ready[0]``)
u_tile3   +255.40    +209.69    178.92          151.56              330.48              693.08 (``ins_ready[2]``)
u_tile4   +226.21    +290.53    179.02          172.43              351.45              692.75 (``ins_ready[3]``)
u_tile5   +241.04    +235.86    178.82          168.70              347.53              696.97 (``ins_ready[3]``)
u_tile6   +227.61    +235.54    179.05          182.32              361.37              698.02 (``ins_ready[3]``)
u_tile7   +242.98    +188.10    178.93          136.86              315.79              716.82 (``ins_ready[1]``)
========  =========  =========  ==============  ==================  ==================  ==========================

The insertion is from the tile's clock pin to the mean register arrival. The specification's earlier 684 ps for ``ins_ready`` was measured on the layout of commit 1adbf65 and without the reset gate, and this layout spends up to 718.70 ps. At the fast corner ``rst_n`` arrives 60.81 to 91.96 ps after the mean and the path keeps at least +87.28 ps of hold end to end.

Budgets
-------

Each budget is the worst tile's figure with the top's 20 ps setup margin added, rounded up to 5 ps: ``rst_n`` 190.05 + 20 = 215 ps, ``ins_ready`` 718.70 + 20 = 740 ps. The other spine-side inputs keep 250 ps, and the minimum budgets stay at 0. They stand in ``constraints/vlsu_tile.func.sdc`` (read by the flow's constraints too) and in the tile's sign-off configuration, whose port entries must not be looser than the constraints. The shift mode's 40% rule is far from binding and was left as it was.

Checks
------

The tile was built again in the build folder from synthesis, which the constraints feed, with one thread (``make tile-eco TILE_THREADS=1 THREADS=1``), and its views and GDS were made again. Synthesis gave 21,245 cells (3,130.0 um2) against the release's 21,000 (3,112.0 um2). The repair stage ended with no end under the margins::

    round  tried  after  setup_ps   hold_ps electrical  kept
    0          -     82      67.2      21.0          0  input 10_finish
    1         82      1      67.2      24.8          0  yes
    2          1      0      67.2      25.1          0  yes

In the flow's timer the four outputs keep +76.5, +74.2, +67.2 and +81.7 ps (``ins_ready[0]`` to ``[3]``), and ``ins_ready[2]`` is still the tile's thinnest end::

                      215.0  432.2 v input external delay
     1    4.5   23.5   35.0  583.9 v output3703/Y (BUFx3_ASAP7_75t_R)
                     -740.0  651.8   output external delay
                              67.2   slack (MET)

``make ins-ready-probe PROBE_ENDPOINT='ins_ready[2]' PROBE_OUT=build/probe_new`` times the same end in OpenSTA at +104.6 ps, 34.3 ps above the flow's timer, which takes the required time from the reference register's early arrival where OpenSTA takes its late one.

``make flat-timing`` on the rebuilt tile and the top of the hold work (``runs/tile_hold_signoff.rst``), both on the repair stage's extraction, passed in every session (``build/timing/flat``):

==============================  ===========================  ===========================
figure                          release 1.1's layouts        rebuilt tile in the top
==============================  ===========================  ===========================
tile budgets                    250 ps, 800 ps               215 ps, 740 ps
flow's timer, ``ins_ready[2]``  +9.0 ps                      +67.2 ps
OpenSTA, ``ins_ready[2]``       +39.9 ps (release probe)     +104.6 ps
flat setup at SS, end to end    +226.21 ps (``u_tile4``)     +143.11 ps (``u_tile6``)
flat hold at FF, end to end     +87.28 ps (``u_tile1``)      +91.97 ps (``u_tile1``)
``rst_n`` after the mean        190.05 ps (``u_tile2``)      186.74 ps (``u_tile2``)
``ins_ready`` outside           718.70 ps (``u_tile0``)      724.43 ps (``u_tile6``)
==============================  ===========================  ===========================

A partial sign-off of the rebuilt tile with the new constraints and sign-off entries (``signoff run signoff/vlsu_tile.toml --only timing -j 2 --out build/so/tile_timing_budget``) reads the path at +104.6 ps at SS (``ins_ready[2]`` from ``rst_n``), the tile's worst setup at +80.09 ps on a reorder buffer's retire pointer, and its worst hold at +24.76 ps at FF on an input, which the repair stage reads above its margin (``runs/tile_hold_signoff.rst``). All 8 timing checks passed, the constraints check with the new entries among them::

    figures: period_ns=1.25 setup_slack_ns=0.080094 hold_slack_ns=0.02476 timed_endpoints=14790 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL vlsu_tile (not signed off): 8 passed

Not checked
-----------

The figures count the tile's output buffer as inside the tile, at the delay that it has in the top. In the flat run of the rebuilt tile, ``u_tile6/output3704`` drives ``ins_ready[3]`` into the top's long wire in 72.86 ps, where the tile's own timer gives such a buffer about 39 ps on the constraints' 4 fF load, so a tile that used its whole output budget could give up to about 34 ps more of the top's margin than the budget shows. The rebuilt tile also moved that output's figure from 698.02 to 724.43 ps, past the release's worst of 718.70 ps, so the figure depends on the tile's layout as well as the top's. The end-to-end slack from the flat run is the check that covers both, and it keeps +143.11 ps. A load on ``ins_ready`` taken from the top's pin capacitance would close the gap and was not tried.

The rebuilt tile's utilization after routing is 54.55%, over the 54% of its outline, because synthesis gave 245 more cells (18 um2) than the release's. Synthesis of the same RTL with the old constraints and one thread gives the release's netlist byte for byte, so the new budgets alone caused the growth. Where synthesis spends the cells was not traced, and the tile's own utilization check was not run on the rebuilt tile. The whole sign-off of either level was not run, and nor was the top's layout with the new budgets, since the top does not read the tile's constraints.
