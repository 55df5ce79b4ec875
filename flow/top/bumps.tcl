source flow/common.tcl
source flow/top/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_db $result_dir/2_power.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

# M9 straps of each net, as x ranges
foreach net {VDD VSS} {
  set straps($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} { continue }
      lappend straps($net) [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
}

# Each bump feeds its net at points along the M9 straps under its pad, one
# every 2 um, because a single point per bump overstates the drop on thin M9.
set step 2.0
set points(VDD) {}
set points(VSS) {}
set count 0
for {set column 0} {$bump_offset + $column * $bump_pitch < $die_w} {incr column} {
  for {set row 0} {$bump_offset + $row * $bump_pitch < $die_h} {incr row} {
    set x [expr {$bump_offset + $column * $bump_pitch}]
    set y [expr {$bump_offset + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap [lsort -unique $straps($net)] {
      lassign $strap x0 x1
      if {$x1 < $x - $bump_pad / 2 || $x0 > $x + $bump_pad / 2} { continue }
      for {set along [expr {$y - $bump_pad / 2 + $step / 2}]} {$along < $y + $bump_pad / 2} {set along [expr {$along + $step}]} {
        lappend points($net) [list [expr {($x0 + $x1) / 2}] $along]
      }
      incr fed
    }
    if {!$fed} { error "no $net strap on M9 under the bump at $x $y" }
    incr count
  }
}
puts "bumps: $count sites, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"

set toml [open $result_dir/bumps.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set lines {}
  foreach point $points($net) {
    lappend lines [format {  ["M9", %.3f, %.3f]} {*}$point]
  }
  puts $toml "sources.$net = \[\n[join $lines ",\n"],\n\]"
}
close $toml

foreach net {VDD VSS} {
  set vsrc [open $result_dir/bumps.$net.vsrc w]
  foreach point $points($net) {
    puts $vsrc [format "%.3f, %.3f, 0.5, %s" {*}$point [expr {$net eq "VDD" ? $ir_supply : 0}]]
  }
  close $vsrc
}
