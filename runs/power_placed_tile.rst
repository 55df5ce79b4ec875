Tile power at placement
=======================

The idle and one-stream ratios of the tile are set by its clock gating: the root gate in the tile's slice, and the tile's own gates on the window entries, the age-matrix blocks of four by four bits, the reorder buffers, the bank ports and the counters (design review, R5). They were estimated on the placed 40-entry tile, before the clock tree, with the activity of the bench's ``workload``, ``idle`` and ``one_stream`` runs. ``make power-placed`` (``scripts/power_ratios.py``) repeats the estimate, and takes the final layout with ``POWER_LAYOUT``.

Method
------

The layout was ``build/pnr/vlsu_tile/6_place.def`` as written at 2026-12-24 01:00:15 UTC by the layout run at 40 entries. It holds 25,291 instances, of which 1,028 are taps, with 3681 um2 of cells on the 7255.9 um2 core (50.7%), 3503 flip-flops and 168 clock gates.

A netlist is written from this layout with its names made plain, and replaces ``u_tile0`` in the bench. The top is its synthesized netlist (``build/synth/vlsu_top/synth.v``) and the other seven tiles stay RTL. Verilator 5.046 runs the bench on cell models written from the functions of the typical Liberty files, so the tile's clock pin sees exactly the pulses that the root gate in ``u_slice0`` passes. Each run passed the bench (``BENCH PASS``). The activity of ``dut`` is dumped over a steady window of each run, and OpenROAD reads the layout at the typical corner (0.7 V, 25 C), estimates parasitics from placement with the platform's layer resistance and capacitance, reads the dump with scope ``vlsu_tb/dut/u_tile0`` and reports power.

==============  =======================================  ============  ======  ===============  ================
run             traffic                                  window (ns)   cycles  tile clock runs  bank ports busy
==============  =======================================  ============  ======  ===============  ================
``workload``    four streams, mixed and odd strides      1000 to 4800  3040    100% of cycles   49.9% of cycles
``idle``        no command, register reads only          500 to 4000   2800    never            never
``one_stream``  one unit-stride stream                   400 to 2700   1840    100% of cycles   12.5% of cycles
==============  =======================================  ============  ======  ===============  ================

Each bank port of the tile is busy in 49.9% of the workload's cycles, which over the 64 banks is 32 requests per cycle, full load. All 125,741 signal pins of the tile, its 3671 clock pins among them, take their activity from the dump in every run. The script fails below 95%, the share that sign-off's power check asks for.

Results
-------

============  ==========  ===============  ==================  ============  ================  ============  ======
run           total (mW)  sequential (mW)  combinational (mW)  leakage (uW)  clock gates (mW)  of full load  target
============  ==========  ===============  ==================  ============  ================  ============  ======
workload      4.246       1.634            2.612               8.9           0.583             100%
idle          0.127       0.013            0.115               12.0          0.000             3.0%          15%
one_stream    1.411       0.608            0.803               10.0          0.252             33.2%         45%
============  ==========  ===============  ==================  ============  ================  ============  ======

Both targets are met on the placed tile. One unit-stride stream keeps every root gate open, because each group of eight elements visits all eight tiles, but it admits one element per tile and cycle where full load admits four. Its sequential power is then 37% of full load's, as the blocks of the age matrix and the window entries that are not written stay gated.

The top's own logic was estimated in the same runs from the activity of ``vlsu_tb/dut`` on its synthesized netlist, with pin loads only. 99.7% of its 94,020 pins are annotated.

============  ===========  ==============
run           top (mW)     of full load
============  ===========  ==============
workload      5.364        100%
idle          0.367        6.8%
one_stream    1.619        30.2%
============  ===========  ==============

Taking every tile as ``u_tile0``, the block draws about 39.3 mW at full load, 1.39 mW idle (3.5%) and 12.9 mW with one stream (32.8%).

Clock of the tile
-----------------

The timer gives every pin of a clock network the clock's full rate and ignores what the dump says on it. With the constraints' clock on ``clk``, the idle tile was charged for a clock that its root gate had stopped. The power run therefore makes ``clk`` a virtual clock of the same period, so that the clock pins take the dumped toggles. At full load the first figure is the lower one, because the pins of an ideal clock take no slew.

==================  ==========================  =============================
run                 clock on the ``clk`` port   virtual clock, dumped toggles
==================  ==========================  =============================
workload            4.053 mW                    4.246 mW
idle                0.243 mW                    0.127 mW
idle of full load   6.0%                        3.0%
==================  ==========================  =============================

No clock tree exists at placement. The port's net drives 493 fF of clock-gate and flip-flop pins and estimated wire, which at full rate is 0.193 mW (4.6% of full load) and in idle nothing, since the root gate is shut. The tree's buffers (111 in the routed trial) add their own power to this and are not estimated. Every clock pin is given the tree's slew bound of 70 ps, because a single gate or the port drives each clock net of the placed tile with a slew of about 2 ns.

Idle
----

The bench drives random tags on ``bank_cpl_tag`` while ``bank_cpl_valid`` is low, and these toggle the tile's 56 input buffers and their nets in every cycle. With the 168 pins of those nets held still, the idle tile draws 33 uW (0.8% of full load), so 94 uW of the idle figure is the bench's tag pattern. A scratchpad that holds its tags would not cause it.

What failed or was not checked
------------------------------

Verilator stopped with an internal error (``V3Localize.cpp:210: AstVarRef not under function``) on the bench's clock process as soon as tracing was on. Gate optimization is turned off for the power build (``-fno-gate``), which avoids it. ``-O0`` also avoided it, but took 20 minutes to compile the RTL alone.

The idle run failed at first on 16 bank requests during the power-up reset. The kit's flip-flops keep ``QN``, and models that started at 0 put every register at 1 before the reset. The models now start each flip-flop as if it had captured a 0, and the bench has since left the power-up reset out of its request counts.

The script was run on the same dumps with the scope of a tile that is not dumped, and failed as it must:

::

    power: FAIL workload, tile: 0.0% of pins annotated, below 95.0%
    power: FAIL idle, tile: 0.0% of pins annotated, below 95.0%
    power: FAIL one_stream, tile: 0.0% of pins annotated, below 95.0%

A first run on the 32-entry placement gave 3.69 mW at full load, and is not used.

The estimate leaves out the clock tree, extracted wires, glitches (the simulation has no delays) and the other corners. The tile's input nets are driven from its ports, so their switching falls to the top's drivers, and the top's figure has no wires and no tree. Only seed 1 was run. On the final layout the script still estimates parasitics from placement, because the extracted SPEF uses the layout's own names, which the power run renames.
