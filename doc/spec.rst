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

The tile is hardened once and placed eight times as ``u_tile0`` to ``u_tile7``. Its window depth is the parameter ``WINDOW_DEPTH`` (default 32, legal 24 to 40), which is never overridden at an instance. Clock gates are instances of ``vlsu_clock_gate`` and synchronizers instances of ``vlsu_sync``, so that the kit's cells stand only in those two wrappers.

Top level
---------

Command links. Each stream has a queue of two commands. While a command waits in the queue, the multiples 1 to 7 of its stride are formed, so the address generator can start on it with no idle cycle. A descriptor of each command taken (the low three bits of base and stride and the element count) goes into a retire queue of eight per stream, which bounds the commands a stream holds.

Address generators. Each stream's generator produces a group of eight consecutive element addresses per cycle, ``group_base + k * stride`` for ``k`` from 0 to 7, from registered multiples. The group base advances by eight strides per group. A group never holds elements of two commands, so the last group of a command can be partial.

Pending buffer. Each stream keeps its two newest groups, sixteen elements with the tile of each. A new group is written in the cycle in which the older group's last element leaves.

Slice steering. For each tile and stream, steering selects the oldest pending element that maps to the tile and moves it into the tile's insertion-port register for that stream. The element leaves the pending buffer as it is moved, so it cannot be selected twice. The port register loads only when it is empty or when its element is taken by the tile in that cycle. A credit counter per stream and tile counts elements handed to the tile and not yet merged by the retire unit, and steering hands out an element only while it is below 32.

Tile slices. The slice in front of each tile holds the insertion-port registers, the root clock gate and its enable flop, the tile's reset flop and the capture registers of the tile's counts and busy. It is placed beside the tile's spine-facing edge.

Retire unit. For each stream, the unit keeps a merged count per tile. The tile of element ``i`` of the oldest open command is ``(base + i * stride) mod 8``, recomputed from the descriptor. In each cycle the unit advances the stream's pointer over the longest run of up to eight following elements whose tiles have unmerged completions, counting repeated tiles in the run, and adds the run to the merged counts. The advance collects in an accumulator behind the retire link's output register. A completed command's count waits in its own accumulator while the next command's completions collect in a second one.

Control port. The configuration side registers a request, holds its address and data, and raises a request flag that the ``clk`` domain synchronizes. The ``clk`` domain performs the access, captures read data and raises an acknowledge flag, which the configuration side synchronizes. Both flags return to zero in the same way. The ``clk``-side acknowledge and read-data flops are reset by the ``clk`` domain's copy of ``cfg_rst_n`` and never by ``rst_n``. The held address and data are stable whenever the ``clk`` domain samples them, since they change only while the request flag is low.

Tile
----

Insertion. Up to four admissions per cycle go to the lowest free entries, the lowest-numbered admitted stream taking the lowest entry. Each admission allocates the next slot of its stream's reorder buffer.

Request window. ``WINDOW_DEPTH`` entries of flip-flops, each with a valid bit, the stream, the bank within the tile (one-hot), the 14-bit word and the 5-bit slot. An entry's fields are written only through its own enable, at admission.

Age matrix. Bit ``(i, j)`` is set when entry ``j`` is older than entry ``i`` and targets the same bank. At admission, row ``i`` is written with the valid entries on the same bank, including those admitted in the same cycle by lower streams, and column ``i`` is cleared. The matrix is clock-gated in blocks of four by four bits, so that an admission clocks only the blocks of its row and its column.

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

At the top, a command taken in cycle 0 enters the generator in cycle 2, its first group is in the pending buffer at the end of cycle 2, steering moves its elements into the port registers at the end of cycle 3, and the tile admits them in cycle 4. The first requests are then at the bank ports in cycle 7.

Clocks and clock gating
-----------------------

``clk`` enters at the west end of the spine and passes one root clock gate per tile, in the tile's slice. The root gate's enable comes straight from a flop, because the gate's clock arrives early by the tile's insertion delay. The enable terms are listed in the interface document (Tile interface, clock gating). Inside each level, gates on the window entries, the age-matrix blocks, the reorder buffers, the bank ports, the counters and the top's per-stream and per-slice register groups put at least 92% of the level's flip-flops behind a gate of that level. Clock gates are held open during reset, so that synchronous resets reach gated flip-flops, and their test enable is ``scan_en``.

``cfg_clk`` clocks only the configuration side of the control port.

Scan
----

Every flip-flop is a scan flip-flop (ASAP7 ``SDFH``), swapped in after the floorplan and stitched by location after the first global placement. Each tile has six chains and the top four. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1 by case analysis. In ``func`` it is 0. No chain mixes ``clk`` and ``cfg_clk`` flip-flops without a lockup latch, and none ends on a synchronizer's first stage.

Tile floorplan
--------------

The tile is a rectangle 1.5 times as wide as it is high, in its own orientation (R0) with the bank ports on the north edge and the spine on the south. Data flows north, from the insertion ports through the window and the crossbar to the bank ports. The core is inset 1.08 um (four rows, twenty sites) from the die edge, and signals use M2 to M6.

