#!/bin/sh
# Cell account on a small netlist and its layout, and on inputs it must refuse
here=$(cd "$(dirname "$0")" && pwd)
cases="$here/../cases/cell_account"
script="$here/../../scripts/cell_account.py"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

expect() {
    name=$1
    wanted=$2
    message=$3
    shift 3
    python3 "$script" --liberty "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib" --lef "$kit/lef/sg13g2_stdcell.lef" \
        --rst "$work/$name.rst" --csv "$work/$name.csv" "$@" >"$work/output" 2>&1
    status=$?
    if [ "$status" -eq "$wanted" ] && grep -q "$message" "$work/output"; then
        echo "PASS $name (exit $status)"
    else
        echo "FAIL $name: exit $status, expected $wanted and '$message'"
        cat "$work/output"
        failures=$((failures + 1))
    fi
}

expect good 0 "routed            10 standard cells in the core, 2 registers, 1 ties" \
    --stage "synthesized=$cases/synthesized.v" --stage "routed=$cases/routed.def"
expect unknown_name 1 "cannot classify mystery1" \
    --stage "synthesized=$cases/synthesized.v" --stage "routed=$cases/unknown_name.def"
expect wrong_cell 1 "cannot classify hold3 (sg13g2_nand2_1, logic)" \
    --stage "synthesized=$cases/synthesized.v" --stage "routed=$cases/wrong_cell.def"
expect unknown_master 1 "sg13g2_magic_2, which no Liberty or LEF given describes" \
    --stage "synthesized=$cases/synthesized.v" --stage "routed=$cases/unknown_master.def"
expect short 1 "COMPONENTS 12 declared, 11 read" \
    --stage "synthesized=$cases/synthesized.v" --stage "routed=$cases/short.def"
expect truncated 1 "0 complete modules" --stage "synthesized=$cases/truncated.v"
expect unparsed 1 "unparsed statement" --stage "synthesized=$cases/unparsed.v"
expect missing 1 "missing.v: No such file" --stage "synthesized=$cases/missing.v"

if [ "$failures" -ne 0 ]; then
    echo "cell account tests: $failures failed"
    exit 1
fi
echo "cell account tests: all passed"
