Specification
=============

The strided-load bank scheduler sits between a vector core's sequencer and its 64-bank scratchpad. It expands four streams of strided load commands into element addresses, steers each element to the tile that serves its bank, grants up to eight conflict-free requests per tile and cycle, oldest first, and merges the tiles' completions into an in-order completion pointer per stream. It runs at 800 MHz in ASAP7 (slow corner SS, 0.63 V, 100 C) and has no memories other than flip-flops. The ports and their behaviour are given in the interface document (Interface). This document gives the structure, the pipeline, the clocking, the floorplan and the budgets.

Hierarchy
---------

=================  ======================================================================
level              contents
=================  ======================================================================
``vlsu_top``       command links, address generators, pending buffers, slice steering, eight tile slices, retire unit, control port, reset synchronizers
``vlsu_tile``      insertion, request window, age matrix and matcher, read crossbar, bank ports, completion inputs, reorder buffers, counts and busy
=================  ======================================================================

The tile is hardened once and placed eight times as ``u_tile0`` to ``u_tile7``. Its window depth is the parameter ``WINDOW_DEPTH`` (default 40, legal 24 to 40), which is never overridden at an instance. Clock gates are instances of ``vlsu_clock_gate`` and synchronizers instances of ``vlsu_sync``, so that the kit's cells stand only in those two wrappers.

Top level
---------

Command store. Each stream stores the commands it holds, up to eight, whole and in the order taken. The address generator takes the oldest command not yet started and forms four and three times its stride as the command moves in, so it starts with no idle cycle. The retire unit reads the low three bits of base and stride and the element count of its oldest open command from the same store. A command leaves the store when its last retire transfer is taken.

Address generators. Each stream's generator produces one group of element addresses per cycle, ``group_base + k * stride``. A group covers one period of the stride's tile pattern, so that its elements always fall on different tiles: eight elements for an odd stride, and four, two or one for a stride with one, two, or three or more trailing zero bits. The group base then advances by that many strides. A group never holds elements of two commands, so the last group of a command can be partial. A single stream therefore issues at most 8, 4, 2 or 1 elements per cycle at strides 1, 2, 4 and 8, which is the limit of one admission per stream and tile per cycle.

Pending buffer. Each stream keeps a lane of two elements per tile, sixteen in all, each in element order. A group enters in a cycle in which every lane that it adds to holds at most one element at the start of the cycle.

Credits. The credit of a stream on a tile counts an element from the cycle in which steering loads it into the insertion-port register until the retire unit merges it. It is needed even while ``ret_ready`` stays high, because an older element still waiting on another tile holds the merge back while this tile keeps retiring.

Slice steering. For each tile and stream, steering moves the head of the stream's lane for that tile, its oldest pending element there, into the tile's insertion-port register for that stream. The element leaves the pending buffer as it is moved, so it cannot be selected twice. The port register loads only when it is empty or when its element is taken by the tile in that cycle. A credit counter per stream and tile counts elements handed to the tile and not yet merged by the retire unit, and steering hands out an element only while it is below 32.

Tile slices. The slice in front of each tile holds the insertion-port registers, the root clock gate and its enable flop, the tile's reset flop and the capture registers of the tile's counts and busy. It is placed beside the tile's spine-facing edge.

Retire unit. For each stream, the unit keeps a merged count per tile. The tile of element ``i`` of the oldest open command is ``(base + i * stride) mod 8``, recomputed from the stored command. In each cycle the unit advances the stream's pointer over the longest run of up to eight following elements whose tiles have unmerged completions, counting repeated tiles in the run, and adds the run to the merged counts. It keeps completion flags for the next eight positions and shifts them by the advance, and it keeps per tile the merged count at which the current command will be complete, so that the next command starts with no idle cycle. The advance goes straight into the retire link's output register when that register is free, and otherwise collects in an accumulator. A completed command's count waits in its own accumulator only while the output register is full, and the next command's completions collect in a second one. The pause that the interface describes lifts in the cycle after the waiting transfer is taken, because the decision is registered.

Control port. The configuration side registers a request, holds its address and data, and raises a request flag that the ``clk`` domain synchronizes. The ``clk`` domain performs the access, captures read data and raises an acknowledge flag, which the configuration side synchronizes. Both flags return to zero in the same way. The ``clk``-side acknowledge flop is reset by the ``clk`` domain's copy of ``cfg_rst_n`` and never by ``rst_n``. The ``clk``-side read data has no reset, because the configuration side can still complete an acknowledged read at the start of its reset (Interface, Resets), before its own synchronizer has acted. The held address and data are stable whenever the ``clk`` domain samples them, since they change only while the request flag is low.

Tile
----

Insertion. Up to four admissions per cycle go to the lowest free entries, the lowest-numbered admitted stream taking the lowest entry. Each admission allocates the next slot of its stream's reorder buffer.

Request window. ``WINDOW_DEPTH`` entries of flip-flops, each with a valid bit, the stream, the bank within the tile (one-hot), the 14-bit word and the 5-bit slot. An entry's fields are written only through its own enable, at admission.

Age matrix. Bit ``(i, j)`` is set when entry ``j`` is older than entry ``i`` and targets the same bank. At admission, row ``i`` is written with the valid entries on the same bank, including those admitted in the same cycle by lower streams, and column ``i`` is cleared in every row not written in that cycle. Of two elements admitted in one cycle on one bank, the lower stream's therefore stays older. The matcher masks every age bit with the other entry's valid bit, so bits that refer to free entries need no clearing. The matrix is clock-gated in blocks of four by four bits, so that an admission clocks only the blocks of its row and its column.

Matcher. Entry ``i`` is granted when it is valid and no bit of its row meets a valid entry, which is one AND-OR level of ``WINDOW_DEPTH`` inputs between flip-flops. The grant is registered as a one-hot vector per bank and clears the entry's valid bit in the same cycle.

Read crossbar and bank ports. The registered grant of each bank selects the entry's word, stream and slot into that bank's port register.

Reorder buffers. One per stream, 32 slots, with an allocate pointer, a retire pointer and a done bit per slot. Completions are registered at the tile's inputs and set done bits in the next cycle. Up to eight slots retire per cycle per stream. The count output is the cumulative number retired modulo 64, registered.

Pipeline
--------

============  ======================================================================
tile cycle    work
============  ======================================================================
1             admission: free-entry selection, window, age-matrix and reorder-buffer writes
2             match and grant on the registered valid bits, grant registered, entry released
3             read crossbar into the bank port register, released entry writable
4             ``bank_req_sel``, word and tag at the tile's port
============  ======================================================================

At the top, a command taken in cycle 0 has its first group in the pending lanes at the end of cycle 2, steering moves its elements into the port registers at the end of cycle 3, and the tile admits them in cycle 4. The first requests are then at the bank ports in cycle 7. A command of ``n`` elements at ``g`` elements per group takes ``ceil(n / g)`` cycles of the generator, from cycle 1. Its last request is at the bank ports in cycle ``ceil(n / g) + 6``, completes at the bank inputs ``L`` cycles later, reaches the retire unit through the tile's and the slice's count registers, and is reported in the completing transfer in cycle ``ceil(n / g) + 12 + L``. The store entry is free at the end of that cycle, and ``cmd_ready`` is registered, so the entry can take its next command ``ceil(n / g) + 13 + L`` cycles after it took this one. With eight entries, a stream keeps ``g`` elements per cycle only when ``n`` is a multiple of ``g`` and ``8n >= g (ceil(n / g) + 13 + L)``, that is ``7n >= g (13 + L)``, which gives the length bound of the interface (Interface, Throughput).

Clocks and clock gating
-----------------------

