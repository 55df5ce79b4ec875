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
