# rudderfish-vlsu

The strided-load bank scheduler of a vector core. Four stream address generators expand strided load commands into element addresses, slice steering hands each element to the tile that serves its bank, and each of eight tiles grants up to eight conflict-free requests per cycle, oldest first, from a 40-entry request window. A retire unit merges the tiles' completions into an in-order completion count per stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as a top level, `vlsu_top`, with eight placements of one hardened tile, `vlsu_tile`.

![routed top level](doc/images/vlsu_top_routed.png)

The routed top: the eight tiles in two rows, bank ports facing out, and the spine between them. The routed tile is in `doc/images/vlsu_tile_routed.png`.

The specification is in `doc/` (`spec.rst` for the structure, floorplan and budgets, `interface.rst` for the ports, registers and ordering rules, `design_review.rst` for the faults found in the plan and in reviews, `integration.rst` for the team that places the block on the chip). The tools and the step each one runs are listed in `tools/README.rst`. Runs that decided something are recorded in `runs/`.

## Releases

A release is named by its commit. Each is built from a clean clone of that commit, with `build/` linked to an empty folder, by `make signoff TILE_THREADS=8 TOP_THREADS=8 THREADS=8 SIGNOFF_JOBS=6` and then `make handoff` (`git checkout COMMIT` first in a clone of main).

Before that run, `make pre-release` runs the short steps of `make signoff` on the candidate commit, in a build folder that holds the latest layouts of both levels: the four-state reset check (`make xcheck`), the unit tests (`make unit`), the locked bench of each level in sign-off (`signoff run --only lock,design,bench`, in `build/pre-release/`) and scan shift (`make scan-shift`). None of them then runs for the first time in the release run. Every step runs and is counted, and the target fails if one does. Each step takes `PRE_RELEASE_JOBS` processors, all of the machine's by default. The five took 25 minutes on four shared processors (`runs/checks_1_2.rst`).

| release | commit | what changed | run that gave its figures |
|---|---|---|---|
| 1.0 | 3ff8ac3 | first hand-off: both levels signed off, own checks, hand-off folder | release run of 1.0 (`runs/release_1_0.rst`) |
| 1.1 | 6a253e7 | power: command fields and completion tags masked with their valids, the window's entry gates behind group gates, the stream's gates on its control clock; repair stage in rounds; probe of the tile's `ins_ready` path | release run of 1.1 (`runs/release_1_1.rst`) |

Release 1.0's figures came from that command on a clean clone of 3ff8ac3. Release 1.1's layouts came from it on 5011054, whose synthesized netlists equal those of 6a253e7 byte for byte; both sign-offs were then run again on that build at 0cf3a9c, first with `--record` and then under the release bars against the renewed record of 6a253e7, and the four-state reset check passed at 0cf3a9c (below). The command has not been run whole on 6a253e7 itself.

## Targets and results

