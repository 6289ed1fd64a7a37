#!/bin/sh
# Pinout against the floorplan check's pad sides, on the committed CSV and on copies made to fail
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/check_pinout.py"
pinout="$here/../../doc/pinout.csv"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Cases
cp "$pinout" "$work/good.csv"
sed '/,host_clk,/s/,south,/,east,/' "$pinout" > "$work/moved.csv"
sed '/,north,.*,VDD,power,/s/,supply$/,"supply, monitor stretch"/' "$pinout" > "$work/stretch.csv"
sed '2s/^[0-9]*,/first,/' "$pinout" > "$work/unparsed.csv"
head -n 30 "$pinout" > "$work/short.csv"

expect() {
    case=$1
    wanted=$2
    message=$3
    python3 "$script" "$work/$case.csv" > "$work/output" 2>&1
    status=$?
    if [ "$status" -eq "$wanted" ] && grep -q "$message" "$work/output"; then
        echo "PASS $case (exit $status)"
    else
        echo "FAIL $case: exit $status, expected $wanted and '$message'"
        cat "$work/output"
        failures=$((failures + 1))
    fi
}

expect good 0 "57 pads agree"
expect moved 1 "host_clk is on the east side in the pinout and the south side"
expect stretch 1 "sits in the monitor stretch"
expect short 1 "29 pads, not 57"
expect unparsed 2 "cannot check"
expect missing 2 "missing input"

if [ "$failures" -ne 0 ]; then
    echo "pinout tests: $failures failed"
    exit 1
fi
echo "pinout tests: all passed"
