#!/usr/bin/env bash
# SLVT share, utilization, clock insertion delay and skew of the engine, the top and the whole chip:
# run.sh [OUTPUT_FOLDER]
# Exit 0 when every level is within the SLVT limit and has a clock tree, 1 when not, 2 when it cannot run.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/checks/metrics}")
engine_odb=$(realpath -m "${ENGINE_ODB:-$root/build/flow/rxa_engine/6_final.odb}")
top_odb=$(realpath -m "${TOP_ODB:-$root/build/flow/rxa_top/6_final.odb}")
estimate=${ESTIMATE:-0}
slvt_limit=32.0

cannot_run() {
  echo "metrics: cannot run: $1"
  echo "0 passed, 1 failed"
  exit 2
}

for file in "$engine_odb" "$top_odb"; do
  [ -f "$file" ] || cannot_run "missing $file"
done
rm -rf "$out"
mkdir -p "$out/rxa_engine" "$out/rxa_top"
cd "$out" || cannot_run "no folder $out"

for level in rxa_engine rxa_top; do
  odb=$engine_odb
  [ $level = rxa_top ] && odb=$top_odb
  env FLOW_HOME="$FLOW_HOME" CHECKS_DIR="$root/tests" THREADS=2 STAGE_IN="$odb" ESTIMATE="$estimate" \
    SDC="$root/constraints/${level}_func.sdc" OUT="$out/$level" \
    openroad -no_init -exit "$root/tests/metrics/metrics.tcl" > $level.log 2>&1 &
done
wait

passed=0
failed=0
pass() { echo "$1"; passed=$(( passed + 1 )); }
fail() { echo "FAIL $1"; failed=$(( failed + 1 )); }
slvt_share() { awk -v part="$1" -v whole="$2" 'BEGIN { printf "%.1f", (whole > 0 ? 100 * part / whole : 100) }'; }
within() { awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value <= limit) }'; }

for level in rxa_engine rxa_top; do
  grep -q '^CLOCKS' $level.log || cannot_run "$level did not finish, see $out/$level.log"
  read -r _ cells _ lvt _ rvt _ slvt < <(grep '^CELLS' $level.log)
  read -r _ utilization _ < <(grep '^UTILIZATION' $level.log)
  read -r _ tree < <(grep '^TREE' $level.log)
  declare "cells_$level=$cells" "slvt_$level=$slvt"
  share=$(slvt_share "$slvt" "$cells")
  echo "$level: $cells cells (LVT $lvt, RVT $rvt, SLVT $slvt), utilization $utilization%, $(grep '^PARASITICS' $level.log | cut -d' ' -f2-)"
  if within "$share" $slvt_limit; then
    pass "$level SLVT share $share% of cells, at most $slvt_limit%"
  else
    fail "$level SLVT share $share% of cells, above $slvt_limit%"
  fi

  # Insertion delay and skew of each clock, rising edges
  for clock in $(grep '^CLOCKS' $level.log | cut -d' ' -f2-); do
    latency=$(awk -v clock=$clock '$1 == "Clock" { found = ($2 == clock) } found && $3 == "latency" && NF == 3 { print $1, $2; exit }' \
      $level/latency.rpt)
    setup=$(awk -v clock=$clock '$1 == "Clock" { found = ($2 == clock) } found && /setup skew/ { print $1; exit }' $level/skew_setup.rpt)
    hold=$(awk -v clock=$clock '$1 == "Clock" { found = ($2 == clock) } found && /hold skew/ { print $1; exit }' $level/skew_hold.rpt)
    [ -n "$latency" ] && [ -n "$setup" ] && [ -n "$hold" ] || cannot_run "no latency or skew of $clock in $out/$level"
    read -r earliest latest <<< "$latency"
    echo "$level $clock: insertion delay $earliest to $latest ps at SS, spread $(awk -v a="$earliest" -v b="$latest" 'BEGIN { printf "%.1f", b - a }') ps; worst setup skew $setup ps and hold skew $hold ps with uncertainty"
  done
  if [ "$tree" -gt 0 ]; then
    pass "$level has a clock tree ($tree buffers)"
  else
    fail "$level has no clock tree"
  fi
done

# The chip: the top's own cells and four engines
chip_cells=$(( cells_rxa_top + 4 * cells_rxa_engine ))
chip_slvt=$(( slvt_rxa_top + 4 * slvt_rxa_engine ))
share=$(slvt_share $chip_slvt $chip_cells)
if within "$share" $slvt_limit; then
  pass "chip SLVT share $share% of $chip_cells cells, at most $slvt_limit%"
else
  fail "chip SLVT share $share% of $chip_cells cells, above $slvt_limit%"
fi
[ "$estimate" = 1 ] && echo "metrics: clock figures of an unrouted level rest on placement estimates"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" = 5 ]
