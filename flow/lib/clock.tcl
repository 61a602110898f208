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

# GATE DRIVE
# Below a gate with a small tree, the builder puts one buffer that drives only a few others. The
# gate is sized up to drive those itself, which takes one stage off the latest registers.
proc drive_gated_trees {gate_cell max_fanout} {
  set removed {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $instance]} {
      continue
    }
    set loads {}
    foreach iterm [[[$instance findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} {
      continue
    }
    set buffer [lindex $loads 0]
    set fanout 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr fanout
      }
    }
    if {$fanout <= $max_fanout} {
      lappend removed [$buffer getName]
      $instance swapMaster [[ord::get_db] findMaster $gate_cell]
    }
  }
  if {$removed ne {}} {
    remove_buffers {*}$removed
  }
  puts "gate drive: [llength $removed] gates sized to $gate_cell in place of the buffer below them"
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

proc input_pin_of {instance} {
  return [expr {[is_clock_gate $instance] ? "CLK" : "A"}]
}

# The tree builder balances each gate's own tree, and its delay buffers set the gated trees
# against the free one, but the leaves still end up 100 ps apart. Its delay buffers are removed,
# and balance_clock_leaves sets the leaves against each other instead.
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

# A whole BUFx4 shifts a leaf by 24 to 32 ps, so rounding to whole buffers left the leaf midpoints
# 40 ps apart. Each early leaf instead gets a chain of BUFx4 and, next to its driver, one trim
# buffer whose size sets the last few picoseconds. The delays below were measured ahead of a
# BUFx24 leaf driver at SS. Every round measures the leaves again and rebuilds the chain of each
# leaf that is off by more than the tolerance, so that siblings which sped up are caught too.
set chain_buffer BUFx4_ASAP7_75t_L
set chain_step 24.0
set chain_first 28.0
set trim_buffers {
  BUFx6f_ASAP7_75t_L 16.8
  BUFx4f_ASAP7_75t_L 19.0
  BUFx3_ASAP7_75t_L 20.7
  BUFx5_ASAP7_75t_L 24.0
  BUFx2_ASAP7_75t_L 24.5
}

# The chain, as cells from the driver's side, that comes nearest to a wanted delay
proc delay_chain {wanted} {
  set best {}
  set best_error [expr {abs($wanted)}]
  for {set count 0} {$count <= 12} {incr count} {
    if {$count > 0} {
      set delay [expr {$::chain_first + ($count - 1) * $::chain_step}]
      if {abs($wanted - $delay) < $best_error - 0.5} {
        set best [lrepeat $count $::chain_buffer]
        set best_error [expr {abs($wanted - $delay)}]
      }
    }
    foreach {cell trim} $::trim_buffers {
      set delay [expr {$trim + $count * $::chain_step}]
      if {abs($wanted - $delay) < $best_error - 0.5} {
        set best [concat [lrepeat $count $::chain_buffer] $cell]
        set best_error [expr {abs($wanted - $delay)}]
      }
    }
  }
  return $best
}

# The expected delay of a chain, as cells from the driver's side
proc chain_delay {cells} {
  if {$cells eq {}} {
    return 0.0
  }
  set last [lindex $cells end]
  set count [expr {[llength $cells] - 1}]
  if {$last eq $::chain_buffer} {
    return [expr {$::chain_first + $count * $::chain_step}]
  }
  return [expr {[dict get $::trim_buffers $last] + $count * $::chain_step}]
}

# The balancing buffers ahead of a leaf driver, nearest first
proc leaf_chain {clock instance} {
  set names {}
  set net [[$instance findITerm [input_pin_of $instance]] getNet]
  while {1} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      break
    }
    set buffer [[lindex $driver 1] getInst]
    if {![string match ${clock}_delay_buffer_* [$buffer getName]]} {
      break
    }
    lappend names [$buffer getName]
    set net [[$buffer findITerm A] getNet]
  }
  return $names
}

proc balance_clock_leaves {clock scene tolerance rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set middles [dict map {leaf values} [clock_leaves $clock $scene] \
      {expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}}]

    # target: the latest leaf without a chain
    set free {}
    dict for {leaf middle} $middles {
      if {[leaf_chain $clock [$block findInst $leaf]] eq {}} {
        lappend free $middle
      }
    }
    set target [tcl::mathfunc::max {*}$free]

    set rebuilt 0
    set removed 0
    set inserted 0
    set worst 0.0
    dict for {leaf middle} $middles {
      set error [expr {$target - $middle}]
      set worst [expr {max($worst, abs($error))}]
      if {abs($error) <= $tolerance} {
        continue
      }
      set instance [$block findInst $leaf]
      set chain [leaf_chain $clock $instance]
      if {$chain eq {} && $error < 0} {
        continue
      }
      set masters [lreverse [lmap name $chain {[[$block findInst $name] getMaster] getName}]]
      set cells [delay_chain [expr {[chain_delay $masters] + $error}]]
      if {$masters eq $cells} {
        continue
      }
      if {$chain ne {}} {
        remove_buffers {*}$chain
        incr removed [llength $chain]
      }
      set load [get_pins $leaf/[input_pin_of $instance]]
      lassign [instance_centre $instance] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins $load -location $location \
          -buffer_name ${clock}_delay_buffer_$added -net_name ${clock}_delay_$added
        incr added
        incr inserted
      }
      incr rebuilt
    }
    puts [format "clock balance %s round %d: %d leaves from %.1f to %.1f ps against %.1f, worst error %.1f, %d chains rebuilt (%d buffers removed, %d added)" \
      $clock $round [dict size $middles] [tcl::mathfunc::min {*}[dict values $middles]] \
      [tcl::mathfunc::max {*}[dict values $middles]] $target $worst $rebuilt $removed $inserted]
    if {$rebuilt == 0} {
      break
    }
  }
  set count 0
  foreach instance [$block getInsts] {
    if {[string match ${clock}_delay_buffer_* [$instance getName]]} {
      incr count
    }
  }
  puts "clock balance $clock: $count delay buffers"
  return $count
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
