Integration
===========

The strided-load bank scheduler is delivered as one hard block, ``vlsu_top``, with its eight tiles (``vlsu_tile``) inside. It sits between a vector core's sequencer, on its west edge, and the 64 banks of the core's scratchpad, on its north and south edges. The chip sees only the top's pins, its bumps and its views. This note describes release 1.3, commit ff95ecb, and its figures come from that release's release run unless they name an earlier one, whose sign-off passed at both levels (tile at stage ``11_eco``, top at ``9_eco``), also under the release bars. Release 1.3 has the ports, outline, pins and bumps of release 1.2. Its command ports take no command while their stream is in reset (Interface, Resets), and the top was laid out again for that change. The tile's layout is release 1.2's, byte for byte. The hand-off folder (``make handoff``) holds the files named here, with a manifest of their checksums.

Outline and pins
----------------

The block is a rectangle of 446.976 x 172.800 um and is placed in R0. In any other orientation its bumps would leave the chip's bump grid (Bumps). The tiles stand in two rows, tiles 4 to 7 in the north row and tiles 0 to 3 mirrored in the south row, with the spine between them (Specification, Top floorplan).

==================================  =========  ======  ===========================================================
pins                                edge       layer   place
==================================  =========  ======  ===========================================================
``clk``                             west       M6      y = 93.456 um
``cfg_clk``                         west       M6      y = 83.088 um
``rst_n``, ``cfg_rst_n``            west       M4, M6  y = 81.804 um and 82.064 um
``scan_en``                         west       M4      y = 92.460 um
``cmd_*``, ``ret_*``, ``cfg_*``     west       M4, M6  y = 73.4 to 99.4 um, across the spine
``scan_in``, ``scan_out``           west       M4, M6  among the sequencer ports
``bank_*`` of tiles 4 to 7          north      M5      tile ``t`` from x = 4.608 + 110.592 (t - 4) um
``bank_*`` of tiles 0 to 3          south      M5      tile ``t`` from x = 4.608 + 110.592 t um
``VDD``, ``VSS``                    top        M9      the bump straps (Bumps)
==================================  =========  ======  ===========================================================

Global bank ``b`` belongs to tile ``b mod 8`` (Interface, Top-level ports), and its pins lie on the block's edge in front of that tile over the tile's 105.984 um, in bank order west to east, each bank's request and completion pins together (Specification, Pins). The exact pin shapes are in the abstract (``vlsu_top.lef``).

Layers
------

The tiles route signals on M2 to M6 and the top on M2 to M7. M1 and M2 carry the rails, M5 to M7 the grid, and M8 and M9 only the supply bands under the bumps (Specification, Top power grid). The abstract blocks M1 to M9 over the whole die, so no layer is left free over the block for the chip's wires, and only the bumps stand above it.

Bumps
-----

The block takes its supply from bumps on a 50 um grid, 25 um in from its lower left corner in both directions, nine columns by three rows. A bump is VDD where the sum of its column and row index is even, which gives 14 VDD and 13 VSS bumps, each fed through 20 um square pads onto the M9 straps below it. The chip must place the block so that these 27 sites fall on its own grid with the same polarity.

========  ====  ====  ====  ====  ====  ====  ====  ====  ====
y \\ x    25    75    125   175   225   275   325   375   425
========  ====  ====  ====  ====  ====  ====  ====  ====  ====
125 um    VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
75 um     VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
25 um     VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
========  ====  ====  ====  ====  ====  ====  ====  ====  ====

Clocks
------

``clk`` enters at the west end of the spine and drives one tree through the top's group gates and the tiles' root gates to every register of both levels (Specification, Top clock tree and routing). Its insertion delay, from the pin to the registers' clock pins on the extracted layouts of both levels without derate, is:

