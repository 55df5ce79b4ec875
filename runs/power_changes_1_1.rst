Tests of the release 1.1 power changes
======================================

Each gate or data mask that release 1.1 adds or narrows (``runs/power_breakdown_1_0.rst``, Changes taken from this) has a test that fails when it is too narrow, so that a register that must load stays closed, and one that fails when it is too wide in the run that it was made for. Each was seen to fail on a copy of ``rtl/`` at 2bf49cd with one line changed, and the rows that read an assertion again at 0cf3a9c, built and run in Verilator 5.046 like the unit tests and the bench (the bench with ``+seed=1``); the unchanged RTL passes all of them (``make unit``; the bench's runs in ``signoff run --only bench``).

============================  ==============================================================  ================  ===========================================================
change                        one line changed                                                test              result
============================  ==============================================================  ================  ===========================================================
window group gate, narrow     group 1's enable held low                                        tile unit test    fails (BENCH FAIL, entries of group 1 read wrong)
completion mask, narrow       tag masked with the next bank's valid                            tile unit test    fails (``completion_is_outstanding``)
command mask, narrow          fields masked with ``cmd_valid & cmd_base[0]``                   stream unit test  fails (BENCH FAIL)
control gate, narrow          ``cmd_take`` dropped from the control gate's enable              stream unit test  fails (BENCH FAIL)
pending lane gate, narrow     lane 3's entry gates never open                                  stream unit test  fails (BENCH FAIL)
generator gate, narrow        ``produce`` dropped from the position gate's enable              stream unit test  fails (BENCH FAIL)
window group gate, wide       group gate enable tied high                                      bench one_stream  fails (``group_clock_only_when_written``)
window entry gate, wide       entry gate opened with its group                                 bench one_stream  fails (``entry_clock_only_when_written``)
completion mask, wide         mask removed                                                     bench idle        fails (``tag_quiet_without_valid``)
command mask, wide            mask removed                                                     bench idle        fails (``fields_quiet_without_valid``)
store gates on the free clock  entry gates of the store on ``clk`` again                       stream unit test  fails (339 clock edges at the stream's gates while idle)
control gate, wide            ``~rst_n`` term held at 1 (release 1.0's surviving mutant)        stream unit test  fails (``control_clock_only_with_command``), ``make unit``
============================  ==============================================================  ================  ===========================================================

The last row is the mutant that survived release 1.0's draw at the top. ``make unit`` now builds the stream beside that mutant twice: with assertions off the two keep the same ports under the side-by-side traffic, as in release 1.0, and with assertions on the mutant stops at ``control_clock_only_with_command``, which the unit target requires. Sign-off's mutant check reads the RTL without assertions and judges only the bench's runs, so its draw on the changed RTL still counts this mutant as its one survivor at the top (96.7% of all, 100% of control, 29 of 30 caught).

The gates behind the control gate (pending lanes, generator) have their own assertions on their clocks (``entry_clock_only_on_push``, ``position_clock_only_on_move``, ``stride_clock_only_on_take``). Those were not seen to fail on a widened enable here; the idle count in the stream's unit test covers their clock source.

Sign-off's function checks on the changed RTL at 5011054 (``signoff run ... --only lock,design,bench,mutants,coverage``) passed at both levels: the tile with mutants at 100% of all and of control (30 and 20 caught), the top at 96.7% and 100% (29 of 30 and 20 of 20, the survivor above), coverage, and the bench at 32.01 and 31.93 elements per cycle.

The first ``make signoff`` of release 1.1, on 5011054, failed the four-state reset check (``make xcheck``): the simulator that runs it reads ``disable iff`` with the values after the clock edge at which the synchronized reset rises, while every new gate had opened on the reset term of its enable before that edge, so each new clock assertion fired once (508 failures, all at the two edges where the core's and the tiles' resets end). Verilator, which runs the bench and the unit tests, had not shown it. Commit 0cf3a9c puts the reset term into each of those assertions' properties, in sampled values; ``make xcheck`` then passed, as did ``make unit`` and the bench at both levels. The assertions are not logic, so synthesis of 0cf3a9c gives netlists byte for byte equal to those of 5011054 (sha256 9740a78b2294 for the tile, fdcdfb88c315 for the top, first 12 digits).
