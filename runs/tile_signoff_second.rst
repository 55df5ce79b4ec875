Tile: second whole sign-off
===========================

The tile was synthesized and laid out again from commit 19cd798, which counts one release in ``ins_ready`` so that the window's highest entry is used, and disables the tile's assertions while the reset is unknown. The whole sign-off then ran with 6 jobs in 61 minutes, on the configuration of commit 9ec51b1. Its output is kept in ``runs/reports/vlsu_tile_signoff_second.txt``.

Every check of the design passed. The run still ended in ``SIGNOFF FAIL``, because the pending rows of the first run's structure and gate simulation misses no longer matched a failure, and the record check found no ``runs/signoff.csv``:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 77 s
           fail pending/*: nothing fails under the pending row vlsu_tile:structure: remove the row
   FAIL  gatesim      24 of 25 items passed, 3292 s
           fail pending/*: nothing fails under the pending row vlsu_tile:gatesim: remove the row
   PASS  mutants      2 of 2 items passed, 3610 s
           note: survivor 101 (control): rtl/tile/vlsu_tile_insert.v:91: u_age_matrix.write_enable[28] inverted
   OPEN  record       0 of 1 items passed, 0 s

So the fixes of the scan outputs' drivers and of the testbench's count of power-up requests hold on the new layout. Both rows were removed, the die area became a goal, and a third whole run with ``--record`` followed.

=============================  ==================  ==================
figure                         first run           second run
=============================  ==================  ==================
RTL                            beb1794             19cd798
synthesized cells              21,173              21,186
placed cells                   25,881              25,982
utilization                    53.3%               53.0%
setup slack, SS                +80.8 ps            +86.4 ps
hold slack, FF                 +18.7 ps            +21.8 ps
clock skew                     17.6 ps             19.1 ps
clock slew at TT               43.6 ps             45.6 ps
static drop                    0.273%              0.268% (1.87 mV)
workload power, TT             4.53 mW             4.33 mW
router violations, DRC         0, 0                0, 0
coverage, lines and branches   100%, 100%          100%, 100%
mutants, all and control       93.3%, 90.0%        100%, 95.0%
=============================  ==================  ==================

The mutant on the tag of entry 39 is now caught, since the entry is written. One control mutant survives, the inverted write enable of age-matrix row 28. The flow reported +63.9 ps of setup at SS and +22.1 ps of hold at FF on its own extraction, 22 ps below the sign-off's setup figure.

Third run
---------

The third whole run, with ``--record`` and 6 jobs, took 52 minutes on the same layout and ended in ``SIGNOFF PASS vlsu_tile`` (27 checks passed, the die-area goal among them). It wrote the fifteen main figures to ``runs/signoff.csv``, against which later runs are held within 2%. The figures equal the second run's. One control mutant, the inverted write enable of age-matrix row 28, survived it; the testbench's colliding run now catches that mutant. The output is kept in ``runs/reports/vlsu_tile_signoff_third.txt``.
