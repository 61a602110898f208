source flow/lib/timing.tcl

set design crabapple_psm
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

# The frozen outline
set block_width 219.51
set block_height 146.34
set margin 20.0

set failures 0
proc result {name passed text} {
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

# LIBRARIES
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(LEF)
suppress_message STA 1212
suppress_message STA 1140
foreach file [liberty_files $corner LVT] {
  read_liberty $file
}
read_liberty $::env(LIB)

# TOP NETLIST
# One instance of the block, every signal pin on a top port of its own name.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$::env(LEF) has no macro $design"
}
set buses {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set index -1
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
  }
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[dict exists $buses $name]} {
    set index [expr {max($index, [lindex [dict get $buses $name] 1])}]
  }
  dict set buses $name [list $direction $index]
}
set top_netlist $work_dir/${design}_top.v
set channel [open $top_netlist w]
puts $channel "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {name bus} $buses {
  lassign $bus direction high
  puts $channel [expr {$high < 0 ? "  $direction $name;" : "  $direction \[$high:0\] $name;"}]
}
set connections {}
foreach name [dict keys $buses] {
  lappend connections ".$name\($name\)"
}
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_netlist
link_design ${design}_top

# PLACEMENT AT THE FROZEN SIZE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]] \
  -core_area [list 1.08 1.08 [expr {$block_width + 2 * $margin - 1.08}] [expr {$block_height + 2 * $margin - 1.08}]]
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
set width [ord::dbu_to_microns [$box getDX]]
set height [ord::dbu_to_microns [$box getDY]]
result size [expr {[$box getDX] == [ord::microns_to_dbu $block_width] && [$box getDY] == [ord::microns_to_dbu $block_height]}] \
  "u_block placed at $margin $margin, $width x $height um, frozen $block_width x $block_height"

# Every signal pin has a shape on the block's edge.
set unplaced {}
set inside {}
set pins 0
foreach iterm [$instance getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [[$iterm getMTerm] getName]
  if {[llength [[$iterm getMTerm] getMPins]] == 0 || [$iterm getNet] eq "NULL"} {
    lappend unplaced $name
    continue
  }
  set pin [$iterm getBBox]
  if {[$pin xMin] != [$box xMin] && [$pin xMax] != [$box xMax] && [$pin yMin] != [$box yMin] && [$pin yMax] != [$box yMax]} {
    lappend inside $name
  }
}
result pins [expr {$unplaced eq {} && $inside eq {} && $pins > 0}] \
  "$pins signal pins, [llength $unplaced] without a shape or net [lrange $unplaced 0 4],\
 [llength $inside] off the edge [lrange $inside 0 4]"
result supplies [expr {[llength $supplies] >= 2}] "supply pins [lsort $supplies]"

# CONSTRAINTS
# The hand-off constraints on ports and clocks are taken as written. Budgets that count from a
# reference pin inside the block count here from the top's clock edge plus that pin's arrival at
# this corner, late in max paths and early in min paths, as the flat analysis counts them. The
# derates on cells and nets stay, so the block's clock-to-output arcs are derated as inside it.
set arrivals {}
set flat_slacks {}
set channel [open $::env(FLAT_TIMING)]
foreach line [split [read $channel] \n] {
  if {[regexp {^reference (\S+) ([-\d.]+) ([-\d.]+)} $line -> clock early late]} {
    dict set arrivals $clock [list $early $late]
  } elseif {[regexp {^port (\S+) \S+ (\S+) (\S+)$} $line -> name setup hold]} {
    dict set flat_slacks $name [list $setup $hold]
  }
}
close $channel
if {[dict size $arrivals] == 0 || [dict size $flat_slacks] == 0} {
  error "$::env(FLAT_TIMING) has no reference arrivals or no port slacks"
}

set channel [open $::env(HANDOFF_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set top_sdc $work_dir/${design}_top_$corner.sdc
set output [open $top_sdc w]
set kept 0
set dropped {}
set static {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]*)\}\]} $line -> ports]} {
    lappend static {*}$ports
  }
  if {$line eq "" || [string index $line 0] eq "#" || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) ([-\d.]+) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $line -> command value options ports]} {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || ![dict exists $arrivals $clock]} {
      error "no reference arrival for: $line"
    }
    lassign [dict get $arrivals $clock] early late
    set arrival [expr {[string match "* -max *" " $options "] ? $late : $early}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    puts $output "$command [format %.2f [expr {$value + $sign * $arrival}]] $options$ports"
    incr kept
  } elseif {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $line]} {
    lappend dropped $line
  } else {
    puts $output $line
    incr kept
  }
}
close $output
puts "top constraints: $kept lines kept in $top_sdc, [llength $dropped] on the block's inside dropped"
foreach line $dropped {
  puts "  dropped: $line"
}
read_sdc $top_sdc

# UNCONSTRAINED
# The reset pins count as unconstrained endpoints although set_max_delay bounds them, as their
# synchronizers' first stages do inside the block. They pass when that bound gives them a slack.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [string trim [utl::teeStringEnd]]
set unconstrained {}
set bounded {}
foreach line [split $log \n] {
  if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    continue
  }
  set name [string trim $line]
  set slack [expr {[regexp {^u_block/} $name] ? [get_property [get_pins $name] slack_max] : "INF"}]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
result constrained [expr {$unconstrained eq {}}] \
  "[llength $unconstrained] unconstrained endpoints or other check_setup findings [lrange $unconstrained 0 5],\
 bounded by set_max_delay alone: $bounded"

# PORT TIMING
# A pin timed flat must be timed at the top, through an arc of the model, and the other way round.
# Pins held by case analysis are left out, because OpenSTA still gives them a slack of paths that
# the constant disables.
set missing {}
set extra {}
set output [open $::env(TOP_TIMING) w]
puts $output "corner $corner"
foreach pin [lsort -dictionary [get_pins u_block/*]] {
  set name [string range [get_full_name $pin] [string length u_block/] end]
  if {$name in $supplies || $name in $static || ![dict exists $flat_slacks $name]} {
    continue
  }
  set slacks {}
  foreach property {slack_max slack_min} flat [dict get $flat_slacks $name] {
    set value [get_property $pin $property]
    set slack [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.2f $value] : "-"}]
    if {$flat ne "-" && $slack eq "-"} {
      lappend missing "$name $property"
    } elseif {$flat eq "-" && $slack ne "-"} {
      lappend extra "$name $property"
    }
    lappend slacks $slack
  }
  puts $output "port $name [get_property $pin direction] [join $slacks]"
}
close $output
result arcs [expr {$missing eq {} && $extra eq {}}] \
  "static [lsort $static], [llength $missing] timed flat and not at the top [lrange $missing 0 5], [llength $extra] timed only at the top [lrange $extra 0 5]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$failures > 0} {
  puts "TOP CHECK FAIL at $corner: $failures checks failed"
  exit 1
}
puts "TOP CHECK PASS at $corner"
