#!/bin/sh
# Builds the host link and ADC capture testbenches with Verilator and runs them
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/units/host}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/host" \
    -f tests/units/host/files.f --top-module host_link_tb >"$out/host_build.log" 2>&1
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/adc" \
    -f tests/units/host/adc_files.f --top-module adc_capture_tb >"$out/adc_build.log" 2>&1

status=0
for seed in 1 2 3; do
    if timeout 120 "$out/host/Vhost_link_tb" +verilator+seed+$seed >"$out/host_seed$seed.log" 2>&1 \
        && grep -q "HOST BENCH PASS" "$out/host_seed$seed.log"; then
        echo "PASS host_link seed $seed"
    else
        echo "FAIL host_link seed $seed"
        status=1
    fi
done

if timeout 60 "$out/adc/Vadc_capture_tb" >"$out/adc.log" 2>&1 && grep -q "ADC BENCH PASS" "$out/adc.log"; then
    echo "PASS adc_capture"
else
    echo "FAIL adc_capture"
    status=1
fi
exit $status
