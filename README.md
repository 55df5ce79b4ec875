# rudderfish-vlsu

The strided-load bank scheduler of a vector core. Four stream address generators expand strided load commands into element addresses, slice steering hands each element to the tile that serves its bank, and each of eight tiles grants up to eight conflict-free requests per cycle, oldest first, from a 40-entry request window. A retire unit merges the tiles' completions into an in-order completion count per stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as a top level, `vlsu_top`, with eight placements of one hardened tile, `vlsu_tile`.

![routed top level](doc/images/vlsu_top_routed.png)

The routed top: the eight tiles in two rows, bank ports facing out, and the spine between them. The routed tile is in `doc/images/vlsu_tile_routed.png`.

The specification is in `doc/` (`spec.rst` for the structure, floorplan and budgets, `interface.rst` for the ports, registers and ordering rules, `design_review.rst` for the faults found in the plan). The tools and the step each one runs are listed in `tools/README.rst`. Runs that decided something are recorded in `runs/`.

## Targets and results

Each figure names the run that made it, and `runs/runs.csv` with the records beside it gives each run's commit. The figures below come from the layouts of commit 1adbf65, on which the tile's outline became 105.984 x 70.740 um, the outline nearest the 54% target (`runs/tile_outline_smaller.rst`): the tile's eighth and the top's fourth whole sign-off, both `SIGNOFF PASS` with `--record`, the latter on ed91cc2, which only sets each tile's power in the top's drop analysis to what the tile's run measured. The RTL is frozen at commit 19cd798, with one change after it that arms the tile's assertions after reset and leaves the netlists unchanged (Specification, RTL freeze). The project's own checks (`make own-checks`, `make flat-timing`, `make scan-shift`, `make xcheck`) passed on the same layouts, and the landing checks passed on a clean clone of cdefdc6, which holds these records (9 passed, 0 failed, about 18 minutes on an otherwise idle machine). Nothing is left in `signoff/pending`; one surviving mutant and a thin hold margin stay open (see Open below).

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.25 ns at SS, 0.63 V, 100 C | tile: setup +73.5 ps at SS, hold +18.6 ps at FF; top: setup +87.4 ps at SS, hold +3.0 ps at FF; flat across both levels: setup +93.7 ps at SS, hold +2.4 ps at FF | tile's eighth whole sign-off; top's fourth whole sign-off; `make flat-timing` on the same layouts |
| unit-stride throughput | at least 32 elements per cycle | 32.01 | bench `unit_stride`, both levels' sign-off |
| spread-stride throughput | at least 24 elements per cycle | 31.93 at the worst odd stride | bench `spread_stride`, both levels' sign-off |
| first request after a command | cycle 7, also from gated tiles | met | bench `wake` |
| tile size | about 25,000 placed cells (sign-off at most 50,000) | 25,740 placed, window depth 40 | tile's eighth whole sign-off |
| top size | about 16,000 cells of its own (ceiling 32,000) | 22,228 synthesized, 30,166 placed and routed | top's fourth whole sign-off |
| tile utilization, routed | 54% | 54.11% on 105.984 x 70.740 um (7,497.3 um2, the goal of the tile's sign-off) | `make own-checks`; `runs/tile_outline_smaller.rst` |
| flops behind clock gates | at least 92% per level, a root gate per tile | tile 98.2%, top 98.1%, 8 of 8 root gates (routed netlists) | `make own-checks` |
| SLVT share | at most 25% per level | tile 0.3%, top 6.1% (routed netlists) | `make own-checks` |
| static drop at full load | tile 0.6%, bumps to tile pins 1.8% | tile 0.279%; top 0.588% with each tile at its own 4.41 mW | tile's eighth and top's fourth whole sign-off |
| static drop of both levels at 1.25 times full load | 3% per rail | VDD 1.08%, VSS 0.96% | `make own-checks` on the same runs |
| idle and one-stream power | at most 15% and 45% of full load | idle 7.3%, one unit-stride stream 41.1% of 50.3 mW, typical corner, final netlists of both levels with their parasitics | `make own-checks` on the same layouts (`runs/own_checks_first.rst` for the method) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile's eighth and top's fourth whole sign-off |
| mutants | 85% of all, 70% of control | tile 100% and 100%; top 96.7% and 100% (one survivor, see Open) | tile's eighth and top's fourth whole sign-off |
| DRC, LVS, routing | clean | clean at both levels | tile's eighth and top's fourth whole sign-off |
| whole sign-off | SIGNOFF PASS at both levels | `SIGNOFF PASS` at both levels, with `--record` (`runs/signoff.csv`) | tile's eighth and top's fourth whole sign-off; `runs/tile_outline_smaller.rst`, `runs/reports/` |

## State

Closed:

- Specification, interface and design review table in `doc/`, with the cases of a second review of the plan (rows R7 and R8).
- Protocol models in Murphi (`make model`): the messages from steering to the retire link, and the tile's admission, grant, release and reorder cycle. Each naive rule that the plan's faults describe is shown failing.
- Transaction-level reference model (`model/`), RTL of both levels, and a self-checking testbench of twelve runs that passes on the RTL, with coverage of 100% and mutants of both levels above their bars. Unit tests of the tile and the top (`make unit`).
- Constraints by mode and level, synthesis, and the equivalence proof of the placed tile's netlist.
- The tile through routing, finish, GDS and views on the outline nearest 54% (54.11% routed), and its whole sign-off: `SIGNOFF PASS vlsu_tile` with its figures in `runs/signoff.csv`.
- The top through placement, clock tree with its scan chains stitched again in the tree's order, routing, finish and GDS, at 30,166 cells of its own, and its whole sign-off: `SIGNOFF PASS vlsu_top` with its figures in `runs/signoff.csv` (`runs/vlsu_top_signoff_second.rst`). The first run's misses were fixed: the GDS merge, placement fences, the grid's V6 pitch on the M2 to M7 stacks, and the tile's assertions before the first reset in gate simulation.
- Scan shift simulation through every chain of the tile and the top (`make scan-shift`), the four-state reset check (`make xcheck`), flat timing across both levels (`make flat-timing`) and the checks of the targets that sign-off does not measure (`make own-checks`). All of them run in `make signoff`.
- RTL freeze at 19cd798, with the tile's die area of 7,497.3 um2, the outline that 54% gives, as a goal of its sign-off. One change after the freeze, for the top's gate simulation, arms the tile's assertions after four reset edges (commits e0c09b3 and cd34a8c); the netlists of both levels are unchanged by it.

Open:

- One top mutant survives: stream 1's control clock gate held open (enable term `~rst_n` stuck at 1). An equivalence check of the stream alone finds it different at the stream's own ports, and a side-by-side simulation shows the case: count inputs that complete a command before its elements are handed, which the tiles never give, since a tile counts only requests it was handed. No test at the top's ports can then see it, but that reading is not proved with a tool, and the sign-off's own proof did not finish on the top (`runs/mutant_survivors.rst`). The other two survivors of the second top sign-off are caught by the bank walks of the colliding run: the age-matrix bit of tile 1 in row 35, and tile 3's free-entry prefix term, which the earlier records wrongly called power-only (the same node also selects the entry that an admitted stream takes).
- Hold across the levels is thin on the new tile: the top's sign-off reads +3.0 ps and flat timing +2.4 ps at the fast corner, from `bank_cpl_tag` through its port buffer into a tile's completion register (8 ps of clock uncertainty included). The path meets the layout's hold margin on placement parasitics, so hold repair leaves it alone.
- The layout constraints (not the sign-off modes) time `scan_en` over the shift period, because it is constant in both sign-off modes. This is a written exception of the layout only.
- The GDS writer puts a time stamp in the file, so a GDS written again has a new hash, and a level's passing run no longer counts for the top's `levels` check until it is run again on that file.

## Test command

```
make ci
```

`.ci/run` installs what the checks need beyond the installed tools and runs it. It runs three lanes side by side (about 20 minutes on 15 cores): the function checks of both levels (`signoff run --only lock,design,bench,mutants,coverage`), the synthesis figures (clock-gated flops and SLVT share), the tile's layout through detailed placement with its floorplan check and a check for unmatched constraints, untimed endpoints, illegal placement and loose supplies, the equivalence proof of the placed tile's netlist against the RTL, and the early constraint checks of both levels (`signoff run --early`).

Other targets: `make signoff` (both levels from a clean checkout to GDS, their whole sign-off and the project's own checks), `make synth`, `make tile-routed`, `make top-routed`, `make scan-shift`, `make flat-timing`, `make own-checks`, `make unit`, `make bench-all`, `make model` (needs Debian's `rumur`), and `make help`.

## Tools needed

The installed `signoff` command judges every level. Synthesis, layout, simulation and equivalence use the tools listed in `tools/README.rst`, with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
