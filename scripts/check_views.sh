#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "usage: scripts/check_views.sh BUILD [OUT]" >&2
  exit 2
fi
build=${1%/}
out=${2:-$build/views_check}
design=crabapple_psm
views=$build/views
python=${PYTHON_EXE:-python3}
openroad="openroad -no_init -exit -threads 1"
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out"

passed=0
failed=0
step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "views-check: $name passed"
  else
    failed=$((failed + 1))
    echo "views-check: $name FAILED, see $out/$name.log"
    grep -E "^FAIL|ERROR|Error" "$out/$name.log" | head -n 8 | sed 's/^/  /'
  fi
}

# VIEWS AGAINST THE FROZEN PLAN AND EACH OTHER
step pins $python scripts/check_views.py pins --lef $views/$design.lef --gds $build/final/$design.gds \
  --tech-lef $platform/lef/asap7_tech_1x_201209.lef --layer-map $platform/KLayout/asap7.lyt
step obstructions $python scripts/check_views.py obstructions --lef $views/$design.lef \
  --gds $build/final/$design.gds --layer-map $platform/KLayout/asap7.lyt
step ports $python scripts/check_views.py ports --netlist $views/$design.v --lef $views/$design.lef \
  --liberty $views/${design}_SS.lib $views/${design}_FF.lib --sdc $views/${design}_func.sdc

# FLAT TIMING AND THE ONE-INSTANCE TOP
for corner in SS FF; do
  step flat_$corner env CORNER=$corner DATABASE=$build/final/$design.odb SPEF=$views/${design}_$corner.spef \
    FLAT_TIMING=$out/flat_$corner.txt $openroad scripts/views_flat_timing.tcl
  step top_$corner env CORNER=$corner LEF=$views/$design.lef LIB=$views/${design}_$corner.lib \
    HANDOFF_SDC=$views/${design}_func.sdc FLAT_TIMING=$out/flat_$corner.txt TOP_TIMING=$out/top_$corner.txt \
    WORK_DIR=$out/top $openroad scripts/views_top_check.tcl
done
step timing $python scripts/check_views.py timing --sdc $views/${design}_func.sdc --corners SS FF \
  --liberty $views/${design}_SS.lib $views/${design}_FF.lib --flat $out/flat_SS.txt $out/flat_FF.txt \
  --top $out/top_SS.txt $out/top_FF.txt

echo "views-check: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "VIEWS CHECK FAIL"
  exit 1
fi
echo "VIEWS CHECK PASS"
