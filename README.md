# rudderfish-vlsu

The strided-load bank scheduler of a vector core. Four stream address generators expand strided load commands into element addresses, slice steering hands each element to the tile that serves its bank, and each of eight tiles grants up to eight conflict-free requests per cycle, oldest first, from a 40-entry request window. A retire unit merges the tiles' completions into an in-order completion count per stream. The block is built in ASAP7 at 800 MHz (SS, 0.63 V, 100 C) as a top level, `vlsu_top`, with eight placements of one hardened tile, `vlsu_tile`.

![routed top level](doc/images/vlsu_top_routed.png)

The routed top: the eight tiles in two rows, bank ports facing out, and the spine between them. The routed tile is in `doc/images/vlsu_tile_routed.png`.

The specification is in `doc/` (`spec.rst` for the structure, floorplan and budgets, `interface.rst` for the ports, registers and ordering rules, `design_review.rst` for the faults found in the plan and in reviews, `integration.rst` for the team that places the block on the chip). The tools and the step each one runs are listed in `tools/README.rst`. Runs that decided something are recorded in `runs/`.

## Targets and results

Release 1.0 is commit 3ff8ac3 (tag `v1.0`). Each figure names the run that made it, and `runs/runs.csv` with the records beside it gives each run's commit. The figures below come from the release run: one `make signoff TILE_THREADS=8 TOP_THREADS=8 THREADS=8 SIGNOFF_JOBS=6` on a clean clone of 3ff8ac3 with an empty `build/`, which rebuilt both levels from synthesis and gave `SIGNOFF PASS` at both levels, and passed the project's own checks, scan shift, the four-state reset check, flat timing and the GDS repeat; `make handoff` then built the hand-off folder in the same clone (`runs/release_1_0.rst`, excerpts in `runs/reports/release_1_0.txt`). Each level was judged again on that build with the sign-off command's release bars (`signoff run ... --release`), under which an open item fails, and passed (`SIGNOFF PASS` at both levels). Its layouts are the closing run's on db9510c, byte for byte in netlist, SPEF and GDS, and so are its figures (`runs/closing_run.rst`). The landing checks passed on a second clean clone of 3ff8ac3 (9 passed, 0 failed, 19 minutes). The commits after 3ff8ac3 change only this file, records and documents. The RTL was frozen at 19cd798, with two changes after it: the tile's assertions armed after reset, and the tile's `ins_ready` held low during the tile's reset (Specification, RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| clock, functional mode | 1.25 ns at SS, 0.63 V, 100 C | tile: setup +48.9 ps at SS, hold +23.0 ps at FF; top: setup +129.8 ps at SS, hold +12.9 ps at FF; flat across both levels: setup +51.1 ps at SS, hold +13.9 ps at FF | release run: both sign-offs and `make flat-timing` |
| unit-stride throughput | at least 32 elements per cycle | 32.01 | bench `unit_stride`, both sign-offs |
| spread-stride throughput | at least 24 elements per cycle | 31.93 at the worst odd stride | bench `spread_stride`, both sign-offs |
| first request after a command | cycle 7, also from gated tiles | met | bench `wake` |
| tile size | about 25,000 placed cells (sign-off at most 50,000) | 25,907 placed, window depth 40 | tile's sign-off, release run |
| top size | about 16,000 cells of its own (ceiling 32,000) | 22,228 synthesized, 29,970 placed and routed | top's sign-off, release run |
| tile utilization, routed | 54% | 53.86% on 105.984 x 70.740 um (7,497.3 um2, the goal in the tile's limits) | `make own-checks`, release run |
| flops behind clock gates | at least 92% per level, a root gate per tile | tile 98.2%, top 98.1%, 8 of 8 root gates (routed netlists) | `make own-checks`, release run |
| SLVT share | at most 25% per level | tile 1.5%, top 6.0% (routed netlists) | `make own-checks`, release run |
| static drop at full load | tile 0.6%, bumps to tile pins 1.8% | tile 0.271%; top 0.588% with each tile at its own 4.41 mW | both sign-offs, release run |
| static drop of both levels at 1.25 times full load | 3% per rail | VDD 1.07%, VSS 0.90% | `make own-checks`, release run |
| idle and one-stream power | at most 15% and 45% of full load | idle 7.0%, one unit-stride stream 42.4% of 49.5 mW, typical corner, final netlists of both levels with their parasitics | `make own-checks`, release run |
| coverage | 90% of lines and branches | 100% and 100% at both levels | both sign-offs, release run |
| mutants | 85% of all, 70% of control | tile 100% and 100%; top 96.7% and 100% (one survivor, see Open) | both sign-offs, release run |
| DRC, LVS, routing | clean | clean at both levels | both sign-offs, release run |
| whole sign-off | SIGNOFF PASS at both levels | `SIGNOFF PASS vlsu_tile` (28 passed) and `SIGNOFF PASS vlsu_top` (30 passed, `levels` and `record` among them) | release run |

`make handoff` passed in the release run's clone, with its own power simulation of both final netlists. Its power, drop and view tables are in `doc/integration.rst`.

## State

Closed:

- Specification, interface and design review table in `doc/` (rows R1 to R12), and the integration notes (`doc/integration.rst`).
- Protocol models in Murphi (`make model`): the messages from steering to the retire link, and the tile's admission, grant, release and reorder cycle. Each naive rule that the plan's faults describe is shown failing.
- Transaction-level reference model (`model/`), RTL of both levels, and a self-checking testbench of twelve runs that passes on the RTL, with coverage of 100% and mutants of both levels above their bars. Unit tests of the tile, the top and one stream, and a side-by-side test of the stream against its surviving mutant (`make unit`).
- Constraints by mode and level, synthesis, and the equivalence proof of the placed tile's netlist.
- Both levels through routing, a repair stage on the extracted wires of each routed level (Specification, Repair on extracted wires), GDS without time stamps (`make gds-repeat`) and views, and the whole sign-off of each from one `make signoff` on a clean clone (above).
- The tile's `ins_ready` is low while its reset is (review R9), with the tile's assertion `ready_low_in_reset` in every bench run.
- The bank ports' repair buffers stand in the strips, so no wire crosses a tile from strip to spine (R11, `make own-checks`).
- Scan shift through every chain of both levels (`make scan-shift`), the four-state reset check (`make xcheck`), flat timing across both levels (`make flat-timing`) and the checks of the targets that sign-off does not measure (`make own-checks`), all in `make signoff`.
- The hand-off target `make handoff`: final files, the top's abstract and timing views one corner a session, each mode's constraints resolved for each corner so that they read without the sign-off command's SDC helper, read-backs, the view against the full timing, power by level and run, drop maps, scan_en timing and a manifest.
- Release 1.0 (3ff8ac3): `make signoff` and `make handoff` on one clean checkout, `SIGNOFF PASS` under the release bars at both levels, and the landing checks on another clean checkout.

Open:

- One top mutant survives: stream 1's control clock gate held open (enable term `~rst_n` stuck at 1). The side-by-side unit test shows the stream and the mutant identical under traffic in which no tile counts an element before it is handed, and apart when counts complete a command first, which the tiles never give. No test at the top's ports can then see it, but that reading is not proved with a tool (`runs/mutant_survivors.rst`).
- Hold at the fast corner keeps less than the flow's margin at two ends in sign-off: +12.9 ps at the top (`scan_in[0]` into the first flop of chain 0, margin 15 ps), which the flow's own timer puts above the margin, and +23.0 ps in the tile (a scan link that fell to 24.0 ps when its neighbours were routed again, margin 25 ps). The release's repair stage repaired once and did not time its own result again. The stage now repeats in rounds (Specification, Repair on extracted wires). On the release tile this lifts that link to +39.3 ps in sign-off, and the tile's thinnest hold becomes +24.1 ps on another scan link, which the flow's timer puts at 25.1 ps (run record, Repair rounds on the release 1.0 layouts). The release figures above stand until both levels are laid out and signed off again.
- The tile's `ins_ready` outputs keep 16 to 19 ps of setup in the flow's timer against its 20 ps margin, on the path from `rst_n` through the port's reset gate. Sign-off reads +48.9 ps there, and OpenSTA on the delivered netlist and SPEF +48.8 ps. The difference lies in the output delay's reference pin: on the same SPEF, the flow's timer takes that pin's early clock arrival for the required time (168.5 ps after the edge, against 202.1 ps at launch), and OpenSTA its late arrival at both ends (201.5 ps), which is the 33 ps (one path, `ins_ready[3]` at SS, read in both timers on the release run's tile by `make ins-ready-probe`, `runs/reports/ins_ready_probe.txt`).
- The layout constraints (not the sign-off modes) time `scan_en` over the shift period, because it is constant in both sign-off modes. This is a written exception of the layout only. The hand-off's own script times it on the final layouts (Integration, Scan).

## Test command

```
make ci
```

`.ci/run` installs what the checks need beyond the installed tools and runs it. It runs three lanes side by side (about 20 minutes on 15 cores): the function checks of both levels (`signoff run --only lock,design,bench,mutants,coverage`), the synthesis figures (clock-gated flops and SLVT share), the tile's layout through detailed placement with its floorplan check and a check for unmatched constraints, untimed endpoints, illegal placement and loose supplies, the equivalence proof of the placed tile's netlist against the RTL, and the early constraint checks of both levels (`signoff run --early`).

Other targets: `make signoff` (both levels from a clean checkout to GDS, their whole sign-off and the project's own checks, 2 h 41 min on 15 cores in the release run), `make handoff` (the hand-off folder from the final databases, about 70 minutes, most of it the power simulation), `make synth`, `make tile-routed`, `make top-routed`, `make scan-shift`, `make flat-timing`, `make own-checks`, `make unit`, `make bench-all`, `make model` (needs Debian's `rumur`), and `make help`.

## Tools needed

The installed `signoff` command judges every level. Synthesis, layout, simulation and equivalence use the tools listed in `tools/README.rst`, with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).
