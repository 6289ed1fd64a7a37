#!/bin/sh
# Worst-path excerpts from a small set of timing reports, and from inputs they must refuse.
# setup.rpt and hold.rpt hold three and two paths cut from a sign-off run's reports: a
# register path, a path delay to an output and a latch path with its time borrowing.
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/worst_paths.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# A run's folder with the same reports in every mode
tree() {
    for mode in func shift bist; do
        mkdir -p "$1/timing/$mode/slow_1p08V_125C" "$1/timing/$mode/fast_1p32V_m40C"
        cp "$here/setup.rpt" "$1/timing/$mode/slow_1p08V_125C/setup.rpt"
        cp "$here/hold.rpt" "$1/timing/$mode/fast_1p32V_m40C/hold.rpt"
    done
}
tree "$work/good"
tree "$work/missing"
rm "$work/missing/timing/shift/slow_1p08V_125C/setup.rpt"
tree "$work/unparsed"
sed -i '0,/data arrival time/s//data arrival time\n     3  12.5   odd line/' "$work/unparsed/timing/bist/slow_1p08V_125C/setup.rpt"
tree "$work/no_slack"
sed -i '/slack (MET)/d' "$work/no_slack/timing/func/fast_1p32V_m40C/hold.rpt"
tree "$work/empty"
: > "$work/empty/timing/func/slow_1p08V_125C/setup.rpt"

expect() {
    case=$1
    wanted=$2
    message=$3
    python3 "$script" --signoff "$work/$case" --run test --commit 0000000 --out "$work/$case.rst" >"$work/output" 2>&1
    status=$?
    if [ "$status" -eq "$wanted" ] && grep -q "$message" "$work/output"; then
        echo "PASS $case (exit $status)"
    else
        echo "FAIL $case: exit $status, expected $wanted and '$message'"
        cat "$work/output"
        failures=$((failures + 1))
    fi
}

expect good 0 "func slow_1p08V_125C setup: +0.617 ns"
expect good 0 "func fast_1p32V_m40C hold: +0.086 ns"
expect missing 1 "shift/slow_1p08V_125C/setup.rpt: missing"
expect unparsed 1 "unparsed line"
expect no_slack 1 "lacks its slack"
expect empty 1 "no path"

# The page holds the register path's excerpt with its arrival and required times
if grep -q "8.341          data arrival time" "$work/good.rst" && grep -q "8.958          data required time" "$work/good.rst"; then
    echo "PASS good page"
else
    echo "FAIL good page: arrival 8.341 or required 8.958 missing"
    failures=$((failures + 1))
fi

[ "$failures" -eq 0 ] || { echo "$failures failed"; exit 1; }
echo "worst paths: all cases pass"
