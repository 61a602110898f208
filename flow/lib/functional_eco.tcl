# REGISTERS BY NAME
# Registers keep their RTL names through synthesis and layout, apart from the suffix that Yosys
# appends to a flop ($_DFF_P_ and the like) and the escapes of the database.
proc register_key {name} {
  return [lindex [split [string map {\\ {}} $name] $] 0]
}

proc is_register {master} {
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc registers_by_key {} {
  set registers [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    if {[is_register [$instance getMaster]]} {
      dict set registers [register_key [$instance getName]] $instance
    }
  }
  return $registers
}

proc write_instance_names {file} {
  set channel [open $file w]
  foreach instance [[ord::get_db_block] getInsts] {
    puts $channel "[$instance getName] [[$instance getMaster] getName]"
  }
  close $channel
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_of_pin {instance pin} {
  set iterm [$instance findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$instance getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# CONES
# The cone file of scripts/eco_cones.py names each net of the new netlist by number. A leaf net is
# found in the database: a register's output by the register's name, a port, a macro pin, a tie, or
# the output of an old gate that drives the same logic in both netlists. Every other net, and every
# cell of a cone, is new. Returns the new instances and the nets that
# lost a load to the sweep.
proc apply_functional_patch {prefix twins} {
  global eco_added eco_changed eco_cells eco_leaves
  set block [ord::get_db_block]
  set registers [registers_by_key]
  set nets [dict create]
  set created {}

  # NEW REGISTERS
  # Each new register is the scan twin of its synthesized flop. Its clock and scan enable come once
  # it is placed. SI takes its own D net until it joins a chain.
  foreach entry $eco_added {
    lassign $entry name master - d_id qn_id
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] [database_name $name]]
    dict set nets $qn_id [odb::dbNet_create $block [database_name ${prefix}_[register_key $name]]]
    [$flop findITerm QN] connect [dict get $nets $qn_id]
    dict set registers [register_key $name] $flop
    lappend created $flop
  }

  # LEAVES
  set tie_count 0
  foreach {id leaf} $eco_leaves {
    if {[dict exists $nets $id]} {
      continue
    }
    lassign $leaf kind name pin
    switch $kind {
      register - added {
        dict set nets $id [net_of_pin [dict get $registers $name] $pin]
      }
      port {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $name]
          $bterm connect $net
        }
        dict set nets $id $net
      }
      macro - cell {
        dict set nets $id [net_of_pin [$block findInst [database_name $name]] $pin]
      }
      const {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster \
          [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] ${prefix}_tie_$tie_count]
        set net [odb::dbNet_create $block ${prefix}_tie_net_$tie_count]
        [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
        dict set nets $id $net
        lappend created $tie
        incr tie_count
      }
    }
  }

  # CONE CELLS
  set index 0
  foreach entry $eco_cells {
    lassign $entry - master pins
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_cell_$index]
    foreach {pin id} $pins {
      if {![dict exists $nets $id]} {
        dict set nets $id [odb::dbNet_create $block ${prefix}_net_$index$pin]
      }
      [$cell findITerm $pin] connect [dict get $nets $id]
    }
    lappend created $cell
    incr index
  }

  # REGISTER INPUTS
  foreach entry $eco_added {
    lassign $entry name - - d_id
    set flop [dict get $registers [register_key $name]]
    [$flop findITerm D] connect [dict get $nets $d_id]
    [$flop findITerm SI] connect [dict get $nets $d_id]
  }
  set old_nets {}
  foreach entry $eco_changed {
    lassign $entry key d_id
    set flop [dict get $registers $key]
    set d [$flop findITerm D]
    lappend old_nets [$d getNet]
    $d disconnect
    $d connect [dict get $nets $d_id]
    puts "eco: register $key takes its new cone"
  }
  puts "eco: [llength $eco_added] registers added, [llength $eco_changed] changed,\
    [llength $eco_cells] cone cells and $tie_count ties placed"
  set loose_nets [sweep_dead_cells $old_nets]
  return [list $created $loose_nets]
}

# SWEEP
# Gates whose output no longer reaches a pin or port are removed, back from the old cones' nets.
# Returns the nets that lost a load and keep a driver, whose wires must be redrawn.
proc sweep_dead_cells {nets} {
  set removed 0
  set loose {}
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getBTerms] ne {}} {
      lappend loose $net
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
      lappend loose $net
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $nets [$iterm getNet]] < 0} {
        lappend nets [$iterm getNet]
      }
    }
    puts "eco: swept [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  puts "eco: $removed dead cells swept"
  return [lsort -unique $loose]
}

