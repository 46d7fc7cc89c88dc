#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
project=$PWD
design=${1:-build/lde/final.def}
design_json=${EQUIV_DESIGN_JSON:-design.json}
flow_netlist=${EQUIV_SYNTH:-build/lde/synth.v}
start=$SECONDS

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "${EQUIV_WORK:-build/eqcheck}")
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs"

fail() {
  echo "eqcheck: FAIL ($((SECONDS - start)) s), $1"
  exit 1
}

[ -f "$design" ] || fail "no such design: $design"
rtl=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$design_json")
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=("$platform/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in 512x64 512x16 256x32; do
  libraries+=("$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

# the last netlist of the flow, taken from its DEF where needed
case "$design" in
  *.def)
    DEF=$design NETLIST=$inputs/layout.v laypnr -exit -threads 4 tests/gate_netlist.tcl > "$work/netlist.log" 2>&1 \
      || fail "no netlist from $design, see $work/netlist.log"
    ;;
  *.v)
    cp "$design" "$inputs/layout.v"
    ;;
  *)
    fail "a design is a DEF or a Verilog netlist: $design"
    ;;
esac

# scan_out leaves the port list and stays as a wire, so the chain's last buffers keep a net
python3 - "$inputs/layout.v" "$inputs/net.v" <<'PYTHON' || fail "scan_out could not be taken off the netlist"
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+lde\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+\[16:0\]\s+scan_out\s*;", "wire [16:0] scan_out;", text)
if count != 1:
    sys.exit("no scan_out declaration")
open(sys.argv[2], "w").write(text)
PYTHON
rm "$inputs/layout.v"

# the spare flops of a metal-only ECO keep their names in the layout; in the copy each takes the name of the register
# that it holds (EQUIV_RENAMES, one pair a line), since the checker finds no partner for them by function alone
if [ -n "${EQUIV_RENAMES:-}" ]; then
  python3 - "$EQUIV_RENAMES" "$inputs/net.v" <<'PYTHON' || fail "the renames of $EQUIV_RENAMES do not fit the netlist"
import sys
text = open(sys.argv[2]).read()
count = 0
for line in open(sys.argv[1]):
    if not line.strip():
        continue
    old, new = line.split()
    if text.count("\\" + old + " ") != 1:
        sys.exit("%s is not one instance of the netlist" % old)
    text = text.replace("\\" + old + " ", "\\" + new + " ")
    count += 1
open(sys.argv[2], "w").write(text)
print("eqcheck: %d instances renamed to the registers that they hold" % count)
PYTHON
fi

# synthesis again with its stages; they guide the search and only help if they match the flow's netlist, so an
# ECO layout, which is mostly the base's netlist, takes them from the base's sources (EQUIV_STAGES_JSON)
stages_rtl=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "${EQUIV_STAGES_JSON:-$design_json}")
gatesyn tools/eqcheck/stages.tcl "$inputs/synth.v" "$inputs/stages" $stages_rtl > "$work/stages.log" 2>&1 \
  || fail "synthesis with stages failed, see $work/stages.log"
if cmp -s "$inputs/synth.v" "$flow_netlist"; then
  echo "eqcheck: the stages come from a synthesis equal to $flow_netlist"
else
  echo "eqcheck: note, synthesis now gives another netlist than $flow_netlist, so the stages guide less"
fi
rm "$inputs/synth.v"

reference_libraries=()
for library in "${libraries[@]}"; do
  reference_libraries+=(--lib "$library")
done
gatesyn ref --top lde "${reference_libraries[@]}" -o "$inputs/ref.v" --findings "$work/findings.txt" \
  --remove-port scan_out --threads 4 $rtl > "$work/ref.log" 2>&1 || fail "no reference, see $work/ref.log"

# an x of the reference (reads past a table end) lets the netlist take any value there
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/findings.txt"; then
  golden_x=dont_care
  echo "eqcheck: the reference holds x ($(grep -cE '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt") findings), so golden_x is dont_care"
fi

list=""
for library in "${libraries[@]}"; do
  cp "$library" "$inputs/"
  list+="${list:+, }'in/$(basename "$library")'"
done
sed -e "s|@LIBRARIES@|$list|" -e "s|@GOLDEN_X@|$golden_x|" tools/eqcheck/job.yaml > "$work/job.yaml"

# keys that the hints ask for and the job lacks
while read -r key value; do
  key=${key%:}
  if ! grep -q "^$key:" "$work/job.yaml"; then
    echo "$key: $value" >> "$work/job.yaml"
    echo "eqcheck: the hints add $key: $value"
  fi
done < <(sed -n 's/^# the job needs //p' "$inputs/stages/hints.lec" | tr ',' '\n')

# EQUIV_HINTS=0 leaves the hints out
if [ "${EQUIV_HINTS:-1}" = 0 ]; then
  sed -i '/^hints:/d' "$work/job.yaml"
  echo "eqcheck: no hints from the stages"
fi

status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
tail -5 "$work/eqcheck.log"
if [ "$status" -ne 0 ]; then
  fail "exit $status, log in $work/eqcheck.log"
fi
echo "eqcheck: PASS ($((SECONDS - start)) s), $design equals the RTL"
