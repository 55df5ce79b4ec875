Top mutants that survived the second whole sign-off
===================================================

The top's second whole sign-off (commit 5a11725) drew 100 mutants and the benches caught 90 of them, above the bars, with three survivors listed in its report::

    survivor 0 (all): rtl/tile/vlsu_tile_age_matrix.v:73: bit 0 of 'written & column_values' stuck at 0
      in '|(written & column_values)', in the logic of
      u_tile1.u_age_matrix.g_row_group[8].g_block[8].g_row[3].g_bit[0].g_flop.older
    survivor 6 (all): rtl/tile/vlsu_tile_insert.v:26: u_tile3.u_insert.prefix[172] stuck at 0 in
      'low[0] & high[0]', in the logic of u_tile3.u_insert.g_group[1].below
    survivor 18 (all): rtl/top/vlsu_stream.v:51: '~rst_n' stuck at 1 in
      'holds_command | cmd_take | ~rst_n', in the logic of u_stream1.u_control_gate.enable

Each was run again on the sign-off's own mutated netlist, built with the changed bench, with the command line that the sign-off leaves beside each mutant's log (``+test=colliding``, ``+signoff_mutant=N``).

Survivor 0: an age bit of row 35
--------------------------------

The bit says that entry 32 is older than entry 35 when stream 0 writes entry 35 while entry 32 waits on the same bank. Without it both entries are granted in the cycle in which entry 32 becomes the oldest on the bank, but only if no other entry of that bank lies between them in age. Stream 0 writes entry 35 only when entries 0 to 34 are all valid, since the lowest free entry goes to the lowest admitted stream. The fills of the colliding run hand each stream at most 32 elements (so that credits never hold a stream back and the expected order can be predicted), and they seldom keep 35 entries valid while the banks are mixed: an entry-level model of the admission rule (grants of the oldest entry per bank, lowest free entries to the admitted streams in stream order, the ready rule with its pointer, and a rough credit limit; an analysis script, not committed) found this bit deciding a grant in none of 4,000 random fills with 1 to 32 elements per stream and random first banks and bank steps, and in 32 of the 4,096 sets of per-stream bank steps for 128-element commands that all start on one bank, each for one or two of the four pointer values.

Fix: the colliding run now walks the banks (``walk_banks`` in the testbench). Right after each tile's window fills, where the bench knows the admission pointer, the four streams take 128-element commands that all start on the tile's crowded bank, one stream staying there and the others stepping through the banks by the steps that the model gives for that pointer (4 5 0 3, 4 1 0 3, 0 0 2 4, 0 0 1 7 for pointers 0 to 3). At the end of the run two fixed sets (4 5 0 3 and 4 1 0 7) walk every tile again, with the pointer unknown.

Result on the mutated netlist: mutant 0 fails the colliding run (``bank 25: stream 0 element 338 carries slot 27, but is the stream's element 153 on tile 1``, cycle 1096, during tile 1's walk). A first version that walked only at the end of the run, where the pointer is unknown, did not catch it, although the same walk caught it when run alone from reset; that is why the walk after the fills picks its steps by pointer.

Survivor 6: the free-entry prefix term
--------------------------------------

The previous records called this mutant power-only, on the reading that ``g_group[1].below`` only sets a clock-gate enable of the age matrix. That reading was wrong: the same prefix node is the ``below`` count of entry 4 in the entry selection, so the mutant also changes which free entry an admitted stream takes. The walk at the end of the run catches it (``bank 11: stream 3 element 5646 expected at word 0x3c67, got 0x3c68``, tile 3).

Survivor 18: stream 1's control clock gate held open
----------------------------------------------------

With ``~rst_n`` stuck at 1 the gate's enable is always high, so stream 1's control flops are clocked in every cycle. The earlier records read that the flops with a reset or an enable term keep their values when the stream holds no command, and that the retire side's descriptor register, which has neither, loads an entry that is reloaded before it is used, so that the mutant changes no output in any cycle. That reading left out the pending buffer, which also runs on this clock. The probes below show a difference at the stream's own ports, though only under count inputs that the tiles do not give. The bench cannot see it: the mutant still passes the colliding run and every other run. The sign-off's own proof did not finish within its time on the top, so the mutant stays a survivor.

Survivor 18 checked at the stream's level
-----------------------------------------

Two probes were run on the stream alone (``vlsu_stream`` and the units it holds), in a scratch folder outside the repository, so neither is repeatable from it.

The equivalence checker compared the stream's RTL with the synthesized netlist of a copy in which the term is ``1'b1``, with registers free, outputs compared in every cycle from a reset of two cycles, power-ups alike in both, and ``scan_en`` held at 0. It found the two different: ``hand[4]`` parts 19 cycles after the reset. The same job on the netlist of the unchanged stream passed (EQUIVALENT, with its certificate checked). With the 48 ``count`` inputs held at 0 it found no difference and no proof within its budget (INCONCLUSIVE after 1,057 s).

A simulation of both RTL versions side by side, with the same inputs (Verilator, 20,000 cycles from reset, commands rare, ``count`` random), showed where they part. The random counts complete a command before all of its elements have been handed. The stream then holds no command and the original stops its control clock with elements still in its pending buffer, which it keeps offering on ``hand``, while the mutant hands them on. With counts that follow the handed elements, including counts while no command is held, no cycle differed.

So the stream can show the mutant, but only when its count inputs report completions of elements that it has not handed yet. At the top these inputs are the tiles' completion counts, and a tile counts only requests that it was handed, so by this reading no top-level test can reach the difference.