# SCAN CHAINS
# The scan path from a flop runs through its QN net, maybe through buffers that repair put on any
# branch of it, to the next SI pin or to the chain's output buffer. Returns that pin.
proc scan_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set instance [$iterm getInst]
        set master [$instance getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[is_buffer $master] && [string match scan* [$instance getName]]} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend next [[$instance findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# The chain a flop is on, by the scan_out port at its end
proc chain_of {flop} {
  for {set step 0} {$step < 600} {incr step} {
    set pin [scan_successor $flop]
    if {$pin eq ""} {
      utl::error FLW 65 "no scan path found after [$flop getName]"
    }
    set instance [$pin getInst]
    if {[[$pin getMTerm] getName] ne "SI"} {
      set net [[$instance findITerm Y] getNet]
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      utl::error FLW 64 "the scan path after [$flop getName] ends at [$instance getName], not at a scan output"
    }
    set flop $instance
  }
  utl::error FLW 66 "the scan path from [$flop getName] runs past 600 flops"
}

# Each new flop goes into the chain right after the register whose clock net it shares, so the
# shift path between them stays on one clock leaf. Returns the scan_out port of each chain that
# grew, once per flop.
proc insert_in_chains {pairs} {
  set grown {}
  foreach {flop sibling} $pairs {
    set successor [scan_successor $sibling]
    if {$successor eq ""} {
      utl::error FLW 60 "no scan path found after [$sibling getName]"
    }
    set port [chain_of $sibling]
    set tail [$successor getNet]
    $successor disconnect
    $successor connect [[$flop findITerm QN] getNet]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $tail
    lappend grown $port
    puts "scan: [register_key [$flop getName]] follows [register_key [$sibling getName]] on $port"
  }
  return $grown
}

proc write_grown_chain_report {old_report new_report grown} {
  set channel [open $old_report]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set out [open $new_report w]
  foreach line $lines {
    regexp {^chain +(\d+) +(\S+) +(\d+) flops, (.*)$} $line -> index clock length rest
    set added [llength [lsearch -all -exact $grown "scan_out\[$index\]"]]
    puts $out [format "chain %2d %-8s %4d flops, %s" $index $clock [expr {$length + $added}] $rest]
  }
  close $out
}

# PLACEMENT
# A new cell starts at the centre of the placed pins on its nets, taken again while some cells sit
# only among other new ones, and is then legalized with every other cell held.
proc place_near_loads {instances} {
  set pending $instances
  for {set round 0} {$round < 6 && $pending ne {}} {incr round} {
    set left {}
    foreach instance $pending {
      set x 0
      set y 0
      set count 0
      foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $instance && [$neighbour isPlaced]} {
            set box [$neighbour getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr x [$box xCenter]
          incr y [$box yCenter]
          incr count
        }
      }
      if {$count == 0} {
        lappend left $instance
        continue
      }
      $instance setLocation [expr {$x / $count}] [expr {$y / $count}]
      $instance setPlacementStatus PLACED
    }
    set pending $left
  }
  if {$pending ne {}} {
    utl::error FLW 61 "[llength $pending] new cells have no placed neighbour"
  }
}

# CLOCK LEAVES
# A placed new flop takes the clock net and scan enable of the nearest old register that the new
# netlist clocks from the same net, so it sits on that register's clock leaf. Returns each new flop
# with that register.
proc attach_new_flops {} {
  global eco_added
  set registers [registers_by_key]
  set pairs {}
  foreach entry $eco_added {
    lassign $entry name - candidates
    set flop [dict get $registers [register_key $name]]
    lassign [$flop getLocation] x y
    set best ""
    foreach key $candidates {
      set other [dict get $registers $key]
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    puts [format "eco: %s on clock net %s beside %s, %.1f um away" [register_key $name] \
      [[[$best findITerm CLK] getNet] getName] [register_key [$best getName]] [ord::dbu_to_microns $best_distance]]
    lappend pairs $flop $best
  }
  return $pairs
}

# FILL
# Fill and decap cells give way to the new cells and come back wherever they still fit, under their
# own names.
proc take_out_fill {} {
  set fill {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [[$instance getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} {
      lappend fill [list [$instance getName] $master {*}[$instance getLocation] [$instance getOrient]]
      odb::dbInst_destroy $instance
    }
  }
  puts "fill: [llength $fill] cells taken out"
  return $fill
}

proc put_back_fill {fill new_instances} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach instance $new_instances {
    set box [$instance getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped {}
  foreach entry $fill {
    lassign $entry name master x y orient
    set master [[ord::get_db] findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      lappend dropped $name
      continue
    }
    set instance [odb::dbInst_create $block $master $name]
    $instance setOrient $orient
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    incr restored
  }
  puts "fill: $restored cells put back, [llength $dropped] gave way to new cells: [join $dropped]"
  return $dropped
}

# CLOCK RULES FOR THE ROUTE
# The tree's non-default rules ask for double spacing on M1 to M3 too, where a clock net has only
# its pin landings, since the clock routes on M4 to M7. The router does not hold the landings to the
# rule while it routes them, but does when it reads the routing back. So for the route of a change
# the rules take each lower layer's own spacing, and get theirs back once it is done. Returns what
# restore_rule_spacing needs.
proc relax_rule_spacing {layers} {
  set saved {}
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    foreach name $layers {
      set layer [[ord::get_db_tech] findLayer $name]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
        lappend saved [list $layer_rule [$layer_rule getSpacing]]
        $layer_rule setSpacing [$layer getSpacing]
      }
    }
  }
  puts "clock rules: [llength $saved] layer rules take the layer's own spacing on [join $layers {, }]"
  return $saved
}

proc restore_rule_spacing {saved} {
  foreach entry $saved {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
  }
}
