# CONSTRAINTS
# From scan stitching on, the flow times the shift paths in mission mode as well: scan enable is
# freed from its case analysis, so its buffer tree is built and the shift paths get hold repair.
# Setup from the enable is cut in the flow alone: in mission mode the enable is constant, and the
# shift constraints, which leave it free, time its paths to the scan flops and the clock gates'
# test enables against its port budget of 40% of the 5 ns shift period.
# scan_mode is freed too, but only so that repair sees the nets behind it: under its case analysis
# the reset bypass gate drives a constant, and repair_design passed over its 420 ps slew (run
# r07). It is static in every mode, so none of its paths is timed.
proc release_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable_port]
  set_false_path -setup -from [get_ports $::scan_enable_port]
  unset_case_analysis [get_ports $::scan_mode_port]
  set_false_path -from [get_ports $::scan_mode_port]
}

proc load_stitched_stage {stage} {
  load_stage $stage
  release_scan_enable
}

proc load_clocked_stage {stage} {
  set ::clock_tree_built 1
  load_stitched_stage $stage
}

# Port budgets follow the built tree, so the constraints are read again once it exists.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints $::sdc_file
  release_scan_enable
}

# STATIC NETS
# A static net of thousands of pins gets its buffer tree by location, because repair_design spends
# many minutes on one such net. Neighbouring loads along a serpentine are grouped, each group gets a
# buffer at its centre, and the buffers are grouped again until the source drives few enough.
proc buffer_static_net {net_name buffer fanout band_height} {
  set band [ord::microns_to_dbu $band_height]
  set level 0
  while {1} {
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
    if {[llength $loads] <= $fanout} {
      break
    }
    set ordered {}
    foreach pin $loads {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
      set row [expr {$y / $band}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $x $y $pin]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set groups [expr {int(ceil([llength $ordered] / double($fanout)))}]
    set size [expr {int(ceil([llength $ordered] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $members {
        lassign $member - - x y pin
        incr sum_x $x
        incr sum_y $y
        lappend pins $pin
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location $location \
        -buffer_name ${net_name}_buffer_${level}_$group -net_name ${net_name}_tree_${level}_$group
    }
    puts "$net_name: level $level, [llength $loads] loads in $groups groups"
    incr level
  }
}

# TIMING
# Setup is judged at SS and hold at FF, each with the SDC's 5% derates.
proc scene_slack {scene min_max} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]]
}

proc scene_tns {scene min_max} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]]
}

proc timing_line {label} {
  return [format "timing %s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" $label \
    [scene_slack SS max] [scene_tns SS max] [scene_slack FF min] [scene_tns FF min]]
}

proc report_stage_timing {stage {label ""}} {
  if {$label eq ""} {
    set label $stage
  }
  set line [timing_line $label]
  puts $line
  set file [stage_report $stage timing.rpt]
  set channel [open $file w]
  puts $channel $line
  close $channel
  report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    >> $file
  report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    >> $file
  report_checks -path_delay max -scenes SS -group_path_count 50 -format end >> $file
  report_checks -path_delay min -scenes FF -group_path_count 50 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}

# REGISTER FILE PORTS
proc report_register_file_ports {stage {spef ""}} {
  set file [stage_report $stage rf_port_slack.rpt]
  set environment [list DATABASE=[stage_file $stage odb] CLOCK_TREE_BUILT=1]
  if {$spef ne ""} {
    lappend environment SPEF=$spef
  }
  exec env {*}$environment openroad -no_init -exit scripts/rf_port_slack.tcl > $file 2>@ stderr
  puts [exec grep -E {^(lane|[0-9]+ )} $file]
}

# ROWS
# Every row must be filled from end to end, taps included.
proc report_row_fill {} {
  set block [ord::get_db_block]
  set rows_at [dict create]
  set used [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
    dict set used [$row getName] [list [$box dx] 0]
  }
  foreach instance [$block getInsts] {
    set box [$instance getBBox]
    if {[[$instance getMaster] isBlock] || ![dict exists $rows_at [$box yMin]]} {
      continue
    }
    foreach row [dict get $rows_at [$box yMin]] {
      lassign $row left right name
      if {[$box xMin] >= $left && [$box xMax] <= $right} {
        lassign [dict get $used $name] width covered
        dict set used $name [list $width [expr {$covered + [$box dx]}]]
      }
    }
  }
  set open 0
  dict for {name entry} $used {
    lassign $entry width covered
    if {$covered != $width} {
      incr open
    }
  }
  puts "fill: [dict size $used] rows, $open not filled end to end"
  if {$open > 0} {
    utl::error FLW 51 "$open rows have gaps after fill"
  }
}

# CELL COUNTS
proc count_instances {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# ROUTING
proc report_router_violations {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "detailed route: $count violations"
  return $count
}

# EXTRACTION
# ASAP7 has one set of extraction rules. The SPEF is read back into each corner on its own, because
# one read left the fast corner's hold some picoseconds off.
proc extract_routed_parasitics {stage} {
  set rules $::platform_dir/rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  set spef [stage_file $stage spef]
  write_spef $spef
  foreach scene {SS FF} {
    read_spef -corner $scene $spef
  }
  return $spef
}
