read_db $::env(SOURCE_DB)

# The D pins of lane 3's window register are left open, as if its read port had been lost.
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_search\.g_lane\\?\[3\\?\]\.u_lane\.window_q} [$inst getName]]} {
    [$inst findITerm D] disconnect
    incr cut
  }
}
if {$cut == 0} { error "cut_read_port: no window_q register of lane 3 in $::env(SOURCE_DB)" }
puts "cut_read_port: $cut D pins of lane 3's window_q left open"

write_db $::env(FAULT_DB)
