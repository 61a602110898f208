read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set chain $::env(CHAIN)
set position $::env(POSITION)

# CHAIN WALK
# Back from scan_out through scan flops, and through any buffer or inverter the flow put between
# them. Each net has one driver, so the walk cannot leave the chain.
set net [[$block findBTerm scan_out\[$chain\]] getNet]
set flop ""
set count 0
while {$count < $position && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set flop $inst
      set next [[$inst findITerm SI] getNet]
      incr count
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set next [[$inst findITerm A] getNet]
    }
  }
  set net $next
}
if {$count < $position} { error "stop_scan_clock: chain $chain ends after $count flops" }

# TIE OFF
# The flop's clock goes to the output of a tie-low cell, so it never shifts.
set tie ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]] && [[$inst findITerm L] getNet] ne "NULL"} {
    set tie [[$inst findITerm L] getNet]
    break
  }
}
if {$tie eq ""} { error "stop_scan_clock: no tie-low cell with a net" }
set clock_pin [$flop findITerm CLK]
set old_net [[$clock_pin getNet] getName]
$clock_pin disconnect
$clock_pin connect $tie
puts "stop_scan_clock: [$flop getName], flop $position from the end of chain $chain, moved from clock net $old_net to [$tie getName]"

write_db $::env(FAULT_DB)
