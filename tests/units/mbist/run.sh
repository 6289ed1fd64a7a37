#!/bin/sh
# Builds the BIST testbench with Verilator and runs each of its tests
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/units/mbist}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
cat > "$out/files.f" <<LIST
+define+FUNCTIONAL
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$root/rtl/lib/sync_2ff.sv
$root/rtl/lib/clock_gate.sv
$root/rtl/lib/sram_64x64.sv
$root/rtl/lib/sram_256x64.sv
$root/rtl/lib/sram_256x32.sv
$root/rtl/mbist.sv
$root/tests/units/mbist/mbist_tb.sv
LIST
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" -f "$out/files.f" --top-module mbist_tb >"$out/build.log" 2>&1
status=0
for test in pass stuck_hist0 stuck_proj1 stuck_surv0; do
    if timeout 120 "$out/obj/Vmbist_tb" +test=$test >"$out/$test.log" 2>&1 && grep -q "MBIST BENCH PASS" "$out/$test.log"; then
        echo "PASS $test"
    else
        echo "FAIL $test"
        status=1
    fi
done
exit $status