``clk`` enters at the west end of the spine and passes one root clock gate per tile, in the tile's slice. The root gate's enable comes straight from a flop, because the gate's clock arrives early by the tile's insertion delay. The enable terms are listed in the interface document (Tile interface, clock gating). Inside each level, gates on the window entries, the age-matrix blocks, the reorder buffers, the bank ports, the counters and the top's per-stream and per-slice register groups put at least 92% of the level's flip-flops behind a gate of that level. Clock gates are held open during reset, so that synchronous resets reach gated flip-flops, and their test enable is ``scan_en``.

Some gates stand behind another gate, so that their own clock pins stop when nothing behind them can load. In the tile, the window's entry gates take their clock from a gate per group of four entries, which opens only in a cycle that writes the group. In each stream of the top, the command store's entry gates, the pending lanes' gates and the address generator's gates take the stream's control clock, which runs only while the stream holds or takes a command. Each such gate has an assertion that its clock pulses only in a cycle in which its registers load, and the stream's unit test counts clock edges at the gates behind the control gate while the stream is idle.

Data that the block's neighbours may drive while their valid is low is masked where it enters: the command fields with ``cmd_valid`` before the command store, and each bank's completion tag with its valid before the tile's tag register. The registers behind them load only with the valid, so the masks change no function and keep the fan-out of those inputs still between transfers.

``cfg_clk`` clocks only the configuration side of the control port.

Power targets
-------------

The power budgets are set at the typical corner (TT, 0.7 V, 25 C): the block's standard-cell power in the bench's idle run (clock running, no streams) is at most 15% of its power in the full-load workload, and with one unit-stride stream at most 45%. They are measured on the final netlists of both levels with their extracted parasitics and the bench's activity, by the project's own check in ``make signoff``, and the hand-off reports the same runs by level with the clock network apart. The clock gating above is what sets the idle figure.

Release 1.1 sets tighter targets beside those budgets, in the same runs and at the same corner. Release 1.0's figures are 21.0120 mW with one stream (42.4%), 3.4897 mW idle (7.0%) and 49.5101 mW at full load.

==============  ==========================  ====================================
run             budget (requirements)       release 1.1 target
==============  ==========================  ====================================
one stream      at most 45% of full load    at most 38%, and below 21.0120 mW
idle            at most 15% of full load    at most 6%, and below 3.4897 mW
full load                                   no higher than 49.5101 mW
==============  ==========================  ====================================

The own power check fails when a budget is missed and names each release target as met or missed without failing on it.

Timing budgets
--------------

``clk`` has a period of 1.25 ns in ``func``, with 38 ps of setup and 8 ps of hold uncertainty and a 5% derate, early and late, on cells and nets. ``cfg_clk`` has 10 ns, and both clocks have 10 ns in ``shift``. The top's port budgets are the requirements'. The tile's ports connect only to the top, so their budgets follow from the top's and from the slice registers beside the tile.

.. list-table::
   :header-rows: 1

   * - tile ports
     - outside delay
     - derivation
   * - ``ins_valid``, ``ins_bank``, ``ins_addr`` (in)
     - 250 ps
     - slice flop clock-to-output (about 90 ps at the slow corner), the short wire, and up to 130 ps between the slice's clock and the tile's mean clock arrival
   * - ``rst_n`` (in)
     - 215 ps
     - the routed top's latest arrival from the slice's tile-reset flop, 190 ps, with the top's 20 ps setup margin
   * - ``ins_ready`` (out)
     - 740 ps
     - the routed top's longest path from the tile's output buffer to the port registers and pending lanes, 719 ps, with the top's 20 ps setup margin
   * - ``cnt_retired``, ``busy`` (out)
     - 900 ps
     - they go to slice registers, and the tile keeps 312 ps for a flop-driven output
   * - ``bank_req_*`` (out)
     - 800 ps
     - the top's 680 ps plus 120 ps for the strip buffer, the port buffer, the wire and the clock offset between tile and top
   * - ``bank_cpl_*`` (in)
     - 750 ps
     - the top's 625 ps plus 125 ps for the same path
   * - scan ports in ``func``, every port in ``shift``
     - 40% of the period
     - the rule for other ports

The tile's only path from an input to an output runs from ``rst_n`` through the port's reset gate to ``ins_ready`` (Interface, Tile interface), so the two budgets on it are taken from the routed top instead of from a rule. They were measured by flat timing of release 1.1's layouts (commit 6a253e7, run folder ``build/study/flat_r11``, recorded in ``runs/ins_ready_budget.rst``) at the slow corner, with both levels extracted as sign-off extracts them. Each figure is counted from the mean clock arrival at the tile's own registers, which is the reference of the tile's budgets and lies 179 ps after the tile's clock pin. Over the eight tiles, ``rst_n`` arrives 137 to 190 ps after that mean, and an ``ins_ready`` output must leave the tile's output buffer 680 to 719 ps, plus the 38 ps of setup uncertainty, before the next mean arrival. Each budget is the worst figure with the top's 20 ps setup margin added, rounded up to 5 ps. The budgets then leave 1,250 - 38 - 215 - 740 = 257 ps for the tile's own path at the slow corner, less the clock's derate between the two mean-arrival references (about 35 ps), and the tile rebuilt on these budgets keeps +67.2 ps of setup on the path in the flow's timer. A top layout that spends more than these figures must be measured again and the budgets set anew. The top of release 1.3 stays within them: flat timing of its release run reads ``rst_n`` 202.5 ps after the mean arrival (``u_tile6``) and ``ins_ready[3]`` of ``u_tile0`` needing 727.5 ps outside, and the path keeps +204.4 ps end to end at the slow corner. The top's need moves with each layout by more than the margin, because the tile's layout may drive its ports with the kit's smallest hold buffer: the top of release 1.2 needed 749.7 ps, 9.7 ps over the budget (``runs/ins_ready_budget_1_2.rst``).

The resets are asynchronous at the top's pins and reach only two-flop synchronizers, so they have no input delay, a bound of 750 ps (``set_max_delay -ignore_clock_latency``) and no hold check. The control port's crossings between ``clk`` and ``cfg_clk`` are bounded at 1.25 ns in the same way. The held request words and read data are stable for two destination cycles before the synchronized flag that qualifies them arrives. Scan chain 3 holds the configuration side's flip-flops alone, so its ports are timed on ``cfg_clk``.

Scan
----

Every flip-flop is a scan flip-flop (ASAP7 ``SDFH``), swapped in after the floorplan and stitched by location after the first global placement. Each tile has six chains and the top four. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1 by case analysis. In ``func`` it is 0. No chain mixes ``clk`` and ``cfg_clk`` flip-flops, so the design has no lockup latch, and no chain ends on a synchronizer's first stage.

Tile floorplan
--------------

The tile is a rectangle 1.5 times as wide as it is high, in its own orientation (R0) with the bank ports on the north edge and the spine on the south. Data flows north, from the insertion ports through the window and the crossbar to the bank ports. The core is inset 1.08 um (four rows, twenty sites) from the die edge, and signals use M2 to M6.

The outline is sized so that the routed tile, with scan flip-flops, clock tree, repair buffers and taps and without fill, fills 54% of its core. The core area is

    A_core = (A_synth + N_flop * 0.0729 um2) * (1 + g) / 0.54

where ``A_synth`` is the synthesized cell area, ``N_flop`` the number of flip-flops, 0.0729 um2 the growth of a ``DFFHQNx1`` (0.2916 um2) into an ``SDFHx1`` (0.3645 um2), and ``g`` the growth through placement, clock tree and repair. ``g`` was first taken as 0.15, within the 8 to 24% that ASAP7 blocks show. A trial run through routing measured 0.147 on a core with room to spare (``runs/tile_outline_trial.rst``), and 0.142 on the outline that routed nearest the target (``runs/tile_outline_smaller.rst``), which is the figure used. The height is a whole number of row pairs (0.54 um) and the width the multiple of 0.576 um, on which the M1 to M7 track pitches all repeat, nearest 1.5 times the height. Of the outlines with an aspect within 1% of 1.5, the one whose core gives the utilization nearest 54% is taken. Neighbouring outlines differ by about 1% of core area, so the routed tile is held to 54% to the whole percent (53.5 to 54.5%). The layout flow stops when the netlist's area or flop count has moved more than 3% from the figures that sized the outline.

