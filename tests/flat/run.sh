#!/usr/bin/env bash
# Flat timing of the top with the engine netlist and parasitics in all four instances, both modes at SS
# and FF: run.sh [OUTPUT_FOLDER]
# Exit 0 when setup and hold are met everywhere, 1 when a path fails, 2 when the check cannot run.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/checks/flat}")
engine_odb=$(realpath -m "${ENGINE_ODB:-$root/build/flow/rxa_engine/6_final.odb}")
top_odb=$(realpath -m "${TOP_ODB:-$root/build/flow/rxa_top/6_final.odb}")
estimate=${ESTIMATE:-0}

cannot_run() {
  echo "flat: cannot run: $1"
  echo "0 passed, 1 failed"
  exit 2
}

for file in "$engine_odb" "$top_odb"; do
  [ -f "$file" ] || cannot_run "missing $file"
done
rm -rf "$out"
mkdir -p "$out/reports"
cd "$out" || cannot_run "no folder $out"

# Netlists and parasitics of both levels
for level in engine top; do
  odb=$engine_odb
  [ $level = top ] && odb=$top_odb
  env FLOW_HOME="$FLOW_HOME" FLOW_DIR="$root/tests/flat" THREADS=2 STAGE_IN="$odb" ESTIMATE="$estimate" \
    NETLIST=$level.v SPEF=$level.spef openroad -no_init -exit "$root/tests/flat/views.tcl" > ${level}_views.log 2>&1 &
done
wait
for level in engine top; do
  grep -q '^PARASITICS' ${level}_views.log && [ -s $level.v ] && [ -s $level.spef ] \
    || cannot_run "views of the $level failed, see $out/${level}_views.log"
  echo "flat: $level $(grep '^PARASITICS' ${level}_views.log | cut -d' ' -f2-)"
done

# Setup and hold in each mode and corner, one session each
for mode in func shift; do
  for corner in SS FF; do
    env FLOW_HOME="$FLOW_HOME" FLOW_DIR="$root/tests/flat" CORNER=$corner MODE=$mode TOP_NETLIST=top.v \
      ENGINE_NETLIST=engine.v TOP_SPEF=top.spef ENGINE_SPEF=engine.spef SDC="$root/constraints/rxa_top_$mode.sdc" \
      REPORTS=reports sta -no_init -exit "$root/tests/flat/flat.tcl" > ${mode}_$corner.log 2>&1 &
  done
done
wait

passed=0
failed=0
pass() { echo "$1"; passed=$(( passed + 1 )); }
fail() { echo "FAIL $1"; failed=$(( failed + 1 )); }
for mode in func shift; do
  for corner in SS FF; do
    log=${mode}_$corner.log
    result=$(grep "^RESULT $mode $corner " $log)
    read -r _ unannotated _ < <(grep '^UNANNOTATED' $log)
    read -r _ inside < <(grep '^ENGINE_ENDPOINTS' $log)
    [ -n "$result" ] && [ -n "$unannotated" ] && [ -n "$inside" ] \
      || cannot_run "$mode at $corner did not finish, see $out/$log"
    read -r _ _ _ _ setup_wns _ setup_tns _ hold_wns _ hold_tns <<< "$result"
    [ "$inside" -gt 0 ] || fail "$mode $corner: no endpoint inside the engines is timed"
    [ "$unannotated" = 0 ] || fail "$mode $corner: $unannotated drivers without parasitics ($(grep '^UNANNOTATED' $log | cut -d' ' -f3-))"
    # In shift the scan enable blocks the functional data pins, so only the shift paths must be constrained
    problems=reports/${mode}_${corner}_check_setup.txt
    if grep -qiE 'no clock|loop' $problems \
      || { [ $mode = func ] && grep -qi unconstrained $problems; } \
      || { [ $mode = shift ] && grep -qE '/SI$|^ *scan_out' $problems; }; then
      fail "$mode $corner: constraint problems, see $out/$problems"
    fi
    for check in setup hold; do
      wns=$([ $check = setup ] && echo "$setup_wns" || echo "$hold_wns")
      tns=$([ $check = setup ] && echo "$setup_tns" || echo "$hold_tns")
      line="$mode $corner $check: WNS $wns ps, TNS $tns ps"
      if awk -v wns="$wns" 'BEGIN { exit !(wns >= 0) }'; then
        pass "$line"
      else
        # The report holds the worst path of each path group: name the one with the least slack
        fail "$line, worst path $(awk '/^Startpoint/ { s = $2 } /^Endpoint/ { e = $2 }
          / slack \(/ { if (!found || $1 < least) { least = $1; path = s " -> " e; found = 1 } }
          END { print (found ? path : "not found") }' reports/${mode}_${corner}_worst_$check.rpt)"
      fi

      # Paths between registers of one engine
      side=$([ $check = setup ] && echo max || echo min)
      read -r _ _ slack endpoint < <(grep "^ENGINE_WORST $side " $log)
      [ -n "$slack" ] || cannot_run "no $check path inside the engines in $mode at $corner, see $out/$log"
      line="$mode $corner $check inside the engines: WNS $slack ps at $endpoint"
      if awk -v wns="$slack" 'BEGIN { exit !(wns >= 0) }'; then
        pass "$line"
      else
        fail "$line"
      fi
    done
  done
done
[ "$estimate" = 1 ] && echo "flat: parasitics of an unrouted level are estimated from placement"
echo "worst paths: $out/reports"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" = 16 ]
