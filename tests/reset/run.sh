#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus: run.sh [RTL_FOLDER] [OUTPUT_FOLDER]
# Exit 0 when every control output is known after reset, 1 when one is not, 2 when the check cannot run.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

cannot_run() {
  echo "reset: cannot run: $1"
  echo "0 passed, 1 failed"
  exit 2
}

rtl=$(cd "${1:-$root/rtl}" && pwd) || cannot_run "no RTL folder ${1:-}"
out=${2:-$root/build/checks/reset}

rm -rf "$out"
mkdir -p "$out"
cd "$out" || cannot_run "no folder $out"
"$root/tests/cell_models.sh" models > models.log 2>&1 || cannot_run "cell models failed, see $out/models.log"
sources=("$rtl"/*.v "$root/tb/fakeram_256x64.v" "$root/tb/fakeram7_256x32.v" models/icg.v)
[ -f "$rtl/rxa_top.v" ] || cannot_run "no rxa_top.v in $rtl"

passed=0
failed=0

# RTL accepted by Icarus
if iverilog -g2012 -Wall -s rxa_top -o rtl.vvp "${sources[@]}" > rtl_compile.log 2>&1; then
  echo "iverilog -g2012: RTL accepted ($(grep -c 'warning' rtl_compile.log) warnings)"
  passed=$(( passed + 1 ))
else
  echo "FAIL iverilog -g2012: RTL refused, see $out/rtl_compile.log"
  grep -m5 -i error rtl_compile.log
  echo "$passed passed, $(( failed + 1 )) failed"
  exit 1
fi

# Top and engine benches, every control output judged alone
for level in top engine; do
  bench=reset_${level}_tb
  iverilog -g2012 -s $bench -o $bench.vvp "$root/tests/reset/$bench.v" "${sources[@]}" > $bench.compile.log 2>&1 \
    || cannot_run "iverilog failed on $bench, see $out/$bench.compile.log"
  vvp -n $bench.vvp > $bench.log 2>&1 || cannot_run "vvp failed on $bench, see $out/$bench.log"
  grep -q '^RESET DONE' $bench.log || cannot_run "$bench did not finish, see $out/$bench.log"
  [ "$(grep -c '^OUTPUT' $bench.log)" = 4 ] || cannot_run "$bench reported $(grep -c '^OUTPUT' $bench.log) outputs, not 4"
  while read -r _ name verdict _ _ cycle; do
    if [ "$verdict" = known ]; then
      echo "$level $name: known from cycle $cycle after the reset"
      passed=$(( passed + 1 ))
    else
      echo "FAIL $level $name: unknown at cycle $cycle after the reset"
      failed=$(( failed + 1 ))
    fi
  done < <(grep '^OUTPUT' $bench.log)
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
