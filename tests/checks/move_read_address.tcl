source flow/lib/timing.tcl
read_corners
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set lane $::env(LANE)

# READ PORT OF THE LANE
# Found as the timing script finds it, by the read_addr_q registers in the fan-in of the lane's window_q.
set window {}
foreach cell [get_cells *] {
  if {[regexp {g_lane\[(\d+)\]\.u_lane\.window_q} [get_full_name $cell] -> index] && $index == $lane} {
    lappend window $cell
  }
}
if {![llength $window]} { error "move_read_address: no window_q register of lane $lane in $::env(SOURCE_DB)" }
set data_pins [get_pins -of_objects $window -filter "direction == input && name == D"]
set address {}
foreach cell [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
  if {[regexp {u_rf\.read_addr_q} [get_full_name $cell]]} { lappend address [sta::sta_to_db_inst $cell] }
}
if {![llength $address]} { error "move_read_address: no read_addr_q register in the fan-in of lane $lane's window_q" }

# MOVE
# The address registers go to the core corner farthest from the window registers. They overlap other cells
# there, which placement-based parasitic estimation does not mind, so the copy is not legalized.
set sum_x 0
set sum_y 0
foreach cell $window {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set window_x [expr {$sum_x / [llength $window]}]
set window_y [expr {$sum_y / [llength $window]}]
set core [$block getCoreArea]
set margin [ord::microns_to_dbu 1.0]
set distance -1
foreach x [list [$core xMin] [expr {[$core xMax] - $margin}]] {
  foreach y [list [$core yMin] [expr {[$core yMax] - $margin}]] {
    set length [expr {abs($x - $window_x) + abs($y - $window_y)}]
    if {$length > $distance} {
      set distance $length
      set target [list $x $y]
    }
  }
}
foreach inst $address {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$target
}
puts [format "move_read_address: %d read_addr_q registers of lane %d moved to (%.1f, %.1f) um, %.1f um from its window_q" \
  [llength $address] $lane {*}[lmap value $target {ord::dbu_to_microns $value}] [ord::dbu_to_microns $distance]]

write_db $::env(FAULT_DB)
