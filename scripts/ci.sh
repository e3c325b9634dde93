#!/usr/bin/env bash
# Checks run on every landing, each in turn, with a count at the end
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
    fi
    tail -n 25 "build/ci/$name.log"
}

# Lock, design description, testbench, coverage and mutants by the sign-off command, with the
# bench figures held to the record
step function signoff run signoff/ucluelet_llc.toml --only lock,design,bench,coverage,mutants,record --out build/signoff/function

# Flow through global placement, early sign-off and the floorplan and scan targets
step flow bash flow/ci.sh

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
