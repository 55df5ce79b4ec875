Dry run: changes that the spares cannot make
============================================

The change stage must refuse a change that the spares of the level cannot make, and do so before the routed database is touched. Two change files in ``tests/eco/refusals/`` ask for such changes on the tile with spare cells of commit ecc8dad, and ``make eco-refusals`` runs the stage on each. A case passes only when the stage stops with an error, prints a ``change: refused`` line that holds the reason named on the file's ``# expect:`` line, and leaves no database, DEF, netlist or SPEF in its folder.

``kind.tcl`` asks for a two-to-one mux beside the completion tag gate of bank 0. The kit has no mux and no group holds one. ``reach.tcl`` asks for six NAND gates beside the same gate, in the north-west corner of the tile. Each group holds one NAND, and only one group lies within the reach of 27.4 um of that place (Spare cells), so five of the six cannot be placed.

::

  refusal kind: stopped as expected
    change: refused, tag_select: no spare group holds a mux2
  refusal reach: stopped as expected
    change: refused, term_1: 6 nand2 asked, 1 unused within 27.4 um of (10.0, 69.0), none left
    change: refused, term_2: 6 nand2 asked, 1 unused within 27.4 um of (10.0, 69.0), none left
    change: refused, term_3: 6 nand2 asked, 1 unused within 27.4 um of (10.0, 69.0), none left
    change: refused, term_4: 6 nand2 asked, 1 unused within 27.4 um of (10.0, 69.0), none left
    change: refused, term_5: 6 nand2 asked, 1 unused within 27.4 um of (10.0, 69.0), none left

The target was seen to fail on a bad input. A third case file, asking for one NAND beside the gate with an ``# expect:`` line of a refusal, was added for one run (``make eco-refusals REFUSALS="kind fits"``) and then removed. The spares can make that change, so the stage ran to the end and the target failed:

::

  refusal kind: stopped as expected
    change: refused, tag_select: no spare group holds a mux2
  refusal fits: FAIL, the stage ran to the end
  make: *** [tools/change.mk:98: eco-refusals] Error 1
