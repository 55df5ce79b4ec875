Top mutant survivor 6 of the release 1.2 candidate
==================================================

The top's whole sign-off of the release 1.2 candidate drew 30 mutants and left two survivors. Survivor 18 is the stream's control gate of earlier releases (``runs/mutant_survivors.rst``). Survivor 6 is in tile 3's insertion unit::

  6,all,survived,,"rtl/tile/vlsu_tile_insert.v:26: u_tile3.u_insert.prefix[172] stuck at 0 in
    'low[0] & high[0]', in the logic of u_tile3.u_insert.g_group[1].below"

The candidate's record read it as power-only, a wider enable of the second group gate. It is not. The copy of the mutant that ``make unit`` now builds writes a second entry, or the wrong one, in every cycle with two or more admissions, one free entry in each pair of entries 0 to 3 and a free entry above them.

What the mutant changes
-----------------------

``prefix[172]`` is bit 0 of the count of entries 2 and 3, that is, at least one of them is free. The mutant holds it at 0 in one place only, the term ``low[0] & high[0]`` of line 26 in the join that adds the count of entries 0 and 1 to that of entries 2 and 3 (level 1 of the prefix tree, entry 3). The mutated netlist that the sign-off leaves (``mutants/mutated.v`` of the top's run) shows exactly that AND with the mutant's select on its second input, while the OR of bit 0 and the other terms keep the plain signal::

  assign _050174_ = _050165_[2] | _050165_[3];
  assign _071800_ = _050174_ & ~(_071961_[6]);
  assign _050247_ = _050172_ & _071800_;
  assign _050249_ = _050246_ | _050247_;

So the count of entries 0 to 3 reads 1 instead of 2 when exactly one of entries 0 and 1 and exactly one of entries 2 and 3 is free (a split pattern below). Every count built on that node is then one too low, until it saturates at 4:

- ``below`` of every entry from 4 up, so the lowest free entry above 3 takes the second admitted stream instead of the third. With two admissions that stream writes two entries, with three or four the later streams move up by one entry, and when the admissions fill the free entries exactly the last admitted stream is written nowhere.
- ``g_group[1].below`` and the groups above, which follow the writes.
- the group count that the ready decision sums, so ``ins_ready`` promises one entry fewer than the free entries allow.

With the RTL of release 1.1, ready came from a separate count of all 40 entries, and the colliding run caught this mutant. The same copy made from release 1.1's unit and run in the locked bench still fails there (``bank 11: stream 3 element 5711 expected at word 0x2718, got 0x2720``). On release 1.2 the same node also feeds the ready decision. The entry taken by a duplicate write is the one that the mutant's ready left out in the same cycle, so the mutant keeps its own promise.

Test
----

``make unit`` writes ``build/bench/unit/vlsu_tile_insert_mutant.v`` from ``rtl/tile/vlsu_tile_insert.v`` with the module renamed and, at line 73, the generate branch of level 1 and entry 3 given a mask that removes the term. The build stops unless the copy differs from the RTL in exactly these two lines, with the mask at line 73. ``tests/unit/vlsu_tile_insert_pair_tb.sv`` drives the RTL and the copy from the same inputs, compares ``ins_ready``, ``admit``, ``write_enable``, ``write_select`` and ``group_write`` in every cycle, and judges each unit alone against these rules:

- The lowest free entries take the admitted streams, the lowest-numbered admitted stream taking the lowest entry, and no other entry is written (Specification, Tile, Insertion).
- A group's gate opens only in a cycle that writes the group (Specification, Clocks and clock gating). Since an entry behind a closed group gate cannot load, the rule is taken as exact, with ``group_write`` equal to the OR of the group's writes.
- ``ins_ready`` follows the promise from the free entries less the cycle's admissions, plus one when any entry is valid, with the rotating pointer below four, and ``admit`` is ``ins_valid`` and ``ins_ready`` (Interface, Tile interface, Admission).

The stimulus has 3,600 directed cases (each of the 16 patterns of entries 0 to 3 against 15 patterns of the entries above, with each of the 15 sets of offering streams, after an empty cycle that makes every stream ready), window traffic in which entries are released as the grant releases them, random patterns with at least four free entries, half of them split, and resets in mid-traffic. The writes of each unit are judged against its own admissions, so that a ready miss is not counted twice. The window follows the RTL's writes, so once the mutant's ready parts from the RTL's, its later ready and promise misses belong to the bench and not to the mutant. The test passes only when the RTL keeps every rule, the copy breaks the write rule at least once, at least one split cycle admits two or more, and the window comes within four free entries.

Results
-------

``make unit SIM_JOBS=2`` passed whole in 4 minutes, with every unit test at ``BENCH PASS`` and both mutants killed. From its ``build/bench/unit/insert_pair.log``::

  FIGURE compared_cycles 117208
  FIGURE split_cycles 13791
  FIGURE differing_cycles write_enable 17834
  FIGURE group_change_only 0
  RULE vlsu_tile_insert: ready 0, admit 0, promise 0, write 0, group 0; streams written twice 0, streams not written 0, ...
  RULE vlsu_tile_insert_mutant: ready 14589, admit 0, promise 1692, write 13730, group 9285; streams written twice 13730, streams not written 59, ...
  first write miss of vlsu_tile_insert_mutant: cycle 160: valid_q 0000000005, admit 0011: entry 4 write_enable 1 write_select 0010, the rule gives 0 0000;
  first ready miss of vlsu_tile_insert_mutant: cycle 637: ins_ready 1110, the promise gives 1111 (decided on valid_q 7fffffffe5 with ins_valid 0001)
  first admitted stream that vlsu_tile_insert_mutant writes nowhere: cycle 664: stream 3, valid_q 7fffffffe5, admit 1111: ...
  MUTANT CAUGHT by the write rule
  BENCH PASS

In cycle 160 entries 0 and 2 are valid and streams 0 and 1 are admitted. The RTL writes entry 1 from stream 0 and entry 3 from stream 1, and the copy also writes entry 4 from stream 1. In cycle 664 four entries are free (1, 3, 4, 39) and four streams are admitted, and the copy writes stream 1 into entries 3 and 4, stream 2 into entry 39 and stream 3 nowhere. The group gate never widens without a changed write (``group_change_only 0``), so the mutant is not a power-only change.

==============================================================  ==================================================================================================
build beside the test (outside the repository, same command)    result
==============================================================  ==================================================================================================
RTL and the mutated copy (``make unit``)                        ``BENCH PASS``, ``unit insert_mutant: KILLED by the insertion rule``
the mutated copy in the RTL's place                             ``BENCH FAIL``: ``cycle 160: vlsu_tile_insert: ... entry 4 write_enable 1 write_select 0010, the rule gives 0 0000``
an unchanged copy beside the RTL                                ``BENCH FAIL``: ``vlsu_tile_insert_mutant keeps the write rule in every cycle``
``group_write`` of every group with a free entry on admission   ``BENCH FAIL``: ``cycle 6: vlsu_tile_insert: group_write 1111111111, the writes give 0000000001``
the pointer never advanced                                      ``BENCH FAIL``: ``cycle 507: vlsu_tile_insert: ins_ready 0111, the promise gives 1110``
the copy's sed and checks on an RTL with one line more on top   build stops: ``vlsu_tile_insert_mutant.v: the mutation did not apply exactly once``
==============================================================  ==================================================================================================

Why the benches did not catch it
--------------------------------

The locked bench reaches the pattern often. It was built with the copy in tile 3 alone and the RTL beside it as a shadow that counts, in a scratch folder, so these runs are not repeatable from the repository. Nine of its 12 runs admit two or more in split cycles of tile 3 (1,310 of 4,414 cycles in ``workload``, none in ``idle``, ``one_stream`` and ``wake``), and in each such cycle the copy writes an extra entry. With assertions on, those nine runs stop at the tile's ``write_matches_admission``. Sign-off's mutants read the RTL without assertions, and without them all 12 runs pass. The duplicate has the same bank, word and tag as its original and no age bit between the two, so both are granted in the same cycle (1,310 bank cycles with two grants in ``workload`` against none with the RTL) and the port register reads the OR of two equal entries as one request. A lost element needs three or four admissions that fill the free entries of a split window exactly. The colliding run is the only one that fills the window (39 valid entries), it has 39 split cycles with two or more admissions, and it passes. The top bench judges requests and completions, not the cycle of ``ins_ready``, so the 802 cycles in which the mutant's ready differs there pass too. The tile's unit test, with the copy in place of the RTL, fails with assertions on (``write_matches_admission``) and also without them, on its cycle model of ``ins_ready`` (``cycle 464: ins_ready 1001, expected 1110``). Sign-off does not run it.

Open
----

Sign-off's mutant check runs only the locked bench, without assertions, so the survivor stays counted at the top (28 of 30 with survivor 18). The pair test does not show that the tile's ports can lose an element. That needs a window one or two entries short of full with a split pattern at the moment of a full set of admissions, and no run of the tile was built for it.
