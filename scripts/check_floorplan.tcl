source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/ports.tcl
source flow/crabapple_psm/setup.tcl
source [expr {[info exists ::env(SCAN_SETTINGS)] ? $::env(SCAN_SETTINGS) : "flow/crabapple_psm/scan.tcl"}]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : [stage_file place odb]}]
set floorplan_database [expr {[info exists ::env(FLOORPLAN_DATABASE)] ? $::env(FLOORPLAN_DATABASE) : [stage_file floorplan odb]}]
read_db $database
set block [ord::get_db_block]

set failures 0
proc result {name passed text} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}]
}

# Every routed shape of a signal net as {bottom level, top level, top layer, kind, box in um}. A
# wire segment has one level, a via the two that it joins.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend shapes [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] \
            [[$via getTopLayer] getName] via {*}[box_microns $shape]]
        } else {
          set layer [$path_shape cget -layer]
          lappend shapes [list [$layer getRoutingLevel] [$layer getRoutingLevel] [$layer getName] wire \
            {*}[box_microns $shape]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] \
          [[$via getTopLayer] getName] via {*}[box_microns $box]]
      } else {
        set layer [$box getTechLayer]
        lappend shapes [list [$layer getRoutingLevel] [$layer getRoutingLevel] [$layer getName] wire {*}[box_microns $box]]
      }
    }
  }
  return $shapes
}

# The flop that a port reaches first, as the flow's port_register finds it, except that buffers,
# inverters and hold cells are passed without limit, because the routed database has chains of hold
# buffers on its inputs. Other logic still counts to three cells.
proc buffered_port_register {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set behind_logic {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net [lindex $nets $index]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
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
        } elseif {!$input && [$iterm isOutputSignal]} {
          if {[$master isSequential]} {
            return $instance
          }
        } else {
          continue
        }
        foreach pin [$instance getITerms] {
          if {$input ? [$pin isOutputSignal] : [$pin isInputSignal]} {
            if {[is_buffer $master]} {
              lappend nets [$pin getNet]
            } else {
              lappend behind_logic [$pin getNet]
            }
          }
        }
      }
    }
    set nets $behind_logic
  }
  return ""
}

