#!/bin/sh
# Clock report on a small layout with its three clocks, and on inputs it must refuse
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/clock_report.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Both corners read the same small SPEF under sign-off's file names.
mkdir -p "$work/parasitics"
cp "$here/layout.spef" "$work/parasitics/slow_1p08V_125C.spef"
cp "$here/layout.spef" "$work/parasitics/fast_1p32V_m40C.spef"

# The same SPEF without the clock net behind the root buffer
mkdir -p "$work/bare"
sed '/^\*D_NET core_tree/,/^\*END/d' "$here/layout.spef" > "$work/bare/slow_1p08V_125C.spef"
cp "$work/bare/slow_1p08V_125C.spef" "$work/bare/fast_1p32V_m40C.spef"

# The same layout without the clock net behind the root buffer
grep -v 'core_tree' "$here/layout.def" | sed 's/^NETS 8 ;/NETS 7 ;/' > "$work/no_clock.def"

# Constraints without host_clk
grep -v host_clk "$here/clocks.sdc" > "$work/no_host.sdc"

expect() {
    case=$1
    wanted=$2
    message=$3
    shift 3
    python3 "$script" --report "$work/$case/report.txt" "$@" >"$work/output" 2>&1
    status=$?
    if [ "$status" -eq "$wanted" ] && grep -q "$message" "$work/output"; then
        echo "PASS $case (exit $status)"
    else
        echo "FAIL $case: exit $status, expected $wanted and '$message'"
        cat "$work/output"
        failures=$((failures + 1))
    fi
}

expect good 0 "PASS: 3 clocks at 2 corners" \
    --def "$here/layout.def" --sdc "$here/clocks.sdc" --parasitics "$work/parasitics"
expect no_clock 1 "slow: clk_core: no sinks" \
    --def "$work/no_clock.def" --sdc "$here/clocks.sdc" --parasitics "$work/parasitics"
expect bare_net 1 "slow: clk_core: 1 sink nets without parasitics" \
    --def "$here/layout.def" --sdc "$here/clocks.sdc" --parasitics "$work/bare"
expect no_host_clock 1 "fast: host_clk: no such clock" \
    --def "$here/layout.def" --sdc "$work/no_host.sdc" --parasitics "$work/parasitics"
expect no_spef 2 "slow_1p08V_125C.spef: missing" \
    --def "$here/layout.def" --sdc "$here/clocks.sdc" --parasitics "$work/missing"
expect missing 2 "missing.def: missing" \
    --def "$work/missing.def" --sdc "$here/clocks.sdc" --parasitics "$work/parasitics"

if [ "$failures" -ne 0 ]; then
    echo "clock report tests: $failures failed"
    exit 1
fi
echo "clock report tests: all passed"