The outline is sized so that the routed tile, with scan flip-flops, clock tree, repair buffers and taps and without fill, fills 54% of its core. The core area is

    A_core = (A_synth + N_flop * 0.0729 um2) * (1 + g) / 0.54

where ``A_synth`` is the synthesized cell area, ``N_flop`` the number of flip-flops, 0.0729 um2 the growth of a ``DFFHQNx1`` (0.2916 um2) into an ``SDFHx1`` (0.3645 um2), and ``g`` the growth through placement, clock tree and repair. ``g`` is 0.15, within the 8 to 24% that ASAP7 blocks show, until a trial run through routing measures it. The height is a whole number of row pairs (0.54 um) and the width a multiple of 0.576 um, on which the M1 to M7 track pitches all repeat, and the first such outline with at least ``A_core`` and an aspect within 1% of 1.5 is taken. The layout flow stops when the netlist's area or flop count has moved more than 3% from the figures that sized the outline.

===========================  =====================================
quantity                     value
===========================  =====================================
synthesized area, flops      2305.9 um2, 2631 (first synthesis)
core area needed             5319 um2
die                          92.160 x 61.560 um (1.497:1)
core                         89.964 x 59.400 um, 5343.9 um2
utilization after placement  50.2%
===========================  =====================================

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
M7 (top)   vertical    0.544 um   18.432 um   8.672 um east of the tile's west edge       feed
=========  ==========  =========  ==========  ==========================================  ==============

The VSS strap of a pair lies 0.192 um (M5), 0.384 um (M6) and 1.088 um (M7) east of or above its VDD strap. The M7 pairs are laid by the top over every tile at the same positions from the tile's lower left corner, in R0 and MX alike, so that the tile's pins are fed only where they cross. Their VDD straps are centred at x = 8.672, 27.104, 45.536, 63.968 and 82.400 um and the VSS straps 1.088 um further east. The tile's IR analysis is fed at the centre of each such crossing of an M6 strap of the same net, 55 points per net, which the grid stage writes in the form of a ``[power]`` table of the sign-off configuration.

The tile's own static drop may be 0.6% of the supply at the full-load workload, which is 4.2 mV at the typical corner's 0.7 V. The grid is sized on a load above full load: every flip-flop clocked in every cycle and a fifth of all nets toggling in each, at 800 MHz at the typical corner. The placed tile then draws 7.5 mW, 10.7 mA over its core, or 2.0 A/mm2. On a uniform current density ``J`` each stage of the grid adds the drop of a line fed at both ends, ``J * w * R * L^2 / 8``, with ``w`` the width of floor that a strap serves, ``R`` its resistance per um and ``L`` the distance between its feeds, or the current of one crossing through its via stack. The kit's sheet resistances are 1.27, 0.83, 0.46 and 0.38 ohm per square on M1, M2, M5 and M6, and 17.2, 11.8 and 8.2 ohm per cut on V1 to V3, V4 and V5, and V6.

================================================  ========
part of the path                                  drop
================================================  ========
rails (M1 and M2 together) between M5 straps      0.11 mV
via stack from M2 to M5 (3, 2 and 2 cuts)         0.12 mV
M5 straps between M6 straps                       0.15 mV
vias from M5 to M6 (2 cuts)                       0.34 mV
M6 straps between M7 crossings                    0.61 mV
sum                                               1.33 mV
================================================  ========

Static analysis of the placed tile, with each cell's power at that load and the sources at the feed points, gives 2.12 mV on VDD (0.30%) and 1.94 mV on VSS (0.28%), higher than the sum because cell current is not uniform. Each pitch was doubled in turn to see which stage sets the drop.

==================================  ============
grid                                VDD drop
==================================  ============
as built                            2.12 mV
M5 pitch 10.8 um                    3.68 mV
M6 pitch 10.8 um                    2.85 mV
four M7 pairs (22.9 um apart)       2.30 mV
three M7 pairs (30.7 um apart)      3.08 mV
==================================  ============

The rails and the via stacks to M5 set most of the drop, so M5 keeps the 5.4 um pitch. The grid as built holds half the budget in reserve for the clock tree, repair buffers and the uncertainty of the estimate, and takes 6% of the M5 tracks and 12% of the M6 tracks from signals.

Taps and scan
-------------

``TAPCELL_ASAP7_75t_R`` stands at both ends of every row and in a checkerboard 25 um apart, so that every cell lies within the kit's 30 um of a tap along both wells. Each ``DFFHQN`` becomes the ``SDFH`` of the same drive and flavour after the floorplan, with ``SE`` on ``scan_en``. Both have only ``QN``, so functional polarity is kept, and the data inverts at each flip-flop of a chain. After the first global placement the tile's flip-flops, all on ``clk``, are cut into six columns of equal count, west to east. Chain ``c`` runs north through the west half of column ``c``, row by row, and back south through its east half, so that both ends lie near its pins. A chain never ends on a synchronizer's first stage.
