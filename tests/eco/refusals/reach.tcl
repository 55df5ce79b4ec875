# expect: unused within
# Six NAND gates beside one clock gate. A group holds one NAND and the reach
# takes in only the groups nearest that gate, so the stage must stop.
set gate "u_completion.g_bank\[0\].u_gate.u_cell/ENA"
for {set index 0} {$index < 6} {incr index} {
  change_cell term_$index nand2 -near [list $gate]
  change_connect term_$index/A [change_nearest rst_n 0 $gate]
}
