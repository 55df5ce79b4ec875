# The completion tag gates open in reset only in its first cycle. A spare
# flop holds rst_n from the last edge, and each bank's gate enable takes
# valid | (~rst_n & ~reset_q) where it took valid | ~rst_n.

# rst_n at the last edge (the flop's QN), loaded while reset is asserted or
# has just ended. A group holds one NAND, so the load enable is an AND-OR
# with its second pair left tied low.
set anchor "u_completion.g_bank\[0\].u_gate.u_cell/ENA"
change_cell rst_n_last flop
change_connect rst_n_last/D [change_nearest rst_n 1 $anchor]
change_cell rst_n_last_load aoi22
change_connect rst_n_last_load/A1 [change_nearest rst_n 0 $anchor]
change_connect rst_n_last_load/A2 rst_n_last
change_enable rst_n_last rst_n_last_load

# first cycle of a reset
change_cell reset_first_n nand2
change_connect reset_first_n/A [change_nearest rst_n 1 $anchor]
change_connect reset_first_n/B rst_n_last
change_cell reset_first inv
change_connect reset_first/A reset_first_n

# each gate's OR takes the new term on its reset input
set reset_nets [change_tree rst_n]
for {set bank 0} {$bank < 8} {incr bank} {
  set gate [change_driver "u_completion.g_bank\[$bank\].u_gate.u_cell/ENA"]
  set moved 0
  foreach port {A B} {
    set net [[change_iterm $gate/$port] getNet]
    if {[dict exists $reset_nets [$net getName]] && [dict get $reset_nets [$net getName]]} {
      change_move $gate/$port reset_first
      incr moved
    }
  }
  if {$moved != 1} { error "bank $bank: the gate's enable $gate has $moved inputs on the inverted reset" }
}
