read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# CLOCK TREE OF CLK
# Walked from the port through buffers, inverters and clock gates. Each net keeps its flop clock pins.
set port_net [[$block findBTerm clk] getNet]
set nets [list $port_net]
set flop_pins [dict create]
set trunk ""
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend flop_pins [$net getName] $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          if {$net eq $port_net && $trunk eq ""} { set trunk [$output getNet] }
        }
      }
    }
  }
}

# MOVE ONE LEAF
# The leaf with the most flops is hung on the port's own net (CLOCK_TAP=port) or on the net that
# the first buffer after the port drives (CLOCK_TAP=trunk).
set leaf ""
set most 0
dict for {name pins} $flop_pins {
  if {[llength $pins] > $most} {
    set leaf $name
    set most [llength $pins]
  }
}
if {$leaf eq "" || $trunk eq ""} { error "hang_clock_leaf: no clock tree found behind clk" }
set tap [expr {$::env(CLOCK_TAP) eq "port" ? $port_net : $trunk}]
foreach iterm [dict get $flop_pins $leaf] {
  $iterm disconnect
  $iterm connect $tap
}
puts "hang_clock_leaf: $most flops moved from leaf net $leaf to [$tap getName]"

write_db $::env(FAULT_DB)
