Interface
=========

The block takes strided vector-load commands from the vector sequencer and turns each element into one request on one of the 64 banks of the core's scratchpad. It reports, per stream, how many elements of the oldest open command have completed in order. All of this runs on ``clk``. A small register port runs on ``cfg_clk``.

Addresses are 20-bit word addresses of 4-byte words. An element at word address ``a`` goes to global bank ``a[5:0]`` at word ``a[19:6]`` of that bank. Global bank ``b`` is bank ``b / 8`` of tile ``b % 8``, so the tile is ``a[2:0]`` and the bank within the tile is ``a[5:3]``.

Top-level ports
---------------

Bus fields are packed with stream ``s`` or global bank ``b`` at the lowest index of its field, for example ``cmd_base[20*s +: 20]`` and ``bank_req_addr[14*b +: 14]``.

======================  =====  =========  ==========================================================
port                    dir    width      meaning
======================  =====  =========  ==========================================================
``clk``                 in     1          core clock, 800 MHz
``rst_n``               in     1          core reset, active low, asynchronous to ``clk``
``cfg_clk``             in     1          configuration clock, 100 MHz, asynchronous to ``clk``
``cfg_rst_n``           in     1          configuration reset, active low
``cmd_valid``           in     4          command offered on stream ``s``
``cmd_ready``           out    4          command taken when valid and ready are high together
``cmd_base``            in     4 x 20     word address of element 0
``cmd_stride``          in     4 x 20     stride in words, two's complement
``cmd_last``            in     4 x 7      number of elements minus one (1 to 128 elements)
``ret_valid``           out    4          retire transfer offered on stream ``s``
``ret_ready``           in     4          retire transfer taken when valid and ready are high
``ret_count``           out    4 x 8      elements of the oldest open command merged since the previous transfer
``ret_last``            out    4          this transfer completes that command
``bank_req_sel``        out    64         request on bank ``b`` in this cycle
``bank_req_addr``       out    64 x 14    word within the bank
``bank_req_tag``        out    64 x 7     tag to be returned with the completion
``bank_cpl_valid``      in     64         completion on bank ``b``
``bank_cpl_tag``        in     64 x 7     tag of the completed request
``cfg_req``             in     1          register request, held until acknowledged
``cfg_we``              in     1          write when high, read when low
``cfg_addr``            in     8          register word address
``cfg_wdata``           in     32         write data
``cfg_ack``             out    1          acknowledge, high for one ``cfg_clk`` cycle
``cfg_rdata``           out    32         read data, valid with ``cfg_ack``
``scan_en``             in     1          scan shift enable, low in functional operation
``scan_in``             in     52         scan chain inputs
``scan_out``            out    52         scan chain outputs
======================  =====  =========  ==========================================================

Scan chains 0 to 3 belong to the top level. Chain ``4 + 6*t + c`` is chain ``c`` of tile ``t``. Shift mode has no function. Every flip-flop but the spare cells' is on a chain, so no functional state survives it, and both resets, each at least at its minimum length, must follow it before functional operation.

Commands
--------

A command on stream ``s`` is taken in a cycle in which ``cmd_valid[s]`` and ``cmd_ready[s]`` are both high. Nothing is kept from an offer, so in a cycle without a transfer ``cmd_valid[s]`` may fall and the command fields may change. Element ``i`` of the command, for ``i`` from 0 to ``cmd_last``, has the word address ``(base + i * stride) mod 2^20``. Addresses wrap at the top of the 4 MiB space in both directions. A stride of 0 is legal, and then every element addresses the same word and is requested once, in element order.

A stream holds at most eight commands that have been taken and not yet fully reported on the retire link. ``cmd_ready[s]`` is low while stream ``s`` holds eight, and while the core domain is in reset. Otherwise it is high. The four streams are independent, and the commands of one stream are processed in the order taken.

Every element becomes exactly one bank request. When a command is taken in cycle 0 by a stream with nothing outstanding, its first element is at its bank port in cycle 7, unless older requests occupy that bank. This holds also when the tiles' clocks were gated, and in the first cycle in which ``cmd_ready`` is high after a core reset. If no older request waits on that bank but the tile has fewer than four free window entries, the rotation of the tile's ready rule (Tile interface, Admission) can delay the element to cycle 10 (``make interface-figures``, ``runs/interface_figures.rst``).

Bank requests and completions
-----------------------------

A request on global bank ``b`` is a cycle with ``bank_req_sel[b]`` high. ``bank_req_addr`` and ``bank_req_tag`` of that bank are valid in that cycle and hold their last value otherwise. After a core reset they read 0 until the bank's first request. A bank receives at most one request per cycle.