===========================  =====================================
quantity                     value
===========================  =====================================
synthesized area, flops      3117.4 um2, 3503 (40-entry window)
growth ``g``                 0.142 (routed run nearest the target)
core area needed             7133 um2
die                          105.984 x 70.740 um (1.498:1)
core                         103.788 x 68.580 um, 7117.8 um2
utilization after placement  51.7% (commit 1adbf65)
utilization after routing    53.9% (closing run, db9510c, and release run, 3ff8ac3)
===========================  =====================================

The outlines on either side, 105.408 x 70.200 um and 107.136 x 71.280 um, would give 54.8% and 53.1% by the same rule, and the second routed at 53.0%.

The picture below is the routed tile of release 1.2, whose release run gave the same layout as its candidate, with each standard cell coloured by its unit and the twelve spare groups framed (``make tile-unit-picture``, ``scripts/unit_picture.py``). Fill and taps are not drawn. Flops carry their unit in their names, but synthesis numbers its gates, so each gate takes the unit of the flops that it feeds, or of those that feed it if it feeds only ports (16,309 and 238 of the 16,547 numbered gates). The age matrix fills the east half. The window and the bank ports with their read crossbar share the west half, the matcher stands in a column between the two halves, and the reorder buffers stand in the north-west corner beside the completion inputs on the north edge.

.. image:: images/vlsu_tile_units.png
   :alt: routed tile with its cells coloured by unit and the spare groups framed

=========  ===================================================================================  ======
colour     unit                                                                                 cells
=========  ===================================================================================  ======
green      age matrix (``u_age_matrix``)                                                        8,110
blue       request window (``u_window``)                                                        4,591
purple     bank ports and read crossbar (``g_port[*]``)                                         3,670
cyan       reorder buffers (``g_stream[*]``)                                                    2,165
red        matcher (``u_matcher``)                                                              1,362
yellow     insertion (``u_insert``)                                                             185
brown      completion inputs (``u_completion``)                                                 144
grey       clock tree, repair and port buffers (``clkbuf*``, ``rebuffer*``, ``hold*``,          5,855
           ``remap*``, ``input*``, ``output*``) and the ``busy`` flop
magenta    spare cells (``spare_*``), each group framed                                         156
=========  ===================================================================================  ======

Pins
----

All pins are on M5, a vertical layer above the crowded M2 to M4, and the top reaches them from beyond the tile's edge.

============  ======================================================================
edge          pins
============  ======================================================================
north         bank ``k`` in the ``k``-th eighth of the edge, west to east: ``bank_req_sel[k]``, its 14 address and 7 tag bits, ``bank_cpl_valid[k]`` and its 7 tag bits, six tracks apart or more
south         stream ``s`` in the ``s``-th quarter of the edge (streams 0 and 1 west of the middle, 2 and 3 east): ``ins_valid``, ``ins_ready``, ``ins_bank``, ``ins_addr`` and ``cnt_retired`` of the stream
south middle  ``clk`` at the centre, with ``rst_n``, ``busy`` and ``scan_en`` within 3 um of it
south         ``scan_in[c]`` and ``scan_out[c]`` under the ``c``-th sixth of the tile, the column that chain ``c`` runs through
============  ======================================================================

Power grid
----------

The grid is in the tile's R0 coordinates. Straps come in pairs, VDD first.

=========  ==========  =========  ==========  ==========================================  ==============
layer      direction   width      pair pitch  centre of the first VDD strap               role
=========  ==========  =========  ==========  ==========================================  ==============
M1, M2     horizontal  0.018 um               every row boundary                          rails
M5         vertical    0.12 um    5.4 um      0.3 um east of the core's west edge         straps
M6         horizontal  0.288 um   5.4 um      0.513 um above the core's south edge        straps, supply pins
M7 (top)   vertical    0.544 um   21.376 um   10.272 um east of the tile's west edge      feed
=========  ==========  =========  ==========  ==========================================  ==============

The VSS strap of a pair lies 0.192 um (M5), 0.384 um (M6) and 1.088 um (M7) east of or above its VDD strap. The M7 pairs are laid by the top over every tile at the same positions from the tile's lower left corner, in R0 and MX alike, so that the tile's pins are fed only where they cross. Their VDD straps are centred at x = 10.080, 31.264, 52.448, 73.632 and 94.816 um and the VSS straps 1.088 um further east. The tile's IR analysis is fed at the centre of each such crossing of an M6 strap of the same net, 65 points per net. The grid stage writes them as the ``[power]`` table ``signoff/vlsu_tile.power.toml`` and stops when they differ from the committed file, which therefore changes with the outline.

The tile's own static drop may be 0.6% of the supply at the full-load workload, which is 4.2 mV at the typical corner's 0.7 V. The grid is sized on a load above full load: every flip-flop clocked in every cycle and a fifth of all nets toggling in each, at 800 MHz at the typical corner. The placed tile then draws 10.3 mW, 14.7 mA over its core, or 2.0 A/mm2. On a uniform current density ``J`` each stage of the grid adds the drop of a line fed at both ends, ``J * w * R * L^2 / 8``, with ``w`` the width of floor that a strap serves, ``R`` its resistance per um and ``L`` the distance between its feeds, or the current of one crossing through its via stack. The kit's sheet resistances are 1.27, 0.83, 0.46 and 0.38 ohm per square on M1, M2, M5 and M6, and 17.2, 11.8 and 8.2 ohm per cut on V1 to V3, V4 and V5, and V6.

================================================  ========
part of the path                                  drop
================================================  ========
rails (M1 and M2 together) between M5 straps      0.11 mV
via stack from M2 to M5 (3, 2 and 2 cuts)         0.12 mV
M5 straps between M6 straps                       0.15 mV
vias from M5 to M6 (2 cuts)                       0.34 mV
M6 straps between M7 crossings                    0.83 mV
sum                                               1.55 mV
================================================  ========

Static analysis of the placed tile, with each cell's power at that load and the sources at the feed points, gives 2.81 mV on VDD (0.40%) and 2.32 mV on VSS (0.33%), higher than the sum because cell current is not uniform. Each pitch was doubled in turn on the first outline (92.160 x 61.560 um, 32 entries, 2.12 mV as built) to see which stage sets the drop.

==================================  ============
grid                                VDD drop
==================================  ============
as built                            2.12 mV
M5 pitch 10.8 um                    3.68 mV
M6 pitch 10.8 um                    2.85 mV
four M7 pairs (22.9 um apart)       2.30 mV
three M7 pairs (30.7 um apart)      3.08 mV
==================================  ============

The rails and the via stacks to M5 set most of the drop, so M5 keeps the 5.4 um pitch. The grid as built holds a third of the budget in reserve for the clock tree, repair buffers and the uncertainty of the estimate, and takes 6% of the M5 tracks and 12% of the M6 tracks from signals.

Taps and scan
-------------

``TAPCELL_ASAP7_75t_R`` stands at both ends of every row and in a checkerboard 25 um apart, so that every cell lies within the kit's 30 um of a tap along both wells. Each ``DFFHQN`` becomes the ``SDFH`` of the same drive and flavour after the floorplan, with ``SE`` on ``scan_en``. Both have only ``QN``, so functional polarity is kept, and the data inverts at each flip-flop of a chain. After the first global placement the tile's flip-flops, all on ``clk``, are cut into six columns of equal count, west to east. Chain ``c`` runs north through the west half of column ``c``, row by row, and back south through its east half, so that both ends lie near its pins. A chain never ends on a synchronizer's first stage.

