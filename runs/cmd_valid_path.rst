Setup on the command inputs
===========================

Each stream's ``cmd_valid`` enters on the spine's west edge and drives the stream's take gate (``cmd_take``), the command count ``held_q``, ``cmd_ready_q`` and, since release 1.1, the 47 field masks in front of the command store. The count and ``cmd_ready_q`` are written in the same cycle through a 4-bit adder. With 500 ps of input delay and 38 ps of uncertainty, the path has about 712 ps from the port to the flop. On release 1.1's routed top the thinnest of these paths, ``cmd_valid[2]`` into ``u_stream2.u_link.held_q[3]``, kept +18.5 ps of setup in OpenSTA on the delivered SPEF and +22.2 ps in sign-off, against +129.8 ps in release 1.0.

Where the time went
-------------------

The release 1.1 top (``build/pnr/vlsu_top`` of the release run, ``final.v`` and ``final.spef``) was timed in OpenSTA at the slow corner with the functional constraints and propagated clocks. Each path's delay is split by stage below, in ps. The stage to the take gate includes the port's input buffer and every wire and repeater in front of the gate, and the hold pads are the buffers named ``hold<N>`` in front of the flop.

======  ===============  =================  =========  ===========  =========  ====  ======
stream  endpoint         port to take gate  take gate  count logic  hold pads  pads  slack
======  ===============  =================  =========  ===========  =========  ====  ======
0       ``held_q[3]``    137                33         187          167        5     +100.1
0       ``cmd_ready_q``  137                33         195          202        7     +67.2
1       ``held_q[3]``    85                 30         288          172        6     +54.4
2       ``held_q[3]``    56                 47         217          271        9     +18.5
2       ``cmd_ready_q``  56                 47         256          112        3     +161.2
3       ``held_q[3]``    82                 32         235          86         3     +198.7
======  ===============  =================  =========  ===========  =========  ====  ======

The ports sit at x = 0 um between y = 81.7 and 83.8 um, and each input buffer within 2 um of its pin. The take gates and counters of streams 0 and 1 stand at x = 27 to 38 um, those of stream 2 at x = 60 to 62 um and those of stream 3 at x = 112 to 120 um. The masks stand with the command stores, at x = 2 to 29 um for stream 0, 4 to 125 um for stream 1, 175 to 235 um for stream 2 and from 196 um east for stream 3. Repair drove them through trees of two to four repeaters. For ``cmd_valid[2]`` the take gate hangs on the first repeater after the input buffer, 60 um from the port, and the tree goes on for 150 um to its masks. For ``cmd_valid[0]`` the take gate, 29 um from the port, hangs behind three repeaters of its mask tree, one of them a hold buffer, and is reached 137 ps after the port against 56 ps on stream 2. That is what the mask fan-out costs, about 80 ps on stream 0 and less on the others. The hold pads cost up to 271 ps, and they decide the slack.

Those pads are not needed on the routed top. At the fast corner, the ends above keep 75 to 147 ps of hold slack on the delivered SPEF (``u_stream2.u_link.held_q[3]`` 146.7 ps, ``u_stream0.u_link.held_q[3]`` 79.8 ps). They were added in the global-route stage, by the first setup repair on the global routes, which pads hold as well: 734 buffers in four passes, 6 of them in front of ``u_stream2.u_link.held_q[3]``. The second setup repair there added 3 more. The counters are clocked behind the stream's control gate, which release 1.1 added. Stream 2's gate stands at x = 210 um beside its command store, and its clock wire runs 150 um west to the counters' leaf buffers. On the global routes that branch reached ``held_q[3]`` at 394.5 ps at the fast corner, 142 ps after the register that carries the input delay. Extraction puts it at 279.2 ps, 35 ps after. The hold check at the port therefore missed by 48 ps on the global routes and had over 100 ps in hand once routed.

Fix
---

The global-route stage (``flow/top/global_route.tcl``) now lists the hold buffers before each of its two setup repairs on the global routes, takes out those that the repair added, and repairs hold on placement parasitics, as the stage already did for the rest of its hold repair. The stage ran alone on the release 1.1 clock-tree database, followed by routing, finish and the repair on extracted wires::

    make -o build/pnr/vlsu_top/5_cts.odb top-groute TOP_THREADS=4 THREADS=4
    make -o build/pnr/vlsu_top/5_cts.odb -o build/pnr/vlsu_tile/final.gds top-routed TOP_THREADS=4 THREADS=4

