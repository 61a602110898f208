# CLOCK BALANCE OF RELEASE 1.3
# Release 1.3 balances the gate stage and the leaves together, so that a late leaf is not made
# stronger behind a gate that it then slows, and balances them once more on global-route wires, after
# the last change to any clock driver. These procedures are used by release 1.3's stages alone.

# The same cell in another threshold flavour. ASAP7's flavours share their footprints, so a swap
# needs no room and moves nothing.
proc flavour_twin {master_name flavour} {
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $master_name "_ASAP7_75t_$flavour" twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc flavour_of {master_name} {
  regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> flavour
  return $flavour
}

# The cell of the gate stage above a leaf: the clock gate, gate copy or branch buffer that drives its
# input, or "" when the upper tree drives it.
proc stage_above {instance} {
  set driver [net_driver [[$instance findITerm [input_pin_of $instance]] getNet]]
  if {[lindex $driver 0] ne "pin"} {
    return ""
  }
  set above [[lindex $driver 1] getInst]
  if {[is_clock_gate $above] || [string match *_branch_* [$above getName]]} {
    return $above
  }
  return ""
}

# The delay buffer ahead of a leaf, or ""
proc delay_above {instance} {
  set driver [net_driver [[$instance findITerm [input_pin_of $instance]] getNet]]
  if {[lindex $driver 0] ne "pin"} {
    return ""
  }
  set above [[lindex $driver 1] getInst]
  return [expr {[string match *_delay_buffer_* [$above getName]] ? $above : ""}]
}

# The worst slew at the clock pins that a cell drives: registers, gates and leaf buffer inputs.
proc driven_clock_slew {instance} {
  set pin [expr {[is_clock_gate $instance] ? "GCLK" : "Y"}]
  set net [[$instance findITerm $pin] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}

# Through the timing network, so that the parasitics estimator hears of the change: a swap made on
# the database alone after a global route left the estimator in a state that the resizer refused
# (EST-0104, run r16).
# The leaves aim at this quantile of their middles rather than the median: the latest leaves sit
# behind the upper tree's latest taps at the top of every ladder, so the others are brought up
# towards them, the early ones by delay buffers.
set balance_quantile 0.5
proc balance_target {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($::balance_quantile * [llength $sorted]))}]]
}

proc swap_master {instance master_name} {
  replace_cell [get_cells [$instance getName]] [lindex [get_lib_cells */$master_name] 0]
}