Top floorplan
-------------

The top places tiles 4 to 7 in the north row in R0, with their bank ports on the die's north edge, and tiles 0 to 3 in the south row mirrored about the x axis (MX), with their bank ports on the south edge, tile ``t`` in column ``t mod 4`` from the west. The spine between the rows faces the tiles' insertion edges and holds all of the top's logic. A strip of six rows along the north and the south die edge holds the port buffers of the bank ports and nothing else. The channels between tiles and the margins beside the outer tiles hold no rows. Signals use M2 to M7, and M8 and M9 carry only the supply.

Every size is derived from the tile's outline, which the tile flow sets. Tiles stand on a grid of 0.576 um in x, on which the M1 to M7 tracks all repeat, so that a tile's pins, in R0 and MX alike, are on the top's tracks. In y they stand on the 0.27 um row grid.

====================  ===================  ================================================================================
quantity              value                derivation
====================  ===================  ================================================================================
tile                  105.984 x 70.740 um  from the tile flow
channel, side margin  4.608 um             eight grid steps, so that the tile pitch is 110.592 um
spine                 25.920 um            between the rows' facing edges, see below
strip                 1.62 um              six rows, behind a 0.54 um halo at the tile and a 0.54 um inset at the die edge
die width             446.976 um           2 x 4.608 + 3 x 110.592 + 105.984
die height            172.800 um           2 x (0.54 + 1.62 + 0.54 + 70.74) + 25.92
====================  ===================  ================================================================================

The channels hold no rows and carry no signals, since the tiles have pins only on their north and south edges, so they stay at eight grid steps, within the 10 um limit. A strip takes the 240 bank-port buffers of each tile in front of the tile's 106 um of edge, 17.5 um2, and is about a tenth full. It keeps six rows, which hold the strip's own M8 pair (Top power grid, 1.06 um across) with room on either side.

Two limits set the spine. The sequencer side has 424 ports (``cmd_``, ``ret_``, ``cfg_``, ``scan_``, both clocks and resets), all on the spine's west edge, on M4 and M6 at two tracks apart or more. That gives 18.2 pins per um of edge, so the spine must be at least 23.3 um high, and at 22.68 um the edge has 414 pin slots. The routing across and along the spine is judged by a trial global route of the placed top, with the routed tile's abstract and views. Each height was placed in full, and 23.76, 25.92 and 27.0 um were placed again with two other seeds. Ranges are over the seeds, and the wire length is the first seed's.

========  ========  ============  ==================  ================  ===========
spine     overflow  busiest area  die over capacity   tracks over 115%  wire length
========  ========  ============  ==================  ================  ===========
23.76 um  none      115 to 116%   1%                  21 to 35          403 mm
24.84 um  none      115%          1%                  20                408 mm
25.92 um  none      113 to 115%   none                5 to 12           411 mm
27.0 um   none      113 to 115%   none                7 to 12           405 mm
28.08 um  none      115%          none                14                408 mm
30.24 um  none      113%          none                3                 400 mm
========  ========  ============  ==================  ================  ===========

No height from 23.76 um up overflows. Below 25.92 um about 1% of the die asks for more than its routing capacity in every seed, and from 25.92 um up none does, so 25.92 um is taken.

Each bank port's pin sits on the die edge straight in front of the tile pin that it belongs to (global bank ``b`` is bank ``b / 8`` of tile ``b mod 8``), on the same layer (M5), and its buffer stands in the strip between them. The sequencer ports are placed along the spine's west edge for short wires. In each tile's slice, the root clock gate (the ``ICG`` cell that drives the tile's ``clk`` pin) is bounded to the two rows beside that pin, within 2.16 um of it in x. The slice's registers (those that drive the tile's insertion ports and reset, capture its counts and busy, or enable its root gate) are bounded to a band 4.32 um deep along the tile's spine-facing edge, beside the gate's rows. The strips are fences that only the bank ports' buffers may enter. Without them the placer moved about 300 spine cells into each strip, 70 um from their logic across a tile.

The floorplan stage writes these bounds into the floorplan, so that ``make top-check`` can hold the floorplan DEF to its targets with only the tile's abstract. It checks the orientation, rows and order of the tiles, channels of at most 10 um, the pin of every port, that no signal pin or wire is above M7 and only the supply on M8 and M9, and that each root gate's bound lies within 3 um of its tile's clock pin. On a placed top it also checks the root gates' cells, that the strips hold only the bank ports' buffers and taps, and the scan chains (Top placement and scan).

The picture below is the routed top of release 1.3, coloured in the same way (``make top-unit-picture``), with the tiles as blocks and the 34 spare groups framed. Cells in the strips are drawn as the strips' repeaters. A bar above the spine marks each stream's span, from the 10th to the 90th percentile of its named cells in x. Of the 16,983 gates and clock gates that synthesis numbers, 16,290 take their unit from the flops they feed and 693 from the flops that feed them. The streams stand in order along the spine, stream 0 in the west, each with its command link, retire unit, generator and pending buffer side by side, and the registers and the control port stand at the west end beside the sequencer ports.

.. image:: images/vlsu_top_units.png
   :alt: routed top with its cells coloured by unit, the tiles as blocks and the spare groups framed

==========  =====================================================================================  ======
colour      unit                                                                                   cells
==========  =====================================================================================  ======
cyan        retire units (``u_streamN.u_retire``)                                                  7,525
blue        pending buffers (``u_streamN.u_pending``)                                              5,606
yellow      command links and the streams' control gates (``u_streamN.u_link``,                    2,440
            ``u_streamN.u_control_gate``)
green       address generators (``u_streamN.u_generator``)                                         2,448
purple      tile slices (``u_slice0`` to ``u_slice7``)                                             2,381
red         steering (``u_streamN.u_steering``)                                                    954
brown       registers, control port and reset synchronizers (``u_registers``, ``u_control_cfg``,   955
            ``u_control_core``, ``u_*_sync``)
dark grey   repeaters of the bank ports in the strips                                              2,022
grey        clock tree, repair and port buffers in the spine, ``scan_en`` tree                     5,042
magenta     spare cells (``spare_*``), each group framed                                           442
light grey  tiles (``u_tile0`` to ``u_tile7``)                                                     8
==========  =====================================================================================  ======

Top power grid
--------------

Supply enters from bumps on a 50 um grid, 25 um from the die's lower left corner, VDD and VSS alternating in both directions, so that a bump is VDD where the sum of its column and row index is even. On the die these are nine columns (x = 25 to 425 um) and three rows (y = 25, 75 and 125 um), 14 bumps of VDD and 13 of VSS. Each bump pad is taken as 20 um square. Straps come in pairs, VDD first, and positions count from the core's lower left corner (1.08, 0.54) to the centre of the first VDD strap. The VSS strap of the M7 spine pairs lies half a pitch east of its VDD strap.

======  ==========  ========  =================================================  =====================================
layer   direction   width     placement                                          role
======  ==========  ========  =================================================  =====================================
M1, M2  horizontal  0.018 um  every row boundary                                 rails in the spine and the strips
M5      vertical    0.12 um   a pair every 5.4 um, first at 0.3 um               rails to M6, as in the tile
M6      horizontal  0.288 um  a pair every 5.4 um, first at 0.513 um             spine to M7
M7      vertical    0.544 um  a pair every 21.6 um, first at 2.0 um              spine and strips to M8
M7      vertical    0.544 um  the tile's five pairs (Power grid)                 over each tile, to its M6 supply pins
M8      horizontal  1.6 um    four pairs in a 21.2 um band under each bump row   bump rows
M8      horizontal  1.6 um    a pair centred on the die at y = 50, 100, 150 um   shorter M7 runs over the tiles
M8      horizontal  0.48 um   a pair along each strip                            the strips' M7 to M9
M9      vertical    3.6 um    two pairs in an 18 um band under each bump column  bump columns, the feed points
======  ==========  ========  =================================================  =====================================

