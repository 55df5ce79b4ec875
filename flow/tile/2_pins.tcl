source flow/common.tcl
source flow/tile/settings.tcl

load_stage 1_floorplan

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_name $port] }
  return [lsort -dictionary $names]
}

proc bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} { lappend names "$bus\[$bit\]" }
  return $names
}

proc on_track {x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $::pin_layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set origin [ord::dbu_to_microns $origin]
  set step [ord::dbu_to_microns $step]
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}

set width $tile_die_width
set height $tile_die_height

# clock in the middle of the south edge, under the root gate in the top's slice
place_pin -pin_name clk -layer $pin_layer -location [list [on_track [expr {$width / 2}]] 0] -force_to_die_boundary

# Each chain's ends sit under its column of flops, so that stitching by
# location starts and ends each chain at its own pins.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set center [expr {($chain + 0.5) * $width / $scan_chains}]
  place_pin -pin_name "$scan_inputs\[$chain\]" -layer $pin_layer -location [list [on_track [expr {$center - 0.5}]] 0] \
    -force_to_die_boundary
  place_pin -pin_name "$scan_outputs\[$chain\]" -layer $pin_layer -location [list [on_track [expr {$center + 0.5}]] 0] \
    -force_to_die_boundary
}

# bank k on the north edge, west to east, requests and completions together
set stretch [expr {($width - 2 * $pin_corner_space) / $bank_count}]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set pins [concat [bits bank_req_sel $bank 1] [bits bank_req_addr [expr {14 * $bank}] 14] \
    [bits bank_req_tag [expr {7 * $bank}] 7] [bits bank_cpl_valid $bank 1] [bits bank_cpl_tag [expr {7 * $bank}] 7]]
  set west [expr {$pin_corner_space + $bank * $stretch}]
  set_io_pin_constraint -pin_names $pins -region top:[format %.3f-%.3f $west [expr {$west + $stretch}]]
}

# streams on the south edge, two on each side of the clock
set middle $pin_middle_width
set stretch [expr {($width - 2 * $pin_corner_space - $middle) / $stream_count}]
for {set stream 0} {$stream < $stream_count} {incr stream} {
  set pins [concat [bits ins_valid $stream 1] [bits ins_ready $stream 1] [bits ins_bank [expr {3 * $stream}] 3] \
    [bits ins_addr [expr {14 * $stream}] 14] [bits cnt_retired [expr {6 * $stream}] 6]]
  set west [expr {$pin_corner_space + $stream * $stretch + ($stream >= $stream_count / 2 ? $middle : 0)}]
  set_io_pin_constraint -pin_names $pins -region bottom:[format %.3f-%.3f $west [expr {$west + $stretch}]]
}
set west [expr {$width / 2 - $middle / 2}]
set_io_pin_constraint -pin_names [concat [port_names rst_n] [port_names busy] [port_names $scan_enable]] \
  -region bottom:[format %.3f-%.3f $west [expr {$west + $middle}]]

# Thirty pins a bank spread over its stretch at six tracks apart, which
# leaves the router room to reach them.
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $pin_corner_space \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# every port placed, bank ports north and the rest south
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} { continue }
  set box [$port getBBox]
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "port $name is not placed" }
  set north [expr {[$box yMax] == [[$block getDieArea] yMax]}]
  if {$north != [string match bank_* $name]} { error "port $name is on the wrong edge" }
}

save_stage 2_pins
