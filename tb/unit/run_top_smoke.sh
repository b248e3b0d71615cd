#!/usr/bin/env bash
# Smoke test of the ccm_top assembly with the real partitions, tracker and
# ring nodes
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/data/unit/top_smoke"
mkdir -p "$out"
cd "$root"

port_files=(rtl/port/ccm_crc_pkg.sv)
for file in rtl/port/*.sv; do
    [ "$file" = rtl/port/ccm_crc_pkg.sv ] || port_files+=("$file")
done

if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module top_smoke_tb -Mdir "$out/obj" -o top_smoke_tb \
        tb/models/*.sv rtl/common/*.sv rtl/sram/*.sv "${port_files[@]}" rtl/top/*.sv \
        tb/unit/top_smoke_tb.sv > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "FAIL build"
    exit 1
fi

log="$out/smoke.log"
timeout 120 "$out/obj/top_smoke_tb" > "$log" 2>&1
status=$?
grep -v '^- ' "$log" | grep -v '^node ' || true
if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -qE "ERROR|BENCH FAIL|Assertion failed|%Error" "$log"; then
    echo "PASS top_smoke"
else
    echo "FAIL top_smoke"
    exit 1
fi