The vias from M6 to M7 and from M7 to M8 have cuts 0.078 um apart and those from M8 to M9 0.114 um apart, since the generator's default arrays break the cut spacing rules above M6.

The top's share of the static drop is 1.8% of the supply, from the bumps to the tiles' pins and to the spine's cells, at the full-load workload: 12.6 mV at the typical corner's 0.7 V. The grid is sized on each tile at the load that the tile's own grid is sized on (7.5 mW, above full load) and the top's cells at a flat activity of 0.15, 71.3 mW in all, or 0.91 W/mm2 over the die and 0.98 W/mm2 over a tile. The kit gives M7 0.401 ohm per square, and M8 and M9, for which it has none, are taken alike. On a uniform load each stage adds the drop of a line fed at both ends, ``J * w * R * L^2 / 8``.

================================  ==============================================  ======
part of the path                  line                                            drop
================================  ==============================================  ======
M9 band between bump rows         7.2 um of metal a net, fed every 50 um          1.1 mV
M8 band between bump columns      6.4 um of metal a net, fed every 50 um          1.3 mV
M7 over a tile between M8 straps  one strap a net every 21.4 um, fed every 25 um  1.7 mV
vias into the tile's M6 straps    65 crossings a net, 28 cuts each                0.05 mV
sum                                                                               4.2 mV
================================  ==============================================  ======

The static analysis of the placed top, with the routed tile's abstract, each bump's feed points as its sources and the tiles drawing their load at their pins, gives 9.4 mV (1.35%) on VDD at tile 6 and 9.6 mV (1.36%) on VSS at tile 4. The spine's worst cells, the strong clock gates at its west end, see 6.8 mV (0.97%) on VSS. The south row's tiles see at most 5.7 mV. The north row is fed from one bump row (y = 125 um), since the die ends 49 um above it, while the south row lies between two, and this sets the drop above the sum. Each stage was thinned in turn to see what sets the drop, with the worse of the two nets given.

======================  =====  =====
grid                    tiles  spine
======================  =====  =====
as built                1.36%  0.97%
M8 bands of two pairs   1.51%  1.23%
M9 bands of one pair    1.72%  1.09%
M7 spine pitch 43.2 um  1.37%  1.37%
M5 spine pitch 10.8 um  1.37%  1.24%
======================  =====  =====

The grid as built keeps about a quarter of the budget in reserve for the routed tiles' real power and the clock tree. M8 and M9 carry no signals, so their bands cost no tracks. Over the spine the grid takes about 6% of the M5 tracks, 13% of the M6 tracks and 6% of the M7 tracks from signals.

Sign-off's drop check feeds each net only at its bumps. The bump stage (``make top-bumps``) finds the M9 straps of each bump's net under its pad in the power-grid database and writes a feed point every 2 um along each of them, 20 points a bump, 280 for VDD and 260 for VSS. A single point per bump would overstate the drop on the thin M9. The points are committed as the ``[power.sources]`` table ``signoff/vlsu_top.power.toml``, and the stage stops when the grid no longer gives the same points. ``make top-power-sources`` then copies the new points there. They depend on the die size and the M9 bands alone, so a new spine height or tile outline changes them only when it adds or removes a bump.

Top placement and scan
----------------------

Taps stand as in the tile. The port buffers and the spine's logic are placed for timing after the grid, with the slices and strips bounded as above. Every flop of the top becomes its scan twin after the floorplan, and after global placement the top's flops are stitched by location into the four chains of ``scan_in[0]`` to ``scan_in[3]``: the ``clk`` flops cut into three columns of equal count, west to east, chains 0 to 2, and the ``cfg_clk`` flops alone on chain 3, so that no chain mixes the clocks and none needs a lockup latch. No chain ends on a synchronizer's first stage. Behind the clock tree each chain is stitched again over the same flops and ports, in the order of the tree's leaves (Top clock tree and routing). The tiles' chains (4 to 51) pass from their ports straight to the tiles' pins.

The layout constraints leave ``scan_en`` free, so that repair also sees the shift paths. ``scan_en`` changes only between shift and capture, at the shift rate, so its setup into ``clk`` flops and the tiles is taken over eight ``clk`` periods (10 ns) and its hold on the launching edge. Timed at 1.25 ns, the path from the west edge to the far tiles cannot be met, since the tile's own ``scan_en`` tree takes 392 ps of setup at its pin and the tile's clock pin is early by its 146 ps of insertion.

Global placement is timing-driven but keeps none of the buffers that its own repair adds while the cells are still spread out. Slew, load and fanout are repaired on the final places, which takes about a third as many buffers. Placement is judged at the slow corner with ideal clocks, placement parasitics and the routed tile's slow view.

==============================  =============================
figure                          placed top
==============================  =============================
placed cells, without taps      27,139 (10.6% SLVT)
row utilization                 36.9%
setup WNS, TNS                  +165.5 ps, 0
busiest routing area            115% of capacity
==============================  =============================

Top clock tree and routing
--------------------------

``clk`` is built into one tree from its pin on the west edge, through the root gates and the top's group gates to every register, with the skew between the top's registers bounded to 40 ps and the slew at their pins to 70 ps at the slow corner, on the tile's buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, LVT). Each root gate drives only its tile's ``clk`` pin. The tile's view states its insertion (146 to 220 ps at the slow corner), and the tree counts it as part of the tile's branch, so the tile's clock pin is reached about 190 ps before the top's registers and the tile's registers are level with them. The slice registers on the tile's ports then see the tile as their budgets assume. The root gate's clock comes early by the same amount, and its enable, straight from a slice flop, keeps about 700 ps of setup. ``cfg_clk`` has a tree of its own on its 79 flops.

``scan_en`` has a buffer tree of its own, built ahead of the clock tree: its pins are halved along the longer side until no group has more than 16, and each group's ``BUFx4`` stands in the middle of its pins. Its setup into both clocks' flops is taken over the shift period.

Behind the tree the constraints are read again, so that the port budgets count from the tree's mean arrival. Each scan chain is then stitched again over its own column of flops, in the order of a depth-first walk of the tree that takes the later branch, and within a leaf the later flop, first. A scan link has no logic between one flop's ``QN`` and the next one's ``SI``, so its hold at the fast corner is about 20 ps plus the skew between the two flops. In this order most links share their clock path down to the leaf and few need a hold buffer (71 of 5,162 in the routed top). Setup is then repaired at the slow corner with 20 ps in hand and hold at the slow and fast corners with 15 ps, on placement parasitics. On the global routes setup is repaired again, first a few cells of the failing paths at a time, since a repair that sized every cell of the top together there put 11,771 buffers into it for 15 ends that missed by 11 ps or less. That repair pads hold as well, at ends that miss it on the global routes, and behind the streams' control gates, whose clock wires reach the link's counters across up to 150 um of spine, the global routes put the counters' clock about 100 ps later at the fast corner than extraction does. Its hold buffers are therefore taken out again after each setup repair on the global routes. Slew, load and hold are repaired again too, but on placement parasitics, with every wire over 100 um buffered by cells other than the kit's hold buffers, which as repeaters left a wire 700 ps short, and setup once more on the updated global routes, since the wire-length buffers and hold buffers land on paths that the first repair had closed. Every buffer that these repairs add between a bank port and its tile pin joins the port's strip, so that it stands beside its port buffer and the bit runs straight from strip to tile. The global routes price the tree's wires about 80 ps later at the top's registers than extraction of the routed tree, and more on the top's long branches than on the tiles', so hold repair on them padded the bank outputs and scan links for skew that routing does not give, and design repair on them buffered thousands of nets into the tiles that met every limit. Wires of 120 to 140 um that the router led along M2 and M3 came out with twice the slew of their placement estimates, which sets the length limit. Detailed routing starts only with hold met on placement parasitics and setup no worse than -25 ps on the global routes. Signals use M2 to M7, each with a quarter of its tracks held back in global routing. The finish fills the rows with fill cells of all three flavours, and the GDS takes each tile's layout from the tile's own GDS. It is written without time stamps, so that the same layout gives the same file.

