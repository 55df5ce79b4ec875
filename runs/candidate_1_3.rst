Release 1.3 candidate
=====================

Release 1.3 gates each stream's ``cmd_ready`` with the stream's synchronized reset (f1f9d64, Design review, R13). The tile's RTL is unchanged, and its layout, rebuilt from the committed files at 8 threads, gave the GDS of release 1.2 byte for byte (sha256 ``cd6022c295d7``). The top was laid out again in one build folder at 8 threads.

First layout of the top
-----------------------

The flow of release 1.2 took the changed top to 40,209 cells without taps, against 30,916 in release 1.2. It passed every check of sign-off that was run (drc and levels were not), with setup +66.7 ps and hold +15.3 ps, but the cells came from the first setup repair on the global routes. The global routes put 15 ends 1 to 11 ps short, all on the tiles' scan inputs, and the router then sized every cell of the top together before detailed routing::

  [INFO RSZ-0094] Found 15 endpoints with setup violations.
  [INFO RSZ-0040] Inserted 11771 buffers.
  [INFO RSZ-0051] Resized 14326 instances: 7315 up, 0 up match, 2911 down, 4100 VT

Narrowing that repair to a few cells of the failing paths at a time cleared the 15 ends with 111 cells resized, but the wire-length repair that follows then strung nine ``HB1xp67`` hold buffers as repeaters on the wire from ``ret_ready[3]`` to a stream's clock gate, and the second setup repair read that path 700 ps short. Narrowing the second repair as well, with or without its closing step, still ended in 12,716 buffers (43,236 cells). The stage was therefore tried four ways on the same clock-tree database, each to the end of global routing at 8 threads:

==================================================  ======  ====================
first and second setup repair                       cells   setup, global routes
==================================================  ======  ====================
narrowed, whole (the flow now)                      30,920  +68.2 ps
whole, whole                                        41,315  +51.5 ps
narrowed, narrowed without buffering                30,448  +43.9 ps
narrowed, narrowed to sizing and pin swaps          30,448  +45.4 ps
==================================================  ======  ====================

All four keep the hold buffers out of the wire-length repair. The flow now narrows the first repair alone (a266e3a, 2f06d8e): the second repair still sizes the whole top before detailed routing, with 468 buffers and 5,090 cells resized.

Candidate
---------

On 2f06d8e the routed top has 30,958 cells in the flow's count, and the repair stage ended in two rounds at setup +80.1 ps and hold +15.1 ps in the flow's timer. Sign-off ran with ``--record`` on the candidate's build, every check but drc, with the tile's whole sign-off beside it (``SIGNOFF PASS vlsu_tile``, 27 passed, every figure equal to release 1.2's), and the top's power, drop and levels once the tile's report was written::

  SIGNOFF PARTIAL vlsu_top (not signed off): 25 passed; ... not run: power, ir, drc, levels
  figures: ... synth_cells=22386 ... cell_area_um2=4739.1 wire_length_um=3.583e+05 ... setup_slack_ns=0.068644 hold_slack_ns=0.015231
  PASS  power, ir, levels; figures: power_mw=43.081

The mutant check drew survivors 6 and 18 again (93.3% and 100%). Flat timing on the same build reads setup +91.9 ps at the slow corner and hold +15.1 ps at the fast one. It also reads the tile's budgets as used: ``rst_n`` 202.5 ps after the mean register arrival at ``u_tile6`` (budget 215 ps) and 727.5 ps outside after ``u_tile0/ins_ready[3]`` (budget 740 ps). ``make pre-release`` then passed on bcd4eaf (5 of 5 in 345 s).

The DRC of the candidate's top was not run before the release run.