===========================  ==============  ==============  ==============  ====================
corner                       clk, min        clk, mean       clk, max        cfg_clk, mean
===========================  ==============  ==============  ==============  ====================
slow (SS, 0.63 V, 100 C)     369 ps          409 ps          464 ps          82 ps
typical (TT, 0.7 V, 25 C)    285 ps          312 ps          359 ps          59 ps
fast (FF, 0.77 V, 0 C)       236 ps          257 ps          301 ps          47 ps
===========================  ==============  ==============  ==============  ====================

The port budgets count from the mean arrival at the block's registers (Specification, Top clock tree and routing). The chip's tree must therefore deliver its clock to the sequencer's and the scratchpad's registers about one mean insertion delay after the edge at the block's pin, and any difference comes out of the outside budgets below. The block's timing holds 38 ps of setup and 8 ps of hold uncertainty, with a 5% derate on cells and nets. The jitter of the chip's clock source and the chip tree's skew between this pin and the registers that the block talks to must fit within that uncertainty.

``cfg_clk`` (100 MHz) is asynchronous to ``clk``. Every crossing between the two is synchronized inside the block and bounded there, so the chip must declare the two clocks asynchronous and time no path between them. Scan shift runs both clocks at 100 MHz.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside, each in its own domain. They may be asserted in any order and at any time, and either may be released first. ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles, and the clocks must run through the resets as the interface gives, ``clk`` also through a configuration reset alone (Interface, Resets). The block bounds the path from each reset pin to its synchronizer at 750 ps and needs no timing of the reset at the chip.

Port budgets
------------

The budgets are the time that the chip may spend outside the block, counted from the clock edge at the block's registers (Specification, Timing budgets). The block was timed with the drivers and loads below at its ports.

