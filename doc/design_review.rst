Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each fault below was shown with a failing case, and the plan was changed before the RTL was written. The last column names the test or run that covers the fix. The plan of release 1.2 for spare cells and metal-only changes was reviewed in the same way before its work began (rows S1 to S5). Row R13 was found in the RTL of release 1.2 and mended in release 1.3.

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
   * - R13
     - A core reset alone, with an idle stream offered a command in every cycle. ``cmd_ready`` was the flop that loads the stream's synchronized reset, so it fell one edge after that reset: at the third ``clk`` edge of the reset the port still showed ready, the transfer completed, and the command link cleared at the same edge, so the command was lost.
     - medium
     - ``cmd_ready`` and the link's take are the flop gated by the stream's synchronized reset, as ``ins_ready`` is in the tile (R9). Commands taken at edges 1 and 2 are discarded, and ``cmd_ready`` is low as sampled at edge 3 and after (Interface, Resets).
     - the top's unit test (three core resets with every stream offering, ``cmd_ready`` judged at each edge), the stream's unit test (``cmd_ready`` low in every cycle of its reset), and the link's assertion ``cmd_ready_low_in_reset`` in every bench run.
   * - S1
     - The plan took the tile's ``ins_ready`` straight from its flop, without the port's reset gate. The tile's ``rst_n`` comes from the slice's reset flop, so in the first cycle with ``rst_n`` low the ``ins_ready`` flop still holds 1111. ``ready_low_in_reset`` then fires in the core reset, both-resets and wake runs, and the tile's unit test fails. The flop cannot know at the last reset edge that the reset ends there, so it cannot give 1111 in the first cycle after it either.
     - high
     - The tile keeps its path from ``rst_n`` through the port's reset gate to ``ins_ready``, and the budgets of that path are set from what the top spends on it (Timing budgets). The tile's unit test, which stays as it is, drives ``rst_n`` at the falling edge and checks ``ins_ready`` against it in the same half cycle, which a port driven from a flop cannot follow.
     - the locked bench's reset runs, the assertion ``ready_low_in_reset``, the tile's unit test, and flat timing of the path from ``rst_n`` to ``ins_ready``.
   * - S2
     - The plan gave the tile about 40 um2 of spares. The utilization band ends at about 3,879 um2 of cells in the locked outline, and layouts of that outline have carried 3,826 to 3,852 um2, so the tile would route at 54.3 to 54.7%, over the band at the heavy end before any margin fix is added.
     - high
     - The spares take what the band leaves, about 25 um2 shared with the margin fixes of release 1.2: twelve groups of 1.82 um2 in a 4 x 3 grid, with the reach derived from that grid (Specification, Spare cells).
     - the own utilization check on the routed tile (54.20% with the spares on the release candidate, after hold buffers of the kit and slack given back as area), and the spare-cell check's count and reach on the routed tile.
   * - S3
     - ``make signoff`` applies and signs off every patch in ``eco/``. A dry run's change of the tile's logic placed there would be built into the release, and a dry run whose change is meant to be refused would stop the release run.
     - high
     - ``eco/`` holds only a change that a release carries. The dry runs of the metal-only change stage stand with the project's tests under a target of their own. The tile's dry run keeps the function at the block's ports, so that the locked bench runs on it unpatched.
     - the release run, which applies nothing from the dry runs, and the dry runs' own sign-off reports.
   * - S4
     - The tile's equivalence check leaves six compare points resting on random simulation. Closing them with an equivalence run of the project's own would repeat sign-off's ``rtl`` check, which the project may not copy.
     - medium
     - The points are closed so that sign-off's ``rtl`` check proves them itself: state that maps one to one, or a synthesis that keeps those registers' names and encoding.
     - the tile's sign-off report, with no point resting on simulation, or with the remaining points listed and their reason.
   * - S5
     - With one stream at 18.425 of 48.798 mW, less than 0.19 mW may be added to every run if one stream is to stay at or below 38%. About 190 spare clock gates with their clock pins on the tree, at 1 to 5 uW each (the slices' 48 gates draw 242.6 uW idle with their enables low), would add 0.2 to 1.0 mW, and one stream would land at 38.0 to 39.0%.
     - high
     - The spare clock gate's clock pin is tied, so a group draws only leakage, about 2 nW. A change that uses a spare flop connects that pin to the nearest leaf of the clock tree and meets the skew that this gives (Specification, Spare cells).
     - the power by unit of both levels, the own power check's release 1.1 targets on the final netlists, and the spare-cell check, which requires every spare clock gate's clock pin on its tie net.

Checked and found sound
-----------------------

The address map places eight consecutive elements of any odd stride on eight tiles. At full rate each bank receives four arrivals per eight cycles. Window occupancy in the worst aligned unit-stride case is at most 14 entries. Tags are unique among a tile's outstanding requests. The IR split of 0.6% and 1.8% adds to 2.4% at full load, which is 3% at 1.25 times full load. The match-and-grant loop is estimated at about 0.57 ns of the 1.25 ns period at the slow corner. The spine's routing capacity was found tight at 25 um, so its first estimate is 30 um, set in the end by global routing.
