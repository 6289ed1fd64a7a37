#!/bin/sh
# Fill window listing on a small report database, and on reports it must refuse
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/fill_windows.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# A window without its coverage
sed '0,/ratio_percent     : 28.800/s///' "$here/report.lyrdb" > "$work/no_ratio.lyrdb"
# A marker of another rule, at the kit's own limit
sed 's/<category>.M3Fil.h.<\/category>/<category>'"'"'M3.j'"'"'<\/category>/' "$here/report.lyrdb" > "$work/other.lyrdb"
# A window under the kit's minimum of 25%
sed 's/ratio_percent     : 27.070/ratio_percent     : 24.900/' "$here/report.lyrdb" > "$work/under.lyrdb"
# A deck that ran with the kit's own window minimum
sed 's/chip area \[%\]: 40.00/chip area [%]: 25.00/' "$here/report.lyrdb" > "$work/kit_minimum.lyrdb"
# A cut-off file
head -c 600 "$here/report.lyrdb" > "$work/cut.lyrdb"

expect() {
    case=$1
    wanted=$2
    message=$3
    report=$4
    python3 "$script" --lyrdb "$report" >"$work/output" 2>&1
    status=$?
    if [ "$status" -eq "$wanted" ] && grep -q "$message" "$work/output"; then
        echo "PASS $case (exit $status)"
    else
        echo "FAIL $case: exit $status, expected $wanted and '$message'"
        cat "$work/output"
        failures=$((failures + 1))
    fi
}

expect good 0 "Metal2: 2 windows under 40%; lowest 28.13% at (1200, 1200), 28.80% at (1200, 800)" "$here/report.lyrdb"
expect good 0 "Metal1: no window under 40%" "$here/report.lyrdb"
expect no_ratio 1 "without its box or coverage" "$work/no_ratio.lyrdb"
expect other 1 "FAIL M3.j: 1 markers" "$work/other.lyrdb"
expect under 1 "FAIL 1 windows under the kit's minimum" "$work/under.lyrdb"
expect cut 1 "unreadable" "$work/cut.lyrdb"
expect kit_minimum 1 "minima other than 40%" "$work/kit_minimum.lyrdb"
expect missing 1 "missing" "$work/none.lyrdb"

[ "$failures" -eq 0 ] || { echo "$failures failed"; exit 1; }
echo "fill windows: all cases pass"
