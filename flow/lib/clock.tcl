# NET TRACING
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc is_clock_gate {instance} {
  return [string match ICG* [[$instance getMaster] getName]]
}

proc instance_centre {instance} {
  set box [$instance getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES
# Moves each clock gate that lies further than the limit from the centre of the registers it
# drives onto that centre. The legalizer then finds it a site.
proc place_clock_gates {limit} {
  set block [ord::get_db_block]
  set far [ord::microns_to_dbu $limit]
  set gates 0
  set moved 0
  set worst 0
  foreach instance [$block getInsts] {
    if {![is_clock_gate $instance]} {
      continue
    }
    incr gates
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$instance findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [instance_centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    lassign [instance_centre $instance] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $far} {
      set master [$instance getMaster]
      $instance setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
      incr moved
    }
  }
  puts [format "clock gates: %d, %d moved onto their registers, the furthest was %.1f um away" $gates $moved \
    [ord::dbu_to_microns $worst]]
}

# TRUNK
# The clock pin sits at the middle of the west edge and the tree's root near the centre of the
# registers. A strong buffer just inside the pin drives that trunk, so the port sees a short wire.
proc buffer_clock_trunk {port buffer inset} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
  lassign [pin_centre $bterm] x y
  set location [list [expr {[ord::dbu_to_microns $x] + $inset}] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell $buffer -load_pins $loads -location $location -buffer_name ${port}_trunk_buffer \
    -net_name ${port}_trunk
  puts "clock trunk: $port drives [llength $loads] loads through $buffer"
}

# MACRO CLOCKS
# The tree builder would put every SRAM on one macro tree, clocked far ahead of its flops. Their
# clock pins are taken off before the tree is built and hung on the register tree afterwards.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    set iterm [$instance findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 40 "macro [$instance getName] has no connected $pin_name pin"
    }
    lappend detached [list $instance [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "macro clocks: [llength $detached] clock pins detached"
  return $detached
}

# The staging flops of a macro drive its inputs directly or through buffers and inverters.
proc staging_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [net_driver $net]
      if {[lindex $driver 0] ne "pin"} {
        break
      }
      set instance [[lindex $driver 1] getInst]
      set master [$instance getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend flops $instance
        break
      }
      if {![regexp {^(BUF|INV)} [$master getName]]} {
        break
      }
      set net [[$instance findITerm A] getNet]
    }
  }
  return [lsort -unique $flops]
}

# The clock nets from a register's clock pin back to the root, with a flag for those behind a
# clock gate.
proc clock_path {net} {
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    lappend path $net
    if {[lindex $driver 0] ne "pin"} {
      break
    }
    set instance [[lindex $driver 1] getInst]
    set net [[$instance findITerm [expr {[is_clock_gate $instance] ? "CLK" : "A"}]] getNet]
  }

  set gated {}
  set behind_gate 0
  foreach net [lreverse $path] {
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "pin" && [is_clock_gate [[lindex $driver 1] getInst]]} {
      set behind_gate 1
    }
    lappend gated $behind_gate
  }
  return [list $path [lreverse $gated]]
}

# Each macro takes the clock of its staging flops one stage ahead of them, on the free part of the
# tree, because the macro clock must never be gated. A buffer beside the driver of that net takes
# the long wire to the macro pin, so that the tree above the staging flops keeps its own load.
proc hang_macro_clocks {detached pin_name buffer} {
  foreach entry $detached {
    lassign $entry macro original
    set leaves [dict create]
    set flops [staging_flops $macro]
    foreach flop $flops {
      dict incr leaves [[[$flop findITerm CLK] getNet] getName]
    }
    if {[dict size $leaves] == 0} {
      utl::error FLW 41 "macro [$macro getName] has no staging flops"
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]

    lassign [clock_path [[ord::get_db_block] findNet $leaf]] path gated
    set chosen ""
    for {set i 1} {$i < [llength $path]} {incr i} {
      if {![lindex $gated $i]} {
        set chosen [lindex $path $i]
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex $path end]
      set i [expr {[llength $path] - 1}]
    }
    if {[lindex $path end] ne [[ord::get_db_block] findNet $original]} {
      utl::error FLW 42 "macro [$macro getName]: its staging flops are not clocked from $original"
    }
    [$macro findITerm $pin_name] connect $chosen
    lassign [net_driver $chosen] kind driver
    if {$kind eq "pin"} {
      lassign [instance_centre [$driver getInst]] x y
    } else {
      lassign [pin_centre $driver] x y
    }
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [$macro getName]/$pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [$macro getName]_clock_buffer -net_name [$macro getName]_clock
    puts [format "macro clock %-20s on %-28s %d stages ahead of %d of its %d staging flops" \
      [$macro getName] [$chosen getName] $i [dict get $leaves $leaf] [llength $flops]]
  }
}