The unit test of the stream (``make unit``, ``tests/unit/vlsu_stream_tb.sv``) now repeats the case from the repository. It checks the stream against a model of its ports (reset, commands, element order per tile, the first element three cycles after a command, credits, counts and the retire link) and passes on the RTL. Its checks were seen to fail on four altered copies of the stream's RTL: a credit limit of 16, a wrong element address, ``cmd_ready`` high during reset, and ``ret_last`` missing from a completing transfer that had waited. Its last case takes a command of 128 elements at stride 8, all on tile 4, while tile 4's port cannot load, and raises tile 4's count by 8 in each of 16 cycles. The retire link reports the whole command and the stream releases it. Tile 4's port is then free to load for 24 cycles.

==========================  ===============  ==========================
stream                      cycles handing   distinct elements handed
==========================  ===============  ==========================
RTL                         24               1
``~rst_n`` set to ``1'b1``  24               24
==========================  ===============  ==========================

The unchanged stream has stopped its control clock and offers the head of its lane again in every cycle, while the mutant hands elements 0 to 23 in turn. The stream test prints these figures (``early_count_offers``, ``early_count_distinct_elements``) and does not judge them, so it passes on the mutant too. No rule of the stream's contract separates the two here. An element leaves the pending buffer as it is moved (Specification, Slice steering), which the unchanged stream does not do, and the mutant hands elements of a command that has already been reported complete. The only rule that the mutant breaks and the RTL keeps is that a stream holding no command changes no state, which describes the gate itself, so a check of it would only record the RTL.

The reading is therefore judged against the mutant itself, by the pair test (``make unit``, ``tests/unit/vlsu_stream_pair_tb.sv``). The build writes a copy of ``rtl/top/vlsu_stream.v`` with the module renamed ``vlsu_stream_mutant`` and the term on line 51 set to ``1'b1``, and stops unless the copy differs from the RTL in exactly those two lines. The testbench drives both streams from the same inputs, each with its own clock gate, and compares every output in every cycle (``hand_data`` also while ``hand`` is low). It judges two things:

- Under legal traffic, in which a tile's count moves only for elements handed to that tile, the two must be equal in every cycle. The traffic follows the stream test: single commands with idle gaps, unit stride, counts held back against the credits, slow tiles, the retire link held off for 400 cycles under queued commands, 600 random commands with gaps in the offers, and four resets in mid-traffic. A difference fails with its cycle, port and both values.
- The early-count case above, run last on tile 4, must leave the two equal until tile 4's port opens and then part them at ``hand_data[84:68]`` within the first 4 cycles of the open port. Otherwise the test fails.

The case runs last because the pending buffer's entry flops have no reset. After the case, a reset leaves ``hand_data`` different while ``hand`` is low, until new elements overwrite the entries.

The failing runs were built outside the repository with the same Verilator command and a different copy in place of the mutant.

=======================================================  ========================================
copy beside the RTL                                      result
=======================================================  ========================================
``~rst_n`` set to ``1'b1`` (``make unit``)               ``BENCH PASS``: 30,816 cycles compared, 45,255 elements handed, 1,368 cycles with the RTL's control clock stopped, ``hand_data[84:68]`` parts in the second cycle of the open port (0xcfa7 against 0xcfa8)
the same, Verilator seeds 1 to 30                        ``BENCH PASS`` on every seed, parting in the second cycle of the open port
unchanged                                                ``BENCH FAIL``: ``early counts, tile 4: no output differs in the first 4 cycles with the port open``
``~rst_n`` set to ``1'b1``, ``cmd_base`` bit 3 inverted  ``BENCH FAIL``: ``cycle 9: hand_data[16:0] differs: vlsu_stream 0x10aef, vlsu_stream_mutant 0x10aee``
``~rst_n`` set to ``1'b1``, credit limit 16              ``BENCH FAIL``: ``cycle 895: hand[0] differs: vlsu_stream 0x1, vlsu_stream_mutant 0x0``
line 51 moved down by one                                build stops: ``vlsu_stream_mutant.v: the mutation did not apply exactly once``
=======================================================  ========================================

The test shows the reading at the stream's ports. The mutant differs there when the counts run ahead of the handed elements, and in no cycle of the legal traffic. It does not prove that the top's ports can never produce such counts, so the survivor stays listed at the top.

Runs
----

- Mutated netlist of the second whole top sign-off, colliding run with the new bench: mutant 0 FAIL (caught), mutant 6 FAIL (caught), mutant 18 PASS (survives), no mutant PASS.
- Seventh whole tile sign-off on commit 4d2b81e (the new bench, same layout), 8 jobs, --record: SIGNOFF PASS vlsu_tile, 27 passed; mutants 100% of all and 100% of control (50 caught, 7 proved equivalent). ``runs/reports/vlsu_tile_signoff_seventh.txt``.
- Third whole top sign-off on commit 4d2b81e, 8 jobs, --record: SIGNOFF PASS vlsu_top, 29 passed; mutants 96.7% of all (29 of 30, was 27 of 30) and 100% of control (20 of 20); mutants 0 and 6 now fail the bench, mutant 18 is the one survivor. Layout figures unchanged from the second run (setup +103.9 ps SS, hold +12.5 ps FF). ``runs/reports/vlsu_top_signoff_third.txt``.
- Dry run of the landing checks on a clean clone of 4d2b81e, beside the top's sign-off and at lower priority: 9 passed, 0 failed, about 22 minutes.
- Bench run times (``make bench-all``) on the new bench: every run BENCH PASS, 33.6 s of processor time with the machine otherwise idle (colliding 6.3 s), against 28.5 s on the old bench and the 40 s that the sign-off allows all runs together; 41.4 s in an earlier pass while a whole sign-off ran beside it. The sign-off's bench check passed at both levels.
