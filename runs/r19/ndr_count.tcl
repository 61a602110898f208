# Run r19, scratch count, not run by make: clock nets and nets under a non-default rule in a database.
#   DATABASE=... openroad -no_init -exit -threads 1 runs/r19/ndr_count.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ndr 0; set clock 0; set ndr_names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { incr clock }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} { incr ndr; dict incr ndr_names [$rule getName] }
}
puts "clock nets $clock, nets with a non-default rule $ndr: $ndr_names"
