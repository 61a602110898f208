# PORT REGISTERS
# The flop that a port reaches first, through at most three cells of logic (a load enable or a
# reset gate sits between many ports and their registers). Inputs are followed to a D pin, outputs
# back from the port to the flop that drives it.
proc port_register {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        set master [$instance getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {$input && [$iterm isInputSignal]} {
          if {[$master isSequential]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              return $instance
            }
            continue
          }
          foreach output [$instance getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } elseif {!$input && [$iterm isOutputSignal]} {
          if {[$master isSequential]} {
            return $instance
          }
          foreach pin [$instance getITerms] {
            if {[$pin isInputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc is_exempt {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves each port register to just inside its pin and holds it there through global placement,
# which would otherwise pull it towards the logic it feeds. Returns the registers so that they can
# be released to the legalizer.
proc place_port_registers {exempt depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set inset [ord::microns_to_dbu $depth]
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [is_exempt [$bterm getName] $exempt]} {
      continue
    }
    set register [port_register $bterm]
    if {$register eq "" || [lsearch -exact $placed $register] >= 0} {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lassign [pin_centre $bterm] x y
    set master [$register getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[$pin yMax] >= [$die yMax]} {
      set location [list [expr {$x - $width / 2}] [expr {[$pin yMin] - $inset - $height}]]
    } elseif {[$pin yMin] <= [$die yMin]} {
      set location [list [expr {$x - $width / 2}] [expr {[$pin yMax] + $inset}]]
    } elseif {[$pin xMin] <= [$die xMin]} {
      set location [list [expr {[$pin xMax] + $inset}] [expr {$y - $height / 2}]]
    } else {
      set location [list [expr {[$pin xMin] - $inset - $width}] [expr {$y - $height / 2}]]
    }
    $register setLocation {*}$location
    $register setPlacementStatus FIRM
    lappend placed $register
  }
  puts "port registers: [llength $placed] held beside their pins"
  return $placed
}

# PORT BUFFERS
# Every signal port meets a buffer first. buffer_ports passes over inputs under case analysis, so
# each port is buffered by insert_buffer instead. A port that synthesis already buffered is left
# alone, as is an output held by a tie cell.
proc buffer_signal_ports {buffer exempt} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [is_exempt [$bterm getName] $exempt]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$input && [$iterm isInputSignal] && ![string match BUF* $master]} {
        set bare 1
      } elseif {!$input && [$iterm isOutputSignal] && ![regexp {^(BUF|TIE)} $master]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set base [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -buffer_name ${base}_port_buffer \
      -net_name ${base}_port
    incr count
  }
  puts "port buffers: $count ports buffered"
  return $count
}
