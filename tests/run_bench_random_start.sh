#!/bin/sh
# Runs the bench's first run from random register values (Verilator's random reset) with several seeds, so that an
# assertion that fires before the reset has acted shows up. MULTIPLIERS = 25 keeps the build short.
set -eu
cd "$(dirname "$0")/.."
out=${OUT:-build/bench_random_start}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DOFE_MULTIPLIERS=25 --assert \
     --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module ofe_tb -Irtl -Itb \
     models/fakeram_256x64.sv models/fakeram7_64x256.sv tests/unit/clock_gate_cell.sv \
     $files $bench > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "random start: the RTL does not build"
  exit 1
fi

run=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][0])')
status=0
for seed in $seeds; do
  # shellcheck disable=SC2086
  "$out/obj/Vofe_tb" $run +period_ns=1 +verilator+rand+reset+2 +verilator+seed+$seed > "$out/seed$seed.log" 2>&1 || true
  last=$(grep '^BENCH' "$out/seed$seed.log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$out/seed$seed.log"; then
    echo "FAIL seed $seed: $(grep -m 1 -e '%Error' -e 'BENCH FAIL' "$out/seed$seed.log" || echo 'no BENCH PASS')"
    status=1
  else
    echo "PASS seed $seed"
  fi
done
exit $status
