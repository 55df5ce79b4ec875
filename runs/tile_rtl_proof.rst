Tile: rtl proof of the insertion unit's ready decision
======================================================

The insertion unit decides each stream's ``ins_ready`` for the next cycle from the free entries of the window, the admissions of the cycle, one release and a rotating pointer (Interface, Tile interface). Its six registers, ``u_insert.ready_q[3:0]`` and ``u_insert.pointer[1:0]``, were the only registers of the tile whose next state sign-off's ``rtl`` check left unproved in release 1.1.

Release 1.1
-----------

The tile's release run (``build/signoff-release/vlsu_tile`` of the release 1.1 build, on the routed ``final.v``) passed ``rtl`` on the random runs alone for these six:

.. code-block:: text

   registers  3497 of 3503 registers' next states proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 6 of 10714 compare points rest on 20000 random cycles
         (u_insert.pointer[0], u_insert.pointer[1], u_insert.ready_q[0] and 3 more)

``rtl/points.txt`` of that run lists each of them as ``undecided registers``: ``u_insert.pointer[0]``, ``u_insert.pointer[1]`` and ``u_insert.ready_q[0]`` to ``[3]``.

Cause
-----

The registers are not the problem. Synthesis keeps all six by name and polarity (``registers.tsv``: ``kept``, a ``DFFHQNx1`` read at ``QN``), the layout does not retime, and their next state has no don't-care. The check failed on the next-state logic. The RTL counted the free entries with a 40-input population count written as a chain of sums, took off the admissions, added the release and compared the 6-bit result with the four places of the rotation. Synthesis built that count as a tree of full adders of another shape (62 full adders in the tile's netlist, 33 after the change), so the check's SAT sweep found no internal points to match and gave up at its limit of 3,000 conflicts (``&fraig -x -C 3000; &sat -a -z -C 3000`` in ``rtl/abc.log``). The miter that the check left (``rtl/abc.rest.aig``, 1,347 AND nodes) is equal: without a limit it closes after 727,778 conflicts in 78 s. The points were undecided for effort, not for a difference.

A control run gave the same note and the same six points on the old RTL with release 1.1's synthesized netlist, through the route of the runs below, so the cause lies in the RTL and the netlist's logic and not in the layout (``build/scratch/old_tree``, a copy of the project at 5ccb036, run folder ``scratch/rtl_old`` in it, 120 s).

Change
------

Three commits change ``rtl/tile/vlsu_tile_insert.v`` alone. The unit's prefix tree already holds the exact count of free entries in each group of four. A second tree of saturating AND-OR sums adds the ten counts into a thermometer of the free entries that stops at 7, the most that a decision asks for (four admissions and the fourth place of the rotation, less the release). The entries left after the admissions are found from that thermometer and the exact admission count, again in AND-OR form. The release is counted as one in every cycle, which gives the same decision as counting it only with a valid entry at any depth of 8 or more, because an empty window has more free entries than any decision needs. A third change takes out a term that followed the old 6-bit count where admissions outnumber the free entries plus one. The promise excludes that state, so the term served no reachable cycle, and a mutant drawn on it could never be killed.

84c55e1 compared the two thermometers as a product of implications. Its routed tile failed the utilization check (below), and e1ce5f3 writes the same comparison as a sum over the exact admission count, which routes inside the window.

The registers, their encoding, the port's reset gate (``ins_ready = ready_q & {4{rst_n}}``) and the decision are unchanged. A combinational miter of the old and the new module with the flops cut at ``ready_q`` and ``pointer`` was proved unsatisfiable at depths 40, 32 and 24 for both commits (Yosys and ABC, in a scratch folder, not committed). It fails when the wrap term is dropped, or the last threshold or the rotation's threshold is moved by one. So, with that term, the next state and the outputs equal release 1.1's in every state, reachable or not. Without it they equal release 1.1's wherever admissions do not outnumber the free entries plus one, which the promise gives in every reachable state; that miter was not run again. The tile's unit test fails with either threshold moved by one.

After
-----

