Top scan links, placement repair and repair on global routes
============================================================

The top was laid out again from its synthesized netlist (22,228 cells) to GDS on the routed tile's abstract and views, with changes to four of its layout stages. The previous stages were run on the same netlist and views for comparison, through the finish. All runs used 4 threads. Setup is read at the slow corner and hold at the fast one, by the flow's own timing unless sign-off is named.

Where the cells came from
-------------------------

The previous stages ended with 40,527 cells of the top's own (41,725 with taps), against the ceiling of 32,000. Each buffer was traced through any buffers behind it to the pins that it serves:

==========================================  =======  ==============================================
buffers                                     count    where
==========================================  =======  ==============================================
port buffers                                2,334    one on every port that switches
global placement's own repair               8,910    5,667 behind combinational cells, 1,089 on flop outputs, 788 behind the ``cmd_`` ports, 618 on tile outputs, 531 on ``scan_en``, 217 behind other ports
hold buffers behind the tree                2,376    2,125 on scan links, 238 on ``D`` pins
hold buffers added on the global routes     6,959    on bank outputs, scan links and ``D`` pins
==========================================  =======  ==============================================

At the end of global routing the hold buffers reached 4,499 on bank outputs (``bank_req_addr``, ``bank_req_tag``, ``bank_req_sel``), 3,827 on scan links and 911 on ``D`` pins behind the ``cmd_`` and ``cfg_`` inputs.

Scan links behind the tree
--------------------------

The chains were stitched by location after global placement, before the tree existed. A link from one flop's ``QN`` to the next one's ``SI`` has no logic in it, so its hold slack at the fast corner is the flop's clock-to-output less the ``SI`` hold time and the 8 ps of uncertainty, about 20 ps, plus the skew between the two flops. Neighbours by location often sit on different branches of the tree, and with the 5% derate on the part of the clock paths that they do not share, most links needed a buffer to keep the 15 ps margin.

The clock-tree stage now stitches each chain again before timing repair. The chains keep their columns of flops and their ports, and each is ordered by a depth-first walk of the tree that takes the later branch and, within a leaf, the later flop first. Most links then share their clock path down to the leaf, and the capture clock comes no later than the launch except where the walk crosses between branches. Repeaters that the old links had were taken out. On the previous placement, hold repair behind the tree added 288 buffers instead of 2,376, of which 39 end on scan links.

Placement's own repair
----------------------

Timing-driven global placement repairs slew, load and fanout twice while the cells are still spread out, and keeps what it adds, 805 um2 or a fifth of the cell area. The 8,910 buffers are sized for wires that the final placement makes short. The repair of the detailed-placement stage found only 12 nets to buffer on top of them.

Global placement now keeps no repair (``-keep_resize_below_overflow 0``), and the repair of the detailed-placement stage works on the final places. It inserted 2,578 buffers in 1,159 nets, and setup repair sized cells up rather than buffering. The placed top has 27,139 cells instead of 33,449, with +165.5 ps of setup instead of +67.8 ps, and 10.6% of its cells are SLVT (4.8% before).

Hold on the global routes
-------------------------

The global-route stage repaired hold again on the global routes, where the fast corner read -61.4 ps before repair (-33.9 ps with the two changes above). The global routes price the clock tree far later than extraction of the routed tree does. On this run's tree, at the fast corner:

==========================================  =====================  ======================
parasitics                                  top registers' mean    ``u_tile0`` clock pin
==========================================  =====================  ======================
placement estimates                         275.0 ps               179.4 ps
global routes                               342.1 ps               251.4 ps
extracted, routed                           261.1 ps               163.8 ps
==========================================  =====================  ======================

The bank outputs are timed against a register at the mean arrival, whose branch is longer than the tiles', so on the global routes they read 25 to 39 ps worse than on placement estimates. After routing and extraction they read within 5 ps of the placement estimates. With the two changes above and hold still repaired on the global routes, a trial run put 2,583 hold buffers on them (4,499 in the previous stages) for skew that the routed tree does not have, and ended with 32,467 cells. Hold is now repaired on placement estimates at that stage too, after setup repair on the global routes, and the stage goes on to detailed routing when hold on placement estimates is met. The global routes still judge setup and congestion.

Slew after routing
------------------

The first run with the three changes above routed with 29,617 cells, +128.1 ps of setup and +12.0 ps of hold, and sign-off's slack group passed, but its electrical group failed on slew:

::

    FAIL  electrical   7 of 13 items passed, 465 s
            fail slew/func/SS: 24 pins over; worst u_slice0.u_capture_gate.u_cell/ENA 0.7367 ns (at most 0.32), u_slice4.u_capture_gate.u_cell/ENA 0.672 ns (at most 0.32)

The tree builder moves clock gates next to their registers. The slices' capture and port gates went up to 160 um from the logic of their enables, and their ``scan_en`` groups were spread out too. In the previous stages global placement's buffers happened to sit on these nets. Some of the new scan links also join far branches, up to 140 um apart, from a weak ``QN``.

A design repair behind the tree, on placement estimates, cleared these pins there, but it changed the paths from the sequencer's scan inputs to the far tiles' scan inputs. Setup repair on the global routes then stalled 4 ps short of its margin on ``u_tile3/scan_in[4]``, padded hold against the global routes' late clock inside its own passes, and added 8,419 buffers (38,823 cells). Leaving out its last steps (``-skip_last_gasp``) gave the same padding and -36.3 ps of setup, and the stage stopped the run.

