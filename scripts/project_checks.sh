#!/usr/bin/env bash
# usage: scripts/project_checks.sh [VARIANT], from the project root, after the flow has run
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=build/flow/results/sky130hd/dfe/${1:-base}
log=build/checks
mkdir -p "$log"

for file in 2_floorplan.odb 3_place.odb 6_final.odb 6_final.v 6_final.spef; do
  if [ ! -f "$results/$file" ]; then
    echo "project checks: missing $results/$file"
    exit 1
  fi
done

passed=()
failed=()
check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed+=("$name")
    tail -n 3 "$log/$name.log"
  else
    failed+=("$name")
    tail -n 12 "$log/$name.log"
  fi
}

check floorplan timeout 900 openroad -exit -no_init -python scripts/check_floorplan.py \
  --floorplan "$results/2_floorplan.odb" --placed "$results/3_place.odb" --legal \
  --config flow/config.mk --also "$results/6_final.odb" --clock-tree "$results/6_final.odb"
check xcheck tests/xcheck/run.sh
check scan_flush scripts/scan_flush.sh "$results/6_final.v"
check clock_tree env ODB="$results/6_final.odb" SPEF="$results/6_final.spef" \
  timeout 1800 openroad -exit -no_init scripts/clock_tree.tcl
check clock_tree_shift env ODB="$results/6_final.odb" SPEF="$results/6_final.spef" \
  SDC=constraints/dfe_shift.sdc CLOCKS=scan_clk timeout 1800 openroad -exit -no_init scripts/clock_tree.tcl
check idle_power scripts/idle_power.sh "$results/6_final.odb" "$results/6_final.spef"
check utilization timeout 900 openroad -exit -no_init -python scripts/utilization.py \
  "$results/2_floorplan.odb" "$results/6_final.odb"
check feed_points timeout 900 openroad -exit -no_init -python scripts/feed_points.py \
  --db "$results/6_final.odb"

echo "project checks: ${#passed[@]} passed (${passed[*]:-none}), ${#failed[@]} failed (${failed[*]:-none}); logs in $log"
[ ${#failed[@]} -eq 0 ]
