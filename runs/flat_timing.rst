Flat timing of the routed top and tile
======================================

The routed top was timed with the routed tile's netlist in each of its eight instances (``u_tile0`` to ``u_tile7``), in place of the tile's views, by ``make flat-timing``. The layouts are those built at commit b3e3ca4. Its successor 0ed4cdc, the parent of 19cd798, changed only assertions, so the gates are those of 19cd798's parent. The change of 19cd798 to ``ins_ready`` is not in them.

Each mode and corner ran in a session of its own. A session read the top's and the tile's ``final.v``, the top's ``final.spef``, and the tile's ``final.spef`` at every instance (``read_spef -path``), with the kit's RVT, LVT and SLVT cells at SS or FF. The kit has one set of extraction rules, so both corners use the same SPEF. The mode's constraints were read behind the tree with the clocks propagated, and the specification's uncertainty (38 ps setup, 8 ps hold) and 5% early and late derates on cells and wires were applied after them. Every loaded driver was annotated. The 193 drivers without parasitics are unused adder outputs (``CON``, ``SN``) with no load. Each flat session took about 30 s on 4 threads, and the six sessions 2 minutes.

Results
-------

=======  ======  =============  ==========  ============  =========
mode     corner  setup WNS      setup TNS   hold WNS      hold TNS
=======  ======  =============  ==========  ============  =========
func     SS      +78.55 ps      0           +4.94 ps      0
func     FF      +329.50 ps     0           -5.14 ps      -9.67 ps
shift    SS      +523.75 ps     0           +4.94 ps      0
shift    FF      +719.10 ps     0           -5.14 ps      -9.67 ps
=======  ======  =============  ==========  ============  =========

The check fails on hold at the fast corner in both modes. Setup at the slow corner passes in both.

The worst setup path in ``func`` lies inside a tile, from ``u_tile1/g_stream[0].u_reorder.retire_pointer[3]`` to ``retire_pointer[5]`` of the same tile (+78.55 ps, the same in all eight instances). In ``shift`` it runs from ``u_control_cfg.addr_q[6]`` to ``u_registers.g_elements[3].elements_q[24]`` (+523.75 ps). The worst hold path in every session starts at an input port of the top:

::

    Startpoint: ret_ready[0] (input port clocked by clk)
    Endpoint: u_stream0.u_retire.done_q$_SDFF_PP0_
     240.51  240.51   clock network delay (propagated)
       0.00  240.51 ^ input external delay
     ...
     292.44  292.44   clock network delay (propagated)
              -5.14   slack (VIOLATED)

Eleven endpoints miss at FF, all on stream 0 and all from input ports: ``done_q`` from ``ret_ready[0]``, and ten registers of ``u_stream0.u_link`` from ``cmd_valid[0]``, ``cmd_base``, ``cmd_stride`` and ``cmd_last`` (by 1.01 ps and less).

Port reference
--------------

The top's port delays count from the mean clock arrival at the registers, and flat that mean includes the tiles' registers (about 28,000 against the top's 5,200), which arrive earlier than the top's. The input delay's reference register moves with it. A session of the same kind with the tile's fast view in place of its netlist, as sign-off times the top, keeps the margin on the same path:

============================================  ==================  ==============
figure at FF, func                            top on tile views   flat
============================================  ==================  ==============
mean arrival of ``clk`` at the registers      275.60 ps           261.12 ps
early arrival at the reference register       257.79 ps           240.51 ps
hold, ``ret_ready[0]`` to ``done_q``          +12.14 ps           -5.14 ps
worst hold                                    +5.24 ps            -5.14 ps
============================================  ==================  ==============

The first column matches the top's sign-off hold of +5.27 ps. The data path and the capturing register's clock (292.44 ps) are the same in both, so the miss comes from where the port budget is counted from, not from the tile's view. At SS the flat mean is 418.73 ps, against 448.3 ps for the top's own registers in the top's routing record, so the tiles' registers are early there too. The miss can be closed by hold repair of the top's inputs with about 20 ps of margin at FF, or by a top tree that brings the tiles' registers level with the top's own.

Tile boundary
-------------

Every class of tile pin was reported through all eight instances. All pass:

====================  ==========  =========  ===============================================================
pins                  setup, SS   hold, FF   worst hold path
====================  ==========  =========  ===============================================================
spine to tile         +149.38     +79.88     ``u_slice3.g_port[3].element_q[1]`` to ``u_tile3/u_window``
tile to spine         +212.77     +59.76     ``u_tile0/u_insert.ins_ready[2]`` to ``u_slice0.root_enable_q``
tile to bank ports    +114.86     +46.37     ``u_tile5`` bank port 1 to ``bank_req_addr[190]``
bank ports to tile    +212.35     +9.41      ``bank_cpl_tag[303]`` to ``u_tile3/u_completion``
scan                  +153.28     +28.09     ``scan_in[4]`` to ``u_tile0`` chain 0
====================  ==========  =========  ===============================================================

Figures are in ps and from ``func``. In ``shift`` every setup figure is above 5 ns and the hold figures are the same. The bank completion inputs hold by 9.41 ps, and they count from the same moved reference, so they lose margin as the ``cmd_`` and ``ret_`` inputs did.

Hold inside a tile
------------------

The tile alone was timed at FF on its own constraints, and its 50 worst register-to-register hold endpoints were timed again inside each instance of the flat design. Flat minus alone ranged from -0.04 to +0.03 ps over the 400 pairs, with a mean of 0.00. The worst is +22.47 ps alone, on ``u_window.g_entry[29].word[5]`` from ``u_matcher.g_bank[7].granted[27]``, and +22.43 ps flat. Common-path pessimism removal takes out the part of the tree that launch and capture share, which holds all of the top's part, so only the tile's own tree counts, as it does alone. The 4 to 6 ps that flat timing has cost elsewhere is not seen on this tile, so the tile needs no added hold margin for it.

Not checked
-----------

The SPEFs are the layout flow's extraction, not sign-off's fresh one, and the typical corner was not timed. Pulse width, slew, capacitance, fanout and the clock checks are left to sign-off at each level. The layouts predate the RTL of 19cd798. The constraints set no clock-path transition limit (``set_max_transition -clock_path``), so no clock-path slew measurement is needed.
