Top placement on the 40-entry tile
==================================

The tile's outline grew to 107.136 x 71.280 um with the 40-entry window, so the top was floorplanned again and taken through detailed placement with the routed tile's abstract and slow view (``10_finish``) and the synthesized top (22,290 cells, 5,162 flops). Timing is at the slow corner with ideal clocks and placement parasitics. The drop is the flow's own static analysis at the typical corner with the tiles at 7.5 mW each.

First run
---------

With the old settings the die grew to 451.584 x 174.960 um and placement missed setup by 100 ps, 564.6 ps in all. Eight of the nine failing ends were the tiles' ``scan_en`` pins:

::

    u_tile7/scan_en  slack -100.0  skew -146.2  setup 392.3  buffer 181.5  wire 81.4  best_wire 136.1  distance 405.88
    u_tile3/scan_en  slack  -99.7  skew -146.2  setup 392.2  buffer 181.5  wire 81.2  best_wire 135.1  distance 402.78

The layout constraints leave ``scan_en`` free at the 1.25 ns clk period, with 500 ps outside. The tile's own ``scan_en`` tree now needs 392 ps of setup at its pin (332 ps on the 32-entry tile), its clock pin is early by 146 ps of insertion (90 ps), and the far tiles are 400 um from the west edge. Even on the best wires this leaves the path about 70 ps short. No sign-off mode times ``scan_en`` as data at this rate (it is 0 in ``func`` and 1 in ``shift``), so the layout constraints now take its setup over the shift period, eight clk periods, with hold on the launching edge. The worst path is then the generator's adder for three times the stride, with +77.6 ps.

The same run put about 300 spine cells in each bank-port strip, among them slice counters, steering credits and pending lanes, 70 um from their logic across a tile. The strips are now fences that only the bank ports' buffers may enter, and the slice and strip bounds are made in the floorplan stage. At a spine of 23.76 um the fences cut the trial route's wire length from 499 to 403 mm.

Spine
-----

Each height was placed in full and routed globally. None overflowed from 23.76 um up (22.68 um has 414 pin slots for the 424 sequencer-side ports). Below 25.92 um about 1% of the die asked for more than its capacity, in all three seeds at 23.76 um, and from 25.92 um up none did:

::

    23.76 um  GRT-9041 ... asks for 116% ... 1% of the die asks for over 100%, and what passes 115% adds up to 21 tracks
    25.92 um  GRT-9041 ... asks for 115% ... 0% of the die asks for over 100%, and what passes 115% adds up to 9 tracks

25.92 um was taken, 1.08 um below the old spine. The bumps do not move, so the feed points are the same as at 27 um.

Drop
----

The north row's tiles see 9.4 mV and the south row's at most 5.7 mV. The die ends 49 um above the last bump row (y = 125 um), so the north row is fed from one bump row while the south row lies between two. The drop stays within the 1.8% share, with about a quarter in reserve.

Figures
-------

==========================  ======================  ======================  ======================
figure                      92 x 62 um tile         first run               as taken
==========================  ======================  ======================  ======================
die                         391.68 x 155.52 um      451.584 x 174.960 um    451.584 x 173.880 um
spine                       27.0 um                 27.0 um                 25.92 um
placed cells (no taps)      34,972 (6.0% SLVT)      34,235 (5.1% SLVT)      33,755 (4.8% SLVT)
row utilization             45.4%                   38.2%                   39.9%
setup WNS, TNS              +35 ps, 0               -100.0 ps, -564.6 ps    +77.6 ps, 0
after trial global route                            -89.3 ps, -499.1 ps     +27.9 ps, 0
busiest routing area        103%                    114%                    115%
drop VDD, tiles and spine   1.07%, 0.90%            1.44%, 0.93%            1.35%, 0.85%
drop VSS, tiles and spine   1.01%, 0.84%            1.44%, 1.01%            1.36%, 0.97%
==========================  ======================  ======================  ======================

The floorplan and placed checks (``make top-placed-check``) pass, with the four chains at 1,694, 1,694, 1,695 and 79 flops, chain 3 on ``cfg_clk`` alone. The check fails on a floorplan with tile 5 mirrored and on a placed top with one ``cfg_clk`` flop of chain 3 moved to a ``clk`` net.

Setup loses about 50 ps from placement to the trial global route, which the clock tree and repair on the global routes have to recover. Not run yet: the clock tree, hold repair, routing and sign-off, whose drop check reads ``signoff/vlsu_top.power.toml`` once the top's configuration includes it. The placed cells stay above the top's sign-off ceiling of 32,000, by 1,755. Of them 2,334 are port buffers and 9,097 are buffers that timing-driven placement adds, 2,020 of these behind the single-drive full adders of the generators' stride multiples and 477 on ``scan_en``. Letting repair spend slack on area (``-spend_slack``) left the count unchanged.
