read_db $::env(SOURCE_DB)

# One stray segment joins the routed wire of m_axis_tvalid, on LAYER, either across the middle of
# the south-east keep-out (SPOT=keepout) or at the centre of the die (SPOT=centre).
set block [ord::get_db_block]
set net [[$block findBTerm m_axis_tvalid] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  error "add_wire: [$net getName] has no routed wire"
}
set layer [[ord::get_db_tech] findLayer $::env(LAYER)]
set die [$block getDieArea]
set length [ord::microns_to_dbu 10.0]
if {$::env(SPOT) eq "keepout"} {
  set x [expr {[$die xMax] - [ord::microns_to_dbu 10.0]}]
  set y [expr {[$die yMin] + [ord::microns_to_dbu 10.0]}]
} else {
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
}

# A segment along the layer's own direction
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
if {[$layer getDirection] eq "VERTICAL"} {
  $encoder addPoint $x [expr {$y - $length / 2}]
  $encoder addPoint $x [expr {$y + $length / 2}]
} else {
  $encoder addPoint [expr {$x - $length / 2}] $y
  $encoder addPoint [expr {$x + $length / 2}] $y
}
$encoder end
puts [format "add_wire: %s gets a %s segment centred at %.2f %.2f um" [$net getName] [$layer getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

write_db $::env(FAULT_DB)
