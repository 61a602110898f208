yosys -import
source flow/lib/timing.tcl

# The cells are read as black boxes with their pin directions, which the cone search needs.
read_liberty -lib {*}[glob $::env(LIBERTY_DIR)/*.lib] {*}[macro_liberty_files]
read_verilog $::env(NETLIST)
hierarchy -top crabapple_psm
write_json $::env(JSON)
