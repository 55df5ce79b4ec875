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

# Placed flops cut into columns of equal count, west to east, one a chain.
proc scan_columns {flops chains} {
  set keyed {}
  foreach inst $flops { lappend keyed [list [lindex [inst_center $inst] 0] $inst] }
  set by_x {}
  foreach entry [lsort -integer -index 0 $keyed] { lappend by_x [lindex $entry 1] }
  set total [llength $by_x]
  set columns {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend columns [lrange $by_x [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  }
  return $columns
}

# the order with its last flop moved to the end if a name matching avoid_last ends it
proc end_clear_of {order avoid_last} {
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
  return $order
}

# each SI from the net before it; returns the last flop's QN net
proc scan_link {order previous} {
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { error "[$inst getName] is stitched already" }
    $si connect $previous
    set previous [output_net [$inst findITerm QN] "[$inst getName]_scan"]
  }
  return $previous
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

  set lengths {}
  foreach column [scan_columns $flops $chains] input $inputs output $outputs {
    set half [expr {[llength $column] / 2}]
    set order [concat [serpentine [lrange $column 0 $half-1] $row_height 1] \
      [serpentine [lrange $column $half end] $row_height 0]]
    set order [end_clear_of $order $avoid_last]
    set previous [scan_link $order [port_net $input]]

    set port [$block findBTerm $output]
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

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock drivers of a flop, from the clock port down to its leaf
proc clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getBTermCount]} { break }
    set driver [net_driver $net]
    if {$driver eq ""} { break }
    set gate [$driver getInst]
    set path [linsert $path 0 [$gate getName]]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$gate findITerm A] }
    if {$iterm eq "NULL"} { break }
  }
  return $path
}

# Flops in the order of the clock tree's leaves: a depth-first walk in which
# the later branch goes first, and within a leaf the later flop. Most links
# then share their clock path down to the leaf, and a capture clock seldom
# comes later than its launch.
proc clock_tree_order {flops arrivals} {
  set children [dict create]
  set latest [dict create]
  foreach inst $flops {
    set arrival [dict get $arrivals [$inst getName]]
    set parent ""
    foreach node [concat [clock_path $inst] [list $inst]] {
      if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
      if {![dict exists $latest $node] || [dict get $latest $node] < $arrival} {
        dict set latest $node $arrival
      }
      set parent $node
    }
  }
  set order {}
  set stack [list ""]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![dict exists $children $node]} {
      lappend order $node
      continue
    }
    set keyed [lmap child [dict get $children $node] { list [dict get $latest $child] $child }]
    # pushed earliest first, so that the latest is taken first
    foreach entry [lsort -real -index 0 $keyed] { lappend stack [lindex $entry 1] }
  }
  return $order
}

# the net that the first flop of a chain takes its SI from, behind the port's buffers
proc chain_head {input flops} {
  set net [port_net $input]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] eq "NULL" || ![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && $inst in $flops} { return $net }
      if {[is_buffer $inst]} { set next [[$inst findITerm Y] getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { break }
    set net $next
  }
  error "no chain behind $input"
}

# the input that the last flop of a chain drives, ahead of the port's own buffers
proc chain_tail {output} {
  set tail [[ord::get_db_block] findBTerm $output]
  set net [$tail getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [$net getITerms]] + [$net getBTermCount] != 2} { break }
    set tail [[$driver getInst] findITerm A]
    set net [$tail getNet]
  }
  return $tail
}

# Stitch the chains of scan_stitch again in the order of the clock tree's
# leaves, each over the same column of flops and between the same ports.
# Repeaters left with no load on the old links go.
proc scan_restitch {flops inputs outputs avoid_last arrivals} {
  set chains [llength $inputs]
  set heads [lmap input $inputs { chain_head $input $flops }]
  set tails [lmap output $outputs { chain_tail $output }]
  set old_nets {}
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { lappend old_nets [$si getNet] }
    $si disconnect
  }
  foreach tail $tails {
    if {[$tail getNet] ne "NULL"} { lappend old_nets [$tail getNet] }
    $tail disconnect
  }

  set lengths {}
  foreach column [scan_columns $flops $chains] head $heads tail $tails {
    set order [end_clear_of [clock_tree_order $column $arrivals] $avoid_last]
    set last [scan_link $order $head]
    $tail connect $last
    lappend lengths [llength $order]
  }

  set removed 0
  foreach net [lsort -unique $old_nets] {
    while {[llength [$net getITerms]] == 1 && [$net getBTermCount] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![is_buffer $driver] || [$driver isDoNotTouch]} { break }
      set net [[$driver findITerm A] getNet]
      odb::dbNet_destroy [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
      incr removed
      if {$net eq "NULL"} { break }
    }
  }
  puts "scan: $chains chains again in clock order, of [join $lengths {, }] flops, $removed repeaters removed"
  return $lengths
}
