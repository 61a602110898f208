read_db $::env(SOURCE_DB)

# Two cells in five go to their SLVT twins, which puts the share near 40%.
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  if {[incr index] % 5 < 2} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "swap_slvt: $swapped of $index LVT cells swapped to SLVT"

write_db $::env(FAULT_DB)
