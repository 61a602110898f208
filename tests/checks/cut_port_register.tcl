read_db $::env(SOURCE_DB)

# The D pin of the register behind an input port is left open, and the hold buffers in front of it
# stay, so the port still has its loads.
set block [ord::get_db_block]
set port $::env(PORT)
set net [[$block findBTerm $port] getNet]
set buffers 0
set register ""
while {$register eq "" && $buffers < 32} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    set master [$instance getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      set register $instance
      $iterm disconnect
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      set next [[$instance findITerm Y] getNet]
    }
  }
  if {$register ne "" || $next eq "NULL"} {
    break
  }
  set net $next
  incr buffers
}
if {$register eq ""} {
  error "cut_port_register: no register behind $port through buffers alone"
}
puts "cut_port_register: D of [$register getName] cut from $port, which reaches it through $buffers buffers"

write_db $::env(FAULT_DB)
