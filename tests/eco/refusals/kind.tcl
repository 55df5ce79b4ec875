# expect: no spare group holds a mux2
# A two-to-one mux on the completion tag of bank 0. The kit has no mux, so
# no group holds one and the change must be written with an AND-OR.
set gate "u_completion.g_bank\[0\].u_gate.u_cell/ENA"
change_cell tag_select mux2 -near [list $gate]
change_connect tag_select/A0 [change_driver $gate]/Y
