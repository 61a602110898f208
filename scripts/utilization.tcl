package require json

set report [lindex $argv 0]
set target [expr {[llength $argv] > 1 ? [lindex $argv 1] : 0.48}]
set aspect 1.5
set core_margin 1.08
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# SIZES FROM LEF
set sizes [dict create]
foreach lef [concat [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] [glob $lef_dir/fakeram*.lef]] {
  set channel [open $lef]
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $master [expr {$width * $height}]
      set master ""
    }
  }
  close $channel
}

# CELL COUNTS FROM THE SYNTHESIS REPORT
set channel [open $report]
set statistics [json::json2dict [read $channel]]
close $channel
set module [lindex [dict values [dict get $statistics modules]] 0]
set cell_area 0.0
set macro_area 0.0
set cells 0
dict for {master count} [dict get $module num_cells_by_type] {
  if {![dict exists $sizes $master]} {
    error "no LEF size for $master"
  }
  set area [expr {$count * [dict get $sizes $master]}]
  if {[string match fakeram* $master]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells $count
  }
}

# OUTLINE
# The core is the die less the margin on each side, and the die height is a whole number of
# 0.54 um, so both edges of a 1.5:1 die fall on the site grid.
set core_area [expr {($cell_area + $macro_area) / $target}]
set margin [expr {2 * $core_margin}]
set a $aspect
set b [expr {-$margin * ($aspect + 1)}]
set c [expr {$margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set die_height [expr {ceil($height / 0.54) * 0.54}]
set die_width [expr {$aspect * $die_height}]
set utilization [expr {($cell_area + $macro_area) / (($die_width - $margin) * ($die_height - $margin))}]

puts [format "cells:        %d, %.0f um2 (LEF sizes)" $cells $cell_area]
puts [format "macros:       %.0f um2 (LEF sizes)" $macro_area]
puts [format "target:       %.0f%% utilization, %.0f um2 of core" [expr {100 * $target}] $core_area]
puts [format "die:          %.2f x %.2f um (core %.2f x %.2f)" $die_width $die_height \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "utilization:  %.1f%%" [expr {100 * $utilization}]]

# FROZEN OUTLINE
# The outline is fixed at RTL freeze, so a later synthesis is judged at that outline, against the
# same 48 +/- 4 points as the floorplan check.
set channel [open flow/crabapple_psm/floorplan.tcl]
set floorplan [read $channel]
close $channel
if {![regexp {set die_width ([\d.]+)} $floorplan -> fixed_width] || ![regexp {set die_height ([\d.]+)} $floorplan -> fixed_height]} {
  error "no die size in flow/crabapple_psm/floorplan.tcl"
}
set fixed_utilization [expr {($cell_area + $macro_area) / (($fixed_width - $margin) * ($fixed_height - $margin))}]
puts [format "fixed outline: %.2f x %.2f um, %.1f%% utilization" $fixed_width $fixed_height [expr {100 * $fixed_utilization}]]
if {abs($fixed_utilization - $target) > 0.04} {
  puts [format "utilization: FAIL, %.1f%% at the fixed outline is outside %.0f +/- 4%%" \
    [expr {100 * $fixed_utilization}] [expr {100 * $target}]]
  exit 1
}
puts "utilization: PASS"