# A net and the nets that it drives through buffers, inverters and hold cells, which the routed
# database has on the shift path.
proc buffered_fanout {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set instance [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer [$instance getMaster]]} {
        set output [[$instance findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc scan_inputs_on {nets} {
  set flops {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return $flops
}

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# UTILIZATION
# Read from the floorplan's own database, before repair adds buffers.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
set floorplan_area 0.0
foreach instance [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || ([$master isCore] && ![string match TAPCELL* [$master getName]])} {
    set floorplan_area [expr {$floorplan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set floorplan_core [[[$floorplan_db getChip] getBlock] getCoreArea]
set floorplan_utilization [expr {100.0 * $floorplan_area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
result utilization [expr {abs($floorplan_utilization - 48.0) <= 4.0}] \
  [format "%.1f%% of the core at the floorplan (cells and macros, taps left out), target 48 +/- 4" $floorplan_utilization]
result placed_utilization 1 [format "%.1f%% of the core in this database, taps and any fill included" [report_utilization]]

# OUTLINE
set aspect [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - 1.5) <= 0.015}] \
  [format "%.2f x %.2f um, %.3f:1 east-west to north-south, target 1.5:1" $die_width $die_height $aspect]

# KEEP-OUT
set keepout [list [expr {$die_x1 - 20.0}] $die_y0 $die_x1 [expr {$die_y0 + 20.0}]]
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_microns [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
result keepout_placement $blocked "hard placement blockage over the south-east 20 x 20 um"
foreach layer {M1 M2 M3 M4} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [covers [box_microns [$obstruction getBBox]] $keepout]} {
      set blocked 1
    }
  }
  result keepout_$layer $blocked "routing blockage on $layer over the keep-out"
}
set inside {}
foreach instance [$block getInsts] {
  if {[$instance isPlaced] && [overlaps [box_microns [$instance getBBox]] $keepout]} {
    lappend inside [$instance getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_microns [$row getBBox]] $keepout]} {
    lappend inside "row [$row getName]"
  }
}
result keepout_cells [expr {$inside eq {}}] "[llength $inside] cells or rows inside the keep-out [lrange $inside 0 4]"
# A via counts when its lower layer is M4 or below.
set wired {}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes [net_shapes $net]
  if {$shapes ne {}} {
    incr routed_nets
  }
  foreach shape $shapes {
    if {[lindex $shape 0] <= 4 && [overlaps [lrange $shape 4 7] $keepout]} {
      lappend wired [format "%s on %s at %.2f %.2f" [$net getName] [lindex $shape 2] {*}[lrange $shape 4 5]]
      break
    }
  }
}
result keepout_wires [expr {$wired eq {}}] \
  "[llength $wired] of $routed_nets routed signal nets on M1 to M4 inside the keep-out [lrange $wired 0 4]"

# PINS
# Each interface has its edge and span, and the output stream stays west of the keep-out.
set edges {
  s_axis_* north 80 220
  m_axis_* south 110 205
  * west 0 1e9
}
set misplaced {}
set counts [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set edge [expr {$y1 >= $die_y1 - 1e-3 ? "north" : $y0 <= $die_y0 + 1e-3 ? "south" : $x0 <= $die_x0 + 1e-3 ? "west" : "east"}]
  dict incr counts $edge
  foreach {pattern want low high} $edges {
    if {[string match $pattern $name]} {
      set along [expr {$want in {north south} ? $x : $y}]
      if {$edge ne $want || $along < $low || $along > $high} {
        lappend misplaced [format "%s on the %s edge at %.1f %.1f" $name $edge $x $y]
      } elseif {$want eq "south" && $x >= [lindex $keepout 0]} {
        lappend misplaced [format "%s beside the keep-out at %.1f" $name $x]
      }
      break
    }
  }
}
result pins [expr {$misplaced eq {}}] "[llength $misplaced] misplaced ([dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west, [dict get $counts east] east) [lrange $misplaced 0 4]"

# PORT REGISTERS
# Inputs that drive nothing and outputs tied to a constant need no register.
set missing {}
set unused 0
set constant 0
set worst 0.0
set worst_port ""
# Thirty microns is a few rows and flop widths, as far as the legalizer moves a register that
# was held at its pin.
set limit 30.0
set far 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[is_exempt $name $unregistered_ports] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set register [buffered_port_register $bterm]
  if {$register eq ""} {
    set net [$bterm getNet]
    set loads {}
    if {$net ne "NULL"} {
      set loads [$net getITerms]
    }
    if {[$bterm getIoType] eq "INPUT" && $loads eq {}} {
      incr unused
    } elseif {[$bterm getIoType] eq "OUTPUT" && [llength $loads] == 1
              && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      incr constant
    } else {
      lappend missing $name
    }
    continue
  }
  lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  lassign [box_microns [$register getBBox]] rx0 ry0 rx1 ry1
  set distance [expr {abs(($x0 + $x1 - $rx0 - $rx1) / 2) + abs(($y0 + $y1 - $ry0 - $ry1) / 2)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_port "$name to [$register getName]"
  }
  if {$distance > $limit} {
    incr far
  }
}
result port_registers [expr {$missing eq {}}] \
  "[llength $missing] ports without a register ($unused unused inputs and $constant constant outputs need none) [lrange $missing 0 4]"
result port_distance [expr {$far == 0}] [format "worst %.1f um (%s), %d ports over %.0f um" $worst $worst_port $far $limit]

# MACROS
set faults {}
set shot [instances_of fakeram_256x128]
set luma [instances_of fakeram7_64x256]
set queue [instances_of fakeram7_64x28]
if {[llength $shot] != 4 || [llength $luma] != 2 || [llength $queue] != 1} {
  lappend faults "expected 4 shot, 2 luma and 1 queue macro"
}
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks [$block findTrackGrid $m4]
set m4_rows [$m4_tracks getGridY]
set m4_offset [lindex $m4_rows 0]
set m4_pitch [expr {[lindex $m4_rows 1] - $m4_offset}]
foreach macro [concat $shot $luma $queue] {
  set name [$macro getName]
  if {![$macro isFixed]} {
    lappend faults "$name not fixed"
  }
  lassign [$macro getLocation] x y
  if {$x % [[ord::get_db_tech] getManufacturingGrid] || $y % [[ord::get_db_tech] getManufacturingGrid]} {
    lappend faults "$name off the manufacturing grid"
  }
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_offset) % $m4_pitch} {
      lappend faults "$name/[[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
}
set previous_east ""
foreach macro $shot {
  lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
  if {[$macro getOrient] ne "R0"} { lappend faults "[$macro getName] is [$macro getOrient], not R0" }
  if {abs($y0 - $core_y0 - 35.0) > 2.0 || abs($y1 - $core_y0 - 119.0) > 2.0} {
    lappend faults [format "%s spans y %.1f to %.1f" [$macro getName] $y0 $y1]
  }
  set west_room [expr {$previous_east eq "" ? $x0 - $core_x0 : $x0 - $previous_east}]
  if {$west_room < 12.0 - 0.1} {
    lappend faults [format "%s has a %.1f um channel on its pin side" [$macro getName] $west_room]
  }
  set previous_east $x1
}
if {$previous_east ne "" && $core_x1 - $previous_east > 1.0} {
  lappend faults "the eastmost shot buffer is not on the east core edge"
}
if {[llength $shot] == 4 && [lindex [box_microns [[lindex $shot 0] getBBox]] 0] < $core_x0 + 0.45 * ($core_x1 - $core_x0)} {
  lappend faults "the shot buffers reach into the west half"
}
if {[llength $luma] == 2} {
  lassign [box_microns [[lindex $luma 0] getBBox]] wx0 wy0 wx1 wy1
  lassign [box_microns [[lindex $luma 1] getBBox]] ex0 ey0 ex1 ey1
  if {[[lindex $luma 0] getOrient] ne "MY" || [[lindex $luma 1] getOrient] ne "R0"} {
    lappend faults "luma buffers are [[lindex $luma 0] getOrient] and [[lindex $luma 1] getOrient], not MY and R0"
  }
  if {$wx0 - $core_x0 > 1.0 || $core_y1 - $wy1 > 1.0 || $core_y1 - $ey1 > 1.0} {
    lappend faults "luma buffers are not in the north-west corner"
  }
  if {$ex0 - $wx1 < 12.0 - 0.1} {
    lappend faults [format "the luma channel is %.1f um" [expr {$ex0 - $wx1}]]
  }
}
if {[llength $queue] == 1} {
  lassign [box_microns [[lindex $queue 0] getBBox]] qx0 qy0 qx1 qy1
  set centre_x [expr {($qx0 + $qx1) / 2 - $core_x0}]
  set centre_y [expr {($qy0 + $qy1) / 2 - $core_y0}]
  if {abs($centre_x - 105.0) > 5.0 || abs($centre_y - 15.0) > 5.0} {
    lappend faults [format "the vector queue is centred at %.1f %.1f" $centre_x $centre_y]
  }
}
result macros [expr {$faults eq {}}] "[llength $faults] faults [lrange $faults 0 4]"

# ROUTING LAYERS
# Signals stay on M1 to M7 and M8 and M9 carry only the supplies.
lassign [split $signal_layers -] low_layer high_layer
set high_level [[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel]
set layer_faults {}
if {$high_level > 7} {
  lappend layer_faults "the flow routes signals up to $high_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {([$bterm getSigType] in {POWER GROUND}) != ($level >= 8)} {
        lappend layer_faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
# Wires stay within the flow's signal layers. A via may come down to M1, where the cell pins are.
set low_level [[[ord::get_db_tech] findLayer $low_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [net_shapes $net] {
    lassign $shape bottom top top_layer kind
    if {$top > $high_level || $top < $low_level} {
      lappend layer_faults [expr {$kind eq "via" ? "[$net getName] has a via up to $top_layer" : "[$net getName] is routed on $top_layer"}]
      break
    }
  }
}
result routing_layers [expr {$layer_faults eq {}}] \
  "signals on $low_layer to $high_layer, [llength $layer_faults] faults [lrange $layer_faults 0 4]"

# SCAN
# The design specification's targets (section Modes and test)
set specified_chains 24
set specified_chain_length 450

# Flow settings
set chain_indices {}
set plan_text {}
foreach entry $scan_chains {
  lassign $entry clock count first_index
  for {set index $first_index} {$index < $first_index + $count} {incr index} {
    lappend chain_indices $index
  }
  lappend plan_text "$count on $clock"
}
set expected_indices {}
for {set index 0} {$index < $specified_chains} {incr index} {
  lappend expected_indices $index
}
set settings_faults {}
if {[llength $chain_indices] != $specified_chains} {
  lappend settings_faults "scan_chains gives [llength $chain_indices] chains, not $specified_chains"
} elseif {[lsort -integer $chain_indices] ne $expected_indices} {
  lappend settings_faults "scan_chains does not number its chains 0 to [expr {$specified_chains - 1}] once each"
}
if {$scan_chain_limit > $specified_chain_length} {
  lappend settings_faults "scan_chain_limit $scan_chain_limit is over $specified_chain_length"
}
result scan_settings [expr {$settings_faults eq {}}] \
  "[llength $chain_indices] chains in the flow ([join $plan_text {, }]) of at most $scan_chain_limit flops,\
    target $specified_chains of at most $specified_chain_length, [llength $settings_faults] faults $settings_faults"

# Scan flops
set plain {}
set flops 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  if {![string match SDFH* [$master getName]] || [port_behind [$instance findITerm SE]] ne $scan_enable_port} {
    lappend plain [$instance getName]
  }
}
set stitched_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]] && [$bterm getNet] ne "NULL"
      && [scan_inputs_on [buffered_fanout [$bterm getNet]]] ne {}} {
    lappend stitched_inputs [$bterm getName]
  }
}
set stitched [expr {[llength $stitched_inputs] > 0}]
result scan_flops [expr {$plain eq {} && $flops > 0}] "$flops flops, [llength $plain] without scan on $scan_enable_port [lrange $plain 0 4]"

