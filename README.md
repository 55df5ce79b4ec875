# rudderfish-vlsu

The strided-load bank scheduler of a vector core. Four stream address generators expand strided load commands into element addresses, slice steering hands each element to the tile that serves its bank, and each of eight tiles grants up to eight conflict-free requests per cycle, oldest first, from a 40-entry request window. A retire unit merges the tiles' completions into an in-order completion count per stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as a top level, `vlsu_top`, with eight placements of one hardened tile, `vlsu_tile`.

![routed top level](doc/images/vlsu_top_routed.png)

The routed top: the eight tiles in two rows, bank ports facing out, and the spine between them. The routed tile is in `doc/images/vlsu_tile_routed.png`.

The specification is in `doc/` (`spec.rst` for the structure, floorplan and budgets, `interface.rst` for the ports, registers and ordering rules, `design_review.rst` for the faults found in the plan and in reviews, `integration.rst` for the team that places the block on the chip). The tools and the step each one runs are listed in `tools/README.rst`. Runs that decided something are recorded in `runs/`.

## Releases

A release is named by its commit. Each is built from a clean clone of that commit, with `build/` linked to an empty folder, by `make signoff TILE_THREADS=8 TOP_THREADS=8 THREADS=8 SIGNOFF_JOBS=6` and then `make handoff` (`git checkout COMMIT` first in a clone of main).

Before that run, `make pre-release` runs the short steps of `make signoff` on the candidate commit, in a build folder that holds the latest layouts of both levels: the four-state reset check (`make xcheck`), the unit tests (`make unit`), the locked bench of each level in sign-off (`signoff run --only lock,design,bench`, in `build/pre-release/`) and scan shift (`make scan-shift`). None of them then runs for the first time in the release run. Every step runs and is counted, and the target fails if one does. Each step takes `PRE_RELEASE_JOBS` processors, all of the machine's by default.

| release | commit | what changed | run that gave its figures |
|---|---|---|---|
| 1.0 | 3ff8ac3 | first hand-off: both levels signed off, own checks, hand-off folder | release run of 1.0 (`runs/release_1_0.rst`) |
| 1.1 | 6a253e7 | power: command fields and completion tags masked with their valids, the window's entry gates behind group gates, the stream's gates on its control clock; repair stage in rounds; probe of the tile's `ins_ready` path | release run of 1.1 (`runs/release_1_1.rst`) |
| 1.2 | d0c25b8 | spare cells in the base layers of both levels and their check; the metal-only change stage with two dry runs; the flow's margins kept in sign-off at both levels; every compare point of the tile's equivalence proved; each tile's own power in the drop of both levels; `make pre-release` and `make drc-seeds` | release run of 1.2 (`runs/release_1_2.rst`) |
| 1.3 | ff95ecb | the command ports take no command while their stream is in reset (review R13); the top laid out again, its global route stage repairing setup first on a few cells of the failing paths and keeping hold buffers out of its wire-length repair; the interface's figures measured (`make interface-figures`) | release run of 1.3 (`runs/release_1_3.rst`) |

Release 1.0's figures came from that command on a clean clone of 3ff8ac3. Release 1.1's layouts came from it on 5011054, whose synthesized netlists equal those of 6a253e7 byte for byte, and both sign-offs were then run again on that build at 0cf3a9c. Release 1.2's figures come from `make signoff` (9 of 9 steps passed, 9,072 s) and `make handoff` on a clean clone of d0c25b8 itself, with both sign-offs also under the release bars and the DRC of each level on four more draws, on the same build. Release 1.3's come from the same commands on a clean clone of ff95ecb (9 of 9 steps passed, 7,303 s), with both sign-offs also under the release bars and the top's DRC on four more draws on the same build; its tile is release 1.2's layout byte for byte, so the tile's draws of release 1.2 were not repeated.

## Targets and results

The figures below are release 1.3's, from its release run (`runs/release_1_3.rst`, excerpts in `runs/reports/release_1_3.txt`), with release 1.2's beside them. Each names the check that made it, and `runs/runs.csv` with the records beside it gives each run's commit. The tile's layout in release 1.3 is release 1.2's byte for byte, so its figures repeat. The commits after ff95ecb add records, pictures and documents, and change no input of the layouts or of the sign-offs. The landing checks passed on a clean clone of 394b8f4 (9 passed, 0 failed, 963 s), and before that on 7957858 beside the release run's own checks (991 s).

