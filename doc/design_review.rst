Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each fault below was shown with a failing case, and the plan was changed before the RTL was written. The last column names the test or run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A gated, idle tile is sent one element. Its root gate enable was set only for the cycle of the offer, so the admission edge arrived but the grant edge did not. Busy, registered from the old state, read 0, and the element stayed in the window. After a core reset, ``ins_ready`` kept its reset value for the same reason.
     - high
     - The enable stays set for three cycles after any cycle with a valid insertion port, busy is registered from the next state, the tile's reset flop holds the gate open until two cycles after the reset, and ``ins_ready`` resets to the empty window's value. ``ins_ready`` is held low while the tile's ``rst_n`` is low, because a port that shows ready during a reset would take and drop an element (Interface, Tile interface).
     - bench run ``wake``: single elements and short odd-stride commands to gated tiles, before and after a core reset, with the first request asserted in cycle 7 after the command is taken. The tile's assertion ``ready_low_in_reset`` (``ins_ready`` is 0000 while ``rst_n`` is low), judged in every bench run, and the tile's unit test, which expects 0000 during the reset and 1111 in the first cycle after it.
   * - R2
     - A core reset cleared the acknowledge and read-data flops of a control transfer that the configuration side was about to complete, so it completed with changed data. With both resets from a random state, the core left reset first and acted on a stale request flop.
     - high
     - The core-side acknowledge and read data change only through the handshake and are reset by the core domain's copy of ``cfg_rst_n``. The core ignores requests while it sees ``cfg_rst_n``. The configuration side raises a request only while the synchronized acknowledge is low.
     - bench reset runs: each reset alone at its minimum length in each cycle of a control transfer and in mid-traffic, both together from a random start, an access in the first cycle after each reset. The four-state reset simulation.
   * - R3
     - With the retire link held off, a tile kept retiring a single-tile command, and its 6-bit cumulative count moved by a multiple of 64, so the retire unit saw no progress or credited the wrong elements.
     - high
     - Steering hands a stream an element on a tile only while fewer than 32 of its elements there are handed out and not yet merged by the retire unit.
     - bench run ``retire_hold``: the retire link held low for several hundred cycles under single-tile and unit-stride commands, every command's count and order checked.
   * - R4
     - At unit stride the element being taken from an insertion-port register was still the oldest pending element for its tile, so steering presented it again. Each element was requested twice and the counts ran ahead of the completions.
     - high
     - An element leaves the pending buffer when it moves into the port register, and the port register loads only when empty or when its element is taken.
     - the bench scoreboard, which requires every element exactly once at its bank and word, and the ``unit_stride`` throughput run.
   * - R5
     - One unit-stride stream keeps every tile's root gate open. With one clock gate per age-matrix row, every admission opened every row's gate, so all age flops clocked every cycle and one-stream power came to about half of full load, against 45%.
     - medium
     - The age matrix is gated in blocks of four by four bits, so that an admission clocks only the blocks of its row and its column.
     - power estimate of the ``one_stream`` and ``workload`` runs on the placed tile, repeated on the final netlists.
   * - R6
     - An outline set at 54% of the synthesized area grows by the scan swap and by clock tree and repair, so the routed tile would land at 61 to 72%.
     - medium
     - Utilization is defined on the routed tile, scan flops, clock tree, repair buffers and taps included, and the outline is set from a trial run through routing.
     - the floorplan check, which reports utilization at placement and after routing, and the run record of the trial that set the outline.
   * - R7
     - Two streams issue endless stride-64 commands on one bank of a tile. The window fills and frees one entry per cycle, and with ``ins_ready`` shared lowest stream first, stream 3 is never admitted, even for an idle bank.
     - high
     - When fewer than four entries are guaranteed free, ``ins_ready`` is given to that many streams starting from a rotating pointer that advances every such cycle.
     - bench run ``colliding``: two endless colliding streams with a third stream on another bank of the same tile, which must complete. The tile model of the admission cycle, which shows the starvation under the lowest-first rule.
   * - R8
     - The tile's supply pins are its whole M6 straps, so its IR analysis treats M6 as ideal. On the die, M6 is fed only where an M7 strap of the top crosses it, and the drop along M6 between crossings fell in neither level's share.
     - medium
     - The M7 strap positions over a tile are fixed in the shared layout settings, the same for all eight instances, and the tile's IR analysis is fed only at those crossings.
     - the tile's sign-off IR check with its feed points at the M6 and M7 crossings, and the top's IR check fed at the bumps.
   * - R9
     - The tile's ``ins_ready`` register reset to 1111 and stayed high through the tile's reset while admission was masked by ``rst_n``. A port then showed acceptance during a tile reset and dropped the element offered, and the slice cleared its port register on ``ins_ready``. Nothing was lost only because the tile's reset follows the top's by one cycle.
     - medium
     - ``ins_ready`` is the registered value gated by ``rst_n`` at the port, and admission follows the port. This is the tile's one path from an input to an output, so the top keeps 800 ps of ``ins_ready`` instead of 900 (Timing budgets).
     - the tile's assertion ``ready_low_in_reset`` in every bench run, the tile's unit test, and the ``wake`` and reset runs, whose first requests are unchanged.
   * - R10
     - The top's sign-off kept +3.0 ps of hold at the fast corner and flat timing +2.4 ps, on ``bank_cpl_tag`` into a tile's completion register. Both levels repaired hold only on placement parasitics with their margins, and routing took most of the margin, so the routed database never met it.
     - medium
     - A repair stage on the routed database of each level reads the extraction at the slow and fast corners, repairs every end under the flow's setup and hold margins and every slew, load or fanout miss, routes the changed nets again and writes the final files.
     - the stage's table of the ends it touched, before and after (``runs/``), and the hold of both sign-offs and of flat timing at the fast corner.
   * - R11
     - The hold buffers of the bank completion inputs of the two east tiles stood in the spine's first row, because the strip fences admitted only the port buffers. Each bit crossed its tile twice on M7, 232 wires of 71 um over ``u_tile3`` and ``u_tile7``.
     - low
     - Every buffer that repair adds between a bank port and its tile pin joins that port's strip before legalization.
     - the routed picture of the top, and the top's floorplan check of the routed layout, which holds every buffer on a bank port's path to its strip.
   * - R12
     - The GDS writer stamped the time, so every rebuild of a level changed its hash and the top's ``levels`` check lost the tile's passing run.
     - low
     - The GDS is written without time stamps.
     - ``make gds-repeat``, which writes the tile's layout a second time and compares the two hashes.

Checked and found sound
-----------------------

The address map places eight consecutive elements of any odd stride on eight tiles. At full rate each bank receives four arrivals per eight cycles. Window occupancy in the worst aligned unit-stride case is at most 14 entries. Tags are unique among a tile's outstanding requests. The IR split of 0.6% and 1.8% adds to 2.4% at full load, which is 3% at 1.25 times full load. The match-and-grant loop is estimated at about 0.57 ns of the 1.25 ns period at the slow corner. The spine's routing capacity was found tight at 25 um, so its first estimate is 30 um, set in the end by global routing.
