# Metal-only change on a copy of a routed level. A change file, sourced in
# the loaded session, asks for new cells by function and names their
# connections. Each new cell takes the nearest unused spare of its function,
# no instance moves, and only the nets whose pins changed are routed again.

set change_kinds {nand2 nand2 nor2 nor2 aoi22 aoi22 oai22 oai22 xor2 xor2 inv1 inv inv3 inv buf2 buf buf4 buf
  flop0 flop flop1 flop icg icg tie tie}
set change_drives {inv {inv1 inv3} buf {buf2 buf4}}

set change_cells [dict create]
set change_order {}
set change_moves {}
set change_refusals {}

# change file vocabulary

proc change_cell {name function args} {
  if {[dict exists $::change_cells $name]} { error "change: cell $name is asked for twice" }
  set near {}
  set clock ""
  foreach {option value} $args {
    switch -- $option {
      -near { set near $value }
      -clock { set clock $value }
      default { error "change: unknown option $option of $name" }
    }
  }
  dict set ::change_cells $name [dict create function $function near $near clock $clock \
    inputs [dict create] enable ""]
  lappend ::change_order $name
}

proc change_connect {pin target} {
  lassign [split $pin /] name port
  if {![dict exists $::change_cells $name]} { error "change: $pin is not a pin of a new cell" }
  dict set ::change_cells $name inputs $port $target
}

proc change_move {pin target} {
  lappend ::change_moves [list $pin $target]
}

proc change_enable {name target} {
  if {![dict exists $::change_cells $name]} { error "change: no new cell $name" }
  dict set ::change_cells $name enable $target
}

# The instance that drives a pin's net, and the nets of a signal's buffer
# and inverter tree from a port, each with its polarity (1 inverted), so that a
# change file finds its pins by query on any base.
proc change_driver {pin} {
  set iterm [change_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "change: no net on $pin" }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [[$other getInst] getName] }
  }
  error "change: nothing drives $pin"
}

proc change_tree {port} {
  set block [ord::get_db_block]
  set start [$block findNet $port]
  if {$start eq "NULL"} { error "change: no net $port" }
  set tree [dict create $port 0]
  set queue [list $start 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} { continue }
      set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
      foreach output [$inst getITerms] {
        set out [$output getNet]
        if {![$output isOutputSignal] || $out eq "NULL" || [dict exists $tree [$out getName]]} { continue }
        dict set tree [$out getName] $next
        lappend queue $out $next
      }
    }
  }
  return $tree
}

# the net of a port's tree at a polarity with a pin nearest a given pin
proc change_nearest {port polarity pin} {
  set place [change_center [[change_iterm $pin] getInst]]
  set block [ord::get_db_block]
  set best ""
  dict for {name inverted} [change_tree $port] {
    if {$inverted != $polarity} { continue }
    foreach iterm [[$block findNet $name] getITerms] {
      set distance [change_distance $place [change_center [$iterm getInst]]]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
    }
  }
  if {$best eq ""} { error "change: no net of $port at polarity $polarity" }
  return [lindex $best 1]
}

# places and distances in microns

proc change_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc change_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc change_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc change_iterm {pin} {
  set block [ord::get_db_block]
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$cut < 0 || $inst eq "NULL"} { return NULL }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "" || $iterm eq "NULL"} { return NULL }
  return $iterm
}

# a target is a new cell (its output), an existing pin (its net) or an existing net
proc change_target_kind {target} {
  if {[dict exists $::change_cells $target]} { return cell }
  if {[string first / $target] >= 0} {
    set iterm [change_iterm $target]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    return pin
  }
  if {[[ord::get_db_block] findNet $target] ne "NULL"} { return net }
  return ""
}

proc change_target_net {target} {
  switch [change_target_kind $target] {
    cell { return [[ord::get_db_block] findNet $target] }
    pin { return [[change_iterm $target] getNet] }
    net { return [[ord::get_db_block] findNet $target] }
  }
  error "change: no net for $target"
}

