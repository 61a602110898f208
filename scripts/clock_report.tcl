source flow/lib/timing.tcl
source flow/lib/stage.tcl
source scripts/clock_session.tcl

set design crabapple_psm
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$design/cts/$design.odb"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]

proc cannot_measure {reason} {
  puts "CLOCK REPORT FAIL: $reason"
  exit 2
}

foreach file [list $database $sdc_file] {
  if {![file exists $file]} {
    cannot_measure "no file $file"
  }
}

# SLOW CORNER ONLY
open_clock_session $database $sdc_file SS

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# SRAM macros by timer name
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend macros [get_full_name [sta::find_instance [$instance getName]]]
  }
}

set clock_periods {clk 943 cfg_clk 5000}
set latency [dict create]
set clock_of [dict create]
foreach clock [dict keys $clock_periods] {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [get_full_name [$pin instance]]
    set value [clock_latency $pin]
    if {$value eq ""} {
      cannot_measure "$clock: no arrival at [get_full_name $pin]"
    }
    if {$instance in $macros} {
      lappend memories $value
    } else {
      lappend flops $value
      dict set latency $instance $value
      dict set clock_of $instance $clock
    }
  }
  if {$flops eq {}} {
    cannot_measure "$clock reaches no flop"
  }
  if {$clock eq "clk" && [llength $memories] != [llength $macros]} {
    cannot_measure "clk reaches [llength $memories] of [llength $macros] SRAM clock pins"
  }

  # Before the tree, the port's own net carries the flops. The database escapes the brackets in
  # a name (q\[3\]) and the timer does not (q[3]), so each instance is compared by its timer name.
  set on_port 0
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    set name [[$iterm getInst] getName]
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} {
      cannot_measure "the timer has no instance $name on the $clock port's net"
    }
    if {[dict exists $latency [get_full_name $instance]]} {
      incr on_port
    }
  }
  if {$on_port > 0} {
    cannot_measure "$clock has no clock tree: $on_port flops hang on the port's net"
  }

  dict set summary $clock flops [statistics $flops]
  dict set summary $clock count [llength $flops]
  if {$memories ne {}} {
    dict set summary $clock memories [statistics $memories]
    dict set summary $clock memory_count [llength $memories]
  }
}

# INSERTION AND SKEW
set insertion_limit 300.0
set skew_limit 30.0
set misses 0
puts ""
puts [format "%-8s %-16s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
foreach clock [dict keys $clock_periods] {
  foreach {group label count_key} {flops flops count memories "SRAM clock pins" memory_count} {
    if {![dict exists $summary $clock $group]} {
      continue
    }
    lassign [dict get $summary $clock $group] low mean high
    puts [format "%-8s %-16s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label [dict get $summary $clock $count_key] \
      $low $mean $high [expr {$high - $low}]]
  }
}

proc judge {label figure limit} {
  set result [expr {$figure < $limit ? "met" : "MISS"}]
  puts [format "%-42s %8.1f ps  below %5.1f ps  %s" $label $figure $limit $result]
  return [expr {$result eq "MISS"}]
}

puts ""
foreach clock [dict keys $clock_periods] {
  lassign [dict get $summary $clock flops] low mean high
  incr misses [judge "$clock insertion at the flops (max)" $high $insertion_limit]
  incr misses [judge "$clock skew at the flops (max - min)" [expr {$high - $low}] $skew_limit]
  if {[dict exists $summary $clock memories]} {
    incr misses [judge "$clock insertion at the SRAM clock pins (max)" \
      [lindex [dict get $summary $clock memories] 2] $insertion_limit]
  }
}

# PORT REGISTERS
# A register on a port path must sit within 5% of its period or 30 ps of its clock's mean arrival,
# whichever is wider. Scan ports are timed in shift, at 5 ns.
set interfaces {
  "input stream"  {s_axis_*}               943
  "output stream" {m_axis_*}               943
  "register port" {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} 5000
  "scan"          {scan_in* scan_out*}     5000
}
set port_registers [dict create]
foreach {interface patterns period} $interfaces {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs all]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs all]
    }
    foreach pin $pins {
      set instance [get_full_name [$pin instance]]
      if {[dict exists $latency $instance]} {
        dict set port_registers $interface $instance $period
      }
    }
  }
}

puts ""
puts [format "%-14s %6s %-12s %12s %8s %8s" interface count clock "worst off" bound result]
set offenders {}
foreach {interface patterns period} $interfaces {
  if {![dict exists $port_registers $interface]} {
    cannot_measure "no register found on the $interface ports"
  }
  set registers [dict get $port_registers $interface]
  set worst 0.0
  set clocks {}
  set outside 0
  set bound [expr {max(0.05 * $period, 30.0)}]
  foreach instance [dict keys $registers] {
    set clock [dict get $clock_of $instance]
    set offset [expr {[dict get $latency $instance] - [lindex [dict get $summary $clock flops] 1]}]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $bound} {
      incr outside
      lappend offenders [list [expr {abs($offset)}] $offset $instance $clock]
    }
  }
  set result [expr {$outside ? "MISS ($outside)" : "met"}]
  puts [format "%-14s %6d %-12s %9.1f ps %5.1f ps %s" $interface [dict size $registers] [join $clocks ,] $worst $bound \
    $result]
  if {$outside} {
    incr misses
  }
}

if {$offenders ne {}} {
  puts ""
  puts "port registers furthest from their clock's mean:"
  foreach item [lrange [lsort -real -decreasing -index 0 $offenders] 0 19] {
    lassign $item size offset instance clock
    puts [format "  %8.1f ps  %-8s %s" $offset $clock $instance]
  }
}

puts ""
if {$misses > 0} {
  puts "CLOCK REPORT MISS: $misses targets missed at SS"
  exit 1
}
puts "CLOCK REPORT PASS: every target met at SS"