The figures below are release 1.1's. Each names the run that made it, and `runs/runs.csv` with the records beside it gives each run's commit. The release run was one `make signoff` on a clean clone of 5011054, which rebuilt both levels from synthesis, followed on the same build by the sign-off of each level at 0cf3a9c with `--record`, which renewed `runs/signoff.csv` (commit 6a253e7), and then with the release bars against that record (`signoff run ... --release`). Between 5011054 and 6a253e7 only assertions, a comment in the unit tests' make rule, the record, other records and documents change, and synthesis of both gives the same netlists, byte for byte, so the layouts are the same (`runs/release_1_1.rst`, excerpts in `runs/reports/release_1_1.txt`). The RTL changes of release 1.1 are listed in the specification (RTL freeze), each from a line of the power breakdown of release 1.0. The landing checks passed on a clean clone of dd4806e, whose inputs to them are those of 6a253e7 (9 passed, 0 failed, 21 minutes).

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.25 ns at SS, 0.63 V, 100 C | tile: setup +40.4 ps at SS, hold +23.7 ps at FF; top: setup +22.2 ps at SS, hold +15.3 ps at FF; flat across both levels: setup +38.8 ps at SS, hold +16.1 ps at FF | release run: both sign-offs and `make flat-timing` |
| unit-stride throughput | at least 32 elements per cycle | 32.01 | bench `unit_stride`, both sign-offs |
| spread-stride throughput | at least 24 elements per cycle | 31.93 at the worst odd stride | bench `spread_stride`, both sign-offs |
| first request after a command | cycle 7, also from gated tiles | met | bench `wake` |
| tile size | about 25,000 placed cells (sign-off at most 50,000) | 25,999 placed, window depth 40 | `make own-checks`, release run |
| top size | about 16,000 cells of its own (ceiling 32,000) | 22,516 synthesized, 30,865 placed and routed | top's sign-off and `make own-checks`, release run |
| tile utilization, routed | 54% | 53.76% on 105.984 x 70.740 um (7,497.3 um2, the goal in the tile's limits) | `make own-checks`, release run |
| flops behind clock gates | at least 92% per level, a root gate per tile | tile 98.2%, top 98.1%, 8 of 8 root gates (routed netlists) | `make own-checks`, release run |
| SLVT share | at most 25% per level | tile 2.4%, top 6.0% (routed netlists) | `make own-checks`, release run |
| static drop at full load | tile 0.6%, bumps to tile pins 1.8% | tile 0.238%; top 0.576% with each tile at the 4.315 mW of the tile's own sign-off (the release run took release 1.0's 4.41 mW and read 0.588%) | tile's sign-off, release run; the top's ir check again on its layouts (`runs/checks_1_2.rst`) |
| static drop of both levels at 1.25 times full load | 3% per rail | VDD 1.02%, VSS 0.89% (tiles at 4.315 mW) | `make own-ir` on those runs |
| idle and one-stream power | at most 15% and 45% of full load | idle 4.0%, one unit-stride stream 37.8% of 48.80 mW, typical corner, final netlists of both levels with their parasitics | `make own-checks`, release run |
| release 1.1 power targets | one stream at most 38% and below 21.0120 mW, idle at most 6% and below 3.4897 mW, full load at most 49.5101 mW (Specification, Power targets) | all met: one stream 37.8% and 18.425 mW, idle 4.0% and 1.931 mW, full load 48.798 mW | `make own-checks`, release run |
| coverage | 90% of lines and branches | 100% and 100% at both levels | both sign-offs, release run |
| mutants | 85% of all, 70% of control | tile 100% and 100%; top 96.7% and 100% (one survivor, see Open) | both sign-offs, release run |
| routing | no router violation, open or short | 0 violations; 0 of 26,206 signal nets open in the tile and 0 of 34,896 at the top; no short | both sign-offs, release run |
| DRC | no marker in a rule that the kit's own cells keep | none in the draw of 36 of the tile's 88 windows and 162 of the top's 810; 16,220 markers in the tile and 137,510 at the top lie in the 10 and 16 rules that the kit's cells break, and are not judged | both sign-offs, release run |
| LVS | every pin reached, no short | the GDS's metal and vias reach every pin (0 of 26,208 nets open in the tile, 0 of 34,898 at the top, no short, every port labelled); no device is extracted, and in the top the tile is traced to its pins only | both sign-offs, release run |
| whole sign-off | SIGNOFF PASS at both levels | `SIGNOFF PASS vlsu_tile` (28 passed) and `SIGNOFF PASS vlsu_top` (30 passed, `levels` and `record` among them), both under the release bars | release run |

DRC and LVS say less here than in a foundry's sign-off, because the kit has no sign-off decks. Sign-off's DRC runs the flow's KLayout deck (258 rules) on a draw of windows 10 um across, a fifth of the die's or 36, whichever is more, and does not judge the rules that the kit's own cells break, since every block breaks them. Most of those markers are via enclosures (V2 to V7) and M1, M4 and M5 spacing, and some of them may lie in the block's own wires. Sign-off's LVS holds each cell's layout to its library's and traces the metal and vias to every pin, supplies included, but extracts no device, so no transistor is compared. The chip's own DRC and LVS must cover the whole block. `make drc-seeds` runs the DRC of each level on four more draws and counts the windows that the five draws cover between them. One more draw of release 1.1's tile (seed 101) checked 24 windows that the release run had not, 60 of the 88 in all, and found no judged marker (`runs/checks_1_2.rst`).

