Interface figures
=================

The interface states figures for throughput against command length and scratchpad latency ``L``, for the first element of a command on a crowded tile, for the retire link's delay and for the control port's transfer time, and rules for the resets and for stopped clocks. Each figure was measured on the RTL by ``make interface-figures`` on commit 80c13f4, which builds ``tests/unit/vlsu_top_figures_tb.sv`` around the top with the tile RTL in the simulator and a scratchpad of fixed latency, and asserts each figure at the bound that the interface gives. The run passed (``BENCH PASS``) in 78.0 s of processor time.

Method
------

Rates are counted over 480 cycles after 120 cycles of back-to-back commands at unit stride, for one stream at 9 lengths and 4 latencies, and for four streams at unit, odd (3, 5, 7, 9) and spread (17, 33, 65, 129) strides at the length bound. The stay of a command in its stream's store is measured from the cycle in which it is taken to its completing transfer, with the stream idle. The length bound follows from that stay (Specification, Pipeline): a command of ``n`` elements holds its entry ``ceil(n / g) + 13 + L`` cycles, so eight entries keep ``g`` elements per cycle only when ``7n >= g (13 + L)``. The bench predicts every one-stream rate from the generator's limit ``n / ceil(n / g)`` and the store's limit ``8n / (ceil(n / g) + 13 + L)`` and fails on a difference above 0.05.

For the first element, streams 0 to 2 keep bank 0 of tile 0 busy with stride-64 commands, which fills the tile's window, and idle stream 3 sends 3,000 one-element commands to the other banks of tile 0. For the retire link, 1,200 random commands at each of ``L`` = 1 and 8 run with ``ret_ready`` high, while every stream whose ``cmd_ready`` is low is offered junk commands that it must not take. Each completing transfer is compared with the cycle in which the last completion of the command's elements and of the stream's older elements reached the bank inputs. ``M``, the merge cycles still needed then, is one per eight elements, or part of eight, not yet reported, counted for each open command up to this one. The bound's form follows from the pipeline: a completion in cycle ``t`` retires in the tile at the end of ``t + 2``, the slice registers the count in ``t + 4``, the unit's flags see it in ``t + 5`` and merge it into the output register, and the transfer is in ``t + 6``, while the unit merges at most eight elements of one command per cycle.

For the control port, edge 1 is the first ``cfg_clk`` edge at or after the latest of the edge that samples the request and the third edge of each clock with its reset high. ``cfg_clk`` runs at 10.0026 ns, so its phase to ``clk`` drifts from one transfer to the next. The runs are 400 single transfers raised at random points, 400 transfers with ``cfg_req`` held whose next fields are given in the cycle after each acknowledge, and 120 requests raised in a reset of either domain or both and held through it. For the resets, 400 reads are raised and both resets, or ``cfg_rst_n`` alone, fall at a random point up to the completion. The clocks are stopped in 200 transfers, ``clk`` or ``cfg_clk`` for up to 300 ns, and ``cfg_clk`` also through a core reset. Sixty core resets of exactly 16 edges fall in mid-traffic, and every tile's reset and ``busy`` are read at the tile's own clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound asserted
   * - stay of a command, take to completing transfer
     - ``ceil(n / g) + 12 + L`` in 20 cases (``n`` = 1 to 128, ``g`` = 8 and 2, ``L`` = 1 to 8)
     - exact
   * - one stream at unit stride, 16 elements
     - 8.00, 7.53, 7.13 and 5.60 at ``L`` = 1, 2, 3 and 8
     - prediction within 0.05, and 8 at the length bound
   * - one stream, 17, 25, 33 and 65 elements
     - 5.67, 6.25, 6.60 and 7.23 at every ``L``
     - prediction within 0.05
   * - one stream, 24, 32, 64 and 128 elements
     - 8.00 at every ``L``
     - 8 at and above the length bound
   * - length bound, a multiple of 8
     - 16 at ``L`` = 1, 24 at ``L`` = 2 to 8
     - from the stay
   * - four streams at the bound, unit stride
     - 32.00 at ``L`` = 1, 2, 3 and 8
     - 32
   * - four streams at the bound, odd and spread strides
     - 29.54 to 32.00
     - 24
   * - four streams of 17 elements, ``L`` = 3
     - 22.67
     - 22.7 within 0.05
   * - first element, idle block
     - cycle 7 in 200 of 200
     - cycle 7
   * - first element, crowded tile
     - cycle 7: 1,037, cycle 8: 991, cycle 9: 477, cycle 10: 495
     - cycle 10
   * - completing transfer after the last completion, less ``M``
     - 0 to 5 cycles in 2,400 commands
     - 5 + ``M``
   * - the same, lone command with one merge cycle
     - at most 6 cycles
     - 6
   * - tile reset in 16-edge core resets
     - 16 edges in 488 tile resets, ``busy`` high at edge 1 in 306
     - 16 edges, ``busy`` 0 from edge 2
   * - control transfer, single
     - edge 5 in 350, edge 7 in 50
     - edge 7 (interface: 10)
   * - control transfer, ``cfg_req`` held
     - edge 7 in 398, edge 5 in 1
     - edge 7, and the new fields taken
   * - control transfer, request held through a reset
     - edge 4 in 38, edge 5 in 82
     - edge 7
   * - ``cfg_ack`` in a configuration reset, read acknowledged by the ``clk`` side
     - edge 1: 14, edge 2: 40, edge 3: 29, none: 18
     - edges 1 to 3, with the read's data
   * - ``cfg_ack`` in both resets, read acknowledged by the ``clk`` side
     - edge 1: 18, edge 2: 22, edge 3: 32, none: 29
     - edges 1 to 3, with the read's data
   * - ``cfg_ack`` in a reset, read not acknowledged by the ``clk`` side
     - none in 198
     - no acknowledge
   * - transfers with a stopped clock
     - ``clk`` 77, ``cfg_clk`` 54, ``cfg_clk`` through a core reset 69
     - each completes once with its data