The scratchpad returns each request's tag on the same bank, with ``bank_cpl_valid[b]`` high for one cycle, a fixed number of cycles ``L`` after the request. ``L`` is between 1 and 8 and is the same for every request. Each tag that the block sends is returned exactly once. The tag is ``{stream, slot}`` with the stream in bits 6 to 5. The slot is the tile's own and is unique among the stream's outstanding requests on that tile. The scratchpad must not interpret it.

Order on a bank. Within a tile, the requests on a bank leave in the order in which the tile admitted their elements. A tile admits each stream's elements in element order, and elements of several streams admitted in one cycle in stream order, lower first. Elements of different streams that meet on one bank therefore leave in admission order, and the elements of one stream on one bank leave in element order. Requests on different banks have no order between them.

Retire link
-----------

The retire link of stream ``s`` reports completion of the stream's elements in element order, command by command. A transfer is a cycle with ``ret_valid[s]`` and ``ret_ready[s]`` both high. ``ret_count`` is the number of elements of the oldest open command that the retire unit has merged since the previous transfer, and is at least 1. The unit merges the stream's completed elements in element order, up to eight of one command per cycle. ``ret_last`` is high in the transfer that completes the command. The counts of a command's transfers add up to its number of elements.

With ``ret_ready`` high, the completing transfer of a command comes at most 5 + ``M`` cycles after the last completion, at the bank inputs, of its elements and the stream's older elements. ``M`` is the number of merge cycles still needed at that completion, one for each eight elements, or part of eight, of this command and of each older open command that have not been reported by then. A command alone in its stream with at most eight elements unreported therefore completes within 6 cycles (``make interface-figures``, ``runs/interface_figures.rst``).

Once ``ret_valid`` is high it stays high until the transfer, outside a core reset, and ``ret_count`` and ``ret_last`` are stable while ``ret_valid`` is high and ``ret_ready`` is low. Elements merged meanwhile are reported in the next transfer. A transfer with ``ret_last`` never carries elements of the next command. While the completing transfer of one command waits, the next command's completions collect behind it. If that command completes as well before the link takes the waiting transfer, retirement of the stream pauses until it does.

The link may be held off for any time. Steering hands stream ``s`` an element on tile ``t`` only while fewer than 32 of the stream's elements on that tile have been handed out and not yet merged by the retire unit, so a held link slows the stream down and never loses a completion.

Control port
------------

The control port is a four-phase request and acknowledge port on ``cfg_clk``. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until ``cfg_ack`` is high. ``cfg_ack`` is high for exactly one ``cfg_clk`` cycle, the transfer completes in that cycle, and ``cfg_rdata`` carries the read data (0 for a write). ``cfg_rdata`` holds its value until the next acknowledge. A request held high after the acknowledge is a new request, and its ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must be valid from the cycle after the acknowledge. The register access itself happens in the ``clk`` domain, through a handshake synchronized in both directions.

While ``clk`` runs and neither reset is asserted, a transfer takes at most 10 ``cfg_clk`` cycles. ``cfg_ack`` is then high as sampled at edge 10 at the latest, where edge 1 is the first ``cfg_clk`` edge at or after the latest of three edges: the edge that samples the request, the third edge of ``cfg_clk`` with ``cfg_rst_n`` high, and the third edge of ``clk`` with ``rst_n`` high. A request held after an acknowledge is sampled at the edge that samples the acknowledge. The design acknowledges at edge 7 at the latest (``make interface-figures``, ``runs/interface_figures.rst``).

Registers are 32 bits wide at word addresses.

=======  ==================  ======  ===========  ==============================================================
address  name                access  reset        contents
=======  ==================  ======  ===========  ==============================================================
0x00     ``ID``              R       0x564C5355   identification
0x01     ``CLOCK_OVERRIDE``  RW      0            bit ``t`` holds the root clock gate of tile ``t`` open; bits 31 to 8 read 0
0x02     ``STATUS``          R       0            bits 3 to 0: stream ``s`` holds a command; bits 15 to 8: ``busy`` of tile ``t`` as registered in its slice; every bit as in the ``clk`` cycle of the access
0x04+s   ``ELEMENTS_s``      RW      0            elements reported on stream ``s``'s retire link, modulo 2^32
=======  ==================  ======  ===========  ==============================================================

Writes to the read-only registers are ignored. Other addresses read 0 and ignore writes. ``ELEMENTS_s`` adds the ``ret_count`` of each transfer on stream ``s``. A write to it in the same ``clk`` cycle as a transfer sets the written value, and that transfer's count is not added. Registers reset with ``rst_n`` and keep their values through a reset of the configuration domain alone.

Resets
------