Power at the typical corner, with the final netlists of both levels and their parasitics, from the hand-off's power simulation and the own check on the same layouts:

| run | release 1.0 | release 1.1 | of full load, 1.1 |
|---|---|---|---|
| full load (`workload`) | 49.510 mW | 48.798 mW | 100% |
| one unit-stride stream | 21.012 mW | 18.425 mW | 37.8% |
| idle | 3.490 mW | 1.931 mW | 4.0% |

Where the power went in release 1.0, and what was changed for it, is in `runs/power_breakdown_1_0.rst` (`make power-breakdown`). The same breakdown on release 1.1 is `runs/reports/power_breakdown_1_1.txt`. The tests that fail when one of the new gates or masks is too narrow or too wide are listed in `runs/power_changes_1_1.rst`.

`make handoff` passed in the release run's clone, with its own power simulation of both final netlists. Its power, drop and view tables are in `doc/integration.rst`.

## Release 1.2 candidate

Release 1.2 puts spare cells into the base layers of both levels (Specification, Spare cells), adds a stage that makes a change in the metal and via layers alone (Specification, Metal-only changes), and restores the margins that release 1.1 kept less of than the flow's. It has not been released: `make pre-release` passed on the candidate at 6692269, and its release run (`make signoff` and `make handoff` on a clean clone of its commit, and `make drc-seeds`) is still to be run. The figures below come from the candidate's own layouts, laid out by the flow of a073fe7 (tile) and a7948d5 (top), signed off whole at both levels with `--record` (`runs/candidate_1_2.rst`), with the project's checks on the same layouts. Later commits change tests, records, pictures and documents only.

![tile by unit](doc/images/vlsu_tile_units.png)

| target | limit | release 1.1 | release 1.2 candidate |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS at both levels | PASS, PASS (release run) | `SIGNOFF PASS vlsu_tile` (27 passed), `SIGNOFF PASS vlsu_top` (29 passed, `levels` among them) |
| setup at SS, flow's margin 20 ps | 0 ps in sign-off | tile +40.4, top +22.2 ps | tile +77.7, top +87.7 ps; flat +114.8 ps |
| hold at FF, flow's margin 25 ps in the tile, 15 ps at the top | 0 ps in sign-off | tile +23.7, top +15.3 ps | tile +25.1, top +16.0 ps; flat +16.0 ps |
| tile equivalence | every compare point proved | 6 of 10,714 on random runs | all proved (`runs/tile_rtl_proof.rst`) |
| throughput | 32 and 24 elements per cycle | 32.01 and 31.93 | 32.01 and 31.93 |
| tile utilization, routed | 54% (53.5 to 54.5%) | 53.76% | 54.20%, spares counted |
| spare cells | the specification's count and reach | none | tile 12 groups, reach 25.5 of 27.4 um; top 34 groups, 28.9 of 31.6 um (`make own-checks`) |
| top size | ceiling 32,000 cells | 30,865 | 30,916 without taps, 442 spares among them |
| flops behind clock gates | at least 92% per level | 98.2%, 98.1% | 98.2%, 98.1%, 8 of 8 root gates |
| SLVT share | at most 25% | 2.4%, 6.0% | 1.9%, 6.0% |
| static drop at full load | tile 0.6%, top 1.8% | 0.238%, 0.588% | 0.216%, 0.553% with each tile at its own sign-off's 4.143 mW |
| drop of both levels at 1.25 times full load | 3% per rail | 1.03%, 0.90% | 0.96%, 0.84% |
| coverage | 90% | 100% at both levels | 100% at both levels |
| mutants | 85% of all, 70% of control | tile 100/100, top 96.7/100 | tile 100/100, top 93.3/100 (two survivors, see Open) |
| scan chains | 6 per tile, 4 at the top | 52 shift clean | 52 shift clean |
| power, typical corner | release 1.1 targets: one stream at most 38% and below 21.012 mW, idle at most 6% and below 3.490 mW, full load at most 49.510 mW | 18.425 mW (37.8%), 1.931 mW (4.0%), 48.798 mW | 17.539 mW (37.6%), 1.707 mW (3.7%), 46.614 mW, all met (`runs/power_1_2.rst`) |

