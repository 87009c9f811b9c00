#!/usr/bin/env bash
# the project's test command: sign-off's function checks, the flow through placement,
# sign-off's early checks on the placed database and the floorplan check, and release 1.3's
# bench on its patched copy with its runs against the release run's surviving mutant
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
step sram-pin-check-rejects-bad-input make check-sram-pins-bad
step sram-pin-check make check-sram-pins
step early signoff run signoff/pic.toml --early build/flow/7_placed.odb --out "$out/early"

# release 1.3: the patches applied to a copy, and its bench on the patched RTL
step eco-copy make eco-src
step eco-cases-check make eco-cases-check
step eco-bench make eco-bench
step eco-mutant make eco-mutant
step eco-mutant-check-rejects-bad-input make eco-mutant-bad
step eco-function signoff run signoff/pic_eco.toml --only lock,design,bench -j 4 --out "$out/eco_function"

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
