Top clock tree and routing
==========================

The placed top was taken through its clock tree, repair, global and detailed routing and finish on the routed tile's abstract and its slow, typical and fast views, with the scan stage run again after the change that drops the buffer behind a scan output's tie cell. From the clock tree on, setup is repaired at the slow corner and hold at both, on placement parasitics, then on global routes. The routed stages are timed on extracted parasitics read back as SPEF. Sign-off's slack, electrical and clocks groups were run on the final DEF.

Clock tree
----------

The tree builder counts each tile's insertion from its view (146 to 220 ps at the slow corner), so the root gate's output reaches the tile's clock pin about 190 ps before the top's registers see their clock, and the tile's registers come out level with the top's. Behind the tree the constraints are read again, so the port budgets count from the new mean arrival.

::

    slow: top registers' mean arrival 448.3 ps
      u_tile0 clock pin 236.4 to 270.7 ps
      u_tile3 clock pin 237.6 to 273.4 ps
    fast: top registers' mean arrival 275.6 ps
      u_tile0 clock pin 152.0 to 174.9 ps
      u_tile3 clock pin 157.0 to 182.5 ps

The root gates' enables come from flops at the mean arrival and reach gates whose clock is early by the same amount. On a routed run they kept 700 to 765 ps of setup at the slow corner.

Design repair on global routes
------------------------------

The first global-route stage ran design repair as the tile's does. The global routes met every slew and capacitance limit (an empty violator report), yet repair buffered 12,106 nets that it took to run into or over the tiles, for edges sharper than any limit asks for. The top grew from 36,647 to 50,677 cells and the spine's congestion rose. The stage now repairs only timing on the global routes:

==========================  =====================  =====================
figure at global route      with design repair     timing repair only
==========================  =====================  =====================
cells (with taps)           50,677                 39,832
setup WNS at SS             +21.0 ps               +27.5 ps
hold WNS at FF              +25.0 ps               +25.0 ps
==========================  =====================  =====================

scan_en
-------

Placement left ``scan_en`` on the chains of buffers that design repair made. The clock-tree stage now takes these out and gives ``scan_en`` a tree of its own: the 5,394 pins (flops, clock gates and the tiles' ``scan_en``) are halved along the longer side until no group has over 16, each group gets a ``BUFx4`` in its middle, and so on up to the port buffer. The tree has 546 buffers, which later repairs keep.

The balanced tree is slower to the configuration side's flops than the chains were, and these were timed against the one-period bound of the ``clk`` to ``cfg_clk`` crossing:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_control_cfg.wdata_q[1]$_DFF_P_ ... max_delay 1250.0 ... slack -168.5 (VIOLATED)

``scan_en`` changes only between shift and capture, so the layout constraints now take its setup into those flops over the shift period, as they already did for the ``clk`` flops and the tiles. With that, the routed setup rose from +55.5 to +125.3 ps.

Hold on the scan links
----------------------

Hold repair adds thousands of buffers behind the clock tree and more on the global routes, against 5,162 flops. Tracing each hold buffer to its end, nearly all lie on scan links, from one flop's ``QN`` to the next one's ``SI`` (own ``scan_en`` tree, 25 ps margin):

::

    5_cts.v    SI 4590, D 294, other logic 128
    6_groute.v SI 5805, D 839, other logic 192, ENA 1

A direct link leaves little hold at the fast corner, so the 25 ps margin taken from the tile pads almost every link. The global routes also price the tree's wires on their own layers instead of M5, and the fast corner's hold falls from the margin to -15 to -58 ps before repair there. With a margin of 15 ps on the same placement:

=======================  ==============  ==============
figure                   margin 25 ps    margin 15 ps
=======================  ==============  ==============
cells after the tree     37,332          34,607
cells at global route    43,160          40,897
routed hold WNS at FF    +17.3 ps        +13.4 ps
routed setup WNS at SS   +125.3 ps       +113.8 ps
=======================  ==============  ==============

Sign-off read the first routed run's hold 1.7 ps better than the flow, so the margin was set to 15 ps. The final run, placed again after the scan output fix below, kept +5.2 ps at the fast corner, on scan links from the slice counters into the streams' pending lanes.

Scan outputs
------------

Sign-off's electrical group failed the run with its own ``scan_en`` tree on one port:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]

The top's ports get their buffers before global placement, so that the bank ports' buffers can be bound to the strips, and the chains are stitched after it. Stitching takes each scan output from its tie cell and the buffer behind it, and hands the port to the chain's last flop. In the first run setup repair had put a buffer on ``scan_out[3]`` by chance. The stage now puts a buffer at each scan output's pin after stitching, and the placed check still finds the four chains ending at their ports.

Figures
-------

Cells are counted with the 1,198 taps and end caps and without fill, but at placement without them. Utilization is the cells' area over the core beside the tiles. Timing is the flow's own, at the slow corner for setup and the fast one for hold. The first run had the scan stage from before the clock gates' test enables were tied to ``scan_en``.

===========================  ===================  ===================  ===================
figure                       first routed run     own scan_en tree     as taken
===========================  ===================  ===================  ===================
hold margin                  25 ps                25 ps                15 ps
placed cells (no taps)       33,348               33,907               34,675
setup WNS placed             +108.6 ps            +38.3 ps             +104.2 ps
cells after the tree         36,647               37,332               35,505
setup, hold after the tree   +31.6, +22.8 ps      +48.9, +22.2 ps      +43.7, +15.0 ps
global routes, unrepaired    -18.8, -13.2 ps      -8.7, -15.0 ps       -30.5, -57.9 ps
cells at global route        39,832               43,160               41,833
setup, hold at global route  +27.5, +25.0 ps      +89.4, +24.1 ps      +77.7, +15.0 ps
busiest area, global route   106%                 110%                 111%
routed setup, hold           +55.5, +13.1 ps      +125.3, +17.3 ps     +94.4, +5.2 ps
router violations, DRC       0, 0                 0, 0                 0, 0
wire length                  361.8 mm             372.3 mm             367.4 mm
utilization                  32.5%                34.2%                33.4%
===========================  ===================  ===================  ===================

Global routing ends with about 2,500 tracks over the adjusted capacity on about 2,300 edges, all within the tracks that the 25% adjustment holds back, and detailed routing cleared every violation in five passes. On 4 threads the stages up to placement took 66 s, the tree 54 s, the global route 48 s, the detailed route 61 s, the finish 13 s and the GDS 101 s.

Sign-off
--------

Sign-off's slack, electrical and clocks groups pass on the final DEF, on the tile's views as given:

::

    PASS  electrical   13 of 13 items passed, 388 s
    PASS  slack        36 of 36 items passed, 389 s
    PASS  clocks       16 of 16 items passed, 1184 s
    figures: period_ns=1.25 setup_slack_ns=0.11398 hold_slack_ns=0.005265

The top's registers have a mean clock arrival of 461 ps at the slow corner, 53 ps of skew, 20 ps of skew on the port paths and 45 ps of clock slew at the typical corner. Hold is +5.3 ps at the fast corner in both modes, as the flow read it. The first routed run passed the same three groups with +64.5 ps of setup and +14.8 ps of hold.

Not run yet: sign-off's other checks (among them routing, antenna, drc and lvs on the merged GDS, and ir with the committed feed points). The floorplan check on ``final.def`` fails only because the strips now hold fill cells beside the bank ports' buffers. The hold of +5 ps at the fast corner is thin. The top's cells stay far above the ceiling of 32,000, mostly through the scan links' hold buffers, the 2,334 port buffers and the placement's repair buffers. Stitching the chains again after the tree, in the order of the clock leaves, would leave most links without a buffer.
