The tile's ins_ready budget on release 1.2's top
================================================

Flat timing of release 1.2's release run reads the top needing 749.7 ps outside the tile after ``u_tile1/ins_ready[2]`` at the slow corner, counted from the tile's mean register arrival, where the tile's output budget gives it 740 ps (Specification, Timing budgets). ``rst_n`` arrives 188.0 ps after that mean against its 215 ps. The path keeps +175.1 ps end to end, so no check fails, but the budget no longer holds the top's figure plus the 20 ps margin, as the rule that set it requires.

Cause
-----

The tile's output ports of release 1.2 are driven by the kit's smallest hold buffer. In the routed netlist of the release run, all four ``ins_ready`` outputs leave ``HB1xp67_ASAP7_75t_SL`` cells, as do 152 of the tile's 211 outputs in all (bank ports, counts, ``busy``, scan outputs). In release 1.1 the same four were ``BUFx2_ASAP7_75t_R`` and ``BUFx6f_ASAP7_75t_SL``. Release 1.2 made the kit's hold buffers available to the layout after the clock tree and let repair give setup slack beyond the margin back as area (``runs/candidate_1_2.rst``). Each port buffer then meets the tile's own budget with the weakest cell that does, and the slower edge at the pin costs the top time in the repeater behind it, which the tile's budget does not see. The output load in the tile's constraints (4 fF on ``ins_ready``) is above the routed net's (about 0.7 fF of wire and one buffer input), so the load is not what the budget misses.

Trial
-----

The tile was built again from synthesis with only the two budgets set from this top by the same rule (``rst_n`` 188.0 + 20 ps = 210 ps, ``ins_ready`` 749.7 + 20 ps = 770 ps, in the tile's functional constraints and sign-off configuration), at 8 threads in a build folder of its own, and timed flat with the release run's top (``make flat-timing`` with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` on the release run's top). The top was not laid out again.

==================================  =====================  =====================
figure                              release 1.2            budgets 210 and 770 ps
==================================  =====================  =====================
tile, flow's timer, setup at SS     +77.7 ps               +44.9 ps (``rst_n`` to ``ins_ready[1]``)
tile, flow's timer, hold at FF      +25.1 ps               +25.1 ps
tile utilization                    54.20%                 54.16%
``ins_ready`` drivers               ``HB1xp67`` (SLVT)     ``HB1xp67`` (LVT)
tile insertion, ``u_tile1``         166.4 ps               169.4 ps
top's need after ``ins_ready``      749.7 ps               760.9 ps (budget 770)
``rst_n`` after the mean            188.0 ps               185.4 ps (budget 210)
reset gate path, flat, SS           +175.1 ps              +186.2 ps
flat setup at SS, hold at FF        +114.8 ps, +16.0 ps    +102.3 ps, +15.5 ps
==================================  =====================  =====================

The looser budget let the tile's layout spend the slack again. The port buffer became the slower LVT variant of the same hold buffer, the tile's insertion rose by 3 ps, and the top's need rose by 11 ps, to 9.1 ps under the new budget instead of 20. Setting the budgets from each new layout therefore chases its own figure while the port driver is free to shrink.

Next step
---------

The fix is at the port drivers. The tile's output buffers should keep a fixed, adequate drive (kept out of hold-buffer use and area recovery), so that what the top spends after a tile pin no longer depends on the tile's own slack. The budgets can then be measured once more on a top laid out with that tile. This needs both levels laid out and signed off again, and was not done for release 1.2, whose budgets stay at 215 and 740 ps. The trial's constraint change was not committed.
