Repair rounds on the release 1.0 layouts
========================================

The repair stage on extracted wires of release 1.0 repaired once. In sign-off the tile kept +23.0 ps of hold at FF on the scan link into ``u_window.valid_q[33]`` ``SI``, which had met the margin before the stage and fell to 24.0 ps in the flow's timer when the nets around it were routed again. The stage did not time its own result against the margin, so nothing repaired the link.

Commit a882773 repeats the repair on each new extraction, in up to three rounds, and keeps a round only if the worst setup and hold slacks and the slew, load and fanout misses are no worse (Specification, Repair on extracted wires). The stage was run on the release 1.0 layouts of both levels, the finish stages ``10_finish`` and ``8_finish`` of the release run on 3ff8ac3, copied into ``build/pnr/``. Each level's repair stage ran alone through its make rule, with the finish stage held as up to date::

    make -f tools/tile.mk -o build/pnr/vlsu_tile/10_finish.odb build/pnr/vlsu_tile/11_eco.odb TILE_THREADS=4
    make -f tools/top.mk -o build/pnr/vlsu_top/8_finish.odb build/pnr/vlsu_top/9_eco.odb TOP_THREADS=4

The tile took 46 s and the top 26 s, side by side. A second run of each gave the same final DEF, netlist, SPEF and constraints, byte for byte.

Tile
----

The first round is the release's single round, and its DEF and SPEF are the same as the release's ``11_eco`` files. The second round repaired the four ``ins_ready`` ends again and padded the scan link, but its resizing on the ``ins_ready`` paths lowered the worst setup slack, so it was undone. The third round took only the scan link, the one end that had gained in the undone round, and was kept. The stage's summary::

    rounds run 3, last kept 3, stopped: no end under the margins left that a round could lift
    round  tried  after  setup_ps   hold_ps electrical  kept
    0          -     40      14.8      21.6          0  input 10_finish
    1         40      5      16.0      24.0          0  yes
    2          5      4      15.8      25.1          0  no, worst setup 16.0 to 15.8 ps
    3          1      4      16.0      25.1          0  yes

Lines of the tile's ends table and its reasons::

    check  corner     before   round1   round3  endpoint
    setup  slow         14.8     16.0     16.0  ins_ready[3]
    hold   fast            -     24.0     40.6  u_window.valid_q[33]$_SDFF_PP0_/SI

    setup  slow          16.0  ins_ready[3]: no improvement in round 2, which was not kept
    setup  slow          18.6  ins_ready[1]: no improvement in round 2, which was not kept

The four ``ins_ready`` ends keep 16.0 to 18.6 ps of setup against the 20 ps margin, as the specification expects for their path from ``rst_n``.

``signoff run signoff/vlsu_tile.toml --only timing --out build/so-tile-timing`` on the new tile passed all 8 timing checks (861 s)::

    figures: period_ns=1.25 setup_slack_ns=0.048935 hold_slack_ns=0.02406 timed_endpoints=14770 exceptions=2 excepted_endpoints=0

===========================================  ===========  =============
figure                                       release 1.0  repair rounds
===========================================  ===========  =============
rounds run, kept                             1, 1         3, 2
ends under the margins after the stage       5            4
worst setup at SS, flow                      +16.0 ps     +16.0 ps
worst hold at FF, flow                       +24.0 ps     +25.1 ps
``valid_q[33]`` ``SI`` hold at FF, flow      +24.0 ps     +40.6 ps
cells added by the stage                     32           33
worst setup at SS, sign-off                  +48.9 ps     +48.9 ps
worst hold at FF, sign-off                   +23.0 ps     +24.1 ps
``valid_q[33]`` ``SI`` hold at FF, sign-off  +23.0 ps     +39.3 ps
===========================================  ===========  =============

The tile's thinnest hold in sign-off is now +24.1 ps on the scan link from ``u_matcher.g_bank[0].granted[8]`` into ``u_window.g_entry[8].word[11]`` ``SI``, the same figure as in the release. The flow's timer reads it at 25.1 ps, above the margin, so the stage cannot list it. The tile's settings name it as a watched path, and the stage's record times it in every run.

Top
---

On the top one round lifted all 53 ends, and the stage stopped with no end under the margins. Its files are the same, byte for byte, as the release's ``9_eco`` files. The watched path from ``scan_in[0]``, which sign-off read at +12.9 ps in the release, stays at 19.3 ps in the flow's timer::

    round  tried  after  setup_ps   hold_ps electrical  kept
    0          -     53     130.9      13.1          0  input 8_finish
    1         53      0     130.9      15.0          0  yes
    hold   fast          19.3  scan_in[0] to u_stream3.u_retire.out_count_q[0]$_SDFFE_PP0P_/SI: flow timer reads it above the margin

The undone round was also checked on a copy of the tile's finish stage, with the keep test changed to fail every round. All three rounds were undone, each gave the same figures as the first after the database was loaded again, and the stage's DEF, netlist, SPEF and database were the finish stage's, byte for byte.

Not checked
-----------

The whole sign-off of either level was not run, and neither was flat timing. The tile's GDS, LEF and Liberty views were not written again from the new layout, so the top ran on the release tile's views. The top's sign-off timing was not run, since its layout did not change. The two scan links that sign-off reads under the flow's margin (+24.1 ps in the tile and +12.9 ps at the top) are still open, because the flow's timer reads both above it.
