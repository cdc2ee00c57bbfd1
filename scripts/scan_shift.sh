#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "RESULT scan_shift - FAIL"
  exit 1
}

netlist=${1:-build/jcu/views/jcu.v}
chains=${2:-build/jcu/reports/scan_chains.txt}
work=${WORK_DIR:-build/checks/scan_shift}
mkdir -p "$work"

[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$chains" ] || fail "missing chain report $chains"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v iverilog > /dev/null || fail "iverilog not found"

python3 scripts/scan_bench.py "$netlist" "$chains" "$work" || fail "cannot build the scan bench"

iverilog -g2012 -o "$work/sim" -s scan_tb "$work/cells.v" model/fakeram_256x128.sv "$netlist" \
  "$work/scan_tb.sv" > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20; fail "iverilog failed, see $work/compile.log"; }

timeout 1800 vvp -n "$work/sim" > "$work/sim.log" 2>&1
status=$?
grep -v '^chain .* length ' "$work/sim.log" | grep -v '\$finish' | head -n 20
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"

grep '^chain .* length ' "$work/sim.log"
[ "$(grep -c '^chain .* length ' "$work/sim.log")" -eq 16 ] || fail "the simulation did not report 16 chains"
broken=$(awk '/^chain .* length / && ($6 != 0 || $8 != 0)' "$work/sim.log" | wc -l)
if [ "$broken" -eq 0 ]; then
  echo "RESULT scan_shift 0 PASS"
else
  echo "RESULT scan_shift $broken FAIL"
  exit 1
fi
