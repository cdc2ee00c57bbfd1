#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../../.."
width="${1:-4}"
build=build/top
mkdir -p "$build"

# the kit has only the RVT model of the clock gate, and the LVT cell has the same function
kit_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$kit_model" ]; then
  echo "FAIL: no kit model at $kit_model"
  exit 1
fi
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit_model" > "$build/icg_model.v"

read -r -a files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
for file in "${files[@]}" model/jcu_model_pkg.sv model/fakeram_256x128.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

models=(model/fakeram_256x128.sv "$build/icg_model.v")
options=(--timescale 1ns/1ps tests/unit/top/kit_cells.vlt)

# lint
verilator --lint-only "${options[@]}" -GNUM_CMUL="$width" --top-module jcu "${files[@]}" "${models[@]}"

# smoke test
verilator --binary --timing -j 4 "${options[@]}" -Wno-fatal \
  --output-split-cfuncs 0 --Mdir "$build/obj_$width" -o jcu_top_tb --top-module jcu_top_tb \
  -GNUM_CMUL="$width" \
  model/jcu_model_pkg.sv "${files[@]}" "${models[@]}" tests/unit/top/jcu_top_tb.sv \
  > "$build/build_$width.log" 2>&1 || { tail -20 "$build/build_$width.log"; echo "FAIL: build"; exit 1; }

log="$build/run_$width.log"
timeout 300 "$build/obj_$width/jcu_top_tb" | tee "$log"
if grep -q "^ERROR" "$log" || [ "$(grep "^BENCH" "$log" | tail -1)" != "BENCH PASS" ]; then
  echo "FAIL: smoke test"
  exit 1
fi
