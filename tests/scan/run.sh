#!/usr/bin/env bash
# Scan shift simulation of a placed level: run.sh rxa_engine|rxa_top [OUTPUT_FOLDER]
# Exit 0 when every chain shifts, 1 when a chain fails, 2 when the check cannot run.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-}
out=${2:-$root/build/checks/scan_$level}
engine_odb=$(realpath -m "${ENGINE_ODB:-$root/build/flow/rxa_engine/3_2_place.odb}")
top_odb=$(realpath -m "${TOP_ODB:-$root/build/flow/rxa_top/3_2_place.odb}")

cannot_run() {
  echo "scan $level: cannot run: $1"
  echo "0 passed, 1 failed"
  exit 2
}

rm -rf "$out"
mkdir -p "$out"
cd "$out" || cannot_run "no folder $out"

# Netlists and chain maps
[ -f "$engine_odb" ] || cannot_run "missing $engine_odb"
STAGE_IN=$engine_odb NETLIST=engine.v MAP=engine_chains.txt BLOCK_MAP= CHAINS="0 1 2 3" \
  openroad -no_init -exit "$root/tests/scan/chains.tcl" > engine_chains.log 2>&1 \
  || cannot_run "openroad failed, see $out/engine_chains.log"
netlists=engine.v
map=engine_chains.txt
defines=""
if [ "$level" = rxa_top ]; then
  [ -f "$top_odb" ] || cannot_run "missing $top_odb"
  STAGE_IN=$top_odb NETLIST=top.v MAP=top_chains.txt BLOCK_MAP=engine_chains.txt CHAINS="$(seq -s ' ' 0 20)" \
    openroad -no_init -exit "$root/tests/scan/chains.tcl" > top_chains.log 2>&1 \
    || cannot_run "openroad failed, see $out/top_chains.log"
  netlists="top.v engine.v"
  map=top_chains.txt
  defines=-DTOP_LEVEL
elif [ "$level" != rxa_engine ]; then
  cannot_run "unknown level $level"
fi
grep -q '^scan flops' "$map" || cannot_run "incomplete chain map $map"

# Simulation in Verilator, flushing a little longer than the longest chain in the map
# Verilator's DFG passes and an optimized C++ build take minutes on the top's 160,000 cells while the
# run itself takes seconds, so both are off. The engine is verilated once for its four instances.
"$root/tests/cell_models.sh" models > models.log 2>&1 || cannot_run "cell models failed, see $out/models.log"
hierarchy=""
if [ "$level" = rxa_top ]; then
  printf '`verilator_config\nhier_block -module "rxa_engine"\n' > hierarchy.vlt
  hierarchy="--hierarchical hierarchy.vlt"
fi
flush=$(awk '/^chain/ { if ($4 > max) max = $4 } END { print max + 16 }' "$map")
start=$(date +%s)
verilator --binary --timing -fno-dfg -Wno-fatal -Wno-lint -Wno-style --x-initial unique -j 3 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" $defines $hierarchy --top-module scan_tb --Mdir obj -o scan_sim \
  "$root/tests/scan/scan_tb.v" $netlists models/cells.v models/icg.v "$root/tb/fakeram_256x64.v" \
  "$root/tb/fakeram7_256x32.v" > build.log 2>&1 || cannot_run "verilator failed, see $out/build.log"

# Flops start from random values
obj/scan_sim +flush="$flush" +verilator+rand+reset+2 +verilator+seed+7 > sim.log 2>&1 \
  || cannot_run "simulation failed, see $out/sim.log"
grep -q '^SCAN DONE' sim.log || cannot_run "simulation did not finish, see $out/sim.log"
echo "scan $level: built and simulated in $(( $(date +%s) - start )) s, flush $flush cycles"

# Each chain against its map: same length, same parity, every bit back in order
passed=0
failed=0
while read -r _ bit _ flops _ inversions status; do
  simulated=$(grep "^CHAIN $bit " sim.log)
  parity=$(( inversions % 2 ))
  kind=$([ "$parity" = 1 ] && echo inverting || echo non-inverting)
  if [ "$status" = ok ] && [ "$simulated" = "CHAIN $bit length $flops parity $parity mismatches 0 first -1" ]; then
    echo "chain $bit: $flops flops, $kind, pattern shifted intact"
    passed=$(( passed + 1 ))
  else
    echo "FAIL chain $bit: map $flops flops $kind ($status), simulation: ${simulated#CHAIN $bit }"
    failed=$(( failed + 1 ))
  fi
done < <(grep '^chain' "$map")

# Every scan flop of the level on a chain
read -r _ _ total _ _ reached < <(grep '^scan flops' "$map")
if [ "$total" -gt 0 ] && [ "$total" = "$reached" ]; then
  echo "scan flops: all $total on chains"
  passed=$(( passed + 1 ))
else
  echo "FAIL scan flops: $reached of $total reached from the scan inputs"
  failed=$(( failed + 1 ))
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