| target | limit | release 1.3 | release 1.2 | check |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS at both levels | `SIGNOFF PASS vlsu_tile` (28 passed, `record` among them), `SIGNOFF PASS vlsu_top` (30 passed, `levels` and `record` among them); both again under the release bars | both, and both under the release bars | both sign-offs |
| clock, functional mode | 1.25 ns at SS, 0.63 V, 100 C | tile: setup +77.7 ps at SS, hold +25.1 ps at FF; top: setup +68.6 ps, hold +15.2 ps; flat across both levels: setup +91.9 ps, hold +15.1 ps | tile +77.7 and +25.1 ps; top +87.7 and +16.0 ps; flat +114.8 and +16.0 ps | both sign-offs, `make flat-timing` |
| the flow's margins in sign-off | 20 ps of setup; 25 ps of hold in the tile, 15 ps at the top (Specification, Repair on extracted wires) | kept at both levels and in flat timing | kept | both sign-offs, `make flat-timing` |
| unit-stride throughput | at least 32 elements per cycle | 32.01 | 32.01 | bench `unit_stride`, both sign-offs |
| spread-stride throughput | at least 24 elements per cycle | 31.93 at the worst odd stride | 31.93 | bench `spread_stride`, both sign-offs |
| first request after a command | cycle 7, also from gated tiles | met | met | bench `wake` |
| bank selects and window writes | only for granted or admitted requests, none in the idle run | held: the tile's assertions `select_follows_grant` and `write_matches_admission` hold in every run of the bench, `idle` among them | held | bench, both sign-offs |
| no command taken in reset | `cmd_ready` low while the stream's logic is in reset (Interface, Resets) | low as sampled from the third edge of a core reset | high at the third edge | `make unit`, assertion `cmd_ready_low_in_reset` in the bench |
| tile size | about 25,000 placed cells (sign-off at most 50,000) | 26,238 placed without taps, 156 spares among them; window depth 40 | the same | `make own-checks` |
| top size | about 16,000 cells of its own (ceiling 32,000) | 22,386 synthesized, 29,815 placed and routed without taps, 442 spares among them | 22,516 and 30,916 | top's sign-off, `make own-checks` |
| tile utilization, routed | 54% | 54.20% on 105.984 x 70.740 um (7,497.3 um2, the goal in the tile's limits), spares counted | 54.20% | `make own-checks` |
| spare cells | the specification's count and reach (Specification, Spare cells) | tile 12 groups, reach 25.5 of 27.4 um; top 34 groups, 28.8 of 31.6 um; every input tied, every output open, none in a chain or on a functional net | tile 25.5, top 28.9 um | `make own-checks` |
| tile equivalence | every compare point proved | all proved (`runs/tile_rtl_proof.rst`) | all proved | tile's sign-off, `rtl` |
| flops behind clock gates | at least 92% per level, a root gate per tile | tile 98.2%, top 98.1%, 8 of 8 root gates (routed netlists) | 98.2%, 98.1% | `make own-checks` |
| SLVT share | at most 25% per level | tile 1.9%, top 6.8% (routed netlists) | 1.9%, 6.0% | `make own-checks` |
| static drop at full load | tile 0.6%, bumps to tile pins 1.8% | tile 0.216%; top 0.570% (VSS) with each tile at its own sign-off's 4.143 mW | 0.216%, 0.553% | both sign-offs |
| static drop of both levels at 1.25 times full load | 3% per rail | VDD 0.96%, VSS 0.84% | VDD 0.96%, VSS 0.84% | `make own-checks` |
| idle and one-stream power | at most 15% and 45% of full load | idle 3.7%, one unit-stride stream 37.5% of 46.42 mW, typical corner, final netlists of both levels with their parasitics | 3.7% and 37.6% of 46.61 mW | `make own-checks` |
| release 1.1 power targets | one stream at most 38% and below 21.0120 mW, idle at most 6% and below 3.4897 mW, full load at most 49.5101 mW (Specification, Power targets) | all met: one stream 37.5% and 17.418 mW, idle 3.7% and 1.724 mW, full load 46.418 mW | all met: 17.539, 1.707 and 46.614 mW | `make own-checks` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | the same | both sign-offs |
| mutants | 85% of all, 70% of control | tile 100% and 100%; top 93.3% and 100% (two survivors, see Open) | tile 100/100, top 93.3/100 | both sign-offs |
| scan | 6 chains per tile, 4 at the top | 52 chains shift clean | the same | `make scan-shift` |
| routing | no router violation, open or short | 0 violations; 0 of 26,278 signal nets open in the tile and 0 of 33,541 at the top; no short | 0 violations; 0 of 26,278 and 0 of 34,481 nets open | both sign-offs |
| DRC | no marker in a rule that the kit's own cells keep | none in five draws of windows, which covered 80 of the tile's 88 (release 1.2's draws on the same GDS) and 363 of the top's 810; 16,313 markers in the tile and 139,142 at the top lie in the 12 and 17 rules that the kit's cells break, and are not judged | none in five draws, 80 of 88 and 365 of 810 windows | both sign-offs, `make drc-seeds` |
| LVS | every pin reached, no short | the GDS's metal and vias reach every pin (0 of 26,280 nets open in the tile, 0 of 33,543 at the top, no short, every port labelled); no device is extracted, and in the top the tile is traced to its pins only | the same | both sign-offs |

DRC and LVS say less here than in a foundry's sign-off, because the kit has no sign-off decks. Sign-off's DRC runs the flow's KLayout deck (258 rules) on a draw of windows 10 um across, a fifth of the die's or 36, whichever is more, and does not judge the rules that the kit's own cells break, since every block breaks them. Most of those markers are via enclosures (V2 to V7) and M1, M4 and M5 spacing, and some of them may lie in the block's own wires. `make drc-seeds` runs the DRC of each level on four more draws and counts the windows that the five draws cover between them. In release 1.3's release run the top's five draws covered 363 of its 810 windows, and the tile's five draws of release 1.2, on the same GDS, 80 of its 88; none found a judged marker, and 8 windows of the tile and 447 of the top were never drawn. Sign-off's LVS holds each cell's layout to its library's and traces the metal and vias to every pin, supplies included, but extracts no device, so no transistor is compared. The chip's own DRC and LVS must cover the whole block.

Power at the typical corner, with the final netlists of both levels and their parasitics, from the hand-off's power simulation in the release run's clone, which the own check repeats on the same netlists:

| run | release 1.0 | release 1.1 | release 1.2 | release 1.3 | of full load, 1.3 |
|---|---|---|---|---|---|
| full load (`workload`) | 49.510 mW | 48.798 mW | 46.614 mW | 46.418 mW | 100% |
| one unit-stride stream | 21.012 mW | 18.425 mW | 17.539 mW | 17.418 mW | 37.5% |
| idle | 3.490 mW | 1.931 mW | 1.707 mW | 1.724 mW | 3.7% |

The spares draw leakage alone and no clock power (260 nW for the block on release 1.2's netlists, `runs/power_1_2.rst`; release 1.3 carries the same spare cells, and their leakage was not taken again). The tiles draw 4.44 to 4.47 mW each at full load (release 1.2: 4.44 to 4.46 mW), and the top's own cells 10.78 mW (release 1.2: 11.00 mW). Power by unit of release 1.2 is in `runs/reports/power_breakdown_1_2.txt` (`make power-breakdown`, not run on release 1.3), and the changes of release 1.1 with their tests in `runs/power_changes_1_1.rst`.

![tile by unit](doc/images/vlsu_tile_units.png)

The routed tile of releases 1.2 and 1.3 with each cell coloured by its unit and the twelve spare groups framed (`make tile-unit-picture`); the top is drawn the same way in `doc/images/vlsu_top_units.png`, and both are described under Tile floorplan and Top floorplan in the specification.

The tile's `rst_n` to `ins_ready` path keeps its port reset gate, and its budgets (215 and 740 ps) come from what a routed top spent on it (Specification, Timing budgets). On release 1.3's layouts the path keeps +204.4 ps end to end at the slow corner in flat timing, and the top needs 727.5 ps outside the tile after `ins_ready[3]` of `u_tile0` and `rst_n` 202.5 ps after the tile's mean register arrival, both within the budgets (release 1.2's top needed 749.7 ps, see Open). The top's global route stage repairs setup first on a few cells of the failing paths and keeps the kit's hold buffers out of its wire-length repair (`runs/candidate_1_3.rst`): with the flow of release 1.2 the changed top came to 40,209 cells, because an 11 ps miss on the tiles' scan inputs set off a sizing of the whole top. The repair stage extracts as sign-off does, and the layout times the inputs' hold a few picoseconds early at both levels, so that sign-off's one-corner reading of the port budgets keeps the margins (`runs/tile_hold_signoff.rst`, `runs/candidate_1_2.rst`).

The two dry runs of the metal-only change stage ran on copies of release 1.2's routed databases (made on that release's candidate build); the tile's database is release 1.3's too, and the top's dry run was not repeated on release 1.3's top. They are tests and never part of a release (`make eco-dry-runs`, records `runs/eco_tile_tag_gate.rst` and `runs/eco_top_fanout_buffer.rst`, refusals `runs/eco_refusals.rst`): a change of logic in the tile that takes a spare flop with its clock gate and three spare gates, signed off whole with `SIGNOFF PASS vlsu_tile_tag_gate` (28 passed, `frozen` and `equiv` among them), and a change of timing at the top, a spare buffer taking 24 loads off one driver, signed off whole with `SIGNOFF PASS vlsu_top_fanout_buffer` (30 passed, `frozen` with the logic and clock tree kept). Excerpts of both are in `runs/reports/candidate_1_2.txt`.

`make handoff` passed in the release run's clone. Its power, drop, clock and view tables are in `doc/integration.rst`.

## State

Closed:

- Specification, interface and design review table in `doc/` (rows R1 to R13 and S1 to S5), and the integration notes (`doc/integration.rst`).
- Protocol models in Murphi (`make model`): the messages from steering to the retire link, and the tile's admission, grant, release and reorder cycle. Each naive rule that the plan's faults describe is shown failing.
- Transaction-level reference model (`model/`), RTL of both levels, and a self-checking testbench of twelve runs that passes on the RTL, with coverage of 100% and mutants of both levels above their bars. The testbench and the reference model stand in the locked files, unchanged since release 1.0. Unit tests of the tile, the top and one stream, and side-by-side tests of the stream and of the insertion unit against their surviving mutants (`make unit`).
- Constraints by mode and level, synthesis, and the equivalence proof of the placed tile's netlist.
- Both levels through routing, a repair stage on the extracted wires of each routed level that repeats in rounds while an end under the margins improves (Specification, Repair on extracted wires), GDS without time stamps (`make gds-repeat`) and views, and the whole sign-off of each level.
- The tile's `ins_ready` is low while its reset is (review R9), with the tile's assertion `ready_low_in_reset` in every bench run.
- No command port takes a command while its stream is in reset (review R13): `cmd_ready` is the registered value gated by the stream's synchronized reset, low as sampled from the third edge of a core reset. The top's unit test runs three core resets with every stream offering in every cycle and judges `cmd_ready` at each edge, the stream's unit test requires it low in every cycle of the stream's reset, and the link's assertion `cmd_ready_low_in_reset` holds in every bench run. Both unit tests failed on release 1.2's RTL.
- The interface's figures measured on the RTL and asserted at the bounds that it states (`make interface-figures`, `runs/interface_figures.rst`): the command length that keeps the throughput, the first element on a crowded tile, the retire link's and control port's delays, and the reset and clock rules.
- The bank ports' repair buffers stand in the strips, so no wire crosses a tile from strip to spine (R11, `make own-checks`).
- Scan shift through every chain of both levels (`make scan-shift`), the four-state reset check (`make xcheck`), flat timing across both levels (`make flat-timing`) and the checks of the targets that sign-off does not measure (`make own-checks`), all in `make signoff`.
- The hand-off target `make handoff`: final files, the top's abstract and timing views one corner a session, each mode's constraints resolved for each corner so that they read without the sign-off command's SDC helper, read-backs, the view against the full timing, power by level and run, drop maps, scan_en timing and a manifest.
- Power by unit of both levels in the three power runs (`make power-breakdown`), and release 1.1's power targets, met in releases 1.1 to 1.3 (Specification, Power targets).
- The probe of the tile's `ins_ready` setup path in both timers (`make ins-ready-probe`).
- Spare cells in both levels with the project's own check (`scripts/spare_check.py`, in `make own-checks`, seen failing on a layout with a group removed and with a spare input left open, `runs/spare_check_failing.rst`); the metal-only change stage of both levels (`make tile-change`, `make top-change`) with its two dry runs and two refusals (`make eco-dry-runs`); the tile's equivalence proved at every compare point; the flow's margins kept in sign-off at both levels and in flat timing; the drop of both levels taken with each tile at its own sign-off's power; the own power step on every free processor with reports equal byte for byte to the three-job run's (`runs/checks_1_2.rst`); `make pre-release` and `make drc-seeds`; what sign-off's DRC and LVS cover, stated above.
- Releases 1.0 to 1.3 (table above).

Open:

- Two top mutants survive sign-off's draw (93.3%, bar 85%). Survivor 18 is release 1.1's: stream 1's control clock gate held open (enable term `~rst_n` stuck at 1); the link's assertion `control_clock_only_with_command` fires on it in every bench run and `make unit` requires that it does, but sign-off's mutant check reads the RTL without assertions (`runs/power_changes_1_1.rst`, `runs/mutant_survivors.rst`). Survivor 6, a term of tile 3's free-entry prefix tree, changes the insertion unit's writes. The locked bench reaches it, but without assertions the duplicate entry is granted with its original and the bank port sees one request. The insertion unit's pair test in `make unit` catches it on the insertion rule (`runs/mutant_survivor_6.rst`). Sign-off's draw still counts both, since it runs only the locked bench.
- The tile's port drivers have no fixed drive: since release 1.2 the layout may use the kit's smallest hold buffer for them, and 152 of the tile's 211 outputs, all four `ins_ready` among them, leave one. The top's need after `ins_ready` therefore moves with each layout by more than the margin. Release 1.3's top needs 727.5 ps against the 740 ps budget and `rst_n` 202.5 ps against 215 ps, within both, but release 1.2's needed 749.7 ps, and a trial with the budgets set anew (210 and 770 ps) let the tile spend the slack again (`runs/ins_ready_budget_1_2.rst`). The port drivers need a fixed drive, and both levels must then be laid out and signed off again; not done.
- `clk` must run through a configuration reset alone. With `clk` stopped during it, the `clk` side acted on a request flag from before the reset with fields loaded during it and made a write that no transfer asked for, in 20 of 20 trials (`make interface-figures` with `+stop_clk_in_configuration_reset`, `runs/interface_figures.rst`). The interface states the rule (Interface, Resets); the design is not changed.
- The top's global route stage is sensitive to small misses there: in the first layout of release 1.3, 15 ends 1 to 11 ps short set off a sizing of the whole top and 40,209 cells. The stage now repairs those first on a few cells, but its second setup repair still sizes the whole top before detailed routing (5,090 cells resized and 468 buffers in release 1.3), so another layout can again come out far larger (`runs/candidate_1_3.rst`).
- DRC covers 80 of the tile's 88 windows and 363 of the top's 810 over five draws, and no check extracts devices. The chip's own DRC and LVS must cover the block.
- `make signoff` has no step that applies a change from `eco/`. Release 1.3 carries no such change, so none is applied, but the step that a carried change would need is not written.
- The layout times the inputs' hold 5 ps (tile) and 6 ps (top) early, figures read on one layout, so that sign-off's and flat timing's reference for the port budgets keeps the margins. A reference chosen one corner at a time in the layout's own sessions would need no such figure; it was not tried.
- The tile routes at 54.20%, 21 um2 below the end of its utilization band, with hold buffers of the kit and slack beyond the setup margin given back as area. A later change of the tile's logic has that much room.
- The tile's dry run of the change stage keeps hold at +23.3 ps in its sign-off, under the flow's 25 ps margin (sign-off's own bar is 0); the top's dry run improves a path of the configuration side, because on release 1.2's layouts no path near the worst had a fan-out whose split gained, and it was not run again on release 1.3's top.
- The layout constraints (not the sign-off modes) time `scan_en` over the shift period, because it is constant in both sign-off modes. This is a written exception of the layout only. The hand-off's own script times it on the final layouts (Integration, Scan).

## Test command

```
make ci
```

`.ci/run` installs what the checks need beyond the installed tools and runs it. It runs three lanes side by side (about 20 minutes on 15 cores): the function checks of both levels (`signoff run --only lock,design,bench,mutants,coverage`), the synthesis figures (clock-gated flops and SLVT share), the tile's layout through detailed placement with its floorplan check and a check for unmatched constraints, untimed endpoints, illegal placement and loose supplies, the equivalence proof of the placed tile's netlist against the RTL, and the early constraint checks of both levels (`signoff run --early`).

Other targets: `make signoff` (both levels from a clean checkout to GDS, their whole sign-off and the project's own checks, 2 h 2 min on 15 cores in release 1.3's release run, with DRC draws and a sign-off under the release bars beside it; the own checks run last, with the power simulation on every processor), `make pre-release` (above), `make drc-seeds` (the DRC of each level on four more draws of windows, `DRC_SEEDS`, and a table of the windows covered in `build/drc-seeds/`; the top's DRC took about 56 minutes a draw on two processors, niced, beside other runs in release 1.3's release run), `make handoff` (the hand-off folder from the final databases, about 70 minutes, most of it the power simulation), `make synth`, `make tile-routed`, `make top-routed`, `make scan-shift`, `make flat-timing`, `make own-checks`, `make unit`, `make interface-figures` (about 3 minutes), `make bench-all`, `make model` (needs Debian's `rumur`), and `make help`.

## Tools needed

The installed `signoff` command judges every level. Synthesis, layout, simulation and equivalence use the tools listed in `tools/README.rst`, with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
