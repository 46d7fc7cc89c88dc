#!/bin/bash
# function checks and the layout flow run side by side; each step prints one line, then the count
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:" | tee "build/ci/$name.result"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# the list comes from the make include of the tools, so a run outside make has none
if [ -z "$TOOL_COMMANDS" ]; then
  echo "FAIL tool list: TOOL_COMMANDS is not set; run this through make ci" | tee build/ci/tools.result
fi
for tool in $TOOL_COMMANDS; do
  step "tool-$tool" command -v "$tool"
done

# function: model, bench, mutants, coverage, the two-lane build, the enable check and the ECO revision's bench
function_checks() {
  step model-check make model-check
  step cases make cases
  step bench signoff run signoff/lde.toml --only lock,design,bench -j 4 --out build/signoff/ci_bench
  step lanes2 bash tests/run_lanes2.sh
  step crossing sh tests/run_crossing.sh
  step mutants signoff run signoff/lde.toml --only mutants -j 4 --out build/signoff/ci_mutants
  step coverage signoff run signoff/lde.toml --only coverage -j 2 --out build/signoff/ci_coverage
  step eco-bench make eco-bench
}

# layout: full size through detailed routing, then its checks and the equivalence proof
layout_checks() {
  step place make place
  step floorplan-check make check-floorplan
  step early make early
  step route make final
  step route-check make check-route
  step spares make check-spares
  step equivalence make equivalence
}

function_checks &
layout_checks &
wait

# the fast-attack revision in metal on the base's spares, once the ECO's bench has made its sources
step eco-layout make eco-final
step eco-spares make eco-check-spares

passed=$(grep -l "^PASS" build/ci/*.result | wc -l)
failed=$(grep -l "^FAIL" build/ci/*.result | wc -l)
echo "failed steps: $(grep -l '^FAIL' build/ci/*.result | xargs -r -n1 basename | sed 's/.result//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
