#!/bin/bash
# Lane and receive link unit benches: every configuration must print PASS.
# With --expect-fail CASE.patch the patch is applied to a copy of the
# sources, and the bench must then fail. The bench is lanes_tb unless the
# patch names another on a "Bench:" line.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lanes
mkdir -p "$build"

sources="rtl/port/ccm_crc_pkg.sv
    rtl/common/ccm_clock_gate.sv rtl/common/ccm_clock_inv.sv
    rtl/common/ccm_sync.sv rtl/common/ccm_reset_sync.sv
    rtl/port/ccm_rx_lane.sv rtl/port/ccm_rx_lanes.sv rtl/port/ccm_rx_link.sv
    rtl/port/ccm_tx_lane.sv rtl/port/ccm_tx_lanes.sv
    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/INVx2_ASAP7_75t_R.sv"

# run_bench TREE NAME BENCH PARAMETER...: 0 only on a clean pass
run_bench() {
    local tree=$1 name=$2 bench=$3
    shift 3
    local out=$build/$name
    local parameters=()
    for parameter in "$@"; do
        parameters+=("-G$parameter")
    done
    rm -rf "$out"
    mkdir -p "$out"
    (cd "$tree" && verilator --binary --timing --assert -j 4 --timescale 1ps/1fs \
        -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        "${parameters[@]}" \
        --top-module "$bench" -Mdir "$out/obj" $sources "tb/unit/$bench.sv") > "$out/build.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "$name: build failed, see $out/build.log"
        return 1
    fi
    timeout 300 "$out/obj/V$bench" > "$out/run.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q "^PASS $bench" "$out/run.log"; then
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
    bench=$(sed -n 's/^Bench: //p' "$case_file")
    bench=${bench:-lanes_tb}
    tree=$build/$name.tree
    rm -rf "$tree"
    mkdir -p "$tree"
    cp -r "$root/rtl" "$root/tb" "$tree/"
    if ! patch -s -d "$tree" -p1 < "$case_file"; then
        echo "$name: patch does not apply"
        exit 1
    fi
    if [ "$bench" = lanes_tb ]; then
        run_bench "$tree" "$name" lanes_tb LANE_FIFO_DEPTH=4 TX_PPM=300
    else
        run_bench "$tree" "$name" "$bench" LANE_FIFO_DEPTH=4 WIRE_DELAY_PS=12000.0
    fi
    if [ $? -eq 0 ]; then
        echo "$name: the bench passed a bad design"
        exit 1
    fi
    echo "$name: failed as expected"
    exit 0
fi

failures=0
for config in "4 300" "4 -300" "5 -250" "6 400"; do
    set -- $config
    run_bench "$root" "depth${1}_ppm${2}" lanes_tb LANE_FIFO_DEPTH="$1" TX_PPM="$2" || failures=$((failures + 1))
done
for config in "4 2500" "6 12000"; do
    set -- $config
    run_bench "$root" "pair_depth${1}_wire${2}" link_pair_tb LANE_FIFO_DEPTH="$1" WIRE_DELAY_PS="$2.0" \
        || failures=$((failures + 1))
done
exit $failures
