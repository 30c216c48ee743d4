#!/usr/bin/env bash
# Static IR drop at 1.25 times the workload's sustained power, from the bumps to every cell and macro pin,
# the engines' own grids included: run.sh [OUTPUT_FOLDER]
# Exit 0 when both rails stay within 3%, 1 when one does not, 2 when the check cannot run.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/checks/ir}")
engine_odb=$(realpath -m "${ENGINE_ODB:-$root/build/flow/rxa_engine/6_final.odb}")
top_odb=$(realpath -m "${TOP_ODB:-$root/build/flow/rxa_top/6_final.odb}")
bumps=$(realpath -m "${BUMPS:-$root/flow/rxa_top/bumps.map}")
corner=${POWER_CORNER:-TT}
limit_pct=3.0
scale=1.25

cannot_run() {
  echo "ir: cannot run: $1"
  echo "0 passed, 1 failed"
  exit 2
}

case $corner in
  TT) supply=0.70 ;;
  SS) supply=0.63 ;;
  FF) supply=0.77 ;;
  *) cannot_run "unknown corner $corner" ;;
esac
for file in "$engine_odb" "$top_odb" "$bumps"; do
  [ -f "$file" ] || cannot_run "missing $file"
done
rm -rf "$out"
mkdir -p "$out/bench" "$out/top"
cd "$out" || cannot_run "no folder $out"

# Workload run on RTL: once for the sustained window, then again recording the activity over it
files=$(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))') || cannot_run "design.json unreadable"
"$root/tests/cell_models.sh" bench/models > bench/models.log 2>&1 || cannot_run "cell models failed, see $out/bench/models.log"
(cd "$root" && verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module activity_tb -Mdir "$out/bench/obj" -o activity_sim $files tb/fakeram_256x64.v tb/fakeram7_256x32.v \
  "$out/bench/models/icg.v" tests/ir/activity_tb.v) > bench/build.log 2>&1 \
  || cannot_run "verilator failed, see $out/bench/build.log"
(cd bench && obj/activity_sim +test=workload +period_ns=0.943 > workload.log 2>&1) \
  || cannot_run "workload run failed, see $out/bench/workload.log"
grep -q '^BENCH PASS' bench/workload.log || cannot_run "workload run did not pass, see $out/bench/workload.log"
start=$(awk '/^FIGURE sustained_start_ns/ { print $3 }' bench/workload.log)
end=$(awk '/^FIGURE sustained_end_ns/ { print $3 }' bench/workload.log)
[ -n "$start" ] && [ -n "$end" ] || cannot_run "no sustained window in $out/bench/workload.log"
(cd bench && obj/activity_sim +test=workload +period_ns=0.943 +window_start_ns="$start" +window_end_ns="$end" \
  > window.log 2>&1) || cannot_run "window run failed, see $out/bench/window.log"
grep -q '^ACTIVITY WINDOW' bench/window.log && [ -s bench/activity.saif ] \
  || cannot_run "no activity recorded, see $out/bench/window.log"
window=$(awk -v start="$start" -v end="$end" 'BEGIN { printf "%.1f", end - start }')
python3 "$root/tests/ir/saif_table.py" bench/activity.saif activity_tb/bench/dut "$start" "$end" activity.txt \
  > activity.log 2>&1 || cannot_run "$(cat activity.log)"
echo "ir: sustained window $start to $end ns ($window ns), $(cut -d' ' -f1 activity.log) nets"

# Supply points: the bumps for the top, and the vias onto each engine's pins for the engines
awk -v supply="$supply" '!/^#/ && NF == 5 {
  printf "%s,%s,%s,%s\n", $3, $4, $5, ($2 == "VDD" ? supply : 0.0) > ("top_" $2 ".vsrc")
}' "$bumps"
[ -s top_VDD.vsrc ] && [ -s top_VSS.vsrc ] || cannot_run "no VDD or VSS bump in $bumps"
env TOP_ODB="$top_odb" OUT="$out" SUPPLY="$supply" openroad -no_init -exit "$root/tests/ir/sources.tcl" \
  > sources.log 2>&1 || cannot_run "engine supply points failed, see $out/sources.log"

