Tile: first whole sign-off
==========================

The whole sign-off of ``vlsu_tile`` ran on the routed 40-entry tile of the outline trial (layout from commit 2892802, configuration and bench at commit beb1794), with 6 jobs, in 49 minutes. Its output is kept in ``runs/reports/vlsu_tile_signoff_first.txt``. Twenty-four checks passed, three failed, and the verdict was ``SIGNOFF FAIL``.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 52 s
           fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  gatesim      22 of 24 items passed, 2629 s
           fail synth/test=idle: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 3296: 66 bank requests with no command
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vlsu_tile: run once with --record, and commit it

Structure. Synthesis drives each tied-low scan output through a buffer from a tie cell. Stitching moved the port to the chain's last flop but removed only a tie that drove the port directly, so the buffer and its tie stayed on a net that still carried the port's name. The stitching step now removes the whole dead driver, buffer and tie, and the placed tile's ``scan_out`` nets carry the port and its output buffer only.

Gate simulation. A netlist starts from random flop values, so bank selects can be high before the power-up reset has acted. The idle run counted them as requests without a command. The bench now leaves the power-up reset's requests out of its counts, as it already did for its scoreboard, and the idle run passes from three random starts of the RTL (Verilator, ``--x-initial unique``).

Record. No ``runs/signoff.csv`` exists yet. It is written by a run with ``--record`` once the tile passes.

============================  ===========================
figure                        value
============================  ===========================
setup slack, SS               +80.8 ps
hold slack, FF                +18.7 ps
clock skew                    17.6 ps
clock slew at TT              43.6 ps
placed cells                  25,881
utilization                   53.3%
static drop                   0.273% (1.91 mV), limit 0.6%
workload power, TT            4.53 mW
router violations, DRC        0, 0
coverage, lines and branches  100%, 100%
mutants, all and control      93.3%, 90.0%
============================  ===========================

The fixes have not yet been through a second whole run.
