#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "RESULT fourstate_reset - FAIL"
  exit 1
}

# A folder given as the argument holds changed copies of RTL files, which replace the files of the
# same name.
override=${1:-}
work=${WORK_DIR:-build/checks/fourstate}
mkdir -p "$work"

command -v iverilog > /dev/null || fail "iverilog not found"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"

sources=()
for file in $files; do
  if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
    file="$override/$(basename "$file")"
  fi
  [ -f "$file" ] || fail "missing $file"
  sources+=("$file")
done

iverilog -g2012 -o "$work/sim" -s jcu_fourstate_tb \
  model/fakeram_256x128.sv tests/fourstate/ICGx1_ASAP7_75t_L.v tests/fourstate/ICGx8DC_ASAP7_75t_L.v \
  "${sources[@]}" \
  tests/fourstate/jcu_fourstate_tb.sv > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$work/compile.log" | tail -n 20; fail "iverilog failed, see $work/compile.log"; }

timeout 600 vvp -n "$work/sim" > "$work/sim.log" 2>&1
status=$?
grep '^cycle ' "$work/sim.log" | head -n 20
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"

summary=$(grep '^unknown control outputs:' "$work/sim.log") || fail "no summary line in $work/sim.log"
echo "$summary"
samples=$(echo "$summary" | awk '{print $4}')
if [ "$samples" = 0 ]; then
  echo "RESULT fourstate_reset 0 PASS"
else
  echo "RESULT fourstate_reset $samples FAIL"
  exit 1
fi
