#!/bin/sh
# every bench run of design.json on a top that also checks the register file's and the shadow load's enables
# against their clocks; the sign-off bench cannot do this, because it may not reach inside the design
set -e
build=build/crossing
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module crossing_tb -Mdir "$build/obj" -o crossing_tb \
  -f tests/sim/rtl.f tb/lde_bench.sv tests/crossing_tb.sv > "$build/build.log" 2>&1
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$build/runs.txt"
status=0
index=0
while read -r plusargs; do
  index=$((index + 1))
  log="$build/run$index.log"
  # shellcheck disable=SC2086
  "$build/obj/crossing_tb" $plusargs +period_ns=7.8125 > "$log" 2>&1 || true
  if grep -q "BENCH FAIL" "$log" || [ "$(grep '^BENCH' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL $plusargs ($log)"
    grep "BENCH FAIL" "$log" | head -n 5
    status=1
  else
    echo "PASS $plusargs"
  fi
done < "$build/runs.txt"
exit $status