Both resets are active low and may be asserted at any time. Each is synchronized in its own domain through two flip-flops and acts synchronously from there. ``cfg_rst_n`` is also synchronized into the ``clk`` domain. ``clk`` must run while either reset is asserted, and ``cfg_clk`` while ``cfg_rst_n`` is. ``clk`` is needed in a configuration reset because the ``clk`` side sees that reset only through its own synchronizer, and with ``clk`` stopped it can act on a request flag from before the reset with fields loaded during it. At any other time either clock may stop, also in mid-transfer, and a control transfer then waits until both run (``make interface-figures``, ``runs/interface_figures.rst``).

===============  ======================================  ==============================================================
reset            minimum length                          reason
===============  ======================================  ==============================================================
``rst_n``        low at 16 rising edges of ``clk``       synchronizer, tile reset flop, root gate enable, and the completions of requests in flight (``L`` up to 8)
``cfg_rst_n``    low at 4 rising edges of ``cfg_clk``    synchronizer and the request flop of the configuration side
===============  ======================================  ==============================================================

A core reset alone (``rst_n``) clears the command queues, address generators, pending buffers, steering, credits, retire unit, tiles, ``CLOCK_OVERRIDE`` and ``ELEMENTS_s``. Commands taken in the two cycles after ``rst_n`` falls are discarded. From the third cycle until the end of the reset ``cmd_ready`` is low, and ``ret_valid`` from the fourth. Requests already in a tile's pipeline can still leave on their banks in the first six cycles of the reset, and completions that arrive during the reset are ignored. The scratchpad must not return a completion after the reset ends for a request made before it, which the minimum length guarantees for ``L`` up to 8. A control request waits, unacknowledged, until the core domain leaves reset. A transfer that the core domain had already acknowledged when ``rst_n`` fell completes with its read data, and a write that it made is then cleared by the reset.

In edges of ``clk``, counted from the first rising edge at which ``rst_n`` is low as edge 1, a command taken at edges 1 and 2 is discarded, ``cmd_ready`` is low as sampled at edge 3 and at every later edge of the reset, ``ret_valid`` is low as sampled at edge 4 and at every later edge, and a bank select can be high at edges 1 to 7 and not after. A retire transfer at edges 1 to 3 is a normal transfer. ``ELEMENTS_s`` adds those at edges 1 and 2 and is cleared at edge 3. Counted from the first rising edge at which ``rst_n`` is high again as edge 1, ``cmd_ready`` is low as sampled at edges 1 to 3 and high at edge 4. In edges of ``cfg_clk``, counted likewise from ``cfg_rst_n``, ``cfg_ack`` and ``cfg_rdata`` are 0 as sampled at edge 4 and at every later edge of the reset.

A configuration reset alone (``cfg_rst_n``) clears the request and acknowledge flops of both sides of the control port and the configuration side's read data. A transfer that the ``clk`` side acknowledged before the reset may still complete with its read data, so ``cfg_ack`` can be high as sampled at edges 1 to 3 of the reset (``make interface-figures``, ``runs/interface_figures.rst``). The ``clk`` domain ignores requests while it sees the reset. Commands, bank traffic, the retire links and the registers continue unchanged. A request held on ``cfg_req`` through the reset is taken after it ends. The configuration side raises a new request only after the core side's acknowledge of the previous one has cleared.

When both resets are asserted together from any state, no register is written, and no acknowledge is given until ``cfg_rst_n`` has ended, whichever reset ends first, except for the completion of a transfer that the ``clk`` side acknowledged before the resets, as for a configuration reset alone. The first command, retire transfer or control request after a reset is handled normally in the first cycle in which its port is ready.

Throughput
----------

With ``ret_ready`` high, four streams of commands at unit stride produce 32 bank requests per cycle in steady state, and any odd stride at least 24, when every command's length is a multiple of 8 and at least 16 elements at ``L`` = 1 or 24 elements at ``L`` = 2 to 8. A single stream issues at most one element per tile and cycle, so at most 8, 4, 2 or 1 per cycle at strides 1, 2, 4 and 8. A command of ``n`` elements takes ``ceil(n / g)`` cycles of its stream's generator, with ``g`` elements per group (8 at an odd stride), and a stream holds at most eight commands, each for ``ceil(n / g) + 13 + L`` cycles (Specification, Pipeline). A stream therefore keeps ``g`` elements per cycle only when ``n`` is a multiple of ``g`` and ``7n >= g (13 + L)``, and other lengths give less. At unit stride one stream gives 5.67 elements per cycle with 17-element commands and 7.23 with 65, 16-element commands give 7.53 at ``L`` = 2 and 5.60 at ``L`` = 8, and four streams of 17-element commands give 22.7 (``make interface-figures``, ``runs/interface_figures.rst``). A stream at a stride whose elements collide on a few banks is limited by those banks, at one request per bank per cycle.

Tile interface
--------------

