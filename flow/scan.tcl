proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Every DFFHQN becomes the SDFH of the same drive and threshold flavour, under
# its own name, with SE on the enable port and SI left for stitching. Both
# have only QN, so the functional polarity stays. The kit has no scan flop
# with an asynchronous reset, so any other register stops the swap.
proc scan_swap_flops {enable} {
  set block [ord::get_db_block]
  set enable_net [port_net $enable]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block $master $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
      }
      [$scan findITerm SE] connect $enable_net
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $cell]} {
      lappend refused "[$inst getName] ($cell)"
    }
  }
  if {[llength $refused]} {
    error "no scan twin for [llength $refused] registers: [lrange $refused 0 9]"
  }
  puts "scan: $swapped flops swapped for SDFH"

  # Clock gates that synthesis inferred come with their test enable tied low,
  # and would stop the shift clock. Each takes the scan enable instead.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $enable_net} { continue }
    set tie ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tie [$iterm getInst]
        }
      }
      if {$tie eq "" || [$net getBTermCount]} { error "[$inst getName]: test enable on [$net getName], neither the scan enable nor a tie" }
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    if {$net ne "NULL" && [$net getITermCount] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
    incr gates
  }
  puts "scan: $gates clock gates moved from a tie to the scan enable"
  return $swapped
}

# the port that clocks an instance's CLK pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set iterm $input
  }
  return ""
}

proc scan_flops {clock} {
  set flops {}
  set others 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    if {[clock_port [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    } else {
      incr others
    }
  }
  if {$others} { puts "scan: $others scan flops are not clocked from $clock" }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one pass over a set of flops, row by row, alternating in x
proc serpentine {flops row_height upward} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {int($y / $row_height)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Stitch placed flops into one chain per input and output port pair, by
# location. The flops are cut into columns of equal count, west to east, and
# chain c takes column c: north through the column's west half and back south
# through its east half, so that both ends lie at the south edge. A chain
# never ends on a flop whose name matches avoid_last (a synchronizer's first
# stage). SDFH has only QN, so the data inverts at every flop of a chain.
proc scan_stitch {flops inputs outputs avoid_last} {
  set chains [llength $inputs]
  if {$chains != [llength $outputs] || $chains == 0} { error "scan_stitch: ports do not pair up" }
  if {[llength $flops] < 2 * $chains} { error "scan_stitch: [llength $flops] flops for $chains chains" }
  set block [ord::get_db_block]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]

  set keyed {}
  foreach inst $flops { lappend keyed [list [lindex [inst_center $inst] 0] $inst] }
  set by_x {}
  foreach entry [lsort -integer -index 0 $keyed] { lappend by_x [lindex $entry 1] }

  set total [llength $by_x]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set column [lrange $by_x $first $last]
    set half [expr {[llength $column] / 2}]
    set order [concat [serpentine [lrange $column 0 $half-1] $row_height 1] \
      [serpentine [lrange $column $half end] $row_height 0]]

    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      set ends_badly 0
      foreach pattern $avoid_last {
        if {[string match $pattern [[lindex $order $index] getName]]} { set ends_badly 1 }
      }
      if {!$ends_badly} { break }
    }
    if {$index != [llength $order] - 1} {
      set order [concat [lrange $order 0 $index-1] [lrange $order $index+1 end] [list [lindex $order $index]]]
    }

    set previous [port_net [lindex $inputs $chain]]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { error "[$inst getName] is stitched already" }
      $si connect $previous
      set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    set port [$block findBTerm [lindex $outputs $chain]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    # the tie cell that held the port low goes, with any buffer that synthesis put after it
    while {$old ne "NULL" && [$old getBTermCount] == 0 && [$old getITermCount] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} { break }
      set input "NULL"
      if {[string match BUF* $master]} { set input [[$driver findITerm A] getNet] }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $input
      if {$old ne "NULL" && [$old getITermCount] > 1} { break }
    }
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
  return $lengths
}
