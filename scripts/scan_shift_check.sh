#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

design=crabapple_psm
input=${1:-build/$design/views/$design.v}
chain_report=${2:-}
out=${3:-build/dft/scan_shift}
chain_limit=450
chains=24
mkdir -p "$out"

fail() {
  echo "SCAN SHIFT CHECK FAIL: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad yosys verilator tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$input" ] || fail "no netlist or database at $input"
if [ -n "$chain_report" ] && [ ! -f "$chain_report" ]; then
  fail "no chain report at $chain_report"
fi

# NETLIST
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$out/$design.v
  DATABASE=$input NETLIST_OUT=$netlist openroad -no_init -exit -threads 4 scripts/write_netlist.tcl \
    > "$out/write_netlist.log" 2>&1 || fail "could not write the netlist of $input, see $out/write_netlist.log"
fi

# CELL MODELS
# The models come from the Liberty functions of the flavours in use. The clock gate has no function
# there, only a state table, so it comes from the testbench models.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_commands=""
for group in AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
    SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib; do
  for flavour in LVT SLVT; do
    file=$liberty_dir/asap7sc7p5t_${group/\%/$flavour}
    [ -f "$file" ] || fail "no Liberty file $file"
    read_commands+="read_liberty -ignore_miss_func $file; "
  done
done
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "$read_commands write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not write cell models from Liberty, see $out/cells.log"

# EXPECTED CHAINS
# Each chain is traced back from scan_out through scan flops, buffers and inverters to its scan_in.
# The trace gives the inversion parity, and the length where the flow's chain report is not given.
tclsh /dev/stdin "$netlist" "$out/simulation.v" $chains $chain_limit > "$out/expected.txt" 2> "$out/trace.log" <<'EOF' \
  || fail "the netlist trace failed, see $out/trace.log"
lassign $argv netlist simulation_netlist chains chain_limit
set channel [open $netlist]
set text [read $channel]
close $channel

# Verilator refuses an instance that shares its name with a net, as repair buffers can, so the
# simulated copy of the netlist renames those instances.
set nets [dict create]
foreach {- name} [regexp -all -inline -line {^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s+)?(\S+)\s*;} $text] {
  dict set nets $name 1
}
set channel [open $simulation_netlist w]
set renamed 0
foreach line [split $text \n] {
  if {[regexp {^(\s*\w+\s+)(\\\S+|\S+)(\s+\(.*)$} $line -> head name tail] && [dict exists $nets $name]} {
    set line "$head${name}_instance$tail"
    incr renamed
  }
  puts $channel $line
}
close $channel
puts stderr "simulation netlist: $renamed instances renamed"

set alias [dict create]
set flop_input [dict create]
set flop_of_output [dict create]
set buffer_of_output [dict create]
set flops 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set alias $left $right
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
    continue
  }
  set pins [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $connections] {
    dict set pins $pin $net
  }
  if {[string match SDFH* $cell]} {
    incr flops
    dict set flop_input $instance [dict get $pins SI]
    dict set flop_of_output [dict get $pins QN] $instance
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && [dict exists $pins Y]} {
    dict set buffer_of_output [dict get $pins Y] [list $cell [dict get $pins A]]
  }
}

set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  if {[dict exists $alias $net]} {
    set net [dict get $alias $net]
  }
  set length 0
  set inverters 0
  set steps 0
  while {$net ne "scan_in\[$chain\]"} {
    if {[dict exists $flop_of_output $net]} {
      incr length
      set net [dict get $flop_input [dict get $flop_of_output $net]]
    } elseif {[dict exists $buffer_of_output $net]} {
      lassign [dict get $buffer_of_output $net] cell net
      if {[string match *INV* $cell]} {
        incr inverters
      }
    } else {
      puts stderr "chain $chain: net $net is driven by neither a scan flop, a buffer nor scan_in\[$chain\]"
      break
    }
    if {[incr steps] > 8 * $chain_limit} {
      puts stderr "chain $chain: no scan_in within [expr {8 * $chain_limit}] cells"
      break
    }
  }
  if {$net eq "scan_in\[$chain\]"} {
    puts "traced $chain $length [expr {($length + $inverters) % 2}]"
    incr chained $length
  } else {
    puts "traced $chain broken -"
  }
}
puts "unchained [expr {$flops - $chained}] of $flops"
EOF
grep "^traced" "$out/expected.txt" | wc -l | grep -qx $chains || fail "the trace found fewer than $chains chains"
cat "$out/trace.log"

