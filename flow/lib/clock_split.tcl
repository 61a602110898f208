# CLOCK SINK SLEW BY SPLITTING
# Release 1.3's tree stage splits the clock nets that no stronger driver brings within its bound.
# scripts/clock_split_trial.tcl tries it against repair_clock_sink_slew (flow/lib/eco.tcl) on a routed
# database of 1.2 (run record r17).
#
# repair_clock_sink_slew puts a buffer ahead of the sinks that are over the bound, which delays
# them by a stage against the rest of their net. On an upper tree net those sinks are clock gates,
# so whole gates and their leaves came out a stage late (run r16: 900 registers at 264 to 292 ps
# at SS against a median of 246 ps, and the hold misses of the input stream). Here the net is cut
# in two along its longer side, and the half farther from the driver goes to a copy of the driver,
# fed from the same input net and placed halfway to that half. Its sinks stay at the same depth of
# the tree, and both halves carry half the wire.

# Splits one clock net whose register or gate clock pins reach over the bound, and returns the
# copy, or "" when the net is within the bound or can't be split. With all_pins, the inputs of
# clock buffers count too.
proc split_clock_net {net limit_ps name {all_pins 0}} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {$all_pins ? ![[[$iterm getInst] getMaster] isBlock] : [is_clock_sink $iterm]} {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
  }
  if {$driver eq "" || $worst <= $limit_ps || [llength $loads] < 2} {
    return ""
  }
  set instance [$driver getInst]
  set master [$instance getMaster]
  if {[$master isBlock]} {
    return ""
  }
  lassign [split_pins $loads 1] low high
  lassign [instance_centre $instance] driver_x driver_y
  lassign [cluster_centre $low] low_x low_y
  lassign [cluster_centre $high] high_x high_y
  set far [expr {abs($high_x - $driver_x) + abs($high_y - $driver_y) >= abs($low_x - $driver_x) + abs($low_y - $driver_y)
                 ? $high : $low}]

  set copy [odb::dbInst_create $block $master $name]
  if {$copy eq "NULL"} {
    utl::error FLW 80 "can't create the clock driver copy $name"
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [cluster_centre $far] far_x far_y
  $copy setLocation [expr {($driver_x + $far_x) / 2 - [$master getWidth] / 2}] \
    [expr {($driver_y + $far_y) / 2 - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  puts [format "clock split: %s (%s) at %.1f ps, %d of %d loads to %s" [$net getName] [$master getName] \
    $worst [llength $far] [llength $loads] $name]
  return $copy
}

# One pass over every clock net. The copies are named clock_split_N, counting on from the copies
# already in the design. Returns the new copies.
proc split_clock_nets {limit_ps} {
  set block [ord::get_db_block]
  set next 0
  foreach instance [$block getInsts] {
    if {[regexp {^clock_split_(\d+)$} [$instance getName] -> number]} {
      set next [expr {max($next, $number + 1)}]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  set copies {}
  foreach net $nets {
    set copy [split_clock_net $net $limit_ps clock_split_$next]
    if {$copy ne ""} {
      lappend copies $copy
      incr next
    }
  }
  puts "clock split: [llength $copies] drivers copied"
  return $copies
}