The tile's `rst_n` to `ins_ready` path keeps its port reset gate, and its budgets now come from what the routed top spends on it (Specification, Timing budgets): +67.2 ps or more in the flow's timer against the 20 ps margin, +148.7 ps end to end in flat timing. The top's command inputs lost their setup in release 1.1 to hold buffers that setup repair on the global routes added in front of the command counts, behind the streams' control gates, not to the mask's fan-out (`runs/cmd_valid_path.rst`). With those buffers taken out, the worst command path kept +90.6 ps in OpenSTA on the layout of that record, and the candidate's worst setup in the top's sign-off, +87.7 ps, lies on another path. The repair stage extracts as sign-off does, and the layout times the inputs' hold a few picoseconds early at both levels, so that sign-off's one-corner reading of the port budgets keeps the margins (`runs/tile_hold_signoff.rst`, `runs/candidate_1_2.rst`).

The two dry runs of the metal-only change stage, on the candidate's layouts, are tests and never part of a release (`make eco-dry-runs`, records `runs/eco_tile_tag_gate.rst` and `runs/eco_top_fanout_buffer.rst`, refusals `runs/eco_refusals.rst`): a change of logic in the tile that takes a spare flop with its clock gate and three spare gates, signed off whole with `SIGNOFF PASS vlsu_tile_tag_gate` (28 passed, `frozen` and `equiv` among them), and a change of timing at the top, a spare buffer taking 24 loads off one driver, signed off whole with `SIGNOFF PASS vlsu_top_fanout_buffer` (30 passed, `frozen` with the logic and clock tree kept). Excerpts of the four sign-offs are in `runs/reports/candidate_1_2.txt`.

## State

Closed:

- Specification, interface and design review table in `doc/` (rows R1 to R12), and the integration notes (`doc/integration.rst`).
- Protocol models in Murphi (`make model`): the messages from steering to the retire link, and the tile's admission, grant, release and reorder cycle. Each naive rule that the plan's faults describe is shown failing.
- Transaction-level reference model (`model/`), RTL of both levels, and a self-checking testbench of twelve runs that passes on the RTL, with coverage of 100% and mutants of both levels above their bars. The testbench and the reference model stand in the locked files, unchanged since release 1.0. Unit tests of the tile, the top and one stream, and a side-by-side test of the stream against its surviving mutant (`make unit`).
- Constraints by mode and level, synthesis, and the equivalence proof of the placed tile's netlist.
- Both levels through routing, a repair stage on the extracted wires of each routed level that repeats in rounds while an end under the margins improves (Specification, Repair on extracted wires), GDS without time stamps (`make gds-repeat`) and views, and the whole sign-off of each level.
- The tile's `ins_ready` is low while its reset is (review R9), with the tile's assertion `ready_low_in_reset` in every bench run.
- The bank ports' repair buffers stand in the strips, so no wire crosses a tile from strip to spine (R11, `make own-checks`).
- Scan shift through every chain of both levels (`make scan-shift`), the four-state reset check (`make xcheck`), flat timing across both levels (`make flat-timing`) and the checks of the targets that sign-off does not measure (`make own-checks`), all in `make signoff`.
- The hand-off target `make handoff`: final files, the top's abstract and timing views one corner a session, each mode's constraints resolved for each corner so that they read without the sign-off command's SDC helper, read-backs, the view against the full timing, power by level and run, drop maps, scan_en timing and a manifest.
- Power by unit of both levels in the three power runs (`make power-breakdown`), and release 1.1's power targets, all met (Specification, Power targets).
- The probe of the tile's `ins_ready` setup path in both timers (`make ins-ready-probe`).
- Releases 1.0 and 1.1 (table above).
- For release 1.2, on the candidate's layouts: spare cells in both levels with the project's own check (`scripts/spare_check.py`, in `make own-checks`, seen failing on a layout with a group removed and with a spare input left open, `runs/spare_check_failing.rst`); the metal-only change stage of both levels (`make tile-change`, `make top-change`) with its two dry runs and two refusals (`make eco-dry-runs`); the design review's rows S1 to S5; the tile's equivalence proved at every compare point; the flow's margins kept in sign-off at both levels and in flat timing; the drop of both levels taken with each tile at its own sign-off's power; the own power step on every free processor with reports equal byte for byte to the three-job run's (`runs/checks_1_2.rst`); `make pre-release` and `make drc-seeds`; what sign-off's DRC and LVS cover, stated above; pictures of both levels by unit (`make tile-unit-picture`, `make top-unit-picture`).

