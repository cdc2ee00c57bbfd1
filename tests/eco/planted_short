#!/usr/bin/env bash
# The ECO stage on a copy of a routed database with a short planted under one pin must stop on the
# router's count and write no database. It needs a build that has reached the route stage, about
# 25 GB and half an hour at 8 threads, so it is not one of CI's tests/*/run.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source_build=${1:-${BUILD_DIR:-build/jcu}}
work=${WORK_DIR:-build/tests/eco}
threads=${THREADS:-8}

for file in 6_route.odb 6_route.spef; do
  if [ ! -f "$source_build/$file" ]; then
    echo "FAIL eco_planted_short: $source_build/$file is missing"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/reports"
cp "$source_build/6_route.spef" "$work/"

SOURCE_DB="$source_build/6_route.odb" TARGET_DB="$work/6_route.odb" \
  openroad -no_init -no_splash -exit -threads "$threads" tests/eco/plant_short.tcl > "$work/plant.log" 2>&1
if ! grep -q '^planted: ' "$work/plant.log"; then
  echo "FAIL eco_planted_short: the short was not planted, see $work/plant.log"
  exit 1
fi
grep '^planted: ' "$work/plant.log"

# A hold margin of 12 ps gives the stage work on a routed build of this flow. The router can mend
# the planted short by moving the wires round it, so it stops after its first pass here (its last
# pass index 0), and the stage must stop on the markers that are left, the planted one among them.
status=0
BUILD_DIR="$work" THREADS="$threads" FLOW_SDC="$root/constraints/jcu_flow.sdc" ECO_HOLD_MARGIN=12 ECO_ROUTE_PASSES=0 \
  openroad -no_init -no_splash -exit -threads "$threads" flow/eco.tcl > "$work/eco.log" 2>&1 || status=$?
grep '^eco: ' "$work/eco.log"
read -r x1 y1 x2 y2 <<< "$(sed -n 's/^planted: VSS on M3 at //p' "$work/plant.log")"
planted=$(awk -v x1="$x1" -v y1="$y1" -v x2="$x2" -v y2="$y2" '
  /srcs:/ { vss = / net:VSS( |$)/ }
  /bbox =/ && vss {
    gsub(/[(),]/, " ")
    if ($3 >= x1 && $4 >= y1 && $6 <= x2 && $7 <= y2 && $NF == "M3") count++
  }
  END { print count + 0 }' "$work/reports/eco_drc.rpt" 2> /dev/null)
if [ $status -ne 0 ] && grep -q 'the ECO route ends with [1-9][0-9]* violations' "$work/eco.log" \
   && [ ! -f "$work/6_eco.odb" ] && [ "${planted:-0}" -gt 0 ]; then
  echo "pass eco_planted_short (fails as it should): $(grep -m 1 'the ECO route ends with' "$work/eco.log"), $planted at the planted shape"
  exit 0
fi
echo "FAIL eco_planted_short: exit $status, $( [ -f "$work/6_eco.odb" ] && echo 'database written' || echo 'no database' ), ${planted:-0} markers at the planted shape, see $work/eco.log"
exit 1