The design repair was moved to the global-route stage instead, after setup repair and on placement estimates, like hold. It left two pins over after routing by the flow's extraction. Their nets, 140 um from a buffer to an ``SI`` pin and 120 um of a ``scan_en`` group, were led by the router along M2 and M3, and extraction gave them 335 and 320 ps of slew against 169 and 171 ps on placement estimates. The repair now also buffers every wire over 100 um, which took 285 buffers in 202 nets, and the routed top meets every slew and load limit by the flow's extraction.

Port buffers
------------

Every one of the 2,334 port buffers (801 inputs and 1,533 outputs) is on a port that switches in some mode, the tiles' scan chains included, and sign-off's electrical check asks for a buffer at each such port. The clocks and the resets have none, and the four top scan outputs get theirs after stitching. None was removed. The other buffers on port nets came from global placement's own repair and are gone with it.

Figures
-------

Cells are counted without taps at placement and with the 1,198 taps from the tree on, without fill. Utilization is the cells' area over the core beside the tiles.

===============================  ===================  ===================  ===================
figure                           previous stages      first run            as taken
===============================  ===================  ===================  ===================
placed cells                     33,449               27,139               27,139
setup WNS placed                 +67.8 ps             +165.5 ps            +165.5 ps
busiest area, trial route        117%                 115%                 115%
cells after the tree             34,766               29,398               29,398
setup, hold after the tree       +24.2, +15.0 ps      +74.5, +14.4 ps      +74.5, +14.4 ps
global routes, unrepaired        -34.9, -61.4 ps      -17.9, -33.9 ps      -17.9, -33.9 ps
cells at global route            41,725               29,617               29,904
setup at global route            +75.1 ps             +80.6 ps             +24.3 ps
hold at global route             +11.7 ps             -1.5 ps              -1.3 ps
busiest area, global route       107%                 112%                 112%
routed setup, hold               +51.7, +0.0 ps       +128.1, +12.0 ps     +60.4, +10.4 ps
router violations, DRC           0, 0                 0, 0                 0, 0
pins over the slew limit         0                    39 (sign-off 24)     0
wire length                      366.5 mm             360.8 mm             361.4 mm
utilization                      33.6%                28.9%                29.0%
hold buffers, routed             9,335                535                  537
SLVT, routed                     4.9%                 10.9%                10.7%
===============================  ===================  ===================  ===================

Hold at global route is read on the global routes, where the two later runs no longer repair it. Global routing of the run as taken ends with 2,212 tracks over the adjusted capacity on 1,958 edges, all within the tracks that the 25% adjustment holds back, and detailed routing cleared every violation. Its routed setup is lower than the first run's because two of the new buffers on long wires sit on the worst path, into the adder of stream 0's three times the stride. The worst routed hold, +10.4 ps, is on the scan link from ``u_slice4.count_q[9]`` into a stream's command register. On 4 threads, on a busy machine, the run as taken took 6 s for the floorplan, 1 s for the grid, 40 s for global placement, 21 s for detailed placement, 38 s for the tree, 36 s for the global route, 64 s for the detailed route, 18 s for the finish and 110 s for the GDS.

The scan shift simulation passes through all 52 chains of the finished top (chains 0 to 3 of 1,694, 1,694, 1,695 and 79 flops). The placed checks pass on the placed top, on the tree stage and on the finished top, but for the fill cells in the strips of ``final.def``, and the landing's floorplan check on the placed tile's abstract passes (12 of 12). The tile's own chains, stitched by the same procedures, pass its placed check.

Sign-off
--------

Sign-off's reading of the written netlist stopped at first on the ``scan_en`` tree, whose buffers and nets had the same names (``Cannot add cell `\scan_en_tree_0' because a signal with the same name was already created``). The nets were renamed and the stages from the tree on were run again, with the same figures. On that layout sign-off's slack, electrical and clocks groups (``--only slack,electrical,clocks -j 4``) and its routing, ir and structure checks (``--only routing,ir,structure -j 2``, beside the first run) pass:

::

    PASS  electrical   13 of 13 items passed, 622 s
    PASS  slack        36 of 36 items passed, 623 s
    PASS  clocks       16 of 16 items passed, 1456 s
    figures: period_ns=1.25 setup_slack_ns=0.070658 hold_slack_ns=0.008076

    PASS  structure    6 of 6 items passed, 86 s
    PASS  routing      6 of 6 items passed, 864 s
    PASS  ir           2 of 2 items passed, 1301 s
    figures: wire_length_um=3.6135e+05

Sign-off reads +70.7 ps of setup at the slow corner and +8.1 ps of hold at the fast one, in both modes. The worst hold is from ``cmd_base[11]`` into a stream's command register, a path of the top alone, and hold at the tiles' input pins is +15.4 ps or more by the flow's extraction. The top's registers have a mean clock arrival of 493 ps at the slow corner, 43 ps of skew, 28 ps of skew on the port paths and 49 ps of clock slew at the typical corner. The static drop is 0.514% (3.6 mV), against the 1.8% that the specification gives the path from the bumps to the tiles' pins.

Not checked
-----------

Sign-off's drc, lvs and antenna checks on the merged GDS and its other checks were not run. Flat timing across the hierarchy was not run on this layout. The tiles' views are those of the routed tile before its present change, so the top must be laid out again on the new views.