Sign-off's ``rtl`` check on the tile synthesized from e1ce5f3 (``make synth-tile``), through a scratch configuration whose ``[files]`` name that netlist and a DEF written from it by the layout tool (``build/so/rtl_try``):

.. code-block:: text

   PASS  rtl          5 of 5 items passed, 50 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more

``rtl/points.txt`` is empty, and the check ran no random runs. The tile was then laid out from that netlist through the repair stage (``make tile-eco TILE_THREADS=3``, ``build/pnr/vlsu_tile``), and the check with the tile's own configuration on the routed ``final.v`` gave the same result (``build/so/rtl_routed``, 61 s, 3,503 of 3,503 registers, ``points.txt`` empty). 84c55e1 gave the same on both netlists.

=========================  ================================  ================================  ================================
figure                     release 1.1                       84c55e1                           e1ce5f3
=========================  ================================  ================================  ================================
registers proved           3,497 of 3,503                    3,503 of 3,503                    3,503 of 3,503
points on random runs      6 of 10,714                       none                              none
``rtl/points.txt``         six ``undecided registers``       empty                             empty
note on random runs        yes                               no                                no
check's time               1,375 s, 120 s (control)          51 s                              50 s
synthesized cells          21,000                            21,317                            21,351 (+351, +1.7%)
synthesized area           3,111.98 um2                      3,142.12 um2                      3,137.16 um2 (+25.18, +0.81%)
insertion unit alone       1,263 cells, 123.92 um2           1,299 cells, 126.16 um2           1,326 cells, 127.25 um2
flops, gated               3,503, 98.2%                      3,503, 98.2%                      3,503, 98.2%
LVT cells                  1,690 (8.0%)                      1,728 (8.1%)                      1,693 (7.9%)
worst slack by estimate    -151.2 ps                         -78.8 ps                          -84.1 ps
routed cells               27,019                            27,506                            27,067 (+48)
routed cell area           3,826.4 um2                       3,915.3 um2                       3,835.9 um2 (+9.5)
routed utilization         53.76%                            55.01%                            53.89%
setup at SS, flow's timer  +9.0 ps                           +7.1 ps                           +14.6 ps
clock and hold buffers     137, 1,513                        152, 1,720                        78, 1,616
=========================  ================================  ================================  ================================

The synthesized figures come from ``build/synth/vlsu_tile/figures.txt``, release 1.1's from the same script on its netlist (its build holds no such file). The unit alone was synthesized with the tile's script and a clock of 1.25 ns. Its own logic grows by 63 cells and 3.3 um2. The rest of the tile's 351 cells come from synthesis mapping the other units differently: the worst estimated path, into the age matrix, comes out shorter, and 62 full adders become 33. An edit of the unit that keeps its logic moves the tile by a good part of that: the old RTL with the three admissions added in the other order gives 21,194 cells and 3,124.74 um2.

The routed figures come from ``reports/11_eco_summary.txt`` and ``scripts/tile_utilization.py``. The layout flow repeats exactly at 3 threads: release 1.1's netlist laid out here gave a ``final.def`` equal, byte for byte, to the release's (``build/pnr_tile_release_netlist``). Most of the routed difference between the two commits arises in the clock tree stage, in the number of clock and hold buffers, so a later change anywhere in the tile can move the routed area by tens of um2 either way. 84c55e1's layout (``build/pnr_tile_84c55e1``) failed the utilization check, whose window is 53.5 to 54.5%, and e1ce5f3's passes at 53.89%, 9.5 um2 above release 1.1 and 43.3 um2 below the end of the window.

The same RTL passed ``make unit``, the locked bench on the RTL (``signoff run signoff/vlsu_tile.toml --only lock,design,bench``, ``build/so/bench``, 151 s, 32.01 and 31.93 elements per cycle and 4,848 cycles in the workload, as in release 1.1), ``make xcheck`` and the ``design`` check on the scratch configuration (``build/so/design_try``).

Not run
-------

The tile was not signed off whole on the new netlist, so gate simulation, coverage, mutants, ``equiv`` and the timing and layout checks wait for the next whole run. The layout stopped at the repair stage, with no GDS, and the top was not laid out again.