The flow's figures are from its own extraction after the repair on extracted wires, and sign-off's from the closing run on commit db9510c (``runs/closing_run.rst``), which the release run on 3ff8ac3 repeated with the same layouts (``runs/release_1_0.rst``).

==============================  =============================
figure                          routed top
==============================  =============================
cells, with taps                31,113 (6.0% SLVT without taps)
setup WNS at SS                 +130.9 ps, TNS 0
hold WNS at FF                  +15.0 ps
router violations, DRC          0, 0
wire length                     355 mm
sign-off setup, hold            +129.8 ps, +12.9 ps
clock skew, port skew           38 ps, 23 ps
==============================  =============================

Sign-off's DRC counts only markers in rules that the kit's own cells keep, and only in a draw of 162 of the die's 810 windows. In release 1.0 it left 137,745 markers of the cells' rules unjudged. Its LVS traces the metal and vias to every pin and extracts no device (Integration, Layout checks).

Of the 29,970 cells of the top's own, 2,303 are port buffers and 358 are hold buffers (counted by name in the final DEF). The repair on extracted wires padded 53 ends under 15 ps at the fast corner, most of them ``bank_cpl_tag`` into tiles 0 and 4, with two buffers and 52 resized cells. Sign-off's thinnest hold, +12.9 ps, is on ``scan_in[0]`` into the first flop of chain 0, which the flow's timer puts above the margin.

Repair on extracted wires
-------------------------

The stages before routing repair on placement and global-route parasitics, which price routed wires differently, so each level ends with a repair stage on its routed database (``11_eco`` for the tile, ``9_eco`` for the top). It extracts the routed DEF again as sign-off does, with OpenROAD's extractor, the kit's rules and the kit's via resistances, times the slow and fast corners on that extraction and lists every end under the flow's margins: setup at the slow corner under 20 ps, hold at either corner under the level's hold margin (25 ps in the tile, 15 ps at the top). Slew, load or fanout misses are repaired first, then setup and hold, each only if an end misses it. No placed cell moves: the new and resized cells alone are legalized, only the nets whose pins changed or moved lose their wires and are routed again, and the rest of the routing stays. The stage then fills the rows again, extracts and times both corners once more, which ends a round.

The port budgets count from the register nearest the mean clock arrival (Timing budgets). Layout loads both corners in one session and takes one register that suits both, while sign-off times each corner alone, and flat timing takes the tiles' registers into the top's mean as well. On the release 1.2 candidate the inputs' hold read up to 2.7 ps thinner in the tile's sign-off, and 4 ps thinner in flat timing at the top, than the layout's own timer. The layout constraints therefore take the inputs' earliest arrival 5 ps sooner in the tile and 6 ps sooner at the top (on ``clk``), so that repair keeps the hold margin where sign-off and flat timing measure it.

Rounds repeat on the new extraction, at most three, while an end under the margins is left that a round can lift. An end that a round tried without gaining more than 0.05 ps is not tried again. A round is kept unless the worst setup slack or the worst hold slack over both corners falls by more than 0.05 ps to below its margin, or the slew, load and fanout misses grow. Setup that stays above its margin may be spent on hold. A round that is not kept is undone: the database of the round before is loaded again, and the next round takes only the ends that gained in the undone one. The final netlist, DEF, SPEF and constraints are those of the last kept round, and the GDS, the tile's views and sign-off are made from them.

Each round writes its table of ends, before and after, and the cells it added (``reports/11_eco_round1_ends.txt`` and so on). ``reports/11_eco_ends.txt`` and ``reports/9_eco_ends.txt`` give each end's slack before the first round and after each kept round, and name every end left under the margins with its reason. They also time the path that sign-off has read thinner than the flow's timer at the top (hold from ``scan_in[0]``), since the stage cannot list it. The stage's summary (``reports/11_eco_summary.txt``, ``reports/9_eco_summary.txt``) lists the rounds, the ends under the margins after each, the worst slacks, whether the round was kept and why the stage stopped.

Spare cells
-----------

Each level carries groups of spare cells in its base layers, so that a small change of logic or timing after the base masks can be made in the metal and via layers alone. Every group holds the same thirteen RVT cells, 1.8225 um2 in all by their LEF sizes. The kinds come from the changes made after the RTL freeze (RTL freeze): the masks of release 1.1 on the command fields and completion tags, the window's group gates and the stream's gates on its control clock, which narrow an enable or mask a field with a valid, and the reset gate on ``ins_ready``, which masks a registered output with an inverted term. Each of these needed a two-input gate, an inverted term, a wider AND-OR term or a clock gate with its enable, and the masks added loads that a buffer may have to carry.

=====  ====================  ========  ==================================================================
kind   cell                  um2       use in a change
=====  ====================  ========  ==================================================================
nand2  NAND2x1_ASAP7_75t_R   0.0875    masks and enable terms, with ``inv1`` for an AND
nor2   NOR2x1_ASAP7_75t_R    0.0875    masks and enable terms on active-low signals
aoi22  AOI22x1_ASAP7_75t_R   0.1458    with ``inv1``, the two-to-one mux that the kit lacks, or a wider enable term
oai22  OAI22x1_ASAP7_75t_R   0.1458    the same for inverted terms
xor2   XOR2x2_ASAP7_75t_R    0.1604    a compare or a polarity change (smaller than ``XOR2x1``)
inv1   INVx1_ASAP7_75t_R     0.0437    inverted terms, and a logic 1 from the tie
inv3   INVx3_ASAP7_75t_R     0.0729    an inverted term with a larger load
buf2   BUFx2_ASAP7_75t_R     0.0729    a new load on a net, or hold delay
buf4   BUFx4f_ASAP7_75t_R    0.1166    a long or heavily loaded net
flop0  DFFHQNx1_ASAP7_75t_R  0.2916    a new registered term
flop1  DFFHQNx1_ASAP7_75t_R  0.2916    a new registered term
icg    ICGx1_ASAP7_75t_R     0.2624    clocks the group's two flops
tie    TIELOx1_ASAP7_75t_R   0.0437    ties every input of the group
=====  ====================  ========  ==================================================================

The tie cell drives every input of its group on the net ``spare_NN_tie_lo``: each gate input, both flops' ``D``, and the clock gate's ``CLK``, ``ENA`` and ``SE``. The clock gate's ``GCLK`` drives the ``CLK`` of the group's two flops and nothing else, on ``spare_NN_gclk``. Every output (gate ``Y``, flop ``QN``) is left open. With its clock pin tied, the clock gate never pulses, so a group draws only leakage and puts no load on the clock tree. The spare flops are plain ``DFFHQN``, not scan flops, so they are in no chain and the floorplan checks leave them out of the scan count.

Instances are named ``spare_NN_kind`` (``spare_03_nand2``, ``spare_03_flop1``), with the group number in two digits from 00. The kind suffix names the cell's function, so that a change can be mapped onto the nearest unused spare of that function. The tile's groups are numbered row by row from the south-west. The top's are numbered west to east along the spine (00 to 17), then along the south strip (18 to 25) and the north strip (26 to 33).

Placement. The groups are created after global placement and after scan stitching, each at its grid point, with the gates in one row and the flops, clock gate and tie cell in the row above, both centred on the point. They are legalized with the other cells and then set FIRM, so that later placement and the repair on extracted wires leave them where they are. The gates, the clock gate, the tie cell and the tie net are dont_touch, so that repair, buffer removal and tie repair leave them alone. The flops are not, because the clock tree builder stops on a dont_touch register (ODB-0370).