=========================================  ======  ==================  ===================  =======
ports                                      mode    outside, in         outside, out         load
=========================================  ======  ==================  ===================  =======
``cmd_*``, ``ret_*``                       func    0.5 ns              0.5 ns               4 fF
``bank_req_*``                             func                        0.68 ns              10 fF
``bank_cpl_*``                             func    0.625 ns                                 10 fF
``cfg_*``                                  func    4.5 ns on cfg_clk   4.5 ns on cfg_clk    4 fF
``scan_in``, ``scan_out``                  func    40% of the period   40% of the period    4 fF
every port                                 shift   40% of 10 ns        40% of 10 ns         as in func
=========================================  ======  ==================  ===================  =======

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` on the ``bank_*`` ports and by a ``BUFx2_ASAP7_75t_R`` on every other port. Scan chain 3 is timed on ``cfg_clk`` and the other chains on ``clk``.

Scratchpad
----------

Each bank port carries at most one request per cycle. The scratchpad must return every request's tag exactly once, on the same bank, a fixed number of cycles ``L`` after the request, with ``L`` between 1 and 8 and the same for every request (Interface, Bank requests and completions). It must not interpret the tag. After a core reset it must return no completion for a request made before the reset, which the minimum length of ``rst_n`` allows for ``L`` up to 8 (Interface, Resets).

Scan
----

The block has 52 chains of ``SDFH`` flip-flops. Chain ``4 + 6t + c`` is chain ``c`` of tile ``t`` (Interface, Top-level ports). The lengths are those traced in the final layouts.

==========  ========  =============  ======================================
chains      clock     length         flip-flops
==========  ========  =============  ======================================
0, 1, 2     clk       1694, 1694,    the top's, in three columns west to
                      1695           east
3           cfg_clk   79             the control port's configuration side
4 to 51     clk       583 or 584     chain ``c`` of a tile has 583 for
                                     ``c`` = 0 and 584 otherwise
==========  ========  =============  ======================================

Both clocks shift at 100 MHz, so the longest chain loads in 1695 cycles (17.0 us). No chain mixes the clocks and the block has no lockup latch, so a chip chain that joins chain 3 to a ``clk`` chain needs one between them.

``scan_en`` changes only between shift and capture, and neither sign-off mode times that change. The block's own timing script (``vlsu_top_scan_enable.txt`` in the hand-off folder) times it on the extracted layouts of both levels as data launched at the ``clk`` edge at the block's pin, with the shift period of 10 ns for its setup. The pin must have settled by the time given before the capture edge of ``clk``, and must not change until the time given after the last shift edge.

===========================  ====================  ======================  =====================
corner                       settled before the    settled before the      no change until after
                             ``clk`` capture edge  ``cfg_clk`` capture     the last ``clk`` shift
                                                   edge                    edge
===========================  ====================  ======================  =====================
slow (SS, 0.63 V, 100 C)     1.16 ns               0.62 ns                 0.10 ns
typical (TT, 0.7 V, 25 C)    0.76 ns               0.42 ns                 0.11 ns
fast (FF, 0.77 V, 0 C)       0.54 ns               0.31 ns                 0.12 ns
===========================  ====================  ======================  =====================

The latest setup is at the test enable of a bank port's clock gate inside a tile (``u_tile3/g_port[0].u_bank_port.u_gate.u_cell/SE``), behind the tile's own ``scan_en`` buffers. The hold figure is the ``clk`` insertion delay less the shortest ``scan_en`` path, worst at a retire unit's register at the fast corner (``u_stream2.u_retire.out_last_q$_SDFFE_PP0P_/SE``). Over all corners ``scan_en`` must therefore settle 1.16 ns before the capture edge and change no earlier than 0.12 ns after the last shift edge, both at the block's pins. Outside those times it may change at any point of the shift period.

Views
-----

=====================================  =============================  =======================================
file                                   corner or mode                 use
=====================================  =============================  =======================================
``vlsu_top.lef``                                                      abstract: outline, pins, obstructions
``vlsu_top_slow.lib``                  SS, 0.63 V, 100 C              setup
``vlsu_top_fast.lib``                  FF, 0.77 V, 0 C                hold
``vlsu_top_typical.lib``               TT, 0.7 V, 25 C                power and typical timing
``vlsu_top.func.sdc``                  functional mode                constraints of the block's own sign-off
``vlsu_top.shift.sdc``                 scan shift                     the same in shift
``resolved/vlsu_top.MODE.CORNER.sdc``  each mode at each corner       the same, readable without the helper
``final.v``, ``final.spef``            both levels                    netlist and extracted parasitics
``final.gds``                          the top with the tiles merged  layout
=====================================  =============================  =======================================

The delivered constraints take the reference of their port delays (the register nearest the mean clock arrival) from the sign-off command's SDC helper, which they source. The files in ``resolved/`` are the same constraints written by OpenSTA (``write_sdc``) from the final netlist and SPEF, one corner a session, with that reference resolved to a named register clock pin, so that they read in any SDC reader. Each is read back in a fresh session and gives the same slack as the delivered constraints at the 100 worst endpoints of every path group, setup and hold (``work/resolved/``). Because the reference is chosen at each corner, the pin may differ between corners. Sign-off extracts its own parasitics, so its figures differ by a few tenths of a ps from these files on the delivered SPEF (at the top, setup +68.6 ps in sign-off against +68.1 ps here at the slow corner; hold +15.2 ps in both at the fast corner).

The tile's own files stand beside them in ``vlsu_tile/`` and are needed only to time or simulate the block flat. The output arcs of the top's Liberty views leave out the 5% derate, which the block's own timing applies: at ``bank_req_sel[0]`` the slow view gives 608.1 ps where the full timing gives 638.9 ps (``vlsu_top_view_check.txt``). The chip must apply its own derate to these arcs. Input arcs agree with the full timing.

Power
-----

The power runs are the testbench's idle run (clock running, no streams), its one-stream run (one unit-stride stream) and its workload (four streams of mixed strides with every bank port busy). Each is simulated on the final netlists of both levels and reported by the timer at the typical corner, where the power budgets are set (Specification, Power targets), with both levels' extracted parasitics. The clock network is the gates, buffers and inverters between the clock pins and the registers, the root gates of the tiles included in the top's figure, and the other three columns leave it out.

==============  ========================  ========  =========  =======  =======  =======
run             level                     internal  switching  leakage  clock    total
==============  ========================  ========  =========  =======  =======  =======
``idle``        ``vlsu_top``, own cells   0.394     0.556      0.055    0.497    1.502
``idle``        each tile, mean           0.005     0.009      0.011    0.003    0.028
``idle``        block                     0.435     0.627      0.143    0.519    1.724
``one_stream``  ``vlsu_top``, own cells   1.496     1.169      0.053    1.205    3.922
``one_stream``  each tile, mean           0.681     0.358      0.010    0.638    1.687
``one_stream``  block                     6.945     4.029      0.136    6.308    17.418
``workload``    ``vlsu_top``, own cells   4.611     3.574      0.041    2.552    10.778
``workload``    each tile, mean           1.931     1.524      0.010    0.990    4.455
``workload``    block                     20.060    15.765     0.119    10.473   46.418
==============  ========================  ========  =========  =======  =======  =======

All figures are in mW, at the typical corner, on the final netlists of release 1.3's release run, from the hand-off's power simulation in that run's clone. The eight tiles differ by at most 1.1% in each run, and ``summary.txt`` and the reports in ``power/`` of the hand-off folder give each of them. The block draws 3.7% of its full-load power in the idle run and 37.5% with one stream (release 1.2: 3.7% and 37.6% of 46.61 mW; release 1.1: 4.0% and 37.8% of 48.80 mW; release 1.0: 7.0% and 42.4% of 49.51 mW). The spare cells draw leakage alone.

IR drop
-------

The static drop of each level comes from its sign-off run at the workload's power, and the two levels' drops are added and scaled to 1.25 times full load. The maps are ``ir/vlsu_top_VDD.png`` and its neighbours in the hand-off folder. The same files of release 1.3's release run are committed in ``doc/images/ir/`` (written by ``scripts/ir_levels.py``): the top's VDD and VSS drop, and the tile's.

.. image:: images/ir/vlsu_top_VDD.png
   :alt: static VDD drop of the top at the workload

.. image:: images/ir/vlsu_top_VSS.png
   :alt: static VSS drop of the top at the workload

.. image:: images/ir/vlsu_tile_VDD.png
   :alt: static VDD drop inside the tile at the workload

.. image:: images/ir/vlsu_tile_VSS.png
   :alt: static VSS drop inside the tile at the workload

=====  ==============  ===========================  ===============  =====================  =======
rail   inside a tile   bumps to the tile's pins     the top's worst  both levels at 1.25x   limit
=====  ==============  ===========================  ===============  =====================  =======
VDD    1.51 mV         3.86 mV (``u_tile4``)        3.86 mV          0.96%                  3%
VSS    1.50 mV         3.20 mV (``u_tile4``)        3.99 mV          0.84%                  3%
=====  ==============  ===========================  ===============  =====================  =======

The figures come from both sign-offs in release 1.3's release run. In the top's analysis each tile draws the power that the tile's own sign-off measured at the workload, 4.143 mW. Each level also meets its own share: the tile 0.22% and 0.21% of its 0.6%, the top 0.55% and 0.57% of its 1.8% (Specification, Top power grid). The maps above are those of the release run.

Layout checks
-------------

Both levels passed sign-off's routing, DRC and LVS checks in release 1.3's release run. The kit has no sign-off decks, so these checks are narrower than the chip's own. The DRC runs the flow's KLayout deck (258 rules) on a draw of windows 10 um across, a fifth of the die's or 36, whichever is more, and does not judge the rules that the kit's own cells break. The LVS holds each cell's layout to its library's and traces the GDS's metal and vias to every pin, supplies included. It extracts no device, so no transistor is compared, and in the top each tile is traced to its pins only.

===========================================  ==================  ===================
figure                                       ``vlsu_tile``       ``vlsu_top``
===========================================  ==================  ===================
DRC windows checked, sign-off's draw          36 of 88            162 of 810
DRC windows checked, five draws              80 of 88            363 of 810
DRC markers judged                           0                   0
DRC markers in the cells' rules, not judged  16,313 in 12 rules  139,142 in 17 rules
nets open, LVS                               0 of 26,280         0 of 33,543
shorts, LVS                                  0                   0
ports without their label                    0 of 358            0 of 2,346
router violations                            0                   0
===========================================  ==================  ===================

Most of the unjudged markers are via enclosures (V2 to V7) and M1, M4 and M5 spacing. Four more sets of windows were drawn for each level (``make drc-seeds``), for the tile in release 1.2's release run on the same GDS and for the top in release 1.3's, and found no judged marker. The five draws left 8 of the tile's windows and 447 of the top's unchecked. The chip's DRC and LVS must therefore run over the whole block with the merged tiles, and its LVS must compare the devices.

Spare cells and metal-only changes
----------------------------------

From release 1.2 both levels carry spare cells in their base layers, so that a small change of logic or timing after the base masks can be made in the metal and via layers alone, on all 128 tiles of a chip at once. This section describes release 1.3's layouts.

Every group holds thirteen RVT cells (1.82 um2): ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``INVx1``, ``INVx3``, ``BUFx2``, ``BUFx4f``, two ``DFFHQNx1``, an ``ICGx1`` and a ``TIELOx1``. Every input of a group is on its tie cell, the clock gate's clock pin too, so a group draws only leakage and loads no clock. The clock gate drives the clock of the group's two flops alone. Every output is open. Spare cells are named ``spare_NN_kind`` (``spare_03_nand2``), are in no scan chain and on no functional net, and are fixed in place.

=============  ======  =============================================  ============
level          groups  where                                          reach
=============  ======  =============================================  ============
``vlsu_tile``  12      a 4 x 3 grid over the tile's core              27.4 um
``vlsu_top``   34      18 along the spine, 8 in each strip            31.6 um
=============  ======  =============================================  ============

The reach is the largest distance, along x plus y, from any standard cell to the nearest spare of each kind. The project's own spare-cell check holds each routed level to the table (Specification, Spare cells).

A metal-only change runs on a copy of a level's routed database (``make tile-change`` or ``make top-change`` with a change file that asks for cells by function and names their connections). Each new cell takes the nearest unused spare of its function within the reach, no cell moves, only the changed nets are routed again, and the changed level is extracted and timed at both corners. A change that uses a spare flop joins its group's clock gate to the nearest leaf of the clock tree. A change that the spares cannot make (a kind that no group holds, or more cells than lie within the reach) stops before the database is touched. Each change has its own sign-off configuration, whose frozen table keeps the base layers of the start database, and whose equivalence check holds the changed netlist to the changed RTL. Two dry runs show the stage working on copies of release 1.2's routed databases: a change of logic in the tile (the completion tag gates opened only in the first cycle of a reset, with a spare flop, its clock gate and three gates), on the tile that release 1.3 keeps unchanged, and a change of timing at the top (a spare buffer taking 24 loads off one driver), which was not run again on release 1.3's top. They are tests, and no release carries them. Release 1.3 carries no change of this kind: its top was laid out again.

Open
----

Two mutants of the top survive sign-off's draw. One holds stream 1's control clock gate open: the block's own assertion on that gate fires on it, but sign-off's mutant check reads the RTL without assertions, and no test at the block's ports is known to see it. The other cuts a term of a tile's free-entry count, so that an admitted request can be written into two window entries. The block's assertions and the project's unit tests catch it, but at the ports the copy is granted together with its original and the bank sees one request.

Hold has a small margin at the fast corner: +15.2 ps at worst in the top's sign-off, 8 ps of uncertainty included, and +15.1 ps in flat timing of both levels.

The tile's one flop-less path (``rst_n`` through the reset gate to ``ins_ready``) keeps +204.4 ps end to end at the slow corner, and this top spends 727.5 ps of the tile's 740 ps output budget on it. The tile's port drivers have no fixed drive, so that figure moves with each layout of either level (Specification, Timing budgets).

Neither sign-off mode times the change of ``scan_en``. The layout constraints time it over the shift period, and the figures under Scan come from the hand-off's own script.