# spares of the base, by group and kind, with their state
proc change_spares {} {
  set block [ord::get_db_block]
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} { continue }
    if {![dict exists $::change_kinds $kind]} { continue }
    set tie [$block findNet spare_${group}_tie_lo]
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set port [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {[string match flop* $kind] && $port eq "CLK"} {
          if {$net eq "NULL" || [$net getName] ne "spare_${group}_gclk"} { set used 1 }
        } elseif {$net eq "NULL" || $net ne $tie} {
          set used 1
        }
      } elseif {$kind ni {tie icg} && $net ne "NULL"} {
        set used 1
      }
    }
    dict set spares [$inst getName] [dict create group $group kind $kind function [dict get $::change_kinds $kind] \
      inst $inst place [change_center $inst] used $used]
  }
  return $spares
}

# where each new cell should stand: beside the existing pins that it reads
# or drives, else beside the new cells that it joins
proc change_targets {} {
  set points [dict create]
  set neighbours [dict create]
  foreach name $::change_order {
    dict set points $name {}
    dict set neighbours $name {}
  }
  dict for {name cell} $::change_cells {
    foreach pin [dict get $cell near] {
      if {[change_iterm $pin] eq "NULL"} { lappend ::change_refusals "$name: no pin $pin to stand near" }
    }
    foreach target [concat [dict values [dict get $cell inputs]] [list [dict get $cell enable]]] {
      switch [change_target_kind $target] {
        pin { dict lappend points $name [change_center [[change_iterm $target] getInst]] }
        cell {
          dict lappend neighbours $name $target
          dict lappend neighbours $target $name
        }
      }
    }
  }
  foreach move $::change_moves {
    lassign $move pin target
    set iterm [change_iterm $pin]
    if {[dict exists $::change_cells $target] && $iterm ne "NULL"} {
      dict lappend points $target [change_center [$iterm getInst]]
    }
  }
  set targets [dict create]
  dict for {name cell} $::change_cells {
    if {![llength [dict get $cell near]]} { continue }
    set list {}
    foreach pin [dict get $cell near] {
      set iterm [change_iterm $pin]
      if {$iterm ne "NULL"} { lappend list [change_center [$iterm getInst]] }
    }
    if {[llength $list]} { dict set points $name [list [change_mean $list]] }
  }
  dict for {name list} $points {
    if {[llength $list]} { dict set targets $name [change_mean $list] }
  }
  for {set pass 0} {$pass < [llength $::change_order]} {incr pass} {
    foreach name $::change_order {
      if {[dict exists $targets $name]} { continue }
      set list {}
      foreach other [dict get $neighbours $name] {
        if {[dict exists $targets $other]} { lappend list [dict get $targets $other] }
      }
      if {[llength $list]} { dict set targets $name [change_mean $list] }
    }
  }
  return $targets
}

