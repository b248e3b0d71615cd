#!/bin/bash
# Lane and receive link unit bench: every configuration must print PASS.
# With --expect-fail CASE.patch the patch is applied to a copy of the
# sources, and the bench must then fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lanes
mkdir -p "$build"

sources="rtl/port/ccm_crc_pkg.sv
    rtl/common/ccm_clock_gate.sv rtl/common/ccm_clock_inv.sv
    rtl/common/ccm_sync.sv rtl/common/ccm_reset_sync.sv
    rtl/port/ccm_rx_lane.sv rtl/port/ccm_rx_lanes.sv rtl/port/ccm_rx_link.sv
    rtl/port/ccm_tx_lane.sv rtl/port/ccm_tx_lanes.sv
    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx2_ASAP7_75t_R.sv
    tb/unit/lanes_tb.sv"

# run_bench TREE NAME DEPTH PPM: 0 only on a clean pass
run_bench() {
    local tree=$1 name=$2 depth=$3 ppm=$4
    local out=$build/$name
    rm -rf "$out"
    mkdir -p "$out"
    (cd "$tree" && verilator --binary --timing --assert -j 4 --timescale 1ps/1fs \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        -GLANE_FIFO_DEPTH="$depth" -GTX_PPM="$ppm" \
        --top-module lanes_tb -Mdir "$out/obj" $sources) > "$out/build.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "$name: build failed, see $out/build.log"
        return 1
    fi
    timeout 60 "$out/obj/Vlanes_tb" > "$out/run.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q "^PASS lanes_tb" "$out/run.log"; then
        echo "$name: FAIL (exit $status)"
        grep -m 5 -E "ERROR|FAIL|Assertion failed|%Error" "$out/run.log"
        return 1
    fi
    grep "^PASS" "$out/run.log"
    return 0
}

if [ "${1:-}" = "--expect-fail" ]; then
    case_file=$(realpath "$2")
    name=case_$(basename "$case_file" .patch)
    tree=$build/$name.tree
    rm -rf "$tree"
    mkdir -p "$tree"
    cp -r "$root/rtl" "$root/tb" "$tree/"
    if ! patch -s -d "$tree" -p1 < "$case_file"; then
        echo "$name: patch does not apply"
        exit 1
    fi
    if run_bench "$tree" "$name" 4 300; then
        echo "$name: the bench passed a bad design"
        exit 1
    fi
    echo "$name: failed as expected"
    exit 0
fi

failures=0
for config in "4 300" "4 -300" "5 -250" "6 400"; do
    set -- $config
    run_bench "$root" "depth${1}_ppm${2}" "$1" "$2" || failures=$((failures + 1))
done
exit $failures
