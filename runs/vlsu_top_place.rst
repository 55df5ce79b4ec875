Top placement, first runs
=========================

The top was taken through detailed placement with the synthesized top netlist (27,704 cells, 5,162 flops) and an abstract and slow-corner timing view written from the tile's placed database (``6_place``, before its clock tree). These runs set the spine height, the spine's grid and the repair step. Timing is at the slow corner with ideal clocks and placement parasitics, and the drop is the flow's own static analysis at the typical corner with the tiles at 7.5 mW each.

Spine grid
----------

The first grid joined the spine's M1 and M2 rails straight to M7 straps 21.6 um apart. The drop analysis put 16.5 mV (2.4%) on cells around a clock gate at (184, 77) um, while the spine's median cell saw 3.1 mV:

::

    VDD spine 16.55 mV  2.36 %  at u_stream2.u_control_gate.u_cell (183.7620, 76.9500 on M1)

A rail of 0.018 um on M1 and M2 has about 28 ohm per um, so a strong cell 8 um from the nearest strap loses over 10 mV on the rail alone. The spine now has the tile's M5 and M6 straps (5.4 um pairs) between its rails and M7.

The outermost rails sit under the bank pins, which stand 0.4 um deep on M5 at the die edge, and every via from those rails was blocked (34 of them). The top row's VSS rail was then fed only through the cells, and read 0.51 V. The core is now inset by two rows instead of one.

A band of strap pairs laid by one grid command per pair lost the VDD strap of every pair after the first, and a command per net laid no VSS strap at all. Each band is now one command with the pair pitch and a strap count.

Scan ports
----------

The first placement missed setup by 399 ps on the tiles' scan ports, which cross up to 370 um of spine to the west edge in the layout constraints' single functional mode:

::

    scan_out  scan_out[26]  u_tile3/scan_out  ...  slack -399.1  buffer 956.1

Setup repair after the design repair closed them, with 740 buffers and no failing endpoint left.

Spine height
------------

Each height was placed in full and judged by a trial global route of the placed design.

========  =====================  ==============  ==========
spine     busiest area's demand  over 115%       setup WNS
========  =====================  ==============  ==========
21.6 um   pins do not fit        not placed
23.76 um  114%                   5 tracks        44 ps
25.92 um  108%                   none            81 ps
27.0 um   112%                   none            61 ps
30.24 um  105%                   none            95 ps
========  =====================  ==============  ==========

27 um was taken.

Figures
-------

The last column is the same flow on the abstract and views of the routed tile, which replaced the placed tile's.

==========================  ====================  ====================  ====================
figure                      first run (30.24 um)  as taken (27.0 um)    routed tile's views
==========================  ====================  ====================  ====================
die                         391.68 x 158.76 um    391.68 x 155.52 um    391.68 x 155.52 um
placed cells (no taps)                            35,191 (5.8% SLVT)    34,972 (6.0% SLVT)
row utilization                                   45.3%                 45.4%
setup WNS, TNS              -399 ps, -1838 ps     +62 ps, 0             +35 ps, 0
busiest routing area                              112%                  103%
drop VDD, tiles and spine   0.80%, 0.89%          1.07%, 1.02%          1.07%, 0.90%
drop VSS, tiles and spine   0.92%, 0.80%          1.01%, 0.79%          1.01%, 0.84%
==========================  ====================  ====================  ====================

The first run's drop was taken with the bump bands off centre by half a strap, which fed the tiles more evenly by chance. Not run yet: the clock tree, hold repair, routing and sign-off's own drop check with ``bumps.toml``. The placed cells exceed the top's sign-off ceiling of 32,000 by about 3,000, mostly through the 1,920 bank-port buffers and the repair buffers.
