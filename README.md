# rudderfish-vlsu

The strided-load bank scheduler of a vector core. Four stream address generators expand strided load commands into element addresses, slice steering hands each element to the tile that serves its bank, and each of eight tiles grants up to eight conflict-free requests per cycle, oldest first, from a 40-entry request window. A retire unit merges the tiles' completions into an in-order completion count per stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as a top level, `vlsu_top`, with eight placements of one hardened tile, `vlsu_tile`.

![routed top level](doc/images/vlsu_top_routed.png)

The routed top: the eight tiles in two rows, bank ports facing out, and the spine between them. The routed tile is in `doc/images/vlsu_tile_routed.png`.

The specification is in `doc/` (`spec.rst` for the structure, floorplan and budgets, `interface.rst` for the ports, registers and ordering rules, `design_review.rst` for the faults found in the plan). The tools and the step each one runs are listed in `tools/README.rst`. Runs that decided something are recorded in `runs/`.

## Targets and results

Each figure names the run that made it, and `runs/runs.csv` with the records beside it gives each run's commit. The RTL is frozen at commit 19cd798 (Specification, RTL freeze). The landing checks passed on a clean clone of commit 83e4de5 (9 passed, 0 failed, 19 minutes with three lanes); later commits changed only documents and records. The design is not signed off: the tile passes its whole sign-off, and the top does not yet (see Open below).

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.25 ns at SS, 0.63 V, 100 C | tile: setup +86.4 ps at SS, hold +21.8 ps at FF; top: setup +126.7 ps at SS, hold +12.4 ps at FF; flat across both levels: setup +75.9 ps at SS, hold +7.4 ps at FF | tile's third whole sign-off; top's first whole sign-off; `make flat-timing` on the same layouts |
| unit-stride throughput | at least 32 elements per cycle | 32.01 | bench `unit_stride`, both levels' sign-off |
| spread-stride throughput | at least 24 elements per cycle | 31.93 at the worst odd stride | bench `spread_stride`, both levels' sign-off |
| first request after a command | cycle 7, also from gated tiles | met | bench `wake` |
| tile size | about 25,000 placed cells (sign-off at most 50,000) | 25,982 placed, window depth 40 | tile's third whole sign-off |
| top size | about 16,000 cells of its own (ceiling 32,000) | 22,228 synthesized, 29,996 placed and routed | top's first whole sign-off |
| tile utilization, routed | 54% | 52.97%, a hair under the one-step window (pending) | `make own-checks` |
| flops behind clock gates | at least 92% per level, a root gate per tile | tile 98.2%, top 98.1%, 8 of 8 root gates (routed netlists) | `make own-checks` |
| SLVT share | at most 25% per level | tile 0.3%, top 6.8% (routed netlists) | `make own-checks` |
| static drop at full load | tile 0.6%, bumps to tile pins 1.8% | tile 0.268%; top 0.664% on VDD and 0.541% on VSS with each tile at its own 4.34 mW | tile's fifth whole sign-off; top's ir check run again (`runs/vlsu_top_signoff_first.rst`) |
| static drop of both levels at 1.25 times full load | 3% per rail | VDD 1.16%, VSS 0.91% | `make own-checks` on the same runs |
| idle and one-stream power | at most 15% and 45% of full load | idle 6.9%, one unit-stride stream 41.0% of 48.9 mW, typical corner, final netlists of both levels with their parasitics | `make own-checks` (`runs/own_checks_first.rst` for the method) |
| coverage | 90% of lines and branches | 100% and 100% at both levels | both levels' sign-off |
| mutants | 85% of all, 70% of control | tile 100% and 100%; top 90% and 100% | landing checks on commit 83e4de5 |
| DRC, LVS, routing | clean | tile clean; top routing and LVS clean after the GDS merge was fixed, DRC fails on 9,717 V6 spacing markers in the spine (pending) | both levels' sign-off; top's checks run again |
| whole sign-off | SIGNOFF PASS at both levels | tile PASS (third and fifth runs, with `--record`); top's first run FAIL on gate simulation, placement, DRC, LVS, levels and record, of which placement, LVS and levels pass when run again | `runs/tile_signoff_second.rst`, `runs/vlsu_top_signoff_first.rst` |