The stage took out 734 pads after the first repair and 342 after the second, and hold repair on placement parasitics added 264 and 4. The global-route stage took 26 s and the rest 4 min 46 s. The router left no violation, and the repair on extracted wires ran one round with no end under the margins.

======  ===============  =================  =========  ===========  =========  ====  ======
stream  endpoint         port to take gate  take gate  count logic  hold pads  pads  slack
======  ===============  =================  =========  ===========  =========  ====  ======
0       ``held_q[3]``    141                40         285          26         1     +118.5
0       ``cmd_ready_q``  141                40         320          42         1     +90.6
1       ``held_q[3]``    73                 41         307          27         1     +168.6
2       ``held_q[3]``    66                 48         271          0          0     +213.0
2       ``cmd_ready_q``  66                 48         307          35         1     +177.2
3       ``held_q[3]``    81                 31         282          0          0     +228.6
======  ===============  =================  =========  ===========  =========  ====  ======

The count logic is slower than before because setup repair no longer needed to size it up. The ends above keep 35 to 57 ps of hold at the fast corner.

=======================================  ================  ================
figure                                   release 1.1       after the fix
=======================================  ================  ================
flow's timer, setup at SS                +24.7 ps          +96.8 ps
flow's timer, hold at FF                 +15.9 ps          +16.1 ps
OpenSTA on the final SPEF, setup at SS   +18.5 ps          +90.6 ps
OpenSTA on the final SPEF, hold at FF    +15.5 ps          +16.2 ps
OpenSTA, shift mode, setup / hold        +683.1 / +18.7    +682.8 / +18.8
worst ``cmd_*`` end, OpenSTA at SS       +18.5 ps          +90.6 ps
worst ``cmd_base``/``stride``/``last``   +160.5 ps         +196.0 ps
sign-off, setup at SS                    +22.2 ps          +93.5 ps
sign-off, hold at FF                     +15.3 ps          +14.6 ps
placed cells (ceiling 32,000)            30,865            30,249
cells in the flow's count (with taps)    32,008            31,392
hold buffers in the final netlist        1,057             510
=======================================  ================  ================

Sign-off's figures come from ``signoff run signoff/vlsu_top.toml --only slack,electrical,placement --out build/signoff-cmd/vlsu_top`` on the new layout (``SIGNOFF PARTIAL``, 3 passed: placement 4 of 4, electrical 13 of 13, slack 36 of 36, 404 s), and those of release 1.1 from its release run. The placed cells are counted in the final DEF without taps, fill and tiles, as the release record counts them.

The worst command path is now ``cmd_valid[0]`` into ``u_stream0.u_link.cmd_ready_q``, the stream whose take gate hangs deepest in its mask tree. In OpenSTA the worst 20 setup ends of ``clk`` at SS read +90.6 to +166.4 ps, against +18.5 to +147.9 ps before, and none of them is worse. The worst 20 hold ends of ``clk`` at FF read +16.25 to +19.04 ps, against +16.44 to +19.14 ps before. The thinnest, the scan link into ``u_stream1.u_retire.out_count_q[1]``, lost 0.2 ps. At SS the worst hold end fell from +34.8 to +32.4 ps.

Sign-off reads hold 0.7 ps thinner than before. Its worst end is the same one, ``u_slice6.g_port[1].element_q[1]`` ``D`` from stream 1's pending lane (+15.3 to +14.6 ps), and its worst 20 ends at FF read +14.6 to +17.0 ps against +15.3 to +17.4 ps. OpenSTA on the flow's SPEF gives that end +17.2 ps (+17.4 before), so the repair stage, which pads only ends under 15 ps in the flow's timer, does not see it. The change does not touch that path, whose surroundings were placed and routed again without the pads.

Not run
-------

Only one attempt was made, since it restored the margin. The field masks are still driven from the same tree as the take gates, and a net of its own for each take gate could gain up to about 80 ps on stream 0. The whole sign-off of the top, flat timing and the power runs were not run on this layout, and the tile was not touched.