The transfers at edge 7 are a request raised, or held, while the previous acknowledge was still clearing, since the configuration side raises a new request only after the ``clk`` side's acknowledge has returned to 0. A read that the ``clk`` side had not acknowledged when the resets fell never completed in the reset, also in the third of the trials in which they fell as the ``clk`` side saw the request. The ``clk`` side can still acknowledge it at the reset's first edges, but the configuration side's copy of that acknowledge needs two more edges, and its reset acts at edge 3. A read that the ``clk`` side had acknowledged does not complete either when the reset acts before that copy arrives.

Checks that fail
----------------

``make interface-figures FIGURES_ARGS=+tighten=1`` moves each bound by one unit: the stay and the store's term of the prediction to 12 + ``L``, the first element to cycles 6 and 9, the retire bound to 4 + ``M``, the control transfer to edge 6, the acknowledge in a reset to edges 1 and 2, the tile reset to 17 edges and ``busy`` to 0 from edge 1. The figure 22.7 becomes 22.8, the held request's fields arrive two cycles after the acknowledge, and one junk command is offered while ``cmd_ready`` is high. The odd and spread strides clear 24 by more than four elements per cycle, so no bound one higher fails, and ``+tighten=1`` asks them for 32 instead. The run ended ``BENCH FAIL 2573 errors``, with every bound check among them, for example::

  ERROR cycle 63: stay of 1 elements at stride 1: 14 cycles, expected 13
  ERROR cycle 8658: one stream, 16 elements at or above the bound, L = 2: 7.53 per cycle
  ERROR cycle 14503: four streams at the bound, unit stride, L = 2: 30.13
  ERROR cycle 7269: four streams at the bound, odd strides, L = 1: 29.54
  ERROR cycle 32185: four streams of 17 elements: 22.67 per cycle, documented 22.8
  ERROR cycle 40705: idle block: 200 of 200 first elements not in cycle 6
  ERROR cycle 40801: crowded tile: first element in cycle 10 after the command
  ERROR cycle 118757: stream 0 command 8449: completing transfer 6 cycles after the last completion, 1 merge cycles, limit 5
  ERROR cycle 118256: bank 5: request of stream 0 with none expected
  ERROR cycle 133408: tile reset low at 16 edges, expected at least 17
  ERROR cycle 126338: tile 0: busy at edge 1 of its reset
  ERROR cycle 134488: control transfer (single, request): cfg_ack at edge 7
  ERROR cycle 157235: held requests: ELEMENTS_3 read 0x00000000, written 0x1406115d
  ERROR cycle 192090: cfg_ack at edge 3 of both resets
  ERROR cycle 192090: cfg_rdata 0x564c5355 at edge 3 of the reset

``make interface-figures FIGURES_ARGS=+stop_clk_in_configuration_reset`` runs a case outside the clock rule. ``clk`` stops just after the ``clk`` side has seen a write request, ``cfg_rst_n`` is pulsed while the request is dropped and other fields are driven, and ``clk`` starts again after the reset. In 20 of 20 trials the ``clk`` side wrote the fields loaded during the reset, a write that no transfer asked for::

  FIGURE stopped_clk_in_configuration_reset_spurious_writes 20 of 20
  ERROR cycle 277438: 20 writes that no transfer asked for
  BENCH FAIL 1 errors

This is why the interface asks for ``clk`` to run during a configuration reset (Interface, Resets).

Not measured
------------

The rules on withdrawn command offers, on ``STATUS``, on the tile's free slots, pointer and ``busy``, and on retire transfers at reset edges 1 to 3 were read from the RTL. The junk offers above exercise the first of them. ``cmd_ready`` at edge 4 after a core reset is checked by the top's unit test, and ``make unit`` passed on ed5633e with every unit test at ``BENCH PASS`` and both mutants killed. Shift mode was not simulated, since the chains are stitched after placement, and only the four-state reset simulation covers the resets that must follow it. The checks that ``+tighten=1`` leaves alone are those without a figure: the scoreboard's words and counts, the read data after a reset, one completion per transfer, and the two checks that a crowded window and a busy tile in reset were reached. The read-back check with stopped clocks is of the kind that fails outside the clock rule.
