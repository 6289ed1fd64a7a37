#!/bin/sh
# Timing group order of a Liberty view: the same groups in two orders give one file,
# and broken braces are refused. a.lib holds a reset pin cut from a hand-off view.
here=$(cd "$(dirname "$0")" && pwd)
script="$here/../../scripts/liberty_order.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# The same pin with its host_clk and adc_clk groups swapped
cp "$here/a.lib" "$work/a.lib"
awk 'NR>=14 && NR<=20 {host = host $0 "\n"; next} NR>=21 && NR<=27 {adc = adc $0 "\n"; next}
     NR==28 {printf "%s%s", adc, host} {print}' "$here/a.lib" > "$work/b.lib"
cmp -s "$work/a.lib" "$work/b.lib" && { echo "FAIL the swapped copy equals the original"; failures=$((failures + 1)); }
python3 "$script" "$work/a.lib" > /dev/null && python3 "$script" "$work/b.lib" > /dev/null
if cmp -s "$work/a.lib" "$work/b.lib" && grep -n related_pin "$work/a.lib" | head -1 | grep -q adc_clk; then
    echo "PASS two orders give one file, adc_clk first"
else
    echo "FAIL two orders give different files"
    diff "$work/a.lib" "$work/b.lib"
    failures=$((failures + 1))
fi

# Unbalanced braces, and a line that opens and closes a group
head -n 30 "$here/a.lib" > "$work/cut.lib"
sed 's/^      direction : input;$/      direction : input; } {/' "$here/a.lib" > "$work/both.lib"
for case in cut both; do
    if python3 "$script" "$work/$case.lib" > "$work/output" 2>&1; then
        echo "FAIL $case: accepted"
        failures=$((failures + 1))
    elif grep -q "FAIL" "$work/output"; then
        echo "PASS $case refused: $(cat "$work/output")"
    else
        echo "FAIL $case: no message"
        failures=$((failures + 1))
    fi
done

[ "$failures" -eq 0 ] || { echo "$failures failed"; exit 1; }
echo "liberty order: all cases pass"