# ONE ROUND OF BALANCE
# Each leaf's middle (halfway between its earliest and latest register at the scene) is set
# against the target (the quantile above) of all leaves, moved by the leaf's offset. A leaf later than the tolerance is
# made faster: a notch up its ladder, and where the ladder ends, or where the gate above it is
# small, the gate above it is made faster first (a larger gate where it has room, then the SLVT
# flavour of the same footprint). A leaf earlier than the tolerance gets a notch down, unless the
# slew that it drives is at the bound. Gates above leaves that are all late, by more than the
# tolerance each, go to SLVT first, so that siblings move together. Returns the number of changes.
proc balance_round {clock scene tolerance ladder step max_slew offsets gate_ladder held {measured {}}} {
  set block [ord::get_db_block]
  set middles [expr {$measured ne {} ? $measured : [leaf_middles $clock $scene]}]
  set target [balance_target [dict values $middles]]
  set errors [dict create]
  dict for {leaf middle} $middles {
    dict set errors $leaf [expr {$middle - $target - ([dict exists $offsets $leaf] ? [dict get $offsets $leaf] : 0.0)}]
  }

  # Gates whose every leaf is late
  set gate_leaves [dict create]
  dict for {leaf error} $errors {
    set instance [$block findInst $leaf]
    if {[is_clock_gate $instance]} {
      continue
    }
    set above [stage_above $instance]
    if {$above ne ""} {
      dict lappend gate_leaves [$above getName] $error
    }
  }
  set changes 0
  set gates_changed [dict create]
  dict for {gate_name leaf_errors} $gate_leaves {
    if {[tcl::mathfunc::min {*}$leaf_errors] > $tolerance} {
      if {[speed_up_stage [$block findInst $gate_name] $gate_ladder $held]} {
        dict set gates_changed $gate_name 1
        incr changes
      }
    }
  }

  dict for {leaf error} $errors {
    if {abs($error) <= $tolerance} {
      continue
    }
    set instance [$block findInst $leaf]
    if {[is_clock_gate $instance]} {
      # A gate that drives its registers itself is its own leaf.
      if {$error > 0 && [speed_up_stage $instance $gate_ladder $held]} {
        incr changes
      }
      continue
    }
    set above [stage_above $instance]
    if {$above ne "" && [dict exists $gates_changed [$above getName]]} {
      continue
    }
    set master [[$instance getMaster] getName]
    set index [lsearch -exact $ladder $master]
    set delay [delay_above $instance]
    if {$error > 0 && $delay ne ""} {
      # A late leaf behind a delay buffer makes that buffer stronger first. A BUFx2 ahead of a large
      # leaf, and of the copies that a split hung on the same net, was the latest stage of all on
      # global-route wires.
      set delay_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
        BUFx8_ASAP7_75t_L}
      set step_index [lsearch -exact $delay_ladder [[$delay getMaster] getName]]
      if {$step_index >= 0 && $step_index < [llength $delay_ladder] - 1 && ![dict exists $held [$delay getName]]} {
        swap_master $delay [lindex $delay_ladder [expr {$step_index + 1}]]
        incr changes
        continue
      }
    }
    if {$error > 0} {
      # A leaf behind a gate smaller than the ladder's largest gate speeds the gate up first once
      # the leaf is past the middle of its own ladder.
      if {$above ne "" && [is_clock_gate $above] && $index >= [llength $ladder] / 2
          && [lsearch -exact $gate_ladder [[$above getMaster] getName]] < [llength $gate_ladder] - 2} {
        if {[speed_up_stage $above $gate_ladder $held]} {
          dict set gates_changed [$above getName] 1
          incr changes
          continue
        }
      }
      # A gate of release 1.1 held at a small size drives at most a BUFx8.
      set top [expr {[llength $ladder] - 1}]
      if {$above ne "" && [is_clock_gate $above] && [regexp {^ICGx[12]_} [[$above getMaster] getName]]} {
        set top [expr {min($top, max(0, [lsearch -exact $ladder BUFx8_ASAP7_75t_L]))}]
      }
      if {$index >= 0 && $index < $top} {
        set notches [expr {min(2, max(1, int($error / $step)))}]
        swap_master $instance [lindex $ladder [expr {min($index + $notches, $top)}]]
        incr changes
      } elseif {$above ne "" && [speed_up_stage $above $gate_ladder $held]} {
        dict set gates_changed [$above getName] 1
        incr changes
      }
    } else {
      set weakened 0
      if {$index > 0 && [driven_clock_slew $instance] <= $max_slew} {
        set notches [expr {min(2, max(1, int(-$error / $step)))}]
        swap_master $instance [lindex $ladder [expr {max($index - $notches, 0)}]]
        if {[driven_clock_slew $instance] > $max_slew + 3.0} {
          swap_master $instance $master
        } else {
          set weakened 1
          incr changes
        }
      }
      # A leaf that can't be made weaker slows an SLVT gate above it back to LVT, where every leaf
      # of that gate is early.
      if {!$weakened && $above ne "" && ![dict exists $gates_changed [$above getName]]
          && [flavour_of [[$above getMaster] getName]] eq "SL"
          && [tcl::mathfunc::max {*}[dict get $gate_leaves [$above getName]]] < 0} {
        swap_master $above [flavour_twin [[$above getMaster] getName] L]
        dict set gates_changed [$above getName] 1
        incr changes
      }
    }
  }
  set values [dict values $middles]
  puts [format "balance %s %s: %d leaves from %.1f to %.1f ps, target %.1f, %d changes" $clock $scene \
    [dict size $middles] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $changes]
  return $changes
}

