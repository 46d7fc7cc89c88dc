#!/bin/bash
# one line per step, then the count; a step that cannot run counts as failed
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
  step "tool-$tool" command -v "$tool"
done

step model-check make model-check
step signoff-function signoff run signoff/lde.toml --only lock,design,bench
step lanes2 bash tests/run_lanes2.sh
step flow make place
step floorplan-check make check-floorplan
step early make early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