Open:

- Release 1.2 is not released. `make pre-release` passed on the candidate at 6692269 (5 of 5 in 373 s on 15 processors); `make signoff` and `make handoff` on a clean clone of the release commit, and the DRC of each level on four more draws (`make drc-seeds`), are still to be run, and release 1.2 is not in the table of releases. Until then the figures above are the candidate's, from its own layouts and sign-offs with `--record`.
- Two top mutants survive sign-off's draw on the candidate (93.3%, bar 85%). Survivor 18 is release 1.1's: stream 1's control clock gate held open (enable term `~rst_n` stuck at 1); the link's assertion `control_clock_only_with_command` fires on it in every bench run and `make unit` requires that it does, but sign-off's mutant check reads the RTL without assertions (`runs/power_changes_1_1.rst`, `runs/mutant_survivors.rst`). Survivor 6 is new: a term of tile 3's free-entry prefix tree stuck at 0 in the logic of the second group gate's enable, which by reading the RTL only widens that enable. No test for it is written yet (`runs/candidate_1_2.rst`).
- `make signoff` has no step that applies a change from `eco/`. Release 1.2 carries no such change, so none is applied, but the step that a carried change would need is not written.
- The layout times the inputs' hold 5 ps (tile) and 6 ps (top) early, figures read on one layout, so that sign-off's and flat timing's reference for the port budgets keeps the margins. A reference chosen one corner at a time in the layout's own sessions would need no such figure; it was not tried.
- The tile routes at 54.20%, 21 um2 below the end of its utilization band, with hold buffers of the kit and slack beyond the setup margin given back as area. A later change of the tile's logic has that much room.
- The tile's dry run of the change stage keeps hold at +23.3 ps in its sign-off, under the flow's 25 ps margin (sign-off's own bar is 0); the top's dry run improves a path of the configuration side, because on the candidate's layout no path near the worst had a fan-out whose split gained.
- The layout constraints (not the sign-off modes) time `scan_en` over the shift period, because it is constant in both sign-off modes. This is a written exception of the layout only. The hand-off's own script times it on the final layouts (Integration, Scan).

## Test command

```
make ci
```

`.ci/run` installs what the checks need beyond the installed tools and runs it. It runs three lanes side by side (about 20 minutes on 15 cores): the function checks of both levels (`signoff run --only lock,design,bench,mutants,coverage`), the synthesis figures (clock-gated flops and SLVT share), the tile's layout through detailed placement with its floorplan check and a check for unmatched constraints, untimed endpoints, illegal placement and loose supplies, the equivalence proof of the placed tile's netlist against the RTL, and the early constraint checks of both levels (`signoff run --early`).

Other targets: `make signoff` (both levels from a clean checkout to GDS, their whole sign-off and the project's own checks, 2 h 41 min on 15 cores in release 1.0's release run; the own checks run last, alone, with the power simulation on every processor), `make pre-release` (above), `make drc-seeds` (the DRC of each level on four more draws of windows, `DRC_SEEDS`, and a table of the windows covered in `build/drc-seeds/`; the top's DRC takes about an hour a draw on six processors), `make handoff` (the hand-off folder from the final databases, about 70 minutes, most of it the power simulation), `make synth`, `make tile-routed`, `make top-routed`, `make scan-shift`, `make flat-timing`, `make own-checks`, `make unit`, `make bench-all`, `make model` (needs Debian's `rumur`), and `make help`.

## Tools needed

The installed `signoff` command judges every level. Synthesis, layout, simulation and equivalence use the tools listed in `tools/README.rst`, with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
