# Hold endpoints by class, and the hold buffers in front of each class, on one database at one corner.
#   DATABASE, CORNER (FF, TT or SS), SPEF (else placement estimates), MARGIN in ps (endpoints with less
#   hold slack are counted; 0 when unset)
# Classes: input stream (registers that an input port reaches through buffers alone), SRAM inputs,
# shift hops whose two registers hang on different leaves, shift hops within a leaf, other paths.
source flow/lib/timing.tcl
source flow/lib/stage.tcl
source flow/lib/clock.tcl
source flow/lib/clock_plan.tcl
source scripts/clock_session.tcl

set design crabapple_psm
proc cannot_measure {reason} {
  puts "HOLD CLASSES FAIL: $reason"
  exit 2
}
foreach name {DATABASE CORNER} {
  if {![info exists ::env($name)]} {
    cannot_measure "set $name"
  }
}
set sdc_file constraints/${design}_func.sdc
foreach file [list $::env(DATABASE) $sdc_file] {
  if {![file exists $file]} {
    cannot_measure "no file $file"
  }
}
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
open_clock_session $::env(DATABASE) $sdc_file $::env(CORNER)
set block [ord::get_db_block]

# INPUT STREAM REGISTERS
# The ports without a register of their own, as the flow's setup lists them
set stream {}
dict for {name unused} [port_registers {clk cfg_clk scan_en scan_mode scan_in* scan_out* m_axis_tready rst_n cfg_rst_n}] {
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} {
    cannot_measure "the timer has no instance $name"
  }
  dict set stream [get_full_name $instance] 1
}
if {[dict size $stream] == 0} {
  cannot_measure "no register is fed from an input port"
}

# The cell that drives a register's clock pin
proc leaf_of {instance_name} {
  set pin [get_pins -quiet $instance_name/CLK]
  if {$pin eq ""} {
    return ""
  }
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  return [expr {[lindex $driver 0] eq "pin" ? [[[lindex $driver 1] getInst] getName] : ""}]
}

proc endpoint_class {pin start_pin} {
  global stream
  set instance [$pin instance]
  set name [get_full_name $instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    return "SRAM inputs"
  }
  if {[dict exists $stream $name]} {
    return "input stream"
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    if {$start_pin eq ""} {
      return "shift hops"
    }
    set start [get_full_name [$start_pin instance]]
    return [expr {[leaf_of $start] ne [leaf_of $name] ? "shift hops across leaves" : "shift hops within a leaf"}]
  }
  return "other paths"
}

# ENDPOINTS
set classes {"input stream" "SRAM inputs" "shift hops across leaves" "shift hops within a leaf" "other paths"}
set count [dict create]
set missing [dict create]
set worst [dict create]
foreach class $classes {
  dict set count $class 0
  dict set missing $class 0.0
  dict set worst $class ""
}
set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
  -endpoint_path_count 1]
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  set class [endpoint_class $end_pin $start_pin]
  set slack [get_property $path slack]
  dict incr count $class
  dict set missing $class [expr {[dict get $missing $class] + max(0.0, $margin - $slack)}]
  if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
}

# HOLD BUFFERS
# repair_timing names each hold buffer hold<N>. Each is followed through buffers to the first pin
# that is not a buffer's, and counted in that endpoint's class.
set buffers [dict create]
foreach class $classes {
  dict set buffers $class 0
}
set unplaced 0
foreach instance [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$instance getName]]} {
    continue
  }
  set net [[$instance findITerm Y] getNet]
  set end ""
  for {set depth 0} {$depth < 20 && $end eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } else {
        set end $iterm
        break
      }
    }
    if {$end eq "" && $next eq ""} {
      break
    }
    set net $next
  }
  if {$end eq ""} {
    incr unplaced
    continue
  }
  set pin [get_pins [$end getName]]
  set class [endpoint_class $pin ""]
  if {$class eq "shift hops"} {
    # The launching register of a shift hop: the register that drives the chain's net, through buffers
    set source [[$instance findITerm A] getNet]
    set start ""
    for {set depth 0} {$depth < 20} {incr depth} {
      lassign [net_driver $source] kind driver
      if {$kind ne "pin"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set source [[[$driver getInst] findITerm A] getNet]
      } else {
        set start [get_full_name [sta::find_instance [[$driver getInst] getName]]]
        break
      }
    }
    set end_name [get_full_name [$pin instance]]
    set class [expr {$start ne "" && [leaf_of $start] eq [leaf_of $end_name] ? "shift hops within a leaf" : "shift hops across leaves"}]
  }
  dict incr buffers $class
}
if {$unplaced > 0} {
  cannot_measure "$unplaced hold buffers lead to no endpoint"
}

# TABLE
puts ""
puts [format "hold at %s, endpoints under %.1f ps of slack" $::env(CORNER) $margin]
puts [format "%-26s %9s %9s %12s %12s" class endpoints worst missing "hold buffers"]
set total_endpoints 0
set total_buffers 0
foreach class $classes {
  set worst_text [expr {[dict get $worst $class] eq "" ? "-" : [format %.1f [dict get $worst $class]]}]
  puts [format "%-26s %9d %9s %12.1f %12d" $class [dict get $count $class] $worst_text [dict get $missing $class] \
    [dict get $buffers $class]]
  incr total_endpoints [dict get $count $class]
  incr total_buffers [dict get $buffers $class]
}
puts [format "%-26s %9d %9s %12s %12d" all $total_endpoints "" "" $total_buffers]
