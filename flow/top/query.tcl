proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} { lappend tiles $inst }
  }
  if {[llength $tiles] != 8} { error "found [llength $tiles] instances of $::tile_master, not 8" }
  return $tiles
}

# the other end of a net, seen through at most one buffer
proc far_ends {net} {
  set ends [$net getITerms]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[[$output getNet] getITerms]
        }
      }
    }
  }
  return $ends
}

proc port_nets {net} {
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] && [$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend ports {*}[[$input getNet] getBTerms]
        }
      }
    }
  }
  return $ports
}

# tile t drives global bank t, so its bank_req_sel[0] reaches port bank_req_sel[t]
proc tile_index {inst} {
  set net [[$inst findITerm {bank_req_sel[0]}] getNet]
  foreach port [port_nets $net] {
    if {[regexp {^bank_req_sel\[(\d+)\]$} [$port getName] -> bank]} { return $bank }
  }
  error "[$inst getName] drives no bank_req_sel port"
}

proc port_tile_pin {port} {
  set net [$port getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [far_ends $net] {
    if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} { return $iterm }
  }
  return ""
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] { return [[$box getTechLayer] getName] }
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock gate whose output is the tile's clock
proc root_gate {tile} {
  set net [[$tile findITerm clk] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clock of [$tile getName] comes from no clock gate"
  }
  return [$driver getInst]
}

# the register behind a pin, through inverters and buffers
proc register_driving {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc registers_loading {net} {
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[registers_loading [$output getNet]]
        }
      }
    }
  }
  return $registers
}

# registers that drive the tile's insertion ports and reset, capture its counts and busy, or enable its root gate
proc slice_registers {tile} {
  set registers {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(ins_valid|ins_bank|ins_addr|rst_n)} $name]} {
      lappend registers [register_driving $net]
    } elseif {[regexp {^(cnt_retired|busy)} $name]} {
      lappend registers {*}[registers_loading $net]
    }
  }
  lappend registers [register_driving [[[root_gate $tile] findITerm ENA] getNet]]
  set result {}
  foreach inst [lsort -unique $registers] {
    if {$inst ne "" && [[$inst getMaster] getName] ne $::tile_master} { lappend result $inst }
  }
  return $result
}

# each tile's clock pin against the top registers' mean arrival, by corner
proc report_tile_clocks {file} {
  set lines {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set mean [mean_clock_arrival clk $corner]
    lappend lines [format "%s: top registers' mean arrival %.1f ps" $corner $mean]
    foreach tile [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [tile_instances]] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins [$tile getName]/clk]]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [$tile getName]/clk" }
      lappend lines [format "  %s clock pin %.1f to %.1f ps" [$tile getName] $early $late]
    }
  }
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}

# Buffers that repair adds between a bank port and its tile pin join no
# group, so the strip fences kept them out and they went to the spine, across
# the tile from their pins. Each buffer on such a path joins its port's strip.
proc strip_buffers {} {
  set block [ord::get_db_block]
  set die_h [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set added 0
  foreach port [$block getBTerms] {
    if {![string match bank_* [$port getName]]} { continue }
    set edge [expr {[ord::dbu_to_microns [[$port getBBox] yMin]] > $die_h / 2 ? "north" : "south"}]
    set group [$block findGroup strip_$edge]
    set nets [list [$port getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
      dict set seen [$net getName] 1
      # only nets between the port and its tile, with nothing else on them
      set buffers {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend buffers $iterm
        } elseif {[$master getName] ne $::tile_master} {
          set buffers {}
          break
        }
      }
      foreach iterm $buffers {
        set inst [$iterm getInst]
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr added
        }
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  puts "strips: $added buffers joined the strip of their bank port"
  return $added
}