# load on a new cell's output: its pins, and the wire by half perimeter
proc change_load {name place plan} {
  set capacitance 0.0
  set xs [list [lindex $place 0]]
  set ys [list [lindex $place 1]]
  foreach move $::change_moves {
    lassign $move pin target
    if {$target ne $name} { continue }
    set iterm [change_iterm $pin]
    set capacitance [expr {$capacitance + [change_pin_capacitance [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]}]
    lassign [change_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  dict for {other cell} $::change_cells {
    dict for {port target} [dict get $cell inputs] {
      if {$target ne $name || ![dict exists $plan $other]} { continue }
      set inst [dict get $plan $other inst]
      set capacitance [expr {$capacitance + [change_pin_capacitance [$inst getMaster] $port]}]
      lassign [dict get $plan $other place] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$capacitance + $span * $::change_wire_capacitance}]
}

proc change_pin_capacitance {master port} {
  set pins [get_lib_pins -quiet */[$master getName]/$port]
  if {$pins eq ""} { error "change: no library pin $port of [$master getName]" }
  return [expr {[get_property [lindex $pins 0] capacitance] * 1.0}]
}

# Each cell, fewest choices first, takes the nearest unused spare of its
# function within the reach. A flop takes its group's clock gate too, so two
# new flops share a group only with one enable.
proc change_plan {spares targets} {
  set block [ord::get_db_block]
  set held [dict create]
  set functions {}
  dict for {spare info} $spares { lappend functions [dict get $info function] [dict get $info kind] }
  set functions [lsort -unique $functions]

  foreach name $::change_order {
    set function [dict get $::change_cells $name function]
    if {$function in {icg tie} || $function ni $functions} {
      lappend ::change_refusals "$name: no spare group holds a $function"
    } elseif {![dict exists $targets $name]} {
      lappend ::change_refusals "$name: joins no existing pin and no placed cell, so it has no place"
    }
  }
  foreach name [dict keys $::change_cells] {
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
      lappend ::change_refusals "$name: the base already has a net or cell of that name"
    }
  }
  foreach move $::change_moves {
    lassign $move pin target
    set iterm [change_iterm $pin]
    if {$iterm eq "NULL"} { lappend ::change_refusals "move of $pin: no such pin"; continue }
    if {![$iterm isInputSignal]} { lappend ::change_refusals "move of $pin: only inputs move" }
    if {[change_target_kind $target] eq ""} { lappend ::change_refusals "move of $pin: no net $target" }
  }
  dict for {name cell} $::change_cells {
    foreach target [concat [dict values [dict get $cell inputs]] [list [dict get $cell enable]]] {
      if {$target ne "" && [change_target_kind $target] eq ""} {
        lappend ::change_refusals "$name: no net $target"
      }
    }
  }
  if {[llength $::change_refusals]} { return {} }

  # candidates within reach, by function
  set choices [dict create]
  foreach name $::change_order {
    set function [dict get $::change_cells $name function]
    set target [dict get $targets $name]
    set list {}
    dict for {spare info} $spares {
      if {[dict get $info used]} { continue }
      set kind [dict get $info kind]
      if {$function ne $kind && $function ne [dict get $info function]} { continue }
      if {[string match flop* $kind]} {
        set icg spare_[dict get $info group]_icg
        if {![dict exists $spares $icg] || [dict get $spares $icg used]} { continue }
      }
      set distance [change_distance $target [dict get $info place]]
      if {$distance <= $::spare_reach} { lappend list [list $distance $spare] }
    }
    dict set choices $name [lsort -real -index 0 $list]
  }

  set plan [dict create]
  set gates [dict create]
  foreach name [lsort -command [list change_by_choices $choices] $::change_order] {
    set function [dict get $::change_cells $name function]
    set taken ""
    foreach choice [dict get $choices $name] {
      lassign $choice distance spare
      if {[dict exists $held $spare]} { continue }
      set group [dict get $spares $spare group]
      if {$function eq "flop"} {
        set enable [dict get $::change_cells $name enable]
        if {[dict exists $gates $group] && [dict get $gates $group] ne $enable} { continue }
        dict set gates $group $enable
      }
      set taken $spare
      break
    }
    if {$taken eq ""} {
      set asked 0
      foreach other $::change_order {
        if {[dict get $::change_cells $other function] eq $function} { incr asked }
      }
      set within [llength [dict get $choices $name]]
      lappend ::change_refusals [format "%s: %d %s asked, %d unused within %.1f um of (%.1f, %.1f), none left" \
        $name $asked $function $within $::spare_reach {*}[dict get $targets $name]]
      continue
    }
    dict set held $taken $name
    dict set plan $name [dict create spare $taken inst [dict get $spares $taken inst] kind [dict get $spares $taken kind] \
      group [dict get $spares $taken group] place [dict get $spares $taken place] target [dict get $targets $name] \
      distance [lindex $choice 0]]
  }
  if {[llength $::change_refusals]} { return {} }

  # an inverter or buffer takes its stronger drive when the weaker one would carry too much
  foreach name $::change_order {
    set function [dict get $::change_cells $name function]
    if {![dict exists $::change_drives $function]} { continue }
    set load [change_load $name [dict get $plan $name place] $plan]
    dict set plan $name load $load
    lassign [dict get $::change_drives $function] weak strong
    set want [expr {$load > $::change_weak_load ? $strong : $weak}]
    if {[dict get $plan $name kind] eq $want} { continue }
    set best ""
    foreach choice [dict get $choices $name] {
      lassign $choice distance spare
      if {[dict exists $held $spare] || [dict get $spares $spare kind] ne $want} { continue }
      set best $choice
      break
    }
    if {$best eq ""} { continue }
    lassign $best distance spare
    dict unset held [dict get $plan $name spare]
    dict set held $spare $name
    dict set plan $name spare $spare
    dict set plan $name inst [dict get $spares $spare inst]
    dict set plan $name kind $want
    dict set plan $name place [dict get $spares $spare place]
    dict set plan $name distance $distance
  }

  # a flop without an enable opens its gate by an inverter on the group's tie net
  foreach name $::change_order {
    if {[dict get $::change_cells $name function] ne "flop"} { continue }
    set group [dict get $plan $name group]
    dict set plan $name icg [dict get $spares spare_${group}_icg inst]
    if {[dict get $::change_cells $name enable] ne ""} { continue }
    set high ""
    foreach kind {inv1 inv3} {
      set spare spare_${group}_$kind
      if {[dict exists $spares $spare] && ![dict get $spares $spare used] && ![dict exists $held $spare]} {
        set high $spare
        break
      }
    }
    if {$high eq ""} {
      lappend ::change_refusals "$name: group $group has no unused inverter to hold its clock gate open"
      continue
    }
    dict set held $high "$name.enable"
    dict set plan $name high [dict get $spares $high inst]
  }
  if {[llength $::change_refusals]} { return {} }
  return $plan
}

proc change_by_choices {choices a b} {
  return [expr {[llength [dict get $choices $a]] - [llength [dict get $choices $b]]}]
}

# nets of the ungated clock tree, from the clock's port through buffers and inverters
proc change_tree_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [$block findNet $port]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $nets
}

proc change_leaf {port place} {
  set best ""
  foreach net [change_tree_nets $port] {
    set sinks 0
    set nearest ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { incr sinks }
      set distance [change_distance $place [change_center $inst]]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {!$sinks} { continue }
    if {$best eq "" || $nearest < [lindex $best 0]} { set best [list $nearest $net] }
  }
  if {$best eq ""} { error "change: no leaf of the $port tree" }
  return $best
}

# pin names of every net, to tell which nets the change touched
proc change_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set list {}
    foreach iterm [$net getITerms] { lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# The database refuses to rewire a dont_touch cell or net, so the flag is
# lifted for the edit and set again after it.
proc change_attach {iterm net} {
  set objects [list [$iterm getInst] $net]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend objects $old }
  set flags [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach object $objects flag $flags { $object setDoNotTouch $flag }
}

proc change_apply {plan leaf_port} {
  set block [ord::get_db_block]
  set clocks [dict create]

  # outputs first, so that every new net exists before it is read
  foreach name $::change_order {
    set inst [dict get $plan $name inst]
    set net [odb::dbNet_create $block $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { change_attach $iterm $net }
    }
  }

  foreach name $::change_order {
    set inst [dict get $plan $name inst]
    dict for {port target} [dict get $::change_cells $name inputs] {
      set iterm [$inst findITerm $port]
      if {$iterm in {"" NULL}} { error "change: $name has no pin $port on [[$inst getMaster] getName]" }
      change_attach $iterm [change_target_net $target]
    }
    if {[dict get $::change_cells $name function] ne "flop"} { continue }

    # the group's clock gate onto the nearest leaf of the tree
    set icg [dict get $plan $name icg]
    set clock [dict get $::change_cells $name clock]
    if {$clock eq ""} { set clock $leaf_port }
    lassign [change_leaf $clock [change_center $icg]] distance leaf
    change_attach [$icg findITerm CLK] $leaf
    dict set clocks $name [list [$leaf getName] $distance]
    set enable [dict get $::change_cells $name enable]
    if {$enable ne ""} {
      change_attach [$icg findITerm ENA] [change_target_net $enable]
    } else {
      set high [dict get $plan $name high]
      set net [odb::dbNet_create $block ${name}_enable]
      change_attach [$high findITerm Y] $net
      change_attach [$icg findITerm ENA] $net
    }
  }

  foreach move $::change_moves {
    lassign $move pin target
    change_attach [change_iterm $pin] [change_target_net $target]
  }
  return $clocks
}

# the timer's pin of a database name, whose brackets are taken literally
proc change_sta_pin {pin} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
}

# worst setup at the first corner and hold at the last, through a pin
proc change_slack {pin check} {
  set corners $::repair_corners
  set corner [expr {$check eq "setup" ? [lindex $corners 0] : [lindex $corners end]}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set pins [change_sta_pin $pin]
  if {$pins eq ""} { return [list - - -] }
  set path [find_timing_paths -path_delay $delay -through $pins -corner $corner]
  if {$path eq ""} { return [list - - untimed] }
  return [list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}

# pins whose paths the change alters: moved pins, the drivers of the
# existing nets that lose or gain a pin, and the new cells' outputs and data
proc change_watch {plan} {
  set pins {}
  set nets {}
  foreach move $::change_moves {
    lassign $move pin target
    lappend pins $pin
    lappend nets [[change_iterm $pin] getNet]
    if {[change_target_kind $target] in {pin net}} { lappend nets [change_target_net $target] }
  }
  dict for {name cell} $::change_cells {
    foreach target [concat [dict values [dict get $cell inputs]] [list [dict get $cell enable]]] {
      if {[change_target_kind $target] in {pin net}} { lappend nets [change_target_net $target] }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[string match spare_* [$net getName]]} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
  }
  foreach name $::change_order {
    set inst [dict get $plan $name inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend pins [$inst getName]/[[$iterm getMTerm] getName] }
    }
    if {[dict get $::change_cells $name function] eq "flop"} {
      lappend pins [$inst getName]/D
    }
  }
  return [lsort -unique $pins]
}

proc change_slacks {pins {new {}}} {
  set slacks [dict create]
  foreach pin $pins {
    foreach check {setup hold} {
      if {[lsearch -exact $new $pin] >= 0} {
        dict set slacks $pin $check [list new - -]
      } else {
        dict set slacks $pin $check [change_slack $pin $check]
      }
    }
  }
  return $slacks
}

# wire by layer and vias of a net, from its shapes
proc change_wires {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr lengths vias
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
      if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  return $lengths
}

proc change_worst {} {
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    lappend lines [format "setup_wns_ps_%s %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] \
      [format "hold_wns_ps_%s %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $lines
}

proc change_refuse {out} {
  set stream [open $out/refused.txt w]
  puts $stream [join $::change_refusals \n]
  close $stream
  foreach line $::change_refusals { puts "change: refused, $line" }
  error "change: the spares cannot make this change, the base is left as it is ([llength $::change_refusals] reasons in $out/refused.txt)"
}

proc change_stage {stage} {
  set base $::env(CHANGE_BASE)
  set out $::env(CHANGE_OUT)
  set file $::env(CHANGE_FILE)
  file mkdir $out $out/reports
  file delete $out/refused.txt

  set ::results_dir $base
  load_stage $stage $::repair_corners
  foreach corner $::repair_corners { read_spef -corner $corner $base/$stage.spef }
  set ::results_dir $out
  set ::reports_dir $out/reports
  source $file

  # refuse before anything is touched
  set spares [change_spares]
  if {![dict size $spares]} { lappend ::change_refusals "the base holds no spare cells" }
  if {![llength $::change_refusals]} {
    set plan [change_plan $spares [change_targets]]
  }
  if {[llength $::change_refusals]} { change_refuse $out }

  write_def $out/base.def
  report_stage change_before
  set worst_before [change_worst]
  set watch [change_watch $plan]
  set spares_taken [lmap name $::change_order {[dict get $plan $name inst] getName}]
  set new [lsearch -all -inline -regexp $watch "^([join $spares_taken |])/"]
  set before [change_slacks $watch $new]
  set pins_before [change_net_pins]
  set block [ord::get_db_block]
  set wires_before [dict create]

  global_route -start_incremental
  set clocks [change_apply $plan $::change_clock]

  # only nets whose pins changed lose their wires
  set pins_after [change_net_pins]
  set changed {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend changed $name }
  }
  foreach name $changed {
    set net [$block findNet $name]
    dict set wires_before $name [change_wires $net]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  change_route $out/reports/change_drc.rpt

  check_supplies
  set antennas [check_antennas -report_file $out/reports/change_antenna.txt]
  if {$antennas} { error "change: $antennas antenna violations" }
  drt::check_drc -output_file $out/reports/change_check_drc.rpt

  # extraction and timing at both corners
  save_stage change
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $out/change.spef
  foreach corner $::repair_corners { read_spef -corner $corner $out/change.spef }
  report_stage change_after
  set after [change_slacks $watch]
  set worst_after [change_worst]

  change_record $out $plan $clocks $changed $wires_before $pins_before $pins_after $before $after \
    $worst_before $worst_after

  write_def $out/final.def
  write_verilog $out/final.v
  write_sdc $out/final.sdc
  file copy -force $out/change.spef $out/final.spef
}

# The router can stop on a pin without an access point on a net that the
# change did not touch (DRT-1231). That net loses its wires too and routing
# runs again, at most change_route_tries times.
proc change_route {report} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    if {![catch {detailed_route -output_drc $report -verbose 1 \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || $try >= $::change_route_tries} { error $message }
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:()'\"]+} $message] {
      set iterm [change_iterm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      set net [$block findNet $word]
      if {$net ne "NULL"} { lappend nets $net }
    }
    if {![llength $nets]} { error "change: DRT-1231 names no net or pin: $message" }
    foreach net [lsort -unique $nets] {
      puts "change: DRT-1231, wires of [$net getName] removed, routing again"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
}

proc change_record {out plan clocks changed wires_before pins_before pins_after before after worst_before worst_after} {
  set block [ord::get_db_block]
  set stream [open $out/reports/change_spares.tsv w]
  puts $stream "cell\tfunction\tspare\tmaster\tx_um\ty_um\tdistance_um\tload_ff"
  foreach name $::change_order {
    set inst [dict get $plan $name inst]
    lassign [dict get $plan $name place] x y
    set load [expr {[dict exists $plan $name load] ? [format %.1f [dict get $plan $name load]] : "-"}]
    puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.1f\t%s" $name [dict get $::change_cells $name function] \
      [$inst getName] [[$inst getMaster] getName] $x $y [dict get $plan $name distance] $load]
    if {[dict get $::change_cells $name function] eq "flop"} {
      set icg [dict get $plan $name icg]
      lassign [change_center $icg] x y
      lassign [dict get $clocks $name] leaf distance
      puts $stream [format "%s\tclock gate\t%s\t%s\t%.2f\t%.2f\t%.1f\tleaf %s" $name [$icg getName] \
        [[$icg getMaster] getName] $x $y $distance $leaf]
      if {[dict exists $plan $name high]} {
        set high [dict get $plan $name high]
        lassign [change_center $high] x y
        puts $stream [format "%s\tenable high\t%s\t%s\t%.2f\t%.2f\t-\t-" $name [$high getName] \
          [[$high getMaster] getName] $x $y]
      }
    }
  }
  close $stream

  set stream [open $out/reports/change_nets.tsv w]
  puts $stream "net\tpins_before\tpins_after\tlayer\tbefore_um\tafter_um"
  foreach name $changed {
    set pins_then [expr {[dict exists $pins_before $name] ? [llength [dict get $pins_before $name]] : 0}]
    set now [change_wires [$block findNet $name]]
    set then [dict get $wires_before $name]
    set layers [lsort -unique [concat [dict keys $then] [dict keys $now]]]
    if {![llength $layers]} { set layers {-} }
    foreach layer $layers {
      set a [expr {[dict exists $then $layer] ? [dict get $then $layer] : 0}]
      set b [expr {[dict exists $now $layer] ? [dict get $now $layer] : 0}]
      set format [expr {$layer eq "vias" ? "%s\t%d\t%d\t%s\t%d\t%d" : "%s\t%d\t%d\t%s\t%.2f\t%.2f"}]
      puts $stream [format $format $name $pins_then [llength [dict get $pins_after $name]] $layer $a $b]
    }
  }
  close $stream

  set stream [open $out/reports/change_slack.tsv w]
  puts $stream "pin\tcheck\tbefore_ps\tafter_ps\tstart_after\tend_after"
  dict for {pin checks} $after {
    foreach check {setup hold} {
      set then [lindex [dict get $before $pin $check] 0]
      lassign [dict get $checks $check] slack start end
      puts $stream [string map {\\ {}} "$pin\t$check\t$then\t$slack\t$start\t$end"]
    }
  }
  close $stream

  set stream [open $out/reports/change_summary.txt w]
  puts $stream "base $::env(CHANGE_BASE)"
  puts $stream "change $::env(CHANGE_FILE)"
  puts $stream "cells [llength $::change_order], moves [llength $::change_moves], nets changed [llength $changed]"
  foreach line $worst_before { puts $stream "before $line" }
  foreach line $worst_after { puts $stream "after $line" }
  close $stream
}
