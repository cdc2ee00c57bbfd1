#!/usr/bin/env bash
set -uo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
views=${VIEWS:-build/jcu/views}
work=${WORK_DIR:-build/checks/flat_timing}
sta="sta -no_init -no_splash -exit -threads 1"
# step_corner_top; the flops top puts a flop of the test top on each port, the limits top drives each
# input at the models' max_transition and loads each output with their max_capacitance
sessions="flat_slow_flops flat_fast_flops flat_slow_limits flat_fast_limits alone_slow_flops alone_fast_flops
  model_slow_flops model_fast_flops model_slow_limits model_fast_limits"

give_up() {
  echo "$1"
  echo "RESULT flat_timing - FAIL"
  exit 1
}

for file in jcu.v jcu.sdc jcu_slow.spef jcu_fast.spef jcu_slow.lib jcu_fast.lib jcu_slow_min.lib jcu_fast_min.lib; do
  [ -r "$views/$file" ] || give_up "cannot read $views/$file"
done
for tool in sta python3 tclsh; do
  command -v $tool > /dev/null || give_up "no $tool on PATH"
done
views=$(cd "$views" && pwd)
mkdir -p "$work" || give_up "cannot make $work"
work=$(cd "$work" && pwd)
for session in $sessions; do
  rm -f "$work/$session.txt" "$work/$session.status"
done
rm -f "$work"/flat_top.* "$work"/flat_top_limits.* "$work"/flat_ports.txt "$work"/flat_boundary_*.spef "$work"/port_flat*.txt
export VIEWS=$views WORK_DIR=$work

# test top and its boundary parasitics
$sta "$scripts/flat_top.tcl" > "$work/top.log" 2>&1 || give_up "flat_top.tcl failed, see $work/top.log"
for corner in slow fast; do
  python3 "$scripts/flat_boundary.py" "$views/jcu_$corner.spef" "$work/flat_ports.txt" "$work/flat_boundary_${corner}_flops.spef" \
    u_jcu || give_up "flat_boundary.py failed at $corner"
  python3 "$scripts/flat_boundary.py" "$views/jcu_$corner.spef" "$work/flat_ports.txt" "$work/flat_boundary_${corner}_limits.spef" \
    u_jcu top_ports || give_up "flat_boundary.py failed at $corner (limits)"
done

# sessions, four at a time
# Each big session holds about 0.9 GB; the model sessions are small.
for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  (
    begin=$(date +%s)
    IFS=_ read -r step corner top <<< "$session"
    STEP=$step CORNER=$corner TOP=$top $sta "$scripts/flat_timing.tcl" > "$work/$session.log" 2>&1
    code=$?
    echo $code > "$work/$session.status"
    echo "$session: exit $code, $(( $(date +%s) - begin )) s"
  ) &
done
wait
for session in $sessions; do
  [ "$(cat "$work/$session.status" 2> /dev/null)" = 0 ] || give_up "$session failed, see $work/$session.log"
done

tclsh "$scripts/flat_compare.tcl"
