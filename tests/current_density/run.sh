#!/bin/sh
# Current density check against small hand-made cases: one that passes and one for each way it must fail
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/current_density.py"
failures=0

expect() {
    case=$1
    wanted=$2
    message=$3
    shift 3
    python3 "$script" "$here/$case" --def "$here/layout.def" --lef "$here/tech.lef" --cell-lef --nets VDD "$@" >"$output" 2>&1
    status=$?
    if [ "$status" -eq "$wanted" ] && grep -q "$message" "$output"; then
        echo "PASS $case (exit $status)"
    else
        echo "FAIL $case: exit $status, expected $wanted and '$message'"
        cat "$output"
        failures=$((failures + 1))
    fi
}

output=$(mktemp)
trap 'rm -f "$output"' EXIT

expect good 0 "PASS: 0 of 4 items over, 0 not judged"
expect over 1 "FAIL: 1 of 4 items over"
expect over_via 1 "FAIL: 1 of 3 items over"
expect missing_shape 1 "no Metal1 shape under the segment"
expect no_limit 1 "layer Metal3 has no DCCURRENTDENSITY"
expect unparsed 2 "unparsed line"
expect empty 2 "empty"
expect good 2 "VSS.current.csv: missing" --nets VDD VSS

if [ "$failures" -ne 0 ]; then
    echo "current density tests: $failures failed"
    exit 1
fi
echo "current density tests: all passed"