# CLOCK GATE SIZES
# The testbench models hold the clock gate at two sizes of one flavour. Every other size and flavour
# in the netlist has the same function and gets a wrapper around the x1 model here.
: > "$out/clock_gates.v"
for cell in $(grep -oE '^\s*ICGx[0-9]+_ASAP7_75t_[A-Z]+\b' "$out/simulation.v" | tr -d ' \t' | sort -u); do
  grep -q "^module $cell\b" tb/models/icg_model.sv && continue
  printf 'module %s (output logic GCLK, input logic CLK, input logic ENA, input logic SE);\n  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));\nendmodule\n' \
    "$cell" >> "$out/clock_gates.v"
done
echo "clock gate wrappers: $(grep -c '^module' "$out/clock_gates.v") ($(grep '^module' "$out/clock_gates.v" | cut -d' ' -f2 | tr '\n' ' '))"

# COMPILE
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module psm_scan_tb --Mdir "$out/obj" -o psm_scan_tb \
  "$out/cells.v" tb/models/icg_model.sv "$out/clock_gates.v" tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv \
  tb/models/fakeram7_64x28.sv "$out/simulation.v" tb/psm_scan_tb.sv > "$out/compile.log" 2>&1 \
  || { grep "%Error" "$out/compile.log" | head -10; fail "Verilator could not build the testbench, see $out/compile.log"; }

# SIMULATE
timeout 120 "$out/obj/psm_scan_tb" > "$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation exit status $status, see $out/run.log"
grep -q "^SCAN TB DONE" "$out/run.log" || fail "the simulation did not finish, see $out/run.log"

# COMPARE
# The measured length must equal the flow's record (or the trace), the parity the trace's, and each
# chain must fit the specification's limit.
failures=0
format="%-6s %-9s %-9s %-7s %-14s %-7s %-15s %s\n"
printf "$format" chain expected measured parity "traced parity" pulses "pattern errors" result
for ((chain = 0; chain < chains; chain++)); do
  read -r _ _ traced_length parity_expected < <(grep "^traced $chain " "$out/expected.txt")
  expected=$traced_length
  if [ -n "$chain_report" ]; then
    expected=$(grep -E "^chain +$chain +" "$chain_report" | tail -1 | awk '{print $4}')
    if [ -z "$expected" ]; then
      echo "chain $chain: not in $chain_report"
      failures=$((failures + 1))
      continue
    fi
    if [ "$expected" != "$traced_length" ]; then
      echo "chain $chain: the report gives $expected flops, the netlist $traced_length"
      failures=$((failures + 1))
    fi
  fi
  line=$(grep "^SCAN TB chain $chain " "$out/run.log")
  if [ -z "$line" ]; then
    echo "chain $chain: no result in $out/run.log"
    failures=$((failures + 1))
    continue
  fi
  read -r _ _ _ _ _ measured _ parity _ pulses _ pattern _ steady <<< "$line"
  result=pass
  if [ "$measured" != "$expected" ] || [ "$parity" != "$parity_expected" ] || [ "$pulses" != 1 ] \
      || [ "$pattern" != 0 ] || [ "$steady" != 1 ] || [ "$measured" -gt $chain_limit ] || [ "$measured" -lt 1 ]; then
    result=FAIL
    failures=$((failures + 1))
  fi
  printf "$format" $chain $expected $measured $parity $parity_expected $pulses $pattern $result
done

read -r _ unchained _ flops < <(grep "^unchained" "$out/expected.txt")
if [ "$unchained" != 0 ]; then
  echo "$unchained of $flops scan flops are on no chain"
  failures=$((failures + 1))
fi

if [ -z "$chain_report" ]; then
  echo "note: no chain report given, so the expected lengths come from the netlist's SI connections"
fi
[ $failures -eq 0 ] || fail "$failures faults in the chains, see $out/run.log"
echo "SCAN SHIFT CHECK PASS: $chains chains of at most $chain_limit flops shift at 200 MHz with the traced length and parity"