# The chains are stitched after placement, so only a routed database must have them.
if {$stitched == 0 && $routed_nets == 0} {
  puts "NOTE chains                 not checked: no scan input port reaches a scan flop, so the chains are not stitched\
    in this database and only the flow's settings were held to the targets"
} elseif {$stitched == 0} {
  result chains 0 "no scan input port reaches a scan flop in a routed database"
} else {
  set chain_faults {}
  if {[llength $stitched_inputs] != $specified_chains} {
    lappend chain_faults "[llength $stitched_inputs] scan input ports start a chain"
  }
  set lengths {}
  for {set chain 0} {$chain < $specified_chains} {incr chain} {
    set scan_in [$block findBTerm scan_in\[$chain\]]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set length 0
    set clock ""
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $specified_chain_length + 1} {
      set fanout [buffered_fanout $net]
      set ports {}
      foreach item $fanout {
        lappend ports {*}[$item getBTerms]
      }
      if {$length > 0 && $scan_out in $ports} {
        set ended 1
        break
      }
      set next_flops [scan_inputs_on $fanout]
      if {$next_flops eq {}} {
        break
      }
      if {[llength $next_flops] > 1} {
        lappend chain_faults "chain $chain forks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
      }
      set last [lindex $next_flops 0]
      set flop_clock [port_behind [$last findITerm CLK]]
      if {$clock eq ""} { set clock $flop_clock }
      if {$flop_clock ne $clock} { lappend chain_faults "chain $chain mixes $clock and $flop_clock" }
      incr length
      set net [[$last findITerm QN] getNet]
    }
    lappend lengths $length
    set want_clock [expr {$chain == 23 ? "cfg_clk" : "clk"}]
    if {$length == 0 || $length > $specified_chain_length || $clock ne $want_clock} {
      lappend chain_faults "chain $chain: $length flops on '$clock'"
    }
    if {!$ended} {
      lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [is_first_stage $last $clock $asynchronous_ports]} {
      lappend chain_faults "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
  }
  set total 0
  foreach length $lengths { incr total $length }
  if {$total != $flops} {
    lappend chain_faults "$total of $flops flops are on a chain"
  }
  result chains [expr {$chain_faults eq {}}] \
    "[llength $stitched_inputs] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
      target $specified_chains of at most $specified_chain_length, [llength $chain_faults] faults [lrange $chain_faults 0 3]"
}

puts "$failures floorplan checks failed"
if {$failures > 0} {
  exit 1
}