# A gate-stage cell made faster by one step: a larger gate where it is not held (held gates are
# sized in place and take their size back where a held neighbour overlaps), a larger branch buffer,
# else its SLVT twin.
proc speed_up_stage {instance gate_ladder held} {
  set master [[$instance getMaster] getName]
  if {[is_clock_gate $instance]} {
    set index [lsearch -exact $gate_ladder $master]
    if {$index >= 0 && $index < [llength $gate_ladder] - 1 && ![dict exists $held [$instance getName]]} {
      swap_master $instance [lindex $gate_ladder [expr {$index + 1}]]
      return 1
    }
  }
  set branch_ladder {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  set index [lsearch -exact $branch_ladder $master]
  if {$index >= 0 && $index < [llength $branch_ladder] - 1} {
    swap_master $instance [lindex $branch_ladder [expr {$index + 1}]]
    return 1
  }
  if {[flavour_of $master] eq "L"} {
    set twin [flavour_twin $master SL]
    if {$twin ne ""} {
      swap_master $instance $twin
      return 1
    }
  }
  return 0
}

# CLOCK SLEW BOUND
# Every clock driver whose pins read over the bound at the scene is made stronger a notch a round:
# leaf and tree buffers up their ladder, gates up theirs where not held, else to SLVT. With split,
# a net past the last step is split. Returns the number of drivers changed. The pins judged are
# every clock sink pin but a macro's (sinks all), or only the registers' clock pins (sinks
# registers), which are the pins that sign-off bounds; a clock gate's clock pin counts as a tree pin.
set clock_split_count 0
proc bounded_clock_pin {iterm sinks} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set instance [$iterm getInst]
  if {[[$instance getMaster] isBlock]} {
    return 0
  }
  if {$sinks eq "all"} {
    return 1
  }
  return [expr {[[$instance getMaster] isSequential] && ![is_clock_gate $instance]}]
}

proc drives_upper_tree {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc bound_clock_slew {bound driver_ladder gate_ladder held rounds parasitics {split 0} {sinks all}} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -$parasitics
    set changed 0
    set stuck {}
    set worst_net ""
    set worst 0.0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
      }
      set driver ""
      set net_worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[bounded_clock_pin $iterm $sinks]} {
          set net_worst [expr {max($net_worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        }
      }
      if {$net_worst > $worst} {
        set worst $net_worst
        set worst_net [$net getName]
      }
      if {$driver eq "" || $net_worst <= $bound} {
        continue
      }
      set master [[$driver getMaster] getName]
      set index [lsearch -exact $driver_ladder $master]
      if {$index < 0 && [flavour_of $master] eq "SL"} {
        # An SLVT buffer off the ladder (a branch buffer) steps from its LVT twin's place.
        set index [lsearch -exact $driver_ladder [flavour_twin $master L]]
      }
      if {$index >= 0 && $index < [llength $driver_ladder] - 1 && ![dict exists $held [$driver getName]]} {
        swap_master $driver [lindex $driver_ladder [expr {$index + 1}]]
        incr changed
      } elseif {[is_clock_gate $driver] && [speed_up_stage $driver $gate_ladder $held]} {
        incr changed
      } elseif {$split && ![drives_upper_tree $net] && [delay_above $driver] eq ""} {
        lappend stuck $net
      } else {
        puts "clock slew: [$net getName] reads [format %.1f $net_worst] ps and its driver $master has no stronger step"
      }
    }
    # A net whose driver has no stronger step is cut in two, the far half on a copy of its driver,
    # so that its sinks stay at the same depth. A copy of a held gate is a new cell, an ICGx4 at
    # least. A driver behind a delay buffer is not split, since its copy would load that buffer. A
    # net that drives the tree builder's buffers is not cut, and is listed. The last level is cut:
    # left whole, tried on release 1.0's placement, its nets read up to 118 ps.
    foreach net $stuck {
      lassign [net_driver $net] kind driver
      set base [string map {. _ [ _ ] _ \\ {}} [[$driver getInst] getName]]
      set copy [split_clock_net $net $bound ${base}_split_[incr ::clock_split_count] 1]
      if {$copy ne ""} {
        if {[is_clock_gate $copy] && ![regexp {^ICGx[45]_} [[$copy getMaster] getName]]} {
          $copy swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
        }
        incr changed
      }
    }
    puts [format "clock slew round %d: worst %.1f ps (%s), %d drivers made stronger or split against %.1f ps" $round \
      $worst $worst_net $changed $bound]
    incr total $changed
    if {$changed == 0} {
      break
    }
  }
  return $total
}

# The worst clock pin slew at the scene, on the parasitics in memory, and the pins over a bound;
# sinks as in bound_clock_slew
proc clock_slew_over {bound {sinks all}} {
  set over {}
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[bounded_clock_pin $iterm $sinks]} {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $bound} {
          lappend over [list [$iterm getName] $slew]
        }
      }
    }
  }
  return [list $worst $over]
}

