#!/bin/sh
# two-lane top on the lanes2 case, from the project root
set -e
build=build/lanes2
mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module lanes2_tb -Mdir "$build/obj" -o lanes2_tb \
  -f tests/sim/rtl.f tb/lde_bench.sv tests/lanes2_tb.sv > "$build/build.log" 2>&1
"$build/obj/lanes2_tb" +test=lanes2 "$@" | tee "$build/run.log"
if grep -q "BENCH FAIL" "$build/run.log"; then
  exit 1
fi
grep "^BENCH" "$build/run.log" | tail -n 1 | grep -qx "BENCH PASS"