# SMALL GATED TREES
# The tree builder gives a gate that drives two nested gates a tree of two levels, which makes
# those registers the latest of the block and so sets the balancing target for all the others.
# Below a gate with few sinks its buffers are taken out again, so the gate drives them itself.
proc collapse_small_gated_trees {max_sinks} {
  set removed {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $instance]} {
      continue
    }
    set buffers {}
    set sinks 0
    set nets [list [[$instance findITerm GCLK] getNet]]
    while {$nets ne {}} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[string match clkbuf_* [$load getName]]} {
            lappend buffers [$load getName]
            lappend next [[$load findITerm Y] getNet]
          } elseif {![string match clkload* [$load getName]]} {
            incr sinks
          }
        }
      }
      set nets $next
    }
    if {$buffers ne {} && $sinks <= $max_sinks} {
      lappend removed {*}$buffers
    }
  }
  # remove_buffers with no names strips every buffer, the clock tree too.
  if {$removed ne {}} {
    remove_buffers {*}$removed
  }
  puts "small gated trees: [llength $removed] buffers removed below gates of at most $max_sinks sinks"
}

# LEAF BALANCING
# The register latencies of one clock, grouped by the cell that drives their clock pins.
proc clock_leaves {clock scene} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set leaves [dict create]
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $corners $scene]} {
      set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {[lindex $driver 0] eq "pin"} {
        dict lappend leaves [[[lindex $driver 1] getInst] getName] [sta::time_sta_ui [dict get $corners $scene]]
      }
    }
  }
  return $leaves
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc input_pin_of {instance} {
  return [expr {[is_clock_gate $instance] ? "CLK" : "A"}]
}

# The tree builder balances each gate's own tree, and its delay buffers set the gated trees
# against the free one, but the leaves still end up 100 ps apart. Its delay buffers are removed,
# and each early leaf gets delay buffers ahead of its driver until the mean latency of its
# registers is within half a step of the latest leaf's. Later rounds correct the step.
proc remove_tree_delays {} {
  set names {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [$instance getName]]} {
      lappend names [$instance getName]
    }
  }
  # remove_buffers with no names strips every buffer, the clock tree too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "clock balance: [llength $names] delay buffers of the tree builder removed"
}

proc balance_clock_leaves {clock scene buffer step rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means [dict map {leaf values} [clock_leaves $clock $scene] {mean $values}]
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set inserted 0
    dict for {leaf latency} $means {
      set count [expr {int(floor(($target - $latency) / $step + 0.5))}]
      if {$count < 1} {
        continue
      }
      set instance [$block findInst $leaf]
      set load [get_pins $leaf/[input_pin_of $instance]]
      lassign [instance_centre $instance] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $buffer -load_pins $load -location $location \
          -buffer_name ${clock}_delay_buffer_$added -net_name ${clock}_delay_$added
        incr added
        incr inserted
      }
    }
    puts [format "clock balance %s round %d: %d leaves from %.1f to %.1f ps against %.1f, %d delay buffers added" \
      $clock $round [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] $target $inserted]
    if {$inserted == 0} {
      break
    }
  }
  return $added
}

# CLOCK FIGURES
# Insertion and skew over the clock pins of the registers, from the latencies the port budgets use.
proc report_clock_figures {clock scene} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    utl::error FLW 43 "clock $clock reaches no register"
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $corners $scene]} {
      lappend times [sta::time_sta_ui [dict get $corners $scene]]
    }
  }
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %s at %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
    $clock $scene [llength $times] $minimum $maximum $mean [expr {$maximum - $minimum}]]
  return [list $minimum $maximum $mean]
}

proc report_macro_clocks {pin_name} {
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [[get_pins [$instance getName]/$pin_name] vertices] 0]
    set arrivals {}
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        lappend arrivals [format "%s %.1f ps" $corner [sta::time_sta_ui $time]]
      }
    }
    puts [format "macro clock %-20s arrives at %s" [$instance getName] [join $arrivals ", "]]
  }
}
