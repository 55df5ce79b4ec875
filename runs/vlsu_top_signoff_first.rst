Top: first whole sign-off
=========================

The first whole sign-off of ``vlsu_top`` ran on the top laid out with the scan chains stitched again behind the clock tree (runs/vlsu_top_restitch.rst), on the tile of the frozen RTL (commit 19cd798) and its views, with 4 jobs and ``patience = 4``, in 77 minutes. The configuration and bench were those of commit 6a395b3. Its output, without the per-run lines of the gate simulation, is kept in ``runs/reports/vlsu_top_signoff_first.txt``. Twenty-four checks passed and six failed, and the verdict was ``SIGNOFF FAIL``.

Passing
-------

Timing, clocks, electrical rules, routing, the grid, the drop, structure, equivalence with the RTL, crossings, coverage and mutants all passed:

==============================  ========================
figure                          value
==============================  ========================
setup slack, SS                 +126.7 ps
hold slack, FF                  +12.4 ps
clock skew, port skew           36.5 ps, 20.3 ps
clock slew at TT                51.6 ps
cells of its own, placed        29,996
router violations               0
static drop                     0.503% (tiles at 0 mW)
coverage, lines and branches    100%, 100%
mutants, all and control        90.0%, 100%
==============================  ========================

Failures and fixes
------------------

GDS. ``lvs`` and ``drc`` failed on ``vlsu_tile is not drawn as in its library``, and ``drc`` reported 85,958 markers of M1.A.1, 16 of ACTIVE.LUP.1 and 10 of M2.S.2 inside the tiles. The top's GDS held only 378,596 of the tile's 526,921 instances. The merge pointed the tile's copies of kit cells (``NAME$1``) at the top's cells of the same name through the parent instances that ``each_parent_inst`` gives, which does not change the layout, and then deleted the copies together with their instances. Every kit cell that the top also uses was so lost from the tiles, taps among them, which left the tiles' M1 stubs of the routes alone (M1.A.1) and wells without taps (ACTIVE.LUP.1). The merge now moves the instances in their parent cells and fails unless each block keeps as many instances as its own GDS has. The old merge fails that check.

Placement. OpenROAD's ``check_placement`` stopped with ``vector::_M_range_check: __n (which is 636) >= this->size() (which is 107)`` and gave no verdict. The same database passes once its 18 placement fences (groups and regions) are destroyed. The fences only steer placement, so the finish stage removes them.

Gate simulation. Every run failed from every start on ``select_follows_grant`` of a tile, at 3 ns. With the top as a netlist, the flop that drives a tile's ``rst_n`` starts at random and can be 1 before the top's reset reaches it, and the assertion compared a bank port register with a grant from random flops. The tile's assertions now wait for the first clock edge with ``rst_n`` low (commit cad4c3b, assertions only; the synthesized netlists of both levels are unchanged byte for byte).

Levels. ``no run of its own has judged this GDS``. The tile's passing run had judged a GDS of the same contents, but the file's time had been renewed during that run, and the top's GDS held the broken copy of the tile. Which of the two the check objected to was not established. The tile's whole sign-off was run again (its fourth) with the layout left untouched.

Record. ``runs/signoff.csv`` had no row for the top. It is written by the first passing run with ``--record``.

The drop of 0.503% counted the tiles at 0 mW, because the top took no power from the tile's run (``macro_power_mw`` 0). The top's configuration now gives each tile the 4.34 mW that the tile's own sign-off measured.

Three mutants survived, as on the earlier draw: an age-matrix bit of tile 1 in rows 32 and up, which needs one admission pattern that no short run reaches, a term of tile 3's free-entry prefix that only opens age-matrix clock gates in more cycles, and stream 1's clock-gate enable held open, which changes power and nothing else.

Checks run again
----------------

After the fixes, the tile's whole sign-off ran again on its untouched layout and RTL (its fifth run, ``SIGNOFF PASS vlsu_tile``, 27 checks, the same figures as in ``runs/signoff.csv``, output in ``runs/reports/vlsu_tile_signoff_fifth.txt``). On the top, with the new GDS and the finish stage without fences, these checks were run alone, each with its own output folder:

==========  ======  ===================================================================
check       result  figures
==========  ======  ===================================================================
placement   PASS    4 of 4 items
lvs         PASS    7 of 7 items, the tiles traced to their pins
levels      PASS    the tile's own run judged this GDS and RTL
ir          PASS    0.664% on VDD at ``u_tile4``, 0.541% on VSS, each tile at 4.34 mW
drc         FAIL    9,717 markers of V6.S.1-2-3 (V6 spacing 45 nm) in the spine
==========  ======  ===================================================================

The GDS fix cleared the M1.A.1, ACTIVE.LUP.1 and M2.S.2 markers and the cell mismatch, and DRC now fails only on the spacing of V6 cuts, at points in the spine such as (218.88, 83.97), on 166 of the die's 828 windows (``runs/reports/vlsu_top_layout_rerun.txt``). The top's grid connects M6 to M7 with a cut pitch that keeps V6 cuts 45 nm apart, but also connects M2 straight to M7 without one, and those stacked vias are the likely source. This was not changed or run again before the commit.

The top's gate simulation miss stands (``signoff/pending``). A flag that holds the tile's assertions until the first reset was tried under ``ifndef SYNTHESIS`` (commit cad4c3b) and passed the bench, but the design check refused it (``rtl/tool_switches: 4 places where one tool reads other code than another, assertions aside``), and the simulator does not take the unbounded repetition (``[*1:$]``) that would express the same in the assertion alone, so that change was taken back.