# EARLY LEAVES
# A leaf earlier than the target by more than the margin once its buffer is at the bottom of its
# ladder gets delay buffers ahead of it, one for each step of delay that it lacks, up to three.
proc delay_early_stages {clock scene margin cell step ladder offsets} {
  set block [ord::get_db_block]
  set middles [leaf_middles $clock $scene]
  set target [balance_target [dict values $middles]]
  set count 0
  foreach instance [$block getInsts] {
    if {[regexp "^${clock}_delay_buffer_(\\d+)\$" [$instance getName] -> number]} {
      set count [expr {max($count, [scan $number %d] + 1)}]
    }
  }
  set first $count
  set leaves 0
  dict for {leaf middle} $middles {
    set error [expr {$middle - $target - ([dict exists $offsets $leaf] ? [dict get $offsets $leaf] : 0.0)}]
    if {$error >= -$margin} {
      continue
    }
    set instance [$block findInst $leaf]
    set buffers [expr {min(3, max(1, int(round(-$error / $step))))}]
    set pin [input_pin_of $instance]
    lassign [instance_centre $instance] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set i 0} {$i < $buffers} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/$pin] -location $location \
        -buffer_name ${clock}_delay_buffer_$count -net_name ${clock}_delay_$count
      incr count
    }
    incr leaves
  }
  puts "clock balance $clock: $leaves leaves more than $margin ps early get [expr {$count - $first}] delay buffers ($cell)"
  return [expr {$count - $first}]
}

# CLOCK NETWORK SNAPSHOT
# Every clock cell with its size (the master without its flavour), place and orientation, and every
# clock net with its pins, sorted, so that two snapshots differ only where a cell was added, removed,
# moved or sized, or a net changed. A change of flavour alone, which the ECO stage's trim makes, keeps
# footprint and pins and does not show.
proc write_clock_snapshot {file} {
  lassign [clock_network {clk cfg_clk}] cells gates sinks
  set lines {}
  set nets [dict create]
  foreach instance [concat $cells $gates] {
    lassign [$instance getLocation] x y
    regsub {_ASAP7_75t_(L|SL|R)$} [[$instance getMaster] getName] {} size
    lappend lines [format "cell %s %s %d %d %s" [$instance getName] $size $x $y [$instance getOrient]]
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    lappend lines "net $name [join $pins { }]"
  }
  set channel [open $file w]
  puts $channel "# clock network of [ord::get_db_block] written by write_clock_snapshot (flow/lib/clock_balance.tcl)"
  puts $channel [join [lsort $lines] "\n"]
  close $channel
  puts "clock snapshot: [llength [concat $cells $gates]] cells, [dict size $nets] nets in $file"
}

# FLAVOUR TRIM
# On a routed database the last balance changes flavours only: ASAP7's LVT and SLVT twins have the
# same footprint and pins, so a swap needs no placement and no routing. A leaf later than the
# tolerance goes to SLVT, else its gate does; a leaf earlier than it goes back to LVT unless its slew
# would then pass the bound, else its gate does. Returns the number of swaps.
proc flavour_trim {clock scene tolerance offsets max_slew rounds} {
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set middles [leaf_middles $clock $scene]
    set target [balance_target [dict values $middles]]
    set swaps 0
    set touched [dict create]
    dict for {leaf middle} $middles {
      set error [expr {$middle - $target - ([dict exists $offsets $leaf] ? [dict get $offsets $leaf] : 0.0)}]
      if {abs($error) <= $tolerance} {
        continue
      }
      set instance [$block findInst $leaf]
      set above [expr {[is_clock_gate $instance] ? "" : [stage_above $instance]}]
      set from [expr {$error > 0 ? "L" : "SL"}]
      set to [expr {$error > 0 ? "SL" : "L"}]
      foreach cell [list $instance $above] {
        if {$cell eq "" || [dict exists $touched [$cell getName]]} {
          continue
        }
        set master [[$cell getMaster] getName]
        if {[flavour_of $master] ne $from} {
          continue
        }
        swap_master $cell [flavour_twin $master $to]
        if {$to eq "L" && [driven_clock_slew $cell] > $max_slew} {
          swap_master $cell $master
          continue
        }
        dict set touched [$cell getName] 1
        incr swaps
        break
      }
    }
    set values [dict values $middles]
    puts [format "flavour trim %s %s round %d: %d leaves from %.1f to %.1f ps, target %.1f, %d swaps" $clock $scene \
      $round [dict size $middles] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $swaps]
    incr total $swaps
    if {$swaps == 0} {
      break
    }
  }
  return $total
}
