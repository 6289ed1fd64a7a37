#!/bin/sh
# Decoder unit testbench under Verilator: ./run.sh [test ...]
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/decoder/unit}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

SOURCES="$ROOT/rtl/edgerton_pkg.sv $ROOT/rtl/lib/clock_gate.sv $ROOT/rtl/lib/sram_256x32.sv
 $ROOT/rtl/lib/sram_64x64.sv $KIT/RM_IHPSG13_1P_256x32_c2_bm_bist.v
 $KIT/RM_IHPSG13_1P_64x64_c2_bm_bist.v $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v
 $ROOT/rtl/state_port.sv
 $HERE/clock_gate_cell.sv $ROOT/rtl/metric_queues.sv $ROOT/rtl/decoder_alloc.sv
 $ROOT/rtl/decoder_xbar.sv $ROOT/rtl/viterbi_engine.sv $ROOT/rtl/record_reader.sv
 $ROOT/rtl/decoder.sv $HERE/decoder_tb.sv"

build() {
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
        --top-module decoder_tb -GNUM_ENGINES="$1" --Mdir "$BUILD/obj_$1" -o decoder_tb \
        $SOURCES > "$BUILD/build_$1.log" 2>&1 || { tail -30 "$BUILD/build_$1.log"; exit 1; }
}

engines_of() {
    case "$1" in
        *_e3) echo 3 ;;
        *_e5) echo 5 ;;
        *_e6) echo 6 ;;
        *) echo 4 ;;
    esac
}

# Runs that feed a bad input and must stop on the named assertion
must_fail() {
    case "$1" in
        overflow) echo "metric queue overflow" ;;
        bad_state) echo "path-metric spread" ;;
        *) echo "" ;;
    esac
}

# Runs that must report the named assertion and still pass every other check
must_report() {
    case "$1" in
        overflow_last) echo "metric queue overflow" ;;
        *) echo "" ;;
    esac
}

TESTS=${*:-"random fm0 miller short end16 end16_e3 end16_e5 end16_e6 mixed_e3 priority_e3 restart_e3 drop clear
 clear_write clear_status overflow_last overflow bad_state"}
for engines in $(for test in $TESTS; do engines_of "$test"; done | sort -u); do
    build "$engines"
done

failed=0
cd "$HERE"
for test in $TESTS; do
    engines=$(engines_of "$test")
    log="$BUILD/$test.log"
    marker=$(must_fail "$test")
    reported=$(must_report "$test")
    limit=""
    [ -n "$reported" ] && limit="+verilator+error+limit+100"
    timeout 120 "$BUILD/obj_$engines/decoder_tb" $(cat "vectors/$test.args") $limit > "$log" 2>&1 || true
    if [ -n "$reported" ]; then
        if grep -q "$reported" "$log" && [ "$(grep "^BENCH" "$log" | tail -1)" = "BENCH PASS" ] \
            && ! grep -q "BENCH FAIL\|ERROR" "$log"; then
            result="PASS (reported $reported as it must) $(grep FIGURE "$log" | tr '\n' ' ')"
        else
            result="FAIL"
            failed=1
        fi
    elif [ -n "$marker" ]; then
        if grep -q "$marker" "$log"; then
            result="PASS (stopped on $marker as it must)"
        else
            result="FAIL (no $marker)"
            failed=1
        fi
    elif [ "$(grep "^BENCH" "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|ERROR" "$log"; then
        result="PASS $(grep FIGURE "$log" | tr '\n' ' ')"
    else
        result="FAIL"
        failed=1
    fi
    echo "$test: $result"
done
exit $failed
