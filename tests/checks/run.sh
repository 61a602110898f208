#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ]; then
  echo "usage: tests/checks/run.sh BUILD [early | final | CASE ...]" >&2
  exit 2
fi
build=${1%/}
shift

design=crabapple_psm
faults=${FAULTS_DIR:-build/check-faults}
openroad="openroad -no_init -exit"
early_cases="reset_x utilization vt_mix floorplan_macro floorplan_pin floorplan_chain_count floorplan_chain_limit rf_port_slack rf_port_far_address"
final_cases="scan_clock clock_no_tree clock_skew floorplan_port_register floorplan_keepout_wire floorplan_signal_layer views_pin views_obstruction views_port_direction views_clock_pin views_port_timing views_top_arc"

# ENVIRONMENT AS MAKE SETS IT
export BUILD_DIR=$build
export SYNTH_DIR=$build/synth
export NETLIST=${NETLIST:-$build/synth/$design.v}
export SDC=${SDC:-constraints/${design}_func.sdc}
export NUM_THREADS=${NUM_THREADS:-2}
export TMPDIR=/tmp
PYTHON_EXE=${PYTHON_EXE:-python3}

# A bad copy of a database has no parasitics of its own, and the rf cases time the placed design
# with ideal clocks, so these settings are not taken from the caller.
unset SPEF CLOCK_TREE_BUILT

# A chain built on another's placement keeps its floorplan in the other's folder.
export FLOORPLAN_DATABASE=${FLOORPLAN_DATABASE:-$build/floorplan/$design.odb}
floorplan_db=$FLOORPLAN_DATABASE
synth_netlist=$build/synth/$design.v
synth_statistics=$build/synth/$design.stat.json
placed_db=$build/place/$design.odb
final_db=$build/final/$design.odb
final_spef=$build/final/$design.spef
chain_report=${CHAIN_REPORT:-$build/cts/scan_chains.txt}

# CASE SELECTION
cases=()
for word in "${@:-early final}"; do
  for name in $word; do
    case $name in
      early) cases+=($early_cases) ;;
      final) cases+=($final_cases) ;;
      *)
        if [[ " $early_cases $final_cases " != *" $name "* ]]; then
          echo "check-faults: no case $name (cases: $early_cases $final_cases)" >&2
          exit 2
        fi
        cases+=("$name")
        ;;
    esac
  done
done

# COMMON STEPS
missed=0
declare -A clean_done

not_caught() {
  echo "check-faults: $1 NOT caught: $2"
  missed=$((missed + 1))
}

# A missing input is a case that was not caught, never a skip.
inputs_exist() {
  local name=$1 file
  shift
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      not_caught "$name" "no input $file"
      return 1
    fi
  done
}

# Runs a command with its output in a log and leaves the exit status in $status.
run_logged() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  "$@" > "$log" 2>&1
  status=$?
}

# Makes the bad input from a fresh case folder. A generator that fails leaves the case not caught.
make_fault() {
  local name=$1
  shift
  rm -rf "${faults:?}/$name"
  mkdir -p "$faults/$name"
  run_logged "$faults/$name/make.log" "$@"
  if [ $status -ne 0 ]; then
    not_caught "$name" "the bad input could not be made, see $faults/$name/make.log"
    return 1
  fi
  tail -n 1 "$faults/$name/make.log" | sed 's/^/  /'
}

# The case is caught when the script exits non-zero and prints every pattern given. The line that
# matches the first pattern is the one reported.
judge() {
  local name=$1 log=$2 pattern line=""
  shift 2
  if [ $status -eq 0 ]; then
    not_caught "$name" "the script passed, see $log"
    return 1
  fi
  for pattern in "$@"; do
    if ! grep -qE -- "$pattern" "$log"; then
      not_caught "$name" "exit status $status without a line matching '$pattern', see $log"
      return 1
    fi
    [ -n "$line" ] || line=$(grep -m1 -E -- "$pattern" "$log")
  done
  echo "check-faults: $name caught: $line"
}

