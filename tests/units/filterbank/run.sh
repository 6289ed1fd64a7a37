#!/bin/sh
# Filter bank unit testbench: vectors from the model, then the RTL in Verilator
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/filterbank/unit}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

python3 tests/units/filterbank/make_vectors.py

timeout 600 verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module pfb_tb -Mdir "$build" -f tests/units/filterbank/files.f \
    "$kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

timeout 300 "$build/Vpfb_tb" +vectors=tests/units/filterbank/vectors