=============  ======  =========  ==========  =======
level          groups  grid       grid reach  reach
=============  ======  =========  ==========  =======
``vlsu_tile``  12      4 x 3      24.4 um     27.4 um
``vlsu_top``   34      18, 8, 8   28.6 um     31.6 um
=============  ======  =========  ==========  =======

The reach of a kind is the largest distance, along x plus y, from the centre of any standard cell of the level (taps and fill aside) to the nearest spare of that kind. With a group at the centre of each cell of an ``a`` by ``b`` grid, the farthest point is a corner of a cell, ``a / 2 + b / 2`` from its group. The tile's core of 103.788 x 68.580 um is cut into 4 x 3 cells of 25.947 x 22.860 um, which gives 12.97 + 11.43 = 24.40 um. At the top, the spine's rows (444.798 x 24.840 um) take 18 groups along their middle, one every 24.71 um, which gives 12.36 + 12.42 = 24.78 um, and each strip (444.798 x 1.620 um) takes 8, one every 55.60 um, which gives 27.80 + 0.81 = 28.61 um, so the strips set the top's reach. A group's cells stand up to about 2 um from its point, since its two rows are about 4 um wide, and legalization moves them a little further (2.4 um at most in the routed layouts). The reach therefore allows 3 um beyond the grid's.

The tile's spares take what the utilization band leaves. The band ends at about 3,879 um2 of cells (54.5% of the core's 7,117.8 um2), and layouts of this outline have carried 3,826 to 3,852 um2, so the spares and the margin fixes of release 1.2 share about 25 um2. Twelve groups take 21.9 um2 and leave about 5 um2 at the heaviest layout seen. With them, the new insertion logic (RTL freeze) and the tile's hold allowance on its inputs (Repair on extracted wires), the routed tile first came to 3,880.9 um2 (54.52%), over the band. Two changes of the layout flow took it back, with no change of the logic: hold repair after the tree may use the kit's hold buffers, which give more delay in less area than ``BUFx2`` (about 30 um2 fewer), and the tile's timing-driven placement and setup repair give slack beyond the margin back as area (about 23 um2 fewer, setup +72.4 to +46.9 ps in the flow's timer). Release 1.2's tile carries 3,858.1 um2 (54.20%), 21 um2 below the band's end. At the count of twelve, 4 x 3 is the regular grid whose cells are nearest square. Ten groups as 5 x 2 would leave 9 um2 with a reach of 27.5 um. The top has no band. Its 34 groups take 442 cells and keep it under its ceiling of 32,000 cells.