# Runs a script once on the clean input and says whether it passes.
clean_run() {
  local script=$1 pass=$2 fail=$3
  shift 3
  [ -z "${clean_done[$script]:-}" ] || return 0
  clean_done[$script]=1
  local log=$faults/clean/$script.log
  run_logged "$log" "$@"
  if [ $status -eq 0 ] && grep -qE -- "$pass" "$log"; then
    echo "check-faults: $script on the clean input passes"
    grep -E -- "$pass" "$log" | head -n 8 | sed 's/^/  /'
  else
    echo "check-faults: $script on the clean input fails (exit $status), see $log"
    grep -E -- "$fail" "$log" | tail -n 6 | sed 's/^/  /'
  fi
}

# EARLY CASES
case_reset_x() {
  clean_run reset_x "^RESET X CHECK PASS" "RESET X CHECK FAIL" bash scripts/reset_x_check.sh rtl $faults/clean/reset_x
  make_fault reset_x $PYTHON_EXE tests/checks/drop_reset.py rtl $faults/reset_x/rtl || return
  run_logged $faults/reset_x/check.log bash scripts/reset_x_check.sh $faults/reset_x/rtl $faults/reset_x/out
  judge reset_x $faults/reset_x/check.log \
    "^RESET X CHECK FAIL: [0-9]+ of [0-9]+ clk and cfg_clk edges show an unknown control output" \
    "^RESET X CHECK: unknown control output .* cfg_ack x"
}

case_utilization() {
  inputs_exist utilization $synth_statistics || return
  clean_run utilization "^utilization: PASS" "utilization|error" tclsh scripts/utilization.tcl $synth_statistics
  make_fault utilization $PYTHON_EXE tests/checks/inflate_stat.py $synth_statistics $faults/utilization/$design.stat.json \
    || return
  run_logged $faults/utilization/check.log tclsh scripts/utilization.tcl $faults/utilization/$design.stat.json
  judge utilization $faults/utilization/check.log "^utilization: FAIL, .* at the fixed outline is outside"
}

case_vt_mix() {
  inputs_exist vt_mix $placed_db || return
  clean_run vt_mix "^vt_mix: PASS" "vt_mix|^cells" env DATABASE=$placed_db $openroad scripts/vt_mix.tcl
  make_fault vt_mix env SOURCE_DB=$placed_db FAULT_DB=$faults/vt_mix/$design.odb \
    $openroad -threads 1 tests/checks/swap_slvt.tcl || return
  run_logged $faults/vt_mix/check.log env DATABASE=$faults/vt_mix/$design.odb $openroad scripts/vt_mix.tcl
  judge vt_mix $faults/vt_mix/check.log "^vt_mix: FAIL, SLVT above 32% of cells" "^cells [0-9]+: .*SLVT [0-9]+ \((3[3-9]|[4-9][0-9])\."
}

# The floorplan check reads the placed database in the early cases and the routed one in the final
# cases. Settings after the generator's name go to the generator.
floorplan_case() {
  local name=$1 stage=$2 pattern=$3 generator=$4
  local database=$build/$stage/$design.odb
  shift 4
  inputs_exist $name $database $floorplan_db || return
  clean_run check_floorplan_$stage "^0 floorplan checks failed" "^FAIL|checks failed|Error" \
    env DATABASE=$database $openroad scripts/check_floorplan.tcl
  make_fault $name env SOURCE_DB=$database FAULT_DB=$faults/$name/$design.odb "$@" \
    $openroad -threads 1 tests/checks/$generator || return
  run_logged $faults/$name/check.log env DATABASE=$faults/$name/$design.odb $openroad scripts/check_floorplan.tcl
  judge $name $faults/$name/check.log "$pattern" "^[1-9][0-9]* floorplan checks failed"
}

case_floorplan_macro() {
  floorplan_case floorplan_macro place "^FAIL macros .*u_shot_0\.u_macro spans y" move_macro.tcl
}

case_floorplan_pin() {
  floorplan_case floorplan_pin place "^FAIL pins .*m_axis_tvalid on the north edge" move_pin.tcl
}

