# One spare group about a point, in database units. Every input is tied low
# by the group's own tie cell, except the flops' clocks, which hang on the
# group's clock gate. That gate's clock is tied as well, so the group draws
# only leakage until a change connects it to a leaf of the tree.
proc spare_group {number x y {region ""}} {
  set block [ord::get_db_block]
  set name [format "%s%02d" $::spare_prefix $number]
  set insts [dict create]
  dict for {kind cell} $::spare_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no spare cell $cell" }
    dict set insts $kind [odb::dbInst_create $block $master ${name}_$kind]
  }

  # wires
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  set clock_net [odb::dbNet_create $block ${name}_gclk]
  [[dict get $insts tie] findITerm L] connect $tie_net
  [[dict get $insts icg] findITerm GCLK] connect $clock_net
  dict for {kind inst} $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[string match flop* $kind] && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
  }

  # two rows centred on the point
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  set base_y [expr {$core_y0 + ($y - $core_y0) / $row_height * $row_height}]
  foreach upper {0 1} {
    set kinds {}
    set width 0
    dict for {kind inst} $insts {
      if {($kind in $::spare_upper_row) != $upper} { continue }
      lappend kinds $kind
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach kind $kinds {
      set inst [dict get $insts $kind]
      $inst setLocation $left [expr {$base_y + $upper * $row_height}]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
  if {$region ne ""} {
    dict for {kind inst} $insts { [$block findGroup $region] addInst $inst }
  }

  # Repair and buffer removal must leave the group alone. The flops stay
  # free, because the tree builder stops on a dont_touch register (ODB-0370).
  dict for {kind inst} $insts {
    if {![string match flop* $kind]} { $inst setDoNotTouch 1 }
  }
  $tie_net setDoNotTouch 1
}

# groups at the centres of columns x rows equal cells of a box, numbered row
# by row from the south-west; returns the next free number
proc spare_grid {x0 y0 x1 y1 columns rows first {region ""}} {
  set number $first
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      spare_group $number $x $y $region
      incr number
    }
  }
  puts "spares: groups $first to [expr {$number - 1}], $columns x $rows over\
    [ord::dbu_to_microns [expr {$x1 - $x0}]] x [ord::dbu_to_microns [expr {$y1 - $y0}]] um"
  return $number
}

# after legalization, so that later placement leaves the spares where they are
proc spare_fix {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  if {!$count} { error "no spare cells to fix" }
  puts "spares: $count cells fixed in place"
}
