#!/bin/sh
# Strict antenna check against two small layouts and a missing one
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/antenna_strict.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

python3 "$here/make_cases.py" "$work" || { echo "antenna tests: cannot write the cases"; exit 1; }

expect() {
    case=$1
    wanted=$2
    message=$3
    python3 "$script" --gds "$work/$case.gds" --top "$case" --out "$work/$case" >"$work/output" 2>&1
    status=$?
    if [ "$status" -eq "$wanted" ] && grep -q "$message" "$work/output"; then
        echo "PASS $case (exit $status)"
    else
        echo "FAIL $case: exit $status, expected $wanted and '$message'"
        cat "$work/output"
        failures=$((failures + 1))
    fi
}

expect good 0 "PASS: 0 markers"
expect bad 1 "Ant.b_Metal2 2"
expect missing 2 "missing.gds: missing"

if [ "$failures" -ne 0 ]; then
    echo "antenna tests: $failures failed"
    exit 1
fi
echo "antenna tests: all passed"