# The placed database stays as built, and the check reads a copy of the flow's scan settings with
# one setting changed.
scan_settings_case() {
  local name=$1 setting=$2 value=$3 pattern=$4
  inputs_exist $name $placed_db $floorplan_db || return
  clean_run check_floorplan_place "^0 floorplan checks failed" "^FAIL|checks failed|Error" \
    env DATABASE=$placed_db $openroad scripts/check_floorplan.tcl
  make_fault $name tclsh tests/checks/change_scan_setting.tcl flow/crabapple_psm/scan.tcl $faults/$name/scan.tcl \
    $setting "$value" || return
  run_logged $faults/$name/check.log env DATABASE=$placed_db SCAN_SETTINGS=$faults/$name/scan.tcl \
    $openroad scripts/check_floorplan.tcl
  judge $name $faults/$name/check.log "$pattern" "^[1-9][0-9]* floorplan checks failed"
}

case_floorplan_chain_count() {
  scan_settings_case floorplan_chain_count scan_chains "{clk 22 0} {cfg_clk 1 22}" \
    "^FAIL scan_settings +23 chains in the flow \(22 on clk, 1 on cfg_clk\) .* 1 faults \{?scan_chains gives 23 chains, not 24\}?$"
}

case_floorplan_chain_limit() {
  scan_settings_case floorplan_chain_limit scan_chain_limit 451 \
    "^FAIL scan_settings +24 chains in the flow .* of at most 451 flops, .* 1 faults \{?scan_chain_limit 451 is over 450\}?$"
}

rf_clean() {
  clean_run rf_port_check "^rf_port_check: PASS|^[0-6] +u_search\.u_rf\.read_addr_q" "^rf_port_check|rf_port_slack|Error" \
    env DATABASE=$placed_db bash scripts/rf_port_check.sh
}

case_rf_port_slack() {
  inputs_exist rf_port_slack $placed_db || return
  rf_clean
  make_fault rf_port_slack env SOURCE_DB=$placed_db FAULT_DB=$faults/rf_port_slack/$design.odb \
    $openroad -threads 1 tests/checks/cut_read_port.tcl || return
  run_logged $faults/rf_port_slack/check.log env DATABASE=$faults/rf_port_slack/$design.odb \
    bash scripts/rf_port_check.sh
  judge rf_port_slack $faults/rf_port_slack/check.log \
    "^rf_port_check: FAIL, rf_port_slack\.tcl exited with status [1-9]" \
    "^rf_port_slack: lane 3 has no read_addr_q register in the fan-in of its window_q" \
    "^rf_port_check: FAIL, the table has 6 lane rows"
}

# The constraints stay as they are. Only the read address registers of one lane move, to the core
# corner farthest from its window registers, and the long wire from them makes that lane's read late.
rf_lane=4
case_rf_port_far_address() {
  inputs_exist rf_port_far_address $placed_db || return
  rf_clean
  if grep -qE "^rf_port_check: FAIL, lane $rf_lane " $faults/clean/rf_port_check.log 2>/dev/null; then
    not_caught rf_port_far_address "lane $rf_lane fails on the clean input too, see $faults/clean/rf_port_check.log"
    return
  fi
  make_fault rf_port_far_address env SOURCE_DB=$placed_db FAULT_DB=$faults/rf_port_far_address/$design.odb LANE=$rf_lane \
    $openroad -threads 1 tests/checks/move_read_address.tcl || return
  run_logged $faults/rf_port_far_address/check.log env DATABASE=$faults/rf_port_far_address/$design.odb \
    bash scripts/rf_port_check.sh
  judge rf_port_far_address $faults/rf_port_far_address/check.log \
    "^rf_port_check: FAIL, lane $rf_lane worst slack -[0-9]+\.[0-9] ps$" \
    "^$rf_lane +u_search\.u_rf\.read_addr_q \([0-9]+\) +-[0-9]+\.[0-9] "
}

