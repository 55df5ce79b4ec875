# rudderfish-vlsu

The strided-load bank scheduler of a vector core. Four stream address generators expand strided load commands into element addresses, slice steering hands each element to the tile that serves its bank, and each of eight tiles grants up to eight conflict-free requests per cycle, oldest first, from a 40-entry request window. A retire unit merges the tiles' completions into an in-order completion count per stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as a top level, `vlsu_top`, with eight placements of one hardened tile, `vlsu_tile`.

![routed top level](doc/images/vlsu_top_routed.png)

The routed top: the eight tiles in two rows, bank ports facing out, and the spine between them. The routed tile is in `doc/images/vlsu_tile_routed.png`.

The specification is in `doc/` (`spec.rst` for the structure, floorplan and budgets, `interface.rst` for the ports, registers and ordering rules, `design_review.rst` for the faults found in the plan). The tools and the step each one runs are listed in `tools/README.rst`. Runs that decided something are recorded in `runs/`.

## Targets and results

Each figure names the run that made it, and `runs/runs.csv` with the records beside it gives each run's commit. The landing checks were last run in full on commit ee862c8 (9 passed, 0 failed, 34 minutes); later commits changed only the top's layout stages, documents and records, and the top's floorplan check was run again on d788b13. The design is not signed off. The tile's first whole sign-off failed on three items, which are fixed but not yet through a second run, and the top has not had a whole run.

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.25 ns at SS, 0.63 V, 100 C | tile: setup +80.8 ps at SS, hold +18.7 ps at FF, routed, sign-off timing groups pass; top: routed, setup +70.7 ps at SS, hold +8.1 ps at FF, sign-off's slack, electrical and clocks groups pass | tile first sign-off; top scan restitch (`runs/vlsu_top_restitch.rst`) |
| unit-stride throughput | at least 32 elements per cycle | 32.01 | bench `unit_stride`, landing run |
| spread-stride throughput | at least 24 elements per cycle | 31.93 at the worst odd stride | bench `spread_stride`, landing run |
| first request after a command | cycle 7, also from gated tiles | met | bench `wake` |
| tile size | about 25,000 placed cells (sign-off at most 50,000) | 25,881 placed, window depth 40 | tile first sign-off |
| top size | about 16,000 cells of its own (ceiling 32,000) | 22,228 synthesized, 28,706 routed | synthesis; top scan restitch |
| tile utilization, routed | 54% | 53.3% | tile outline trial |
| flops behind clock gates | at least 92% per level | tile 98.2%, top 98.1% (synthesized) | `make synth-check` |
| SLVT share | at most 25% per level | tile 0.3% routed, top 10.7% routed | netlist figures; top scan restitch |
| static drop at full load | tile 0.6%, bumps to tile pins 1.8% | tile 0.273% (sign-off, fed at the M7 crossings); top 0.514% (sign-off, routed) | tile first sign-off; top scan restitch |
| idle and one-stream power | at most 15% and 45% of full load | placed tile, typical corner, no clock tree: idle 3.0%, one unit-stride stream 33.2% (4.246 mW at full load) | `runs/power_placed_tile.rst`, `make power-placed` |
| coverage | 90% of lines and branches | tile 100% and 100% | tile first sign-off |
| mutants | 85% of all, 70% of control | tile 93.3% and 90.0%; top 90.0% and 95.0% | tile first sign-off; top mutant run |
| DRC, LVS, routing | clean | tile clean | tile first sign-off |
| whole sign-off | SIGNOFF PASS at both levels | tile FAIL on structure, gate simulation and record (fixed, not yet rerun); top not yet run | tile first sign-off |

## State

Closed:

- Specification, interface and design review table in `doc/`, with the cases of a second review of the plan (rows R7 and R8).
- Protocol models in Murphi (`make model`): the messages from steering to the retire link, and the tile's admission, grant, release and reorder cycle. Each naive rule that the plan's faults describe is shown failing.
- Transaction-level reference model (`model/`), RTL of both levels, and a self-checking testbench of twelve runs that passes on the RTL, with mutants of both levels above their bars.
- Constraints by mode and level, synthesis, and the equivalence proof of the placed tile's netlist.
- The tile through routing, finish and GDS on an outline set by a routed trial, with views for the top, and its first whole sign-off.
- The top through placement on a floorplan from the data flow, with a bump-fed grid, then through clock tree, routing, finish and GDS, with sign-off's timing groups passing.
- Scan shift simulation through every chain of the tile and the top (`make scan-shift`).

Open:

- Whole sign-off at both levels. The tile's three misses are fixed but not yet through a second run, and the top has not had a whole run. They are listed in `signoff/pending`.
- The top's hold at the fast corner is +8.1 ps by sign-off, on an input port into a stream's command register, and +15.4 ps or more at the tiles' input pins. Flat timing is expected to read hold inside a tile 4 to 6 ps worse than the tile's views. The top was last laid out on the tile's views from before the tile's present change.
- Flat timing across both levels, the power ratios on the final netlists (the estimate so far is on the placed tile, without clock tree or extracted wires), and the static drop of both levels added together.
- Three top-level mutants survive, above the bars (27 of 30 and 20 of 20 caught), and the tile level has none. Two change only power: the control clock gate of stream 1 held open (`~rst_n` stuck at 1 in its enable), and a free-entry count in tile 3 that opens the age-matrix blocks of entries 4 to 7 in cycles that write none of them. Neither shows at a port, and sign-off does not accept a testbench that reaches inside the design. The third drops the age bit that marks entry 32 older than entry 35 in tile 1 when stream 0 writes entry 35. It shows only when stream 0 is admitted into entry 35 directly behind entry 32 on the same bank, a pairing that no run makes. Arranging every such pairing (each ordered pair of the 40 entries, for each of the four streams) would take 6,240 placed admissions per tile, far beyond a short run.
- With 40 entries, entry 39 of the window is never written: `ins_ready` leaves out the entries released in the same cycle and admission takes the lowest free entries, so the highest entry stays free. Only 39 entries are usable, and one tile mutant on that entry cannot be caught.
- The four-state reset check (`make -f tools/sim.mk xcheck`) fails on two matcher assertions, whose `disable iff (!rst_n)` does not disable while the tile's reset is still unknown; with assertions off it passes.
- RTL freeze has not been declared.
- The layout constraints (not the sign-off modes) time `scan_en` over the shift period, because it is constant in both sign-off modes. This is a written exception of the layout only.

## Test command

```
make ci
```

`.ci/run` installs what the checks need beyond the installed tools and runs it. It covers the function checks of both levels (`signoff run --only lock,design,bench,mutants`), the synthesis figures (clock-gated flops and SLVT share), the tile's layout through detailed placement with its floorplan check and a check for unmatched constraints, untimed endpoints, illegal placement and loose supplies, the equivalence proof of the placed tile's netlist against the RTL, and the early constraint checks of both levels (`signoff run --early`).

Other targets: `make synth`, `make tile-placed`, `make tile-routed`, `make top-placed`, `make top-routed`, `make scan-shift`, `make bench-all`, `make model` (needs Debian's `rumur`), and `make help`.

## Tools needed

The installed `signoff` command judges every level. Synthesis, layout, simulation and equivalence use the tools listed in `tools/README.rst`, with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