Cost, measured on the routed layouts of both levels with their spares (release 1.2's layouts, first laid out for its candidate and the same in its release run, except the leakage, which was read on the first layouts with spares). Leakage is OpenSTA's at the typical corner from the kit's state tables. The clock network carries no spare pin.

==========================================  ======================  ======================
figure                                      tile                    top
==========================================  ======================  ======================
spare cells                                 156                     442
spare area                                  21.9 um2                62.0 um2
routed utilization, tile                    54.20% (3,858.1 um2)
cells of the level, without taps            26,238                  30,916
leakage of the spares                       24 nW                   68 nW
clock power of the spares                   none                    none
flops behind clock gates, spares counted    98.2% of 3,527          98.1% of 5,230
SLVT share                                  1.9%                    6.0%
==========================================  ======================  ======================

The whole block carries 8 x 24 + 68 = 260 nW of spare leakage in every run, about a tenth of one percent of the 0.19 mW that the one-stream target of release 1.1 leaves (Power targets). A clock pin of each group on the tree would cost 0.2 to 1.0 mW instead (Design review, S5).

A change that uses a spare flop connects its group's clock gate ``CLK`` to the nearest leaf net of the clock tree and its ``ENA`` to the new enable, or to a logic 1 from the group's ``inv1``. ``SE`` stays tied, since the spare flops are outside the chains. The spare flop's clock then arrives one clock gate later than the leaf's own registers, and the change must meet setup and hold at both corners with that skew, using spare buffers for any hold delay. The change stage lifts dont_touch from each spare that it connects, because the database refuses to reconnect a dont_touch cell's pins.

The spare-cell check (``scripts/spare_check.py``, in ``make own-checks``) reads each routed level's DEF and holds it to the tables above: the number of groups and the content of each, the reach of every kind, every spare input on its group's tie net and each spare flop's clock on its group's clock gate, every output open, and no net that joins a spare pin to anything outside its group, so that no spare is in a scan chain or on a functional net.

Metal-only changes
------------------

A metal-only change connects spare cells of a level (Spare cells) on a copy of the level's routed database, so that a small change of logic or timing after the base masks needs new metal and via layers alone. It starts from the database of the level's repair stage (``11_eco`` in the tile, ``9_eco`` at the top) and leaves the RTL, the layout scripts and every placed cell as they are. Both levels share one stage (``flow/change.tcl``, entered by ``flow/tile/change.tcl`` and ``flow/top/change.tcl``), which writes into a folder of its own, ``build/eco/RUN``, and never over the base.

The change is written as a short Tcl file that the stage reads in the loaded session. It asks for new cells by function and names their connections by existing pins or nets. It may use the session's queries to find them, so that one file serves any base of the same RTL.

======================================  ==========================================================================================================================================================================================================================
command                                 meaning
======================================  ==========================================================================================================================================================================================================================
``change_cell NAME FUNCTION``           a new cell: ``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``xor2``, ``inv``, ``buf`` or ``flop``, or a kind of the group by name (``inv3``); ``-near PINS`` sets its place, ``-clock PORT`` a flop's clock other than ``clk``
``change_connect NAME/PIN TARGET``      an input of a new cell onto a target
``change_move INST/PIN TARGET``         an existing input onto a target
``change_enable NAME TARGET``           the enable of a new flop's clock gate
``change_driver PIN``                   the instance that drives a pin's net
``change_tree PORT``                    the nets of a port's buffer and inverter tree, each with its polarity
``change_nearest PORT POLARITY PIN``    the net of that tree at that polarity with a pin nearest to ``PIN``
======================================  ==========================================================================================================================================================================================================================

A target is a new cell (its output net, which takes the cell's name), an existing pin (its net) or an existing net. Pins have the kit cell's own names (``A``, ``B``, ``A1`` to ``B2``, ``D``, ``Y``, ``QN``), and inputs that the file leaves out stay on the group's tie net. A change of logic starts from its RTL patch: the patched RTL is synthesized by the project's synthesis, and the change file carries the fan-in cones of the changed registers into the database, with the registers' function kept and gate and net names free. Sign-off's equivalence check then proves the layout's netlist against that synthesized netlist.

Each new cell stands at the mean place of the existing pins that it reads or drives, or of its ``-near`` pins, and a cell joined only to other new cells at the mean place of those. Cells are mapped in order of fewest choices, and each takes the nearest unused spare of its function within the reach that the specification gives for the level (Spare cells), counted as the distance along x plus y between cell centres. An inverter or buffer takes the stronger drive of the two (``INVx3``, ``BUFx4f``) when its load exceeds 8 fF, counted as the pin capacitance of its loads and the half perimeter of its pins at 0.173 fF/um, the platform's estimate for signal wire. A new flop brings its group's clock gate. The gate's clock pin moves from the tie net to the nearest leaf of the ungated ``clk`` tree, that is a net reached from the port through buffers and inverters alone that carries a register's or gate's clock pin. Its enable goes onto the net that the change names, or else onto the group's inverter whose input stays on the tie net. A group's second flop can serve a second new flop only with the same enable. The skew and hold that the leaf gives are then timed with the rest.

The stage refuses a change before it writes anything when a function is asked for that no group holds, when more cells of a function are asked for than lie unused within the reach of their place, when a cell has no place, or when a pin or net cannot be found. It prints each reason as a ``change: refused`` line, writes them to ``refused.txt`` and stops with an error, and no database, DEF or netlist is written.

Routing starts an incremental global route, connects the spares (dont_touch is taken off for the edit and set again), and removes the wires of every net whose pins changed: the new nets, the nets that lost or gained a pin, the tie nets of the groups used and the clock leaf. The incremental global route is then closed and the detailed router runs on the level's signal layers, with every other wire kept. If the router stops on a pin without an access point on a net that the change did not touch (DRT-1231), that net loses its wires as well and routing runs again, up to three times. No cell is placed, moved or removed, so the filler cells stay exactly as they are and fill is not run again. The stage stops on any antenna violation or supply pin left open, writes the router's own rule check, extracts, and reads the extraction at the slow and the fast corner, each with its own annotation, as the repair stage does.

================================  =============================================================================================================================================================================================================================
file in ``build/eco/RUN``         contents
================================  =============================================================================================================================================================================================================================
``base.def``                      the base as read, the start of sign-off's frozen check
``final.def``, ``final.v``        the changed level in the form of the level's flow, with ``final.sdc``, ``final.spef`` and ``final.gds`` (by ``scripts/def_to_gds.py``, at the top with the tile's GDS)
``change.odb``                    the changed database
``reports/change_before_*``       the level's stage reports on the base: cells, area, utilization and slack at both corners, the worst paths and the electrical misses
``reports/change_after_*``        the same on the changed level
``reports/change_summary.txt``    base, change file, counts, and the worst setup and hold at both corners before and after
``reports/change_spares.tsv``     each new cell with the spare it took, its cell, place, distance from its place and estimated load, and for a flop its clock gate with the leaf and the leaf's distance
``reports/change_nets.tsv``       each net whose pins changed, its pins and its wire by layer and vias before and after
``reports/change_slack.tsv``      worst setup at the slow corner and hold at the fast, from the extracted wires, through each changed pin (moved pins, drivers of changed nets, new outputs, a new flop's data) before and after, with the path's start and end
``refused.txt``                   the reasons of a refused change
================================  =============================================================================================================================================================================================================================

``make tile-change CHANGE_RUN=NAME CHANGE_FILE=FILE`` and ``make top-change`` run the stage and write the GDS (tools/). ``CHANGE_TILE_BASE`` and ``CHANGE_TOP_BASE`` name the base folder (``build/pnr/vlsu_tile``, ``build/pnr/vlsu_top``), so the same change can be made on another base, ``CHANGE_OUT`` the results (``build/eco``) and ``CHANGE_THREADS`` the threads (4). The base is not a prerequisite, because make would lay the level out again wherever a copied base is older than the scripts, so the stage runs on every call. Each change has a sign-off configuration of its own. It includes the level's limits and carries what the level's configuration carries, with its files in the change's folder and a ``[frozen]`` table whose start is ``base.def``. That table keeps the base layers, placement, pins, pin order, outline and ports (a change of timing alone keeps the logic and the clock tree too). Its layer list names the layers that the change must leave exactly as they are, which sign-off compares wire by wire: every layer above the level's signal layers (V6 to M9 in the tile, V7 to M9 at the top), since the router may redraw any wire from M1 to the top signal layer. Sign-off's frozen check then shows that no cell moved or changed below the first metal.

A change that a release carries stands in ``eco/``, with its change file, any RTL patch and its configuration, and is applied by ``make signoff`` to a copy of the RTL and of the routed database, as the requirements set out for ECOs. No release carries one yet, so ``eco/`` does not exist and ``make signoff`` has no such step so far. The dry runs that show the stage at work stand in ``tests/eco/`` instead, and are never part of a release. ``make eco-dry-runs`` runs them, and ``make eco-dry-partial`` runs sign-off's frozen, equivalence and timing checks on the first two and the locked testbench on the tile's patched RTL. Each has its record in ``runs/``.

=======================  ===================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
dry run                  change
=======================  ===================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
``tile_tag_gate``        The completion tag gates of the tile open in reset only in its first cycle: a spare flop holds reset from the last edge, and each bank's gate enable takes ``bank_cpl_valid | (~rst_n & ~reset_q)``. One flop with its clock gate, a NAND, an AND-OR used as a NAND and an inverter, and eight moved pins. The tags are read only with their valid, so the function at the tile's ports is unchanged and the locked testbench runs on it as it is. The RTL patch is applied to a copy of the RTL, and its unit test (``completion_tb.sv``) passes on the patched RTL and fails on the released one.
``top_fanout_buffer``    A spare buffer beside a driver takes the loads that lie off the path and keep 60 ps over its slack, on the net of the top's 50 worst setup paths that has the most such loads, on the released RTL.
``refusals``             A two-to-one mux, which no group holds, and six NAND gates beside one gate, more than the reach gives. Each must stop the stage with its reason and leave no database behind.
=======================  ===================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

RTL freeze
----------

The RTL is frozen at commit 19cd798. The tile at that commit passed its whole sign-off, and the outline that its routed utilization of 54% gives, 105.984 x 70.740 um (7,497.3 um2), is a goal of the tile in the specification's limits. The tile was first signed off on the next larger outline, 107.136 x 71.280 um, at 53.0%, and laid out again on this one with the same netlist (``runs/tile_outline_smaller.rst``). A later change to ``rtl/`` needs a reason from a sign-off report, the design review table or a failing test, given in its commit message, and is followed by the whole flow and sign-off of every level.

Two such changes were made after the freeze. First, commits e0c09b3 and cd34a8c arm the tile's assertions only once the tile has been held in reset at four clock edges in a row. The reason was the top's first whole sign-off, whose gate simulation failed in every run: with the top as a netlist, the tile's reset comes from flops that start at random, and the assertions compared random flops before the first reset. No logic reads the flags that arm them, and the synthesized netlists of both levels are the same, byte for byte, as those of 19cd798. The tile's sixth whole sign-off passed on the changed RTL.

Second, commit e9b17c4 holds the tile's ``ins_ready`` low while its ``rst_n`` is low (Design review, R9), and 4e4f569 adds the tile's assertion ``ready_low_in_reset`` on it. The reason was a review of the tile interface: the port showed acceptance during a tile reset. The tile's netlist gains the reset gate on the port, and the tile's budget for ``ins_ready`` changed with it (Timing budgets). Both levels were laid out again and signed off whole on the changed RTL.

Release 1.1 changes the RTL for power, each change from a line of the power breakdown of release 1.0 (``runs/power_breakdown_1_0.rst``), with no change of function: the completion tags masked with their valid (02309d5), the window's group gates (0de1f23), and the command fields masked with ``cmd_valid`` with the stream's gates on its control clock (2bf49cd). Both levels were laid out again and signed off whole on the changed RTL (Power targets).

Release 1.2 changes the insertion unit alone, with no change at its ports (84c55e1, e1ce5f3 and 0e2c206). The reason was the tile's sign-off ``rtl`` check, which left ``u_insert.pointer`` and ``u_insert.ready_q`` (six compare points) to random runs, because their next state came from a 40-input population count that synthesis builds as an adder tree of another shape. The decision now reads a thermometer of the free entries that saturates at 7, summed from the counts of the groups of four that the prefix tree already builds, and sign-off's ``rtl`` check proves every register (``runs/tile_rtl_proof.rst``). Both levels were laid out again and signed off whole on the changed RTL.

Release 1.3 gates each stream's ``cmd_ready`` with the stream's synchronized reset (f1f9d64, Design review, R13). The reason was a core reset case in which the port showed ready at the reset's third edge and the command taken there was lost. The top's netlist gains one two-input gate per stream (a NOR of the flop's inverted output and the inverted reset); the tile is unchanged. The top was laid out again and both levels signed off whole on the changed RTL (``runs/release_1_3.rst``).
