#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source tests/gates_common.sh
require_tools

design=${1:-build/lde/final.def}
folder=build/gates/four_state
mkdir -p "$folder"
start=$SECONDS

netlist=$(netlist_of "$design" "$folder") || { echo "four-state: FAIL, no netlist"; exit 1; }
echo "four-state: $design"
write_file_list "$netlist" "$folder/files.f"
echo "tests/gate_tb.sv" >> "$folder/files.f"
status=0
$SIM_RUN -f "$folder/files.f" --top gate_tb +test=four_state > "$folder/sim.log" 2>&1 || status=$?
grep -E "^(four-state|GATE FAIL)" "$folder/sim.log" | head -20 || true

# a run counts only when it exits cleanly and its last word is a pass
if [ "$status" -ne 0 ] || [ "$(grep -E '^FOUR STATE (PASS|FAIL)' "$folder/sim.log" | tail -1)" != "FOUR STATE PASS" ]; then
  tail -5 "$folder/sim.log"
  echo "four-state: FAIL ($((SECONDS - start)) s), log in $folder/sim.log"
  exit 1
fi
echo "four-state: PASS ($((SECONDS - start)) s)"