Each tile serves the banks of one value of ``a[2:0]``. Its bank ``k`` is global bank ``8*k + t``. Its ports are packed like the top's, with stream ``s`` or bank ``k`` at the lowest index.

=====================  =====  =========  ==========================================================
port                   dir    width      meaning
=====================  =====  =========  ==========================================================
``clk``                in     1          clock from the tile's root clock gate in the top
``rst_n``              in     1          reset, active low, synchronous, the slice's copy of the core reset: low at as many edges of the tile's ``clk`` as the top's ``rst_n`` is low at ``clk``, so at least 16, and ``busy`` is 0 as sampled from the second edge of the reset
``ins_valid``          in     4          element offered on stream ``s``
``ins_ready``          out    4          registered promise that an element offered now is taken
``ins_bank``           in     4 x 3      bank within the tile (``a[5:3]``)
``ins_addr``           in     4 x 14     word within the bank (``a[19:6]``)
``cnt_retired``        out    4 x 6      elements of stream ``s`` retired in order, modulo 64
``busy``               out    1          the tile needs its clock in the next cycle
``bank_req_sel``       out    8          request on bank ``k``
``bank_req_addr``      out    8 x 14     word within the bank
``bank_req_tag``       out    8 x 7      tag
``bank_cpl_valid``     in     8          completion on bank ``k``
``bank_cpl_tag``       in     8 x 7      tag of the completed request
``scan_en``            in     1          scan shift enable
``scan_in``            in     6          scan chain inputs
``scan_out``           out    6          scan chain outputs
=====================  =====  =========  ==========================================================

Every tile output is driven by a flip-flop. ``ins_ready`` is its flip-flop gated by ``rst_n``, the tile's only path from an input to an output.

Admission. An element is admitted in a cycle in which ``ins_valid[s]`` and ``ins_ready[s]`` are high, and is written into a free entry of the request window at the end of that cycle. Up to four elements are admitted per cycle. Admission allocates the next slot of the stream's reorder buffer, which forms the tag. ``ins_ready`` is computed at the end of each cycle from the free entries at the start of the cycle less that cycle's admissions, plus one when any entry is valid, and from the stream's free reorder-buffer slots at the start of the cycle less its admission. Slots that retire in that cycle are not counted. The one added stands for the entries released in the same cycle, which are counted as one because every bank that holds a valid entry grants one, so at least one entry is released in any cycle with a valid entry. With ``F`` such free entries, every stream with a free slot is ready if ``F`` is 4 or more. If ``F`` is below 4, only the ``F`` streams starting from a rotating pointer are ready (pointer, pointer + 1, and so on, modulo 4), whether or not they offer an element, and the pointer advances by one in each cycle that decides so. The pointer is 0 after reset. A turn that is not taken is lost. Since a released entry is written no earlier than the next cycle, at most ``WINDOW_DEPTH - 1`` entries are valid at any clock edge after the first admission, and every entry, the highest included, can be written. ``F`` is never 0 at a depth of 9 entries or more, because a cycle's releases are free in the next, so a stream that offers an element and has a free slot is passed over in at most three such cycles in a row. ``ins_ready`` is low while ``rst_n`` is low, so that no element is offered as taken while the window is being cleared, and high for every stream in the first cycle after the reset.

Grant and release. In each cycle every valid entry whose bank no older valid entry targets is granted, which is at most one entry per bank and up to eight per cycle. The grant is registered, and the entry is released in the same cycle. In the next cycle the granted entry's word and tag are read into the bank port register, and the released entry can already be written by a new admission, since the read sees the old contents. An element offered in cycle 1 and admitted is at its bank port in cycle 4 if no older element in the window targets its bank in cycle 2. This also holds when the tile's clock was gated in cycle 0.

Completions and counts. A completion at the tile's inputs in cycle ``t`` marks its slot done at the end of cycle ``t + 1``. The slot can retire at the end of ``t + 2``, so ``cnt_retired`` shows it from cycle ``t + 3`` at the earliest. Each stream's reorder buffer retires done slots in slot order, up to eight per cycle, and ``cnt_retired[s]`` advances by the number retired. A completion and an admission never meet on one slot, since a slot is allocated again only after it has retired.

``busy`` is registered from the next state. It is high when in the next cycle the window holds an element, a reorder buffer holds an outstanding slot, or a bank port or completion register holds a request. A count changes only at the edge that retires an outstanding slot, which ``busy`` covers.

Clock gating. The top's root clock gate of a tile opens when steering will offer an element to the tile in the next cycle, for the three cycles after any cycle in which one of the tile's insertion ports is valid, while the tile reports busy, while ``CLOCK_OVERRIDE`` holds it, and from the tile's reset until two cycles after that reset ends. With no command in the block, no root gate opens after the resets have ended, and no bank select and no window write occurs.
