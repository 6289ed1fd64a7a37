#!/bin/sh
# Channel unit testbench in Verilator: vectors from the model, then every scenario
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/channel/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

python3 "$root/tests/units/channel/gen_vectors.py" "$work/vectors"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module channel_unit_tb --Mdir "$work/obj" -o channel_unit_tb \
    "$root/tests/units/channel/channel_unit_tb.sv" \
    "$root/rtl/channel_unit.sv" "$root/rtl/channel_buffer.sv" "$root/rtl/channel_multiplier.sv" \
    "$root/rtl/cordic_vector.sv" "$root/rtl/cordic_rotate.sv" "$root/rtl/state_port.sv" \
    "$root/rtl/lib/clock_gate.sv" "$root/rtl/lib/sram_64x64.sv" \
    "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }

status=0
# Scenario, seed, largest gap between samples and the replies to check
for run in "mixed 1 2 16" "mixed 2 0 16" "restart 3 2 5" "restart 4 5 5" "extremes 5 1 3" "stop 6 2 6" "stop 7 4 6"; do
    set -- $run
    log="$work/$1_seed$2.log"
    timeout 120 "$work/obj/channel_unit_tb" +verilator+quiet +vectors="$work/vectors" +scenario="$1" \
        +seed="$2" +max_gap="$3" +replies="$4" > "$log" 2>&1 || true
    result=$(grep "^BENCH" "$log" | tail -n 1)
    echo "$1 seed $2: $result"
    [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
