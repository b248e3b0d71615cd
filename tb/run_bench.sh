#!/usr/bin/env bash
# Quick testbench runner outside sign-off: one Verilator build, every run of tb/runs.txt.
# RTL_FILES (space-separated) replaces the design's file list when set.
# BENCH_OUT names the build folder, build/bench by default; BENCH_JOBS the build threads, 4 by default.
# With --cases [NAME...] it instead applies each tests/cases/bench_*.patch to a copy of
# the RTL and requires the run named in the patch to fail with the message it names.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BENCH_OUT:-build/bench}
period_ns=0.888
mkdir -p "$out/logs"

# Design files: design.json if present, else every RTL file with packages first
if [ -n "${RTL_FILES:-}" ]; then
    read -r -a rtl <<< "$RTL_FILES"
elif [ -f design.json ]; then
    mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
else
    mapfile -t rtl < <( (find rtl -name '*_pkg.sv' | sort; find rtl -name '*.sv' ! -name '*_pkg.sv' | sort) )
fi
if [ ${#rtl[@]} -eq 0 ]; then
    echo "FAIL: no design files"
    exit 1
fi

# Macro models are not in the design's list; sign-off takes them from its configuration
mapfile -t models < <(find rtl/sram tb/models -name '*.sv' | sort)
for file in "${rtl[@]}"; do
    mapfile -t models < <(printf '%s\n' "${models[@]}" | grep -vxF "$file")
done
bench=(tb/ccm_tb_pkg.sv tb/ccm_clock_source.sv tb/ccm_link_agent.sv tb/ccm_mesh_agent.sv
       tb/ccm_ring_agent.sv tb/ccm_tb.sv)

# build OBJDIR FILE...; ASSERT=--assert also checks the RTL's own assertions
ASSERT=--assert
build() {
    local objdir=$1
    shift
    # Start state, optimization and seed as sign-off builds and runs the bench
    if ! verilator --binary --timing $ASSERT -j "${BENCH_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
            --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
            --timescale 1ns/1ps --top-module ccm_tb +incdir+tb \
            -Mdir "$objdir" -o ccm_tb_sim "$@" "${bench[@]}" > "$objdir.log" 2>&1; then
        grep -E '%Error' "$objdir.log" | head -20
        echo "BUILD FAIL (see $objdir.log)"
        return 1
    fi
}

# run_one BINARY PLUSARGS LOG: sets verdict, as sign-off judges a run
run_one() {
    local binary=$1 line=$2 log=$3 status last
    # shellcheck disable=SC2086
    timeout 300 "$binary" +verilator+seed+1 $line +period_ns=$period_ns > "$log" 2>&1
    status=$?

    # Verilator's closing report and FIGURE lines are not the verdict
    last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
    fi
}

# Bad inputs: every case must make its run fail for the stated reason. The
# RTL's own assertions are left out, so that the bench's check is what fails.
if [ "${1:-}" = "--cases" ]; then
    shift
    ASSERT=--no-assert
    shopt -s nullglob
    cases=(tests/cases/bench_*.patch)
    if [ $# -gt 0 ]; then
        cases=()
        for name in "$@"; do
            cases+=("tests/cases/$name.patch")
        done
    fi
    if [ ${#cases[@]} -eq 0 ]; then
        echo "FAIL: no tests/cases/bench_*.patch"
        exit 1
    fi
    misses=0
    for case in "${cases[@]}"; do
        name=$(basename "$case" .patch)
        copy="$out/cases/$name"
        line=$(sed -n 's/^Run: //p' "$case")
        expect=$(sed -n 's/^Expect: //p' "$case")
        rm -rf "$copy"
        mkdir -p "$copy"
        cp -r rtl "$copy/"
        if [ -z "$line" ] || [ -z "$expect" ] || ! patch -s -d "$copy" -p1 < "$case"; then
            echo "MISS $name: patch or its Run/Expect lines do not apply"
            misses=$((misses + 1))
            continue
        fi
        if ! build "$copy/obj" "${rtl[@]/#/$copy/}" "${models[@]}"; then
            echo "MISS $name: does not build"
            misses=$((misses + 1))
            continue
        fi
        run_one "$copy/obj/ccm_tb_sim" "$line" "$copy/run.log"
        if [ $verdict = FAIL ] && grep -qF "$expect" "$copy/run.log"; then
            echo "CAUGHT $name: $(grep -m1 -F "$expect" "$copy/run.log" | cut -c1-160)"
        else
            echo "MISS $name: run $line gave $verdict without \"$expect\" (see $copy/run.log)"
            misses=$((misses + 1))
        fi
    done
    [ $misses -eq 0 ] || exit 1
    exit 0
fi

# BENCH_RUNS names another list of runs
runs_file=${BENCH_RUNS:-tb/runs.txt}
if [ ! -s "$runs_file" ]; then
    echo "FAIL: $runs_file is missing or empty"
    exit 1
fi
echo "building ${#rtl[@]} design files and ${#bench[@]} bench files"
build "$out/obj" "${rtl[@]}" "${models[@]}" || exit 1

# Runs, each named after its plusargs
failures=0
runs=0
total_start=$(date +%s.%N)
while read -r line; do
    [ -z "$line" ] && continue
    runs=$((runs + 1))
    name=$(echo "$line" | sed 's/^+//; s/ +/,/g')
    log="$out/logs/$name.log"
    start=$(date +%s.%N)
    run_one "$out/obj/ccm_tb_sim" "$line" "$log"
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    if [ $verdict = FAIL ]; then
        failures=$((failures + 1))
    fi
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-4s %-28s %6.1f s  %s\n' "$verdict" "$name" "$seconds" "$figures"
    if [ $verdict = FAIL ]; then
        grep -E 'CHECK FAILED|%Error|Assertion' "$log" | head -5 | sed 's/^/       /'
    fi
done < "$runs_file"
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [ $runs -eq 0 ]; then
    echo "FAIL: no runs"
    exit 1
fi
if [ $failures -ne 0 ]; then
    echo "$failures run(s) failed"
    exit 1
fi
