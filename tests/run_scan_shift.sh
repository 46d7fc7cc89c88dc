#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source tests/gates_common.sh
require_tools

design=${1:-build/lde/final.def}
folder=build/gates/scan
mkdir -p "$folder"
start=$SECONDS

netlist=$(netlist_of "$design" "$folder") || { echo "scan shift: FAIL, no netlist"; exit 1; }
echo "scan shift: $design"
if ! python3 tests/scan_chains.py "$netlist" --include "$folder/chains.svh" --json "$folder/chains.json"; then
  echo "scan shift: FAIL ($((SECONDS - start)) s), the chain structure is faulty"
  exit 1
fi

write_file_list "$netlist" "$folder/files.f"
echo "tests/scan_shift_tb.sv" >> "$folder/files.f"
status=0
$SIM_RUN +incdir+"$folder" -f "$folder/files.f" --top scan_shift_tb > "$folder/sim.log" 2>&1 || status=$?
grep -E "^chain|flop values" "$folder/sim.log" || true
grep -m 10 "^SCAN FAIL" "$folder/sim.log" || true

# a run counts only when it exits cleanly and its last word is a pass
if [ "$status" -ne 0 ] || [ "$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$folder/sim.log" | tail -1)" != "SCAN SHIFT PASS" ]; then
  tail -5 "$folder/sim.log"
  echo "scan shift: FAIL ($((SECONDS - start)) s), log in $folder/sim.log"
  exit 1
fi
echo "scan shift: PASS ($((SECONDS - start)) s)"
