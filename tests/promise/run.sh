#!/usr/bin/env bash
# Sustained rate and drain bound of the bench's promise run under several orders and lengths: run.sh [OUTPUT_FOLDER]
# Exit 0 when every case passes, 1 when one fails, 2 when the build or a run cannot complete.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

cannot_run() {
  echo "promise: cannot run: $1"
  echo "0 passed, 1 failed"
  exit 2
}

out=${1:-$root/build/checks/promise}
rm -rf "$out"
mkdir -p "$out"
cd "$out" || cannot_run "no folder $out"

# Clock gate model
# Liberty gives the ICG only a state table, so the latch is written out here as the cell models script does:
# it is open while CLK is low and GCLK is CLK AND the latched enable.
cells=$(grep -ho '\bICG[A-Za-z0-9_]*' "$root"/rtl/*.v | sort -u)
[ -n "$cells" ] || cannot_run "no ICG cell found in the RTL"
for cell in $cells; do
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done > icg.v

# Bench build
mapfile -t design < <(cd "$root" && python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]') \
  || cannot_run "design.json unreadable"
mapfile -t bench < <(cd "$root" && python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]') \
  || cannot_run "design.json has no bench files"
[ "${#design[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || cannot_run "design.json lists no files"
sources=()
for file in "${design[@]}" "${bench[@]}" tb/fakeram_256x64.v tb/fakeram7_256x32.v; do
  [ -f "$root/$file" ] || cannot_run "missing $file"
  sources+=("$root/$file")
done
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -O2 --top-module rxa_tb \
  -Mdir obj -o bench "${sources[@]}" icg.v > build.log 2>&1 \
  || { tail -20 build.log; cannot_run "Verilator build failed, see $out/build.log"; }
[ -x obj/bench ] || cannot_run "no bench binary after the build"
echo "build: $(( SECONDS - start )) s"

# Cases
# Packet counts are cut to keep the single-seed cases near two minutes on two cores: 50 rounds of 64 flows at
# 32 to 128 bytes, 25 rounds at 256 bytes, and 1,000 packets at 512 bytes.
cases=(
  "rounds-32|+promise_len=32 +promise_flows=64 +promise_packets=3200 +promise_order=rounds +promise_window=24"
  "rounds-32-w8|+promise_len=32 +promise_flows=64 +promise_packets=3200 +promise_order=rounds +promise_window=8"
  "rounds-64|+promise_len=64 +promise_flows=64 +promise_packets=3200 +promise_order=rounds +promise_window=24"
  "rounds-128|+promise_len=128 +promise_flows=64 +promise_packets=3200 +promise_order=rounds +promise_window=24"
  "rounds-256|+promise_len=256 +promise_flows=64 +promise_packets=1600 +promise_order=rounds +promise_window=24"
  "draw-32|+promise_len=32 +promise_flows=64 +promise_packets=3000 +promise_order=draw"
  "draw-64|+promise_len=64 +promise_flows=64 +promise_packets=3000 +promise_order=draw"
  "mixed|+promise_len=mixed +promise_flows=128 +promise_packets=3000 +promise_spacing=2048 +promise_order=draw"
  "long-512|+promise_len=512 +promise_flows=64 +promise_packets=1000 +promise_order=draw"
)
# The drain depends on the order, so the short lengths, whose drain bound is the widest in the specification,
# and 48 bytes, the shortest length under 5 x L + 128, run many orders of about 12,000 cycles each: 40 seeds
# of 47 rounds at 32 bytes (windows of 8), 40 of 38 rounds at 40 bytes and 20 of 31 rounds at 48 bytes
# (windows of 24).
for seed in $(seq 1 40); do
  cases+=("orders-32-s$seed|+promise_len=32 +promise_flows=64 +promise_packets=3008 +promise_order=rounds +promise_window=8 +seed=$seed")
done
for seed in $(seq 1 40); do
  cases+=("orders-40-s$seed|+promise_len=40 +promise_flows=64 +promise_packets=2432 +promise_order=rounds +promise_window=24 +seed=$seed")
done
for seed in $(seq 1 20); do
  cases+=("orders-48-s$seed|+promise_len=48 +promise_flows=64 +promise_packets=1984 +promise_order=rounds +promise_window=24 +seed=$seed")
done

run_case() {
  local name=$1
  local -a args
  read -r -a args <<< "$2"
  # Seed 1 unless the case names its own
  [[ " ${args[*]}" == *" +seed="* ]] || args+=("+seed=1")
  echo "obj/bench +test=promise ${args[*]} +period_ns=0.943" > "$name.cmd"
  local begin=$SECONDS
  timeout 900 obj/bench +test=promise "${args[@]}" +period_ns=0.943 > "$name.log" 2>&1
  echo "exit $? after $(( SECONDS - begin )) s" > "$name.exit"
}

start=$SECONDS
for entry in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  run_case "${entry%%|*}" "${entry#*|}" &
done
wait
echo "runs: $(( SECONDS - start )) s"

# Results
passed=0
failed=0
broken=0
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  result=$(grep -m1 '^NOTE promise result:' "$name.log" 2>/dev/null)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$name.log" 2>/dev/null | tail -1)
  if [[ $result =~ ^NOTE\ promise\ result:\ ([0-9.]+)\ bytes\ per\ cycle,\ last\ report\ (-?[0-9]+)\ cycles\ after\ the\ last\ beat\ \(bound\ ([0-9]+)\)$ ]] \
     && [ -n "$verdict" ]; then
    rate=${BASH_REMATCH[1]}
    drain=${BASH_REMATCH[2]}
    bound=${BASH_REMATCH[3]}
    line="$name: rate $rate bytes per cycle, drain $drain cycles (bound $bound)"
    if [ "$verdict" = "BENCH PASS" ] && awk -v r="$rate" 'BEGIN { exit !(r >= 8.0) }' && [ "$drain" -le "$bound" ]; then
      echo "PASS $line"
      passed=$(( passed + 1 ))
    else
      # The rate and drain can meet their figures while another check of the run fails
      if awk -v r="$rate" 'BEGIN { exit !(r >= 8.0) }' && [ "$drain" -le "$bound" ]; then
        line="$line, other checks failed, see $out/$name.log"
      fi
      echo "FAIL $line"
      failed=$(( failed + 1 ))
    fi
  else
    echo "FAIL $name: no result ($(cat "$name.exit" 2>/dev/null || echo "no exit status")), see $out/$name.log"
    grep -m3 '^ERROR' "$name.log" 2>/dev/null
    failed=$(( failed + 1 ))
    broken=1
  fi
done

# Worst drain of each group of orders
for group in orders-32 orders-40 orders-48; do
  worst=-1
  worst_name=
  bound=
  count=0
  within=0
  for entry in "${cases[@]}"; do
    name=${entry%%|*}
    [[ $name == "$group-s"* ]] || continue
    count=$(( count + 1 ))
    result=$(grep -m1 '^NOTE promise result:' "$name.log" 2>/dev/null)
    [[ $result =~ last\ report\ (-?[0-9]+)\ cycles\ after\ the\ last\ beat\ \(bound\ ([0-9]+)\)$ ]] || continue
    drain=${BASH_REMATCH[1]}
    bound=${BASH_REMATCH[2]}
    [ "$drain" -le "$bound" ] && within=$(( within + 1 ))
    if [ "$drain" -gt "$worst" ]; then
      worst=$drain
      worst_name=$name
    fi
  done
  if [ "$worst" -ge 0 ]; then
    echo "$group: $within of $count orders within the bound $bound, worst drain $worst ($worst_name)"
  else
    echo "$group: no result in $count orders"
  fi
done

echo "$passed passed, $failed failed"
[ "$broken" = 0 ] || exit 2
[ "$failed" = 0 ]