# FINAL CASES
# The chain whose flop is stopped must pass on the clean input, or the fault would not show.
scan_chain=5
case_scan_clock() {
  inputs_exist scan_clock $final_db $chain_report || return
  echo "check-faults: scan_clock uses the chain report $chain_report"
  clean_run scan_shift "^SCAN SHIFT CHECK PASS" "^SCAN SHIFT CHECK FAIL|FAIL$" \
    bash scripts/scan_shift_check.sh $final_db $chain_report $faults/clean/scan_shift
  if grep -qE "^$scan_chain +.* FAIL$" $faults/clean/scan_shift.log 2>/dev/null; then
    not_caught scan_clock "chain $scan_chain fails on the clean input too, see $faults/clean/scan_shift.log"
    return
  fi
  make_fault scan_clock env SOURCE_DB=$final_db FAULT_DB=$faults/scan_clock/$design.odb CHAIN=$scan_chain POSITION=200 \
    $openroad -threads 1 tests/checks/stop_scan_clock.tcl || return
  run_logged $faults/scan_clock/check.log \
    bash scripts/scan_shift_check.sh $faults/scan_clock/$design.odb $chain_report $faults/scan_clock/scan_shift
  judge scan_clock $faults/scan_clock/check.log "^SCAN SHIFT CHECK FAIL: [0-9]+ faults in the chains" \
    "^$scan_chain +.* FAIL$"
  grep -E "^chain +expected|^$scan_chain +.* FAIL$" $faults/scan_clock/check.log | sed 's/^/  /'
}

# The parasitics come from the final SPEF where the build has one. A bad copy of the database has
# none of its own, so the script estimates them from placement.
clock_clean() {
  local spef=()
  if [ -f "$final_spef" ]; then
    spef=(SPEF=$final_spef)
  else
    echo "check-faults: no $final_spef, so the clock report estimates parasitics from placement"
  fi
  clean_run clock_report "^CLOCK REPORT PASS" "^CLOCK REPORT|MISS" \
    env DATABASE=$final_db "${spef[@]}" $openroad scripts/clock_report.tcl
}

case_clock_no_tree() {
  inputs_exist clock_no_tree $final_db || return
  clock_clean
  make_fault clock_no_tree env SOURCE_DB=$final_db FAULT_DB=$faults/clock_no_tree/$design.odb CLOCK_TAP=port \
    $openroad -threads 1 tests/checks/hang_clock_leaf.tcl || return
  run_logged $faults/clock_no_tree/check.log env DATABASE=$faults/clock_no_tree/$design.odb \
    $openroad scripts/clock_report.tcl

  # The report must count every flop moved, those with brackets in their names too.
  local moved
  moved=$(sed -nE 's/^hang_clock_leaf: ([0-9]+) flops moved .* to clk$/\1/p' $faults/clock_no_tree/make.log)
  if [ -z "$moved" ]; then
    not_caught clock_no_tree "no count of moved flops in $faults/clock_no_tree/make.log"
    return
  fi
  judge clock_no_tree $faults/clock_no_tree/check.log \
    "^CLOCK REPORT FAIL: clk has no clock tree: $moved flops hang on the port's net$"
}

# Well over the bar means at least 100 ps, where the clean tree gives some 40 ps.
case_clock_skew() {
  inputs_exist clock_skew $final_db || return
  clock_clean
  make_fault clock_skew env SOURCE_DB=$final_db FAULT_DB=$faults/clock_skew/$design.odb CLOCK_TAP=trunk \
    $openroad -threads 1 tests/checks/hang_clock_leaf.tcl || return
  run_logged $faults/clock_skew/check.log env DATABASE=$faults/clock_skew/$design.odb $openroad scripts/clock_report.tcl
  local skew
  skew=$(sed -nE 's/^clk skew at the flops \(max - min\) +([0-9.]+) ps.*/\1/p' $faults/clock_skew/check.log)
  if [ -z "$skew" ] || awk -v skew="$skew" 'BEGIN {exit !(skew < 100)}'; then
    not_caught clock_skew "clk skew '${skew}' ps is not well over the 30 ps bar, see $faults/clock_skew/check.log"
    return
  fi
  judge clock_skew $faults/clock_skew/check.log "^clk skew at the flops \(max - min\) +[0-9.]+ ps .* MISS$" \
    "^CLOCK REPORT MISS: [0-9]+ targets missed at SS"
}

# In the routed database cfg_addr[0] reaches its register through a chain of hold buffers, which the
# clean check passes. With that register's D pin open, the port alone must be reported.
case_floorplan_port_register() {
  floorplan_case floorplan_port_register final "^FAIL port_registers +1 ports without a register .* \{?cfg_addr\[0\]\}?$" \
    cut_port_register.tcl PORT=cfg_addr[0]
}