## State

Closed:

- Specification, interface and design review table in `doc/`, with the cases of a second review of the plan (rows R7 and R8).
- Protocol models in Murphi (`make model`): the messages from steering to the retire link, and the tile's admission, grant, release and reorder cycle. Each naive rule that the plan's faults describe is shown failing.
- Transaction-level reference model (`model/`), RTL of both levels, and a self-checking testbench of twelve runs that passes on the RTL, with coverage of 100% and mutants of both levels above their bars. Unit tests of the tile and the top (`make unit`).
- Constraints by mode and level, synthesis, and the equivalence proof of the placed tile's netlist.
- The tile through routing, finish, GDS and views, and its whole sign-off: `SIGNOFF PASS vlsu_tile` with its figures in `runs/signoff.csv`.
- The top through placement, clock tree with its scan chains stitched again in the tree's order, routing, finish and GDS, at 29,996 cells of its own.
- Scan shift simulation through every chain of the tile and the top (`make scan-shift`), the four-state reset check (`make xcheck`), flat timing across both levels (`make flat-timing`) and the checks of the targets that sign-off does not measure (`make own-checks`). All of them run in `make signoff`.
- RTL freeze at 19cd798, with the tile's die area of 7,636.7 um2 as a goal of its sign-off.

Open (each miss is also in `signoff/pending`):

- The top's whole sign-off. Its first run failed on six checks (`runs/vlsu_top_signoff_first.rst`). Placement, DRC and LVS failed on two faults of the flow, a GDS merge that dropped most of the tiles' cells and placement fences that stopped OpenROAD's placement check. Both are fixed, and placement, LVS and levels pass when run alone. DRC on the fixed GDS now fails only on V6 spacing in the spine (9,717 markers), most likely at the grid's stacked vias from M2 to M7, which have no cut pitch; no second whole run of the top has been made. The record is written by a passing run.
- The top's gate simulation stops at 3 ns in every run, on the tile assertion `select_follows_grant`: with the top as a netlist, the flop that drives a tile's reset starts at random, so the tile's assertions compare random flops before the first reset. A flag that holds the assertions until the first reset must stand outside the assertions, and sign-off's design check refused it under `ifndef SYNTHESIS`, so that change was taken back.
- The routed tile's utilization is 52.97% against 54%: the layout grew the netlist by 13.9%, not the 14.7% that sized the outline, and the next smaller outline (105.984 x 70.740 um) would route at 53.99%. The die-area goal follows the present outline until the tile is laid out again.
- Three top mutants survive: an age-matrix bit of tile 1 in rows 32 and up, which needs an admission pattern that no short run reaches, a term of tile 3's free-entry prefix, which only opens age-matrix clock gates in more cycles, and stream 1's clock-gate enable held open, which changes power and nothing else. The testbench cannot look inside the design, so the two power-only mutants have no test.
- Hold across the levels is thin: flat timing reads +7.4 ps at the fast corner on `bank_cpl_tag` into a tile's completion register.
- The layout constraints (not the sign-off modes) time `scan_en` over the shift period, because it is constant in both sign-off modes. This is a written exception of the layout only.

## Test command

```
make ci
```

`.ci/run` installs what the checks need beyond the installed tools and runs it. It runs three lanes side by side (about 20 minutes on 15 cores): the function checks of both levels (`signoff run --only lock,design,bench,mutants,coverage`), the synthesis figures (clock-gated flops and SLVT share), the tile's layout through detailed placement with its floorplan check and a check for unmatched constraints, untimed endpoints, illegal placement and loose supplies, the equivalence proof of the placed tile's netlist against the RTL, and the early constraint checks of both levels (`signoff run --early`).

Other targets: `make signoff` (both levels from a clean checkout to GDS, their whole sign-off and the project's own checks), `make synth`, `make tile-routed`, `make top-routed`, `make scan-shift`, `make flat-timing`, `make own-checks`, `make unit`, `make bench-all`, `make model` (needs Debian's `rumur`), and `make help`.

## Tools needed

The installed `signoff` command judges every level. Synthesis, layout, simulation and equivalence use the tools listed in `tools/README.rst`, with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
