#!/bin/sh
# Current density, supply maps and power by group on small hand-made cases, each made to pass or to fail
here=$(cd "$(dirname "$0")" && pwd)
scripts="$here/../../scripts"
cases="$here/../cases/supply_maps"
run="--run test-1 --commit 0123abc"
failures=0

judge() {
    name=$1
    wanted=$2
    message=$3
    if [ "$status" -eq "$wanted" ] && grep -q "$message" "$output"; then
        echo "PASS $name (exit $status)"
    else
        echo "FAIL $name: exit $status, expected $wanted and '$message'"
        cat "$output"
        failures=$((failures + 1))
    fi
}

expect() {
    case=$1
    wanted=$2
    message=$3
    shift 3
    python3 "$scripts/current_density.py" "$here/$case" --def "$here/layout.def" --lef "$here/tech.lef" --cell-lef \
        --nets VDD $run --signoff-report "$cases/report.json" "$@" >"$output" 2>&1
    status=$?
    judge "$(echo "$case $*" | sed "s|$cases/||")" "$wanted" "$message"
}

# Supply maps of the same strap
expect_maps() {
    name=$1
    folder=$2
    wanted=$3
    message=$4
    shift 4
    python3 "$scripts/power_maps.py" "$folder" --def "$here/layout.def" --lef "$here/tech.lef" --cell-lef --nets VDD \
        --out "$pictures" $run "$@" >"$output" 2>&1
    status=$?
    judge "maps $name" "$wanted" "$message"
}

# Power by group
expect_groups() {
    name=$1
    wanted=$2
    message=$3
    shift 3
    python3 "$scripts/power_groups.py" "$cases/$name.json" $run "$@" >"$output" 2>&1
    status=$?
    judge "groups $name" "$wanted" "$message"
}

output=$(mktemp)
pictures=$(mktemp -d)
trap 'rm -rf "$output" "$pictures"' EXIT

expect good 0 "PASS: 0 of 4 items over, 0 not judged"
expect over 1 "FAIL: 1 of 4 items over"
expect over_via 1 "FAIL: 1 of 3 items over"
expect missing_shape 1 "no Metal1 shape under the segment"
expect no_limit 1 "layer Metal3 has no DCCURRENTDENSITY"
expect unparsed 2 "unparsed line"
expect empty 2 "empty"
expect good 2 "VSS.current.csv: missing" --nets VDD VSS
expect good 0 "Sign-off run test-1, commit 0123abc, power window 1.000 to 3.000 us"
expect good 2 "no figure bench_power_to_ns" --signoff-report "$cases/no_window.json"
expect good 2 "ends at 500 ns, before it starts" --signoff-report "$cases/backwards.json"
expect good 2 "absent.json: missing" --signoff-report "$cases/absent.json"
expect good 2 "not an abbreviated or full commit hash" --commit HEAD

maps="--signoff-report $cases/report.json --limits $cases/limits.toml"
expect_maps good "$cases/ir" 0 "vdd_current_density.png" $maps
expect_maps no_limit "$cases/ir" 2 "no \\[limits\\] ir_drop_pct" $maps --limits "$cases/no_limit.toml"
expect_maps no_window "$cases/ir" 2 "no figure bench_power_to_ns" $maps --signoff-report "$cases/no_window.json"
expect_maps no_voltages "$here/good" 2 "VDD.voltage.csv: missing" $maps

expect_groups report 0 "SRAMs           2.00   20.0%"
expect_groups no_group 2 "no figure macro_power_mw"
expect_groups short_total 2 "the groups add up to 11.00 mW, the total is 10.00 mW"

if [ "$failures" -ne 0 ]; then
    echo "current density tests: $failures failed"
    exit 1
fi
echo "current density tests: all passed"
