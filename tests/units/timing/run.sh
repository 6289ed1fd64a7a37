#!/bin/sh
# Timing unit testbench in Verilator: ./run.sh [run ...]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK:-$root/build/timing/unit}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=${*:-"clean control fm0 miller noise replay_handback replay_drop replay_slow replay_16 replay_sparse replay_reset replay_fill replay_capture replay_busy long_replies config_write config_bound stop"}
mkdir -p "$work"

python3 "$here/gen_vectors.py" "$work/vectors" $runs

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ns/1ps \
    --top-module timing_unit_tb --Mdir "$work/obj" -o timing_unit_tb \
    "$root/rtl/lib/clock_gate.sv" "$here/clock_gate_cell.sv" "$root/rtl/lib/sram_256x64.sv" \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/rtl/timing_state.sv" "$root/rtl/timing_loop.sv" "$root/rtl/timing_replay.sv" "$root/rtl/timing_unit.sv" "$here/timing_unit_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# control also runs with its samples at random spacing of 8 cycles or more, and replay_sparse
# runs only that way
status=0
for run in $(echo "$runs" | sed 's/replay_sparse/replay_sparse+jitter/') $(echo "$runs" | grep -o control | sed 's/$/+jitter/'); do
    log="$work/$run.log"
    test=${run%+jitter}
    timeout 300 "$work/obj/timing_unit_tb" +test="$test" +vectors="$work/vectors" \
        $([ "$test" != "$run" ] && echo +jitter) > "$log" 2>&1 || true
    bench=$(grep "^BENCH" "$log" | tail -n 1)
    replies=$(python3 "$here/check_replies.py" "$log" "$work/vectors/$test.replies.json" \
        "$here/listed_misses.txt") || status=1
    [ "$bench" = "BENCH PASS" ] || status=1
    if grep -q "%Error" "$log"; then
        bench="$bench, $(grep -c %Error "$log") assertion errors"
        status=1
    fi
    echo "$run: ${bench:-no result}; $(echo "$replies" | tail -n 1)"
    echo "$replies" | sed '$d' | sed 's/^/    /'
    replay=$(python3 "$here/check_replay.py" "$log" "$work/vectors/$test.replies.json" \
        "$here/listed_misses.txt") || status=1
    echo "$replay" | sed 's/^/    replay: /'

    # The capture runs must decode as many replies as the model does
    if [ "$test" = replay_capture ]; then
        model=$(python3 "$here/check_replies.py" "$work/vectors/$test.model.log" \
            "$work/vectors/$test.replies.json" | tail -n 1 | cut -d, -f1)
        chip=$(echo "$replies" | tail -n 1 | cut -d, -f1)
        echo "    model: $model"
        [ "$model" = "$chip" ] || status=1
    fi
done

# The bench must fail when one expected word is wrong
bad="$work/vectors/bad"
mkdir -p "$bad"
cp "$work/vectors/clean.stim" "$bad/clean.stim"
sed '5s/^\(.\)\(.\)/\1f/' "$work/vectors/clean.expect" > "$bad/clean.expect"
timeout 300 "$work/obj/timing_unit_tb" +test=clean +vectors="$bad" > "$work/bad.log" 2>&1 || true
if grep -q "^BENCH FAIL" "$work/bad.log"; then
    echo "bad expected word: BENCH FAIL, as it must"
else
    echo "bad expected word: not caught"
    status=1
fi
exit $status