common=(FLOW_HOME="$FLOW_HOME" CHECKS_DIR="$root/tests" SUPPLY="$supply" POWER_CORNER="$corner"
        TABLE="$out/activity.txt" WINDOW_NS="$window")

# Each engine with its own activity, one thread each
for engine in 0 1 2 3; do
  mkdir -p engine$engine
  env "${common[@]}" THREADS=1 OUT="$out/engine$engine" STAGE_IN="$engine_odb" \
    SDC="$root/constraints/rxa_engine_func.sdc" PREFIX=u_engine$engine. ENGINE_POWER= SOURCES="$out/u_engine$engine" \
    openroad -no_init -exit "$root/tests/ir/grid.tcl" > engine$engine.log 2>&1 &
done
wait
engine_power=""
for engine in 0 1 2 3; do
  grep -q '^DROP VSS' engine$engine.log || cannot_run "engine $engine analysis failed, see $out/engine$engine.log"
  engine_power+="u_engine$engine $(awk '/^POWER/ { print $9 }' engine$engine.log) "
done

# The top, with each engine's power drawn at its instance
env "${common[@]}" THREADS=4 OUT="$out/top" STAGE_IN="$top_odb" SDC="$root/constraints/rxa_top_func.sdc" PREFIX= \
  ENGINE_POWER="$engine_power" SOURCES="$out/top" openroad -no_init -exit "$root/tests/ir/grid.tcl" > top.log 2>&1
grep -q '^DROP VSS' top.log || cannot_run "top analysis failed, see $out/top.log"

# Registers without activity would fall back to the default rate
for log in top.log engine0.log engine1.log engine2.log engine3.log; do
  read -r _ matched _ registers _ < <(grep '^REGISTERS' $log)
  if [ "$matched" -lt $(( registers * 95 / 100 )) ]; then
    cannot_run "only $matched of $registers registers of ${log%.log} have activity"
  fi
done

# Per rail: the top's worst cell or macro pin, and each engine's pins at the top plus its own worst drop
passed=0
failed=0
for net in VDD VSS; do
  figures=$(
    awk -v net=$net '$1 == "DROP" && $2 == net { print "top", $3, $6 }' top.log
    for engine in 0 1 2 3; do
      at_pins=$(awk -v net=$net -v name=u_engine$engine '$1 == "ENGINE" && $2 == name && $3 == net { print $4 }' top.log)
      read -r inside at < <(awk -v net=$net '$1 == "DROP" && $2 == net { print $3, $6 }' engine$engine.log)
      [ -n "$at_pins" ] && [ -n "$inside" ] || exit 1
      echo "u_engine$engine $(awk -v a="$at_pins" -v b="$inside" 'BEGIN { printf "%.6f", a + b }') u_engine$engine/$at $at_pins $inside"
    done
  ) || cannot_run "no $net drop for an engine"
  echo "$figures" | awk -v net=$net -v supply=$supply -v scale=$scale '{
    share = 100 * scale * $2 / supply
    if (NF == 3) printf "%s %-10s %.2f%% at %s\n", net, $1, share, $3
    else printf "%s %-10s %.2f%% at %s (%.2f%% at its pins, %.2f%% inside)\n", net, $1, share, $3,
      100 * scale * $4 / supply, 100 * scale * $5 / supply
  }'
  worst=$(echo "$figures" | sort -k2 -g | tail -1)
  pct=$(echo "$worst" | awk -v supply=$supply -v scale=$scale '{ printf "%.2f", 100 * scale * $2 / supply }')
  if awk -v pct="$pct" -v limit=$limit_pct 'BEGIN { exit !(pct <= limit) }'; then
    echo "$net: worst drop $pct% of $supply V at $scale x peak power, at most $limit_pct%"
    passed=$(( passed + 1 ))
  else
    echo "FAIL $net: worst drop $pct% of $supply V at $scale x peak power, above $limit_pct% ($(echo "$worst" | cut -d' ' -f3))"
    failed=$(( failed + 1 ))
  fi
done
echo "power over the window: $(grep '^POWER' top.log | sed 's/^POWER //') at $corner"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" = 2 ]
