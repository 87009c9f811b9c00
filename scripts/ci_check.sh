#!/usr/bin/env bash
# the project's test command: sign-off's function checks, the committed cases against the
# model, the queue's equivalence with release 1.3's, the flow through placement, sign-off's
# early checks on the placed database, and the project's checks with their bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 12 "$out/$name.log"
        echo "PASS $name"
    else
        failed=$((failed + 1))
        tail -n 40 "$out/$name.log"
        echo "FAIL $name"
    fi
}

# function checks run beside the flow: 6 cores for them, 8 for the flow
echo "== function (in the background)"
signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/function" \
    > "$out/function.log" 2>&1 &
function_pid=$!

step model-test make model-test
step floorplan-check-rejects-bad-input make check-floorplan-bad
step flow-through-placement make place NUM_THREADS=8
step floorplan-check make check-floorplan
step spare-check make check-spares CHECKS_DB=build/flow/7_placed.odb
step spare-check-rejects-bad-input make check-spares-bad CHECKS_DB=build/flow/7_placed.odb
step sram-pin-check-rejects-bad-input make check-sram-pins-bad
step sram-pin-check make check-sram-pins
step early signoff run signoff/pic.toml --early build/flow/7_placed.odb --out "$out/early"

step cases-check make cases-check
step cases-check-rejects-bad-input make cases-check-bad
step queue-equiv make queue-equiv
step queue-equiv-rejects-bad-input make queue-equiv-bad
step four-state-rtl make check-xprop-rtl
step lef-check-rejects-bad-input make check-lef-release-bad

echo "== function"
if wait "$function_pid"; then
    passed=$((passed + 1))
    tail -n 12 "$out/function.log"
    echo "PASS function"
else
    failed=$((failed + 1))
    tail -n 40 "$out/function.log"
    echo "FAIL function"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