# A stray segment joins the routed net of m_axis_tvalid, whose pin is beside the keep-out, and that
# net alone must be reported.
case_floorplan_keepout_wire() {
  floorplan_case floorplan_keepout_wire final \
    "^FAIL keepout_wires +1 of [0-9]+ routed signal nets on M1 to M4 inside the keep-out \{?[^ ]+ on M3 at " \
    add_wire.tcl SPOT=keepout LAYER=M3
}

case_floorplan_signal_layer() {
  floorplan_case floorplan_signal_layer final "^FAIL routing_layers +signals on M2 to M7, 1 faults \{?[^ ]+ is routed on M8" \
    add_wire.tcl SPOT=centre LAYER=M8
}

# VIEWS CASES
# Each bad view is a copy of one view of the build with a single fault. The other views, the final
# database and the GDS stay as built.
views=$build/views
final_gds=$build/final/$design.gds
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

views_pins() {
  $PYTHON_EXE scripts/check_views.py pins --lef "$1" --gds $final_gds \
    --tech-lef $platform/lef/asap7_tech_1x_201209.lef --layer-map $platform/KLayout/asap7.lyt
}

views_obstructions() {
  $PYTHON_EXE scripts/check_views.py obstructions --lef "$1" --gds $final_gds --layer-map $platform/KLayout/asap7.lyt
}

views_ports() {
  $PYTHON_EXE scripts/check_views.py ports --netlist $views/$design.v --lef $views/$design.lef \
    --liberty $views/${design}_SS.lib "$1" --sdc $views/${design}_func.sdc
}

# The timing cases run at SS alone, against the flat figures of the clean views.
views_flat=$faults/clean/views_flat_SS.txt
views_flat_run() {
  env CORNER=SS DATABASE=$final_db SPEF=$views/${design}_SS.spef FLAT_TIMING=$views_flat \
    $openroad -threads 1 scripts/views_flat_timing.tcl
}

views_top() {
  env CORNER=SS LEF=$views/$design.lef LIB="$1" HANDOFF_SDC=$views/${design}_func.sdc FLAT_TIMING=$views_flat \
    TOP_TIMING="$2/top_SS.txt" WORK_DIR="$2/top" $openroad -threads 1 scripts/views_top_check.tcl
}

views_timing() {
  $PYTHON_EXE scripts/check_views.py timing --sdc $views/${design}_func.sdc --corners SS --liberty "$1" \
    --flat $views_flat --top "$2"
}

views_top_clean() {
  inputs_exist $1 $final_db $views/$design.lef $views/${design}_SS.lib $views/${design}_SS.spef $views/${design}_func.sdc \
    || return 1
  clean_run views_flat "^flat timing at SS" "Error|error" views_flat_run
  clean_run views_top "^TOP CHECK PASS at SS" "^FAIL|Error|error" views_top $views/${design}_SS.lib $faults/clean/views_top
}

case_views_pin() {
  inputs_exist views_pin $views/$design.lef $final_gds || return
  clean_run views_pins "^check_views pins: PASS" "^FAIL|ERROR" views_pins $views/$design.lef
  make_fault views_pin $PYTHON_EXE tests/checks/views_fault.py move_pin $views/$design.lef $faults/views_pin/$design.lef \
    || return
  run_logged $faults/views_pin/check.log views_pins $faults/views_pin/$design.lef
  judge views_pin $faults/views_pin/check.log "^FAIL pins_s_axis_tdata .*s_axis_tdata\[5\] on M5 at [0-9.]+ 146.100" \
    "^FAIL gds_pin_shapes +.* 1 LEF shapes without" "^check_views pins: FAIL"
}

case_views_obstruction() {
  inputs_exist views_obstruction $views/$design.lef $final_gds || return
  clean_run views_obstructions "^check_views obstructions: PASS" "^FAIL|ERROR" views_obstructions $views/$design.lef
  make_fault views_obstruction $PYTHON_EXE tests/checks/views_fault.py open_layer $views/$design.lef \
    $faults/views_obstruction/$design.lef || return
  run_logged $faults/views_obstruction/check.log views_obstructions $faults/views_obstruction/$design.lef
  judge views_obstruction $faults/views_obstruction/check.log \
    "^FAIL obs_M6 .* um2 of the block's M6 outside the obstructions; [0-9.]+ um2 open to the top's routing" \
    "^check_views obstructions: FAIL"
}

