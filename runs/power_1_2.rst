Power of the release 1.2 candidate
==================================

The own power check (``make own-power``, three jobs) ran on the candidate's final netlists and parasitics of both levels (``runs/candidate_1_2.rst``) with the testbench's activity, at the typical corner, in 3,274 s beside two sign-offs. Release 1.1's figures are those of its release run.

==============  ==============================  ==============================  ==================
run             release 1.1 (top, tiles)        1.2 candidate (top, tiles)      of full load, 1.2
==============  ==============================  ==============================  ==================
full load       48.798 mW (11.037, 37.762)      46.614 mW (11.001, 35.612)      100%
one stream      18.425 mW (4.137, 14.288)       17.539 mW (4.051, 13.488)       37.6%
idle            1.931 mW (1.614, 0.317)         1.707 mW (1.485, 0.222)         3.7%
leakage, idle   189 uW                          164 uW
==============  ==============================  ==============================  ==================

::

  MET power_target_one_stream vlsu_top: 37.6% of full load against at most 38%, 17.5391 mW against below 21.0120 mW, release 1.1 target, typical corner
  MET power_target_idle vlsu_top: 3.7% of full load against at most 6%, 1.7070 mW against below 3.4897 mW, release 1.1 target, typical corner
  MET power_target_workload vlsu_top: 46.6135 mW against at most 49.5101 mW, release 1.1 target, typical corner

Every release 1.1 target holds, and each figure fell. The spares draw leakage alone, 260 nW for the block by OpenSTA's state tables (Specification, Spare cells), and no clock power, since no spare pin is on a clock tree. The tiles fall most: 4.45 mW each at full load against 4.72, and 0.028 mW idle against 0.040. The tile's cells are smaller with slack given back as area and fewer, smaller hold buffers (``runs/candidate_1_2.rst``), and the block's leakage fell from 189 to 164 uW in the idle run. The top's own logic is within 0.2 mW of release 1.1's in every run.

The power by unit on the same netlists and activity (``make power-breakdown``, ``runs/reports/power_breakdown_1_2.txt``) gives the spare cells a unit of their own at both levels: 0.0 uW in every run, to the table's tenth of a microwatt, and none on their clock. The breakdown script first stopped on the spare flops, which lay in no unit, and was given that unit. The cost of the spares and the margin fixes was measured after the layout, on the final netlists, and not before it on a placed design.
