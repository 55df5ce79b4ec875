Closing run on db9510c
======================

``make signoff TILE_THREADS=8 TOP_THREADS=8 THREADS=8 SIGNOFF_JOBS=6`` ran once on a clean clone of commit db9510c, with ``build/`` linked to an empty folder and the lock beside the clone. It rebuilt both levels from synthesis, signed off each level whole, and ran the project's own checks, scan shift, the four-state reset check, flat timing and the GDS repeat. The commits between 97f9de9 and db9510c carry the changes below, and the records after it change only documents and records.

Changes that the run stands on
------------------------------

- The tile's ``ins_ready`` is gated by ``rst_n`` at the port (Design review, R9). The tile's budget for ``ins_ready`` became 800 ps outside the tile, because its path from ``rst_n`` missed by 52 ps at global route with 900 ps.
- A repair stage on the extracted wires of each routed level (``11_eco``, ``9_eco``), which writes the final files (R10).
- The buffers of the top's repairs on a bank port's path join the port's strip (R11). A first closing run on b76862b stopped being used when its routed top showed one hold buffer of the second setup repair in the spine (``bank_cpl_valid[3]`` of ``u_tile7``, 71 um of M7 across the tile), and db9510c adds those buffers to the strips too. Both levels' layouts of db9510c are the same, byte for byte in GDS, netlist and DEF, as those of the verification runs in which the sign-off record was renewed.
- The GDS is written without time stamps (R12), the tile's limits file holds its die-area goal as locked, and the tile's sign-off configuration no longer repeats it.

Result
------

::

    signoff: tile-routed passed in 250 s
    signoff: top-routed passed in 519 s
    signoff: signoff-tile passed in 2773 s
    signoff: scan-shift passed in 29 s
    signoff: xcheck passed in 3 s
    signoff: flat-timing passed in 109 s
    signoff: gds-repeat passed in 14 s
    signoff: signoff-top passed in 3469 s
    signoff: own-checks passed in 4640 s
    signoff: 9 passed, 0 failed
    SIGNOFF PASS vlsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vlsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks gave clock gating 98.2% and 98.1% with 8 of 8 root gates, SLVT 1.5% and 6.0%, tile utilization 53.86%, all 2,029 repeaters of the bank ports' paths in the strips, idle 7.0% and one stream 42.4% of 49.5 mW at the typical corner, and a drop of both levels at 1.25 times full load of 1.07% (VDD) and 0.90% (VSS). The own checks' lines and the closing summary are in ``runs/reports/closing_run.txt``, with excerpts of both sign-off reports.

====================================  ======================  ======================
figure                                vlsu_tile               vlsu_top
====================================  ======================  ======================
setup at SS, sign-off                 +48.9 ps                +129.8 ps
hold at FF, sign-off                  +23.0 ps                +12.9 ps
placed cells                          25,907                  29,970 (ceiling 32,000)
routed utilization                    53.86%                  
static drop at the workload           0.271%                  0.588%
power at the workload                 4.416 mW                45.37 mW
mutants, all and control              100% and 100%           96.7% and 100%
DRC, router violations                0, 0                    0, 0
====================================  ======================  ======================

Flat timing, both levels with their extracted parasitics: setup +51.1 ps at SS and hold +13.9 ps at FF (``cmd_base[9]`` into a command-store flop of stream 0). The bank completions into the tiles keep +14.4 ps of hold at FF, against +2.4 ps before the repair stage, and inside the tiles flat equals alone within 0.01 ps.

The repair stage on extracted wires
-----------------------------------

Each level's table of the ends that the stage touched is in its results (``reports/11_eco_ends.txt``, ``reports/9_eco_ends.txt``). In short:

==========================  ==============================  ==================================
                            tile                            top
==========================  ==============================  ==================================
ends under the margins      4 setup (``ins_ready``),        53 hold, fast corner
                            36 hold, fast corner
worst hold before, after    +21.6, +24.0 ps                 +13.1, +15.0 ps
worst setup before, after   +14.8, +16.0 ps                 +130.9, +130.9 ps
cells added                 30 ``BUFx2``, 2 ``BUFx6f``      2 ``BUFx2``
cells resized               21                              52
nets routed again           59                              104
slew, load, fanout misses   0 before, 0 after               0 before, 0 after
==========================  ==============================  ==================================

Lines of the top's table (check, corner, slack before and after in ps, end)::

    hold   fast          14.5      19.4  u_control_cfg.wdata_q[8]$_DFF_P_/D
    hold   fast          13.1      18.0  u_tile4/bank_cpl_tag[34]
    hold   fast          13.3      17.8  u_tile4/bank_cpl_valid[4]
    hold   fast          14.0      25.3  u_stream0.u_link.g_entry[7].command_q[9]$_DFF_P_/D
    hold   fast          15.0      19.5  u_tile4/bank_cpl_tag[33]

Where the stage leaves an end under the margin, and why:

- The tile's four ``ins_ready`` outputs keep 16 to 19 ps of setup against the 20 ps margin. Their path from ``rst_n`` through the port's reset gate has 162 ps of budget less about 37 ps of clock derate between the input's and the output's mean-arrival references, and the hold check at the fast corner puts a hold buffer on it (Specification, Repair on extracted wires). Sign-off reads +48.9 ps on the same path.
- One scan link in the tile, from an age-matrix flop's ``QN`` to ``u_window.valid_q[33]`` ``SI``, was at the margin before the stage and fell to 24.0 ps when the nets around it were routed again. The stage repairs once and does not time its own result against the margin again. Sign-off reads +23.0 ps on it.
- At the top, sign-off reads +12.9 ps of hold at FF on ``scan_in[0]`` into the first flop of chain 0, an end that the flow's timer puts at 15 ps or more after the stage and so does not list. The flow times the scan input with the layout constraints and its own extraction, sign-off with its own port driver and extraction. The cross-level paths that the stage was written for (``bank_cpl_tag`` into the tiles) keep +14.4 ps in flat timing.

Not run or not checked here
---------------------------

The top's mutant survivor 18 stays (runs/mutant_survivors.rst). ``make handoff`` was not part of this run. The landing's checks passed on a clean clone of 1eedb97 afterwards (9 of 9, 18 minutes).
