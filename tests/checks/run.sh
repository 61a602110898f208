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
faults=build/check-faults
openroad="openroad -no_init -exit"
early_cases="reset_x cell_count utilization vt_mix floorplan_macro floorplan_pin rf_port_slack rf_port_far_address"
final_cases="scan_clock clock_no_tree clock_skew"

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

case_cell_count() {
  inputs_exist cell_count $synth_netlist || return
  clean_run cell_count "^cell_count: PASS" "cell_count:" tclsh scripts/cell_count.tcl $synth_netlist
  make_fault cell_count $PYTHON_EXE tests/checks/duplicate_cells.py $synth_netlist $faults/cell_count/$design.v || return
  run_logged $faults/cell_count/check.log tclsh scripts/cell_count.tcl $faults/cell_count/$design.v
  judge cell_count $faults/cell_count/check.log "^cell_count: FAIL, more than 1.5 times the planned cells"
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

floorplan_case() {
  local name=$1 generator=$2 pattern=$3
  inputs_exist $name $placed_db $build/floorplan/$design.odb || return
  clean_run check_floorplan "^0 floorplan checks failed" "^FAIL|checks failed|Error" $openroad scripts/check_floorplan.tcl
  make_fault $name env SOURCE_DB=$placed_db FAULT_DB=$faults/$name/$design.odb \
    $openroad -threads 1 tests/checks/$generator || return
  run_logged $faults/$name/check.log env CHECK_DB=$faults/$name/$design.odb $openroad scripts/check_floorplan.tcl
  judge $name $faults/$name/check.log "$pattern" "^[1-9][0-9]* floorplan checks failed"
}

case_floorplan_macro() {
  floorplan_case floorplan_macro move_macro.tcl "^FAIL macros .*u_shot_0\.u_macro spans y"
}

case_floorplan_pin() {
  floorplan_case floorplan_pin move_pin.tcl "^FAIL pins .*m_axis_tvalid on the north edge"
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

# RUN
start=$(date +%s)
for name in "${cases[@]}"; do
  case_$name
done
echo "check-faults: $((${#cases[@]} - missed)) of ${#cases[@]} cases caught in $(($(date +%s) - start)) s"
[ $missed -eq 0 ]
