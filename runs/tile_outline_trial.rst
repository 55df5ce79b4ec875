Tile outline trial through routing
==================================

The tile's outline was first sized from the 32-entry synthesis (2305.9 um2, 2631 flops) with a growth ``g`` of 0.15 taken from other ASAP7 blocks. The window depth was then raised to 40, which synthesizes to 21,173 cells, 3117.4 um2 and 3503 flops, and the floorplan stage stopped on the moved netlist. The outline was derived again from the new area with ``g`` at 0.15, and the tile was taken through clock tree, repair, global and detailed routing, fill and GDS on it, to measure ``g`` as the design review asks (utilization on the routed tile, taps, clock tree and repair buffers in, fill out).

Growth
------

The scan netlist is the synthesized area with every flop grown to ``SDFH``, 3117.4 + 3503 x 0.0729 = 3372.8 um2. The routed tile holds 3869.0 um2, so ``g`` = 3869.0 / 3372.8 - 1 = 0.147. Of this, placement adds 9.2% (1,028 taps and end caps, buffers on 338 ports, and the placer's timing repair), the clock tree and hold repair 5.0%, and repair on the global routes 0.1%. Hold repair alone added 1,519 buffers, most of them on the scan paths from ``QN`` to the next ``SI``, at a margin of 25 ps. The 32-entry tile, routed on its own outline with the same flow, grew by 0.146 (2550.5 to 2922.1 um2), so the figure does not hang on the window depth.

With ``g`` = 0.147 the core needs 7164 um2. The first outline on the row and track grids with that area is the one the trial ran on, 107.136 x 71.280 um with a core of 7255.9 um2, so the outline stays and only ``tile_growth`` changes. The routed tile lands at 53.3%. The next smaller outline, 105.984 x 70.740 um, would route at 54.4%.

Stages
------

Setup is at the slow corner and hold at the fast one, the placement row with ideal clocks. TNS was 0 at every stage and corner.

=====================  ======  ==========  ===========  =========  ========  ========  ===
stage                  cells   area (um2)  utilization  setup WNS  hold WNS  overflow  DRC
=====================  ======  ==========  ===========  =========  ========  ========  ===
scan netlist           21,173  3372.8      46.5%
placement              25,303  3681.9      50.7%        +4.7 ps
clock tree, repair     26,830  3865.5      53.3%        +48.5 ps  +25.0 ps
global route, repair   26,909  3869.0      53.3%        +45.8 ps  +25.0 ps  0
detailed route         26,909  3869.0      53.3%        +60.6 ps  +20.2 ps  0         0
=====================  ======  ==========  ===========  =========  ========  ========  ===

The clock tree has 111 buffers, 205 to 218 ps of insertion at the slow corner and 13.5 ps of skew. Global routing used at most 53% of any layer (M4) and its busiest area 96% of what detailed routing can fill. The worst setup path after routing is the count output, which keeps 900 ps of the period for the top:

::

    Startpoint: g_stream[3].u_reorder.retire_pointer[4]$_SDFF_PP0_
    Endpoint: cnt_retired[22] (output port clocked by clk)
                              60.6   slack (MET)

Sign-off's timing groups on ``final.def`` (``--only slack,electrical,clocks``) pass in both modes at all three corners:

::

    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        30 of 30 items passed, 216 s
    PASS  clocks       10 of 10 items passed, 652 s
    figures: period_ns=1.25 setup_slack_ns=0.080789 hold_slack_ns=0.018729

The mean clock arrival is 197 ps at SS and 110 ps at FF, the skew 17.6 ps and the clock slew at TT 43.6 ps. The early run on ``6_place.def`` passes lock, placement (taps), sdc, constrained and exceptions.

Before and after
----------------

==========================  ==========================  ==========================
figure                      32 entries, first outline   40 entries, this outline
==========================  ==========================  ==========================
synthesized area, flops     2358.7 um2, 2631            3117.4 um2, 3503
die                         92.160 x 61.560 um          107.136 x 71.280 um
core                        5343.9 um2                  7255.9 um2
routed cells                20,503                      26,909
routed cell area            2922.1 um2                  3869.0 um2
routed utilization          54.7%                       53.3%
growth ``g``                0.146                       0.147
feed points per net         55                          65
==========================  ==========================  ==========================

What failed or was not checked
------------------------------

The first routed runs extracted the wires but never read the SPEF back, and timed the routed tile as if its wires had no load. That read hold at -7.5 ps on the ``bank_cpl_tag`` inputs where sign-off's own extraction gives positive slack, and overstated setup. The routed stages now write the SPEF and read it, and the 32-entry run's routed timing is not given here.

Sign-off's first electrical check failed on ``ins_bank[2]``, whose port buffer setup repair had replaced with a rebuilt gate on the port itself. The port nets are now kept from repair once the buffers are in. Fill failed at first with no filler for the LVT and SLVT implants, and now uses each flavour's filler.

Not checked on this run: DRC and LVS of the GDS, the drop on the routed tile, power from the workload, and equivalence of the routed netlist. The kit has no antenna rules, so the antenna check finds nothing by construction.
