Tile hold in sign-off against the repair stage
==============================================

Release 1.1's sign-off read the tile's thinnest hold at +23.7 ps at FF, while the flow's timer read every end at 25.1 ps or more, so the repair stage held a margin of 25 ps that sign-off did not see. The release's layouts (commit 6a253e7) were copied into the build folder, and the same ends were timed in OpenSTA (``sta``) on the tile's ``final.v``, one corner a session, with the functional constraints read behind the tree as sign-off reads them.

Cause
-----

The thinnest end in sign-off is the scan link from ``u_matcher.g_bank[6].granted[1]`` to ``u_window.g_entry[10].word[5]`` ``SI``. Each candidate cause was changed alone in OpenSTA:

=============================================  ==================  ==========
session at FF                                  parasitics          hold
=============================================  ==================  ==========
kit's Liberty                                  flow's SPEF         +25.36 ps
kit's Liberty                                  sign-off's SPEF     +23.68 ps
sign-off's copy of the sequential Liberty      sign-off's SPEF     +23.68 ps
=============================================  ==================  ==========

The worst end over the tile went from +25.13 ps on the flow's SPEF to +23.68 ps on sign-off's. The libraries change nothing on these ends (sign-off's copy only drops the ``when`` condition of the clock gate's arcs). The derates come from the constraints in both, and clock reconvergence pessimism is on in both and the same within 0.03 ps (3.26 and 3.23 ps). The port budgets' reference does not enter a path between two registers. What differs is the launching register's own wires: its ``QN`` net carries 5.67 fF in the flow's SPEF and 5.32 fF in sign-off's, and its clock arrives 0.4 ps later, so the data arrives 1.66 ps later and the slack reads 1.68 ps higher::

    flow's SPEF      5.67   40.10   54.04  156.30 v u_matcher.g_bank[6].granted[1]$_SDFF_PP0_/QN
    sign-off's SPEF  5.32   38.96   52.77  154.65 v u_matcher.g_bank[6].granted[1]$_SDFF_PP0_/QN

The flow's SPEF comes from the layout tool's own extractor (444,596 pieces of metal, 48 MB), and sign-off's from OpenROAD's extractor with the kit's rules, model 0 and the kit's via resistances set on the cut layers (350,191 resistors and 544,118 couplings, 65 MB). The via resistances are already in the layout's database, so the two extractors, not their inputs, differ. The flow's timer agrees with OpenSTA once it reads sign-off's SPEF: the layout tool timed the same database with sign-off's SPEF at +23.72 ps at FF and +9.50 ps of setup at SS.

Fix
---

The repair stage now extracts every database that it times as sign-off does: OpenROAD reads the routed DEF with the kit's and the level's LEFs, the via resistances of the kit's ``setRC.tcl`` are set on the cut layers, and model 0 of the kit's rules is extracted (Specification, Repair on extracted wires). The finish stage's database is extracted this way before the first round, each round's database after it, and the stage's SPEF, which the tile's views, hand-off and flat timing read, is that extraction. A tile extraction takes about 23 s. The stage's extraction of the tile's final DEF is sign-off's ``parasitics/SS.spef`` byte for byte, the date line aside. An extraction of a DEF that does not exist stops the stage with the extractor's log named.

Both repair stages were run again in the build folder on the release's finish stages, the tile's alone through its script with 3 threads, its views and GDS made again, and then the top's on the new views. Each level was then timed by a partial sign-off (``signoff run signoff/vlsu_tile.toml --only timing -j 3 --out build/so/tile_timing``, and the top's with ``--out build/so/top_timing``).

Tile::

    round  tried  after  setup_ps   hold_ps electrical  kept
    0          -     76       9.5      19.0          0  input 10_finish
    1         76      1       9.5      25.1          0  yes

On sign-off's extraction the finish stage has 76 ends under the margins, where the layout tool's own had 38. One round padded them with 57 ``BUFx2``, and 18 more cells were resized or moved. The one end left is ``ins_ready[2]`` at +9.5 ps of setup (``runs/ins_ready_budget.rst``).

Top::

    round  tried  after  setup_ps   hold_ps electrical  kept
    0          -      2      21.1      14.2          0  input 8_finish
    1          2      0      21.1      15.4          0  yes

Results
-------

===================================  ===================  ===================
figure                               release 1.1          repair on sign-off's extraction
===================================  ===================  ===================
tile, flow's worst hold at FF        +25.1 ps             +25.1 ps
tile, sign-off's worst hold at FF    +23.68 ps            +25.07 ps
tile, sign-off's worst setup at SS   +40.38 ps            +40.38 ps
top, flow's worst hold at FF         +15.9 ps             +15.4 ps
top, sign-off's worst hold at FF     +15.31 ps            +15.31 ps
top, sign-off's worst setup at SS    +22.21 ps            +13.71 ps
===================================  ===================  ===================

The tile's partial sign-off passed its 8 timing checks (``setup_slack_ns=0.040382 hold_slack_ns=0.02507``), with the thinnest hold on ``g_port[4].u_bank_port.request_tag[3]`` ``SI``. At the top the flow's timer now reads the thinnest hold 0.1 ps above sign-off's, on the same extraction, and sign-off's thinnest hold is still ``u_slice6.g_port[1].element_q[1]`` ``D`` at +15.31 ps, above the top's 15 ps margin.

The top's setup moved the other way. Sign-off reads ``cmd_valid[2]`` into ``u_stream2.u_link.held_q[3]`` ``D`` at +13.71 ps, where the flow's timer reads +21.1 ps, so the repair stage left the end alone; in release 1.1 the layout tool's extraction read it at +16.2 ps and its repair reached +22.21 ps in sign-off. The data path (596.7 ps) and the capture are the same in both timers. The difference is the register that the input delay counts from: the flow's session holds both corners, and ``at_mean_arrival`` picks ``u_stream1.u_retire.complete_q[0]`` there, while sign-off's session at SS alone picks a register of ``u_slice1`` that arrives 7.3 ps later. The same two reference registers stand in release 1.1's constraints. Sign-off's setup still passes, but the end keeps less than the flow's 20 ps setup margin in sign-off, and the repair stage cannot see it while it times both corners in one session.

The same cause shows on hold at the tile's inputs. On the tile rebuilt with the new ``rst_n`` and ``ins_ready`` budgets (``runs/ins_ready_budget.rst``), whose repair stage ended at +25.1 ps, sign-off reads ``ins_addr[42]`` into ``u_window.g_entry[19].word[0]`` ``D`` at +24.76 ps at FF (``build/so/tile_timing_budget``), 0.24 ps under the tile's margin. The flow's session counts that input from ``u_age_matrix.g_row_group[2].g_block[6].g_row[0].g_bit[0]``, sign-off's FF session from ``g_row[2].g_bit[3]`` of the same block, whose early arrival is 103.3 ps. A repair session that took the register nearest the mean at each corner, for the early and the late budgets apart, picked yet another register (early arrival 99.75 ps) and read the end at +21.29 ps, since the register nearest the mean depends on fractions of a picosecond in each timer. It was not kept. Timing the repair's checks in one session a corner, as sign-off does, may bring the two references together and was not tried.

Not checked
-----------

The whole sign-off of either level was not run, and neither was the GDS of the top after its repair. The stage's first copy of its input is dated now, as a copy after an undone round was before, so a stage that stops in its first round is not run again by make until its input changes.
