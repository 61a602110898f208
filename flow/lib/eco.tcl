# CHANGES
# The master, location and nets of every instance, to find what a repair changed. A pin swap or a
# removed buffer changes only the nets.
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach instance [[ord::get_db_block] getInsts] {
    dict set snapshot [$instance getName] [instance_state $instance]
  }
  return $snapshot
}

proc instance_state {instance} {
  set nets {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$instance getMaster] getName] {*}[$instance getLocation] $nets]
}

# New, resized or moved instances
proc changed_instances {snapshot} {
  set changed {}
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {![dict exists $snapshot $name]
        || [lrange [dict get $snapshot $name] 0 2] ne [lrange [instance_state $instance] 0 2]} {
      lappend changed $instance
    }
  }
  return $changed
}

# Every net of a new, resized or moved instance, and the old and new net of a pin that changed
# nets
proc changed_nets {snapshot} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach instance [$block getInsts] {
    set name [$instance getName]
    set now [instance_state $instance]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    set moved [expr {![dict exists $snapshot $name] || [lrange [dict get $snapshot $name] 0 2] ne [lrange $now 0 2]}]
    set before [expr {[dict exists $snapshot $name] ? [lindex [dict get $snapshot $name] 3] : {}}]
    foreach net_name [lindex $now 3] old_name $before {
      if {$moved || $net_name ne $old_name} {
        foreach candidate [list $net_name $old_name] {
          if {$candidate ne ""} {
            dict set nets $candidate 1
          }
        }
      }
    }
  }
  set changed {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend changed $net
    }
  }
  return $changed
}

# PORT BUFFERS
# A port is bare when logic meets it directly: an input that reaches any cell other than a buffer
# or inverter, or an output whose driver is no buffer or inverter. The clocks, the static ports and
# the outputs of tie cells carry no signal and are left alone.
proc bare_ports {exempt_ports} {
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $exempt_ports} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$port getName]]]] ne "X"} {
      continue
    }
    set direction [$port getIoType]
    foreach iterm [$net getITerms] {
      set meets [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {$meets && ![is_buffer [[$iterm getInst] getMaster]]} {
        lappend bare $port
        break
      }
    }
  }
  return $bare
}

# The buffer goes beside the port for an input and beside the driver for an output, so that it
# drives the long wire in both cases.
proc buffer_bare_ports {buffer exempt_ports} {
  set count 0
  foreach port [bare_ports $exempt_ports] {
    set net [$port getNet]
    set anchor [$port getBBox]
    if {[$port getIoType] eq "OUTPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set anchor [$iterm getBBox]
        }
      }
    }
    set location [list [ord::dbu_to_microns [$anchor xCenter]] [ord::dbu_to_microns [$anchor yCenter]]]
    set name [$port getName]
    insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer_$count -net_name port_net_$count
    puts "port buffers: $name buffered at $location"
    incr count
  }
  puts "port buffers: $count ports buffered"
  return $count
}

# LEGALIZATION
# Only new and resized cells may move, so the routed neighbours keep their wires.
proc place_changed_cells {changed} {
  set movable [dict create]
  foreach instance $changed {
    dict set movable [$instance getName] 1
  }
  set locked {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && ![dict exists $movable [$instance getName]]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
}

# UNROUTING
proc signal_nets_of {instances} {
  set nets [dict create]
  foreach instance $instances {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc unroute_nets {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $nets]
}

# DETAILED ROUTE OF THE CHANGES
# The router's own schedule makes two incremental passes over the whole die, about 45 minutes each
# here, which never rip up an untouched neighbour, and only then turns to DRC mode, which cleared
# the new landings' clashes with neighbours in run r07c. So one incremental pass routes the open
# nets and every pass after it runs in DRC mode. The steps take the size, offset, maze iterations,
# the DRC, marker and fixed-shape costs, the marker decay, the rip-up mode (3 incremental, 0 DRC)
# and whether to follow the guides.
proc route_open_passes {violations_file} {
  detailed_route -output_drc $violations_file -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    drt::step_dr 7 $offset 8 8 32 16 0.95 0 0
  }
  drt::step_end
}

# A pin that lost its access point stops the router (DRT-1231), also on nets that the ECO did not
# touch. The nets of that pin's cell are unrouted as well and the route is run once more. Returns
# the router's own count of violations.
proc route_open_nets {violations_file} {
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {route_open_passes $violations_file} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [drt::detailed_route_num_drvs]
    }
    set blocked {}
    foreach {- name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $log] {
      set instance [[ord::get_db_block] findInst $name]
      if {$instance ne "NULL"} {
        lappend blocked $instance
      }
    }
    if {$round > 1 || $blocked eq {}} {
      error $message
    }
    puts "eco route: [unroute_nets [signal_nets_of $blocked]] more nets unrouted on [llength $blocked] cells without pin access"
  }
}

# CLOCK SINK SLEW
# A tree buffer can be left driving sinks far from it: in run r08 one gated leaf's buffer drove
# seven registers over about 85 um, and its wire alone took their clock edge from 16 ps to 70 ps at
# SS, over the 60 ps that sign-off allows on a register's clock pin at TT. For each clock net with
# register or clock-gate pins over the limit at the worst corner, one buffer is inserted halfway from
# the driver to the centre of those pins, and drives them alone. That halves the wire on each side,
# which quarters its RC. Macro clock pins have the macros' own slew limit, and the tree's buffers
# and dummy loads are not sinks. Returns the number of buffers inserted.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock]
                && ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}]
}

proc repair_clock_sink_slew {buffer limit_ps} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[is_clock_sink $iterm]} {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew > $limit_ps} {
          lappend over $iterm
        }
      }
    }
    if {$driver eq "" || $over eq {}} {
      continue
    }
    set x 0
    set y 0
    set pins {}
    foreach iterm $over {
      set box [$iterm getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      lappend pins [get_pins [$iterm getName]]
    }
    set box [$driver getBBox]
    set x [expr {([$box xCenter] + $x / [llength $over]) / 2}]
    set y [expr {([$box yCenter] + $y / [llength $over]) / 2}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell $buffer -load_pins $pins -location $location \
      -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
    puts "clock slew: [llength $over] sinks of [$net getName] over $limit_ps ps, buffer at $location"
    incr count
  }
  puts "clock slew: $count buffers inserted"
  return $count
}
