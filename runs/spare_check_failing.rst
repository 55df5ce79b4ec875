Spare-cell check on bad layouts
===============================

The spare-cell check (``scripts/spare_check.py``, Specification, Spare cells) passes on both routed levels of commit ecc8dad. To see it fail, three bad copies of the routed tile's ``final.def`` were written in a scratch folder outside the repository by a short Python script. It deletes every ``COMPONENTS`` and ``NETS`` entry whose name starts with ``spare_05_`` (or ``spare_00_``) and corrects both counts, or it takes the connection ``( spare_03_nand2 A )`` off the net ``spare_03_tie_lo``, or it adds ``( spare_03_nand2 Y )`` to the functional net ``_00001_``, and changes nothing else. The check was then run on each copy with ``--level vlsu_tile``.

=============================  ======================================  ====
layout                         lines that fail                         exit
=============================  ======================================  ====
routed tile as built           none (five PASS lines)                  0
group 05 removed (middle row)  group count                             1
group 00 removed (corner)      group count, reach of every kind        1
``spare_03_nand2/A`` open      ties                                    1
``spare_03_nand2/Y`` on a net  open outputs, nets beyond the group     1
=============================  ======================================  ====

Group 05 stands in the middle row, so the groups above and below it still reach its cells within 27.4 um, and only the count fails::

    FAIL spare_cells vlsu_tile: 11 groups of 13 cells (143 cells), specification 12
    PASS spare_cells vlsu_tile: largest distance from any of 26318 cells to the nearest spare of a kind 25.8 um (buf4, from _22607_), specification at most 27.4 um

Without the corner group 00, the cells in the south-west corner are about 47 um from the nearest spares::

    FAIL spare_cells vlsu_tile: 11 groups of 13 cells (143 cells), specification 12
    FAIL spare_cells vlsu_tile: largest distance from any of 26318 cells to the nearest spare of a kind 47.6 um (tie, ...), specification at most 27.4 um; over it: nand2 43.8 um, nor2 43.8 um, ...

With one input left open::

    FAIL spare_cells vlsu_tile: 300 spare inputs, each tied to its group's tie net or, for a flop's clock, on its group's clock gate; not so: 1, ['spare_03_nand2/A on nothing']

With a spare output on a functional net::

    FAIL spare_cells vlsu_tile: 132 spare outputs, each left open; loaded: 1, ['spare_03_nand2/Y on _00001_']
    FAIL spare_cells vlsu_tile: every net on a spare pin reaches only its own group's pins, so no spare is in a scan chain or on a functional net; not so: 1, ["_00001_: ['_20860_/A', ...]"]

A missing DEF, a DEF cut short (its first 3 MB) and a specification without the section each gave a single ``FAIL spare_cells`` line and exit 1. A spare flop stitched into a scan chain was not made as a bad layout. It would show on the same line as the functional net, since a chain's link is a net from one flop's ``QN`` to the next one's ``SI``.