case_views_port_direction() {
  inputs_exist views_port_direction $views/$design.v $views/${design}_SS.lib $views/${design}_FF.lib || return
  clean_run views_ports "^check_views ports: PASS" "^FAIL|ERROR" views_ports $views/${design}_FF.lib
  make_fault views_port_direction $PYTHON_EXE tests/checks/views_fault.py flip_direction $views/${design}_FF.lib \
    $faults/views_port_direction/${design}_FF.lib || return
  run_logged $faults/views_port_direction/check.log views_ports $faults/views_port_direction/${design}_FF.lib
  judge views_port_direction $faults/views_port_direction/check.log \
    "^FAIL port_list .*s_axis_tready: netlist \('output', 1\), LEF \('output', 1\), ${design}_SS.lib \('output', 1\), ${design}_FF.lib \('input', 1\)" \
    "^check_views ports: FAIL"
}

case_views_clock_pin() {
  inputs_exist views_clock_pin $views/$design.v $views/${design}_SS.lib $views/${design}_FF.lib || return
  clean_run views_ports "^check_views ports: PASS" "^FAIL|ERROR" views_ports $views/${design}_FF.lib
  make_fault views_clock_pin $PYTHON_EXE tests/checks/views_fault.py unmark_clock $views/${design}_FF.lib \
    $faults/views_clock_pin/${design}_FF.lib || return
  run_logged $faults/views_clock_pin/check.log views_ports $faults/views_clock_pin/${design}_FF.lib
  judge views_clock_pin $faults/views_clock_pin/check.log \
    "^FAIL clocks_${design}_FF.lib +clock : true on clk: clock pins \['clk'\], the SDC's clocks \['cfg_clk', 'clk'\]" \
    "^check_views ports: FAIL"
}

case_views_port_timing() {
  views_top_clean views_port_timing || return
  clean_run views_timing "^check_views timing: PASS" "^FAIL|ERROR" views_timing $views/${design}_SS.lib \
    $faults/clean/views_top/top_SS.txt
  if grep -qE "s_axis_tvalid (setup|hold):" $faults/clean/views_timing.log 2>/dev/null; then
    not_caught views_port_timing "s_axis_tvalid fails on the clean input too, see $faults/clean/views_timing.log"
    return
  fi
  make_fault views_port_timing $PYTHON_EXE tests/checks/views_fault.py loosen_setup $views/${design}_SS.lib \
    $faults/views_port_timing/${design}_SS.lib || return
  run_logged $faults/views_port_timing/top.log views_top $faults/views_port_timing/${design}_SS.lib $faults/views_port_timing
  run_logged $faults/views_port_timing/check.log views_timing $faults/views_port_timing/${design}_SS.lib \
    $faults/views_port_timing/top_SS.txt
  judge views_port_timing $faults/views_port_timing/check.log \
    "^FAIL timing_SS .*s_axis_tvalid setup: model [0-9.]+ ps, flat [0-9.]+ ps, difference [0-9.]+ outside -10\.0 to [0-9.]+" \
    "^check_views timing: FAIL"
}

case_views_top_arc() {
  views_top_clean views_top_arc || return
  make_fault views_top_arc $PYTHON_EXE tests/checks/views_fault.py drop_arcs $views/${design}_SS.lib \
    $faults/views_top_arc/${design}_SS.lib || return
  run_logged $faults/views_top_arc/check.log views_top $faults/views_top_arc/${design}_SS.lib $faults/views_top_arc
  judge views_top_arc $faults/views_top_arc/check.log \
    "^FAIL arcs +.* 2 timed flat and not at the top \{m_axis_tready slack_max\} \{m_axis_tready slack_min\}" \
    "^TOP CHECK FAIL at SS: 1 checks failed"
}

# RUN
start=$(date +%s)
for name in "${cases[@]}"; do
  case_$name
done
echo "check-faults: $((${#cases[@]} - missed)) of ${#cases[@]} cases caught in $(($(date +%s) - start)) s"
[ $missed -eq 0 ]
