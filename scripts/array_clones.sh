#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "$1"
  echo "RESULT array_clones - FAIL"
  exit 1
}

synth=${1:-build/jcu/1_synth.v}
final=${2:-build/jcu/views/jcu.v}
work=${WORK_DIR:-build/checks/array_clones}
mkdir -p "$work/synth" "$work/final"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v yosys > /dev/null || fail "yosys not found"
[ -f "$synth" ] || fail "missing synthesized netlist $synth"
if [ "$final" != none ]; then
  [ -f "$final" ] || fail "missing final netlist $final"
fi

# Flops, clock gates and macros stay black boxes, so each flop output is a free state bit. The
# scan mux sits inside the flop and is left out, as the chains differ between copies by design.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
read_cells=""
for vt in RVT LVT SLVT; do
  read_cells+="read_liberty -lib $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; "
  for group in AO INVBUF OA SIMPLE; do
    read_cells+="read_liberty $(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*); "
  done
done
read_cells+="read_liberty -lib $libs/fakeram_256x128.lib; "

flatten() {
  timeout 1800 yosys -q -l "$2.log" -p "$read_cells read_verilog $1; hierarchy -top jcu; setattr -mod -unset keep_hierarchy; flatten; write_json $2" \
    > /dev/null 2>&1
}

# copy groups of the RTL
if [ -n "${RTL:-}" ]; then
  files=$RTL
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
fi
timeout 1800 yosys -q -l "$work/rtl.log" -p "read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
  read_liberty -lib $libs/fakeram_256x128.lib; read_slang $files --top jcu; hierarchy -top jcu; \
  proc; flatten; opt_clean; dffunmap; techmap; opt_clean; write_json $work/rtl.json" > /dev/null 2>&1 \
  || fail "yosys cannot read the RTL, see $work/rtl.log"
flatten "$synth" "$work/synth/netlist.json" || fail "yosys cannot read $synth, see $work/synth/netlist.json.log"
python3 scripts/array_clones.py groups "$work/rtl.json" "$work/synth/netlist.json" "$work/groups.json" $files \
  || fail "no copy groups"

# next-state proof
prove() {
  timeout 1800 python3 scripts/array_clones.py prove "$1" "$work/groups.json" "$2" | tee "$2/prove.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "the proof on $1 did not run"
  grep -q '^differing copies: ' "$2/prove.log" || fail "no result from the proof on $1"
  differing=$((differing + $(sed -n 's/^differing copies: \([0-9]*\).*/\1/p' "$2/prove.log")))
}

differing=0
prove "$work/synth/netlist.json" "$work/synth"
if [ "$final" = none ]; then
  echo "the final netlist was not checked"
else
  flatten "$final" "$work/final/netlist.json" || fail "yosys cannot read $final, see $work/final/netlist.json.log"
  prove "$work/final/netlist.json" "$work/final"
fi

if [ "$differing" -eq 0 ]; then
  echo "RESULT array_clones 0 PASS"
else
  echo "RESULT array_clones $differing FAIL"
  exit 1
fi
