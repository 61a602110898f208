# SCAN FLOP SWAP
# scan_replace crashes on this kit, so each flop is rebuilt by hand with the same name and nets.
# SI takes the flop's own D net until the chains are stitched: the function is then the same
# for either value of SE, and no tie cells are needed.
proc replace_scan_flops {twins scan_enable_port} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach instance [$block getInsts] {
    set master_name [[$instance getMaster] getName]
    if {![dict exists $twins $master_name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $twins $master_name]]
    set name [$instance getName]
    set connections {}
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $instance

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm D] getNet]
    incr swapped
  }

  set plain 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      puts "not a scan flop: [$instance getName] ([$master getName])"
      incr plain
    }
  }
  puts "scan: $swapped flops replaced by their scan twins, $plain sequential cells left without scan"
  if {$plain > 0} {
    utl::error FLW 20 "$plain flops have no scan twin"
  }
  return $swapped
}

# NET TRACING
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Walks back through buffers and clock gates to the port that drives the pin.
proc port_behind {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set instance [$object getInst]
    set master [$instance getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$instance findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$instance findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A first stage takes its D, through buffers at most, from an asynchronous port or from a flop of another clock.
proc is_first_stage {flop clock asynchronous_ports} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return 0
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [expr {[lsearch -exact $asynchronous_ports $object] >= 0}]
    }
    set instance [$object getInst]
    set master [$instance getMaster]
    if {[$master isBlock]} {
      return 0
    }
    if {[$master isSequential]} {
      return [expr {[port_behind [$instance findITerm CLK]] ne $clock}]
    }
    if {![is_buffer $master]} {
      return 0
    }
    set net [[$instance findITerm A] getNet]
  }
  return 0
}

# SCAN STITCHING
# Call after global placement. Each entry of the plan is {clock port, number of chains, first chain index}.
# Flops are ordered along a serpentine of horizontal bands and cut into chains of equal length.
proc stitch_scan_chains {plan limit asynchronous_ports {band_height 10.8}} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach instance [$block getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]]} {
      dict lappend domains [port_behind [$instance findITerm CLK]] $instance
    }
  }
  foreach clock [dict keys $domains] {
    if {[lsearch -index 0 $plan $clock] < 0} {
      utl::error FLW 21 "[llength [dict get $domains $clock]] scan flops are clocked by '$clock', which has no chains"
    }
  }

  set band [ord::microns_to_dbu $band_height]
  set report {}
  foreach entry $plan {
    lassign $entry clock chains first_index
    set flops {}
    foreach flop [dict get $domains $clock] {
      lassign [$flop getLocation] x y
      set row [expr {$y / $band}]
      lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set flops [lsort -integer -index 1 $flops]
    set ordered [lmap item [lsort -integer -index 0 $flops] {lindex $item 2}]
    lappend report {*}[cut_chains $ordered $clock $chains $first_index $limit $asynchronous_ports]
  }
  foreach line [lsort -integer -index 0 $report] {
    puts [format "chain %2d %-8s %4d flops, %s to %s" {*}$line]
  }
  return $report
}

# Cuts the ordered flops of one clock into chains of equal length. No chain may end on the first
# stage of a synchronizer, so the last flop that is none moves to the end of its chain. The register
# port's read data flops lie side by side and each takes its D from the other clock.
proc cut_chains {ordered clock chains first_index limit asynchronous_ports} {
  set length [expr {int(ceil([llength $ordered] / double($chains)))}]
  if {$length > $limit} {
    utl::error FLW 22 "$clock: [llength $ordered] flops need chains of $length, over the limit of $limit"
  }
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {$members eq {}} {
      utl::error FLW 23 "$clock: chain [expr {$first_index + $chain}] is empty"
    }
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [is_first_stage [lindex $members $last] $clock $asynchronous_ports]} {
      incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    set index [expr {$first_index + $chain}]
    connect_chain $members $index
    lappend report [list $index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  return $report
}

# CHAIN PORTS
# Each chain starts and ends on a buffer beside its port pins, so that no port meets a flop
# directly. The buffers and the port nets stay when the chains are stitched again; only the
# buffers' inner pins move.
set chain_buffer_master BUFx4_ASAP7_75t_L

proc place_beside_pin {instance bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set inset [ord::microns_to_dbu 1.5]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set x [expr {[$box xMax] + $inset}]
  } else {
    set x [expr {[$box xMin] - $inset - [[$instance getMaster] getWidth]}]
  }
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
}

proc chain_buffer {port_name} {
  return [string map {[ _ ] {}} $port_name]_buffer
}

# The net that the first flop of a chain takes its scan input from.
proc chain_input_net {port_name} {
  set block [ord::get_db_block]
  set buffer [$block findInst [chain_buffer $port_name]]
  if {$buffer eq "NULL"} {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block $port_name]
      $bterm connect $port_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::chain_buffer_master] [chain_buffer $port_name]]
    place_beside_pin $buffer $bterm
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect [odb::dbNet_create $block [string map {[ _ ] {}} $port_name]_net]
  }
  return [[$buffer findITerm Y] getNet]
}

# The RTL ties each scan output low until the chains exist. The tie cell and its net go, and the
# port gets a net of its own behind the chain's output buffer.
proc chain_output_buffer {port_name} {
  set block [ord::get_db_block]
  set buffer [$block findInst [chain_buffer $port_name]]
  if {$buffer ne "NULL"} {
    return $buffer
  }
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    set pins [$old_net getITerms]
    if {[llength $pins] != 1 || [llength [$old_net getBTerms]] != 1
        || ![string match TIE* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      utl::error FLW 24 "$port_name: its net [$old_net getName] holds more than a tie cell"
    }
    $bterm disconnect
    odb::dbInst_destroy [[lindex $pins 0] getInst]
    odb::dbNet_destroy $old_net
  }
  set port_net [odb::dbNet_create $block $port_name]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::chain_buffer_master] [chain_buffer $port_name]]
  place_beside_pin $buffer $bterm
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

proc connect_chain {members index} {
  set block [ord::get_db_block]
  set previous [chain_input_net scan_in\[$index\]]
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName]_scan]
    }
    set previous [$output getNet]
  }

  set input [[chain_output_buffer scan_out\[$index\]] findITerm A]
  $input disconnect
  $input connect $previous
}
